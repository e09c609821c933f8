// Lockstep compare of the main copy, delayed by two cycles, with the checker.
// The difference of the two sides is registered first, ORed in groups into a
// second register stage, and the sticky fault flop takes the OR of the groups,
// so a mismatch reaches fault_lockstep three edges after the cycle it shows in.
module cheget_compare #(
  parameter int WIDTH = 971,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             checker_rst_n,
  input  logic [WIDTH-1:0] main_signals,
  input  logic [WIDTH-1:0] checker_signals,
  input  logic             inject,
  output logic             fault_lockstep
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int PADDED = GROUPS * GROUP;

  logic [WIDTH-1:0]  main_delay_one;
  logic [WIDTH-1:0]  main_delay_two;
  logic [WIDTH-1:0]  difference_held;
  logic              inject_delay_one;
  logic              inject_delay_two;
  logic              enable;
  logic [PADDED-1:0] difference;
  logic [GROUPS-1:0] group_mismatch;

  // Main side, delayed to line up with the checker
  always_ff @(posedge clk) begin
    main_delay_one <= main_signals;
    main_delay_two <= main_delay_one;
    inject_delay_one <= inject;
    inject_delay_two <= inject_delay_one;
  end

  // Difference of the two sides, with the injected flip on bit 0 of the checker side
  always_ff @(posedge clk) begin
    difference_held <= main_delay_two ^ checker_signals ^ WIDTH'(inject_delay_two);
  end

  // Compare enable, once the checker has left reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= checker_rst_n;
    end
  end

  // Group ORs
  assign difference = PADDED'(difference_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_mismatch[g] <= enable & (|difference[g*GROUP +: GROUP]);
      end
    end
  end

  // Sticky fault
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_lockstep <= 1'b0;
    end else if (|group_mismatch) begin
      fault_lockstep <= 1'b1;
    end
  end

endmodule
