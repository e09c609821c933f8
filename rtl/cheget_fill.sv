// L2 read, fill beats, eviction buffer and the tag sweep after reset
//
// A fill beat is registered from the pins and written in the next cycle into
// two banks of the victim way. The check bytes of the first beat of a pair are
// held, and the whole check row is written with the second one, so fills need
// no read. The eviction buffer takes the victim line in two reads of four words
// and their check bytes, corrects one word a cycle, and then offers the four
// beats back to back.
module cheget_fill
  import cheget_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // line read
  // The line addresses and the way below stay still until the miss ends.
  input  logic           read_start,
  input  logic [39:6]    read_line,
  output logic           read_busy,
  output logic           l2_rd_valid,
  input  logic           l2_rd_ready,
  output logic [39:6]    l2_rd_addr,

  // fill
  input  logic           fill_start,
  input  logic [1:0]     fill_way,
  input  logic [6:0]     fill_set,
  output logic           fill_done,
  input  logic           l2_fill_valid,
  output logic           l2_fill_ready,
  input  logic [127:0]   l2_fill_data,
  input  logic           l2_fill_last,

  // eviction
  input  logic           evict_start,
  input  logic [39:6]    evict_line,
  input  logic [1:0]     evict_way,
  input  op_kind_t       r_kind,
  input  logic [1:0]     r_way,
  input  logic           r_half,
  input  logic [1023:0]  data_rdata,
  input  logic [127:0]   check_rdata,
  output logic           evict_busy,
  output logic           l2_evict_valid,
  input  logic           l2_evict_ready,
  output logic [39:6]    l2_evict_addr,
  output logic [127:0]   l2_evict_data,
  output logic           l2_evict_last,
  output error_event_t   evict_event,

  // tag sweep
  output logic           sweep_done,

  // writes
  output macro_write_t   fill_write,
  output logic           fill_write_slot,

  // write injection
  input  logic           inj_write_arm,
  input  logic [63:0]    inj_data,
  input  logic [7:0]     inj_check,
  output logic           inj_write_applied
);

  typedef enum logic [1:0] {
    EVICT_IDLE,
    EVICT_READ,
    EVICT_CORRECT,
    EVICT_SEND
  } evict_state_t;

  // fill
  logic          fill_active;
  logic [1:0]    beat_count;
  logic          fill_end;
  logic          beat_accept;
  logic          beat_pending;
  logic [1:0]    beat_index;
  logic [127:0]  beat_data;
  logic          beat_clk;
  logic [15:0]   held_check;
  logic [63:0]   low_word;
  logic [7:0]    low_check;
  logic [7:0]    high_check;
  logic          inject;

  // eviction
  evict_state_t  evict_state;
  logic [63:0]   evict_word  [8];
  logic [7:0]    evict_check [8];
  logic [2:0]    evict_ptr;
  logic          evict_capture;
  logic          evict_turn;
  logic [1:0]    evict_beat;
  logic [7:0]    evict_computed;
  logic [7:0]    evict_syndrome;
  logic [63:0]   evict_corrected;
  logic          evict_data_error;
  logic          evict_check_error;
  logic          evict_double_error;

  // sweep
  logic          sweep_active;
  logic [6:0]    sweep_row;

  // line read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rd_valid <= 1'b0;
    end else if (read_start) begin
      l2_rd_valid <= 1'b1;
    end else if (l2_rd_ready) begin
      l2_rd_valid <= 1'b0;
    end
  end

  assign read_busy = l2_rd_valid;
  assign l2_rd_addr = l2_rd_valid ? read_line : '0;

  // fill beats
  assign beat_accept = l2_fill_valid && l2_fill_ready;
  assign fill_end = beat_accept && l2_fill_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      l2_fill_ready <= 1'b0;
      beat_count <= '0;
      beat_pending <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_active <= 1'b1;
        l2_fill_ready <= 1'b1;
        beat_count <= '0;
      end else begin
        if (fill_end) begin
          fill_active <= 1'b0;
        end
        l2_fill_ready <= fill_active && !fill_end;
        if (beat_accept) begin
          beat_count <= beat_count + 2'd1;
        end
      end
      beat_pending <= beat_accept;
    end
  end

  cheget_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= l2_fill_data;
    beat_index <= beat_count;
  end

  assign fill_done = beat_pending && (beat_index == 2'd3);

  // beat check bytes, injection on the lower word
  assign inject = beat_pending && inj_write_arm;
  assign inj_write_applied = inject;
  assign low_word = beat_data[63:0] ^ (inject ? inj_data : 64'd0);

  cheget_secded_encode u_low_check (
    .data  (beat_data[63:0]),
    .check (low_check)
  );

  cheget_secded_encode u_high_check (
    .data  (beat_data[127:64]),
    .check (high_check)
  );

  always_ff @(posedge clk) begin
    if (beat_pending && !beat_index[0]) begin
      held_check <= {high_check, low_check ^ (inject ? inj_check : 8'd0)};
    end
  end

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_done <= 1'b0;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 7'd1;
      if (sweep_row == 7'd127) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // writes of fill beats and of the sweep
  always_comb begin
    fill_write = '0;
    if (sweep_active) begin
      fill_write.tag_ce = 2'b11;
      fill_write.tag_we = 2'b11;
      fill_write.tag_addr = {sweep_row, sweep_row};
    end else if (beat_pending) begin
      fill_write.data_ce[4*fill_way + {beat_index[0], 1'b0}] = 1'b1;
      fill_write.data_ce[4*fill_way + {beat_index[0], 1'b1}] = 1'b1;
      fill_write.data_we[4*fill_way + {beat_index[0], 1'b0}] = 1'b1;
      fill_write.data_we[4*fill_way + {beat_index[0], 1'b1}] = 1'b1;

      // We write wide fields through constant slices in a loop, because a
      // variable part-select write flattens to a negative-offset select,
      // and the simulator reads that at offset zero in the mutant runs.
      for (int b = 0; b < 4; b++) begin
        if (beat_index[0] == b[1]) begin
          fill_write.data_addr[8*b +: 8] = {fill_set, beat_index[1]};
          fill_write.data_wdata[64*b +: 64] = b[0] ? beat_data[127:64] : low_word;
        end
      end

      if (beat_index[0]) begin
        fill_write.check_ce[fill_way] = 1'b1;
        fill_write.check_we[fill_way] = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (fill_way == 2'(w)) begin
            fill_write.check_addr[8*w +: 8] = {fill_set, beat_index[1]};
            fill_write.check_wdata[32*w +: 32] = {high_check, low_check ^ (inject ? inj_check : 8'd0), held_check};
          end
        end
      end
    end
  end

  assign fill_write_slot = sweep_active || beat_pending;

  // eviction buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_state <= EVICT_IDLE;
      evict_ptr <= '0;
      evict_beat <= '0;
    end else begin
      case (evict_state)
        EVICT_IDLE: begin
          if (evict_start) begin
            evict_state <= EVICT_READ;
          end
        end
        EVICT_READ: begin
          if (r_kind == OP_EVICT && r_half) begin
            evict_state <= EVICT_CORRECT;
            evict_ptr <= '0;
          end
        end
        EVICT_CORRECT: begin
          evict_ptr <= evict_ptr + 3'd1;
          if (evict_ptr == 3'd7) begin
            evict_state <= EVICT_SEND;
            evict_beat <= '0;
          end
        end
        EVICT_SEND: begin
          if (l2_evict_ready) begin
            evict_beat <= evict_beat + 2'd1;
            if (evict_beat == 2'd3) begin
              evict_state <= EVICT_IDLE;
            end
          end
        end
        default: begin
          evict_state <= EVICT_IDLE;
        end
      endcase
    end
  end

  // The buffer turns by one word a cycle while word 0 is corrected into word
  // 7, and then by two words for each accepted beat, so that neither the
  // decoder nor the L2 port needs a word mux.
  cheget_secded_encode u_evict_check (
    .data  (evict_word[0]),
    .check (evict_computed)
  );

  assign evict_syndrome = evict_computed ^ evict_check[0];

  cheget_secded_decode u_evict_decode (
    .data         (evict_word[0]),
    .syndrome     (evict_syndrome),
    .corrected    (evict_corrected),
    .data_error   (evict_data_error),
    .check_error  (evict_check_error),
    .double_error (evict_double_error)
  );

  // Each half of the buffer has its own clock gate: a read fills one half,
  // and a turn moves both.
  assign evict_capture = (r_kind == OP_EVICT);
  assign evict_turn = (evict_state == EVICT_CORRECT) || (evict_state == EVICT_SEND && l2_evict_ready);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        half_clk;
    logic [63:0] word  [4];
    logic [7:0]  check [4];

    cheget_clock_gate u_gate (
      .clk         (clk),
      .enable      ((evict_capture && r_half == 1'(h)) || evict_turn),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int j = 0; j < 4; j++) begin
        if (evict_capture) begin
          word[j] <= data_rdata[64*(4*r_way + j) +: 64];
          check[j] <= check_rdata[32*r_way + 8*j +: 8];
        end else if (evict_state == EVICT_CORRECT) begin
          if (4*h + j == 7) begin
            word[j] <= evict_corrected;
          end else begin
            word[j] <= evict_word[4*h + j + 1];
            check[j] <= evict_check[4*h + j + 1];
          end
        end else if (4*h + j < 6) begin
          word[j] <= evict_word[4*h + j + 2];
        end
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_word
      assign evict_word[4*h + j] = word[j];
      assign evict_check[4*h + j] = check[j];
    end
  end

  // errors, reported one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_event <= '0;
    end else begin
      evict_event <= '0;
      evict_event.info_way <= evict_way;
      evict_event.info_syndrome <= evict_syndrome;
      evict_event.info_addr <= {evict_line, evict_ptr, 3'b000};
      if (evict_state == EVICT_CORRECT) begin
        if (evict_double_error) begin
          evict_event.uncorrected <= 3'd1;
          evict_event.info_uncorrected <= 1'b1;
        end else if (evict_data_error || evict_check_error) begin
          evict_event.corrected <= 3'd1;
        end
      end
    end
  end

  // eviction beats
  assign evict_busy = (evict_state != EVICT_IDLE) || evict_start;
  assign l2_evict_valid = (evict_state == EVICT_SEND);
  assign l2_evict_addr = l2_evict_valid ? evict_line : '0;
  assign l2_evict_last = l2_evict_valid && (evict_beat == 2'd3);
  assign l2_evict_data = l2_evict_valid ? {evict_word[1], evict_word[0]} : '0;

endmodule
