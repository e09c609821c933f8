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
// a thousand cycles, so we take four.
task automatic victim_after_reset();
  bit [6:0] sets [4] = '{7'd66, 7'd82, 7'd99, 7'd118};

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
