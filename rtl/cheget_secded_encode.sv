// Check byte of a 64-bit word
module cheget_secded_encode
  import cheget_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    check = '0;
    for (int i = 0; i < 8; i++) begin
      for (int d = 0; d < 64; d++) begin
        if (SECDED_COLUMN[d][i]) begin
          check[i] = check[i] ^ data[d];
        end
      end
    end
  end

endmodule
