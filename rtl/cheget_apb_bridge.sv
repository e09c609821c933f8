// APB slave on pclk and its clk-side register port, joined by a four-phase
// request and acknowledge through two-flop synchronizers. The pclk side holds
// the address, write data and direction steady from before the request rises
// until the acknowledge has fallen, also across presetn, so a reset of either
// domain lets the handshake finish. While the clk domain is in reset, the clk
// side acknowledges every request with an error and no effect. Flops that a
// reset does not clear take their enables from a registered copy of the reset,
// since the synchronizer output itself can fall inside a clock edge's window.
module cheget_apb_bridge (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Register port, clk domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // pclk side
  logic        preset_clocked_n;
  logic        loaded;
  logic        request;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        active;
  logic        ready;
  logic        error;
  logic [31:0] rdata;
  logic        ack_pclk;
  logic        clk_running;
  logic        handshake_idle;
  logic        start;
  logic        finish;

  // clk side
  logic        rst_clocked_n;
  logic        request_clk;
  logic        ack;
  logic        answer;
  logic        capture;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // Crossings
  cheget_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  cheget_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_pclk)
  );

  cheget_sync u_sync_running (
    .clk (pclk),
    .d   (rst_n),
    .q   (clk_running)
  );

  // reset copies that change only at clock edges
  always_ff @(posedge pclk) begin
    preset_clocked_n <= preset_n;
  end

  always_ff @(posedge clk) begin
    rst_clocked_n <= rst_n;
  end

  // Transfer start
  assign handshake_idle = ~loaded & ~request & ~ack_pclk;
  assign start = preset_clocked_n & apb_psel & ~active & ~ready & handshake_idle;

  // An answer completes the transfer only in an access phase. The answer to a
  // request cut by presetn just ends the handshake.
  assign finish = request & ack_pclk & (apb_penable | ~active);

  // Handshake, cleared only while both domains are in reset. The request rises
  // one pclk cycle after the held transfer is loaded, so the held bits have
  // settled before the clk side can see the request. The reset copy lags the
  // synchronizer by one edge, so a transfer loaded at the edge after presetn
  // asserted is dropped here, before it becomes a handshake.
  always_ff @(posedge pclk) begin
    if (!preset_clocked_n && !clk_running) begin
      loaded <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      loaded <= 1'b1;
    end else if (loaded) begin
      loaded <= 1'b0;
      request <= preset_clocked_n;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Held transfer, not reset
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_addr <= apb_paddr;
      hold_wdata <= apb_pwdata;
    end
  end

  // APB response, one cycle long
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      active <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else if (start) begin
      active <= 1'b1;
    end else if (active && finish) begin
      active <= 1'b0;
      ready <= 1'b1;
      error <= answer_error;
      rdata <= answer_rdata & {32{~hold_write}};
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end
  end

  // Outputs drop as soon as presetn asserts
  assign apb_pready = ready & preset_n;
  assign apb_pslverr = error & preset_n;
  assign apb_prdata = rdata & {32{preset_n}};

  // clk side: one register request for each request level
  assign capture = request_clk & ~ack & ~reg_req & ~answer;

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (capture) begin
      reg_req <= 1'b1;
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end else begin
      reg_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      answer <= 1'b0;
    end else begin
      answer <= reg_req;
    end
  end

  // In reset the acknowledge follows the request and answers with an error,
  // so the APB side never waits on a clk domain that is held in reset. The
  // answer is changed only while the acknowledge is low, to keep it steady
  // for the pclk side. A register answer cut by the reset has no acknowledge
  // and returns zero with the error.
  always_ff @(posedge clk) begin
    if (!rst_clocked_n) begin
      ack <= request_clk;
      if (!ack) begin
        answer_error <= 1'b1;
        answer_rdata <= '0;
      end
    end else if (answer) begin
      ack <= 1'b1;
      answer_error <= reg_error | ~reg_ack;
      answer_rdata <= reg_rdata & {32{reg_ack}};
    end else if (ack && !request_clk) begin
      ack <= 1'b0;
    end
  end

endmodule
