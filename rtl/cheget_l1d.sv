// Cheget-L1D top: the main and checker copies of the cache core, the lag and
// compare that keep the checker two cycles behind, the APB bridge, read
// injection and the 22 macro wrappers. Ready, valid and fault outputs are gated
// by the synchronized clk reset, whose flops clear at once when rst_n asserts.
module cheget_l1d #(
  parameter int SB_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // Core request and response
  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_write,
  input  logic [39:0]   req_addr,
  input  logic [63:0]   req_wdata,
  input  logic [7:0]    req_mask,
  output logic          resp_valid,
  output logic [63:0]   resp_data,
  output logic          resp_replay,

  // L2
  output logic          l2_rd_valid,
  input  logic          l2_rd_ready,
  output logic [39:6]   l2_rd_addr,
  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [127:0]  l2_fill_data,
  input  logic          l2_fill_last,
  output logic          l2_evict_valid,
  input  logic          l2_evict_ready,
  output logic [39:6]   l2_evict_addr,
  output logic [127:0]  l2_evict_data,
  output logic          l2_evict_last,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Faults
  output logic          fault_corrected,
  output logic          fault_uncorrected,
  output logic          fault_lockstep,

  // Scan
  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // Resets
  logic          rst_sync_n;
  logic          preset_sync_n;

  // Register port from the bridge
  logic          reg_req;
  logic          reg_write;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;

  // Main copy outputs
  logic          main_req_ready;
  logic          main_resp_valid;
  logic [63:0]   main_resp_data;
  logic          main_resp_replay;
  logic          main_l2_rd_valid;
  logic [39:6]   main_l2_rd_addr;
  logic          main_l2_fill_ready;
  logic          main_l2_evict_valid;
  logic [39:6]   main_l2_evict_addr;
  logic [127:0]  main_l2_evict_data;
  logic          main_l2_evict_last;
  logic          main_reg_ack;
  logic [31:0]   main_reg_rdata;
  logic          main_reg_error;
  logic          main_fault_corrected;
  logic          main_fault_uncorrected;
  logic          main_inj_read_enable;
  logic [31:0]   main_inj_read_target;
  logic          main_inj_lockstep;
  logic [31:0]   main_data_addr;
  logic [255:0]  main_data_wdata;
  logic [15:0]   main_data_ce;
  logic [15:0]   main_data_we;
  logic [31:0]   main_check_addr;
  logic [127:0]  main_check_wdata;
  logic [3:0]    main_check_ce;
  logic [3:0]    main_check_we;
  logic [13:0]   main_tag_addr;
  logic [127:0]  main_tag_wdata;
  logic [1:0]    main_tag_ce;
  logic [1:0]    main_tag_we;

  // Checker copy outputs
  logic          checker_req_ready;
  logic          checker_resp_valid;
  logic [63:0]   checker_resp_data;
  logic          checker_resp_replay;
  logic          checker_l2_rd_valid;
  logic [39:6]   checker_l2_rd_addr;
  logic          checker_l2_fill_ready;
  logic          checker_l2_evict_valid;
  logic [39:6]   checker_l2_evict_addr;
  logic [127:0]  checker_l2_evict_data;
  logic          checker_l2_evict_last;
  logic          checker_reg_ack;
  logic [31:0]   checker_reg_rdata;
  logic          checker_reg_error;
  logic          checker_fault_corrected;
  logic          checker_fault_uncorrected;
  logic          checker_inj_read_enable;
  logic [31:0]   checker_inj_read_target;
  logic          checker_inj_lockstep;
  logic [31:0]   checker_data_addr;
  logic [255:0]  checker_data_wdata;
  logic [15:0]   checker_data_ce;
  logic [15:0]   checker_data_we;
  logic [31:0]   checker_check_addr;
  logic [127:0]  checker_check_wdata;
  logic [3:0]    checker_check_ce;
  logic [3:0]    checker_check_we;
  logic [13:0]   checker_tag_addr;
  logic [127:0]  checker_tag_wdata;
  logic [1:0]    checker_tag_ce;
  logic [1:0]    checker_tag_we;

  // Macro read data, before and after read injection
  logic [1023:0] raw_data_rdata;
  logic [127:0]  raw_check_rdata;
  logic [127:0]  raw_tag_rdata;
  logic [1023:0] data_rdata;
  logic [127:0]  check_rdata;
  logic [127:0]  tag_rdata;

  // Checker inputs
  logic          delayed_rst_n;
  logic          delayed_req_valid;
  logic          delayed_req_write;
  logic [39:0]   delayed_req_addr;
  logic [63:0]   delayed_req_wdata;
  logic [7:0]    delayed_req_mask;
  logic          delayed_l2_rd_ready;
  logic          delayed_l2_fill_valid;
  logic [127:0]  delayed_l2_fill_data;
  logic          delayed_l2_fill_last;
  logic          delayed_l2_evict_ready;
  logic          delayed_reg_req;
  logic          delayed_reg_write;
  logic [11:0]   delayed_reg_addr;
  logic [31:0]   delayed_reg_wdata;
  logic [1023:0] delayed_data_rdata;
  logic [127:0]  delayed_check_rdata;
  logic [127:0]  delayed_tag_rdata;

  // Compared signals
  logic [970:0]  main_signals;
  logic [970:0]  checker_signals;
  logic          lockstep_mismatch;

  // Reset synchronizers
  cheget_reset_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  cheget_reset_sync u_rst_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (preset_sync_n)
  );

  // APB bridge
  cheget_apb_bridge u_bridge (
    .pclk        (pclk),
    .preset_n    (preset_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (main_reg_ack),
    .reg_rdata   (main_reg_rdata),
    .reg_error   (main_reg_error)
  );

  // Main copy
  cheget_core #(
    .SB_DEPTH (SB_DEPTH)
  ) u_main (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (main_req_ready),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_mask          (req_mask),
    .resp_valid        (main_resp_valid),
    .resp_data         (main_resp_data),
    .resp_replay       (main_resp_replay),
    .l2_rd_valid       (main_l2_rd_valid),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (main_l2_rd_addr),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (main_l2_fill_ready),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_last      (l2_fill_last),
    .l2_evict_valid    (main_l2_evict_valid),
    .l2_evict_ready    (l2_evict_ready),
    .l2_evict_addr     (main_l2_evict_addr),
    .l2_evict_data     (main_l2_evict_data),
    .l2_evict_last     (main_l2_evict_last),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (main_reg_ack),
    .reg_rdata         (main_reg_rdata),
    .reg_error         (main_reg_error),
    .fault_corrected   (main_fault_corrected),
    .fault_uncorrected (main_fault_uncorrected),
    .inj_read_enable   (main_inj_read_enable),
    .inj_read_target   (main_inj_read_target),
    .inj_lockstep      (main_inj_lockstep),
    .data_addr         (main_data_addr),
    .data_wdata        (main_data_wdata),
    .data_ce           (main_data_ce),
    .data_we           (main_data_we),
    .data_rdata        (data_rdata),
    .check_addr        (main_check_addr),
    .check_wdata       (main_check_wdata),
    .check_ce          (main_check_ce),
    .check_we          (main_check_we),
    .check_rdata       (check_rdata),
    .tag_addr          (main_tag_addr),
    .tag_wdata         (main_tag_wdata),
    .tag_ce            (main_tag_ce),
    .tag_we            (main_tag_we),
    .tag_rdata         (tag_rdata)
  );

  // Read injection, ahead of the split between the copies
  cheget_read_flip u_read_flip (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .inj_read_enable     (main_inj_read_enable),
    .target_kind         (main_inj_read_target[1:0]),
    .target_way          (main_inj_read_target[3:2]),
    .target_bank         (main_inj_read_target[5:4]),
    .target_row          (main_inj_read_target[13:6]),
    .target_bit          (main_inj_read_target[21:16]),
    .data_addr           (main_data_addr),
    .data_ce             (main_data_ce),
    .data_we             (main_data_we),
    .check_addr          (main_check_addr),
    .check_ce            (main_check_ce),
    .check_we            (main_check_we),
    .tag_addr            (main_tag_addr),
    .tag_ce              (main_tag_ce),
    .tag_we              (main_tag_we),
    .data_rdata          (raw_data_rdata),
    .check_rdata         (raw_check_rdata),
    .tag_rdata           (raw_tag_rdata),
    .data_rdata_flipped  (data_rdata),
    .check_rdata_flipped (check_rdata),
    .tag_rdata_flipped   (tag_rdata)
  );

  // Checker inputs, two cycles late
  cheget_lag u_lag (
    .clk                    (clk),
    .scan_en                (scan_en),
    .rst_n                  (rst_sync_n),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_mask               (req_mask),
    .l2_rd_ready            (l2_rd_ready),
    .l2_fill_valid          (l2_fill_valid),
    .l2_fill_data           (l2_fill_data),
    .l2_fill_last           (l2_fill_last),
    .l2_evict_ready         (l2_evict_ready),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .data_rdata             (data_rdata),
    .check_rdata            (check_rdata),
    .tag_rdata              (tag_rdata),
    .data_ce                (main_data_ce),
    .check_ce               (main_check_ce),
    .tag_ce                 (main_tag_ce),
    .delayed_rst_n          (delayed_rst_n),
    .delayed_req_valid      (delayed_req_valid),
    .delayed_req_write      (delayed_req_write),
    .delayed_req_addr       (delayed_req_addr),
    .delayed_req_wdata      (delayed_req_wdata),
    .delayed_req_mask       (delayed_req_mask),
    .delayed_l2_rd_ready    (delayed_l2_rd_ready),
    .delayed_l2_fill_valid  (delayed_l2_fill_valid),
    .delayed_l2_fill_data   (delayed_l2_fill_data),
    .delayed_l2_fill_last   (delayed_l2_fill_last),
    .delayed_l2_evict_ready (delayed_l2_evict_ready),
    .delayed_reg_req        (delayed_reg_req),
    .delayed_reg_write      (delayed_reg_write),
    .delayed_reg_addr       (delayed_reg_addr),
    .delayed_reg_wdata      (delayed_reg_wdata),
    .delayed_data_rdata     (delayed_data_rdata),
    .delayed_check_rdata    (delayed_check_rdata),
    .delayed_tag_rdata      (delayed_tag_rdata)
  );

  // Checker copy
  cheget_core #(
    .SB_DEPTH (SB_DEPTH)
  ) u_checker (
    .clk               (clk),
    .rst_n             (delayed_rst_n),
    .scan_en           (scan_en),
    .req_valid         (delayed_req_valid),
    .req_ready         (checker_req_ready),
    .req_write         (delayed_req_write),
    .req_addr          (delayed_req_addr),
    .req_wdata         (delayed_req_wdata),
    .req_mask          (delayed_req_mask),
    .resp_valid        (checker_resp_valid),
    .resp_data         (checker_resp_data),
    .resp_replay       (checker_resp_replay),
    .l2_rd_valid       (checker_l2_rd_valid),
    .l2_rd_ready       (delayed_l2_rd_ready),
    .l2_rd_addr        (checker_l2_rd_addr),
    .l2_fill_valid     (delayed_l2_fill_valid),
    .l2_fill_ready     (checker_l2_fill_ready),
    .l2_fill_data      (delayed_l2_fill_data),
    .l2_fill_last      (delayed_l2_fill_last),
    .l2_evict_valid    (checker_l2_evict_valid),
    .l2_evict_ready    (delayed_l2_evict_ready),
    .l2_evict_addr     (checker_l2_evict_addr),
    .l2_evict_data     (checker_l2_evict_data),
    .l2_evict_last     (checker_l2_evict_last),
    .reg_req           (delayed_reg_req),
    .reg_write         (delayed_reg_write),
    .reg_addr          (delayed_reg_addr),
    .reg_wdata         (delayed_reg_wdata),
    .reg_ack           (checker_reg_ack),
    .reg_rdata         (checker_reg_rdata),
    .reg_error         (checker_reg_error),
    .fault_corrected   (checker_fault_corrected),
    .fault_uncorrected (checker_fault_uncorrected),
    .inj_read_enable   (checker_inj_read_enable),
    .inj_read_target   (checker_inj_read_target),
    .inj_lockstep      (checker_inj_lockstep),
    .data_addr         (checker_data_addr),
    .data_wdata        (checker_data_wdata),
    .data_ce           (checker_data_ce),
    .data_we           (checker_data_we),
    .data_rdata        (delayed_data_rdata),
    .check_addr        (checker_check_addr),
    .check_wdata       (checker_check_wdata),
    .check_ce          (checker_check_ce),
    .check_we          (checker_check_we),
    .check_rdata       (delayed_check_rdata),
    .tag_addr          (checker_tag_addr),
    .tag_wdata         (checker_tag_wdata),
    .tag_ce            (checker_tag_ce),
    .tag_we            (checker_tag_we),
    .tag_rdata         (delayed_tag_rdata)
  );

  // Lockstep compare: block outputs, then macro-facing signals
  assign main_signals = {
    main_req_ready, main_resp_valid, main_resp_data, main_resp_replay,
    main_l2_rd_valid, main_l2_rd_addr, main_l2_fill_ready,
    main_l2_evict_valid, main_l2_evict_addr, main_l2_evict_data, main_l2_evict_last,
    main_reg_ack, main_reg_rdata, main_reg_error,
    main_fault_corrected, main_fault_uncorrected,
    main_inj_read_enable, main_inj_read_target, main_inj_lockstep,
    main_data_addr, main_data_wdata, main_data_ce, main_data_we,
    main_check_addr, main_check_wdata, main_check_ce, main_check_we,
    main_tag_addr, main_tag_wdata, main_tag_ce, main_tag_we
  };

  assign checker_signals = {
    checker_req_ready, checker_resp_valid, checker_resp_data, checker_resp_replay,
    checker_l2_rd_valid, checker_l2_rd_addr, checker_l2_fill_ready,
    checker_l2_evict_valid, checker_l2_evict_addr, checker_l2_evict_data, checker_l2_evict_last,
    checker_reg_ack, checker_reg_rdata, checker_reg_error,
    checker_fault_corrected, checker_fault_uncorrected,
    checker_inj_read_enable, checker_inj_read_target, checker_inj_lockstep,
    checker_data_addr, checker_data_wdata, checker_data_ce, checker_data_we,
    checker_check_addr, checker_check_wdata, checker_check_ce, checker_check_we,
    checker_tag_addr, checker_tag_wdata, checker_tag_ce, checker_tag_we
  };

  cheget_compare #(
    .WIDTH (971),
    .GROUP (32)
  ) u_compare (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .checker_rst_n   (delayed_rst_n),
    .main_signals    (main_signals),
    .checker_signals (checker_signals),
    .inject          (main_inj_lockstep),
    .fault_lockstep  (lockstep_mismatch)
  );

  // Macros, driven by the main copy
  cheget_sram_data u_data_w0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[0]),
    .we      (main_data_we[0]),
    .addr    (main_data_addr[7:0]),
    .wdata   (main_data_wdata[63:0]),
    .rdata   (raw_data_rdata[63:0])
  );

  cheget_sram_data u_data_w0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[1]),
    .we      (main_data_we[1]),
    .addr    (main_data_addr[15:8]),
    .wdata   (main_data_wdata[127:64]),
    .rdata   (raw_data_rdata[127:64])
  );

  cheget_sram_data u_data_w0_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[2]),
    .we      (main_data_we[2]),
    .addr    (main_data_addr[23:16]),
    .wdata   (main_data_wdata[191:128]),
    .rdata   (raw_data_rdata[191:128])
  );

  cheget_sram_data u_data_w0_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[3]),
    .we      (main_data_we[3]),
    .addr    (main_data_addr[31:24]),
    .wdata   (main_data_wdata[255:192]),
    .rdata   (raw_data_rdata[255:192])
  );

  cheget_sram_data u_data_w1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[4]),
    .we      (main_data_we[4]),
    .addr    (main_data_addr[7:0]),
    .wdata   (main_data_wdata[63:0]),
    .rdata   (raw_data_rdata[319:256])
  );

  cheget_sram_data u_data_w1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[5]),
    .we      (main_data_we[5]),
    .addr    (main_data_addr[15:8]),
    .wdata   (main_data_wdata[127:64]),
    .rdata   (raw_data_rdata[383:320])
  );

  cheget_sram_data u_data_w1_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[6]),
    .we      (main_data_we[6]),
    .addr    (main_data_addr[23:16]),
    .wdata   (main_data_wdata[191:128]),
    .rdata   (raw_data_rdata[447:384])
  );

  cheget_sram_data u_data_w1_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[7]),
    .we      (main_data_we[7]),
    .addr    (main_data_addr[31:24]),
    .wdata   (main_data_wdata[255:192]),
    .rdata   (raw_data_rdata[511:448])
  );

  cheget_sram_data u_data_w2_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[8]),
    .we      (main_data_we[8]),
    .addr    (main_data_addr[7:0]),
    .wdata   (main_data_wdata[63:0]),
    .rdata   (raw_data_rdata[575:512])
  );

  cheget_sram_data u_data_w2_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[9]),
    .we      (main_data_we[9]),
    .addr    (main_data_addr[15:8]),
    .wdata   (main_data_wdata[127:64]),
    .rdata   (raw_data_rdata[639:576])
  );

  cheget_sram_data u_data_w2_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[10]),
    .we      (main_data_we[10]),
    .addr    (main_data_addr[23:16]),
    .wdata   (main_data_wdata[191:128]),
    .rdata   (raw_data_rdata[703:640])
  );

  cheget_sram_data u_data_w2_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[11]),
    .we      (main_data_we[11]),
    .addr    (main_data_addr[31:24]),
    .wdata   (main_data_wdata[255:192]),
    .rdata   (raw_data_rdata[767:704])
  );

  cheget_sram_data u_data_w3_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[12]),
    .we      (main_data_we[12]),
    .addr    (main_data_addr[7:0]),
    .wdata   (main_data_wdata[63:0]),
    .rdata   (raw_data_rdata[831:768])
  );

  cheget_sram_data u_data_w3_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[13]),
    .we      (main_data_we[13]),
    .addr    (main_data_addr[15:8]),
    .wdata   (main_data_wdata[127:64]),
    .rdata   (raw_data_rdata[895:832])
  );

  cheget_sram_data u_data_w3_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[14]),
    .we      (main_data_we[14]),
    .addr    (main_data_addr[23:16]),
    .wdata   (main_data_wdata[191:128]),
    .rdata   (raw_data_rdata[959:896])
  );

  cheget_sram_data u_data_w3_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_data_ce[15]),
    .we      (main_data_we[15]),
    .addr    (main_data_addr[31:24]),
    .wdata   (main_data_wdata[255:192]),
    .rdata   (raw_data_rdata[1023:960])
  );

  cheget_sram_check u_check_w0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_check_ce[0]),
    .we      (main_check_we[0]),
    .addr    (main_check_addr[7:0]),
    .wdata   (main_check_wdata[31:0]),
    .rdata   (raw_check_rdata[31:0])
  );

  cheget_sram_check u_check_w1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_check_ce[1]),
    .we      (main_check_we[1]),
    .addr    (main_check_addr[15:8]),
    .wdata   (main_check_wdata[63:32]),
    .rdata   (raw_check_rdata[63:32])
  );

  cheget_sram_check u_check_w2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_check_ce[2]),
    .we      (main_check_we[2]),
    .addr    (main_check_addr[23:16]),
    .wdata   (main_check_wdata[95:64]),
    .rdata   (raw_check_rdata[95:64])
  );

  cheget_sram_check u_check_w3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_check_ce[3]),
    .we      (main_check_we[3]),
    .addr    (main_check_addr[31:24]),
    .wdata   (main_check_wdata[127:96]),
    .rdata   (raw_check_rdata[127:96])
  );

  cheget_sram_tag u_tag_w01 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_tag_ce[0]),
    .we      (main_tag_we[0]),
    .addr    (main_tag_addr[6:0]),
    .wdata   (main_tag_wdata[63:0]),
    .rdata   (raw_tag_rdata[63:0])
  );

  cheget_sram_tag u_tag_w23 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (main_tag_ce[1]),
    .we      (main_tag_we[1]),
    .addr    (main_tag_addr[13:7]),
    .wdata   (main_tag_wdata[127:64]),
    .rdata   (raw_tag_rdata[127:64])
  );

  // Block outputs, with ready, valid and faults low as soon as rst_n asserts
  assign req_ready = main_req_ready & rst_sync_n;
  assign resp_valid = main_resp_valid & rst_sync_n;
  assign resp_data = main_resp_data;
  assign resp_replay = main_resp_replay & rst_sync_n;
  assign l2_rd_valid = main_l2_rd_valid & rst_sync_n;
  assign l2_rd_addr = main_l2_rd_addr;
  assign l2_fill_ready = main_l2_fill_ready & rst_sync_n;
  assign l2_evict_valid = main_l2_evict_valid & rst_sync_n;
  assign l2_evict_addr = main_l2_evict_addr;
  assign l2_evict_data = main_l2_evict_data;
  assign l2_evict_last = main_l2_evict_last;
  assign fault_corrected = main_fault_corrected & rst_sync_n;
  assign fault_uncorrected = main_fault_uncorrected & rst_sync_n;
  assign fault_lockstep = lockstep_mismatch & rst_sync_n;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
