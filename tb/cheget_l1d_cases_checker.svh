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
