// Error counters, error record, injection controls and the fault pulses
module cheget_regs
  import cheget_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // register access, answered one cycle later
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error,

  // status and errors
  input  logic          sweep_done,
  input  error_event_t  load_event,
  input  error_event_t  drain_event,
  input  error_event_t  evict_event,
  output logic          fault_corrected,
  output logic          fault_uncorrected,

  // injection
  input  logic          inj_write_applied,
  output logic          inj_write_arm,
  output logic [63:0]   inj_data,
  output logic [7:0]    inj_check,
  output logic          inj_read_enable,
  output logic [31:0]   inj_read_target,
  output logic          inj_lockstep
);

  localparam logic [11:0] ADDR_STATUS       = 12'h000;
  localparam logic [11:0] ADDR_CORR_COUNT   = 12'h004;
  localparam logic [11:0] ADDR_UNCORR_COUNT = 12'h008;
  localparam logic [11:0] ADDR_ERR_INFO     = 12'h00C;
  localparam logic [11:0] ADDR_ERR_ADDR_LO  = 12'h010;
  localparam logic [11:0] ADDR_ERR_ADDR_HI  = 12'h014;
  localparam logic [11:0] ADDR_INJ_CTRL     = 12'h020;
  localparam logic [11:0] ADDR_INJ_DATA_LO  = 12'h024;
  localparam logic [11:0] ADDR_INJ_DATA_HI  = 12'h028;
  localparam logic [11:0] ADDR_INJ_CHECK    = 12'h02C;
  localparam logic [11:0] ADDR_INJ_READ     = 12'h030;

  logic [15:0]  corr_count;
  logic [15:0]  uncorr_count;
  logic [3:0]   corr_events;
  logic [3:0]   uncorr_events;
  logic [3:0]   corr_held;
  logic [3:0]   uncorr_held;
  logic [16:0]  corr_sum;
  logic [16:0]  uncorr_sum;

  logic         info_valid;
  logic         info_uncorrected;
  logic         info_tag;
  logic [1:0]   info_way;
  logic [7:0]   info_syndrome;
  logic [39:0]  info_addr;
  logic         last_uncorrected;
  logic         last_tag;
  logic [1:0]   last_way;
  logic [7:0]   last_syndrome;
  logic [39:0]  last_addr;
  logic         held_uncorrected;
  logic         held_tag;
  logic [1:0]   held_way;
  logic [7:0]   held_syndrome;
  logic [39:0]  held_addr;
  logic         any_event;
  logic         any_held;
  logic         info_clear;
  logic         info_record;

  logic         write_access;
  logic         mapped;
  logic         writable;
  logic [31:0]  read_value;
  logic [3:0]   payload_write;
  logic [3:0]   payload_clk;
  logic [19:0]  read_target;
  logic [31:0]  inj_data_low;
  logic [31:0]  inj_data_high;

  // events of this cycle
  assign corr_events = {1'b0, load_event.corrected} + {1'b0, drain_event.corrected} + {1'b0, evict_event.corrected};
  assign uncorr_events = {1'b0, load_event.uncorrected} + {1'b0, drain_event.uncorrected} + {1'b0, evict_event.uncorrected};
  assign any_event = (corr_events != 4'd0) || (uncorr_events != 4'd0);

  // an uncorrected event wins, then the request, the drain and the eviction
  always_comb begin
    if (load_event.uncorrected != 3'd0 || (drain_event.uncorrected == 3'd0 && evict_event.uncorrected == 3'd0 && load_event.corrected != 3'd0)) begin
      last_uncorrected = load_event.info_uncorrected;
      last_tag = load_event.info_tag;
      last_way = load_event.info_way;
      last_syndrome = load_event.info_syndrome;
      last_addr = load_event.info_addr;
    end else if (drain_event.uncorrected != 3'd0 || (evict_event.uncorrected == 3'd0 && drain_event.corrected != 3'd0)) begin
      last_uncorrected = drain_event.info_uncorrected;
      last_tag = drain_event.info_tag;
      last_way = drain_event.info_way;
      last_syndrome = drain_event.info_syndrome;
      last_addr = drain_event.info_addr;
    end else begin
      last_uncorrected = evict_event.info_uncorrected;
      last_tag = evict_event.info_tag;
      last_way = evict_event.info_way;
      last_syndrome = evict_event.info_syndrome;
      last_addr = evict_event.info_addr;
    end
  end

  // Events are held for one cycle before they reach the counters, so that
  // the checks that find them end at a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_held <= '0;
      uncorr_held <= '0;
      any_held <= 1'b0;
    end else begin
      corr_held <= corr_events;
      uncorr_held <= uncorr_events;
      any_held <= any_event;
    end
  end

  always_ff @(posedge clk) begin
    held_uncorrected <= last_uncorrected;
    held_tag <= last_tag;
    held_way <= last_way;
    held_syndrome <= last_syndrome;
    held_addr <= last_addr;
  end

  // saturating counters, cleared by any write
  assign write_access = reg_req && reg_write;
  assign corr_sum = {1'b0, corr_count} + {13'd0, corr_held};
  assign uncorr_sum = {1'b0, uncorr_count} + {13'd0, uncorr_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_count <= '0;
      uncorr_count <= '0;
    end else begin
      if (write_access && reg_addr == ADDR_CORR_COUNT) begin
        corr_count <= {12'd0, corr_held};
      end else if (corr_sum[16]) begin
        corr_count <= 16'hFFFF;
      end else begin
        corr_count <= corr_sum[15:0];
      end
      if (write_access && reg_addr == ADDR_UNCORR_COUNT) begin
        uncorr_count <= {12'd0, uncorr_held};
      end else if (uncorr_sum[16]) begin
        uncorr_count <= 16'hFFFF;
      end else begin
        uncorr_count <= uncorr_sum[15:0];
      end
    end
  end

  // Error record. An uncorrected event stays until software clears it with
  // a write, and an event in the cycle of that write is recorded after all.
  assign info_clear = write_access && reg_addr == ADDR_ERR_INFO;
  assign info_record = any_held && (!(info_valid && info_uncorrected) || info_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
      info_uncorrected <= 1'b0;
      info_tag <= 1'b0;
      info_way <= '0;
      info_syndrome <= '0;
      info_addr <= '0;
    end else if (info_record) begin
      info_valid <= 1'b1;
      info_uncorrected <= held_uncorrected;
      info_tag <= held_tag;
      info_way <= held_way;
      info_syndrome <= held_syndrome;
      info_addr <= held_addr;
    end else if (info_clear) begin
      info_valid <= 1'b0;
      info_uncorrected <= 1'b0;
      info_tag <= 1'b0;
      info_way <= '0;
      info_syndrome <= '0;
      info_addr <= '0;
    end
  end

  // fault pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_corrected <= 1'b0;
      fault_uncorrected <= 1'b0;
    end else begin
      fault_corrected <= (corr_events != 4'd0);
      fault_uncorrected <= (uncorr_events != 4'd0);
    end
  end

  // injection registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_write_arm <= 1'b0;
      inj_read_enable <= 1'b0;
      inj_lockstep <= 1'b0;
    end else begin
      inj_lockstep <= 1'b0;
      if (inj_write_applied) begin
        inj_write_arm <= 1'b0;
      end
      if (write_access) begin
        case (reg_addr)
          ADDR_INJ_CTRL: begin
            inj_write_arm <= reg_wdata[0];
            inj_read_enable <= reg_wdata[1];
            inj_lockstep <= reg_wdata[2];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Injection masks and target, each clocked only when written or reset.
  // The read target keeps its defined fields alone.
  assign payload_write[0] = write_access && reg_addr == ADDR_INJ_DATA_LO;
  assign payload_write[1] = write_access && reg_addr == ADDR_INJ_DATA_HI;
  assign payload_write[2] = write_access && reg_addr == ADDR_INJ_CHECK;
  assign payload_write[3] = write_access && reg_addr == ADDR_INJ_READ;

  for (genvar i = 0; i < 4; i++) begin : g_payload
    cheget_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_write[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (payload_clk[i])
    );
  end

  always_ff @(posedge payload_clk[0]) begin
    if (!rst_n) begin
      inj_data_low <= '0;
    end else begin
      inj_data_low <= reg_wdata;
    end
  end

  always_ff @(posedge payload_clk[1]) begin
    if (!rst_n) begin
      inj_data_high <= '0;
    end else begin
      inj_data_high <= reg_wdata;
    end
  end

  always_ff @(posedge payload_clk[2]) begin
    if (!rst_n) begin
      inj_check <= '0;
    end else begin
      inj_check <= reg_wdata[7:0];
    end
  end

  always_ff @(posedge payload_clk[3]) begin
    if (!rst_n) begin
      read_target <= '0;
    end else begin
      read_target <= {reg_wdata[21:16], reg_wdata[13:0]};
    end
  end

  assign inj_data = {inj_data_high, inj_data_low};
  assign inj_read_target = {10'd0, read_target[19:14], 2'd0, read_target[13:0]};

  // read mux and decode
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    writable = 1'b0;
    case (reg_addr)
      ADDR_STATUS: begin
        read_value = {31'd0, sweep_done};
      end
      ADDR_CORR_COUNT: begin
        read_value = {16'd0, corr_count};
        writable = 1'b1;
      end
      ADDR_UNCORR_COUNT: begin
        read_value = {16'd0, uncorr_count};
        writable = 1'b1;
      end
      ADDR_ERR_INFO: begin
        read_value = {16'd0, info_syndrome, 3'd0, info_way, info_tag, info_uncorrected, info_valid};
        writable = 1'b1;
      end
      ADDR_ERR_ADDR_LO: begin
        read_value = info_addr[31:0];
      end
      ADDR_ERR_ADDR_HI: begin
        read_value = {24'd0, info_addr[39:32]};
      end
      ADDR_INJ_CTRL: begin
        read_value = {29'd0, inj_lockstep, inj_read_enable, inj_write_arm};
        writable = 1'b1;
      end
      ADDR_INJ_DATA_LO: begin
        read_value = inj_data[31:0];
        writable = 1'b1;
      end
      ADDR_INJ_DATA_HI: begin
        read_value = inj_data[63:32];
        writable = 1'b1;
      end
      ADDR_INJ_CHECK: begin
        read_value = {24'd0, inj_check};
        writable = 1'b1;
      end
      ADDR_INJ_READ: begin
        read_value = inj_read_target;
        writable = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Answer. Only the acknowledge is reset, so that a reset asserting at this
  // edge can leave it low but cannot mix the read data with zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata <= '0;
    reg_error <= 1'b0;
    if (reg_req) begin
      reg_error <= !mapped || (reg_write && !writable);
      if (!reg_write) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
