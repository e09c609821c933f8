// The gated lag against a plain two-stage delay line. The macros are modelled
// as the kit's views and models have them: read data is valid in the cycle after
// the macro was enabled, and anything otherwise. The outputs of the lag must
// equal the delay line's wherever the delay line holds valid read data, and in
// every cycle for the port inputs.
module lag_gating_proof (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [39:0]     req_addr,
  input  logic [63:0]     req_wdata,
  input  logic [7:0]      req_mask,
  input  logic            l2_rd_ready,
  input  logic            l2_fill_valid,
  input  logic [127:0]    l2_fill_data,
  input  logic            l2_fill_last,
  input  logic            l2_evict_ready,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  input  logic [15:0]     data_ce,
  input  logic [3:0]      check_ce,
  input  logic [1:0]      tag_ce,
  input  logic [1023:0]   data_read,
  input  logic [127:0]    check_read,
  input  logic [127:0]    tag_read,
  input  logic [1023:0]   data_junk,
  input  logic [127:0]    check_junk,
  input  logic [127:0]    tag_junk
);

  localparam int PORT_WIDTH = 1 + 114 + 132 + 46;
  localparam int MACROS = 22;

  // Clock toggles in every step of the solver
  logic started = 1'b0;
  logic last_clk;

  always @($global_clock) begin
    started <= 1'b1;
    last_clk <= clk;
    if (started) begin
      assume (clk != last_clk);
    end
  end

  // Enables as the lag sees them; a broken variant feeds it one cycle late
  logic [MACROS-1:0] enables;
  logic [MACROS-1:0] enables_late;

  always_ff @(posedge clk) begin
    enables_late <= enables;
  end

  assign enables = {tag_ce, check_ce, data_ce};

  // Macro read data: valid after an enabled cycle, anything otherwise
  logic [1023:0]     data_rdata;
  logic [127:0]      check_rdata;
  logic [127:0]      tag_rdata;
  logic [MACROS-1:0] valid;

  always_ff @(posedge clk) begin
    valid <= enables;
    for (int m = 0; m < 16; m++) begin
      data_rdata[64*m +: 64] <= data_ce[m] ? data_read[64*m +: 64] : data_junk[64*m +: 64];
    end
    for (int w = 0; w < 4; w++) begin
      check_rdata[32*w +: 32] <= check_ce[w] ? check_read[32*w +: 32] : check_junk[32*w +: 32];
    end
    for (int t = 0; t < 2; t++) begin
      tag_rdata[64*t +: 64] <= tag_ce[t] ? tag_read[64*t +: 64] : tag_junk[64*t +: 64];
    end
  end

  // Reference delay line, with the validity of each macro's slice
  logic [PORT_WIDTH-1:0] port_taps;
  logic [PORT_WIDTH-1:0] port_one;
  logic [PORT_WIDTH-1:0] port_two;
  logic [1279:0]         read_taps;
  logic [1279:0]         read_one;
  logic [1279:0]         read_two;
  logic [MACROS-1:0]     valid_one;
  logic [MACROS-1:0]     valid_two;
  logic [1:0]            filled = 2'd0;

  assign port_taps = {
    rst_n,
    req_valid, req_write, req_addr, req_wdata, req_mask,
    l2_rd_ready, l2_fill_valid, l2_fill_data, l2_fill_last, l2_evict_ready,
    reg_req, reg_write, reg_addr, reg_wdata
  };
  assign read_taps = {tag_rdata, check_rdata, data_rdata};

  always_ff @(posedge clk) begin
    port_one <= port_taps;
    port_two <= port_one;
    read_one <= read_taps;
    read_two <= read_one;
    valid_one <= valid;
    valid_two <= valid_one;
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  // Lag under proof
  logic [PORT_WIDTH-1:0] delayed_ports;
  logic [1023:0]         delayed_data_rdata;
  logic [127:0]          delayed_check_rdata;
  logic [127:0]          delayed_tag_rdata;
  logic [MACROS-1:0]     lag_enables;

`ifdef BROKEN_ENABLE
  assign lag_enables = enables_late;
`else
  assign lag_enables = enables;
`endif

  cheget_lag u_lag (
    .clk                    (clk),
    .scan_en                (1'b0),
    .rst_n                  (rst_n),
    .req_valid              (req_valid),
    .req_write              (req_write),
    .req_addr               (req_addr),
    .req_wdata              (req_wdata),
    .req_mask               (req_mask),
    .l2_rd_ready            (l2_rd_ready),
    .l2_fill_valid          (l2_fill_valid),
    .l2_fill_data           (l2_fill_data),
    .l2_fill_last           (l2_fill_last),
    .l2_evict_ready         (l2_evict_ready),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .data_rdata             (data_rdata),
    .check_rdata            (check_rdata),
    .tag_rdata              (tag_rdata),
    .data_ce                (lag_enables[15:0]),
    .check_ce               (lag_enables[19:16]),
    .tag_ce                 (lag_enables[21:20]),
    .delayed_rst_n          (delayed_ports[292]),
    .delayed_req_valid      (delayed_ports[291]),
    .delayed_req_write      (delayed_ports[290]),
    .delayed_req_addr       (delayed_ports[289:250]),
    .delayed_req_wdata      (delayed_ports[249:186]),
    .delayed_req_mask       (delayed_ports[185:178]),
    .delayed_l2_rd_ready    (delayed_ports[177]),
    .delayed_l2_fill_valid  (delayed_ports[176]),
    .delayed_l2_fill_data   (delayed_ports[175:48]),
    .delayed_l2_fill_last   (delayed_ports[47]),
    .delayed_l2_evict_ready (delayed_ports[46]),
    .delayed_reg_req        (delayed_ports[45]),
    .delayed_reg_write      (delayed_ports[44]),
    .delayed_reg_addr       (delayed_ports[43:32]),
    .delayed_reg_wdata      (delayed_ports[31:0]),
    .delayed_data_rdata     (delayed_data_rdata),
    .delayed_check_rdata    (delayed_check_rdata),
    .delayed_tag_rdata      (delayed_tag_rdata)
  );

  // Equal outputs once the delay line is full
  logic [1279:0] delayed_read;

  assign delayed_read = {delayed_tag_rdata, delayed_check_rdata, delayed_data_rdata};

  always @(posedge clk) begin
    if (filled == 2'd3) begin
      assert (delayed_ports == port_two);
      for (int m = 0; m < 16; m++) begin
        if (valid_two[m]) begin
          assert (delayed_read[64*m +: 64] == read_two[64*m +: 64]);
        end
      end
      for (int w = 0; w < 4; w++) begin
        if (valid_two[16 + w]) begin
          assert (delayed_read[1024 + 32*w +: 32] == read_two[1024 + 32*w +: 32]);
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (valid_two[20 + t]) begin
          assert (delayed_read[1152 + 64*t +: 64] == read_two[1152 + 64*t +: 64]);
        end
      end
    end
  end

endmodule
