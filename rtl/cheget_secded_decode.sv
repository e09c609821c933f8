// Syndrome decode and single-bit correction
module cheget_secded_decode
  import cheget_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected,
  output logic        data_error,
  output logic        check_error,
  output logic        double_error
);

  logic [63:0] flip;
  logic [3:0]  low_weight;
  logic [3:0]  high_weight;
  logic        weight_one;
  logic        weight_three;
  logic        weight_five_column;

  // flipped data bit
  always_comb begin
    for (int d = 0; d < 64; d++) begin
      flip[d] = (syndrome == SECDED_COLUMN[d]);
    end
  end

  assign corrected = data ^ flip;

  // Classify by the weights of the two nibbles rather than by ORing the 64
  // column matches, because the drain's write decision waits on this.
  assign low_weight = nibble_weight(syndrome[3:0]);
  assign high_weight = nibble_weight(syndrome[7:4]);
  assign weight_one = (low_weight[1] && high_weight[0]) || (low_weight[0] && high_weight[1]);
  assign weight_three = (low_weight[3] && high_weight[0]) || (low_weight[2] && high_weight[1])
                     || (low_weight[1] && high_weight[2]) || (low_weight[0] && high_weight[3]);

  always_comb begin
    weight_five_column = 1'b0;
    for (int d = 56; d < 64; d++) begin
      weight_five_column = weight_five_column || (syndrome == SECDED_COLUMN[d]);
    end
  end

  assign data_error = weight_three || weight_five_column;
  assign check_error = weight_one;
  assign double_error = (syndrome != 8'd0) && !data_error && !check_error;

endmodule
