// Test sequences of the cache testbench, included in cheget_l1d_tb

//----------------------------------------------------------------------------
// Traffic helpers
//----------------------------------------------------------------------------

typedef bit [39:0] address_list_t [$];

// Line base addresses: lines_per_set distinct tags in each of the given sets
function automatic address_list_t make_pool(bit [6:0] sets [$], int lines_per_set);
  address_list_t pool;
  foreach (sets[s]) begin
    for (int t = 0; t < lines_per_set; t++) begin
      bit [26:0] tag;
      tag = {27'($urandom)} ^ (27'(t) << 20);
      pool.push_back(make_addr(tag, sets[s], 3'd0, 3'd0));
    end
  end
  return pool;
endfunction

function automatic void random_request(bit [39:0] line, int gap, int load_percent = 55);
  bit [39:0] addr;
  addr = line | {34'd0, 3'($urandom), 3'($urandom)};
  if (($urandom % 100) < load_percent) load(addr, random_mask(), gap);
  else store(addr, random_data(), random_mask(), gap);
endfunction

function automatic int random_gap(int busy_percent, int longest);
  if (($urandom % 100) < busy_percent) return 0;
  return 1 + int'($urandom % longest);
endfunction

// Load every word of every line, to check the final contents
task automatic read_back(address_list_t pool);
  foreach (pool[i]) begin
    for (int w = 0; w < 8; w++) begin
      load(pool[i] | {34'd0, w[2:0], 3'd0}, 8'hFF, 0);
    end
  end
  wait_quiet(20);
endtask

// Traffic in the background, kept a few requests ahead of the driver
bit traffic_on = 0;

task automatic start_traffic(address_list_t pool, int busy_percent);
  traffic_on = 1;
  fork
    begin
      while (traffic_on) begin
        if (requests.size() < 3) random_request(pool[$urandom % pool.size()], random_gap(busy_percent, 4));
        @(posedge clk);
      end
    end
  join_none
endtask

task automatic stop_traffic();
  traffic_on = 0;
  wait_quiet(20);
endtask

function automatic void l2_pressure(int ready_percent, int latency_max, int write_delay_max);
  u_l2.rd_ready_percent = ready_percent;
  u_l2.fill_valid_percent = ready_percent;
  u_l2.evict_ready_percent = ready_percent;
  u_l2.latency_min = 1;
  u_l2.latency_max = latency_max;
  u_l2.write_delay_min = 1;
  u_l2.write_delay_max = write_delay_max;
endfunction

function automatic void l2_smooth();
  l2_pressure(100, 4, 4);
  u_l2.latency_min = 4;
endfunction

// Lines of a set made resident and dirty, with every store drained
task automatic make_dirty(address_list_t lines);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  foreach (lines[i]) store(lines[i] | 40'h8, random_data(), 8'hFF, 0);
  wait_quiet(60);
endtask

//----------------------------------------------------------------------------
// Cases that more than one test runs
//----------------------------------------------------------------------------

// One process runs them for every test that asks, so that each is built once
typedef enum {
  SHARED_REGISTER_WALK,
  SHARED_CUTS,
  SHARED_RECOVERY,
  SHARED_INJECT_TARGETS
} shared_cases_t;

typedef struct {
  shared_cases_t cases;
  int rounds;
} shared_request_t;

shared_request_t shared_requests [$];
int shared_posted = 0;
int shared_served = 0;

task automatic shared_cases(shared_cases_t cases, int rounds = 0);
  shared_request_t request;
  int ticket;
  request.cases = cases;
  request.rounds = rounds;
  ticket = ++shared_posted;
  shared_requests.push_back(request);
  wait (shared_served >= ticket);
endtask

//----------------------------------------------------------------------------
// Cases found by the protocol models (tests/cases/model_*.txt)
//----------------------------------------------------------------------------

// Edge counts follow the case files: a request with gap g is accepted g + 1
// edges after the one before it, while req_ready stays high.

// model_drain_hold.txt: a load that reads its word before the drain writes it
task automatic case_drain_hold();
  bit [39:0] w0;
  w0 = 40'h00_0000_0000;
  load(w0);
  wait_quiet(20);
  store(w0, 64'h3, 8'hFF, 0);
  load(w0, 8'hFF, 4);
  wait_quiet(20);
  if (last_load_latency != 4) fail($sformatf("model_drain_hold: load answered after %0d edges, not 4", last_load_latency));
endtask

// model_drain_merge.txt: a store that merges in the cycle its entry's drain
// starts is written by that drain
task automatic case_drain_merge();
  bit [39:0] w0;
  w0 = 40'h00_0000_0000;
  load(w0);
  wait_quiet(20);
  store(w0, 64'h0, 8'hFF, 0);
  store(w0, 64'h55, 8'h01, 0);
  load(w0, 8'hFF, 8);
  wait_quiet(20);
  load(w0, 8'hFF, 0);
  wait_quiet(20);
endtask

// model_forced_drain.txt: the store that forces a drain is reissued after the
// drain's write and takes effect once
task automatic case_forced_drain();
  bit [39:0] a;
  int replays_before;
  a = 40'h00_0000_0000;
  load(a);
  load(a + 40'h40);
  wait_quiet(40);
  replays_before = replays_seen;
  for (int w = 0; w < 8; w++) store(a + 40'(8 * w), 64'h1111 * (w + 1), 8'hFF, 0);
  store(a + 40'h40, 64'h9999, 8'hFF, 0);
  wait_quiet(40);
  for (int w = 0; w < 9; w++) load(a + 40'(8 * w), 8'hFF, 0);
  wait_quiet(20);
  if (replays_seen != replays_before) fail("model_forced_drain: resp_replay with no error");
endtask

// model_l2_reset_queue.txt: an eviction whose last beat was accepted before
// rst_n survives in the L2's write queue
task automatic case_l2_reset_queue();
  bit [39:0] a;
  bit [6:0] sets [$];
  address_list_t others;
  a = 40'h00_0000_0000;
  l2_smooth();
  u_l2.write_delay_min = 2000;
  u_l2.write_delay_max = 2000;
  load(a);
  store(a, 64'h1, 8'hFF, 0);
  wait_quiet(40);
  sets.push_back(7'd0);
  others = make_pool(sets, 4);
  foreach (others[i]) load(others[i], 8'hFF, 0);
  wait_quiet(20);
  if (u_l2.writes.size() == 0) fail("model_l2_reset_queue: the eviction is not waiting in the L2 write queue");
  set_rst_n(0);
  load(a, 8'hFF, 0);
  wait_cycles(4);
  set_rst_n(1);
  first_access_pending = 1;
  wait_ready();
  wait_cycles(1);
  if (first_access_pending) fail("model_l2_reset_queue: the load was not accepted in the first ready cycle");
  wait_quiet(20);
  l2_smooth();
endtask

// model_stuck_reissue.txt: a stuck data bit costs one replay per load
task automatic case_stuck_reissue();
  bit [39:0] w0;
  int replays_before;
  int first;
  w0 = 40'h00_0000_0000;
  load(w0);
  wait_quiet(20);
  phase_start();
  replays_before = replays_seen;
  first = replay_latencies.size();
  stick_data_bit(w0, 5);
  load(w0, 8'hFF, 0);
  load(w0, 8'hFF, 0);
  wait_quiet(20);
  release_stuck_bit();
  if (replays_seen - replays_before != 2) fail($sformatf("model_stuck_reissue: %0d replays for two loads", replays_seen - replays_before));
  else if (replay_latencies[first] != 5 || corrected_latencies[first] > 10)
    fail($sformatf("model_stuck_reissue: replay after %0d edges and corrected word after %0d", replay_latencies[first],
                   corrected_latencies[first]));
  phase_end("model_stuck_reissue", 2, 0);
endtask

//----------------------------------------------------------------------------
// Sustained workload: throughput, hit latency, replay and correction
//----------------------------------------------------------------------------

task automatic test_workload();
  bit [39:0] words [4];
  bit [31:0] value;
  int lookups;
  longint span;

  start_watchdog(50);
  power_on_reset();
  l2_smooth();

  // Four words in two lines, so any legal store-buffer depth holds them
  words[0] = make_addr(27'h2A5_1C3, 7'd10, 3'd0, 3'd0);
  words[1] = make_addr(27'h2A5_1C3, 7'd10, 3'd5, 3'd0);
  words[2] = make_addr(27'h134_0F7, 7'd11, 3'd2, 3'd0);
  words[3] = make_addr(27'h134_0F7, 7'd11, 3'd7, 3'd0);
  load(words[0]);
  load(words[2]);
  wait_quiet(10);

  // Measured window of back-to-back hits
  strict_timing = 1;
  measure_hits = 1;
  window_open = 1;
  for (int i = 0; i < 2000; i++) begin
    bit [39:0] word;
    word = words[$urandom % 4];
    if (($urandom % 100) < 60) load({word[39:3], 3'($urandom)}, random_mask(), 0);
    else store(word, random_data(), random_mask(), 0);
  end
  while (requests.size() > 0) @(posedge clk);
  window_open = 0;
  wait_quiet(4);
  strict_timing = 0;
  measure_hits = 0;
  span = last_accept_cycle - first_accept_cycle + 1;
  lookups = int'((longint'(window_accepts) * 1000) / span);
  if (window_accepts != 2000) fail($sformatf("%0d requests in the window, not 2000", window_accepts));
  if (lookups < 1000) fail($sformatf("%0d lookups per 1000 cycles in the hit window", lookups));

  // One single-bit error, written by a drain and found by a load
  wait_quiet(100);
  faults_allowed = 1;
  reg_write(REG_INJ_DATA_LO, 32'h0000_0100);
  reg_write(REG_INJ_DATA_HI, 32'h0);
  reg_write(REG_INJ_CHECK, 32'h0);
  reg_write(REG_INJ_CTRL, 32'h1);
  store(words[1], random_data(), 8'hFF);
  wait_quiet(40);
  void'(model.drain(words[1]));
  reg_read(REG_INJ_CTRL, value);
  exact_faults = 1;
  load(words[1]);
  wait_quiet(30);
  exact_faults = 0;
  if (replays_seen != 1) fail($sformatf("%0d replays for one single-bit error", replays_seen));
  if (corrected_pulses != 1) fail($sformatf("%0d fault_corrected pulses for one single-bit error", corrected_pulses));
  reg_read(REG_ERR_INFO, value);
  reg_read(REG_ERR_ADDR_LO, value);
  reg_read(REG_ERR_ADDR_HI, value);

  // The write-back repaired the word
  load(words[1]);
  wait_quiet(20);
  if (replays_seen != 1) fail("the corrected word was not written back");

  $display("FIGURE lookups_per_kcycle %0d", lookups);
  $display("FIGURE hit_latency_cycles %0d", worst_hit_latency);
  $display("FIGURE replay_latency_cycles %0d", worst_replay_latency);
  $display("FIGURE corrected_latency_cycles %0d", worst_corrected_latency);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Random mixed traffic with L2 back-pressure
//----------------------------------------------------------------------------

task automatic test_random();
  bit [6:0] sets [$];
  address_list_t pool;
  address_list_t hot;
  bit [39:0] previous;

  start_watchdog(250);
  power_on_reset();
  l2_pressure(40 + int'($urandom % 50), 5 + int'($urandom % 40), 1 + int'($urandom % 80));
  u_l2.stall_percent = 1;
  fickle_requests = 1;

  // Two crowded sets, one that fits, and a neighbour of set 0
  sets.push_back(7'($urandom));
  sets.push_back(sets[0] + 7'd1);
  sets.push_back(sets[0] + 7'd64);
  pool = make_pool(sets[0:1], 6);
  hot = make_pool(sets[2:2], 3);
  foreach (hot[i]) pool.push_back(hot[i]);

  previous = pool[0];
  for (int i = 0; i < 2500; i++) begin
    int choice;
    choice = int'($urandom % 100);
    if (choice < 10) begin
      if (($urandom % 2) == 0) load(previous, random_mask(), 0);
      else store(previous, random_data(), random_mask(), 0);
    end else begin
      bit [39:0] line;
      line = pool[$urandom % pool.size()];
      previous = line | {34'd0, 3'($urandom), 3'($urandom)};
      if (($urandom % 100) < 55) load(previous, random_mask(), random_gap(70, 6));
      else store(previous, random_data(), random_mask(), random_gap(70, 6));
    end
    if (i % 500 == 499) begin
      wait_quiet(0);
      l2_pressure(40 + int'($urandom % 50), 5 + int'($urandom % 40), 1 + int'($urandom % 80));
      wait_cycles(int'($urandom % 40));
    end
  end
  wait_quiet(40);
  fickle_requests = 0;
  u_l2.stall_percent = 0;
  read_back(pool);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Collisions on one word, one set and one bank
//----------------------------------------------------------------------------

task automatic test_collide();
  bit [6:0] sets [$];
  address_list_t lines;
  address_list_t row;
  bit [39:0] word;

  start_watchdog(100);
  power_on_reset();
  l2_pressure(70, 12, 40);

  // One word: forwarding from D, C and the store buffer
  word = make_addr(27'h05C_AFE, 7'd33, 3'd3, 3'd0);
  for (int i = 0; i < 300; i++) begin
    int gap;
    gap = random_gap(75, 4);
    if (($urandom % 2) == 0) load({word[39:3], 3'($urandom)}, random_mask(), gap);
    else store(word, random_data(), random_mask(), gap);
  end
  wait_quiet(20);

  // One set: six lines on four ways
  sets.delete();
  sets.push_back(7'd34);
  lines = make_pool(sets, 6);
  for (int i = 0; i < 400; i++) random_request(lines[$urandom % 6], random_gap(70, 3));
  wait_quiet(20);
  read_back(lines);

  // One bank: words of bank 2 in six sets
  lines.delete();
  for (int s = 0; s < 6; s++) lines.push_back(make_addr(27'h0B0_000 + 27'(s), 7'(40 + s), 3'd0, 3'd0));
  for (int i = 0; i < 300; i++) begin
    bit [39:0] addr;
    addr = lines[$urandom % 6] | {34'd0, ($urandom % 2) ? 3'd6 : 3'd2, 3'($urandom)};
    if (($urandom % 2) == 0) load(addr, random_mask(), random_gap(80, 3));
    else store(addr, random_data(), random_mask(), random_gap(80, 3));
  end
  wait_quiet(20);
  read_back(lines);

  // Store-buffer overflow: twelve words back to back, then their loads
  l2_smooth();
  lines.delete();
  for (int s = 0; s < 3; s++) lines.push_back(make_addr(27'h0C0_000 + 27'(s), 7'(50 + s), 3'd0, 3'd0));
  foreach (lines[i]) load(lines[i]);
  wait_quiet(60);
  for (int round = 0; round < 3; round++) begin
    for (int w = 0; w < 12; w++) store(lines[w / 4] | {34'd0, 3'(2 * (w % 4) + round % 2), 3'd0}, random_data(), random_mask(), 0);
    for (int w = 0; w < 12; w++) load(lines[w / 4] | {34'd0, 3'(2 * (w % 4) + round % 2), 3'd0}, 8'hFF, 0);
    wait_quiet(round * 20);
  end
  for (int w = 0; w < 12; w++) store(lines[w % 3] | {34'd0, 3'(w / 3), 3'd0}, random_data(), 8'hFF, 0);
  load(lines[0] | 40'h8, 8'hFF, 0);
  wait_quiet(60);
  read_back(lines);

  // Drain overlap: a store that meets its word's drain, and a load behind it
  word = lines[1] | 40'h10;
  for (int gap = 0; gap < 10; gap++) begin
    store(word, random_data(), 8'h0F, 0);
    store(word, random_data(), 8'hF0, gap);
    load(word, 8'hFF, 0);
    store(word, random_data(), 8'h3C, gap / 2);
    store(word ^ 40'h8, random_data(), 8'hFF, 0);
    load(word, 8'hFF, 0);
    load(word ^ 40'h8, 8'hFF, gap % 3);
    wait_quiet(gap);
  end
  read_back(lines);

  // Cases found by the protocol models
  l2_smooth();
  case_drain_hold();
  case_drain_merge();
  case_forced_drain();

  // Eviction held by the L2 while fill data waits (the victim must be read first)
  sets.delete();
  sets.push_back(7'd60);
  lines = make_pool(sets, 5);
  row.delete();
  for (int i = 0; i < 4; i++) row.push_back(lines[i]);
  make_dirty(row);
  u_l2.evict_hold_low = 1;
  u_l2.write_delay_min = 200;
  u_l2.write_delay_max = 300;
  load(lines[4]);
  wait_cycles(120);
  u_l2.evict_hold_low = 0;
  wait_quiet(0);

  // Read the evicted line straight back, before the L2 array has it
  foreach (row[i]) load(row[i] | 40'h8, 8'hFF, 0);
  wait_quiet(20);
  read_back(lines);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Core reset alone in mid-traffic
//----------------------------------------------------------------------------

task automatic test_core_reset();
  bit [6:0] sets [$];
  address_list_t pool;
  address_list_t row;
  bit [31:0] value;
  int waited;

  start_watchdog(100);
  power_on_reset();
  case_l2_reset_queue();
  l2_pressure(60, 25, 30);
  sets.push_back(7'd90);
  sets.push_back(7'd91);
  pool = make_pool(sets, 6);

  // During a fill
  for (int i = 0; i < 200; i++) random_request(pool[$urandom % pool.size()], random_gap(70, 3));
  waited = 0;
  while (!(u_l2.fill_active && u_l2.fill_beat >= 1) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  if (waited >= 20000) fail("no fill to cut with a reset");
  for (int i = 0; i < 20; i++) random_request(pool[$urandom % pool.size()], 0);
  core_reset(3 + int'($urandom % 8), 1);
  wait_quiet(20);
  read_back(pool);

  // During an eviction
  row.delete();
  for (int i = 0; i < 4; i++) row.push_back(pool[i]);
  make_dirty(row);
  u_l2.evict_ready_percent = 30;
  load(pool[4], 8'hFF, 0);
  load(pool[5], 8'hFF, 0);
  waited = 0;
  while (!(u_l2.evict_beat >= 1) && waited < 20000) begin
    @(posedge clk);
    waited++;
  end
  if (waited >= 20000) fail("no eviction to cut with a reset");
  for (int i = 0; i < 10; i++) random_request(pool[$urandom % pool.size()], 0);
  core_reset(2 + int'($urandom % 5), 1);
  wait_quiet(20);
  read_back(pool);

  // Reset just ahead of an edge with request and L2 handshakes under way
  l2_smooth();
  for (int k = 0; k < 6; k++) begin
    for (int i = 0; i < 60; i++) random_request(pool[$urandom % pool.size()], 0);
    waited = 0;
    while (waited < 2000) begin
      @(posedge clk);
      waited++;
      if (k % 3 == 0 && req_valid && req_ready) break;
      if (k % 3 == 1 && l2_fill_valid && l2_fill_ready) break;
      if (k % 3 == 2 && l2_evict_valid && l2_evict_ready) break;
    end
    #(period_ns - 0.02) rst_n = 0;
    wait_cycles(3 + k);
    set_rst_n(1);
    if (requests.size() > 0) first_access_pending = 1;
    wait_ready();
    wait_cycles(1);
    if (first_access_pending) begin
      first_access_pending = 0;
      fail("no request was accepted in the first ready cycle after reset");
    end
    wait_quiet(10);
    if (k % 3 == 2) make_dirty(row);
  end
  read_back(pool);

  // STATUS reads 0 during the tag sweep
  set_rst_n(0);
  wait_cycles(4);
  set_rst_n(1);
  #(10.0);
  reg_read(REG_STATUS, value);
  if (dut_ready) fail("the tag sweep ended before the STATUS read could see it");
  wait_ready();
  reg_read(REG_STATUS, value);

  // APB while the core is held in reset
  reg_write(REG_INJ_DATA_LO, 32'h1357_9BDF);
  set_rst_n(0);
  wait_cycles(8);
  core_in_reset_for_apb = 1;
  reg_read(REG_STATUS, value);
  reg_read(REG_INJ_DATA_LO, value);
  reg_write(REG_INJ_DATA_LO, 32'h2468_ACE0);
  reg_write(REG_CORR_COUNT, 32'h0);
  core_in_reset_for_apb = 0;
  wait_cycles(4);
  load(pool[0], 8'hFF, 0);
  set_rst_n(1);
  first_access_pending = 1;
  wait_ready();
  wait_quiet(10);
  reg_read(REG_INJ_DATA_LO, value);
  reg_read(REG_STATUS, value);
  finish_run();
endtask

//----------------------------------------------------------------------------
// APB reset alone in mid-handshake
//----------------------------------------------------------------------------

task automatic test_apb_reset();
  bit [6:0] sets [$];
  address_list_t pool;
  bit [31:0] value;
  bit [31:0] again;
  bit [31:0] written;
  bit [31:0] previous;
  bit error;
  bit aborted;

  start_watchdog(100);
  power_on_reset();
  l2_pressure(70, 10, 20);
  sets.push_back(7'd100);
  sets.push_back(7'd101);
  pool = make_pool(sets, 5);
  reg_write(REG_INJ_DATA_LO, 32'h0F0F_0F0F);
  start_traffic(pool, 60);

  for (int k = 0; k < 8; k++) begin
    previous = model.inj_data_lo;
    written = $urandom;
    fork
      u_apb.transfer(1, REG_INJ_DATA_LO, written, value, error, aborted);
    join_none
    repeat ($urandom % 4) @(posedge pclk);
    set_presetn(0);
    repeat ($urandom % 3) @(posedge pclk);
    set_presetn(1);
    wait (!u_apb.busy);

    // The first access after presetn, in its first cycle
    u_apb.transfer(0, REG_INJ_DATA_LO, '0, value, error, aborted);
    if (aborted || error) fail("APB read after presetn failed");
    if (value !== previous && value !== written)
      fail($sformatf("INJ_DATA_LO is %h after a write cut by presetn, neither %h nor %h", value, previous, written));
    model.inj_data_lo = value;
    reg_read(REG_INJ_DATA_LO, again);
    reg_read(REG_STATUS, again);
    wait_cycles(int'($urandom % 50));
  end

  // A read cut by presetn
  fork
    u_apb.transfer(0, REG_STATUS, '0, value, error, aborted);
  join_none
  @(posedge pclk);
  set_presetn(0);
  @(posedge pclk);
  @(posedge pclk);
  set_presetn(1);
  wait (!u_apb.busy);
  reg_read(REG_CORR_COUNT, value);
  stop_traffic();
  read_back(pool);
  presetn_in_error_cycle();

  // A run at the specified clocks goes on at other ratios: the register walk
  // and the cuts with clk at 40 ns (r = 4), the cuts with clk at 9 ns
  // (r = 0.9), and one round of them with pclk at 100 ns
  if (!periods_named) begin
    change_clocks(40.0, 10.0);
    start_watchdog(ratio_watchdog_us(15000, 64000));
    shared_cases(SHARED_REGISTER_WALK);
    shared_cases(SHARED_CUTS, 3);
    change_clocks(9.0, 10.0);
    start_watchdog(ratio_watchdog_us(10000, 24000));
    shared_cases(SHARED_CUTS, 3);
    change_clocks(1.176, 100.0);
    start_watchdog(ratio_watchdog_us(10000, 8000));
    shared_cases(SHARED_CUTS, 1);
  end
  finish_run();
endtask

//----------------------------------------------------------------------------
// Register map
//----------------------------------------------------------------------------

bit [11:0] injection_registers [4] = '{REG_INJ_DATA_LO, REG_INJ_DATA_HI, REG_INJ_CHECK, REG_INJ_READ};

task automatic apb_register_map();
  bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC,
                             12'h001, 12'h002, 12'h007, 12'h00E, 12'h023, 12'h031};
  bit [11:0] read_only [] = '{REG_STATUS, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
  bit [11:0] read_write [] = '{REG_INJ_DATA_LO, REG_INJ_DATA_HI, REG_INJ_CHECK, REG_INJ_READ};
  bit [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};
  bit [31:0] value;

  // Values after reset
  for (int a = 0; a <= 12'h30; a += 4) reg_read(12'(a), value);

  // Read-write registers
  foreach (read_write[r]) begin
    foreach (patterns[p]) begin
      reg_write(read_write[r], patterns[p] ^ (32'h1 << r));
      reg_read(read_write[r], value);
    end
    reg_write(read_write[r], 32'h0);
  end
  reg_write(REG_INJ_CTRL, 32'h2);
  reg_read(REG_INJ_CTRL, value);
  reg_write(REG_INJ_CTRL, 32'h1);
  reg_read(REG_INJ_CTRL, value);
  reg_write(REG_INJ_CTRL, 32'h0);
  reg_read(REG_INJ_CTRL, value);

  // Read-only and unmapped addresses, and ERR_INFO, which any write clears
  foreach (read_only[r]) begin
    reg_write(read_only[r], 32'hFFFF_FFFF);
    reg_read(read_only[r], value);
  end
  reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
  reg_read(REG_ERR_INFO, value);
  foreach (unmapped[u]) begin
    reg_write(unmapped[u], $urandom);
    reg_read(unmapped[u], value);
  end
  for (int a = 0; a <= 12'h30; a += 4) reg_read(12'(a), value);

  // Every order of four reads and writes, each to another register with new
  // data, so that a direction, address or data left from the transfer before
  // would show
  for (int order = 0; order < 16; order++) begin
    for (int i = 0; i < 4; i++) begin
      if (order[i]) reg_write(read_write[(order + i) % 4], $urandom);
      else reg_read(read_write[(order + 3 * i) % 4], value);
    end
  end
endtask

// APB while the core is held in reset
task automatic apb_in_core_reset();
  bit [31:0] value;
  set_rst_n(0);
  wait_cycles(6);
  core_in_reset_for_apb = 1;
  reg_read(REG_CORR_COUNT, value);
  reg_write(REG_INJ_DATA_HI, 32'hDEAD_BEEF);
  reg_read(12'h018, value);
  core_in_reset_for_apb = 0;
  set_rst_n(1);
  wait_ready();
  for (int a = 0; a <= 12'h30; a += 4) reg_read(12'(a), value);
endtask

task automatic test_apb();
  start_watchdog(800);
  power_on_reset();
  apb_register_map();
  test_counter_saturation();
  apb_in_core_reset();
  error_record_cases();
  finish_run();
endtask

//----------------------------------------------------------------------------
// APB at other clock ratios
//----------------------------------------------------------------------------

// Watchdog of the ratio tests, in time that scales with either period
function automatic real ratio_watchdog_us(real clk_cycles, real pclk_cycles);
  return (clk_cycles * period_ns + pclk_cycles * 2.0 * pclk_half_ns) / 1000.0;
endfunction

// Lone transfers, each after a random idle gap, so that the request meets
// the clk edges at many phases
task automatic lone_transfers(int rounds);
  bit [31:0] value;
  int lone_before;
  lone_before = u_apb.lone_checked;
  for (int i = 0; i < rounds; i++) begin
    bit [11:0] register;
    repeat (u_apb.lone_idle_edges() + int'($urandom % 7)) @(posedge pclk);
    register = injection_registers[$urandom % 4];
    if (($urandom % 2) == 0) reg_write(register, $urandom);
    else reg_read(register, value);
  end
  if (u_apb.lone_checked - lone_before != rounds)
    fail($sformatf("%0d of %0d transfers after an idle gap were checked as lone", u_apb.lone_checked - lone_before, rounds));
endtask

// Lone transfers while the core is held in reset, which end with PSLVERR
task automatic lone_transfers_in_core_reset(int rounds);
  set_rst_n(0);
  wait_cycles(6);
  core_in_reset_for_apb = 1;
  lone_transfers(rounds);
  core_in_reset_for_apb = 0;
  set_rst_n(1);
  wait_ready();
endtask

task automatic register_walk_cases();
  apb_register_map();
  lone_transfers(40);
  apb_in_core_reset();
  lone_transfers_in_core_reset(12);
endtask

task automatic test_apb_registers();
  start_watchdog(ratio_watchdog_us(5000, 40000));
  power_on_reset();
  shared_cases(SHARED_REGISTER_WALK);
  finish_run();
endtask

// A transfer cut by presetn alone, then the first access after presetn, in
// its first cycle, to another register. The cut write takes effect whole or
// not at all, and nothing of it reaches the other registers. The cut points
// run from the setup phase to one cycle after the slowest lone end, once in
// each round.
task automatic cut_cases(int rounds);
  bit [6:0] sets [$];
  address_list_t pool;
  bit [31:0] value;
  bit [31:0] old_values [4];
  bit error;
  bit aborted;
  bit [31:0] cut_value;
  bit cut_error;
  bit cut_aborted;
  int span;

  span = u_apb.lone_last() + 2;
  l2_pressure(70, 10, 20);
  sets.push_back(7'd100);
  sets.push_back(7'd101);
  pool = make_pool(sets, 5);
  foreach (injection_registers[i]) reg_write(injection_registers[i], $urandom);
  start_traffic(pool, 60);

  for (int k = 0; k < rounds * span; k++) begin
    int target;
    int other;
    bit cut_write;
    bit first_write;
    bit [31:0] written;
    bit [31:0] if_written;
    bit expect_error;

    target = int'($urandom % 4);
    other = (target + 1 + int'($urandom % 3)) % 4;
    cut_write = ($urandom % 4) != 0;
    written = $urandom;
    foreach (injection_registers[i]) model.register_read(injection_registers[i], dut_ready, old_values[i], expect_error);
    if (cut_write) begin
      void'(model.register_write(injection_registers[target], written));
      model.register_read(injection_registers[target], dut_ready, if_written, expect_error);
      void'(model.register_write(injection_registers[target], old_values[target]));
    end else begin
      if_written = old_values[target];
    end

    fork
      u_apb.transfer(cut_write, injection_registers[target], written, cut_value, cut_error, cut_aborted);
    join_none
    repeat (k % span) @(posedge pclk);
    set_presetn(0);
    repeat ($urandom % 3) @(posedge pclk);
    set_presetn(1);
    wait (!u_apb.busy);

    // First access after presetn: mostly a read, which shows a cut write
    // that landed on its address
    first_write = ($urandom % 4) == 0;
    if (first_write) begin
      written = $urandom;
      u_apb.transfer(1, injection_registers[other], written, value, error, aborted);
      if (aborted || error) fail($sformatf("APB write of %h after presetn failed", injection_registers[other]));
      void'(model.register_write(injection_registers[other], written));
    end else begin
      u_apb.transfer(0, injection_registers[other], '0, value, error, aborted);
      if (aborted || error) fail($sformatf("APB read of %h after presetn failed", injection_registers[other]));
      if (value !== old_values[other])
        fail($sformatf("%h reads %h after a transfer to %h cut by presetn, expected %h", injection_registers[other], value,
                       injection_registers[target], old_values[other]));
    end

    // The cut transfer's own register, then all four against the model
    apb_call(0, injection_registers[target], '0, 1, value);
    if (apb_result_error) fail($sformatf("APB read of %h failed", injection_registers[target]));
    if (value !== old_values[target] && value !== if_written)
      fail($sformatf("%h is %h after a %s cut by presetn, neither %h nor %h", injection_registers[target], value,
                     cut_write ? "write" : "read", old_values[target], if_written));
    void'(model.register_write(injection_registers[target], value));
    foreach (injection_registers[i]) reg_read(injection_registers[i], value);
    reg_read(REG_STATUS, value);
  end

  lone_transfers(8);
  stop_traffic();
  read_back(pool);
endtask

// A run with a slow pclk may ask for fewer rounds
task automatic test_apb_cut();
  int rounds;
  rounds = 3;
  void'($value$plusargs("cut_rounds=%d", rounds));
  start_watchdog(ratio_watchdog_us(10000, 8000 * rounds));
  power_on_reset();
  shared_cases(SHARED_CUTS, rounds);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Both resets close together around an APB write
//----------------------------------------------------------------------------

// Last rising edges of both clocks, from which reset edges are placed
realtime clk_rise_time = 0;
realtime pclk_rise_time = 0;

always @(posedge clk) clk_rise_time = $realtime;

always @(posedge pclk) pclk_rise_time = $realtime;

function automatic realtime clear_of_clock(realtime moment, realtime origin, real period);
  realtime nearest;
  nearest = origin + period * $floor((moment - origin) / period + 0.5);
  if (moment - nearest > -0.2999 && moment - nearest < 0.2999) return nearest + 0.3;
  return moment;
endfunction

// The first moment from the given one that is at least 0.3 ns away from
// every rising edge of either clock. Both periods must stay fixed. The
// moment is rounded to the picosecond first, as a delay would round it.
function automatic realtime off_clock_edges(realtime moment);
  realtime previous;
  moment = $ceil(moment * 1000.0 - 0.001) / 1000.0;
  do begin
    previous = moment;
    moment = clear_of_clock(moment, clk_rise_time, period_ns);
    moment = clear_of_clock(moment, pclk_rise_time, 2.0 * pclk_half_ns);
  end while (moment != previous);
  return moment;
endfunction

// The APB master drives its bus idle for a while after each pclk edge in
// reset, so presetn must rise later than that, or the drive would overwrite
// the first setup phase.
function automatic realtime presetn_release(realtime moment);
  real tp;
  realtime last_edge;
  tp = 2.0 * pclk_half_ns;
  moment = off_clock_edges(moment);
  last_edge = pclk_rise_time + tp * $floor((moment - pclk_rise_time) / tp);
  if (moment - last_edge < u_apb.hold_ns + 0.1) moment = off_clock_edges(last_edge + u_apb.hold_ns + 0.1);
  return moment;
endfunction

// Reset spacing while a transfer is open. Rule 1 counts 3 clk edges and
// then 3 pclk edges from the rise of rst_n to the fall of presetn, rule 2
// counts 3 pclk edges from the rise of presetn to the fall of rst_n, and
// rule 3 counts 4 pclk edges and then 8 clk edges with both low before
// either rises.

// +together_spacing=0 places the edges inside these windows, only to show
// that the checks catch what follows
bit together_spacing = 1;
bit together_open = 0;
int spacing_breaks = 0;

// The count-th rising edge of a clock after a moment. An edge within a
// picosecond of the moment does not count, nor does one at the same time
// as the previous counted edge of the other clock.
function automatic realtime edge_after(realtime moment, realtime origin, real period, int count);
  if (count <= 0) return moment;
  return origin + period * ($floor((moment - origin + 0.001) / period) + real'(count));
endfunction

function automatic realtime clk_edge_after(realtime moment, int count);
  return edge_after(moment, clk_rise_time, period_ns, count);
endfunction

function automatic realtime pclk_edge_after(realtime moment, int count);
  return edge_after(moment, pclk_rise_time, 2.0 * pclk_half_ns, count);
endfunction

// Last edge that a rule counts from its trigger, with extra edges of the
// clock counted last
function automatic realtime rule_edge(int rule, realtime trigger, int extra);
  case (rule)
    1: return pclk_edge_after(clk_edge_after(trigger, 3), 3 + extra);
    2: return pclk_edge_after(trigger, 3 + extra);
    default: return clk_edge_after(pclk_edge_after(trigger, 4), 8 + extra);
  endcase
endfunction

function automatic real rule_period(int rule);
  return rule == 3 ? period_ns : 2.0 * pclk_half_ns;
endfunction

// A reset edge held back by a rule. With no extra edges it comes at the
// first moment clear of both clocks after the last counted edge, otherwise
// at a random point of the cycle after the extra edges. Without spacing it
// comes at a random point inside the forbidden window.
function automatic realtime spaced_moment(int rule, realtime trigger, int extra, real fraction);
  realtime last;
  if (!together_spacing) begin
    last = rule_edge(rule, trigger, 0);
    return off_clock_edges(trigger + 0.3 + (last - trigger - 0.6) * fraction);
  end
  last = rule_edge(rule, trigger, extra);
  if (extra == 0) return off_clock_edges(last + 0.3);
  return off_clock_edges(last + 0.3 + (rule_period(rule) - 0.6) * fraction);
endfunction

// True when a reset edge comes after the rule's last counted edge and
// before the next edge of that clock
function automatic bit at_minimum(int rule, realtime trigger, realtime moment);
  realtime last;
  last = rule_edge(rule, trigger, 0);
  return moment > last && moment < rule_edge(rule, trigger, 1);
endfunction

// Spacing watch, from the edges seen in the run
int rise_clk_edges = 3;
int rise_pclk_edges = 3;
int release_pclk_edges = 3;
int overlap_pclk_edges = 4;
int overlap_clk_edges = 8;
realtime rise_third_clk = 0;
realtime overlap_fourth_pclk = 0;
realtime reset_change_time = -1.0;

task automatic spacing_break(string reason);
  spacing_breaks++;
  if (together_spacing) fail(reason);
endtask

task automatic reset_changed(string name);
  if ($realtime - clk_rise_time < 0.2995 || $realtime - pclk_rise_time < 0.2995)
    fail($sformatf("%s changed %0.3f ns after a clk edge and %0.3f ns after a pclk edge", name,
                   $realtime - clk_rise_time, $realtime - pclk_rise_time));
  reset_change_time = $realtime;
endtask

always @(posedge clk) begin
  if (together_open && $realtime - reset_change_time < 0.2995)
    fail($sformatf("clk rose %0.3f ns after a reset changed", $realtime - reset_change_time));
  if (rise_clk_edges < 3) begin
    rise_clk_edges++;
    rise_third_clk = $realtime;
  end
  if (overlap_pclk_edges == 4 && overlap_fourth_pclk < $realtime && overlap_clk_edges < 8) overlap_clk_edges++;
end

always @(posedge pclk) begin
  if (together_open && $realtime - reset_change_time < 0.2995)
    fail($sformatf("pclk rose %0.3f ns after a reset changed", $realtime - reset_change_time));
  if (rise_clk_edges == 3 && rise_third_clk < $realtime && rise_pclk_edges < 3) rise_pclk_edges++;
  if (release_pclk_edges < 3) release_pclk_edges++;
  if (overlap_pclk_edges < 4) begin
    overlap_pclk_edges++;
    overlap_fourth_pclk = $realtime;
  end
end

always @(negedge presetn) begin
  if (together_open) begin
    reset_changed("presetn");
    if (rst_n === 1'b1 && rise_pclk_edges < 3)
      spacing_break($sformatf("presetn fell after %0d clk and then %0d pclk edges from the rise of rst_n", rise_clk_edges,
                              rise_pclk_edges));
  end
  if (rst_n === 1'b0) begin
    overlap_pclk_edges = 0;
    overlap_clk_edges = 0;
  end
end

always @(negedge rst_n) begin
  if (together_open) begin
    reset_changed("rst_n");
    if (presetn === 1'b1 && release_pclk_edges < 3)
      spacing_break($sformatf("rst_n fell %0d pclk edges after the rise of presetn", release_pclk_edges));
  end
  if (presetn === 1'b0) begin
    overlap_pclk_edges = 0;
    overlap_clk_edges = 0;
  end
end

always @(posedge rst_n) begin
  if (together_open) begin
    reset_changed("rst_n");
    if (presetn === 1'b0 && overlap_clk_edges < 8)
      spacing_break($sformatf("rst_n rose after %0d pclk and then %0d clk edges with both resets low", overlap_pclk_edges,
                              overlap_clk_edges));
  end
  rise_clk_edges = 0;
  rise_pclk_edges = 0;
end

always @(posedge presetn) begin
  if (together_open) begin
    reset_changed("presetn");
    if (rst_n === 1'b0 && overlap_clk_edges < 8)
      spacing_break($sformatf("presetn rose after %0d pclk and then %0d clk edges with both resets low", overlap_pclk_edges,
                              overlap_clk_edges));
  end
  release_pclk_edges = 0;
end

// A core reset taken at the moment rst_n falls. A pulse between two clk
// edges is never sampled by the monitor, yet it resets the whole domain.
task automatic take_core_reset();
  if (!in_reset) begin
    in_reset = 1;
    dut_ready = 0;
    model.core_reset();
    u_l2.export_lines(model);
    tentative_valid = 0;
    fill_beats_seen = 0;
    evict_beats_seen = 0;
    fills_completed = 0;
    fault_due.delete();
  end
  lockstep_allowed = 0;
  lockstep_seen = 0;
  u_apb.core_running = 0;
  u_apb.core_in_reset = 1;
  u_apb.core_reset_edges++;
endtask

// One rst_n pulse at planned times
realtime together_fall;
realtime together_rise;
bit together_pulse_done = 0;

task automatic pulse_rst_n();
  if (together_fall > $realtime) #(together_fall - $realtime);
  rst_n = 0;
  take_core_reset();
  #(0.1);
  if (req_ready !== 1'b0 || resp_valid !== 1'b0 || resp_replay !== 1'b0 || l2_rd_valid !== 1'b0 ||
      l2_fill_ready !== 1'b0 || l2_evict_valid !== 1'b0 || fault_corrected !== 1'b0 || fault_uncorrected !== 1'b0 ||
      fault_lockstep !== 1'b0)
    fail("a ready, valid or fault output is high just after rst_n fell");
  if (together_rise > $realtime) #(together_rise - $realtime);
  rst_n = 1;
  together_pulse_done = 1;
endtask

// What a register reads once written with data, by the model's field masks
function automatic bit [31:0] value_if_written(bit [11:0] register, bit [31:0] data);
  bit [31:0] kept;
  bit [31:0] value;
  bit error;
  model.register_read(register, dut_ready, kept, error);
  void'(model.register_write(register, data));
  model.register_read(register, dut_ready, value, error);
  void'(model.register_write(register, kept));
  return value;
endfunction

// Values that a completed write may leave after the one core reset of its
// case, as {written, zero}. The reset clears what came before it. PSLVERR
// means no effect. A normal end after the reset fell must have its effect,
// and one while it fell may have had it and lost it.
function automatic bit [1:0] write_outcomes(bit error, realtime start, realtime finish);
  if (error || together_fall > finish) return 2'b01;
  if (together_fall < start) return 2'b10;
  return 2'b11;
endfunction

function automatic string outcome_text(bit [1:0] outcomes, bit [31:0] written);
  if (outcomes == 2'b01) return "expected 0";
  if (outcomes == 2'b10) return $sformatf("expected %h", written);
  return $sformatf("expected 0 or %h", written);
endfunction

function automatic real unit_random();
  return real'($urandom % 1000) / 1000.0;
endfunction

// A write cut by a short presetn and a short rst_n pulse spaced from it, in
// one of six orders of the four reset edges, then a write of another
// register in the first cycle after presetn, then reads of both. presetn
// falls from the setup phase to just after the slowest lone end, mostly in
// the first cycles. In every other round of six the spaced edges sit at
// their minimum, otherwise a few random edges later.
task automatic reset_together_cases(int cases);
  string names [4] = '{"INJ_DATA_LO", "INJ_DATA_HI", "INJ_CHECK", "INJ_READ"};
  string orders [6] = '{"rst_n pulse before presetn", "rst_n pulse after presetn",
                        "rst_n falls first and rises first", "rst_n falls first and presetn rises first",
                        "rst_n pulse inside presetn", "presetn falls first and rises first"};
  real tp;
  real tc;
  int lead;
  int span;
  int order_counts [6];
  int minimum_cases;
  int spaced_edges;
  int minimum_edges;
  int between_edges;
  int cut_effects;
  int next_errors;
  int next_effects;
  bit [31:0] value;

  tp = 2.0 * pclk_half_ns;
  tc = period_ns;
  lead = int'($ceil((8.0 * tc + 11.0 * tp) / tp)) + 2;
  if (lead <= u_apb.lone_idle_edges()) lead = u_apb.lone_idle_edges() + 1;
  span = u_apb.lone_last() + 2;
  foreach (order_counts[i]) order_counts[i] = 0;
  minimum_cases = 0;
  spaced_edges = 0;
  minimum_edges = 0;
  between_edges = 0;
  cut_effects = 0;
  next_errors = 0;
  next_effects = 0;
  l2_smooth();
  wait_quiet(10);

  for (int k = 0; k < cases; k++) begin
    int target;
    int other;
    int order;
    int cut_edge;
    int low_edges;
    int extra;
    int errors_before;
    int at_minimum_count;
    int spaced_count;
    bit minimum;
    real width;
    real gap;
    bit [31:0] cut_data;
    bit [31:0] next_data;
    bit [31:0] cut_written;
    bit [31:0] next_written;
    bit [31:0] cut_seen;
    bit [31:0] next_seen;
    bit [31:0] read_data;
    bit [1:0] cut_outcomes;
    bit [1:0] next_outcomes;
    bit cut_error;
    bit cut_aborted;
    bit cut_done;
    bit next_error;
    bit next_aborted;
    bit next_judged;
    int master_errors;
    realtime setup_edge;
    realtime anchor;
    realtime presetn_fall;
    realtime presetn_rise;
    realtime both_low;
    realtime cut_start;
    realtime cut_end;
    realtime next_start;
    realtime next_end;
    realtime reset_end;
    string plan;
    string cut_end_text;
    string next_end_text;

    // Fresh values, which the core reset must clear
    foreach (injection_registers[i]) reg_write(injection_registers[i], $urandom | 32'h1);
    wait (apb_served == apb_posted && !u_apb.busy);
    errors_before = bench_errors();

    target = int'($urandom % 4);
    other = (target + 1 + int'($urandom % 3)) % 4;
    cut_data = $urandom | 32'h1;
    next_data = $urandom | 32'h1;
    cut_written = value_if_written(injection_registers[target], cut_data);
    next_written = value_if_written(injection_registers[other], next_data);

    // Shape of the case
    order = k % 6;
    minimum = (k / 6) % 2 == 0;
    extra = minimum ? 0 : 1 + int'($urandom % 3);
    cut_edge = ($urandom % 4 < 3) ? int'($urandom % 4) - 1 : int'($urandom % span);
    low_edges = 1 + int'($urandom % 2);
    case ($urandom % 5)
      0, 1: width = 0.3;
      2: width = 0.3 + tc * unit_random();
      3: width = tc * (1.0 + unit_random());
      default: width = tc * (2.0 + 2.0 * unit_random());
    endcase
    gap = minimum ? 0.3 : 0.3 + 3.0 * tp * unit_random();

    // Times, from the edge that samples the cut write's setup phase. The
    // spaced edges come last in each order, so they are placed forwards.
    @(posedge pclk);
    setup_edge = $realtime + real'(lead + 1) * tp;
    anchor = off_clock_edges(setup_edge + real'(cut_edge) * tp + 0.3 + (tp - 0.6) * unit_random());
    case (order)
      0: begin
        // The first pulse from which presetn falls no earlier than the anchor
        together_fall = off_clock_edges(anchor - width - 4.0 * tc - real'(7 + extra) * tp);
        forever begin
          together_rise = off_clock_edges(together_fall + width);
          presetn_fall = spaced_moment(1, together_rise, extra, unit_random());
          if (presetn_fall >= anchor) break;
          together_fall = off_clock_edges(together_fall + (tc < tp ? tc : tp) / 3.0);
        end
        presetn_rise = presetn_release(pclk_edge_after(presetn_fall, low_edges) + (tp - 0.6) * unit_random());
      end
      1: begin
        presetn_fall = anchor;
        presetn_rise = presetn_release(pclk_edge_after(presetn_fall, low_edges) + (tp - 0.6) * unit_random());
        together_fall = spaced_moment(2, presetn_rise, extra, unit_random());
        together_rise = off_clock_edges(together_fall + width);
      end
      2, 3: begin
        together_fall = off_clock_edges(anchor - 0.3 - 3.0 * tp * unit_random());
        presetn_fall = anchor;
        if (presetn_fall <= together_fall) presetn_fall = off_clock_edges(together_fall + 0.3);
        if (order == 2) begin
          together_rise = spaced_moment(3, presetn_fall, extra, unit_random());
          presetn_rise = presetn_release(together_rise + gap);
        end else begin
          presetn_rise = presetn_release(spaced_moment(3, presetn_fall, extra, unit_random()));
          together_rise = off_clock_edges(presetn_rise + gap);
        end
      end
      default: begin
        presetn_fall = anchor;
        together_fall = off_clock_edges(presetn_fall + 0.3 + 3.0 * tp * unit_random());
        if (order == 4) begin
          together_rise = spaced_moment(3, together_fall, extra, unit_random());
          presetn_rise = presetn_release(together_rise + gap);
        end else begin
          presetn_rise = presetn_release(spaced_moment(3, together_fall, extra, unit_random()));
          together_rise = off_clock_edges(presetn_rise + gap);
        end
      end
    endcase

    // The master sees presetn only at a pclk edge
    if (pclk_edge_after(presetn_fall, 1) >= presetn_rise) presetn_rise = presetn_release(presetn_rise + tp);

    // Spaced edges at their minimum
    spaced_count = 0;
    at_minimum_count = 0;
    both_low = presetn_fall > together_fall ? presetn_fall : together_fall;
    if (order == 0) begin
      spaced_count = 1;
      at_minimum_count = at_minimum(1, together_rise, presetn_fall);
    end else if (order == 1) begin
      spaced_count = 1;
      at_minimum_count = at_minimum(2, presetn_rise, together_fall);
    end else begin
      spaced_count = 2;
      at_minimum_count = at_minimum(3, both_low, together_rise) + at_minimum(3, both_low, presetn_rise);
    end
    spaced_edges += spaced_count;
    minimum_edges += at_minimum_count;
    if (at_minimum_count == spaced_count) minimum_cases++;
    order_counts[order]++;
    if ($floor((together_fall - clk_rise_time) / tc) == $floor((together_rise - clk_rise_time) / tc)) between_edges++;
    plan = $sformatf("clk %0.3f ns, pclk %0.3f ns, %s, write of %s cut by presetn low from %0.2f to %0.2f ns, rst_n low from %0.2f to %0.2f ns, both after the setup edge, %0d of %0d spaced edges at their minimum, then a write of %s",
                     tc, tp, orders[order], names[target], presetn_fall - setup_edge, presetn_rise - setup_edge,
                     together_fall - setup_edge, together_rise - setup_edge, at_minimum_count, spaced_count,
                     names[other]);
    if (together_fall < $realtime + 0.5 || presetn_fall < setup_edge - tp + 0.3)
      fail($sformatf("reset_together case %0d planned too early: %s", k, plan));
    together_pulse_done = 0;
    together_open = 1;
    fork
      pulse_rst_n();
    join_none

    // Cut write, set up in the cycle before setup_edge
    repeat (lead) @(posedge pclk);
    cut_start = $realtime;
    cut_done = 0;
    fork
      begin
        u_apb.transfer(1, injection_registers[target], cut_data, read_data, cut_error, cut_aborted);
        cut_end = u_apb.ready_time;
        cut_done = 1;
      end
    join_none
    #(presetn_fall - $realtime);
    presetn = 0;

    // A presetn soon after a transfer's end also cuts its handshake
    if (u_apb.ready_time > cut_start && u_apb.idle_edges <= u_apb.lone_idle_edges()) u_apb.handshake_cut = 1;
    #(presetn_rise - $realtime);
    presetn = 1;
    wait (cut_done);

    // Next write, in the first cycle after presetn
    master_errors = u_apb.errors;
    next_start = $realtime;
    u_apb.transfer(1, injection_registers[other], next_data, read_data, next_error, next_aborted);
    next_end = u_apb.ready_time;
    if (next_aborted) fail($sformatf("write of %s after presetn was cut", names[other]));
    next_judged = u_apb.errors == master_errors && !next_aborted;

    // Reads once the clk domain has left reset
    wait (together_pulse_done);
    together_open = 0;
    reset_end = together_rise + 4.0 * tc;
    if (reset_end > $realtime) #(reset_end - $realtime);
    wait (u_apb.core_running);
    if (next_judged && next_error && !(together_fall < next_end && reset_end > next_start))
      fail($sformatf("write of %s after presetn ended with PSLVERR, with no core reset around it", names[other]));
    if (!cut_aborted && cut_error && !(together_fall < cut_end && reset_end > cut_start))
      fail($sformatf("write of %s ended with PSLVERR, with no core reset around it", names[target]));
    apb_call(0, injection_registers[target], '0, 1, cut_seen);
    if (apb_result_error) fail($sformatf("read of %s after both resets ended with PSLVERR", names[target]));
    apb_call(0, injection_registers[other], '0, 1, next_seen);
    if (apb_result_error) fail($sformatf("read of %s after both resets ended with PSLVERR", names[other]));

    // The cut write is whole or absent, and gone if the reset came after the
    // next write's end, by which the cut handshake has finished. A next write
    // that the master gave up on has no known end, so only the model checks
    // follow it.
    if (cut_aborted) cut_outcomes = together_fall > next_end ? 2'b01 : 2'b11;
    else cut_outcomes = write_outcomes(cut_error, cut_start, cut_end);
    if (cut_aborted) cut_end_text = "was cut by presetn";
    else if (cut_error) cut_end_text = "ended with PSLVERR";
    else cut_end_text = "ended normally";
    if (next_judged && !(cut_seen == 0 && cut_outcomes[0]) && !(cut_seen == cut_written && cut_outcomes[1]))
      fail($sformatf("%s reads %h after its write of %h %s, %s", names[target], cut_seen, cut_data, cut_end_text,
                     outcome_text(cut_outcomes, cut_written)));
    next_outcomes = write_outcomes(next_error, next_start, next_end);
    if (next_error) next_end_text = "with PSLVERR";
    else next_end_text = "normally";
    if (next_judged && !(next_seen == 0 && next_outcomes[0]) && !(next_seen == next_written && next_outcomes[1]))
      fail($sformatf("%s reads %h after its write of %h after presetn ended %s, %s", names[other], next_seen, next_data,
                     next_end_text, outcome_text(next_outcomes, next_written)));
    if (cut_seen != 0 && cut_seen == cut_written) cut_effects++;
    if (next_error) next_errors++;
    if (next_seen != 0 && next_seen == next_written) next_effects++;

    // All four against the model, which takes the values seen
    void'(model.register_write(injection_registers[target], cut_seen));
    void'(model.register_write(injection_registers[other], next_seen));
    foreach (injection_registers[i]) reg_read(injection_registers[i], value);
    wait (apb_served == apb_posted);
    if (bench_errors() != errors_before) $display("reset_together case %0d failed: %s", k, plan);
  end

  wait_ready();
  reg_read(REG_STATUS, value);
  $display("reset_together: %0d cases, by order %0d, %0d, %0d, %0d, %0d and %0d, %0d with every spaced edge at its minimum, %0d of %0d spaced edges at their minimum, %0d pulses between clk edges; %0d cut writes took effect, %0d next writes ended with PSLVERR, %0d took effect",
           cases, order_counts[0], order_counts[1], order_counts[2], order_counts[3], order_counts[4], order_counts[5],
           minimum_cases, minimum_edges, spaced_edges, between_edges, cut_effects, next_errors, next_effects);
  if (!together_spacing) $display("reset_together: %0d reset edges inside the forbidden windows", spacing_breaks);
endtask

task automatic test_reset_together();
  int cases;
  int spacing;
  cases = 128;
  spacing = 1;
  void'($value$plusargs("together_cases=%d", cases));
  void'($value$plusargs("together_spacing=%d", spacing));
  together_spacing = spacing != 0;
  start_watchdog(ratio_watchdog_us(3000 + 300 * cases, 1200 * cases));
  power_on_reset();
  reset_together_cases(cases);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Lockstep injection
//----------------------------------------------------------------------------

// From r = 0.75 on, fault_lockstep may follow the pclk edge that samples
// apb_pready by up to four clk edges. Each is checked just after it.
task automatic wait_lockstep_fault();
  forever begin
    if (fault_lockstep === 1'b1) break;
    if (u_apb.clk_edges_after_ready >= 4) begin
      fail("fault_lockstep not high at the fourth clk edge after the injecting write completed");
      return;
    end
    @(posedge clk);
    #(period_ns / 10.0);
  end
  $display("fault_lockstep high %0d clk edges after the injecting write completed", u_apb.clk_edges_after_ready);
endtask

task automatic inject_lockstep();
  bit [31:0] value;
  lockstep_allowed = 1;
  reg_write(REG_INJ_CTRL, 32'h4);
  if (u_apb.ratio < 0.75) begin
    if (fault_lockstep !== 1'b1) fail("fault_lockstep not high when the injecting write completed");
  end else begin
    wait_lockstep_fault();
  end
  model.inj_ctrl[2] = 0;
  reg_read(REG_INJ_CTRL, value);
  wait_cycles(50);
endtask

// 100 us at the specified clocks, longer with a slow clk
task automatic start_lockstep_watchdog();
  real watchdog_us;
  watchdog_us = ratio_watchdog_us(8000, 4000);
  start_watchdog(watchdog_us > 100.0 ? watchdog_us : 100.0);
endtask

// Two injections under traffic, each followed by a core reset
task automatic lockstep_cases();
  bit [6:0] sets [$];
  address_list_t pool;
  l2_pressure(70, 10, 20);
  sets.push_back(7'd110);
  pool = make_pool(sets, 5);
  start_traffic(pool, 70);
  wait_cycles(500);
  inject_lockstep();
  wait_cycles(200);
  stop_traffic();
  core_reset(4, 0);
  start_traffic(pool, 70);
  wait_cycles(1500);
  inject_lockstep();
  stop_traffic();
  read_back(pool);
  core_reset(4, 0);
  wait_cycles(100);
endtask

// A run at the specified clocks goes on with clk at 40, 9 and 7 ns against
// pclk at 10 ns (r = 4, 0.9 and 0.7)
task automatic test_lockstep();
  real clk_periods [3] = '{40.0, 9.0, 7.0};
  start_lockstep_watchdog();
  power_on_reset();
  for (int phase = 0; phase <= (periods_named ? 0 : 3); phase++) begin
    if (phase > 0) begin
      change_clocks(clk_periods[phase - 1], 10.0);
      start_lockstep_watchdog();
    end
    lockstep_cases();
  end
  finish_run();
endtask

//----------------------------------------------------------------------------
// Error injection helpers
//----------------------------------------------------------------------------

// Write injection carried by the drain of a full store to the word
task automatic inject_by_drain(bit [39:0] addr, bit [63:0] data_flip, bit [7:0] check_flip);
  reg_write(REG_INJ_DATA_LO, data_flip[31:0]);
  reg_write(REG_INJ_DATA_HI, data_flip[63:32]);
  reg_write(REG_INJ_CHECK, {24'd0, check_flip});
  reg_write(REG_INJ_CTRL, 32'h1);
  store(addr, random_data(), 8'hFF, 0);
  wait_quiet(40);
  if (!model.drain(addr)) fail("the injecting drain found an error");
endtask

function automatic bit [31:0] read_target(int kind, int way, int bank, int row, int bit_index);
  return {10'd0, 6'(bit_index), 2'd0, 8'(row), 2'(bank), 2'(way), 2'(kind)};
endfunction

// Stuck bit in the data macro of the word's way and bank
task automatic stick_data_bit(bit [39:0] addr, int bit_index);
  int way;
  way = model.way_of(addr);
  if (way < 0) fail($sformatf("stuck bit aimed at %h, which is not cached", addr));
  reg_write(REG_INJ_READ, read_target(0, way, addr[4:3], addr[12:5], bit_index));
  reg_write(REG_INJ_CTRL, 32'h2);
endtask

// Stuck bit in one way's half of a tag row, field bit 0 to 31. With noise
// set, the fields that a tag target ignores ([2] and [13]) are set too.
task automatic stick_tag_bit(bit [6:0] set, int way, int field_bit, bit noise = 0);
  reg_write(REG_INJ_READ, read_target(2, {way[1], noise}, 0, {noise, set}, 32 * way[0] + field_bit));
  reg_write(REG_INJ_CTRL, 32'h2);
endtask

task automatic release_stuck_bit();
  reg_write(REG_INJ_CTRL, 32'h0);
  reg_write(REG_INJ_READ, 32'h0);
endtask

task automatic check_error_record();
  bit [31:0] value;
  reg_read(REG_ERR_INFO, value);
  reg_read(REG_ERR_ADDR_LO, value);
  reg_read(REG_ERR_ADDR_HI, value);
  check_counters();
endtask

// One load alone, checked for its events at edge 5 and its latency
int phase_corrected_pulses;
int phase_uncorrected_pulses;
int phase_corrected_events;
int phase_uncorrected_events;

function automatic void phase_start();
  phase_corrected_pulses = corrected_pulses;
  phase_uncorrected_pulses = uncorrected_pulses;
  phase_corrected_events = model.total_corrected;
  phase_uncorrected_events = model.total_uncorrected;
endfunction

task automatic phase_end(string name, int corrected, int uncorrected);
  wait_quiet(30);
  if (model.total_corrected - phase_corrected_events != corrected ||
      model.total_uncorrected - phase_uncorrected_events != uncorrected)
    fail($sformatf("%s: the model counts %0d corrected and %0d uncorrected events, the test %0d and %0d", name,
                   model.total_corrected - phase_corrected_events, model.total_uncorrected - phase_uncorrected_events,
                   corrected, uncorrected));
  check_pulses(phase_corrected_pulses, phase_uncorrected_pulses, phase_corrected_events, phase_uncorrected_events);
  check_error_record();
  $display("%0d: %s done", cycle, name);
endtask

// A replay for a tag parity error waits for the invalidation, and has no
// latency limit
task automatic lone_load(bit [39:0] addr, bit [7:0] mask = 8'hFF, bit expect_replay = 0, bit tag_replay = 0);
  int replays_before;
  replays_before = replays_seen;
  exact_faults = 1;
  load(addr, mask, 0);
  wait_quiet(12);
  exact_faults = 0;
  if ((replays_seen - replays_before) != int'(expect_replay))
    fail($sformatf("load of %h: %0d replays, expected %0d", addr, replays_seen - replays_before, expect_replay));
  if (expect_replay) begin
    if (last_replay_latency != 5) fail($sformatf("replay flag %0d edges after the load, not 5", last_replay_latency));
    if (!tag_replay && last_load_latency > 10) fail($sformatf("corrected word %0d edges after the load, over 10", last_load_latency));
  end else if (model.last_clean_hit && last_load_latency != 4) begin
    fail($sformatf("load of %h answered after %0d edges, not 4", addr, last_load_latency));
  end
endtask

// Busy hits on one line keep the store buffer from draining
bit busy_on = 0;

task automatic start_busy(bit [39:0] line);
  busy_on = 1;
  fork
    begin
      while (busy_on) begin
        while (requests.size() < 4) load(line | {34'd0, 3'($urandom), 3'($urandom)}, random_mask(), 0);
        @(posedge clk);
      end
    end
  join_none
endtask

task automatic stop_busy();
  busy_on = 0;
  @(posedge clk);
endtask

`include "cheget_l1d_cases_main.svh"

//----------------------------------------------------------------------------
// Data errors: single, double, check byte, stuck bits, drains and evictions
//----------------------------------------------------------------------------

task automatic test_ecc();
  bit [6:0] sets [$];
  address_list_t others;
  bit [39:0] a;
  bit [39:0] b;
  bit [39:0] c;
  bit [39:0] d;
  bit [39:0] word;
  bit [39:0] neighbour;
  bit [63:0] old;
  int bits [3] = '{0, 37, 63};

  start_watchdog(100);
  power_on_reset();
  l2_smooth();
  faults_allowed = 1;
  a = make_addr(27'h111_1111, 7'd20, 3'd0, 3'd0);
  b = make_addr(27'h222_2222, 7'd21, 3'd0, 3'd0);
  c = make_addr(27'h333_3333, 7'd22, 3'd0, 3'd0);
  d = make_addr(27'h444_4444, 7'd23, 3'd0, 3'd0);
  load(a);
  load(b);
  load(c);
  load(d);
  wait_quiet(20);

  // Single data bit written by a drain, found by a load, written back
  foreach (bits[i]) begin
    word = a | 40'h10;
    phase_start();
    inject_by_drain(word, 64'h1 << bits[i], 8'h00);
    lone_load(word | 40'(i), random_mask(), 1);
    lone_load(word, 8'hFF, 0);
    phase_end("single data bit", 1, 0);
  end

  // Check byte alone: the response stands
  phase_start();
  word = b | 40'h28;
  inject_by_drain(word, 64'h0, 8'h10);
  lone_load(word | 40'h3, 8'hF8, 0);
  lone_load(word, 8'hFF, 0);
  phase_end("check bit", 1, 0);

  // Double bits: raw data, no write-back, seen again
  phase_start();
  word = c | 40'h8;
  inject_by_drain(word, 64'h3 << 20, 8'h00);
  lone_load(word | 40'h2, 8'h3C, 0);
  lone_load(word, 8'hFF, 0);
  inject_by_drain(c | 40'h20, 64'h1 << 4, 8'h01);
  lone_load(c | 40'h20, 8'hFF, 0);
  phase_end("double bits", 0, 3);

  // Drains meeting errors in the bytes they do not write
  phase_start();
  word = d | 40'h18;
  inject_by_drain(word, 64'h1 << 60, 8'h00);
  store(word, random_data(), 8'h01, 0);
  wait_quiet(40);
  void'(model.drain(word));
  lone_load(word, 8'hFF, 0);
  word = d | 40'h20;
  inject_by_drain(word, (64'h1 << 50) | (64'h1 << 52), 8'h00);
  old = model.word_value(word[39:3]);
  store(word, random_data(), 8'h02, 0);
  wait_quiet(40);
  if (!model.drain(word)) model.image[word[39:3]] = old;
  lone_load(word, 8'hFF, 0);
  phase_end("drains over errors", 1, 2);

  // Evictions of lines with a double and a single error, then refills
  phase_start();
  inject_by_drain(b | 40'h30, 64'h1 << 9, 8'h00);
  sets.delete();
  sets.push_back(7'd23);
  sets.push_back(7'd21);
  others = make_pool(sets, 5);
  foreach (others[i]) load(others[i], 8'hFF, 2);
  wait_quiet(20);
  load(d | 40'h20, 8'hFF, 0);
  load(b | 40'h30, 8'hFF, 0);
  wait_quiet(20);
  phase_end("evictions", 1, 1);

  // Errors in one row of an evicted line: an uncorrected one is recorded
  // ahead of a lower bank, then the lowest bank among equals
  for (int round = 0; round < 2; round++) begin
    bit [39:0] e;
    phase_start();
    e = make_addr(27'h777_0000 + 27'(round), 7'(25 + round), 3'd0, 3'd0);
    load(e);
    wait_quiet(10);
    inject_by_drain(e | 40'h28, 64'h1 << 7, 8'h00);
    inject_by_drain(e | 40'h38, round == 0 ? (64'h3 << 30) : (64'h1 << 61), 8'h00);
    sets.delete();
    sets.push_back(7'(25 + round));
    others = make_pool(sets, 4);
    foreach (others[i]) load(others[i], 8'hFF, 2);
    wait_quiet(20);
    phase_end("two errors in one eviction row", round == 0 ? 1 : 2, round == 0 ? 1 : 0);
  end

  // Stuck check bit of bank 2, with the ignored fields [5:4] and [21] set:
  // corrected, no replay
  phase_start();
  word = c | 40'h10;
  load(word, 8'hFF, 0);
  wait_quiet(10);
  reg_write(REG_INJ_READ, read_target(1, model.way_of(word), 3, word[12:5], 32 + 8 * 2 + 3));
  reg_write(REG_INJ_CTRL, 32'h2);
  lone_load(word, 8'hFF, 0);
  lone_load(word | 40'h4, 8'hF0, 0);
  release_stuck_bit();
  phase_end("stuck check bit", 2, 0);

  // Kind 3 aims the read flip at nothing
  phase_start();
  load(a, 8'hFF, 0);
  wait_quiet(10);
  word = a | 40'h8;
  reg_write(REG_INJ_READ, read_target(3, model.way_of(word), word[4:3], word[12:5], 17));
  reg_write(REG_INJ_CTRL, 32'h2);
  lone_load(word, 8'hFF, 0);
  release_stuck_bit();
  phase_end("read flip of kind 3", 0, 0);

  // Stuck data bit: one replay and one event per load, never a loop
  phase_start();
  stick_data_bit(word, 17);
  for (int i = 0; i < 3; i++) lone_load(word | 40'(i), random_mask(), 1);
  for (int i = 0; i < 4; i++) load(word, random_mask(), 0);
  store(word, random_data(), 8'hF0, 0);
  load(word, 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(word));
  release_stuck_bit();
  lone_load(word, 8'hFF, 0);
  phase_end("stuck data bit", 9, 0);

  // A load with an error while its own word drains
  phase_start();
  word = a | 40'h18;
  stick_data_bit(word, 40);
  for (int gap = 0; gap < 5; gap++) begin
    store(word, random_data(), 8'h0F << (gap % 5), 0);
    load(word, 8'hFF, gap);
    wait_quiet(30);
    void'(model.drain(word));
  end
  release_stuck_bit();
  lone_load(word, 8'hFF, 0);
  phase_end("error during the drain of the word", 10, 0);

  // ... and while a word of its check row drains
  phase_start();
  neighbour = a | 40'h8;
  stick_data_bit(neighbour, 5);
  for (int gap = 0; gap < 5; gap++) begin
    store(word, random_data(), 8'hF0 >> (gap % 4), 0);
    load(neighbour, 8'hFF, gap);
    wait_quiet(30);
    void'(model.drain(word));
  end
  release_stuck_bit();
  lone_load(word, 8'hFF, 0);
  lone_load(neighbour, 8'hFF, 0);
  phase_end("error during the drain of a check-row neighbour", 5, 0);

  // Write injection taken by a fill: the lower word of the first beat
  phase_start();
  reg_write(REG_INJ_DATA_LO, 32'h0040_0000);
  reg_write(REG_INJ_DATA_HI, 32'h0);
  reg_write(REG_INJ_CHECK, 32'h0);
  reg_write(REG_INJ_CTRL, 32'h1);
  load(make_addr(27'h555_5555, 7'd24, 3'd0, 3'd0), 8'hFF, 0);
  wait_quiet(20);
  lone_load(make_addr(27'h555_5555, 7'd24, 3'd0, 3'd0), 8'hFF, 0);
  reg_write(REG_INJ_DATA_LO, 32'h0000_0C00);
  reg_write(REG_INJ_CTRL, 32'h1);
  load(make_addr(27'h666_6666, 7'd24, 3'd1, 3'd0), 8'hFF, 0);
  wait_quiet(20);
  lone_load(make_addr(27'h666_6666, 7'd24, 3'd0, 3'd0), 8'hFF, 0);
  lone_load(make_addr(27'h666_6666, 7'd24, 3'd1, 3'd0), 8'hFF, 0);
  phase_end("fill injection", 1, 1);

  // A stuck bit in each of the 16 data macros and the 4 check macros, on
  // four lines that fill ways 0 to 3 of one set
  phase_start();
  others.delete();
  for (int w = 0; w < 4; w++) others.push_back(make_addr(27'h123_4560 + 27'(w), 7'd29, 3'd0, 3'd0));
  foreach (others[i]) load(others[i], 8'hFF, 0);
  wait_quiet(10);
  for (int w = 0; w < 4; w++) begin
    if (model.way_of(others[w]) != w) fail($sformatf("line %h filled way %0d, not %0d", others[w], model.way_of(others[w]), w));
    for (int bank = 0; bank < 4; bank++) begin
      word = others[w] | {34'd0, 3'(bank + 4 * ((w + bank) % 2)), 3'd0};
      stick_data_bit(word, (13 * (4 * w + bank) + 5) % 64);
      lone_load(word | 40'(bank), random_mask(), 1);
    end
  end
  for (int w = 0; w < 4; w++) begin
    word = others[w] | {34'd0, 3'(7 - w), 3'd0};
    reg_write(REG_INJ_READ, read_target(1, w, 0, word[12:5], 8 * word[4:3] + 2 * w + 1));
    reg_write(REG_INJ_CTRL, 32'h2);
    lone_load(word, 8'hFF, 0);
  end
  release_stuck_bit();
  phase_end("a stuck bit in every data and check macro", 20, 0);
  check_rows_sixteen_sets_apart();
  check_errors_back_to_back();
  errors_with_empty_low_nibble();
  data_rows_eight_sets_apart();
  evicted_weight_five_errors();
  forwarded_bytes_over_error();

  // Read injection aimed at one way, on a cache cleared by a core reset
  core_reset(4, 0);
  shared_cases(SHARED_INJECT_TARGETS);

  finish_run();
endtask

//----------------------------------------------------------------------------
// Tag parity
//----------------------------------------------------------------------------

task automatic tag_case_reset();
  release_stuck_bit();
  core_reset(4, 0);
  faults_allowed = 1;
endtask

task automatic test_tag();
  bit [6:0] sets [$];
  address_list_t others;
  address_list_t row;
  address_list_t hot;
  bit [39:0] x;
  bit [39:0] busy_line;
  bit [63:0] old;
  int way;

  start_watchdog(100);
  power_on_reset();
  l2_smooth();
  faults_allowed = 1;
  busy_line = make_addr(27'h0AB_CDEF, 7'd60, 3'd0, 3'd0);

  // Clean line, tag bit: invalidated and refetched into the next way. The
  // fill's tag write copies the flipped half as read, so the bad parity
  // stays once the stuck bit is gone and the next lookup invalidates again.
  phase_start();
  x = make_addr(27'h101_0101, 7'd30, 3'd0, 3'd0);
  load(x);
  wait_quiet(10);
  stick_tag_bit(7'd30, model.way_of(x), 4);
  lone_load(x | 40'h10, 8'hFF, 0);
  release_stuck_bit();
  lone_load(x | 40'h10, 8'hFF, 1, 1);
  lone_load(x | 40'h10, 8'hFF, 0);
  phase_end("clean line, tag bit", 2, 0);

  // Clean line, one valid copy: hit as read, so a replay
  phase_start();
  x = make_addr(27'h202_0202, 7'd31, 3'd0, 3'd0);
  load(x);
  load(x ^ 40'h0100_0000_00, 8'hFF, 0);
  wait_quiet(10);
  stick_tag_bit(7'd31, model.way_of(x), 27, 1);
  lone_load(x | 40'h18, 8'hFF, 1, 1);
  release_stuck_bit();
  lone_load(x | 40'h18, 8'hFF, 0);
  phase_end("clean line, valid bit", 1, 0);

  // Dirty line with one dirty copy flipped: uncorrected, never evicted. A
  // second line holds way 1, so that no fill writes the partner half of the
  // row and the bad parity stays as read.
  phase_start();
  x = make_addr(27'h303_0303, 7'd32, 3'd0, 3'd0);
  load(x);
  load(x ^ 40'h0200_0000_00);
  store(x | 40'h8, random_data(), 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(x | 40'h8));
  way = model.way_of(x);
  stick_tag_bit(7'd32, way, 29);
  lone_load(x | 40'h8, 8'hFF, 1, 1);
  lone_load(x ^ 40'h0300_0000_00, 8'hFF, 0);
  lone_load(x ^ 40'h0200_0000_00, 8'hFF, 1, 1);
  lone_load(x | 40'h8, 8'hFF, 1, 1);
  phase_end("dirty line, dirty bit", 0, 4);
  tag_case_reset();

  // Clean line with a store still buffered: uncorrected, and the drain
  // then finds the parity error and drops the store
  phase_start();
  x = make_addr(27'h404_0404, 7'd33, 3'd0, 3'd0);
  load(x);
  load(x ^ 40'h0200_0000_00);
  load(busy_line);
  wait_quiet(10);
  way = model.way_of(x);
  old = model.word_value(x[39:3] | 37'h1);
  start_busy(busy_line);
  wait_cycles(5);
  store(x | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[x[39:6]] = 1;
  stick_tag_bit(7'd33, way, 3);
  load(x | 40'h8, 8'hFF, 0);
  wait_cycles(60);
  stop_busy();
  wait_quiet(60);
  if (model.drain(x | 40'h8, way)) fail("model: the drain was expected to fail");
  model.image[x[39:3] | 37'h1] = old;
  model.dirty[33][way] = 0;
  lone_load(x | 40'h8, 8'hFF, 1, 1);
  phase_end("clean line with a buffered store", 1, 2);
  tag_case_reset();

  // Drain tag check on a dirty line: nothing written, the older data stays
  phase_start();
  x = make_addr(27'h505_0505, 7'd34, 3'd0, 3'd0);
  load(x);
  load(busy_line);
  store(x | 40'h10, random_data(), 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(x | 40'h10));
  way = model.way_of(x);
  old = model.word_value(x[39:3] | 37'h2);
  start_busy(busy_line);
  wait_cycles(5);
  store(x | 40'h10, random_data(), 8'h0F, 0);
  model.buffered[x[39:6]] = 1;
  stick_tag_bit(7'd34, way, 11);
  stop_busy();
  wait_quiet(60);
  if (model.drain(x | 40'h10, way)) fail("model: the drain was expected to fail");
  model.image[x[39:3] | 37'h2] = old;
  release_stuck_bit();
  lone_load(x | 40'h10, 8'hFF, 0);
  phase_end("drain tag check", 0, 1);

  // Stuck tag bit: one event per request, and a replay once the line is
  // back in another way
  phase_start();
  x = make_addr(27'h606_0606, 7'd36, 3'd0, 3'd0);
  load(x);
  load(x ^ 40'h0200_0000_00);
  wait_quiet(10);
  stick_tag_bit(7'd36, model.way_of(x), 6, 1);
  lone_load(x | 40'h20, 8'hFF, 0);
  lone_load(x | 40'h20, 8'hFF, 1, 1);
  lone_load(x | 40'h28, 8'hF0, 1, 1);
  phase_end("stuck tag bit", 3, 0);
  tag_case_reset();

  // A drain whose way reads with both valid copies clear and good parity.
  // The drain of way 2 copies way 3's half with valid_b flipped as read, and
  // the stuck bit then moves to valid_a, so that the drain of way 3 passes
  // its tag check and keeps the valid copies as read.
  phase_start();
  row.delete();
  for (int w = 0; w < 4; w++) row.push_back(make_addr(27'h707_0700 + 27'(w), 7'd38, 3'd0, 3'd0));
  foreach (row[i]) load(row[i], 8'hFF, 0);
  load(busy_line);
  wait_quiet(10);
  start_busy(busy_line);
  wait_cycles(5);
  store(row[2] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[2][39:6]] = 1;
  stick_tag_bit(7'd38, 3, 28);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[2] | 40'h8, 2)) fail("model: the drain of way 2 was expected to write");
  start_busy(busy_line);
  wait_cycles(5);
  store(row[3] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[3][39:6]] = 1;
  wait_cycles(20);
  reg_write(REG_INJ_READ, read_target(2, 2, 0, 38, 32 + 27));
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[3] | 40'h8, 3)) fail("model: the drain of way 3 was expected to write");
  phase_end("drain of a way read as invalid", 0, 0);
  tag_case_reset();

  // Way 0 of set 37 is left dirty with bad parity (the drain of way 1 copies
  // its half as read), so every request to the set is cancelled once for it
  // and reissued with the way ignored
  phase_start();
  row.delete();
  for (int w = 0; w < 4; w++) row.push_back(make_addr(27'h808_0800 + 27'(w), 7'd37, 3'd0, 3'd0));
  sets.delete();
  sets.push_back(7'd39);
  sets.push_back(7'd41);
  hot = make_pool(sets, 2);
  foreach (row[i]) load(row[i], 8'hFF, 0);
  foreach (hot[i]) load(hot[i], 8'hFF, 0);
  load(busy_line);
  store(row[0] | 40'h8, random_data(), 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(row[0] | 40'h8));
  stick_tag_bit(7'd37, 0, 5);
  store(row[1] | 40'h8, random_data(), 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(row[1] | 40'h8));
  release_stuck_bit();
  phase_end("stored tag parity error on a dirty way", 0, 1);

  // Such a cancel in the cycle that grants a background drain, swept over the
  // stores ahead and the loads behind. The reissue must wait for the drain's
  // write cycle, which holds the macros.
  phase_start();
  for (int stores = 1; stores <= 4; stores++) begin
    for (int younger = 0; younger <= 3; younger++) begin
      for (int i = 0; i < stores; i++) store(hot[i] | {34'd0, 3'(i + younger), 3'd0}, random_data(), random_mask(), 0);
      load(row[1] | {34'd0, 3'(stores + younger), 3'd0}, random_mask(), 0);
      for (int i = 0; i < younger; i++) load(hot[3 - i] | {34'd0, 3'(i), 3'd0}, random_mask(), 0);
      wait_quiet(10);
    end
  end
  phase_end("parity cancel beside a background drain", 0, 16);
  tag_case_reset();

  // Victim that fails parity only after its drain, on the reissue of a
  // request that already ignores way 3 (dirty, bad parity). Way 0 is stored
  // with tag bit 9 flipped and read through a stuck bit 9, so it reads good
  // until the drain of its store writes it good. The bits point at way 3,
  // which is ignored, so way 0 is the victim, fails, and way 1 is evicted.
  phase_start();
  row.delete();
  for (int w = 0; w < 4; w++) row.push_back(make_addr(27'h0E0_0E00 + 27'(w), 7'd42, 3'd0, 3'd0));
  foreach (row[i]) load(row[i], 8'hFF, 0);
  load(busy_line);
  foreach (hot[i]) load(hot[i], 8'hFF, 0);
  store(row[3] | 40'h8, random_data(), 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(row[3] | 40'h8));
  start_busy(busy_line);
  wait_cycles(5);
  store(row[2] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[2][39:6]] = 1;
  stick_tag_bit(7'd42, 3, 7);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[2] | 40'h8, 2)) fail("model: the drain of way 2 was expected to write");
  start_busy(busy_line);
  wait_cycles(5);
  store(row[1] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[1][39:6]] = 1;
  wait_cycles(20);
  stick_tag_bit(7'd42, 0, 9);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[1] | 40'h8, 1)) fail("model: the drain of way 1 was expected to write");
  store(row[0] | 40'h10, random_data(), 8'hFF, 0);
  model.held.push_back(row[0] | 40'h10);
  load(make_addr(27'h0E0_0E10, 7'd42, 3'd1, 3'd0), 8'hFF, 0);
  foreach (hot[i]) load(hot[i] | 40'h18, 8'hFF, 0);
  wait_quiet(60);
  if (model.held.size() != 0) fail("model: the store to way 0 was expected to drain for the victim");
  if (model.way_of(row[1]) >= 0) fail("model: way 1 was expected to be the victim");
  phase_end("victim that fails parity after its drain", 0, 3);
  tag_case_reset();
  invalid_dirty_victim();

  // Recovery paths that only one copy or one store-buffer entry takes, on
  // the cache that the reset cleared
  shared_cases(SHARED_RECOVERY);

  // Tag-clear writes of each way, as the lockstep compare sees them
  odd_tag_clear_cases();
  victim_fails_first_on_way_zero();
  lookup_and_drain_in_one_cycle();
  merge_from_refilled_way();

  finish_run();
endtask

`include "cheget_l1d_cases_checker.svh"

//----------------------------------------------------------------------------
// Victim choice in every set
//----------------------------------------------------------------------------

// Filling the four ways of a set in order leaves the pseudo-LRU bits as they
// were after reset, so requests to random lines of the set then point them
// elsewhere before each miss. A wrong victim shows as an extra L2 read when
// its line is read back, as an eviction the model does not expect, or as a
// lockstep fault when only one copy goes wrong.
task automatic test_victim();
  address_list_t lines;

  start_watchdog(300);
  power_on_reset();
  l2_smooth();
  for (int s = 0; s < 128; s++) begin
    lines.delete();
    for (int i = 0; i < 6; i++) lines.push_back(make_addr(27'h2C0_0000 + 27'(i << 16) + 27'(s), 7'(s), 3'd0, 3'd0));
    for (int i = 0; i < 4; i++) load(lines[i] | {34'd0, 3'(i + s), 3'd0}, random_mask(), 0);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k <= int'($urandom % 3); k++) begin
        bit [39:0] line;
        line = lines[$urandom % 4 + 2 * round];
        if (($urandom % 3) == 0) store(line | {34'd0, 3'($urandom), 3'd0}, random_data(), random_mask(), 0);
        else load(line | {34'd0, 3'($urandom), 3'($urandom)}, random_mask(), 0);
      end
      load(lines[4 + round] | {34'd0, 3'(s), 3'd0}, random_mask(), int'($urandom % 2));
    end
    foreach (lines[i]) load(lines[i] | {34'd0, 3'(i), 3'd0}, 8'hFF, 0);
    if (s % 16 == 15) wait_quiet(0);
  end
  wait_quiet(20);
  victim_after_reset();
  finish_run();
endtask

//----------------------------------------------------------------------------
// Replay rule
//----------------------------------------------------------------------------

task automatic test_replay();
  bit [6:0] sets [$];
  address_list_t lines;
  bit [39:0] a;
  bit [39:0] b;
  bit [39:0] word;

  start_watchdog(100);
  power_on_reset();
  l2_smooth();
  faults_allowed = 1;
  sets.push_back(7'd40);
  sets.push_back(7'd41);
  sets.push_back(7'd42);
  lines = make_pool(sets, 1);
  foreach (lines[i]) load(lines[i]);
  wait_quiet(10);
  a = lines[0];
  b = lines[1];

  // Load A with an error, then load B and a store: replayed in order
  stick_data_bit(a, 33);
  for (int gap = 0; gap < 4; gap++) begin
    phase_start();
    load(a, random_mask(), 0);
    load(b | 40'h8, random_mask(), gap);
    store(a | 40'h10, random_data(), random_mask(), 0);
    load(a | 40'h10, 8'hFF, 0);
    load(b | 40'h8, 8'hFF, gap);
    wait_quiet(30);
    void'(model.drain(a | 40'h10));
    if (last_replay_latency != 5) fail($sformatf("replay flag %0d edges after the load, not 5", last_replay_latency));
    phase_end("replay with younger requests", 1, 0);
  end

  // A miss ahead of the load with the error
  phase_start();
  load(make_addr(27'h0DD_0000, 7'd43, 3'd0, 3'd0), 8'hFF, 0);
  load(a | 40'h4, 8'hF0, 0);
  load(b, 8'hFF, 0);
  wait_quiet(20);
  phase_end("replay behind a miss", 1, 0);

  // Two errors back to back: a stored one in B and the stuck one in A
  phase_start();
  release_stuck_bit();
  inject_by_drain(b | 40'h18, 64'h1 << 44, 8'h00);
  stick_data_bit(a, 33);
  load(a, 8'hFF, 0);
  load(b | 40'h18, 8'hFF, 0);
  load(a, 8'h0F, 0);
  wait_quiet(20);
  phase_end("two errors back to back", 3, 0);
  release_stuck_bit();

  // Store cancelled by a full store buffer with a load of its word behind
  for (int round = 0; round < 3; round++) begin
    for (int w = 0; w < 12; w++) store(lines[w % 3] | {34'd0, 3'(w / 3 + 4 * (round % 2)), 3'd0}, random_data(), random_mask(), 0);
    word = lines[round % 3] | {34'd0, 3'(3 + 4 * (round % 2)), 3'd0};
    store(word, random_data(), 8'hFF, 0);
    load(word, 8'hFF, 0);
    load(lines[0] | {34'd0, 3'(4 * (round % 2)), 3'd0}, 8'hFF, 0);
    wait_quiet(round * 10);
  end

  case_stuck_reissue();

  // Full store buffer and a load with an error behind it
  phase_start();
  stick_data_bit(b | 40'h20, 2);
  for (int w = 0; w < 12; w++) store(lines[w % 3] | {34'd0, 3'(w / 3), 3'd0}, random_data(), random_mask(), 0);
  load(b | 40'h20, 8'hFF, 0);
  load(b | 40'h20, 8'h01, 0);
  wait_quiet(40);
  release_stuck_bit();
  phase_end("error behind a full store buffer", 2, 0);
  wait_quiet(60);
  read_back(lines);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Counters saturate at 0xFFFF and clear on a write
//----------------------------------------------------------------------------

task automatic test_counter_saturation();
  bit [39:0] word;
  bit [31:0] value;
  int count;

  faults_allowed = 1;
  word = make_addr(27'h0FE_0000, 7'd50, 3'd0, 3'd0);
  load(word);
  wait_quiet(10);

  // A stored bit and a stuck bit make a double error on every load
  inject_by_drain(word, 64'h1 << 3, 8'h00);
  stick_data_bit(word, 9);
  count = 65540;
  for (int i = 0; i < count; i++) load(word, 8'hFF, 0);
  wait_quiet(20);
  reg_read(REG_UNCORR_COUNT, value);
  if (value != 32'hFFFF) fail($sformatf("UNCORR_COUNT is %h after %0d events", value, count));
  check_error_record();
  reg_write(REG_UNCORR_COUNT, 32'h0);
  reg_read(REG_UNCORR_COUNT, value);

  // A stuck check bit gives a corrected event on every load
  release_stuck_bit();
  load(word, 8'hFF, 0);
  wait_quiet(10);
  reg_write(REG_INJ_READ, read_target(1, model.way_of(word), 0, word[12:5], 8 * word[4:3] + 5));
  reg_write(REG_INJ_CTRL, 32'h2);
  for (int i = 0; i < count; i++) load(word, 8'hFF, 0);
  wait_quiet(20);
  reg_read(REG_CORR_COUNT, value);
  if (value != 32'hFFFF) fail($sformatf("CORR_COUNT is %h after %0d events", value, count));
  check_error_record();
  reg_write(REG_CORR_COUNT, 32'h5A5A);
  release_stuck_bit();
  check_error_record();
endtask

//----------------------------------------------------------------------------
// Read injection hits its own macro and row only
//----------------------------------------------------------------------------

// One stuck bit, then the same word in each of the four ways. Only the way
// of the target reports an event.
task automatic stuck_bit_in_one_way(bit [39:0] lines [4], int kind, int way, int word_index, int bit_index);
  bit [39:0] word;
  word = lines[way] | {34'd0, 3'(word_index), 3'd0};
  reg_write(REG_INJ_READ, read_target(kind, way, word[4:3], word[12:5], kind == 0 ? bit_index : 8 * word[4:3] + bit_index));
  reg_write(REG_INJ_CTRL, 32'h2);
  for (int w = 0; w < 4; w++) lone_load(lines[w] | {34'd0, 3'(word_index), 3'd0}, 8'hFF, kind == 0 && w == way);
  release_stuck_bit();
endtask

task automatic inject_target_cases();
  bit [39:0] lines [4];
  bit [39:0] high_lines [4];

  l2_smooth();
  faults_allowed = 1;

  // Two sets, the second with the top bit of the data row set
  for (int w = 0; w < 4; w++) begin
    lines[w] = make_addr(27'h3A5_0000 + 27'(w), 7'd37, 3'd0, 3'd0);
    high_lines[w] = make_addr(27'h3A6_0000 + 27'(w), 7'd101, 3'd0, 3'd0);
    load(lines[w], 8'hFF, 0);
    load(high_lines[w], 8'hFF, 0);
  end
  wait_quiet(20);
  for (int w = 0; w < 4; w++) begin
    if (model.way_of(lines[w]) != w) fail($sformatf("line %h filled way %0d, not %0d", lines[w], model.way_of(lines[w]), w));
    if (model.way_of(high_lines[w]) != w)
      fail($sformatf("line %h filled way %0d, not %0d", high_lines[w], model.way_of(high_lines[w]), w));
  end

  // Data macros, each way in two banks
  phase_start();
  for (int w = 0; w < 4; w++) begin
    stuck_bit_in_one_way(lines, 0, w, 4 * (w % 2), 3 + w);
    stuck_bit_in_one_way(high_lines, 0, w, 4 * (w / 2) + 1 + w, 60 - w);
  end
  phase_end("data stuck bit in one way", 8, 0);

  // Check macros
  phase_start();
  for (int w = 0; w < 4; w++) begin
    stuck_bit_in_one_way(lines, 1, w, 7 - w, w + 2);
    stuck_bit_in_one_way(high_lines, 1, w, w + 4, 7 - w);
  end
  phase_end("check stuck bit in one way", 8, 0);
endtask

task automatic test_inject_targets();
  start_watchdog(100);
  power_on_reset();
  shared_cases(SHARED_INJECT_TARGETS);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Recovery paths that only one copy or one store-buffer entry takes
//----------------------------------------------------------------------------

// Each store-buffer entry alone names a clean line whose tag then fails
// parity. Stores to a line of another set fill the entries below it first,
// and busy hits keep all of them from draining.
task automatic recovery_named_by_entry(int entry);
  bit [39:0] x;
  bit [39:0] other;
  bit [39:0] busy_line;
  bit [63:0] old;
  int way;

  phase_start();
  x = make_addr(27'h0C1_0000 + 27'(entry), 7'(70 + entry), 3'd0, 3'd0);
  other = make_addr(27'h0C2_0000 + 27'(entry), 7'(80 + entry), 3'd0, 3'd0);
  busy_line = make_addr(27'h0C3_0000, 7'd90, 3'd0, 3'd0);
  load(x);
  load(x ^ 40'h0200_0000_00);
  load(other);
  load(busy_line);
  wait_quiet(10);
  way = model.way_of(x);
  old = model.word_value(x[39:3] | 37'h1);
  start_busy(busy_line);
  wait_cycles(5);
  for (int i = 0; i < entry; i++) store(other | {34'd0, 3'(i), 3'd0}, 64'h5A5A_0000_0000_0000 | 64'(i), 8'hFF, 0);
  store(x | 40'h8, 64'h0123_4567_89AB_CDEF, 8'hFF, 0);
  model.buffered[x[39:6]] = 1;
  stick_tag_bit(7'(70 + entry), way, 3);
  load(x | 40'h8, 8'hFF, 0);
  wait_cycles(60);
  stop_busy();
  wait_quiet(60);
  for (int i = 0; i < entry; i++) begin
    if (!model.drain(other | {34'd0, 3'(i), 3'd0})) fail("model: the drain of the other line was expected to write");
  end
  if (model.drain(x | 40'h8, way)) fail("model: the drain was expected to fail");
  model.image[x[39:3] | 37'h1] = old;
  model.dirty[70 + entry][way] = 0;
  phase_end($sformatf("clean line named by store-buffer entry %0d", entry), 0, 2);
  tag_case_reset();
endtask

task automatic recovery_cases();
  bit [39:0] row [4];
  bit [39:0] word;
  bit [39:0] stored;
  bit [39:0] hot;

  l2_smooth();
  faults_allowed = 1;

  for (int entry = 0; entry < 4; entry++) recovery_named_by_entry(entry);

  // A single-bit error in data bit 14, whose column 0x2A has bit 6 clear,
  // corrected by the load's write-back
  phase_start();
  word = make_addr(27'h0D1_0000, 7'd100, 3'd2, 3'd0);
  load(word);
  wait_quiet(10);
  inject_by_drain(word, 64'h1 << 14, 8'h00);
  lone_load(word, 8'hFF, 1);
  lone_load(word, 8'hFF, 0);
  phase_end("single error in data bit 14", 1, 0);

  // Clean way 1 fails parity and is invalidated, with tag bit 25 clear. The
  // tag-clear write recomputes the parity of that half.
  phase_start();
  row[0] = make_addr(27'h0D2_0000, 7'd101, 3'd0, 3'd0);
  row[1] = make_addr(27'h0D2_0001, 7'd101, 3'd0, 3'd0);
  load(row[0]);
  load(row[1]);
  wait_quiet(10);
  if (model.way_of(row[1]) != 1) fail($sformatf("line %h filled way %0d, not 1", row[1], model.way_of(row[1])));
  stick_tag_bit(7'd101, 1, 4);
  lone_load(row[1] | 40'h10, 8'hFF, 0);
  phase_end("clean way 1, tag bit", 1, 0);
  tag_case_reset();

  // A check-byte write-back granted while a store waits in the buffer: the
  // drain must not start in the write-back's read cycle
  phase_start();
  word = make_addr(27'h0D3_0000, 7'd102, 3'd5, 3'd0);
  stored = make_addr(27'h0D3_0001, 7'd103, 3'd1, 3'd0);
  hot = make_addr(27'h0D3_0002, 7'd104, 3'd0, 3'd0);
  load(word);
  load(stored);
  load(hot);
  wait_quiet(10);
  reg_write(REG_INJ_READ, read_target(1, model.way_of(word), 0, word[12:5], 8 * word[4:3] + 6));
  reg_write(REG_INJ_CTRL, 32'h2);
  store(stored, 64'hFEDC_BA98_7654_3210, 8'hFF, 0);
  load(word, 8'hFF, 0);
  for (int i = 0; i < 8; i++) load(hot | {34'd0, 3'(i), 3'd0}, 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(stored));
  release_stuck_bit();
  phase_end("check-byte write-back beside a buffered store", 1, 0);

  // Two corrections in different ways, then a miss in the set of the second.
  // The second correction's hit sets the pseudo-LRU bits, so the victim
  // shows which way the reissued load retired on.
  phase_start();
  for (int w = 0; w < 4; w++) row[w] = make_addr(27'h0D4_0000 + 27'(w), 7'd105, 3'd0, 3'd0);
  foreach (row[i]) load(row[i], 8'hFF, 0);
  wait_quiet(10);
  for (int w = 0; w < 4; w++) begin
    if (model.way_of(row[w]) != w) fail($sformatf("line %h filled way %0d, not %0d", row[w], model.way_of(row[w]), w));
  end
  stick_data_bit(row[0] | 40'h18, 9);
  lone_load(row[0] | 40'h18, 8'hFF, 1);
  release_stuck_bit();
  stick_data_bit(row[2] | 40'h20, 50);
  lone_load(row[2] | 40'h20, 8'hFF, 1);
  release_stuck_bit();
  load(make_addr(27'h0D4_0004, 7'd105, 3'd0, 3'd0), 8'hFF, 0);
  wait_quiet(20);
  if (model.way_of(make_addr(27'h0D4_0004, 7'd105, 3'd0, 3'd0)) != 1) fail("model: way 1 was expected to be the victim");
  phase_end("corrections in two ways, then a miss", 2, 0);

  // Ways ignored on a reissue, and a dirty line left in two ways
  victim_after_tag_clear();
  dirty_line_in_two_ways(7'd25, 64'hF482_44CF_96BA_0084);
  dirty_line_in_two_ways(7'd26, 64'h2163_6369_8B52_9B4A);
  hit_after_ignored_way();
  reread_at_slow_clk();
endtask

task automatic test_recovery();
  start_watchdog(100);
  power_on_reset();
  shared_cases(SHARED_RECOVERY);
  finish_run();
endtask

//----------------------------------------------------------------------------
// Error record: an uncorrected event stays until a write of ERR_INFO
//----------------------------------------------------------------------------

// Five words with a stored double error, each with its own syndrome, and one
// with a stuck bit that makes every load of it a corrected event
bit [39:0] double_words [5];
bit [63:0] double_flips [5];
bit [39:0] single_word;
int single_bit = 21;

function automatic int bench_errors();
  return errors + u_apb.errors + u_l2.errors;
endfunction

// Three lines ahead of each record line fill ways 0 to 2 of its set, so that
// the record shows way 3. The read injection goes on last, because a write of
// INJ_CTRL that arms a write injection clears it.
task automatic prepare_record_words(int doubles);
  bit [39:0] lines [2];
  lines[0] = make_addr(27'h0E1_0E10, 7'd66, 3'd0, 3'd0);
  lines[1] = make_addr(27'h0E1_0E11, 7'd67, 3'd0, 3'd0);
  foreach (lines[i]) begin
    for (int w = 0; w < 3; w++) load(make_addr(27'h0E1_0E20 + 27'(w), 7'(66 + i), 3'd0, 3'd0));
    load(lines[i]);
  end
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != 3) fail($sformatf("record line %h filled way %0d, not 3", lines[i], model.way_of(lines[i])));
  end
  for (int i = 0; i < doubles; i++) begin
    double_words[i] = lines[i % 2] | {34'd0, 3'(i), 3'd0};
    double_flips[i] = (64'h1 << i) | (64'h1 << (13 * i + 11));
    inject_by_drain(double_words[i], double_flips[i], 8'h00);
  end
  single_word = lines[1] | 40'h38;
  stick_data_bit(single_word, single_bit);
endtask

// A tag parity event on a clean line in way 3, which invalidates the line
// and fetches it again
bit [39:0] tag_line;

task automatic record_tag_event();
  tag_line = make_addr(27'h0E1_0E40, 7'd68, 3'd0, 3'd0);
  for (int w = 0; w < 3; w++) load(make_addr(27'h0E1_0E20 + 27'(w), 7'd68, 3'd0, 3'd0));
  load(tag_line);
  wait_quiet(10);
  if (model.way_of(tag_line) != 3) fail($sformatf("tag line %h filled way %0d, not 3", tag_line, model.way_of(tag_line)));
  stick_tag_bit(7'd68, 3, 4);
  lone_load(tag_line | 40'h10, 8'hFF, 0);
  release_stuck_bit();
endtask

function automatic bit [31:0] data_error_info(bit uncorrected, bit [39:0] word, bit [63:0] flip);
  return {16'd0, flip_syndrome(flip, 8'h00), 3'd0, 2'(model.way_of(word)), 1'b0, uncorrected, 1'b1};
endfunction

task automatic check_record(string name, bit [31:0] info, bit [39:0] addr);
  bit [11:0] registers [3] = '{REG_ERR_INFO, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
  string names [3] = '{"ERR_INFO", "ERR_ADDR_LO", "ERR_ADDR_HI"};
  bit [31:0] expected [3];
  bit [31:0] value;
  expected = '{info, addr[31:0], {24'd0, addr[39:32]}};
  foreach (registers[i]) begin
    reg_read(registers[i], value);
    if (value !== expected[i]) fail($sformatf("%s: %s reads %h, expected %h", name, names[i], value, expected[i]));
  end
endtask

// A write that reaches the registers in the cycle in which the third of five
// back-to-back double-error loads is recorded. The write starts lone in the
// pclk cycle after edge P, so the bridge raises its request at P + 2 Tp. The
// clk side takes it through two synchronizer flops and a capture register,
// and the registers apply it at the fourth clk edge after P + 2 Tp. They
// apply a load's event at its edge 5, so the third load must be accepted at
// the second clk edge before the first one after P + 2 Tp.
task automatic write_beside_events(bit [11:0] register, bit [31:0] data, output bit error);
  apb_command_t command;
  realtime clk_rise;
  realtime clk_period;
  realtime pclk_rise;
  realtime pclk_period;
  realtime request_rise;
  realtime first_clk;
  realtime push_time;
  int ticket;
  int accepted_before;
  int lone_before;
  bit on_plan;

  wait_quiet(10);
  wait (apb_served == apb_posted && !u_apb.busy);
  @(posedge clk) clk_rise = $realtime;
  @(posedge clk) clk_period = $realtime - clk_rise;
  clk_rise = $realtime;
  @(posedge pclk) pclk_rise = $realtime;
  @(posedge pclk) pclk_period = $realtime - pclk_rise;
  repeat (u_apb.lone_idle_edges()) @(posedge pclk);

  // Skip a pclk edge whose request would come within 0.1 ns of a clk edge
  forever begin
    @(posedge pclk);
    request_rise = $realtime + 2.0 * pclk_period;
    first_clk = clk_rise + clk_period * $ceil((request_rise - clk_rise) / clk_period);
    if (first_clk - request_rise > 0.1 && first_clk - request_rise < clk_period - 0.1) break;
  end
  push_time = first_clk - 5.3 * clk_period;
  if (push_time < $realtime + 1.0) begin
    fail("write beside events: the clocks leave no time to queue the loads");
    error = 1;
    return;
  end

  #(0.5);
  lone_before = u_apb.lone_checked;
  command.write = 1;
  command.addr = register;
  command.data = data;
  command.raw = 1;
  ticket = ++apb_posted;
  apb_commands.push_back(command);

  // Queued one cycle ahead of the edge at which the driver offers the first load
  #(push_time - $realtime);
  exact_faults = 1;
  accepted_before = loads_accepted;
  foreach (double_words[i]) load(double_words[i], 8'hFF, 0);
  on_plan = 1;
  for (int k = 0; k <= 5; k++) begin
    @(negedge clk);
    if (loads_accepted - accepted_before != k) on_plan = 0;
  end
  if (!on_plan) fail("write beside events: the five loads were not accepted at the planned edges");
  wait (apb_served >= ticket);
  error = apb_result_error;
  if (u_apb.lone_checked - lone_before != 1) fail("write beside events: the write was not lone");
  wait_quiet(10);
  exact_faults = 0;
endtask

// Each case is a list of steps that one loop runs, so that the transfers of
// every step are built once
typedef enum {
  STEP_PREPARE,
  STEP_CLEAR,
  STEP_UNCORRECTED,
  STEP_CORRECTED,
  STEP_HOLDS_UNCORRECTED,
  STEP_HOLDS_CORRECTED,
  STEP_HOLDS_NOTHING,
  STEP_WRITE_BESIDE_EVENTS,
  STEP_CORE_RESET,
  STEP_TAG_EVENT,
  STEP_HOLDS_TAG,
  STEP_VERDICT
} record_step_kind_t;

typedef struct {
  record_step_kind_t kind;
  int index;
  bit [31:0] value;
} record_step_t;

record_step_t record_steps [$];

function automatic void record_step(record_step_kind_t kind, int index = 0, bit [31:0] value = 0);
  record_step_t step;
  step.kind = kind;
  step.index = index;
  step.value = value;
  record_steps.push_back(step);
endfunction

function automatic void plan_record_cases();
  bit [31:0] values [4];

  // a: an uncorrected event holds against a corrected one
  record_step(STEP_PREPARE, 5);
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_UNCORRECTED, 0);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_CORRECTED);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_VERDICT, 0);

  // b: the first of two uncorrected events holds
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_UNCORRECTED, 0);
  record_step(STEP_UNCORRECTED, 1);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_VERDICT, 1);

  // c: an uncorrected event replaces a corrected one
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_CORRECTED);
  record_step(STEP_HOLDS_CORRECTED);
  record_step(STEP_UNCORRECTED, 1);
  record_step(STEP_HOLDS_UNCORRECTED, 1);
  record_step(STEP_VERDICT, 2);

  // d: the event after a clear is recorded, corrected or not
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_UNCORRECTED, 3);
  record_step(STEP_HOLDS_UNCORRECTED, 3);
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_CORRECTED);
  record_step(STEP_HOLDS_CORRECTED);
  record_step(STEP_VERDICT, 3);

  // e: UNCORR_COUNT shows in which cycle the write took effect, as it keeps
  // the events from that cycle on, three of the five. A write of ERR_INFO
  // timed the same way leaves the third load's event, which then holds
  // against the two after it.
  for (int round = 0; round < 3; round++) begin
    record_step(STEP_WRITE_BESIDE_EVENTS, 0, {20'd0, REG_UNCORR_COUNT});
    record_step(STEP_WRITE_BESIDE_EVENTS, 0, {20'd0, REG_ERR_INFO});
    record_step(STEP_HOLDS_UNCORRECTED, 2);
  end
  record_step(STEP_VERDICT, 4);

  // f: a write of any value clears the record, held or not
  values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, $urandom};
  foreach (values[i]) begin
    if (i % 2 == 0) record_step(STEP_UNCORRECTED, 4);
    else record_step(STEP_CORRECTED);
    record_step(STEP_CLEAR, 0, values[i]);
    record_step(STEP_HOLDS_NOTHING);
  end
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_VERDICT, 5);

  // g: rst_n ends the hold, and the record works as after power-on
  record_step(STEP_UNCORRECTED, 0);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_CORE_RESET);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_PREPARE, 1);
  record_step(STEP_CORRECTED);
  record_step(STEP_HOLDS_CORRECTED);
  record_step(STEP_UNCORRECTED, 0);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_CORRECTED);
  record_step(STEP_HOLDS_UNCORRECTED, 0);
  record_step(STEP_VERDICT, 6);

  // h: a clear also ends a record of a tag event
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_TAG_EVENT);
  record_step(STEP_HOLDS_TAG);
  record_step(STEP_CLEAR, 0, $urandom);
  record_step(STEP_HOLDS_NOTHING);
  record_step(STEP_VERDICT, 7);
endfunction

task automatic run_record_cases();
  string cases [8] = '{"uncorrected, then corrected", "two uncorrected", "corrected, then uncorrected",
                       "clear, then the next event", "clear and an event in the same cycle",
                       "read after a write of any value", "core reset with an event held", "clear of a tag event"};
  string letters = "abcdefgh";
  int errors_before;
  int step_number;
  int case_index;

  faults_allowed = 1;
  plan_record_cases();
  errors_before = bench_errors();
  step_number = 0;
  case_index = 0;
  while (record_steps.size() > 0) begin
    record_step_t step;
    string name;
    bit check;
    bit [31:0] info;
    bit [39:0] addr;
    bit [31:0] value;
    bit error;

    step = record_steps.pop_front();
    step_number++;
    name = $sformatf("err_hold case %c, step %0d", letters[case_index], step_number);
    check = 0;
    case (step.kind)
      STEP_PREPARE: prepare_record_words(step.index);
      STEP_CLEAR: reg_write(REG_ERR_INFO, step.value);
      STEP_UNCORRECTED: lone_load(double_words[step.index], 8'hFF, 0);
      STEP_CORRECTED: lone_load(single_word, 8'hFF, 1);
      STEP_HOLDS_UNCORRECTED: begin
        check = 1;
        info = data_error_info(1, double_words[step.index], double_flips[step.index]);
        addr = {double_words[step.index][39:3], 3'd0};
      end
      STEP_HOLDS_CORRECTED: begin
        check = 1;
        info = data_error_info(0, single_word, 64'h1 << single_bit);
        addr = {single_word[39:3], 3'd0};
      end
      STEP_TAG_EVENT: record_tag_event();
      STEP_HOLDS_TAG: begin
        check = 1;
        info = {16'd0, 8'd0, 3'd0, 2'd3, 1'b1, 1'b0, 1'b1};
        addr = {tag_line[39:6], 6'd0};
      end
      STEP_HOLDS_NOTHING: begin
        check = 1;
        info = '0;
        addr = '0;
      end
      STEP_WRITE_BESIDE_EVENTS: begin
        value = $urandom;
        write_beside_events(step.value[11:0], value, error);
        if (error) fail($sformatf("%s: write of %h beside events ended with PSLVERR", name, step.value[11:0]));
        void'(model.register_write(step.value[11:0], value, 3));
        if (step.value[11:0] == REG_UNCORR_COUNT) begin
          reg_read(REG_UNCORR_COUNT, value);
          if (value != 3) fail($sformatf("%s: UNCORR_COUNT is %0d after a write beside five events, not 3", name, value));
        end
      end
      STEP_CORE_RESET: begin
        core_reset(4, 0);
        check_counters();
      end
      STEP_VERDICT: begin
        if (bench_errors() == errors_before) $display("err_hold case %c: PASS (%s)", letters[step.index], cases[step.index]);
        else $display("err_hold case %c: FAIL (%s), %0d checks failed", letters[step.index], cases[step.index],
                      bench_errors() - errors_before);
        errors_before = bench_errors();
        step_number = 0;
        case_index++;
      end
      default: ;
    endcase
    if (check) check_record(name, info, addr);
  end
  release_stuck_bit();
endtask

// Either test starts the cases in a process of their own, so that they are
// built once
bit record_cases_wanted = 0;
bit record_cases_done = 0;

task automatic error_record_cases();
  record_cases_wanted = 1;
  wait (record_cases_done);
endtask

task automatic test_err_hold();
  start_watchdog(200);
  power_on_reset();
  l2_smooth();
  error_record_cases();
  finish_run();
endtask

//----------------------------------------------------------------------------
// Dispatch: one process for each test, so that each is built on its own
//----------------------------------------------------------------------------

bit test_started = 0;

initial begin
  wait (test_started);
  if (test_name == "workload") test_workload();
end

initial begin
  wait (test_started);
  if (test_name == "random") test_random();
end

initial begin
  wait (test_started);
  if (test_name == "collide") test_collide();
end

initial begin
  wait (test_started);
  if (test_name == "ecc") test_ecc();
end

initial begin
  wait (test_started);
  if (test_name == "tag") test_tag();
end

initial begin
  wait (test_started);
  if (test_name == "lockstep") test_lockstep();
end

initial begin
  wait (test_started);
  if (test_name == "core_reset") test_core_reset();
end

initial begin
  wait (test_started);
  if (test_name == "apb_reset") test_apb_reset();
end

initial begin
  wait (test_started);
  if (test_name == "apb") test_apb();
end

initial begin
  wait (test_started);
  if (test_name == "replay") test_replay();
end

initial begin
  wait (test_started);
  if (test_name == "victim") test_victim();
end

initial begin
  wait (test_started);
  if (!(test_name inside {"workload", "random", "collide", "ecc", "tag", "lockstep", "core_reset", "apb_reset", "apb",
                          "apb_registers", "apb_cut", "replay", "victim", "inject_targets", "recovery", "err_hold",
                          "reset_together"})) begin
    fail($sformatf("unknown test %s", test_name));
    $finish;
  end
end

// Later tests come last, so that the processes above keep their random
// streams
initial begin
  wait (test_started);
  if (test_name == "apb_registers") test_apb_registers();
end

initial begin
  wait (test_started);
  if (test_name == "apb_cut") test_apb_cut();
end

initial begin
  wait (test_started);
  if (test_name == "inject_targets") test_inject_targets();
end

initial begin
  wait (test_started);
  if (test_name == "recovery") test_recovery();
end

initial begin
  forever begin
    shared_request_t request;
    wait (shared_requests.size() > 0);
    request = shared_requests.pop_front();
    case (request.cases)
      SHARED_REGISTER_WALK: register_walk_cases();
      SHARED_CUTS: cut_cases(request.rounds);
      SHARED_RECOVERY: recovery_cases();
      SHARED_INJECT_TARGETS: inject_target_cases();
    endcase
    shared_served++;
  end
end

initial begin
  wait (test_started);
  if (test_name == "err_hold") test_err_hold();
end

initial begin
  wait (record_cases_wanted);
  run_record_cases();
  record_cases_done = 1;
end

initial begin
  wait (test_started);
  if (test_name == "reset_together") test_reset_together();
end
