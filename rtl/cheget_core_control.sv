// Recovery after a cancel, background drains and the request handshake
//
// A cancel in C moves this sequencer out of idle with its reason. A parity
// error clears the clean failing ways, a full store buffer waits for the write
// of one drain, and a miss drains the victim's entries, rereads its tag, reads
// a dirty victim into the eviction buffer, takes the fill and writes the new
// tag. Every path ends by reissuing the cancelled requests from the replay
// buffer. Write-backs of corrected words wait in a queue of their own, because
// a check-byte error needs one without a cancel.
module cheget_core_control
  import cheget_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sweep_done,

  // cancel and retire
  input  logic           kill,
  input  cancel_reason_t cancel_reason,
  input  logic [2:0]     cancel_ptr,
  input  logic [39:6]    cancel_addr,
  input  logic [1:0]     cancel_way,
  input  logic [3:0]     cancel_fail,
  input  logic [3:0]     cancel_ignored,
  input  logic [3:0]     cancel_clear,
  input  logic [1:0]     victim_way,
  input  logic           retire,
  input  logic [2:0]     retire_ptr,
  input  logic           writeback_request,
  input  logic [12:3]    writeback_addr,
  input  logic [1:0]     writeback_way,
  input  logic           d_cancel,

  // requests
  output logic           req_ready,
  input  logic           replay_pending,
  input  logic [2:0]     replay_ptr,
  input  logic [12:6]    replay_set,
  output logic           reissue_take,
  output logic           reissue_use_correction,
  output logic [1:0]     reissue_correction_way,
  output logic [3:0]     reissue_ignore,
  output logic [3:0]     reissue_ignore_suspect,

  // issue
  input  logic           write_next,
  input  logic           engine_grant,
  input  logic           drain_grant,
  output logic           engine_request,
  output op_kind_t       engine_kind,
  output logic [1:0]     engine_way,
  output logic [12:3]    engine_addr,
  output logic           drain_request,

  // store-buffer drain choice
  output logic           victim_mode,
  output logic [6:0]     victim_set,
  output logic [1:0]     victim_drain_way,
  input  logic           sb_candidate_valid,
  input  logic           sb_victim_pending,
  input  logic           sb_drain_active,
  input  logic           sb_drain_busy,
  input  logic           sb_drain_unwritten,

  // operands of recovery operations
  output logic [3:0]     clear_mask,
  output logic [26:0]    fill_tag,
  output logic [39:6]    op_line_addr,
  output logic           fill_plru_update,

  // victim tag after its drains
  input  logic           tag_info_valid,
  input  logic           tag_info_bad,
  input  logic           tag_info_line_valid,
  input  logic           tag_info_dirty,
  input  logic [26:0]    tag_info_tag,

  // fill and eviction
  output logic           read_start,
  output logic           fill_start,
  output logic [1:0]     fill_way,
  output logic [6:0]     fill_set,
  input  logic           fill_done,
  input  logic           read_busy,
  output logic           evict_start,
  output logic [39:6]    evict_line,
  input  logic           evict_busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_REISSUE,
    STATE_CLEAR,
    STATE_CLEAR_WAIT,
    STATE_FORCE,
    STATE_FORCE_WAIT,
    STATE_VICTIM,
    STATE_VICTIM_DRAIN,
    STATE_VICTIM_TAG,
    STATE_VICTIM_TAG_WAIT,
    STATE_EVICT_LOW,
    STATE_EVICT_HIGH,
    STATE_FILL,
    STATE_TAG_WRITE,
    STATE_TAG_WRITE_WAIT,
    STATE_FINISH
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [1:0]   wait_count;

  logic [6:0]   op_set;
  logic [1:0]   op_way;
  logic [2:0]   miss_ptr;

  logic         writeback_pending;
  logic         writeback_pending_next;
  logic         writeback_queued;
  logic         writeback_push;
  logic         writeback_pop;
  logic [2:0]   writeback_count;
  logic [2:0]   writeback_count_next;
  logic [1:0]   writeback_head;
  logic [1:0]   writeback_tail;
  logic [12:3]  writeback_queue_addr [4];
  logic [1:0]   writeback_queue_way [4];
  logic [12:3]  writeback_held_addr;
  logic [1:0]   writeback_held_way;

  logic         correction_valid;
  logic [2:0]   correction_ptr;
  logic [1:0]   correction_way;

  logic         ignore_valid;
  logic [2:0]   ignore_ptr;
  logic [6:0]   ignore_set;
  logic [3:0]   ignore_mask;
  logic [3:0]   ignore_suspect;

  logic         correction_load;
  logic         rmw_issue;

  // next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
      end
      STATE_REISSUE: begin
        if (!replay_pending) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CLEAR: begin
        if (engine_grant) begin
          state_next = STATE_CLEAR_WAIT;
        end
      end
      STATE_CLEAR_WAIT: begin
        if (wait_count == 2'd0) begin
          state_next = STATE_REISSUE;
        end
      end
      // A drain already in flight frees its own entry, so the force lapses
      // and the reissue waits only for the write of that drain.
      STATE_FORCE: begin
        if (sb_drain_active || drain_grant) begin
          state_next = STATE_FORCE_WAIT;
        end else if (!sb_candidate_valid) begin
          state_next = STATE_REISSUE;
        end
      end
      STATE_FORCE_WAIT: begin
        if (!sb_drain_unwritten) begin
          state_next = STATE_REISSUE;
        end
      end
      STATE_VICTIM: begin
        state_next = STATE_VICTIM_DRAIN;
      end
      STATE_VICTIM_DRAIN: begin
        if (!sb_drain_active && !drain_grant && !sb_candidate_valid && !sb_victim_pending) begin
          state_next = STATE_VICTIM_TAG;
        end
      end
      STATE_VICTIM_TAG: begin
        if (engine_grant) begin
          state_next = STATE_VICTIM_TAG_WAIT;
        end
      end
      STATE_VICTIM_TAG_WAIT: begin
        if (tag_info_valid) begin
          if (tag_info_bad) begin
            if (tag_info_dirty) begin
              state_next = STATE_REISSUE;
            end else begin
              state_next = STATE_CLEAR;
            end
          end else if (tag_info_line_valid && tag_info_dirty) begin
            state_next = STATE_EVICT_LOW;
          end else begin
            state_next = STATE_FILL;
          end
        end
      end
      STATE_EVICT_LOW: begin
        if (engine_grant) begin
          state_next = STATE_EVICT_HIGH;
        end
      end
      STATE_EVICT_HIGH: begin
        if (engine_grant) begin
          state_next = STATE_FILL;
        end
      end
      STATE_FILL: begin
        if (fill_done) begin
          state_next = STATE_TAG_WRITE;
        end
      end
      STATE_TAG_WRITE: begin
        if (engine_grant) begin
          state_next = STATE_TAG_WRITE_WAIT;
        end
      end
      STATE_TAG_WRITE_WAIT: begin
        if (wait_count == 2'd0) begin
          state_next = STATE_FINISH;
        end
      end
      STATE_FINISH: begin
        if (!evict_busy && !read_busy) begin
          state_next = STATE_REISSUE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // only a request in flight can be cancelled
    if (kill) begin
      case (cancel_reason)
        CANCEL_PARITY: begin
          if (cancel_clear != 4'b0000) begin
            state_next = STATE_CLEAR;
          end else begin
            state_next = STATE_REISSUE;
          end
        end
        CANCEL_MISS: begin
          state_next = STATE_VICTIM;
        end
        CANCEL_ECC: begin
          state_next = STATE_REISSUE;
        end
        default: begin
          state_next = STATE_FORCE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= '0;
    end else begin
      state <= state_next;
      if (engine_grant) begin
        wait_count <= 2'd2;
      end else if (wait_count != 2'd0) begin
        wait_count <= wait_count - 2'd1;
      end
    end
  end

  // operands of the miss or the tag clear
  always_ff @(posedge clk) begin
    if (kill) begin
      op_set <= cancel_addr[12:6];
      op_way <= victim_way;
      op_line_addr <= cancel_addr[39:6];
      miss_ptr <= cancel_ptr;
      clear_mask <= cancel_clear;
    end else if (state == STATE_VICTIM_TAG_WAIT && tag_info_valid) begin
      clear_mask <= 4'b0001 << op_way;
      evict_line <= {tag_info_tag, op_set};
    end
  end

  assign fill_tag = op_line_addr[39:13];
  assign fill_plru_update = (state == STATE_TAG_WRITE_WAIT) && (wait_count == 2'd0);
  assign fill_way = op_way;
  assign fill_set = op_set;
  assign victim_set = op_set;
  assign victim_drain_way = op_way;
  assign victim_mode = (state == STATE_VICTIM) || (state == STATE_VICTIM_DRAIN);

  // fill and eviction starts
  assign read_start = (state == STATE_VICTIM_TAG_WAIT) && tag_info_valid && !tag_info_bad;
  assign evict_start = (state == STATE_EVICT_LOW) && engine_grant;
  assign fill_start = ((state == STATE_VICTIM_TAG_WAIT) && (state_next == STATE_FILL)) || ((state == STATE_EVICT_HIGH) && engine_grant);

  // Pending write-backs, in order. req_ready falls with the first, but the
  // four requests already in flight can each still find a check-byte error,
  // so the queue holds four. A word already queued is not queued again,
  // which keeps a stuck bit from costing a write-back per load.
  always_comb begin
    writeback_queued = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < writeback_count && writeback_queue_addr[writeback_head + 2'(i)] == writeback_addr && writeback_queue_way[writeback_head + 2'(i)] == writeback_way) begin
        writeback_queued = 1'b1;
      end
    end
  end

  assign writeback_push = writeback_request && !writeback_queued && (writeback_count != 3'd4);
  assign writeback_pop = engine_grant && engine_kind == OP_WRITEBACK;
  assign writeback_count_next = writeback_count + {2'b00, writeback_push} - {2'b00, writeback_pop};
  assign writeback_pending = (writeback_count != 3'd0);
  assign writeback_pending_next = (writeback_count_next != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_count <= '0;
      writeback_head <= '0;
    end else begin
      writeback_count <= writeback_count_next;
      if (writeback_pop) begin
        writeback_head <= writeback_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_push) begin
      writeback_queue_addr[writeback_tail] <= writeback_addr;
      writeback_queue_way[writeback_tail] <= writeback_way;
    end
  end

  assign writeback_tail = writeback_head + writeback_count[1:0];
  assign writeback_held_addr = writeback_queue_addr[writeback_head];
  assign writeback_held_way = writeback_queue_way[writeback_head];

  // kept word of a cancelled load, and ways to ignore on a reissue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      ignore_valid <= 1'b0;
    end else begin
      if (kill && cancel_reason == CANCEL_ECC) begin
        correction_valid <= 1'b1;
      end else if (retire && retire_ptr == correction_ptr) begin
        correction_valid <= 1'b0;
      end
      if (kill && cancel_reason == CANCEL_PARITY) begin
        ignore_valid <= 1'b1;
      end else if (state == STATE_VICTIM_TAG_WAIT && tag_info_valid && tag_info_bad) begin
        ignore_valid <= 1'b1;
      end else if (retire && retire_ptr == ignore_ptr) begin
        ignore_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kill && cancel_reason == CANCEL_ECC) begin
      correction_ptr <= cancel_ptr;
      correction_way <= cancel_way;
    end
    if (kill && cancel_reason == CANCEL_PARITY) begin
      ignore_ptr <= cancel_ptr;
      ignore_set <= cancel_addr[12:6];
      if (ignore_valid && ignore_ptr == cancel_ptr) begin
        ignore_suspect <= ignore_suspect | cancel_fail;
      end else begin
        ignore_mask <= '0;
        ignore_suspect <= cancel_fail;
      end
    end else if (state == STATE_VICTIM_TAG_WAIT && tag_info_valid && tag_info_bad) begin
      ignore_ptr <= miss_ptr;
      ignore_set <= op_set;
      if (ignore_valid && ignore_ptr == miss_ptr) begin
        ignore_mask <= ignore_mask | (4'b0001 << op_way);
      end else begin
        ignore_mask <= 4'b0001 << op_way;
        ignore_suspect <= '0;
      end
    end else if (kill && ignore_valid && ignore_ptr == cancel_ptr) begin
      ignore_mask <= ignore_mask | cancel_ignored;
    end
  end

  // reissue, where the load that returns the kept word needs no macro
  assign correction_load = correction_valid && (replay_ptr == correction_ptr);
  assign reissue_take = (state == STATE_REISSUE) && replay_pending && !kill && (correction_load || (!writeback_pending && !write_next));
  assign reissue_use_correction = correction_load;
  assign reissue_correction_way = correction_way;

  always_comb begin
    reissue_ignore = '0;
    reissue_ignore_suspect = '0;
    if (ignore_valid && replay_ptr == ignore_ptr && replay_set == ignore_set) begin
      reissue_ignore = ignore_mask;
      reissue_ignore_suspect = ignore_suspect;
    end
  end

  // recovery operations
  always_comb begin
    engine_request = 1'b0;
    engine_kind = OP_NONE;
    engine_way = op_way;
    engine_addr = {op_set, 3'b000};
    case (state)
      STATE_IDLE, STATE_REISSUE: begin
        if (writeback_pending) begin
          engine_request = 1'b1;
          engine_kind = OP_WRITEBACK;
          engine_way = writeback_held_way;
          engine_addr = writeback_held_addr;
        end
      end
      STATE_CLEAR: begin
        engine_request = 1'b1;
        engine_kind = OP_TAG_CLEAR;
      end
      STATE_VICTIM_TAG: begin
        engine_request = 1'b1;
        engine_kind = OP_TAG_INFO;
      end
      STATE_EVICT_LOW: begin
        engine_request = 1'b1;
        engine_kind = OP_EVICT;
      end
      STATE_EVICT_HIGH: begin
        engine_request = 1'b1;
        engine_kind = OP_EVICT;
        engine_addr = {op_set, 3'b100};
      end
      STATE_TAG_WRITE: begin
        engine_request = 1'b1;
        engine_kind = OP_TAG_FILL;
      end
      default: begin
      end
    endcase
  end

  // drains in idle cycles, by force and for the victim line
  always_comb begin
    drain_request = 1'b0;
    case (state)
      STATE_IDLE: begin
        drain_request = sweep_done && !writeback_pending && sb_candidate_valid && !sb_drain_busy;
      end
      STATE_FORCE: begin
        drain_request = sb_candidate_valid && !sb_drain_active;
      end
      STATE_VICTIM_DRAIN: begin
        drain_request = sb_candidate_valid && !sb_drain_busy;
      end
      default: begin
      end
    endcase
  end

  // req_ready, low before a write cycle and while recovering
  assign rmw_issue = drain_grant || (engine_grant && is_rmw(engine_kind));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= sweep_done && (state_next == STATE_IDLE) && !writeback_pending_next && !rmw_issue && !d_cancel && !kill;
    end
  end

endmodule
