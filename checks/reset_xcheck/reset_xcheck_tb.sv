`timescale 1ns/1ps
// Four-state reset check: after both resets, no control output of the block
// may be unknown, through the tag sweep, an APB read, a load miss with its fill
// and a store. Data buses are left out.
module reset_xcheck_tb;

  localparam int CONTROLS = 29;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_write = 1'b0;
  logic [39:0]   req_addr = '0;
  logic [63:0]   req_wdata = '0;
  logic [7:0]    req_mask = '0;
  logic          l2_fill_valid = 1'b0;
  logic          l2_fill_last = 1'b0;
  logic          psel = 1'b0;
  logic          penable = 1'b0;
  logic [11:0]   paddr = '0;

  logic          req_ready;
  logic          resp_valid;
  logic [63:0]   resp_data;
  logic          resp_replay;
  logic          l2_rd_valid;
  logic [39:6]   l2_rd_addr;
  logic          l2_fill_ready;
  logic          l2_evict_valid;
  logic [39:6]   l2_evict_addr;
  logic [127:0]  l2_evict_data;
  logic          l2_evict_last;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          fault_corrected;
  logic          fault_uncorrected;
  logic          fault_lockstep;
  logic [16:0]   scan_out;

  logic [CONTROLS-1:0] control;
  logic [31:0]   status;
  bit            checking = 1'b0;
  int            unknowns = 0;
  int            fill_beats = 0;
  int            line_reads = 0;
  int            responses = 0;
  int            ready_cycle = -1;
  int            cycle = 0;

  cheget_l1d dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_mask          (req_mask),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .resp_replay       (resp_replay),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_ready       (1'b1),
    .l2_rd_addr        (l2_rd_addr),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_data      (128'd0),
    .l2_fill_last      (l2_fill_last),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (1'b1),
    .l2_evict_addr     (l2_evict_addr),
    .l2_evict_data     (l2_evict_data),
    .l2_evict_last     (l2_evict_last),
    .apb_psel          (psel),
    .apb_penable       (penable),
    .apb_pwrite        (1'b0),
    .apb_paddr         (paddr),
    .apb_pwdata        (32'd0),
    .apb_prdata        (prdata),
    .apb_pready        (pready),
    .apb_pslverr       (pslverr),
    .fault_corrected   (fault_corrected),
    .fault_uncorrected (fault_uncorrected),
    .fault_lockstep    (fault_lockstep),
    .scan_en           (1'b0),
    .scan_in           (17'd0),
    .scan_out          (scan_out)
  );

  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  // Control outputs
  assign control = {
    req_ready, resp_valid, resp_replay,
    l2_rd_valid, l2_fill_ready, l2_evict_valid, l2_evict_last,
    pready, pslverr,
    fault_corrected, fault_uncorrected, fault_lockstep,
    scan_out
  };

  task automatic inspect(input string clock_name);
    if (checking && $isunknown(control)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("%t %s: unknown control output %b (req_ready resp_valid resp_replay l2_rd_valid l2_fill_ready l2_evict_valid l2_evict_last pready pslverr fault_corrected fault_uncorrected fault_lockstep scan_out[16:0])",
                 $realtime, clock_name, control);
      end
    end
  endtask

  always @(negedge clk) inspect("clk");
  always @(negedge pclk) inspect("pclk");

  // Activity, printed at the end
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && ready_cycle < 0 && req_ready === 1'b1) begin
      ready_cycle <= cycle;
    end
    if (resp_valid === 1'b1) begin
      responses <= responses + 1;
    end
  end

  // L2: four zero beats for each line read
  always @(posedge clk) begin
    if (l2_rd_valid === 1'b1) begin
      line_reads <= line_reads + 1;
      fill_beats <= 4;
    end else if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      fill_beats <= fill_beats - 1;
    end
  end

  always @(negedge clk) begin
    l2_fill_valid = fill_beats > 0;
    l2_fill_last = fill_beats == 1;
  end

  task automatic request(input bit write, input logic [39:0] address);
    @(negedge clk);
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = 64'h0123_4567_89ab_cdef;
    req_mask = 8'hff;
    for (int wait_cycles = 0; wait_cycles < 400 && req_ready !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
    req_write = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both resets from time 0, long enough for the slower clock
    repeat (8) @(negedge pclk);
    checking = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Tag sweep
    repeat (200) @(negedge clk);

    // APB read of STATUS
    @(negedge pclk);
    psel = 1'b1;
    paddr = 12'h000;
    @(negedge pclk);
    penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 20 && pready !== 1'b1; wait_cycles++) begin
      @(negedge pclk);
    end
    status = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;

    // Load miss with its fill, then a store to the same line
    request(1'b0, 40'h00_0000_0040);
    repeat (60) @(negedge clk);
    request(1'b1, 40'h00_0000_0048);
    repeat (60) @(negedge clk);

    $display("req_ready at cycle %0d, %0d line reads, %0d responses, STATUS %h", ready_cycle, line_reads, responses, status);
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
