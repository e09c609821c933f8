// APB master for the testbench
module cheget_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int access_limit = 8;
  int longest_access = 0;
  int access_histogram [16];

  // A presetn that cuts a handshake lets the next transfer take longer
  bit handshake_cut = 0;

  // Edges since the last transfer ended, with presetn high and no select;
  // a transfer after four of them is lone and ends in its fifth cycle
  int idle_edges = 0;
  int lone_checked = 0;

  always @(posedge pclk) begin
    if (!presetn || psel) idle_edges = 0;
    else idle_edges++;
  end
  real hold_ns = 0.5;
  int errors = 0;
  int transfers = 0;
  bit busy = 0;

  initial begin
    void'($value$plusargs("apb_access_limit=%d", access_limit));
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %0t APB: %s", $time, reason);
    $error("APB master check failed");
  endfunction

  // While in reset the master scrambles its bus, as a master being reset may
  always @(posedge pclk) begin
    if (!presetn) begin
      #(hold_ns);
      psel = 0;
      penable = 0;
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
  end

  // Slave outputs outside a completing transfer
  logic pready_q = 0;
  bit started = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (started && (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== '0))
        fail("apb_pready, apb_pslverr or apb_prdata not zero while presetn is low");
    end else begin
      started = 1;
      if (pready !== 1'b0 && pready !== 1'b1) fail("apb_pready is unknown");
      if (pready && !(psel && penable)) fail("apb_pready high outside an access phase");
      if (pready && pready_q) fail("apb_pready high for two cycles");
      if (!(pready && !pwrite) && prdata !== '0) fail("apb_prdata not zero outside a read's completion");
      if (!pready && pslverr !== 1'b0) fail("apb_pslverr high without apb_pready");
    end
    pready_q <= presetn && pready;
  end

  // One transfer. The setup phase starts at the next pclk edge, so a call
  // made just after presetn rises uses the first cycle out of reset. Bus
  // changes come a little after the edge, as from a real master.
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                          output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    int limit;
    bit lone;
    #(0.01);
    lone = idle_edges >= 4 && !handshake_cut;
    busy = 1;
    aborted = 0;
    rdata = '0;
    error = 0;
    if (!presetn) begin
      aborted = 1;
      busy = 0;
      return;
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      busy = 0;
      return;
    end
    #(hold_ns);
    penable = 1;
    waited = 0;
    limit = handshake_cut ? 12 : access_limit;
    handshake_cut = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        handshake_cut = 1;
        break;
      end
      if (pready) begin
        if (lone && waited + 1 != 5) fail($sformatf("lone transfer at %h ended in cycle %0d of its access phase, not 5", addr, waited + 1));
        if (lone) lone_checked++;
        if (waited + 1 > longest_access) longest_access = waited + 1;
        if (waited < 16) access_histogram[waited + 1]++;
        rdata = prdata;
        error = pslverr;
        if (^prdata === 1'bx && !write) fail($sformatf("apb_prdata unknown reading %h", addr));
        if (pslverr === 1'bx) fail("apb_pslverr unknown");
        break;
      end
      waited++;
      if (waited >= limit) begin
        fail($sformatf("no apb_pready within %0d cycles of the access phase at %h", limit, addr));
        break;
      end
    end
    if (presetn) begin
      #(hold_ns);
      psel = 0;
      penable = 0;
      pwrite = 1'($urandom);
      paddr = 12'($urandom);
      pwdata = $urandom;
    end
    transfers++;
    busy = 0;
  endtask

endmodule
