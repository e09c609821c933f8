// D and C stages: check, forwarding, response, cancel and the read-modify-write stage
//
// In D a request gets its syndrome, tag parity, store-buffer room and forwarded
// bytes, and a load loads the response register. Every reason to cancel is
// decided in D and registered, so that the kill in C is one gate and can still
// clear the response load of the request behind it. C retires or cancels,
// keeps the corrected word of a cancelled load and reports the errors. A
// read-modify-write (drain, write-back, tag clear or tag fill) computes in its
// D cycle the rows that it writes in the same cycle.
module cheget_check
  import cheget_pkg::*;
#(
  parameter int SB_DEPTH = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // D register
  input  op_kind_t            d_kind,
  input  logic [2:0]          d_ptr,
  input  logic                d_write,
  input  logic [39:0]         d_addr,
  input  logic [7:0]          d_mask,
  input  logic                d_use_correction,
  input  logic [3:0]          d_ignore,
  input  logic [3:0]          d_ignore_suspect,
  input  logic                d_hit,
  input  logic [1:0]          d_way,
  input  logic [63:0]         d_word,
  input  logic [31:0]         d_check_row,
  input  logic [7:0]          d_check_byte,
  input  logic [127:0]        d_tag_rows,
  input  logic [3:0]          d_tag_bad,
  input  logic [63:0]         d_wdata,

  // store buffer
  input  logic [63:0]         sb_forward_data,
  input  logic [7:0]          sb_forward_mask,
  input  logic [SB_DEPTH-1:0] sb_open_match,
  input  logic [SB_DEPTH-1:0] sb_free,
  input  logic [SB_DEPTH-1:0] sb_draining,
  input  logic [3:0]          sb_named_ways,
  output logic                sb_retire,
  output logic [SB_DEPTH-1:0] sb_retire_target,
  output logic                sb_retire_alloc,
  output logic [39:3]         sb_retire_addr,
  output logic [1:0]          sb_retire_way,
  output logic [63:0]         sb_retire_data,
  output logic [7:0]          sb_retire_mask,
  input  logic [39:3]         drain_addr,
  input  logic [63:0]         drain_data,
  input  logic [7:0]          drain_mask,

  // operands of recovery operations
  input  logic [3:0]          clear_mask,
  input  logic [26:0]         fill_tag,
  input  logic [39:6]         op_line_addr,

  // pseudo-LRU
  output logic [6:0]          plru_set,
  input  logic [2:0]          plru_bits,
  output logic                plru_update,
  output logic [6:0]          plru_update_set,
  output logic [1:0]          plru_update_way,

  // response
  output logic                resp_valid,
  output logic [63:0]         resp_data,
  output logic                resp_replay,

  // cancel and retire
  output logic                kill,
  output cancel_reason_t      cancel_reason,
  output logic [2:0]          cancel_ptr,
  output logic [39:6]         cancel_addr,
  output logic [1:0]          cancel_way,
  output logic [3:0]          cancel_fail,
  output logic [3:0]          cancel_ignored,
  output logic [3:0]          cancel_clear,
  output logic [1:0]          victim_way,
  output logic                d_cancel,
  output logic                retire,
  output logic [2:0]          retire_ptr,
  output logic                writeback_request,
  output logic [12:3]         writeback_addr,
  output logic [1:0]          writeback_way,

  // victim tag read after the drains
  output logic                tag_info_valid,
  output logic                tag_info_bad,
  output logic                tag_info_line_valid,
  output logic                tag_info_dirty,
  output logic [26:0]         tag_info_tag,

  // write injection
  input  logic                inj_write_arm,
  input  logic [63:0]         inj_data,
  input  logic [7:0]          inj_check,
  output logic                inj_write_applied,

  // writes and errors
  output macro_write_t        rmw_write,
  output error_event_t        load_event,
  output error_event_t        drain_event
);

  // D stage
  logic                is_lookup;
  logic                is_load;
  logic                is_store;
  logic [1:0]          bank;
  logic [7:0]          computed_check;
  logic [7:0]          syndrome;
  logic [63:0]         corrected;
  logic                data_error;
  logic                check_error;
  logic                double_error;

  logic [31:0]         half [4];
  logic [3:0]          way_bad;
  logic [3:0]          way_valid;
  logic [3:0]          way_dirty;
  logic [3:0]          ignored;
  logic [3:0]          fail;
  logic [3:0]          clean;
  logic [3:0]          c_store_ways;
  logic                null_done;
  logic                parity_cancel;
  logic                miss_cancel;
  logic                ecc_cancel;
  logic                room_cancel;
  logic                cancel_next;
  cancel_reason_t      reason_next;

  logic                c_retiring_store;
  logic                c_same_word;
  logic [SB_DEPTH-1:0] available;
  logic [SB_DEPTH-1:0] target;
  logic                target_alloc;
  logic                no_room;

  logic [63:0]         merged_word;
  logic [7:0]          forwarded;
  logic                c_forward;
  logic [63:0]         aligned;
  logic                present;

  // C register
  logic                c_request;
  logic [2:0]          c_ptr;
  logic                c_write;
  logic [39:3]         c_addr;
  logic [7:0]          c_mask;
  logic [63:0]         c_wdata;
  logic                c_hit;
  logic [1:0]          c_way;
  logic                c_null;
  logic                c_cancel;
  cancel_reason_t      c_reason;
  logic [7:0]          c_syndrome;
  logic                c_check_error;
  logic                c_double_error;
  logic [63:0]         c_word;
  logic [7:0]          c_forwarded;
  logic [3:0]          c_fail;
  logic [3:0]          c_clean;
  logic [3:0]          c_valid_ways;
  logic [3:0]          c_ignored;
  logic [SB_DEPTH-1:0] c_target;
  logic                c_alloc;
  logic [2:0]          c_plru;

  // C stage
  logic [63:0]         c_flip;
  logic [63:0]         kept_word;
  logic [63:0]         correction_word;
  logic                correction_clk;
  logic [2:0]          d_plru;
  logic [1:0]          plru_victim;
  logic [3:0]          eligible;
  logic [3:0]          invalid;
  logic [3:0]          corrected_ways;
  logic [3:0]          uncorrected_ways;

  // read-modify-write
  logic [63:0]         rmw_mask;
  logic [63:0]         rmw_raw_merged;
  logic [63:0]         rmw_kept_flip;
  logic [63:0]         rmw_merged;
  logic [7:0]          rmw_raw_check;
  logic [7:0]          rmw_check;
  logic [31:0]         rmw_half;
  logic                rmw_tag_bad;
  logic                rmw_write_ok;
  logic [63:0]         flip_data;
  logic [63:0]         rmw_word_out;
  logic [31:0]         rmw_check_out;
  logic [63:0]         rmw_tag_out;
  logic [7:0]          flip_check;

  assign is_lookup = (d_kind == OP_LOOKUP);
  assign is_load = is_lookup && !d_write;
  assign is_store = is_lookup && d_write;
  assign bank = d_addr[4:3];

  // syndrome and decode
  cheget_secded_encode u_syndrome (
    .data  (d_word),
    .check (computed_check)
  );

  assign syndrome = d_check_byte ^ computed_check;

  cheget_secded_decode u_decode (
    .data         (d_word),
    .syndrome     (syndrome),
    .corrected    (corrected),
    .data_error   (data_error),
    .check_error  (check_error),
    .double_error (double_error)
  );

  // tag parity of the four ways
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      half[w] = d_tag_rows[32*w +: 32];
      way_bad[w] = d_tag_bad[w];
      way_valid[w] = half[w][27] || half[w][28];
      way_dirty[w] = half[w][29] || half[w][30];
    end
  end

  // The store in C retires at this edge, and its entry names its way from then on.
  always_comb begin
    c_store_ways = '0;
    if (c_retiring_store && c_addr[12:6] == d_addr[12:6]) begin
      c_store_ways[c_way] = 1'b1;
    end
  end

  // Ways ignored until the request retires: those named by the recovery, and
  // on the reissue after a parity cancel each way that failed there and fails
  // again. A way that fails for the first time is a new error.
  assign ignored = d_ignore | (way_bad & d_ignore_suspect);
  assign fail = way_bad & ~ignored & {4{!d_use_correction}};
  assign clean = ~way_dirty & ~sb_named_ways & ~c_store_ways;
  assign null_done = is_lookup && !d_use_correction && !d_hit && (ignored == 4'b1111);

  // store-buffer room for a store
  assign c_retiring_store = c_request && c_write && !c_cancel && c_hit && !c_null;
  assign c_same_word = c_retiring_store && (c_addr[39:3] == d_addr[39:3]) && ((c_target & sb_draining) == '0);

  always_comb begin
    available = sb_free;
    if (c_retiring_store && c_alloc) begin
      available = sb_free & ~c_target;
    end
    target = '0;
    target_alloc = 1'b0;
    no_room = 1'b0;
    if (c_same_word) begin
      target = c_target;
    end else if (sb_open_match != '0) begin
      target = sb_open_match;
    end else begin
      target_alloc = 1'b1;
      no_room = (available == '0);
      for (int i = SB_DEPTH - 1; i >= 0; i--) begin
        if (available[i]) begin
          target = '0;
          target[i] = 1'b1;
        end
      end
    end
  end

  // reasons to cancel, the first one wins
  assign parity_cancel = (fail != 4'b0000);
  assign miss_cancel = !d_hit && !null_done;
  assign ecc_cancel = is_load && d_hit && !d_use_correction && data_error;
  assign room_cancel = is_store && d_hit && no_room;
  assign cancel_next = is_lookup && (parity_cancel || miss_cancel || ecc_cancel || room_cancel);
  assign d_cancel = cancel_next;

  always_comb begin
    if (parity_cancel) begin
      reason_next = CANCEL_PARITY;
    end else if (miss_cancel) begin
      reason_next = CANCEL_MISS;
    end else if (ecc_cancel) begin
      reason_next = CANCEL_ECC;
    end else begin
      reason_next = CANCEL_ROOM;
    end
  end

  // Forwarding, the store in C over the store buffer. A store that completes
  // without a way is dropped and forwards nothing.
  assign c_forward = c_request && c_write && !c_null && (c_addr[39:3] == d_addr[39:3]);

  always_comb begin
    merged_word = (d_word & ~lanes(sb_forward_mask)) | (sb_forward_data & lanes(sb_forward_mask));
    forwarded = sb_forward_mask;
    if (c_forward) begin
      merged_word = (merged_word & ~lanes(c_mask)) | (c_wdata & lanes(c_mask));
      forwarded = forwarded | c_mask;
    end
    if (d_use_correction) begin
      merged_word = correction_word;
      forwarded = '0;
    end
  end

  // aligner
  assign aligned = (merged_word & lanes(d_mask)) >> {d_addr[2:0], 3'b000};

  // Response register, cleared by the kill from C. A load that completes
  // without a way returns zero, so its data needs no parity result.
  assign present = is_load && (d_hit || null_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_data <= '0;
      resp_replay <= 1'b0;
    end else begin
      resp_valid <= present && !kill;
      if (is_load && d_hit && !kill) begin
        resp_data <= aligned;
      end else begin
        resp_data <= '0;
      end
      resp_replay <= kill && resp_valid;
    end
  end

  // C register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_request <= 1'b0;
      c_cancel <= 1'b0;
    end else begin
      c_request <= is_lookup && !kill;
      c_cancel <= cancel_next;
    end
  end

  always_ff @(posedge clk) begin
    c_ptr <= d_ptr;
    c_write <= d_write;
    c_addr <= d_addr[39:3];
    c_mask <= d_mask;
    c_wdata <= d_wdata;
    c_hit <= d_hit;
    c_way <= d_way;
    c_null <= null_done;
    c_reason <= reason_next;
    c_syndrome <= syndrome;
    c_check_error <= is_load && d_hit && !d_use_correction && check_error;
    c_double_error <= is_load && d_hit && !d_use_correction && double_error;
    c_word <= merged_word;
    c_forwarded <= forwarded;
    c_fail <= fail;
    c_clean <= clean;
    c_valid_ways <= way_valid;
    c_ignored <= ignored;
    c_target <= target;
    c_alloc <= target_alloc;
    c_plru <= d_plru;
  end

  // kill and retire
  assign kill = c_request && c_cancel;
  assign retire = c_request && !c_cancel;
  assign retire_ptr = c_ptr;

  assign sb_retire = retire && c_write && c_hit && !c_null;
  assign sb_retire_target = c_target;
  assign sb_retire_alloc = c_alloc;
  assign sb_retire_addr = c_addr[39:3];
  assign sb_retire_way = c_way;
  assign sb_retire_data = c_wdata;
  assign sb_retire_mask = c_mask;

  // corrected word of a cancelled load, forwarded bytes kept
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      c_flip[i] = (c_syndrome == SECDED_COLUMN[i]);
    end
  end

  assign kept_word = c_word ^ (c_flip & ~lanes(c_forwarded));

  cheget_clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (kill && c_reason == CANCEL_ECC),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  always_ff @(posedge correction_clk) begin
    correction_word <= kept_word;
  end

  // write-back of a corrected word or check byte
  assign writeback_request = (kill && c_reason == CANCEL_ECC) || (retire && c_check_error);
  assign writeback_addr = c_addr[12:3];
  assign writeback_way = c_way;

  // Pseudo-LRU bits of the set, read in D. The request retiring from C in
  // the same cycle is older and updates them first.
  assign plru_set = d_addr[12:6];

  always_comb begin
    d_plru = plru_bits;
    if (retire && c_hit && !c_null && c_addr[12:6] == d_addr[12:6]) begin
      d_plru[0] = !c_way[1];
      if (!c_way[1]) begin
        d_plru[1] = !c_way[0];
      end else begin
        d_plru[2] = !c_way[0];
      end
    end
  end

  // Victim choice. A miss is cancelled only once every failing way is
  // ignored, so the ignored ways are the ones to pass over.
  assign plru_victim = c_plru[0] ? {1'b1, c_plru[2]} : {1'b0, c_plru[1]};
  assign eligible = ~c_ignored;
  assign invalid = ~c_valid_ways & eligible;

  always_comb begin
    victim_way = plru_victim;
    if (invalid != 4'b0000) begin
      for (int w = 3; w >= 0; w--) begin
        if (invalid[w]) begin
          victim_way = 2'(w);
        end
      end
    end else if (!eligible[plru_victim]) begin
      for (int w = 3; w >= 0; w--) begin
        if (eligible[w]) begin
          victim_way = 2'(w);
        end
      end
    end
  end

  assign cancel_reason = c_reason;
  assign cancel_ptr = c_ptr;
  assign cancel_addr = c_addr[39:6];
  assign cancel_way = c_way;
  assign cancel_fail = c_fail;
  assign cancel_ignored = c_ignored;
  assign cancel_clear = c_fail & c_clean;

  // pseudo-LRU update of a hit at retire
  assign plru_update = retire && c_hit && !c_null;
  assign plru_update_set = c_addr[12:6];
  assign plru_update_way = c_way;

  // errors found by requests
  assign corrected_ways = c_fail & c_clean;
  assign uncorrected_ways = c_fail & ~c_clean;

  always_comb begin
    load_event = '0;
    load_event.info_way = c_way;
    load_event.info_addr = {c_addr[39:3], 3'b000};
    load_event.info_syndrome = c_syndrome;
    if (kill && c_reason == CANCEL_PARITY) begin
      load_event.info_tag = 1'b1;
      load_event.info_syndrome = '0;
      load_event.info_addr = {c_addr[39:6], 6'd0};
      for (int w = 0; w < 4; w++) begin
        load_event.corrected = load_event.corrected + 3'(corrected_ways[w]);
        load_event.uncorrected = load_event.uncorrected + 3'(uncorrected_ways[w]);
      end
      if (uncorrected_ways != 4'b0000) begin
        load_event.info_uncorrected = 1'b1;
        for (int w = 3; w >= 0; w--) begin
          if (uncorrected_ways[w]) begin
            load_event.info_way = 2'(w);
          end
        end
      end else begin
        for (int w = 3; w >= 0; w--) begin
          if (corrected_ways[w]) begin
            load_event.info_way = 2'(w);
          end
        end
      end
    end else if (kill && c_reason == CANCEL_ECC) begin
      load_event.corrected = 3'd1;
    end else if (retire && c_check_error) begin
      load_event.corrected = 3'd1;
    end else if (retire && c_double_error) begin
      load_event.uncorrected = 3'd1;
      load_event.info_uncorrected = 1'b1;
    end else if (retire && c_null) begin
      load_event.uncorrected = 3'd1;
      load_event.info_uncorrected = 1'b1;
      load_event.info_tag = 1'b1;
      load_event.info_syndrome = '0;
      load_event.info_way = 2'd0;
      load_event.info_addr = {c_addr[39:6], 6'd0};
    end
  end

  // Drain and write-back: correct, merge, encode. The check byte is encoded
  // from the merged raw word and then adjusted by the syndrome when the
  // corrected bit survives the merge, which keeps the decoder and the encoder
  // side by side instead of in series.
  always_comb begin
    rmw_mask = '0;
    if (d_kind == OP_DRAIN) begin
      rmw_mask = lanes(drain_mask);
    end
  end

  assign rmw_raw_merged = (d_word & ~rmw_mask) | (drain_data & rmw_mask);
  assign rmw_kept_flip = (corrected ^ d_word) & ~rmw_mask;
  assign rmw_merged = rmw_raw_merged ^ rmw_kept_flip;

  cheget_secded_encode u_encode (
    .data  (rmw_raw_merged),
    .check (rmw_raw_check)
  );

  assign rmw_check = (rmw_kept_flip != '0) ? (rmw_raw_check ^ syndrome) : rmw_raw_check;

  assign rmw_half = d_tag_rows[32*d_way +: 32];
  assign rmw_tag_bad = d_tag_bad[d_way];

  always_comb begin
    rmw_write_ok = 1'b0;
    if (d_kind == OP_DRAIN) begin
      rmw_write_ok = !double_error && !rmw_tag_bad;
    end else if (d_kind == OP_WRITEBACK) begin
      rmw_write_ok = !double_error;
    end
  end

  // write injection applies to drains only here
  always_comb begin
    flip_data = '0;
    flip_check = '0;
    if (d_kind == OP_DRAIN && inj_write_arm) begin
      flip_data = inj_data;
      flip_check = inj_check;
    end
  end

  assign inj_write_applied = (d_kind == OP_DRAIN) && rmw_write_ok && inj_write_arm;

  // Gate the new word, check row and tag row once, ahead of their bank and
  // way placement, to keep the late write decision off a wide fan-out.
  always_comb begin
    rmw_word_out = '0;
    rmw_check_out = '0;
    rmw_tag_out = '0;
    if (rmw_write_ok) begin
      rmw_word_out = rmw_merged ^ flip_data;
      rmw_check_out = d_check_row;
      rmw_tag_out = d_tag_rows[64*d_way[1] +: 64];

      // We write wide fields through constant slices in a loop, because a
      // variable part-select write flattens to a negative-offset select,
      // and the simulator reads that at offset zero in the mutant runs.
      for (int b = 0; b < 4; b++) begin
        if (bank == 2'(b)) begin
          rmw_check_out[8*b +: 8] = rmw_check ^ flip_check;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (d_way[0] == 1'(h)) begin
          rmw_tag_out[32*h +: 32] = tag_half(rmw_half[26:0], rmw_half[27] || rmw_half[28], 1'b1);
        end
      end
    end
  end

  // rows written by the D stage, enables and addresses ahead of the checks
  always_comb begin
    rmw_write = '0;
    case (d_kind)
      OP_DRAIN, OP_WRITEBACK: begin
        rmw_write.data_ce[4*d_way + bank] = 1'b1;
        rmw_write.data_we[4*d_way + bank] = rmw_write_ok;
        rmw_write.check_ce[d_way] = 1'b1;
        rmw_write.check_we[d_way] = rmw_write_ok;
        for (int b = 0; b < 4; b++) begin
          if (bank == 2'(b)) begin
            rmw_write.data_addr[8*b +: 8] = d_addr[12:5];
            rmw_write.data_wdata[64*b +: 64] = rmw_word_out;
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (d_way == 2'(w)) begin
            rmw_write.check_addr[8*w +: 8] = d_addr[12:5];
            rmw_write.check_wdata[32*w +: 32] = rmw_check_out;
          end
        end
        if (d_kind == OP_DRAIN) begin
          rmw_write.tag_ce[d_way[1]] = 1'b1;
          rmw_write.tag_we[d_way[1]] = rmw_write_ok;
          for (int t = 0; t < 2; t++) begin
            if (d_way[1] == 1'(t)) begin
              rmw_write.tag_addr[7*t +: 7] = d_addr[12:6];
              rmw_write.tag_wdata[64*t +: 64] = rmw_tag_out;
            end
          end
        end
      end
      OP_TAG_CLEAR: begin
        for (int t = 0; t < 2; t++) begin
          if (clear_mask[2*t +: 2] != 2'b00) begin
            rmw_write.tag_ce[t] = 1'b1;
            rmw_write.tag_we[t] = 1'b1;
            rmw_write.tag_addr[7*t +: 7] = d_addr[12:6];
            rmw_write.tag_wdata[64*t +: 64] = d_tag_rows[64*t +: 64];
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (clear_mask[w]) begin
            rmw_write.tag_wdata[32*w +: 32] = tag_half(half[w][26:0], 1'b0, way_dirty[w]);
          end
        end
      end
      OP_TAG_FILL: begin
        rmw_write.tag_ce[d_way[1]] = 1'b1;
        rmw_write.tag_we[d_way[1]] = 1'b1;
        for (int t = 0; t < 2; t++) begin
          if (d_way[1] == 1'(t)) begin
            rmw_write.tag_addr[7*t +: 7] = d_addr[12:6];
            rmw_write.tag_wdata[64*t +: 64] = d_tag_rows[64*t +: 64];
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (d_way == 2'(w)) begin
            rmw_write.tag_wdata[32*w +: 32] = tag_half(fill_tag, 1'b1, 1'b0);
          end
        end
      end
      default: begin
      end
    endcase
  end

  // victim tag after its drains
  assign tag_info_valid = (d_kind == OP_TAG_INFO);
  assign tag_info_bad = rmw_tag_bad;
  assign tag_info_line_valid = rmw_half[27] || rmw_half[28];
  assign tag_info_dirty = rmw_half[29] || rmw_half[30];
  assign tag_info_tag = rmw_half[26:0];

  // errors found by drains and the victim tag read
  always_comb begin
    drain_event = '0;
    drain_event.info_way = d_way;
    drain_event.info_syndrome = syndrome;
    drain_event.info_addr = {drain_addr, 3'b000};
    if (d_kind == OP_DRAIN) begin
      if (rmw_tag_bad) begin
        drain_event.uncorrected = 3'd1;
        drain_event.info_uncorrected = 1'b1;
        drain_event.info_tag = 1'b1;
        drain_event.info_syndrome = '0;
        drain_event.info_addr = {drain_addr[39:6], 6'd0};
      end else if (double_error) begin
        drain_event.uncorrected = 3'd1;
        drain_event.info_uncorrected = 1'b1;
      end else if (data_error || check_error) begin
        drain_event.corrected = 3'd1;
      end
    end else if (d_kind == OP_TAG_INFO && rmw_tag_bad) begin
      drain_event.info_tag = 1'b1;
      drain_event.info_syndrome = '0;
      drain_event.info_addr = {op_line_addr, 6'd0};
      if (tag_info_dirty) begin
        drain_event.uncorrected = 3'd1;
        drain_event.info_uncorrected = 1'b1;
      end else begin
        drain_event.corrected = 3'd1;
      end
    end
  end

endmodule
