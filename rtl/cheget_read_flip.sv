// Read injection: flips one bit of a macro's read data at the target row.
// Each macro remembers whether its read in the last cycle was of the target
// row, and in the cycle of its read data the target bit is inverted.
module cheget_read_flip (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          inj_read_enable,
  input  logic [1:0]    target_kind,
  input  logic [1:0]    target_way,
  input  logic [1:0]    target_bank,
  input  logic [7:0]    target_row,
  input  logic [5:0]    target_bit,

  input  logic [31:0]   data_addr,
  input  logic [15:0]   data_ce,
  input  logic [15:0]   data_we,
  input  logic [31:0]   check_addr,
  input  logic [3:0]    check_ce,
  input  logic [3:0]    check_we,
  input  logic [13:0]   tag_addr,
  input  logic [1:0]    tag_ce,
  input  logic [1:0]    tag_we,

  input  logic [1023:0] data_rdata,
  input  logic [127:0]  check_rdata,
  input  logic [127:0]  tag_rdata,
  output logic [1023:0] data_rdata_flipped,
  output logic [127:0]  check_rdata_flipped,
  output logic [127:0]  tag_rdata_flipped
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CHECK = 2'd1;
  localparam logic [1:0] KIND_TAG = 2'd2;

  logic [63:0] flip_mask;
  logic [31:0] check_flip_mask;
  logic [15:0] data_match;
  logic [3:0]  check_match;
  logic [1:0]  tag_match;
  logic [15:0] data_hit;
  logic [3:0]  check_hit;
  logic [1:0]  tag_hit;

  // A check row has 32 bits, so the top bit of the index is ignored there
  assign flip_mask = 64'd1 << target_bit;
  assign check_flip_mask = 32'd1 << target_bit[4:0];

  // Reads of the target row, per macro
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        data_match[4*w+b] = target_kind == KIND_DATA && target_way == 2'(w) && target_bank == 2'(b)
                             && data_ce[4*w+b] && !data_we[4*w+b] && data_addr[8*b +: 8] == target_row;
      end
      check_match[w] = target_kind == KIND_CHECK && target_way == 2'(w)
                        && check_ce[w] && !check_we[w] && check_addr[8*w +: 8] == target_row;
    end
    for (int t = 0; t < 2; t++) begin
      tag_match[t] = target_kind == KIND_TAG && target_way[1] == 1'(t)
                      && tag_ce[t] && !tag_we[t] && tag_addr[7*t +: 7] == target_row[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_hit <= '0;
      check_hit <= '0;
      tag_hit <= '0;
    end else begin
      data_hit <= {16{inj_read_enable}} & data_match;
      check_hit <= {4{inj_read_enable}} & check_match;
      tag_hit <= {2{inj_read_enable}} & tag_match;
    end
  end

  // Flip in the read data cycle
  always_comb begin
    for (int m = 0; m < 16; m++) begin
      data_rdata_flipped[64*m +: 64] = data_rdata[64*m +: 64] ^ (flip_mask & {64{data_hit[m]}});
    end
    for (int w = 0; w < 4; w++) begin
      check_rdata_flipped[32*w +: 32] = check_rdata[32*w +: 32] ^ (check_flip_mask & {32{check_hit[w]}});
    end
    for (int t = 0; t < 2; t++) begin
      tag_rdata_flipped[64*t +: 64] = tag_rdata[64*t +: 64] ^ (flip_mask & {64{tag_hit[t]}});
    end
  end

endmodule
