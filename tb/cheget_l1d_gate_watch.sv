`timescale 1ns/1ps
// Unknown outputs after reset, for the gate-level run: a second top beside the
// testbench that samples the block's outputs at both falling edges
module cheget_l1d_gate_watch;

  localparam int CONTROLS = 12;
  localparam int CHAINS = 17;
  localparam int SHOWN = 20;

  logic [CONTROLS-1:0] control;
  bit released = 1'b0;
  realtime released_at = 0.0;
  int samples = 0;
  int unknowns = 0;
  bit [CONTROLS-1:0] ever_unknown = '0;
  bit [CHAINS-1:0] scan_ever_unknown = '0;

  assign control = {
    cheget_l1d_tb.req_ready, cheget_l1d_tb.resp_valid, cheget_l1d_tb.resp_replay,
    cheget_l1d_tb.l2_rd_valid, cheget_l1d_tb.l2_fill_ready, cheget_l1d_tb.l2_evict_valid, cheget_l1d_tb.l2_evict_last,
    cheget_l1d_tb.apb_pready, cheget_l1d_tb.apb_pslverr,
    cheget_l1d_tb.fault_corrected, cheget_l1d_tb.fault_uncorrected, cheget_l1d_tb.fault_lockstep
  };

  function automatic string names_of(bit [CONTROLS-1:0] bits);
    string names [CONTROLS] = '{"req_ready", "resp_valid", "resp_replay", "l2_rd_valid", "l2_fill_ready",
                                "l2_evict_valid", "l2_evict_last", "apb_pready", "apb_pslverr", "fault_corrected",
                                "fault_uncorrected", "fault_lockstep"};
    string list;
    list = "";
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (bits[i]) list = {list, " ", names[CONTROLS - 1 - i]};
    end
    return list;
  endfunction

  // Watch from the first edge at which both resets are released, to the end
  task automatic inspect(string clock_name);
    bit [CONTROLS-1:0] unknown_now;
    if (!released && cheget_l1d_tb.rst_n === 1'b1 && cheget_l1d_tb.presetn === 1'b1) begin
      released = 1'b1;
      released_at = $realtime;
    end
    if (!released) return;
    samples++;
    for (int i = 0; i < CHAINS; i++) begin
      if (cheget_l1d_tb.scan_out[i] !== 1'b0 && cheget_l1d_tb.scan_out[i] !== 1'b1) scan_ever_unknown[i] = 1'b1;
    end
    for (int i = 0; i < CONTROLS; i++) unknown_now[i] = control[i] !== 1'b0 && control[i] !== 1'b1;
    if (unknown_now != '0) begin
      unknowns++;
      ever_unknown |= unknown_now;
      if (unknowns <= SHOWN) $display("%0.3f ns %s: unknown control output:%s", $realtime, clock_name, names_of(unknown_now));
    end
  endtask

  always @(negedge cheget_l1d_tb.clk) inspect("clk");
  always @(negedge cheget_l1d_tb.pclk) inspect("pclk");

  // scan_out carries the last flop of each chain, which in functional mode
  // may be a data flop without reset, so it is listed and not judged.
  final begin
    string chains;
    chains = "";
    for (int i = 0; i < CHAINS; i++) begin
      if (scan_ever_unknown[i]) chains = {chains, $sformatf(" %0d", i)};
    end
    $display("scan_out bits unknown after reset:%s", chains == "" ? " none" : chains);
    if (!released) begin
      $display("CONTROL WATCH FAIL: the resets were never both released");
    end else if (unknowns > 0) begin
      $display("CONTROL WATCH FAIL: %0d of %0d samples from %0.3f ns have an unknown control output, ever unknown:%s",
               unknowns, samples, released_at, names_of(ever_unknown));
    end else begin
      $display("CONTROL WATCH PASS: %0d samples from %0.3f ns, no control output unknown", samples, released_at);
    end
  end

endmodule
