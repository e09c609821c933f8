// Replay buffer of the requests in flight
//
// Every accepted request is written here and stays until it retires. At most
// four requests are in flight (Q, R, D and C), because req_ready falls in the
// cycle in which a cancel is decided. A cancel rewinds the issue pointer to the
// cancelled request, and the cache then reissues the entries up to the write
// pointer in their original order.
module cheget_core_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // accepted request
  input  logic        accept,
  input  logic        req_write,
  input  logic [39:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0]  req_mask,
  output logic [2:0]  write_ptr,

  // reissue
  input  logic        rewind,
  input  logic [2:0]  rewind_ptr,
  input  logic        take,
  output logic        pending,
  output logic [2:0]  issue_ptr,
  output logic        issue_write,
  output logic [39:0] issue_addr,
  output logic [7:0]  issue_mask,

  // store data of the request in D
  input  logic [1:0]  data_ptr,
  output logic [63:0] data_wdata
);

  logic        entry_write [4];
  logic [39:0] entry_addr  [4];
  logic [63:0] entry_wdata [4];
  logic [7:0]  entry_mask  [4];

  // entries, clocked only when written
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic        write;
    logic [39:0] addr;
    logic [63:0] wdata;
    logic [7:0]  mask;

    cheget_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_ptr[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      write <= req_write;
      addr <= req_addr;
      wdata <= req_wdata;
      mask <= req_mask;
    end

    assign entry_write[i] = write;
    assign entry_addr[i] = addr;
    assign entry_wdata[i] = wdata;
    assign entry_mask[i] = mask;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      issue_ptr <= '0;
    end else begin
      if (accept) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (rewind) begin
        issue_ptr <= rewind_ptr;
      end else if (accept || take) begin
        issue_ptr <= issue_ptr + 3'd1;
      end
    end
  end

  assign pending = (issue_ptr != write_ptr);
  assign issue_write = entry_write[issue_ptr[1:0]];
  assign issue_addr = entry_addr[issue_ptr[1:0]];
  assign issue_mask = entry_mask[issue_ptr[1:0]];
  assign data_wdata = entry_wdata[data_ptr];

endmodule
