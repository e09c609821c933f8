// Bridge and registers with reset copies that may tear at a falling edge
module reset_tear_proof #(
  parameter int PCLK_COPIES = 160,
  parameter int CLK_COPIES = 384
) (
  input  logic               pclk,
  input  logic               clk,
  input  logic               presetn,
  input  logic               rst_n,

  // APB master
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,

  // Register inputs from the cache, error events as packed error_event_t
  input  logic               sweep_done,
  input  logic [57:0]        load_event,
  input  logic [57:0]        drain_event,
  input  logic [57:0]        evict_event,
  input  logic               inj_write_applied,

  // Own copy of a synchronizer output for each gate input that reads it,
  // grouped by the reset and by the clock of the flop that the gate feeds.
  // No flop of clk reads preset_sync_n.
  input  logic [PCLK_COPIES-1:0] preset_sync_n_at_pclk,
  input  logic [CLK_COPIES-1:0]  rst_sync_n_at_clk,
  input  logic [PCLK_COPIES-1:0] rst_sync_n_at_pclk
);

  // Design under check
  logic        preset_sync_n;
  logic        rst_sync_n;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  cheget_reset_sync u_rst_sync_clk (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  cheget_reset_sync u_rst_sync_pclk (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_sync_n (preset_sync_n)
  );

  cheget_apb_bridge u_bridge (
    .pclk        (pclk),
    .preset_n    (preset_sync_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  cheget_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .scan_en           (1'b0),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .sweep_done        (sweep_done),
    .load_event        (load_event),
    .drain_event       (drain_event),
    .evict_event       (evict_event),
    .fault_corrected   (),
    .fault_uncorrected (),
    .inj_write_applied (inj_write_applied),
    .inj_write_arm     (),
    .inj_data          (),
    .inj_check         (),
    .inj_read_enable   (),
    .inj_read_target   (),
    .inj_lockstep      ()
  );

  // Internal nets, connected by the proof script after flattening
  logic        observed_loaded;
  logic        observed_request;
  logic        observed_hold_write;
  logic [11:0] observed_hold_addr;
  logic [31:0] observed_hold_wdata;
  logic [31:0] observed_read_value;
`ifdef RESETS_SPACED
  logic        observed_preset_clocked_n;
  logic        observed_clk_running;
  logic        observed_ack_pclk;
`endif

  // Clock edges
  logic started = 1'b0;
  logic last_pclk;
  logic last_clk;
  logic pclk_rise;
  logic clk_rise;

  assign pclk_rise = started && pclk && !last_pclk;
  assign clk_rise = started && clk && !last_clk;

  // Power-up
  // Both resets are held low across 3 rising edges of pclk, then 3 of clk,
  // then 3 of pclk. With 3 edges of each clock counted together, a request
  // that the power-up state raised can still sit in the clk-side synchronizer
  // and acknowledge the first transfer.
  logic [1:0] phase = 2'd0;
  logic [1:0] phase_edges = 2'd0;
  logic       powered;

  assign powered = (phase == 2'd3);

  always @($global_clock) begin
    started <= 1'b1;
    last_pclk <= pclk;
    last_clk <= clk;
    if (!powered && ((phase == 2'd1) ? clk_rise : pclk_rise)) begin
      if (phase_edges == 2'd2) begin
        phase <= phase + 2'd1;
        phase_edges <= 2'd0;
      end else begin
        phase_edges <= phase_edges + 2'd1;
      end
    end
    if (!powered) begin
      assume (!presetn && !rst_n);
    end
  end

  // Reset windows
  // A synchronizer output that fell after the last edge of a clock reaches
  // that clock's next edge inside its setup or hold window. Until that edge
  // every copy read by a flop of that clock is free, and equal to the
  // synchronizer output otherwise. Both resets are low from the start.
  logic preset_seen_pclk = 1'b0;
  logic rst_seen_clk = 1'b0;
  logic rst_seen_pclk = 1'b0;

  always_ff @(posedge pclk) begin
    preset_seen_pclk <= preset_sync_n;
    rst_seen_pclk <= rst_sync_n;
  end

  always_ff @(posedge clk) begin
    rst_seen_clk <= rst_sync_n;
  end

  logic preset_window_pclk;
  logic rst_window_clk;
  logic rst_window_pclk;

  assign preset_window_pclk = !preset_sync_n && preset_seen_pclk;
  assign rst_window_clk = !rst_sync_n && rst_seen_clk;
  assign rst_window_pclk = !rst_sync_n && rst_seen_pclk;

  always @(*) begin
    if (!preset_window_pclk) begin
      assume (preset_sync_n_at_pclk == {PCLK_COPIES{preset_sync_n}});
    end
    if (!rst_window_clk) begin
      assume (rst_sync_n_at_clk == {CLK_COPIES{rst_sync_n}});
    end
    if (!rst_window_pclk) begin
      assume (rst_sync_n_at_pclk == {PCLK_COPIES{rst_sync_n}});
    end
  end

  // Resets apart
  // Each reset is asserted only after the synchronizer output of the other
  // has been sampled high at 3 rising edges of pclk. Closer resets can clear
  // the handshake on a stale view of the clk reset, a hazard of its own that
  // the close task keeps.
  logic       last_presetn = 1'b0;
  logic       last_rst_n = 1'b0;
  logic [1:0] preset_high_edges = 2'd0;
  logic [1:0] rst_high_edges = 2'd0;

  always @($global_clock) begin
    last_presetn <= presetn;
    last_rst_n <= rst_n;
    if (!preset_sync_n) begin
      preset_high_edges <= 2'd0;
    end else if (pclk_rise && preset_seen_pclk && preset_high_edges != 2'd3) begin
      preset_high_edges <= preset_high_edges + 2'd1;
    end
    if (!rst_sync_n) begin
      rst_high_edges <= 2'd0;
    end else if (pclk_rise && rst_seen_pclk && rst_high_edges != 2'd3) begin
      rst_high_edges <= rst_high_edges + 2'd1;
    end

`ifdef RESETS_APART
    if (last_presetn && !presetn) begin
      assume (rst_n && rst_high_edges == 2'd3);
    end
    if (last_rst_n && !rst_n) begin
      assume (presetn && preset_high_edges == 2'd3);
    end
`endif
  end

  // Resets spaced as the interface specification asks while an APB handshake
  // can be open: presetn falls only 3 clk edges and then 3 pclk edges after
  // rst_n rises, rst_n falls only 3 pclk edges after presetn rises, and once
  // both are low neither rises before 4 pclk edges and then 8 clk edges. A
  // handshake counts as open from the setup phase until the bridge's request
  // has fallen, which lies inside the window that the specification names.

  // Edge counts of the specification, lowered by some tasks
`ifndef RST_RISE_CLK
`define RST_RISE_CLK 3
`endif
`ifndef RST_RISE_PCLK
`define RST_RISE_PCLK 3
`endif
`ifndef PRESET_RISE_PCLK
`define PRESET_RISE_PCLK 3
`endif
`ifndef OVERLAP_PCLK
`define OVERLAP_PCLK 4
`endif
`ifndef OVERLAP_CLK
`define OVERLAP_CLK 8
`endif

  logic       handshake_open;
  logic [1:0] rst_rise_clk_edges = 2'd0;
  logic [1:0] rst_rise_pclk_edges = 2'd0;
  logic [1:0] preset_rise_pclk_edges = 2'd0;
  logic [2:0] overlap_pclk_edges = 3'd0;
  logic [3:0] overlap_clk_edges = 4'd0;
  logic       overlap_open = 1'b0;
  logic       both_low;
  logic       last_both_low;

  assign handshake_open = apb_psel || observed_loaded || observed_request;
  assign both_low = !presetn && !rst_n;
  assign last_both_low = !last_presetn && !last_rst_n;

  always @($global_clock) begin
    if (!last_rst_n && rst_n) begin
      rst_rise_clk_edges <= 2'd0;
      rst_rise_pclk_edges <= 2'd0;
    end else begin
      if (clk_rise && rst_rise_clk_edges != 2'd`RST_RISE_CLK) rst_rise_clk_edges <= rst_rise_clk_edges + 2'd1;
      if (pclk_rise && rst_rise_clk_edges == 2'd`RST_RISE_CLK && rst_rise_pclk_edges != 2'd`RST_RISE_PCLK) rst_rise_pclk_edges <= rst_rise_pclk_edges + 2'd1;
    end
    if (!last_presetn && presetn) begin
      preset_rise_pclk_edges <= 2'd0;
    end else if (pclk_rise && preset_rise_pclk_edges != 2'd`PRESET_RISE_PCLK) begin
      preset_rise_pclk_edges <= preset_rise_pclk_edges + 2'd1;
    end
    if (both_low && !last_both_low) begin
      overlap_pclk_edges <= 3'd0;
      overlap_clk_edges <= 4'd0;
    end else begin
      if (pclk_rise && overlap_pclk_edges != 3'd`OVERLAP_PCLK) overlap_pclk_edges <= overlap_pclk_edges + 3'd1;
      if (clk_rise && overlap_pclk_edges == 3'd`OVERLAP_PCLK && overlap_clk_edges != 4'd`OVERLAP_CLK) overlap_clk_edges <= overlap_clk_edges + 4'd1;
    end
    overlap_open <= both_low && (overlap_open || (powered && handshake_open));

`ifdef RESETS_SPACED
    if (powered && handshake_open && last_presetn && !presetn && rst_n) begin
      assume (last_rst_n && rst_rise_pclk_edges == 2'd`RST_RISE_PCLK);
    end
    if (powered && handshake_open && last_rst_n && !rst_n && presetn) begin
      assume (last_presetn && preset_rise_pclk_edges == 2'd`PRESET_RISE_PCLK);
    end
    if (last_both_low && !both_low && overlap_open) begin
      assume (overlap_clk_edges == 4'd`OVERLAP_CLK);
    end
`endif
  end

  // APB master
  // Its outputs change only at rising edges of pclk. It is idle after an edge
  // that sampled presetn low, may drop to idle after presetn has been low
  // since the last edge, and follows the protocol otherwise.
  logic        last_psel;
  logic        last_penable;
  logic        last_pwrite;
  logic [11:0] last_paddr;
  logic [31:0] last_pwdata;
  logic        last_pready;
  logic        master_reset = 1'b1;
  logic        transfer_held;

  assign transfer_held = last_psel && !(last_penable && last_pready);

  always @($global_clock) begin
    last_psel <= apb_psel;
    last_penable <= apb_penable;
    last_pwrite <= apb_pwrite;
    last_paddr <= apb_paddr;
    last_pwdata <= apb_pwdata;
    last_pready <= apb_pready;
    if (pclk_rise) begin
      master_reset <= !presetn;
    end else if (!presetn) begin
      master_reset <= 1'b1;
    end

    if (apb_penable) begin
      assume (apb_psel);
    end
    if (started && !pclk_rise) begin
      assume (apb_psel == last_psel);
      assume (apb_penable == last_penable);
      assume (apb_pwrite == last_pwrite);
      assume (apb_paddr == last_paddr);
      assume (apb_pwdata == last_pwdata);
    end
    if (pclk_rise && !last_presetn) begin
      assume (!apb_psel);
    end
    if (pclk_rise && (apb_psel || !master_reset)) begin
      if (transfer_held) begin
        assume (apb_psel && apb_penable);
        assume (apb_pwrite == last_pwrite);
        assume (apb_paddr == last_paddr);
        assume (apb_pwdata == last_pwdata);
      end else begin
        assume (!apb_penable);
      end
    end
  end

  // Held transfer against the setup phase it was loaded from
  logic        last_loaded;
  logic        presented_write;
  logic [11:0] presented_addr;
  logic [31:0] presented_wdata;
  logic        loading;

  assign loading = !last_loaded && observed_loaded;

  always @($global_clock) begin
    last_loaded <= observed_loaded;
    if (loading) begin
      presented_write <= last_pwrite;
      presented_addr <= last_paddr;
      presented_wdata <= last_pwdata;
    end

    if (powered && loading) begin
      assert (pclk_rise && last_psel);
      assert (observed_hold_write == last_pwrite);
      assert (observed_hold_addr == last_paddr);
      assert (observed_hold_wdata == last_pwdata);
    end
    if (powered && !loading && (observed_loaded || observed_request)) begin
      assert (observed_hold_write == presented_write);
      assert (observed_hold_addr == presented_addr);
      assert (observed_hold_wdata == presented_wdata);
    end
  end

  // Register access against the held transfer. With the resets apart the
  // clk side acts only on a request that is still raised. With both low, it
  // may carry out one that the clear has just withdrawn, as a transfer cut by
  // presetn may take effect.
  always @($global_clock) begin
    if (powered && reg_req) begin
`ifdef RESETS_APART
      assert (observed_request);
`endif
      assert (reg_write == observed_hold_write);
      assert (reg_addr == observed_hold_addr);
      assert (reg_wdata == observed_hold_wdata);
    end
  end

  // At most one access for each loaded transfer, none after its PSLVERR, and
  // one before a normal end. A PSLVERR may follow an access that the
  // registers refused or that a core reset then cleared.
  logic last_reg_req = 1'b0;
  logic ever_loaded = 1'b0;
  logic accessed = 1'b0;
  logic refused = 1'b0;
  logic access_start;
  logic response;

  assign access_start = reg_req && !last_reg_req;
  assign response = pclk_rise && apb_psel && apb_penable && apb_pready;

  always @($global_clock) begin
    last_reg_req <= reg_req;
    if (loading) begin
      ever_loaded <= 1'b1;
      accessed <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (access_start) accessed <= 1'b1;
      if (response && apb_pslverr) refused <= 1'b1;
    end

    if (powered && access_start) begin
      assert (ever_loaded && !loading);
      assert (!accessed);
      assert (!refused);
    end
    if (powered && response) begin
      assert (ever_loaded);
      if (!apb_pslverr) begin
        assert (accessed);
      end
    end
  end

  // Read answer against the value that the registers read
  logic [31:0] register_value;
  logic        answered;
  logic        answered_read;
  logic        answered_error;
  logic [31:0] answered_rdata;
  logic [31:0] answered_value;

  always_ff @(posedge clk) begin
    if (reg_req && !reg_write) begin
      register_value <= observed_read_value;
    end
  end

  always_ff @(posedge pclk) begin
    answered <= apb_pready && powered;
    answered_read <= apb_psel && apb_penable && !apb_pwrite;
    answered_error <= apb_pslverr;
    answered_rdata <= apb_prdata;
    answered_value <= register_value;
  end

  always @($global_clock) begin
    if (powered && answered && answered_read) begin
      assert ((!answered_error && answered_rdata == answered_value) || (answered_error && answered_rdata == 32'd0));
    end
  end

  // Reachability, for the cover tasks
`ifdef RESETS_SPACED
  // Both resets have cleared a request that had no acknowledge yet
  logic withdrawn = 1'b0;

  always @($global_clock) begin
    if (powered && pclk_rise && !observed_preset_clocked_n && !observed_clk_running && observed_request && !observed_ack_pclk) begin
      withdrawn <= 1'b1;
    end
  end
`endif

  logic last_preset_window_pclk;
  logic last_rst_window_clk;

  always @($global_clock) begin
    last_preset_window_pclk <= preset_window_pclk;
    last_rst_window_clk <= rst_window_clk;
    if (powered) begin
      cover (loading && last_preset_window_pclk);
      cover (clk_rise && reg_req && last_rst_window_clk);
      cover (clk_rise && reg_ack && last_rst_window_clk);
      cover (reg_req && reg_write);
      cover (answered && answered_read && !answered_error && answered_rdata != 32'd0);
      cover (answered && answered_read && answered_error);
`ifdef RESETS_SPACED
      cover (withdrawn && response && !apb_pslverr);
      cover (withdrawn && response && apb_pslverr);
`endif
    end
  end

endmodule
