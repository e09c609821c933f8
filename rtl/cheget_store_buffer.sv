// Merging store buffer with forwarding and read-modify-write drains
//
// Each entry holds one word (address [39:3]), its way, data and byte mask.
// Lookups compare their word with the entries in R and forward from the
// registered match in D, and a store retires into the entry that D chose for
// it. One entry drains at a time. It stops taking merges when its drain is
// granted and stays visible to forwarding for two cycles after the drain's
// write, so that every lookup that read the array before that write finds it.
// The next drain may read in the second of those cycles.
module cheget_store_buffer #(
  parameter int SB_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // forwarding and room: word compare in R, the rest in D
  input  logic [39:3]         lookup_addr,
  input  logic [12:6]         query_set,
  output logic [63:0]         forward_data,
  output logic [7:0]          forward_mask,
  output logic [SB_DEPTH-1:0] open_match,
  output logic [SB_DEPTH-1:0] free,
  output logic [SB_DEPTH-1:0] draining,
  output logic [3:0]          named_ways,

  // retire, C stage
  input  logic                retire,
  input  logic [SB_DEPTH-1:0] retire_target,
  input  logic                retire_alloc,
  input  logic [39:3]         retire_addr,
  input  logic [1:0]          retire_way,
  input  logic [63:0]         retire_data,
  input  logic [7:0]          retire_mask,

  // drain choice
  input  logic                victim_mode,
  input  logic [6:0]          victim_set,
  input  logic [1:0]          victim_way,
  output logic                victim_pending,
  output logic                candidate_valid,
  output logic [1:0]          candidate_way,
  output logic [12:3]         candidate_addr,
  output logic                candidate_matched,

  // drain in progress
  input  logic                drain_grant,
  output logic                drain_active,
  output logic                drain_busy,
  output logic                drain_unwritten,
  output logic [39:3]         drain_addr,
  output logic [63:0]         drain_data,
  output logic [7:0]          drain_mask
);

  import cheget_pkg::*;

  localparam int INDEX_BITS = (SB_DEPTH > 8) ? 4 : ((SB_DEPTH > 4) ? 3 : 2);

  logic [SB_DEPTH-1:0] entry_valid;
  logic [39:3]         entry_addr [SB_DEPTH];
  logic [1:0]          entry_way  [SB_DEPTH];
  logic [63:0]         entry_data [SB_DEPTH];
  logic [7:0]          entry_mask [SB_DEPTH];

  logic [SB_DEPTH-1:0] lookup_match;
  logic [SB_DEPTH-1:0] match;
  logic [63:0]         open_data;
  logic [7:0]          open_mask;
  logic [63:0]         old_data;
  logic [7:0]          old_mask;

  logic                next_found;
  logic [INDEX_BITS-1:0] next_index;
  logic                next_victim_pending;
  logic [INDEX_BITS-1:0] candidate_index;

  logic [INDEX_BITS-1:0] drain_index;
  logic [2:0]          drain_count;

  // Word match in R. A store that retires at the same edge into a new entry
  // of the word joins the match.
  always_comb begin
    for (int i = 0; i < SB_DEPTH; i++) begin
      lookup_match[i] = entry_valid[i] && (entry_addr[i] == lookup_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (retire && retire_addr == lookup_addr) begin
      match <= lookup_match | retire_target;
    end else begin
      match <= lookup_match;
    end
  end

  assign open_match = match & entry_valid & ~draining;
  assign free = ~entry_valid;

  // forwarding, the open entry over the draining one
  always_comb begin
    open_data = '0;
    open_mask = '0;
    old_data = '0;
    old_mask = '0;
    for (int i = 0; i < SB_DEPTH; i++) begin
      if (open_match[i]) begin
        open_data = open_data | entry_data[i];
        open_mask = open_mask | entry_mask[i];
      end
      if (match[i] && entry_valid[i] && draining[i]) begin
        old_data = old_data | entry_data[i];
        old_mask = old_mask | entry_mask[i];
      end
    end
    forward_mask = open_mask | old_mask;
    forward_data = (open_data & lanes(open_mask)) | (old_data & lanes(old_mask & ~open_mask));
  end

  // ways of the queried set named by an entry
  always_comb begin
    named_ways = '0;
    for (int i = 0; i < SB_DEPTH; i++) begin
      if (entry_valid[i] && entry_addr[i][12:6] == query_set) begin
        named_ways[entry_way[i]] = 1'b1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < SB_DEPTH; i++) begin
        if (retire && retire_target[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (drain_count == 3'd4 && drain_index == INDEX_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // entry contents, clocked only when a store retires into them
  for (genvar i = 0; i < SB_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [39:3] addr;
    logic [1:0]  way;
    logic [63:0] data;
    logic [7:0]  mask;

    cheget_clock_gate u_gate (
      .clk         (clk),
      .enable      (retire && retire_target[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Bytes outside the mask are never read, so a new entry takes the
    // store's data whole.
    always_ff @(posedge entry_clk) begin
      if (retire_alloc) begin
        addr <= retire_addr;
        way <= retire_way;
        data <= retire_data;
        mask <= retire_mask;
      end else begin
        data <= (data & ~lanes(retire_mask)) | (retire_data & lanes(retire_mask));
        mask <= mask | retire_mask;
      end
    end

    assign entry_addr[i] = addr;
    assign entry_way[i] = way;
    assign entry_data[i] = data;
    assign entry_mask[i] = mask;
  end

  // drain candidate, the lowest open entry
  always_comb begin
    next_found = 1'b0;
    next_index = '0;
    next_victim_pending = 1'b0;
    for (int i = 0; i < SB_DEPTH; i++) begin
      if (entry_valid[i] && entry_addr[i][12:6] == victim_set && entry_way[i] == victim_way) begin
        next_victim_pending = 1'b1;
      end
      if (!next_found && entry_valid[i] && !draining[i]) begin
        if (!victim_mode || (entry_addr[i][12:6] == victim_set && entry_way[i] == victim_way)) begin
          next_found = 1'b1;
          next_index = INDEX_BITS'(i);
        end
      end
    end
  end

  // Register the candidate so that no compare sits on the macro address path.
  // An entry stays open until its own grant, so a candidate one cycle old is
  // still good.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      victim_pending <= 1'b0;
    end else begin
      candidate_valid <= next_found && !(drain_grant && next_index == candidate_index);
      victim_pending <= next_victim_pending;
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= next_index;
    candidate_way <= entry_way[next_index];
    candidate_addr <= entry_addr[next_index][12:3];
  end

  // the store in D names the candidate and may still merge into it
  assign candidate_matched = match[candidate_index];

  // Drain in progress. The count is 1 in the drain's R cycle, 2 in its write
  // cycle, and 3 and 4 while the entry is held. The next drain may be granted
  // at 4, because the held entry is freed at that same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= '0;
      drain_count <= '0;
      drain_index <= '0;
    end else begin
      if (drain_count == 3'd4) begin
        draining[drain_index] <= 1'b0;
      end
      if (drain_grant) begin
        draining[candidate_index] <= 1'b1;
        drain_index <= candidate_index;
        drain_count <= 3'd1;
      end else if (drain_count == 3'd4) begin
        drain_count <= 3'd0;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  assign drain_active = (drain_count != 3'd0);
  assign drain_busy = drain_active && (drain_count != 3'd4);
  assign drain_unwritten = (drain_count == 3'd1);

  // The draining flags are one-hot and select the entry without a decoder.
  always_comb begin
    drain_addr = '0;
    drain_data = '0;
    drain_mask = '0;
    for (int i = 0; i < SB_DEPTH; i++) begin
      if (draining[i]) begin
        drain_addr = drain_addr | entry_addr[i];
        drain_data = drain_data | entry_data[i];
        drain_mask = drain_mask | entry_mask[i];
      end
    end
  end

endmodule
