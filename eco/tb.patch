--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -38,7 +38,8 @@
   "+test=lockstep +clk_period_ns=9 +pclk_period_ns=10" \
   "+test=lockstep +clk_period_ns=7 +pclk_period_ns=10" \
   "+test=recovery" \
-  "+test=inject_targets"
+  "+test=inject_targets" \
+  "+test=err_hold"
 BENCH_PERIOD ?= 1.176
 TEST ?= workload
 
--- a/tb/cheget_l1d_tests.svh
+++ b/tb/cheget_l1d_tests.svh
@@ -644,7 +644,7 @@
 task automatic apb_register_map();
   bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC,
                              12'h001, 12'h002, 12'h007, 12'h00E, 12'h023, 12'h031};
-  bit [11:0] read_only [] = '{REG_STATUS, REG_ERR_INFO, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
+  bit [11:0] read_only [] = '{REG_STATUS, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
   bit [11:0] read_write [] = '{REG_INJ_DATA_LO, REG_INJ_DATA_HI, REG_INJ_CHECK, REG_INJ_READ};
   bit [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0001, 32'h8000_0000};
   bit [31:0] value;
@@ -667,11 +667,13 @@
   reg_write(REG_INJ_CTRL, 32'h0);
   reg_read(REG_INJ_CTRL, value);
 
-  // Read-only and unmapped addresses
+  // Read-only and unmapped addresses, and ERR_INFO, which any write clears
   foreach (read_only[r]) begin
     reg_write(read_only[r], 32'hFFFF_FFFF);
     reg_read(read_only[r], value);
   end
+  reg_write(REG_ERR_INFO, 32'hFFFF_FFFF);
+  reg_read(REG_ERR_INFO, value);
   foreach (unmapped[u]) begin
     reg_write(unmapped[u], $urandom);
     reg_read(unmapped[u], value);
@@ -710,6 +712,7 @@
   apb_register_map();
   test_counter_saturation();
   apb_in_core_reset();
+  error_record_cases();
   finish_run();
 endtask
 
@@ -1895,6 +1898,366 @@
 endtask
 
 //----------------------------------------------------------------------------
+// Error record: an uncorrected event stays until a write of ERR_INFO
+//----------------------------------------------------------------------------
+
+// Five words with a stored double error, each with its own syndrome, and one
+// with a stuck bit that makes every load of it a corrected event
+bit [39:0] double_words [5];
+bit [63:0] double_flips [5];
+bit [39:0] single_word;
+int single_bit = 21;
+
+function automatic int bench_errors();
+  return errors + u_apb.errors + u_l2.errors;
+endfunction
+
+// Three lines ahead of each record line fill ways 0 to 2 of its set, so that
+// the record shows way 3. The read injection goes on last, because a write of
+// INJ_CTRL that arms a write injection clears it.
+task automatic prepare_record_words(int doubles);
+  bit [39:0] lines [2];
+  lines[0] = make_addr(27'h0E1_0E10, 7'd66, 3'd0, 3'd0);
+  lines[1] = make_addr(27'h0E1_0E11, 7'd67, 3'd0, 3'd0);
+  foreach (lines[i]) begin
+    for (int w = 0; w < 3; w++) load(make_addr(27'h0E1_0E20 + 27'(w), 7'(66 + i), 3'd0, 3'd0));
+    load(lines[i]);
+  end
+  wait_quiet(10);
+  foreach (lines[i]) begin
+    if (model.way_of(lines[i]) != 3) fail($sformatf("record line %h filled way %0d, not 3", lines[i], model.way_of(lines[i])));
+  end
+  for (int i = 0; i < doubles; i++) begin
+    double_words[i] = lines[i % 2] | {34'd0, 3'(i), 3'd0};
+    double_flips[i] = (64'h1 << i) | (64'h1 << (13 * i + 11));
+    inject_by_drain(double_words[i], double_flips[i], 8'h00);
+  end
+  single_word = lines[1] | 40'h38;
+  stick_data_bit(single_word, single_bit);
+endtask
+
+// A tag parity event on a clean line in way 3, which invalidates the line
+// and fetches it again
+bit [39:0] tag_line;
+
+task automatic record_tag_event();
+  tag_line = make_addr(27'h0E1_0E40, 7'd68, 3'd0, 3'd0);
+  for (int w = 0; w < 3; w++) load(make_addr(27'h0E1_0E20 + 27'(w), 7'd68, 3'd0, 3'd0));
+  load(tag_line);
+  wait_quiet(10);
+  if (model.way_of(tag_line) != 3) fail($sformatf("tag line %h filled way %0d, not 3", tag_line, model.way_of(tag_line)));
+  stick_tag_bit(7'd68, 3, 4);
+  lone_load(tag_line | 40'h10, 8'hFF, 0);
+  release_stuck_bit();
+endtask
+
+function automatic bit [31:0] data_error_info(bit uncorrected, bit [39:0] word, bit [63:0] flip);
+  return {16'd0, flip_syndrome(flip, 8'h00), 3'd0, 2'(model.way_of(word)), 1'b0, uncorrected, 1'b1};
+endfunction
+
+task automatic check_record(string name, bit [31:0] info, bit [39:0] addr);
+  bit [11:0] registers [3] = '{REG_ERR_INFO, REG_ERR_ADDR_LO, REG_ERR_ADDR_HI};
+  string names [3] = '{"ERR_INFO", "ERR_ADDR_LO", "ERR_ADDR_HI"};
+  bit [31:0] expected [3];
+  bit [31:0] value;
+  expected = '{info, addr[31:0], {24'd0, addr[39:32]}};
+  foreach (registers[i]) begin
+    reg_read(registers[i], value);
+    if (value !== expected[i]) fail($sformatf("%s: %s reads %h, expected %h", name, names[i], value, expected[i]));
+  end
+endtask
+
+// A write that reaches the registers in the cycle in which the third of five
+// back-to-back double-error loads is recorded. The write starts lone in the
+// pclk cycle after edge P, so the bridge raises its request at P + 2 Tp. The
+// clk side takes it through two synchronizer flops and a capture register,
+// and the registers apply it at the fourth clk edge after P + 2 Tp. They
+// apply a load's event at its edge 5, so the third load must be accepted at
+// the second clk edge before the first one after P + 2 Tp.
+task automatic write_beside_events(bit [11:0] register, bit [31:0] data, output bit error);
+  apb_command_t command;
+  realtime clk_rise;
+  realtime clk_period;
+  realtime pclk_rise;
+  realtime pclk_period;
+  realtime request_rise;
+  realtime first_clk;
+  realtime push_time;
+  int ticket;
+  int accepted_before;
+  int lone_before;
+  bit on_plan;
+
+  wait_quiet(10);
+  wait (apb_served == apb_posted && !u_apb.busy);
+  @(posedge clk) clk_rise = $realtime;
+  @(posedge clk) clk_period = $realtime - clk_rise;
+  clk_rise = $realtime;
+  @(posedge pclk) pclk_rise = $realtime;
+  @(posedge pclk) pclk_period = $realtime - pclk_rise;
+  repeat (u_apb.lone_idle_edges()) @(posedge pclk);
+
+  // Skip a pclk edge whose request would come within 0.1 ns of a clk edge
+  forever begin
+    @(posedge pclk);
+    request_rise = $realtime + 2.0 * pclk_period;
+    first_clk = clk_rise + clk_period * $ceil((request_rise - clk_rise) / clk_period);
+    if (first_clk - request_rise > 0.1 && first_clk - request_rise < clk_period - 0.1) break;
+  end
+  push_time = first_clk - 5.3 * clk_period;
+  if (push_time < $realtime + 1.0) begin
+    fail("write beside events: the clocks leave no time to queue the loads");
+    error = 1;
+    return;
+  end
+
+  #(0.5);
+  lone_before = u_apb.lone_checked;
+  command.write = 1;
+  command.addr = register;
+  command.data = data;
+  command.raw = 1;
+  ticket = ++apb_posted;
+  apb_commands.push_back(command);
+
+  // Queued one cycle ahead of the edge at which the driver offers the first load
+  #(push_time - $realtime);
+  exact_faults = 1;
+  accepted_before = loads_accepted;
+  foreach (double_words[i]) load(double_words[i], 8'hFF, 0);
+  on_plan = 1;
+  for (int k = 0; k <= 5; k++) begin
+    @(negedge clk);
+    if (loads_accepted - accepted_before != k) on_plan = 0;
+  end
+  if (!on_plan) fail("write beside events: the five loads were not accepted at the planned edges");
+  wait (apb_served >= ticket);
+  error = apb_result_error;
+  if (u_apb.lone_checked - lone_before != 1) fail("write beside events: the write was not lone");
+  wait_quiet(10);
+  exact_faults = 0;
+endtask
+
+// Each case is a list of steps that one loop runs, so that the transfers of
+// every step are built once
+typedef enum {
+  STEP_PREPARE,
+  STEP_CLEAR,
+  STEP_UNCORRECTED,
+  STEP_CORRECTED,
+  STEP_HOLDS_UNCORRECTED,
+  STEP_HOLDS_CORRECTED,
+  STEP_HOLDS_NOTHING,
+  STEP_WRITE_BESIDE_EVENTS,
+  STEP_CORE_RESET,
+  STEP_TAG_EVENT,
+  STEP_HOLDS_TAG,
+  STEP_VERDICT
+} record_step_kind_t;
+
+typedef struct {
+  record_step_kind_t kind;
+  int index;
+  bit [31:0] value;
+} record_step_t;
+
+record_step_t record_steps [$];
+
+function automatic void record_step(record_step_kind_t kind, int index = 0, bit [31:0] value = 0);
+  record_step_t step;
+  step.kind = kind;
+  step.index = index;
+  step.value = value;
+  record_steps.push_back(step);
+endfunction
+
+function automatic void plan_record_cases();
+  bit [31:0] values [4];
+
+  // a: an uncorrected event holds against a corrected one
+  record_step(STEP_PREPARE, 5);
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_UNCORRECTED, 0);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_CORRECTED);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_VERDICT, 0);
+
+  // b: the first of two uncorrected events holds
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_UNCORRECTED, 0);
+  record_step(STEP_UNCORRECTED, 1);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_VERDICT, 1);
+
+  // c: an uncorrected event replaces a corrected one
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_CORRECTED);
+  record_step(STEP_HOLDS_CORRECTED);
+  record_step(STEP_UNCORRECTED, 1);
+  record_step(STEP_HOLDS_UNCORRECTED, 1);
+  record_step(STEP_VERDICT, 2);
+
+  // d: the event after a clear is recorded, corrected or not
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_UNCORRECTED, 3);
+  record_step(STEP_HOLDS_UNCORRECTED, 3);
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_CORRECTED);
+  record_step(STEP_HOLDS_CORRECTED);
+  record_step(STEP_VERDICT, 3);
+
+  // e: UNCORR_COUNT shows in which cycle the write took effect, as it keeps
+  // the events from that cycle on, three of the five. A write of ERR_INFO
+  // timed the same way leaves the third load's event, which then holds
+  // against the two after it.
+  for (int round = 0; round < 3; round++) begin
+    record_step(STEP_WRITE_BESIDE_EVENTS, 0, {20'd0, REG_UNCORR_COUNT});
+    record_step(STEP_WRITE_BESIDE_EVENTS, 0, {20'd0, REG_ERR_INFO});
+    record_step(STEP_HOLDS_UNCORRECTED, 2);
+  end
+  record_step(STEP_VERDICT, 4);
+
+  // f: a write of any value clears the record, held or not
+  values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001, $urandom};
+  foreach (values[i]) begin
+    if (i % 2 == 0) record_step(STEP_UNCORRECTED, 4);
+    else record_step(STEP_CORRECTED);
+    record_step(STEP_CLEAR, 0, values[i]);
+    record_step(STEP_HOLDS_NOTHING);
+  end
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_VERDICT, 5);
+
+  // g: rst_n ends the hold, and the record works as after power-on
+  record_step(STEP_UNCORRECTED, 0);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_CORE_RESET);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_PREPARE, 1);
+  record_step(STEP_CORRECTED);
+  record_step(STEP_HOLDS_CORRECTED);
+  record_step(STEP_UNCORRECTED, 0);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_CORRECTED);
+  record_step(STEP_HOLDS_UNCORRECTED, 0);
+  record_step(STEP_VERDICT, 6);
+
+  // h: a clear also ends a record of a tag event
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_TAG_EVENT);
+  record_step(STEP_HOLDS_TAG);
+  record_step(STEP_CLEAR, 0, $urandom);
+  record_step(STEP_HOLDS_NOTHING);
+  record_step(STEP_VERDICT, 7);
+endfunction
+
+task automatic run_record_cases();
+  string cases [8] = '{"uncorrected, then corrected", "two uncorrected", "corrected, then uncorrected",
+                       "clear, then the next event", "clear and an event in the same cycle",
+                       "read after a write of any value", "core reset with an event held", "clear of a tag event"};
+  string letters = "abcdefgh";
+  int errors_before;
+  int step_number;
+  int case_index;
+
+  faults_allowed = 1;
+  plan_record_cases();
+  errors_before = bench_errors();
+  step_number = 0;
+  case_index = 0;
+  while (record_steps.size() > 0) begin
+    record_step_t step;
+    string name;
+    bit check;
+    bit [31:0] info;
+    bit [39:0] addr;
+    bit [31:0] value;
+    bit error;
+
+    step = record_steps.pop_front();
+    step_number++;
+    name = $sformatf("err_hold case %c, step %0d", letters[case_index], step_number);
+    check = 0;
+    case (step.kind)
+      STEP_PREPARE: prepare_record_words(step.index);
+      STEP_CLEAR: reg_write(REG_ERR_INFO, step.value);
+      STEP_UNCORRECTED: lone_load(double_words[step.index], 8'hFF, 0);
+      STEP_CORRECTED: lone_load(single_word, 8'hFF, 1);
+      STEP_HOLDS_UNCORRECTED: begin
+        check = 1;
+        info = data_error_info(1, double_words[step.index], double_flips[step.index]);
+        addr = {double_words[step.index][39:3], 3'd0};
+      end
+      STEP_HOLDS_CORRECTED: begin
+        check = 1;
+        info = data_error_info(0, single_word, 64'h1 << single_bit);
+        addr = {single_word[39:3], 3'd0};
+      end
+      STEP_TAG_EVENT: record_tag_event();
+      STEP_HOLDS_TAG: begin
+        check = 1;
+        info = {16'd0, 8'd0, 3'd0, 2'd3, 1'b1, 1'b0, 1'b1};
+        addr = {tag_line[39:6], 6'd0};
+      end
+      STEP_HOLDS_NOTHING: begin
+        check = 1;
+        info = '0;
+        addr = '0;
+      end
+      STEP_WRITE_BESIDE_EVENTS: begin
+        value = $urandom;
+        write_beside_events(step.value[11:0], value, error);
+        if (error) fail($sformatf("%s: write of %h beside events ended with PSLVERR", name, step.value[11:0]));
+        void'(model.register_write(step.value[11:0], value, 3));
+        if (step.value[11:0] == REG_UNCORR_COUNT) begin
+          reg_read(REG_UNCORR_COUNT, value);
+          if (value != 3) fail($sformatf("%s: UNCORR_COUNT is %0d after a write beside five events, not 3", name, value));
+        end
+      end
+      STEP_CORE_RESET: begin
+        core_reset(4, 0);
+        check_counters();
+      end
+      STEP_VERDICT: begin
+        if (bench_errors() == errors_before) $display("err_hold case %c: PASS (%s)", letters[step.index], cases[step.index]);
+        else $display("err_hold case %c: FAIL (%s), %0d checks failed", letters[step.index], cases[step.index],
+                      bench_errors() - errors_before);
+        errors_before = bench_errors();
+        step_number = 0;
+        case_index++;
+      end
+      default: ;
+    endcase
+    if (check) check_record(name, info, addr);
+  end
+  release_stuck_bit();
+endtask
+
+// Either test starts the cases in a process of their own, so that they are
+// built once
+bit record_cases_wanted = 0;
+bit record_cases_done = 0;
+
+task automatic error_record_cases();
+  record_cases_wanted = 1;
+  wait (record_cases_done);
+endtask
+
+task automatic test_err_hold();
+  start_watchdog(200);
+  power_on_reset();
+  l2_smooth();
+  error_record_cases();
+  finish_run();
+endtask
+
+//----------------------------------------------------------------------------
 // Dispatch: one process for each test, so that each is built on its own
 //----------------------------------------------------------------------------
 
@@ -1958,7 +2321,7 @@
 initial begin
   wait (test_started);
   if (!(test_name inside {"workload", "random", "collide", "ecc", "tag", "lockstep", "core_reset", "apb_reset", "apb",
-                          "apb_registers", "apb_cut", "replay", "victim", "inject_targets", "recovery"})) begin
+                          "apb_registers", "apb_cut", "replay", "victim", "inject_targets", "recovery", "err_hold"})) begin
     fail($sformatf("unknown test %s", test_name));
     $finish;
   end
@@ -2000,3 +2363,14 @@
     shared_served++;
   end
 end
+
+initial begin
+  wait (test_started);
+  if (test_name == "err_hold") test_err_hold();
+end
+
+initial begin
+  wait (record_cases_wanted);
+  run_record_cases();
+  record_cases_done = 1;
+end
