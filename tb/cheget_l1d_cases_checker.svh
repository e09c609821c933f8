// Directed cases for writes that only the lockstep compare sees in the checker

// Tag parity, clean way: the way is invalidated and one corrected event is
// recorded. Through the stuck bit the target's tag reads as 0D6_0011, of odd
// weight, so the invalidating write sets the parity bit of its half.
task automatic odd_tag_clear_cases();
  bit [39:0] target;
  bit [6:0] set;

  l2_smooth();
  faults_allowed = 1;
  phase_start();
  for (int way = 0; way < 4; way++) begin
    set = 7'(112 + way);
    target = make_addr(27'h0D6_0001, set, 3'd0, 3'd0);
    for (int i = 0; i < way; i++) load(make_addr(27'h0D6_0100 + 27'(i), set, 3'd0, 3'd0));
    load(target);
    wait_quiet(10);
    if (model.way_of(target) != way) fail($sformatf("line %h filled way %0d, not %0d", target, model.way_of(target), way));
    stick_tag_bit(set, way, 4);
    lone_load(target | 40'h10, 8'hFF, 0);
    release_stuck_bit();
  end
  phase_end("tag clear of an odd tag in each way", 4, 0);
endtask

// Single errors in the eight weight-five columns (data bits 56 to 63), one in
// each word of a dirty line, all corrected by the eviction
task automatic evicted_weight_five_errors();
  bit [39:0] line;
  bit [6:0] sets [$];
  address_list_t others;

  phase_start();
  line = make_addr(27'h1C8_0D00, 7'd73, 3'd0, 3'd0);
  load(line);
  wait_quiet(10);
  for (int i = 0; i < 8; i++) inject_by_drain(line | {34'd0, 3'(i), 3'd0}, 64'h1 << (56 + i), 8'h00);

  sets.push_back(7'd73);
  others = make_pool(sets, 4);
  foreach (others[i]) load(others[i], 8'hFF, 2);
  wait_quiet(20);
  if (model.way_of(line) >= 0) fail($sformatf("line %h was not evicted", line));
  phase_end("single errors in the weight-five columns, evicted", 8, 0);
endtask

// A load with a single error in byte 2 finds that byte in a store-buffer
// entry and byte 0 in the store just ahead of it in C. The corrected word it
// is replayed with must keep both forwarded bytes. Busy hits on another line
// hold the entry until the corrected word has been written back, because the
// model counts one event for the word.
task automatic forwarded_bytes_over_error();
  bit [39:0] word;
  bit [39:0] busy_line;
  int replays_before;

  phase_start();
  word = make_addr(27'h1C9_0E00, 7'd74, 3'd3, 3'd0);
  busy_line = make_addr(27'h1C9_0E10, 7'd75, 3'd0, 3'd0);
  load(word);
  load(busy_line);
  wait_quiet(10);
  inject_by_drain(word, 64'h1 << 20, 8'h00);

  replays_before = replays_seen;
  start_busy(busy_line);
  wait_cycles(5);
  store(word, random_data(), 8'h04, 0);
  store(word, random_data(), 8'h01, 0);
  load(word, 8'hFF, 0);
  wait_cycles(40);
  stop_busy();
  wait_quiet(40);
  if (replays_seen - replays_before != 1) fail($sformatf("%0d replays for a single error under forwarded bytes", replays_seen - replays_before));
  if (!model.drain(word)) fail("the drain of the merged entry did not write");
  lone_load(word, 8'hFF, 0);
  phase_end("forwarded bytes over a single error", 1, 0);
endtask

// Two stores to one word of a clean line, the third buffered entry held by
// busy traffic. The second finds the line's way failing parity, misses with
// that way ignored and merges from the refilled way. The entry keeps the way
// it was allocated in, so its drain fails the tag check and drops both stores.
task automatic merge_from_refilled_way();
  bit [39:0] x;
  bit [39:0] busy_line;
  bit [39:0] target;
  bit [63:0] old;
  int way;

  faults_allowed = 1;
  phase_start();
  x = make_addr(27'h0D7_0A00, 7'd116, 3'd0, 3'd0);
  busy_line = make_addr(27'h0D7_0B00, 7'd117, 3'd0, 3'd0);
  target = x | 40'h8;
  load(x);
  load(x ^ 40'h0200_0000_00);
  load(busy_line);
  wait_quiet(10);
  way = model.way_of(x);
  old = model.word_value(target[39:3]);

  start_busy(busy_line);
  wait_cycles(5);
  store(busy_line | 40'h30, random_data(), 8'hFF, 0);
  store(busy_line | 40'h38, random_data(), 8'hFF, 0);
  store(target, random_data(), 8'h0F, 0);
  model.buffered[x[39:6]] = 1;
  stick_tag_bit(7'd116, way, 3);
  store(target, random_data(), 8'hF0, 0);
  wait_cycles(60);
  stop_busy();
  wait_quiet(60);

  void'(model.drain(busy_line | 40'h30));
  void'(model.drain(busy_line | 40'h38));
  if (model.drain(target, way)) fail("model: the drain of the merged entry was expected to fail");
  model.image[target[39:3]] = old;
  for (int w = 0; w < 4; w++) model.dirty[116][w] = 0;
  lone_load(target, 8'hFF, 1, 1);
  phase_end("merge from the refilled way", 1, 2);
  tag_case_reset();
endtask
