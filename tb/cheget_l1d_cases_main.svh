// Directed cases for check rows, write-backs, decoding, the APB reset and victims

//----------------------------------------------------------------------------
// Data errors
//----------------------------------------------------------------------------

// Each set has its own check rows. Those of sets 70 and 86 differ only in
// row bit 5, and the lines that set 70 holds in way 1 must still read clean
// after set 86 has filled way 1.
task automatic check_rows_sixteen_sets_apart();
  bit [39:0] lines [4];

  phase_start();
  for (int i = 0; i < 4; i++) lines[i] = make_addr(27'h1C5_0A00 + 27'(i), i < 2 ? 7'd70 : 7'd86, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != i % 2) fail($sformatf("line %h filled way %0d, not %0d", lines[i], model.way_of(lines[i]), i % 2));
  end

  // Both check rows of each line in way 1
  lone_load(lines[1], 8'hFF, 0);
  lone_load(lines[1] | 40'h28, 8'hFF, 0);
  lone_load(lines[3] | 40'h10, 8'hFF, 0);
  lone_load(lines[3] | 40'h38, 8'hFF, 0);
  phase_end("check rows of way 1 sixteen sets apart", 0, 0);
endtask

// A check-byte error leaves the response standing and the check byte is
// rewritten. Here three loads back to back each find one in another word, so
// the second and third write-backs are queued behind the first.
task automatic check_errors_back_to_back();
  bit [39:0] line;
  bit [39:0] words [3];
  int replays_before;

  phase_start();
  line = make_addr(27'h1C6_0B00, 7'd71, 3'd0, 3'd0);
  load(line);
  wait_quiet(10);
  foreach (words[i]) begin
    words[i] = line | {34'd0, 3'(2 * i + 1), 3'd0};
    inject_by_drain(words[i], 64'h0, 8'h01 << (3 * i));
  end

  // Three events, no replay
  replays_before = replays_seen;
  exact_faults = 1;
  foreach (words[i]) load(words[i], 8'hFF, 0);
  wait_quiet(20);
  exact_faults = 0;
  if (replays_seen != replays_before) fail($sformatf("%0d replays for three check-byte errors", replays_seen - replays_before));

  // Rewritten check bytes
  foreach (words[i]) lone_load(words[i], 8'hFF, 0);
  phase_end("check-byte errors in three loads back to back", 3, 0);
endtask

// Single-bit errors in data bits 34, 49, 54 and 55, whose columns (0x70,
// 0xB0, 0xD0, 0xE0) have weight three in the high nibble alone
task automatic errors_with_empty_low_nibble();
  int bits [4] = '{34, 49, 54, 55};
  bit [39:0] line;
  bit [39:0] word;

  phase_start();
  line = make_addr(27'h1C7_0C00, 7'd72, 3'd0, 3'd0);
  load(line);
  wait_quiet(10);
  foreach (bits[i]) begin
    word = line | {34'd0, 3'(2 * i), 3'd0};
    inject_by_drain(word, 64'h1 << bits[i], 8'h00);
    lone_load(word, 8'hFF, 1);
    lone_load(word, 8'hFF, 0);
  end
  phase_end("single errors with an empty low nibble", 4, 0);
endtask

//----------------------------------------------------------------------------
// APB reset
//----------------------------------------------------------------------------

// While presetn is low apb_pslverr, apb_pready and apb_prdata are zero. Here
// presetn falls in the cycle in which a write to an unmapped address ends
// with PSLVERR, and the outputs must drop at once.
task automatic presetn_in_error_cycle();
  bit [31:0] value;
  bit [31:0] cut_value;
  bit cut_error;
  bit cut_aborted;

  wait (apb_served == apb_posted && !u_apb.busy);
  fork
    u_apb.transfer(1, 12'h018, $urandom, cut_value, cut_error, cut_aborted);
  join_none
  @(posedge apb_pready);
  set_presetn(0);
  #(0.1);
  if (apb_pslverr !== 1'b0 || apb_pready !== 1'b0 || apb_prdata !== '0)
    fail($sformatf("apb_pslverr %b apb_pready %b apb_prdata %h just after presetn fell", apb_pslverr, apb_pready, apb_prdata));
  repeat (2) @(posedge pclk);
  set_presetn(1);
  wait (!u_apb.busy);

  // First accesses after presetn
  reg_read(REG_STATUS, value);
  reg_read(12'h01C, value);
endtask

//----------------------------------------------------------------------------
// Tag parity
//----------------------------------------------------------------------------

// A drain that passes its tag check with both valid copies read as 0 writes
// its way back invalid and dirty, with good parity. A miss in the set then
// takes that way as the lowest invalid one, and an invalid victim is filled
// without an eviction.
task automatic invalid_dirty_victim();
  bit [39:0] row [4];
  bit [39:0] busy_line;
  bit [39:0] incoming;
  bit [63:0] old;

  phase_start();
  for (int w = 0; w < 4; w++) row[w] = make_addr(27'h0F1_0F00 + 27'(w), 7'd44, 3'd0, 3'd0);
  busy_line = make_addr(27'h0F1_0F20, 7'd61, 3'd0, 3'd0);
  incoming = make_addr(27'h0F1_0F10, 7'd44, 3'd0, 3'd0);
  foreach (row[i]) load(row[i], 8'hFF, 0);
  load(busy_line);
  wait_quiet(10);
  foreach (row[i]) begin
    if (model.way_of(row[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", row[i], model.way_of(row[i]), i));
  end

  // The drain of way 2 copies way 3's half with valid_b flipped
  start_busy(busy_line);
  wait_cycles(5);
  store(row[2] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[2][39:6]] = 1;
  stick_tag_bit(7'd44, 3, 28);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[2] | 40'h8, 2)) fail("model: the drain of way 2 was expected to write");

  // The drain of way 3 reads valid_a flipped as well
  start_busy(busy_line);
  wait_cycles(5);
  old = model.word_value(row[3][39:3] | 37'h1);
  store(row[3] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[3][39:6]] = 1;
  wait_cycles(20);
  reg_write(REG_INJ_READ, read_target(2, 2, 0, 44, 32 + 27));
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[3] | 40'h8, 3)) fail("model: the drain of way 3 was expected to write");
  release_stuck_bit();
  model.valid[44][3] = 0;
  model.image[row[3][39:3] | 37'h1] = old;

  // The miss
  load(incoming, 8'hFF, 0);
  wait_quiet(20);
  if (model.way_of(incoming) != 3) fail("model: way 3 was expected to be the victim");
  lone_load(incoming | 40'h20, 8'hFF, 0);
  lone_load(row[1] | 40'h8, 8'hFF, 0);
  phase_end("invalid and dirty way as victim", 0, 0);
  tag_case_reset();
endtask

//----------------------------------------------------------------------------
// Victim choice after a core reset
//----------------------------------------------------------------------------

// A write of INJ_READ that the registers take between the tag read of a load
// and the tag-clear read of the parity cancel that the load starts. The write
// starts lone just after a pclk edge P, so the bridge raises its request at
// P + 2 Tp and the registers take it at the fourth clk edge after that. The
// load is accepted four clk edges earlier. It reads its tags in the next
// cycle, and the clear reads them four cycles later.
task automatic move_target_beside_clear(bit [31:0] target, bit [39:0] addr);
  realtime clk_rise;
  realtime request_rise;
  realtime first_clk;
  realtime accept_edge;
  int accepted_before;

  wait_quiet(10);
  wait (apb_served == apb_posted && !u_apb.busy);
  @(posedge clk);
  clk_rise = $realtime;
  repeat (u_apb.lone_idle_edges()) @(posedge pclk);

  // Skip a pclk edge whose request would come within 0.1 ns of a clk edge
  forever begin
    @(posedge pclk);
    request_rise = $realtime + 4.0 * pclk_half_ns;
    first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
    if (first_clk - request_rise > 0.1 && first_clk - request_rise < period_ns - 0.1) break;
  end
  accept_edge = first_clk - period_ns;
  if (accept_edge - 1.5 * period_ns < $realtime + 1.0) begin
    fail("timed INJ_READ write: the clocks leave no time to queue the load");
    return;
  end
  #(0.5);
  fork
    reg_write(REG_INJ_READ, target);
  join_none

  // Queued in the cycle before the edge at which the driver offers it
  #(accept_edge - 1.5 * period_ns - $realtime);
  accepted_before = loads_accepted;
  exact_faults = 1;
  load(addr, 8'hFF, 0);
  #(period_ns);
  if (loads_accepted != accepted_before) fail("timed INJ_READ write: the load was accepted early");
  #(period_ns);
  if (loads_accepted != accepted_before + 1) fail("timed INJ_READ write: the load was not accepted at the planned edge");
  wait (apb_served == apb_posted);
  wait_quiet(20);
  exact_faults = 0;
endtask

// The pseudo-LRU bits are cleared by rst_n, and a way that fails parity and
// is not invalidated is never the victim. Ways 2 and 3 of the set are neither
// filled nor hit after the reset, so the miss at the end reads p[2] as the
// reset left it. First two tag clears of way 2 each copy way 3's half just
// after the stuck bit has moved there, so that way 3 keeps dirty_a and
// valid_a flipped and reads valid and dirty with good parity. The miss then
// finds way 2 failing with dirty_a stuck, and p[0] points at ways 2 and 3 and
// p[2] at way 2, so the victim is way 0.
task automatic victim_beside_unused_half(bit [6:0] set);
  bit [39:0] lines [2];
  bit [39:0] incoming;

  phase_start();
  foreach (lines[i]) lines[i] = make_addr(27'h0F3_0000 + 27'(set) * 27'h10 + 27'(i), set, 3'd0, 3'd0);
  incoming = make_addr(27'h0F3_0000 + 27'(set) * 27'h10 + 27'd8, set, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", lines[i], model.way_of(lines[i]), i));
  end

  // Two clears of way 2
  stick_tag_bit(set, 2, 4);
  move_target_beside_clear(read_target(2, 2, 0, set, 32 + 29), lines[0] | 40'h8);
  model.tag_flip[set][3] = 32'h1 << 29;
  stick_tag_bit(set, 2, 4);
  move_target_beside_clear(read_target(2, 2, 0, set, 32 + 27), lines[0] | 40'h10);

  // Way 3 for the model: valid and dirty, with the second copies flipped
  model.valid[set][3] = 1;
  model.dirty[set][3] = 1;
  model.tag[set][3] = '0;
  model.tag_flip[set][3] = (32'h1 << 28) | (32'h1 << 30);

  // The miss
  stick_tag_bit(set, 2, 29);
  load(incoming, 8'hFF, 0);
  wait_quiet(20);
  if (model.way_of(incoming) != 0) fail($sformatf("model: way 0 was expected to be the victim in set %0d", set));
  release_stuck_bit();
  phase_end($sformatf("victim beside the unused half of set %0d", set), 2, 2);
endtask

// Before the reset a hit on way 2 sets p[2] in each set. Each set takes about
// a thousand cycles, so we take six.
task automatic victim_after_reset();
  bit [6:0] sets [6] = '{7'd44, 7'd66, 7'd82, 7'd99, 7'd118, 7'd119};

  faults_allowed = 1;
  core_reset(4, 0);
  foreach (sets[i]) begin
    for (int w = 0; w < 4; w++) load(make_addr(27'h0F4_0000 + 27'(w), sets[i], 3'd0, 3'd0), 8'hFF, 0);
    load(make_addr(27'h0F4_0002, sets[i], 3'd1, 3'd0), 8'hFF, 0);
  end
  wait_quiet(20);
  core_reset(4, 0);
  foreach (sets[i]) victim_beside_unused_half(sets[i]);
  core_reset(4, 0);
endtask

//----------------------------------------------------------------------------
// Data rows
//----------------------------------------------------------------------------

// Sets 100 and 108 differ only in bit 4 of the data row. The words that set
// 100 holds in bank 2 of way 3 must still read clean after set 108 has filled
// way 3.
task automatic data_rows_eight_sets_apart();
  bit [39:0] lines [8];

  phase_start();
  for (int i = 0; i < 8; i++) lines[i] = make_addr(27'h1C8_0D00 + 27'(i), i < 4 ? 7'd100 : 7'd108, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != i % 4) fail($sformatf("line %h filled way %0d, not %0d", lines[i], model.way_of(lines[i]), i % 4));
  end

  // Words 2 and 6 of way 3
  foreach (lines[i]) begin
    if (i % 4 == 3) begin
      lone_load(lines[i] | 40'h10, 8'hFF, 0);
      lone_load(lines[i] | 40'h30, 8'hFF, 0);
    end
  end
  phase_end("bank 2 of way 3 eight sets apart", 0, 0);
endtask

//----------------------------------------------------------------------------
// Four uncorrected events in one cycle
//----------------------------------------------------------------------------

// A load that finds ways 0, 1 and 2 of set 53 dirty and failing parity is in
// C in the same cycle as the drain of a word with a double-bit error, so four
// uncorrected events come at once and the lookup's is recorded. Ways 0 and 2
// keep dirty_a flipped from the drains of their partners, and a stuck bit
// fails way 1. The drain is granted in the first idle cycle, just after the
// load has gone in as the last of the busy hits.
task automatic lookup_and_drain_in_one_cycle();
  bit [39:0] row [4];
  bit [39:0] busy_line;
  bit [39:0] double_word;
  bit [39:0] incoming;
  int pulses_before;

  faults_allowed = 1;
  phase_start();
  for (int w = 0; w < 4; w++) row[w] = make_addr(27'h0F5_0000 + 27'(w), 7'd53, 3'd0, 3'd0);
  busy_line = make_addr(27'h0F5_0010, 7'd62, 3'd0, 3'd0);
  double_word = make_addr(27'h0F5_0020, 7'd54, 3'd3, 3'd0);
  incoming = make_addr(27'h0F5_0008, 7'd53, 3'd0, 3'd0);
  foreach (row[i]) load(row[i], 8'hFF, 0);
  load(busy_line);
  load(double_word);
  wait_quiet(10);
  foreach (row[i]) begin
    if (model.way_of(row[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", row[i], model.way_of(row[i]), i));
  end

  // Drains of ways 1 and 3 copy ways 0 and 2 with dirty_a flipped. The
  // lookup of the second store already finds way 0 failing.
  for (int w = 0; w < 4; w += 2) begin
    start_busy(busy_line);
    wait_cycles(5);
    store(row[w + 1] | 40'h8, random_data(), 8'hFF, 0);
    model.buffered[row[w + 1][39:6]] = 1;
    stick_tag_bit(7'd53, w, 29);
    stop_busy();
    wait_quiet(40);
    if (!model.drain(row[w + 1] | 40'h8, w + 1)) fail($sformatf("model: the drain of way %0d was expected to write", w + 1));
    release_stuck_bit();
  end
  inject_by_drain(double_word, 64'h3 << 20, 8'h00);

  // Release 1.1 keeps an uncorrected record until this write, which the
  // earlier release refuses with PSLVERR.
  reg_write(REG_ERR_INFO, 32'h0);

  // Store held by busy hits, then the load last
  stick_tag_bit(7'd53, 1, 0);
  start_busy(busy_line);
  wait_cycles(5);
  store(double_word, random_data(), 8'hFF, 0);
  wait_cycles(20);
  pulses_before = uncorrected_pulses;
  stop_busy();
  load(incoming, 8'hFF, 0);
  wait_quiet(40);
  if (uncorrected_pulses - pulses_before != 1)
    fail($sformatf("%0d cycles of fault_uncorrected where the lookup and the drain were to meet in one", uncorrected_pulses - pulses_before));
  if (model.drain(double_word)) fail("model: the drain of the double-bit error was expected to write nothing");

  // Record of the lookup, way 0 winning
  model.err_info = 32'h7;
  model.err_addr = {incoming[39:6], 6'd0};
  phase_end("three failing ways and a double-bit drain in one cycle", 0, 5);
  tag_case_reset();
endtask

//----------------------------------------------------------------------------
// Victim that fails on its first tag read
//----------------------------------------------------------------------------

// The victim way 0 reads good at the lookup of the miss and fails only when
// its tag is read after the drain of its own store, on a request that has no
// ignored way yet. Way 0 is stored with tag bit 9 flipped and read through a
// stuck bit 9 until that drain writes it good. The reissue must then ignore
// way 0 alone, so way 1 is evicted and only one event is recorded.
task automatic victim_fails_first_on_way_zero();
  bit [39:0] row [4];
  bit [39:0] busy_line;
  bit [39:0] incoming;

  faults_allowed = 1;
  phase_start();
  for (int w = 0; w < 4; w++) row[w] = make_addr(27'h0F6_0000 + 27'(w), 7'd43, 3'd0, 3'd0);
  busy_line = make_addr(27'h0F6_0010, 7'd63, 3'd0, 3'd0);
  incoming = make_addr(27'h0F6_0008, 7'd43, 3'd0, 3'd0);
  foreach (row[i]) load(row[i], 8'hFF, 0);
  load(busy_line);
  wait_quiet(10);
  foreach (row[i]) begin
    if (model.way_of(row[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", row[i], model.way_of(row[i]), i));
  end

  // The drain of way 1 copies way 0 with bit 9 flipped
  start_busy(busy_line);
  wait_cycles(5);
  store(row[1] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[row[1][39:6]] = 1;
  stick_tag_bit(7'd43, 0, 9);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(row[1] | 40'h8, 1)) fail("model: the drain of way 1 was expected to write");

  // Hits on ways 0, 1 and 2 leave the bits at way 0, then the miss
  store(row[0] | 40'h10, random_data(), 8'hFF, 0);
  model.held.push_back(row[0] | 40'h10);
  load(row[1] | 40'h18, 8'hFF, 0);
  load(row[2] | 40'h18, 8'hFF, 0);
  load(incoming, 8'hFF, 0);
  wait_quiet(60);
  if (model.held.size() != 0) fail("model: the store to way 0 was expected to drain for the victim");
  if (model.way_of(incoming) != 1) fail($sformatf("model: way 1 was expected to take %h", incoming));
  lone_load(row[2] | 40'h20, 8'hFF, 0);
  release_stuck_bit();
  phase_end("victim way 0 failing on its first tag read", 0, 1);
  tag_case_reset();
endtask

//----------------------------------------------------------------------------
// Ways ignored on a reissue, and a line in two ways
//----------------------------------------------------------------------------

// L2 reads of one line, and edges of fault pulses and reads, seen at the pins
bit [39:6] counted_line = '0;
int counted_reads = 0;
bit edges_watched = 0;
realtime corrected_times [$];
realtime uncorrected_times [$];
realtime read_times [$];
realtime response_times [$];

always @(posedge clk) begin
  if (l2_rd_valid === 1'b1 && l2_rd_ready === 1'b1) begin
    if (l2_rd_addr === counted_line) counted_reads++;
    if (edges_watched) read_times.push_back($realtime);
  end
  if (edges_watched && fault_corrected === 1'b1) corrected_times.push_back($realtime);
  if (edges_watched && fault_uncorrected === 1'b1) uncorrected_times.push_back($realtime);
  if (edges_watched && resp_valid === 1'b1) response_times.push_back($realtime);
end

// An L2 read of the counted line that the case forbids fails while it is
// offered, because the L2 monitor stops the run at its handshake
bit upset_read_forbidden = 0;
realtime edge_zero = 0;

always @(negedge clk) begin
  if (upset_read_forbidden && l2_rd_valid === 1'b1 && l2_rd_addr === counted_line) begin
    upset_read_forbidden = 0;
    fail($sformatf("upset on the reissue: line %h offered on l2_rd at edge %0d of the load while dirty way 2 holds it, after fault_uncorrected at edge%s",
                   {counted_line, 6'd0}, longint'(($realtime - edge_zero) / period_ns + 0.5), edges_after(uncorrected_times, edge_zero)));
  end
end

function automatic void count_reads(bit [39:0] line);
  counted_line = line[39:6];
  counted_reads = 0;
endfunction

// Last response at the pins that no replay dropped
bit [63:0] committed_data = '0;
bit [63:0] offered_data = '0;
bit offered = 0;

always @(posedge clk) begin
  if (resp_replay === 1'b1) begin
    offered = 0;
  end else if (offered) begin
    committed_data = offered_data;
    offered = 0;
  end
  if (resp_valid === 1'b1) begin
    offered = 1;
    offered_data = resp_data;
  end
end

// Edges after a reference edge, as a list
function automatic string edges_after(realtime times [$], realtime reference);
  string text;
  text = "";
  foreach (times[i]) text = {text, $sformatf(" %0d", longint'((times[i] - reference) / period_ns))};
  return text == "" ? " none" : text;
endfunction

// Way 3 of set 24 is left stored with a bad parity bit: the fill of way 2
// copies its half through a stuck parity bit. The next miss in the set
// invalidates way 3, which then reads good on the reissue and is the lowest
// invalid way, so the line is read once and held in way 3 alone. A second
// copy in a lower way would hide a stuck bit in way 3's word and keep the old
// word after a store. The stuck bit clears a set bit, so that a load that ORs
// the two copies hides it too.
task automatic victim_after_tag_clear();
  bit [6:0] set;
  bit [39:0] lines [2];
  bit [39:0] first;
  bit [39:0] second;
  bit [39:0] word;
  bit [63:0] value;
  int bit_index;

  faults_allowed = 1;
  phase_start();
  set = 7'd24;
  foreach (lines[i]) lines[i] = make_addr(27'h0E8_0000 + 27'(i), set, 3'd0, 3'd0);
  first = make_addr(27'h0E8_0010, set, 3'd0, 3'd0);
  second = make_addr(27'h0E8_0011, set, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", lines[i], model.way_of(lines[i]), i));
  end

  // Parity bit of way 3 stuck during a miss
  stick_tag_bit(set, 3, 31);
  count_reads(first);
  lone_load(first | 40'h8, 8'hFF, 0);
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", first, counted_reads));
  if (model.way_of(first) != 2) fail("model: way 2 was expected to take the first line");
  release_stuck_bit();

  // Way 3 invalidated and filled
  count_reads(second);
  lone_load(second | 40'h8, 8'hFF, 0);
  if (counted_reads != 1)
    fail($sformatf("line %h read %0d times from the L2 for one miss, after way 3 was invalidated and read good", second,
                   counted_reads));
  if (model.way_of(second) != 3) fail("model: way 3 was expected to take the second line");

  // Way 3 alone holds the line
  word = second | 40'h10;
  value = model.word_value(word[39:3]);
  bit_index = 0;
  while (bit_index < 63 && !value[bit_index]) bit_index++;
  stick_data_bit(word, bit_index);
  lone_load(word, 8'hFF, 1);
  release_stuck_bit();

  // A store, then the line evicted and read back
  store(word, ~value, 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(word));
  lone_load(word, 8'hFF, 0);
  if (committed_data !== ~value) fail($sformatf("load of %h after a store returned %h, not %h", word, committed_data, ~value));
  for (int i = 0; i < 4 && model.way_of(second) >= 0; i++) begin
    load(make_addr(27'h0E8_0020 + 27'(i), set, 3'd0, 3'd0), 8'hFF, 0);
    wait_quiet(10);
  end
  if (model.way_of(second) >= 0) fail("model: the second line was expected to be evicted");
  count_reads(second);
  lone_load(word, 8'hFF, 0);
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 after its eviction", second, counted_reads));
  if (committed_data !== ~value) fail($sformatf("load of %h after its eviction returned %h, not %h", word, committed_data, ~value));
  phase_end("way read good after its tag clear", 3, 0);
  tag_case_reset();
endtask

// A way is ignored only until the request that found it failing retires.
// Every eighth request takes that request's replay pointer again, so a hit
// of the same set on the same way, cancelled by an older miss, must still
// hit when it is reissued, whatever its pointer. The first line fills way 2,
// in the other tag macro, so no tag write copies way 1's flipped half and
// the later lookups find no error.
task automatic hit_after_ignored_way();
  bit [6:0] set;
  bit [39:0] held;
  bit [39:0] first;
  bit [39:0] line;
  bit [39:0] word;

  faults_allowed = 1;
  phase_start();
  set = 7'd28;
  held = make_addr(27'h0EB_0000, set, 3'd0, 3'd0);
  first = make_addr(27'h0EB_0010, set, 3'd0, 3'd0);
  line = make_addr(27'h0EB_0011, set, 3'd0, 3'd0);
  load(held, 8'hFF, 0);
  wait_quiet(10);
  if (model.way_of(held) != 0) fail($sformatf("line %h filled way %0d, not 0", held, model.way_of(held)));

  // Way 1 ignored by a miss
  stick_tag_bit(set, 1, 31);
  count_reads(first);
  lone_load(first | 40'h8, 8'hFF, 0);
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", first, counted_reads));
  if (model.way_of(first) != 2) fail("model: way 2 was expected to take the first line");
  release_stuck_bit();

  // Line into way 1
  count_reads(line);
  lone_load(line | 40'h8, 8'hFF, 0);
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", line, counted_reads));
  if (model.way_of(line) != 1) fail("model: way 1 was expected to take the line");

  // Three requests a round, so the reissued hit takes all eight pointers
  for (int i = 0; i < 8; i++) begin
    word = line | {34'd0, 3'(i), 3'd0};
    count_reads(line);
    load(make_addr(27'h0EB_0020 + 27'(i), 7'd29, 3'd0, 3'd0), 8'hFF, 0);
    load(word, 8'hFF, 0);
    wait_quiet(10);
    if (last_load_latency <= 4) fail($sformatf("round %0d: load of %h answered at edge 4, not reissued", i, word));
    if (counted_reads != 0) fail($sformatf("round %0d: line %h read %0d times from the L2 while cached", i, line, counted_reads));
    if (committed_data !== model.word_value(word[39:3]))
      fail($sformatf("round %0d: load of %h returned %h, not %h", i, word, committed_data, model.word_value(word[39:3])));
    lone_load(held | {34'd0, 3'(i), 3'd0}, 8'hFF, 0);
  end
  if (model.way_of(line) != 1) fail("model: the line was expected to stay in way 1");
  phase_end("hit on a way that an older request ignored", 1, 0);
  tag_case_reset();
endtask

// A stuck bit in the tag of dirty way 0 leaves its line in two ways once it
// is released. The store of the newer word ignores way 0, misses and fills
// way 1, and the tag-row writes of that fill and of the drain copy way 0's
// half as read, which stores it good again. A load then hits both ways and
// takes way 0, the lowest, with the older word.
task automatic dirty_line_in_two_ways(bit [6:0] set, bit [63:0] older);
  bit [39:0] line;

  faults_allowed = 1;
  phase_start();
  line = make_addr(27'h0E9_0000 + 27'(set), set, 3'd0, 3'd0);
  load(line);
  wait_quiet(10);
  if (model.way_of(line) != 0) fail($sformatf("line %h filled way %0d, not 0", line, model.way_of(line)));
  store(line, older, 8'hFF, 0);
  wait_quiet(40);
  void'(model.drain(line));

  // Newer word into way 1
  stick_tag_bit(set, 0, 5);
  count_reads(line);
  store(line, ~older, 8'hFF, 0);
  wait_quiet(40);
  if (!model.drain(line, 1)) fail("model: the drain into way 1 was expected to write");
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", line, counted_reads));
  release_stuck_bit();

  // Both ways hit
  model.image[line[39:3]] = older;
  lone_load(line, 8'hFF, 0);
  if (committed_data !== older)
    fail($sformatf("line %h held in ways 0 and 1: load returned %h, not %h from way 0", line, committed_data, older));
  phase_end($sformatf("dirty line in two ways, older word %h", older), 0, 1);
  tag_case_reset();
endtask

// The victim's tag is read again after its drains, and a clean victim that
// fails there is invalidated and ignored until the miss retires. Two writes
// of INJ_CTRL back to back make a stuck tag bit in way 0 that covers the
// victim reread of the miss and neither of its lookups. With clk at 40 ns
// and pclk at 10 ns, a write started just after a pclk edge P raises the
// bridge request at P + 2 Tp and is taken at the fourth clk edge after that,
// and the write behind it eight clk edges later.
task automatic victim_fails_on_reread();
  bit [6:0] set;
  bit [39:0] lines [4];
  bit [39:0] incoming;
  bit [39:0] word;
  bit [63:0] value;
  int bit_index;
  realtime clk_rise;
  realtime request_rise;
  realtime first_clk;
  realtime enable_edge;
  realtime accept_edge;
  realtime start_edge;
  int tries;
  int accepted_before;
  int lead;

  faults_allowed = 1;
  phase_start();
  set = 7'd27;
  for (int w = 0; w < 4; w++) lines[w] = make_addr(27'h0EA_0000 + 27'(w), set, 3'd0, 3'd0);
  incoming = make_addr(27'h0EA_0010, set, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  for (int w = 0; w < 4; w++) begin
    if (model.way_of(lines[w]) != w) fail($sformatf("line %h filled way %0d, not %0d", lines[w], model.way_of(lines[w]), w));
  end
  if (model.plru[set] != 3'b000) fail($sformatf("model: pseudo-LRU bits %b after four fills in order", model.plru[set]));
  reg_write(REG_INJ_READ, read_target(2, 0, 0, set, 7));

  // A pclk edge whose request stays 0.1 ns away from the clk edges. At this
  // ratio every pclk edge has the same phase against clk.
  wait_quiet(10);
  wait (apb_served == apb_posted && !u_apb.busy);
  @(posedge clk);
  clk_rise = $realtime;
  repeat (u_apb.lone_idle_edges()) @(posedge pclk);
  tries = 0;
  forever begin
    @(posedge pclk);
    request_rise = $realtime + 4.0 * pclk_half_ns;
    first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
    if (first_clk - request_rise > 0.1 && first_clk - request_rise < period_ns - 0.1) break;
    tries++;
    if (tries == 8) begin
      fail("victim reread: pclk and clk edges meet, so the INJ_CTRL writes cannot be timed");
      return;
    end
  end

  // The load is accepted at edge 0 and reads its tags at edge 1, the victim
  // reread reads them at edge 7 and the reissue at edge 15. With read_enable
  // set at edge 3 and cleared at edge 11 the window may slip by two edges
  // either way. The writes start at a later pclk edge when the load cannot
  // be queued in time.
  lead = 3;
  start_edge = $realtime + 2.0 * pclk_half_ns;
  request_rise = start_edge + 4.0 * pclk_half_ns;
  first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
  enable_edge = first_clk + 3.0 * period_ns;
  accept_edge = enable_edge - lead * period_ns;
  while (accept_edge - 1.5 * period_ns < $realtime + 0.5) begin
    start_edge += 8.0 * pclk_half_ns;
    enable_edge += period_ns;
    accept_edge += period_ns;
  end

  // The model reads no stuck bit on this load. It is pointed at way 1, the
  // victim once way 0 is ignored, and takes the reread's event afterwards.
  model.plru[set] = 3'b010;
  count_reads(incoming);
  corrected_times.delete();
  read_times.delete();
  edges_watched = 1;
  accepted_before = loads_accepted;
  fork
    begin
      #(start_edge + 0.5 - $realtime);
      reg_write(REG_INJ_CTRL, 32'h2);
      reg_write(REG_INJ_CTRL, 32'h0);
    end
    begin
      #(accept_edge - 1.5 * period_ns - $realtime);
      load(incoming | 40'h8, 8'hFF, 0);
      #(period_ns);
      if (loads_accepted != accepted_before) fail("victim reread: the load was accepted early");
      #(period_ns);
      if (loads_accepted != accepted_before + 1) fail("victim reread: the load was not accepted at the planned edge");
    end
  join
  wait_quiet(20);
  edges_watched = 0;
  model.valid[set][0] = 0;
  model.tag_event(0, 0, incoming);
  model.end_of_cycle();

  // Edges from the acceptance of the load
  $display("%0d: victim reread: read_enable planned from edge %0d to %0d, fault_corrected at edge%s, l2_rd at edge%s", cycle,
           lead, lead + 8, edges_after(corrected_times, accept_edge), edges_after(read_times, accept_edge));
  if (corrected_times.size() != 1 || corrected_times[0] - accept_edge < 5.5 * period_ns)
    fail($sformatf("victim reread: fault_corrected at edge%s of the load, not once after edge 5",
                   edges_after(corrected_times, accept_edge)));
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", incoming, counted_reads));

  // Way 1 alone holds the line
  word = incoming | 40'h18;
  value = model.word_value(word[39:3]);
  bit_index = 0;
  while (bit_index < 63 && !value[bit_index]) bit_index++;
  stick_data_bit(word, bit_index);
  lone_load(word, 8'hFF, 1);
  release_stuck_bit();
  phase_end("victim that fails on its reread", 2, 0);
  tag_case_reset();
endtask

// Way 0 of set 32 is stored with a bad parity bit, and dirty way 2 holds a
// newer word of its line than the L2 does. A load of that line is cancelled
// for way 0, and two INJ_CTRL writes make a stuck tag bit in way 2 that
// covers the tag read of the reissue and neither the first read nor the
// second reissue. Way 2 fails there for the first time, so it is a new
// uncorrected event with another cancel. The second reissue reads way 2 good
// and must hit it. Had read_enable still been set there, way 2 would fail
// again and be ignored, and a stale copy from the L2 would be allowed, so
// the window closes before that read.
task automatic upset_on_reissue();
  bit [6:0] set;
  bit [39:0] lines [3];
  bit [39:0] busy_line;
  bit [39:0] word;
  bit [63:0] older;
  bit [63:0] newer;
  bit [31:0] value;
  realtime clk_rise;
  realtime request_rise;
  realtime first_clk;
  realtime enable_edge;
  realtime accept_edge;
  realtime start_edge;
  int tries;
  int accepted_before;
  int lead;
  int reissue_edge;
  int second_edge;

  faults_allowed = 1;
  phase_start();
  set = 7'd32;
  for (int w = 0; w < 3; w++) lines[w] = make_addr(27'h0EC_0000 + 27'(w), set, 3'd0, 3'd0);
  busy_line = make_addr(27'h0EC_0010, 7'd34, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  load(busy_line);
  wait_quiet(10);
  for (int w = 0; w < 3; w++) begin
    if (model.way_of(lines[w]) != w) fail($sformatf("line %h filled way %0d, not %0d", lines[w], model.way_of(lines[w]), w));
  end

  // Newer word in way 2, older one in the L2
  word = lines[2] | 40'h18;
  older = model.word_value(word[39:3]);
  newer = ~older;
  store(word, newer, 8'hFF, 0);
  wait_quiet(40);
  if (!model.drain(word)) fail("model: the drain into way 2 was expected to write");

  // The drain of way 1 copies way 0 with its parity bit flipped
  start_busy(busy_line);
  wait_cycles(5);
  store(lines[1] | 40'h8, random_data(), 8'hFF, 0);
  model.buffered[lines[1][39:6]] = 1;
  stick_tag_bit(set, 0, 31);
  stop_busy();
  wait_quiet(40);
  if (!model.drain(lines[1] | 40'h8, 1)) fail("model: the drain of way 1 was expected to write");
  release_stuck_bit();
  if (!model.parity_fails(set, 0)) fail("model: way 0 was expected to be stored with bad parity");
  reg_write(REG_INJ_READ, read_target(2, 2, 0, set, 5));

  // A pclk edge whose request stays 0.1 ns away from the clk edges
  wait_quiet(10);
  wait (apb_served == apb_posted && !u_apb.busy);
  @(posedge clk);
  clk_rise = $realtime;
  repeat (u_apb.lone_idle_edges()) @(posedge pclk);
  tries = 0;
  forever begin
    @(posedge pclk);
    request_rise = $realtime + 4.0 * pclk_half_ns;
    first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
    if (first_clk - request_rise > 0.1 && first_clk - request_rise < period_ns - 0.1) break;
    tries++;
    if (tries == 8) begin
      fail("upset on the reissue: pclk and clk edges meet, so the INJ_CTRL writes cannot be timed");
      return;
    end
  end

  // The load is accepted at edge 0 and reads its tags at edge 1, the tag
  // clear reads them at edge 5, the reissue at edge 10 and the second reissue
  // at edge 15. With read_enable set at edge 5 and cleared at edge 13 the
  // reads of edges 6 to 13 are flipped, so the window may slip by one edge
  // either way (one edge earlier it takes the tag-clear read too, which
  // changes nothing). The fault pulse and the response show where the two
  // reissues read.
  lead = 5;
  start_edge = $realtime + 2.0 * pclk_half_ns;
  request_rise = start_edge + 4.0 * pclk_half_ns;
  first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
  enable_edge = first_clk + 3.0 * period_ns;
  accept_edge = enable_edge - lead * period_ns;
  while (accept_edge - 1.5 * period_ns < $realtime + 0.5) begin
    start_edge += 8.0 * pclk_half_ns;
    enable_edge += period_ns;
    accept_edge += period_ns;
  end

  // The model sees no stuck bit when it takes the load and does not model
  // an error found first on a reissue, so that event is added by hand
  count_reads(lines[2]);
  corrected_times.delete();
  uncorrected_times.delete();
  read_times.delete();
  response_times.delete();
  edges_watched = 1;
  edge_zero = accept_edge;
  upset_read_forbidden = 1;
  accepted_before = loads_accepted;
  fork
    begin
      #(start_edge + 0.5 - $realtime);
      reg_write(REG_INJ_CTRL, 32'h2);
      reg_write(REG_INJ_CTRL, 32'h0);
    end
    begin
      #(accept_edge - 1.5 * period_ns - $realtime);
      load(word, 8'hFF, 0);
      #(period_ns);
      if (loads_accepted != accepted_before) fail("upset on the reissue: the load was accepted early");
      #(period_ns);
      if (loads_accepted != accepted_before + 1) fail("upset on the reissue: the load was not accepted at the planned edge");
    end
  join
  wait_quiet(20);
  edges_watched = 0;
  upset_read_forbidden = 0;
  model.tag_event(1, 2, lines[2]);
  model.end_of_cycle();

  // Edges from the acceptance of the load
  $display("%0d: upset on the reissue: read_enable planned from edge %0d to %0d, fault_corrected at edge%s,%s", cycle,
           lead, lead + 8, edges_after(corrected_times, accept_edge),
           $sformatf(" fault_uncorrected at edge%s, resp_valid at edge%s, l2_rd at edge%s", edges_after(uncorrected_times, accept_edge),
                     edges_after(response_times, accept_edge), edges_after(read_times, accept_edge)));
  if (uncorrected_times.size() == 1 && response_times.size() > 0) begin
    reissue_edge = int'((uncorrected_times[0] - accept_edge) / period_ns) - 4;
    second_edge = int'((response_times[$] - accept_edge) / period_ns) - 3;
    if (reissue_edge <= lead || reissue_edge > lead + 8 || second_edge <= lead + 8)
      fail($sformatf("upset on the reissue: reissues read at edges %0d and %0d, not inside and after read_enable at %0d to %0d",
                     reissue_edge, second_edge, lead + 1, lead + 8));
  end
  if (corrected_times.size() != 1 || int'((corrected_times[0] - accept_edge) / period_ns) != 5)
    fail($sformatf("upset on the reissue: fault_corrected at edge%s of the load, not once at edge 5 for way 0",
                   edges_after(corrected_times, accept_edge)));
  if (uncorrected_times.size() != 1 || uncorrected_times[0] - accept_edge < 5.5 * period_ns)
    fail($sformatf("upset on the reissue: fault_uncorrected at edge%s of the load, not once after edge 5 for way 2 failing first on the reissue",
                   edges_after(uncorrected_times, accept_edge)));
  if (counted_reads != 0)
    fail($sformatf("upset on the reissue: line %h read %0d times from the L2 while dirty way 2 held it", lines[2], counted_reads));
  if (committed_data !== newer)
    fail($sformatf("upset on the reissue: load of %h returned %h, not the stored %h%s", word, committed_data, newer,
                   committed_data === older ? " but the older copy of the L2" : ""));
  reg_read(REG_ERR_INFO, value);
  if (value[4:0] !== 5'b10111)
    fail($sformatf("upset on the reissue: ERR_INFO %h does not hold the uncorrected tag event of way 2", value));

  // Way 2 alone still holds the line
  lone_load(lines[2] | 40'h20, 8'hFF, 0);
  lone_load(word, 8'hFF, 0);
  if (committed_data !== newer)
    fail($sformatf("upset on the reissue: later load of %h returned %h, not %h", word, committed_data, newer));
  if (counted_reads != 0)
    fail($sformatf("upset on the reissue: line %h read %0d times from the L2 while dirty way 2 held it", lines[2], counted_reads));
  phase_end("reissue that finds a new tag error", 1, 1);
  tag_case_reset();
endtask

// Way 3 of set 36 is left stored with a bad parity bit, as in the tag-clear
// case above, and ways 0 to 2 hold clean lines. A load of a new line is
// cancelled for way 3, whose tag clear makes it the lowest invalid way, so
// the reissue misses with way 3 as victim. Two INJ_CTRL writes make a stuck
// bit in way 3's half that covers the victim reread and neither the reissue
// nor the second reissue. The request then ignores way 3 as well as its
// earlier record, so the second reissue evicts way 0, where pseudo-LRU
// points, and the line is read once and held there alone.
task automatic reread_after_parity_cancel();
  bit [6:0] set;
  bit [39:0] lines [2];
  bit [39:0] first;
  bit [39:0] incoming;
  bit [39:0] word;
  bit [63:0] value;
  bit [2:0] plru_before;
  bit excluded [4];
  int victim;
  int bit_index;
  realtime clk_rise;
  realtime request_rise;
  realtime first_clk;
  realtime enable_edge;
  realtime accept_edge;
  realtime start_edge;
  int tries;
  int accepted_before;
  int lead;

  faults_allowed = 1;
  phase_start();
  set = 7'd36;
  foreach (lines[i]) lines[i] = make_addr(27'h0ED_0000 + 27'(i), set, 3'd0, 3'd0);
  first = make_addr(27'h0ED_0010, set, 3'd0, 3'd0);
  incoming = make_addr(27'h0ED_0011, set, 3'd0, 3'd0);
  foreach (lines[i]) load(lines[i], 8'hFF, 0);
  wait_quiet(10);
  foreach (lines[i]) begin
    if (model.way_of(lines[i]) != i) fail($sformatf("line %h filled way %0d, not %0d", lines[i], model.way_of(lines[i]), i));
  end

  // The fill of way 2 copies way 3 with its parity bit flipped
  stick_tag_bit(set, 3, 31);
  lone_load(first | 40'h8, 8'hFF, 0);
  if (model.way_of(first) != 2) fail("model: way 2 was expected to take the first line");
  release_stuck_bit();
  if (!model.parity_fails(set, 3)) fail("model: way 3 was expected to be stored with bad parity");
  excluded = '{0, 0, 0, 1};
  victim = model.choose_victim(set, excluded);
  if (victim != 0) fail($sformatf("model: pseudo-LRU bits %b point at way %0d, not 0", model.plru[set], victim));
  reg_write(REG_INJ_READ, read_target(2, 2, 0, set, 39));

  // A pclk edge whose request stays 0.1 ns away from the clk edges
  wait_quiet(10);
  wait (apb_served == apb_posted && !u_apb.busy);
  @(posedge clk);
  clk_rise = $realtime;
  repeat (u_apb.lone_idle_edges()) @(posedge pclk);
  tries = 0;
  forever begin
    @(posedge pclk);
    request_rise = $realtime + 4.0 * pclk_half_ns;
    first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
    if (first_clk - request_rise > 0.1 && first_clk - request_rise < period_ns - 0.1) break;
    tries++;
    if (tries == 8) begin
      fail("reread after a parity cancel: pclk and clk edges meet, so the INJ_CTRL writes cannot be timed");
      return;
    end
  end

  // The load is accepted at edge 0 and reads its tags at edge 1, the tag
  // clear at edge 5, the reissue at edge 10, the victim reread at edge 16
  // and the second reissue at edge 24. With read_enable set at edge 12 and
  // cleared at edge 20 the window may slip by two edges either way.
  lead = 12;
  start_edge = $realtime + 2.0 * pclk_half_ns;
  request_rise = start_edge + 4.0 * pclk_half_ns;
  first_clk = clk_rise + period_ns * $ceil((request_rise - clk_rise) / period_ns);
  enable_edge = first_clk + 3.0 * period_ns;
  accept_edge = enable_edge - lead * period_ns;
  while (accept_edge - 1.5 * period_ns < $realtime + 0.5) begin
    start_edge += 8.0 * pclk_half_ns;
    enable_edge += period_ns;
    accept_edge += period_ns;
  end

  // The model reads no stuck bit on this load and fills way 3, so the fill
  // of way 0 and the reread's event are set by hand afterwards
  plru_before = model.plru[set];
  count_reads(incoming);
  corrected_times.delete();
  read_times.delete();
  edges_watched = 1;
  accepted_before = loads_accepted;
  fork
    begin
      #(start_edge + 0.5 - $realtime);
      reg_write(REG_INJ_CTRL, 32'h2);
      reg_write(REG_INJ_CTRL, 32'h0);
    end
    begin
      #(accept_edge - 1.5 * period_ns - $realtime);
      load(incoming | 40'h8, 8'hFF, 0);
      #(period_ns);
      if (loads_accepted != accepted_before) fail("reread after a parity cancel: the load was accepted early");
      #(period_ns);
      if (loads_accepted != accepted_before + 1) fail("reread after a parity cancel: the load was not accepted at the planned edge");
    end
  join
  wait_quiet(20);
  edges_watched = 0;
  if (model.way_of(incoming) != 3) fail("model: way 3 was expected to take the line before the fix");
  model.valid[set][3] = 0;
  model.valid[set][victim] = 1;
  model.tag[set][victim] = incoming[39:13];
  model.dirty[set][victim] = 0;
  model.plru[set] = plru_before;
  model.plru_touch(set, victim);
  model.tag_event(0, 3, incoming);
  model.end_of_cycle();

  // Edges from the acceptance of the load
  $display("%0d: reread after a parity cancel: read_enable planned from edge %0d to %0d, fault_corrected at edge%s, l2_rd at edge%s",
           cycle, lead, lead + 8, edges_after(corrected_times, accept_edge), edges_after(read_times, accept_edge));
  if (corrected_times.size() != 2 || int'((corrected_times[0] - accept_edge) / period_ns) != 5 ||
      corrected_times[1] - accept_edge < 10.5 * period_ns)
    fail($sformatf("reread after a parity cancel: fault_corrected at edge%s of the load, not at edge 5 for the lookup and once after edge 10 for the victim reread",
                   edges_after(corrected_times, accept_edge)));
  if (counted_reads != 1) fail($sformatf("line %h read %0d times from the L2 for one miss", incoming, counted_reads));

  // The old line of way 0 is gone, and it fills way 3 again
  count_reads(lines[0]);
  lone_load(lines[0] | 40'h20, 8'hFF, 0);
  if (counted_reads != 1)
    fail($sformatf("reread after a parity cancel: line %h read %0d times from the L2, so way 0 was not the victim once way 3 failed its reread",
                   lines[0], counted_reads));
  if (model.way_of(lines[0]) != 3) fail("model: way 3 was expected to take the old line of way 0");

  // Way 0 alone holds the incoming line
  word = incoming | 40'h18;
  value = model.word_value(word[39:3]);
  bit_index = 0;
  while (bit_index < 63 && !value[bit_index]) bit_index++;
  stick_data_bit(word, bit_index);
  lone_load(word, 8'hFF, 1);
  release_stuck_bit();
  phase_end("victim reread that fails after a parity cancel", 4, 0);
  tag_case_reset();
endtask

// The cases with timed INJ_CTRL writes run at clk 40 ns and pclk 10 ns, and
// the clocks and the watchdog are restored afterwards
task automatic reread_at_slow_clk();
  real clk_ns;
  real pclk_ns;
  real remaining_us;

  if (periods_named) return;
  clk_ns = period_ns;
  pclk_ns = 2.0 * pclk_half_ns;
  remaining_us = (watchdog_end - $realtime) / 1000.0;
  change_clocks(40.0, 10.0);
  start_watchdog(ratio_watchdog_us(5000, 4000));
  victim_fails_on_reread();
  start_watchdog(ratio_watchdog_us(5000, 4000));
  upset_on_reissue();
  start_watchdog(ratio_watchdog_us(5000, 4000));
  reread_after_parity_cancel();
  change_clocks(clk_ns, pclk_ns);
  start_watchdog(remaining_us);
endtask
