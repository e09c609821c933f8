// APB master for the testbench
module cheget_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int access_limit = 8;
  bit access_limit_given = 0;
  int longest_access = 0;
  int access_histogram [128];

  // Clock ratio r = Tc / Tp, and the state of the clk domain, both kept by
  // the testbench
  real ratio = 0.0;
  bit core_running = 0;
  int core_reset_edges = 0;
  bit core_in_reset = 0;
  int core_releases = 0;

  // A presetn that cuts a handshake lets the next transfer take longer
  bit handshake_cut = 0;

  // Edges since the last transfer ended, with presetn high and no select
  int idle_edges = 0;
  int lone_checked = 0;
  int lone_in_reset_checked = 0;

  // Edges of clk after the pclk edge that last sampled apb_pready, counted
  // by the testbench
  realtime ready_time = 0;
  int clk_edges_after_ready = 0;

  always @(posedge pclk) begin
    if (!presetn || psel) idle_edges = 0;
    else idle_edges++;
  end
  real hold_ns = 0.5;
  int errors = 0;
  int transfers = 0;
  bit busy = 0;

  // Rising edges of pclk, set by the testbench
  real pclk_first_rise_ns = 0.0;
  real pclk_period_ns = 10.0;

  initial begin
    access_limit_given = $value$plusargs("apb_access_limit=%d", access_limit);
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // Cycle counts of the access phase at ratio r. Below r = 0.2 every floor
  // term is zero, which gives the counts at the specified clocks.
  function automatic int floor_ratio(int factor);
    return int'($floor(real'(factor) * ratio));
  endfunction

  function automatic int lone_first();
    return 5 + floor_ratio(4);
  endfunction

  function automatic int lone_last();
    return 5 + floor_ratio(5);
  endfunction

  function automatic int any_limit();
    return access_limit_given ? access_limit : 8 + floor_ratio(3) + floor_ratio(5);
  endfunction

  function automatic int cut_limit();
    return 12 + floor_ratio(3) + 2 * floor_ratio(5);
  endfunction

  // Idle edges after which a transfer is lone: one more than the 3 + floor(3r)
  // cycles that the previous acknowledge may take to fall, which is what the
  // limit of any transfer adds to that of a lone one
  function automatic int lone_idle_edges();
    return 4 + floor_ratio(3);
  endfunction

  // Below r = 0.2 a lone transfer ends in its fifth cycle whatever the clk
  // domain does. Above, it has one window with the domain running and
  // another with the domain in reset for the whole transfer.
  function automatic bit lone_needs_core();
    return floor_ratio(5) > 0;
  endfunction

  function automatic int lone_in_reset_first();
    return 5 + floor_ratio(2);
  endfunction

  function automatic int lone_in_reset_last();
    return 5 + floor_ratio(3);
  endfunction

  // True at the time of a rising edge of pclk, to the picosecond
  function automatic bit at_pclk_edge();
    real since;
    since = $realtime - pclk_first_rise_ns;
    since = since - pclk_period_ns * $floor(since / pclk_period_ns + 0.5);
    return since > -0.0005 && since < 0.0005;
  endfunction

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %0t APB: %s", $time, reason);
    $error("APB master check failed");
  endfunction

  // While in reset the master scrambles its bus, as a master being reset may
  always @(posedge pclk) begin
    if (!presetn) begin
      #(hold_ns);
      psel = 0;
      penable = 0;
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
  end

  // Slave outputs outside a completing transfer
  logic pready_q = 0;
  bit started = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (started && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
        fail("apb_pready, apb_pslverr or apb_prdata not zero while presetn is low");
    end else begin
      started = 1;
      if (pready !== 1'b0 && pready !== 1'b1) fail("apb_pready is unknown");
      if (pready && !(psel && penable)) fail("apb_pready high outside an access phase");
      if (pready && pready_q) fail("apb_pready high for two cycles");
      if (!(pready && !pwrite) && prdata !== '0) fail("apb_prdata not zero outside a read's completion");
      if (!pready && pslverr !== 1'b0) fail("apb_pslverr high without apb_pready");
    end
    pready_q <= presetn && pready;
  end

  // One transfer. The setup phase starts at the next pclk edge, so a call
  // made just after presetn rises uses the first cycle out of reset. Bus
  // changes come a little after the edge, as from a real master.
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                          output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    int limit;
    bit lone;
    bit lone_in_reset;
    int reset_edges_before;
    int releases_before;
    int first;
    int last;
    #(0.01);

    // A call made 0.01 ns ahead of a pclk edge would change the bus at that
    // edge. The slave may then take the setup phase a cycle early, so the
    // master waits until just after the edge.
    if (at_pclk_edge()) #(hold_ns);

    lone = idle_edges >= lone_idle_edges() && !handshake_cut && (core_running || !lone_needs_core());
    lone_in_reset = idle_edges >= lone_idle_edges() && !handshake_cut && lone_needs_core() && core_in_reset;
    reset_edges_before = core_reset_edges;
    releases_before = core_releases;
    busy = 1;
    aborted = 0;
    rdata = '0;
    error = 0;
    if (!presetn) begin
      aborted = 1;
      busy = 0;
      return;
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      busy = 0;
      return;
    end
    #(hold_ns);
    penable = 1;
    waited = 0;
    limit = handshake_cut ? cut_limit() : any_limit();
    handshake_cut = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        handshake_cut = 1;
        break;
      end
      if (pready) begin
        ready_time = $realtime;
        clk_edges_after_ready = 0;
        if (lone && lone_needs_core() && core_reset_edges != reset_edges_before) lone = 0;
        if (lone_in_reset && core_releases != releases_before) lone_in_reset = 0;
        if (lone) begin
          first = lone_first();
          last = lone_last();
        end else begin
          first = lone_in_reset_first();
          last = lone_in_reset_last();
        end
        if ((lone || lone_in_reset) && (waited + 1 < first || waited + 1 > last)) begin
          if (first == last)
            fail($sformatf("lone transfer at %h ended in cycle %0d of its access phase, not %0d%s", addr, waited + 1, first,
                           lone_in_reset ? ", with the clk domain in reset" : ""));
          else
            fail($sformatf("lone transfer at %h ended in cycle %0d of its access phase, not %0d to %0d%s", addr, waited + 1,
                           first, last, lone_in_reset ? ", with the clk domain in reset" : ""));
        end
        if (lone || lone_in_reset) lone_checked++;
        if (lone_in_reset) lone_in_reset_checked++;
        if (waited + 1 > longest_access) longest_access = waited + 1;
        if (waited + 1 < $size(access_histogram)) access_histogram[waited + 1]++;
        rdata = prdata;
        error = pslverr;
        if (^prdata === 1'bx && !write) fail($sformatf("apb_prdata unknown reading %h", addr));
        if (pslverr === 1'bx) fail("apb_pslverr unknown");
        break;
      end
      waited++;
      if (waited >= limit) begin
        fail($sformatf("no apb_pready within %0d cycles of the access phase at %h", limit, addr));
        break;
      end
    end
    if (presetn) begin
      #(hold_ns);
      psel = 0;
      penable = 0;
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
    transfers++;
    busy = 0;
  endtask

endmodule
