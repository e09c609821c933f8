// Tree pseudo-LRU, three bits a set
module cheget_plru (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [6:0] lookup_set,
  output logic [2:0] lookup_bits,

  input  logic       update,
  input  logic [6:0] update_set,
  input  logic [1:0] update_way
);

  logic [2:0] bits [128];

  assign lookup_bits = bits[lookup_set];

  // point away from the way used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 128; s++) begin
        bits[s] <= 3'b000;
      end
    end else if (update) begin
      bits[update_set][0] <= !update_way[1];
      if (!update_way[1]) begin
        bits[update_set][1] <= !update_way[0];
      end else begin
        bits[update_set][2] <= !update_way[0];
      end
    end
  end

endmodule
