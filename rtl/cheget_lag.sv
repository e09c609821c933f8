// Every input of the checker copy, delayed by exactly two clk cycles
module cheget_lag (
  input  logic            clk,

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

  localparam int WIDTH = 1 + 114 + 132 + 46 + 1280;

  logic [WIDTH-1:0] taps;
  logic [WIDTH-1:0] stage_one;
  logic [WIDTH-1:0] stage_two;

  assign taps = {
    rst_n,
    req_valid, req_write, req_addr, req_wdata, req_mask,
    l2_rd_ready, l2_fill_valid, l2_fill_data, l2_fill_last, l2_evict_ready,
    reg_req, reg_write, reg_addr, reg_wdata,
    data_rdata, check_rdata, tag_rdata
  };

  // Plain delay line, no reset: the reset itself travels down it
  always_ff @(posedge clk) begin
    stage_one <= taps;
    stage_two <= stage_one;
  end

  assign {
    delayed_rst_n,
    delayed_req_valid, delayed_req_write, delayed_req_addr, delayed_req_wdata, delayed_req_mask,
    delayed_l2_rd_ready, delayed_l2_fill_valid, delayed_l2_fill_data, delayed_l2_fill_last,
    delayed_l2_evict_ready,
    delayed_reg_req, delayed_reg_write, delayed_reg_addr, delayed_reg_wdata,
    delayed_data_rdata, delayed_check_rdata, delayed_tag_rdata
  } = stage_two;

endmodule
