// Shared constants, types and helpers of the cache core
package cheget_pkg;

  // Hsiao (72,64) columns of data bits 0 to 63
  localparam logic [7:0] SECDED_COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  // Operation held by a pipeline stage
  typedef enum logic [2:0] {
    OP_NONE,
    OP_LOOKUP,
    OP_DRAIN,
    OP_WRITEBACK,
    OP_TAG_INFO,
    OP_TAG_CLEAR,
    OP_TAG_FILL,
    OP_EVICT
  } op_kind_t;

  // Why the request in C was cancelled
  typedef enum logic [1:0] {
    CANCEL_PARITY,
    CANCEL_MISS,
    CANCEL_ECC,
    CANCEL_ROOM
  } cancel_reason_t;

  // Writes to the macros in one cycle, zero where not written. A write that
  // its checks cancel late keeps its enable and address, as a harmless read.
  typedef struct packed {
    logic [15:0]  data_ce;
    logic [15:0]  data_we;
    logic [31:0]  data_addr;
    logic [255:0] data_wdata;
    logic [3:0]   check_ce;
    logic [3:0]   check_we;
    logic [31:0]  check_addr;
    logic [127:0] check_wdata;
    logic [1:0]   tag_ce;
    logic [1:0]   tag_we;
    logic [13:0]  tag_addr;
    logic [127:0] tag_wdata;
  } macro_write_t;

  // Errors found in one cycle by one unit
  typedef struct packed {
    logic [2:0]  corrected;
    logic [2:0]  uncorrected;
    logic        info_uncorrected;
    logic        info_tag;
    logic [1:0]  info_way;
    logic [7:0]  info_syndrome;
    logic [39:0] info_addr;
  } error_event_t;

  // Read-modify-write operations, whose write follows two cycles after the read
  function automatic logic is_rmw(input op_kind_t kind);
    return (kind == OP_DRAIN) || (kind == OP_WRITEBACK) || (kind == OP_TAG_CLEAR) || (kind == OP_TAG_FILL);
  endfunction

  // Tag half with valid and dirty twice and even parity
  function automatic logic [31:0] tag_half(input logic [26:0] tag, input logic valid, input logic dirty);
    logic [30:0] body;
    body = {dirty, dirty, valid, valid, tag};
    return {^body, body};
  endfunction

  // Number of set bits in a nibble, one-hot, zero for four
  function automatic logic [3:0] nibble_weight(input logic [3:0] nibble);
    logic [2:0] count;
    count = {2'b00, nibble[0]} + {2'b00, nibble[1]} + {2'b00, nibble[2]} + {2'b00, nibble[3]};
    return 4'b0001 << count;
  endfunction

  // Byte lanes to bit mask
  function automatic logic [63:0] lanes(input logic [7:0] mask);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

endpackage
