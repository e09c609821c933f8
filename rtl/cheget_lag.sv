// Every input of the checker copy, delayed by exactly two clk cycles. A macro's
// read data is valid only in the cycle after the macro was enabled, so each
// macro's slice of the first stage loads only at the end of such a cycle, and
// of the second stage one cycle later. Wherever an ungated delay line would hold
// valid read data, both stages hold the same value.
module cheget_lag (
  input  logic            clk,
  input  logic            scan_en,

  input  logic            rst_n,
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [39:0]     req_addr,
  input  logic [63:0]     req_wdata,
  input  logic [7:0]      req_mask,
  input  logic            l2_rd_ready,
  input  logic            l2_fill_valid,
  input  logic [127:0]    l2_fill_data,
  input  logic            l2_fill_last,
  input  logic            l2_evict_ready,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  input  logic [1023:0]   data_rdata,
  input  logic [127:0]    check_rdata,
  input  logic [127:0]    tag_rdata,
  input  logic [15:0]     data_ce,
  input  logic [3:0]      check_ce,
  input  logic [1:0]      tag_ce,

  output logic            delayed_rst_n,
  output logic            delayed_req_valid,
  output logic            delayed_req_write,
  output logic [39:0]     delayed_req_addr,
  output logic [63:0]     delayed_req_wdata,
  output logic [7:0]      delayed_req_mask,
  output logic            delayed_l2_rd_ready,
  output logic            delayed_l2_fill_valid,
  output logic [127:0]    delayed_l2_fill_data,
  output logic            delayed_l2_fill_last,
  output logic            delayed_l2_evict_ready,
  output logic            delayed_reg_req,
  output logic            delayed_reg_write,
  output logic [11:0]     delayed_reg_addr,
  output logic [31:0]     delayed_reg_wdata,
  output logic [1023:0]   delayed_data_rdata,
  output logic [127:0]    delayed_check_rdata,
  output logic [127:0]    delayed_tag_rdata
);

  localparam int PORT_WIDTH = 1 + 114 + 132 + 46;
  localparam int MACROS = 22;

  logic [PORT_WIDTH-1:0] port_taps;
  logic [PORT_WIDTH-1:0] port_one;
  logic [PORT_WIDTH-1:0] port_two;

  assign port_taps = {
    rst_n,
    req_valid, req_write, req_addr, req_wdata, req_mask,
    l2_rd_ready, l2_fill_valid, l2_fill_data, l2_fill_last, l2_evict_ready,
    reg_req, reg_write, reg_addr, reg_wdata
  };

  // Port inputs: plain delay line, no reset, since the reset itself travels down it
  always_ff @(posedge clk) begin
    port_one <= port_taps;
    port_two <= port_one;
  end

  assign {
    delayed_rst_n,
    delayed_req_valid, delayed_req_write, delayed_req_addr, delayed_req_wdata, delayed_req_mask,
    delayed_l2_rd_ready, delayed_l2_fill_valid, delayed_l2_fill_data, delayed_l2_fill_last,
    delayed_l2_evict_ready,
    delayed_reg_req, delayed_reg_write, delayed_reg_addr, delayed_reg_wdata
  } = port_two;

  // Loads of each macro's slices: data macros 0 to 15, check 16 to 19, tags 20 and 21
  logic [MACROS-1:0] load_one;
  logic [MACROS-1:0] load_two;

  always_ff @(posedge clk) begin
    load_one <= {tag_ce, check_ce, data_ce};
    load_two <= load_one;
  end

  // Read data slices
  for (genvar m = 0; m < 16; m++) begin : g_data
    logic        clk_one;
    logic        clk_two;
    logic [63:0] stage_one;
    logic [63:0] stage_two;

    cheget_clock_gate u_gate_one (
      .clk         (clk),
      .enable      (load_one[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_one)
    );

    cheget_clock_gate u_gate_two (
      .clk         (clk),
      .enable      (load_two[m]),
      .test_enable (scan_en),
      .gated_clk   (clk_two)
    );

    always_ff @(posedge clk_one) begin
      stage_one <= data_rdata[64*m +: 64];
    end

    always_ff @(posedge clk_two) begin
      stage_two <= stage_one;
    end

    assign delayed_data_rdata[64*m +: 64] = stage_two;
  end

  for (genvar w = 0; w < 4; w++) begin : g_check
    logic        clk_one;
    logic        clk_two;
    logic [31:0] stage_one;
    logic [31:0] stage_two;

    cheget_clock_gate u_gate_one (
      .clk         (clk),
      .enable      (load_one[16 + w]),
      .test_enable (scan_en),
      .gated_clk   (clk_one)
    );

    cheget_clock_gate u_gate_two (
      .clk         (clk),
      .enable      (load_two[16 + w]),
      .test_enable (scan_en),
      .gated_clk   (clk_two)
    );

    always_ff @(posedge clk_one) begin
      stage_one <= check_rdata[32*w +: 32];
    end

    always_ff @(posedge clk_two) begin
      stage_two <= stage_one;
    end

    assign delayed_check_rdata[32*w +: 32] = stage_two;
  end

  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic        clk_one;
    logic        clk_two;
    logic [63:0] stage_one;
    logic [63:0] stage_two;

    cheget_clock_gate u_gate_one (
      .clk         (clk),
      .enable      (load_one[20 + t]),
      .test_enable (scan_en),
      .gated_clk   (clk_one)
    );

    cheget_clock_gate u_gate_two (
      .clk         (clk),
      .enable      (load_two[20 + t]),
      .test_enable (scan_en),
      .gated_clk   (clk_two)
    );

    always_ff @(posedge clk_one) begin
      stage_one <= tag_rdata[64*t +: 64];
    end

    always_ff @(posedge clk_two) begin
      stage_two <= stage_one;
    end

    assign delayed_tag_rdata[64*t +: 64] = stage_two;
  end

endmodule
