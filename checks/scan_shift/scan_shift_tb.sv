`timescale 1ns/1ps
// Scan shift through all 17 chains of the stitched netlist at once
module scan_shift_tb;

  import scan_chains::*;

  localparam int CYCLES = LONGEST + 64;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_write = 1'b0;
  logic [39:0]   req_addr = '0;
  logic [63:0]   req_wdata = '0;
  logic [7:0]    req_mask = '0;
  logic          l2_rd_ready = 1'b0;
  logic          l2_fill_valid = 1'b0;
  logic [127:0]  l2_fill_data = '0;
  logic          l2_fill_last = 1'b0;
  logic          l2_evict_ready = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          scan_en = 1'b1;
  logic [16:0]   scan_in = '0;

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
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          fault_corrected;
  logic          fault_uncorrected;
  logic          fault_lockstep;
  logic [16:0]   scan_out;

  bit            pattern [CHAINS][CYCLES];
  logic [31:0]   state;
  int            compared [CHAINS];
  int            mismatches [CHAINS];
  int            broken;

  cheget_l1d dut (.*);

  // Both clocks at the 10 ns shift period, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      // xorshift32, a different start for each chain
      state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0101_0101);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Both resets pulse once so that their synchronizers are known, then stay
    // released. Nothing on the scan path depends on them.
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);

    // Drive bit n before edge n+1. A chain of L flops shows it at the
    // negedge L cycles later, complemented when an odd number of its flops
    // has only QN.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d",
               chain, LENGTH[chain], INVERTED[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < 64) begin
        broken++;
      end
    end
    if (broken == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", broken, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
