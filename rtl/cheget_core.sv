// One copy of the cache logic: lookup pipeline, check and replay, store buffer,
// fill and eviction, and registers
module cheget_core #(
  parameter int SB_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // core request and response
  input  logic          req_valid,
  output logic          req_ready,
  input  logic          req_write,
  input  logic [39:0]   req_addr,
  input  logic [63:0]   req_wdata,
  input  logic [7:0]    req_mask,
  output logic          resp_valid,
  output logic [63:0]   resp_data,
  output logic          resp_replay,

  // L2
  output logic          l2_rd_valid,
  input  logic          l2_rd_ready,
  output logic [39:6]   l2_rd_addr,
  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [127:0]  l2_fill_data,
  input  logic          l2_fill_last,
  output logic          l2_evict_valid,
  input  logic          l2_evict_ready,
  output logic [39:6]   l2_evict_addr,
  output logic [127:0]  l2_evict_data,
  output logic          l2_evict_last,

  // register access
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error,

  // faults
  output logic          fault_corrected,
  output logic          fault_uncorrected,

  // injection controls
  output logic          inj_read_enable,
  output logic [31:0]   inj_read_target,
  output logic          inj_lockstep,

  // data macros
  output logic [31:0]   data_addr,
  output logic [255:0]  data_wdata,
  output logic [15:0]   data_ce,
  output logic [15:0]   data_we,
  input  logic [1023:0] data_rdata,

  // check macros
  output logic [31:0]   check_addr,
  output logic [127:0]  check_wdata,
  output logic [3:0]    check_ce,
  output logic [3:0]    check_we,
  input  logic [127:0]  check_rdata,

  // tag macros
  output logic [13:0]   tag_addr,
  output logic [127:0]  tag_wdata,
  output logic [1:0]    tag_ce,
  output logic [1:0]    tag_we,
  input  logic [127:0]  tag_rdata
);

  import cheget_pkg::*;

  // replay buffer
  logic                accept;
  logic [2:0]          write_ptr;
  logic                replay_pending;
  logic [2:0]          replay_ptr;
  logic                replay_write;
  logic [39:0]         replay_addr;
  logic [7:0]          replay_mask;
  logic                reissue_take;
  logic                reissue_use_correction;
  logic [1:0]          reissue_correction_way;
  logic [3:0]          reissue_ignore;
  logic [3:0]          reissue_ignore_suspect;

  // Q register input
  logic                q_load;
  logic [2:0]          q_in_ptr;
  logic                q_in_write;
  logic [39:0]         q_in_addr;
  logic [7:0]          q_in_mask;
  logic                q_in_use_correction;
  logic [3:0]          q_in_ignore;
  logic [3:0]          q_in_ignore_suspect;

  // issue
  logic                engine_request;
  op_kind_t            engine_kind;
  logic [1:0]          engine_way;
  logic [12:3]         engine_addr;
  logic                engine_grant;
  logic                drain_request;
  logic                drain_grant;
  logic                write_next;
  macro_write_t        rmw_write;
  macro_write_t        fill_write;
  logic                fill_write_slot;

  // R stage
  op_kind_t            r_kind;
  logic [1:0]          r_way;
  logic [39:3]         r_word_addr;

  // D register
  op_kind_t            d_kind;
  logic [2:0]          d_ptr;
  logic                d_write;
  logic [39:0]         d_addr;
  logic [7:0]          d_mask;
  logic                d_use_correction;
  logic [3:0]          d_ignore;
  logic [3:0]          d_ignore_suspect;
  logic                d_hit;
  logic [1:0]          d_way;
  logic [63:0]         d_word;
  logic [31:0]         d_check_row;
  logic [7:0]          d_check_byte;
  logic [127:0]        d_tag_rows;
  logic [3:0]          d_tag_bad;
  logic [63:0]         d_wdata;

  // store buffer
  logic [63:0]         sb_forward_data;
  logic [7:0]          sb_forward_mask;
  logic [SB_DEPTH-1:0] sb_open_match;
  logic [SB_DEPTH-1:0] sb_free;
  logic [SB_DEPTH-1:0] sb_draining;
  logic [3:0]          sb_named_ways;
  logic                sb_retire;
  logic [SB_DEPTH-1:0] sb_retire_target;
  logic                sb_retire_alloc;
  logic [39:3]         sb_retire_addr;
  logic [1:0]          sb_retire_way;
  logic [63:0]         sb_retire_data;
  logic [7:0]          sb_retire_mask;
  logic                victim_mode;
  logic [6:0]          victim_set;
  logic [1:0]          victim_drain_way;
  logic                sb_victim_pending;
  logic                sb_candidate_valid;
  logic [1:0]          sb_candidate_way;
  logic [12:3]         sb_candidate_addr;
  logic                sb_candidate_matched;
  logic                sb_drain_active;
  logic                sb_drain_busy;
  logic                sb_drain_unwritten;
  logic                drain_allowed;
  logic [39:3]         drain_addr;
  logic [63:0]         drain_data;
  logic [7:0]          drain_mask;

  // cancel and retire
  logic                kill;
  cancel_reason_t      cancel_reason;
  logic [2:0]          cancel_ptr;
  logic [39:6]         cancel_addr;
  logic [1:0]          cancel_way;
  logic [3:0]          cancel_fail;
  logic [3:0]          cancel_ignored;
  logic [3:0]          cancel_clear;
  logic [1:0]          victim_way;
  logic                d_cancel;
  logic                retire;
  logic [2:0]          retire_ptr;
  logic                writeback_request;
  logic [12:3]         writeback_addr;
  logic [1:0]          writeback_way;

  // recovery operands
  logic [3:0]          clear_mask;
  logic [26:0]         fill_tag;
  logic [39:6]         op_line_addr;
  logic                tag_info_valid;
  logic                tag_info_bad;
  logic                tag_info_line_valid;
  logic                tag_info_dirty;
  logic [26:0]         tag_info_tag;

  // pseudo-LRU
  logic [6:0]          plru_set;
  logic [2:0]          plru_bits;
  logic                hit_plru_update;
  logic [6:0]          hit_plru_set;
  logic [1:0]          hit_plru_way;
  logic                fill_plru_update;

  // fill and eviction
  logic                read_start;
  logic                read_busy;
  logic                fill_start;
  logic [1:0]          fill_way;
  logic [6:0]          fill_set;
  logic                fill_done;
  logic                evict_start;
  logic [39:6]         evict_line;
  logic                evict_busy;
  logic                sweep_done;

  // registers and errors
  error_event_t        load_event;
  error_event_t        drain_event;
  error_event_t        evict_event;
  logic                inj_write_arm;
  logic [63:0]         inj_data;
  logic [7:0]          inj_check;
  logic                drain_inj_applied;
  logic                fill_inj_applied;

  // requests and reissues
  assign accept = req_valid && req_ready;

  cheget_core_replay u_replay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_mask    (req_mask),
    .write_ptr   (write_ptr),
    .rewind      (kill),
    .rewind_ptr  (cancel_ptr),
    .take        (reissue_take),
    .pending     (replay_pending),
    .issue_ptr   (replay_ptr),
    .issue_write (replay_write),
    .issue_addr  (replay_addr),
    .issue_mask  (replay_mask),
    .data_ptr    (d_ptr[1:0]),
    .data_wdata  (d_wdata)
  );

  assign q_load = accept || reissue_take;
  assign q_in_ptr = accept ? write_ptr : replay_ptr;
  assign q_in_write = accept ? req_write : replay_write;
  assign q_in_addr = accept ? req_addr : replay_addr;
  assign q_in_mask = accept ? req_mask : replay_mask;
  assign q_in_use_correction = !accept && reissue_use_correction;
  assign q_in_ignore = accept ? 4'b0000 : reissue_ignore;
  assign q_in_ignore_suspect = accept ? 4'b0000 : reissue_ignore_suspect;

  // lookup pipeline
  cheget_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .q_load          (q_load),
    .q_in_ptr        (q_in_ptr),
    .q_in_write      (q_in_write),
    .q_in_addr       (q_in_addr),
    .q_in_mask       (q_in_mask),
    .q_in_use_correction   (q_in_use_correction),
    .q_in_correction_way   (reissue_correction_way),
    .q_in_ignore     (q_in_ignore),
    .q_in_ignore_suspect (q_in_ignore_suspect),
    .kill            (kill),
    .engine_request  (engine_request),
    .engine_kind     (engine_kind),
    .engine_way      (engine_way),
    .engine_addr     (engine_addr),
    .engine_grant    (engine_grant),
    .drain_request   (drain_allowed),
    .drain_way       (sb_candidate_way),
    .drain_addr      (sb_candidate_addr),
    .drain_grant     (drain_grant),
    .rmw_write       (rmw_write),
    .fill_write      (fill_write),
    .fill_write_slot (fill_write_slot),
    .write_next      (write_next),
    .r_kind          (r_kind),
    .r_way           (r_way),
    .r_word_addr     (r_word_addr),
    .d_kind          (d_kind),
    .d_ptr           (d_ptr),
    .d_write         (d_write),
    .d_addr          (d_addr),
    .d_mask          (d_mask),
    .d_use_correction      (d_use_correction),
    .d_ignore        (d_ignore),
    .d_ignore_suspect (d_ignore_suspect),
    .d_hit           (d_hit),
    .d_way           (d_way),
    .d_word          (d_word),
    .d_check_row     (d_check_row),
    .d_check_byte    (d_check_byte),
    .d_tag_rows      (d_tag_rows),
    .d_tag_bad       (d_tag_bad),
    .data_addr       (data_addr),
    .data_wdata      (data_wdata),
    .data_ce         (data_ce),
    .data_we         (data_we),
    .data_rdata      (data_rdata),
    .check_addr      (check_addr),
    .check_wdata     (check_wdata),
    .check_ce        (check_ce),
    .check_we        (check_we),
    .check_rdata     (check_rdata),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_ce          (tag_ce),
    .tag_we          (tag_we),
    .tag_rdata       (tag_rdata)
  );

  // check and replay
  cheget_check #(
    .SB_DEPTH (SB_DEPTH)
  ) u_check (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .d_kind              (d_kind),
    .d_ptr               (d_ptr),
    .d_write             (d_write),
    .d_addr              (d_addr),
    .d_mask              (d_mask),
    .d_use_correction          (d_use_correction),
    .d_ignore            (d_ignore),
    .d_ignore_suspect    (d_ignore_suspect),
    .d_hit               (d_hit),
    .d_way               (d_way),
    .d_word              (d_word),
    .d_check_row         (d_check_row),
    .d_check_byte        (d_check_byte),
    .d_tag_rows          (d_tag_rows),
    .d_tag_bad           (d_tag_bad),
    .d_wdata             (d_wdata),
    .sb_forward_data     (sb_forward_data),
    .sb_forward_mask     (sb_forward_mask),
    .sb_open_match       (sb_open_match),
    .sb_free             (sb_free),
    .sb_draining         (sb_draining),
    .sb_named_ways       (sb_named_ways),
    .sb_retire           (sb_retire),
    .sb_retire_target    (sb_retire_target),
    .sb_retire_alloc     (sb_retire_alloc),
    .sb_retire_addr      (sb_retire_addr),
    .sb_retire_way       (sb_retire_way),
    .sb_retire_data      (sb_retire_data),
    .sb_retire_mask      (sb_retire_mask),
    .drain_addr          (drain_addr),
    .drain_data          (drain_data),
    .drain_mask          (drain_mask),
    .clear_mask          (clear_mask),
    .fill_tag            (fill_tag),
    .op_line_addr        (op_line_addr),
    .plru_set            (plru_set),
    .plru_bits           (plru_bits),
    .plru_update         (hit_plru_update),
    .plru_update_set     (hit_plru_set),
    .plru_update_way     (hit_plru_way),
    .resp_valid          (resp_valid),
    .resp_data           (resp_data),
    .resp_replay         (resp_replay),
    .kill                (kill),
    .cancel_reason       (cancel_reason),
    .cancel_ptr          (cancel_ptr),
    .cancel_addr         (cancel_addr),
    .cancel_way          (cancel_way),
    .cancel_fail         (cancel_fail),
    .cancel_ignored      (cancel_ignored),
    .cancel_clear        (cancel_clear),
    .victim_way          (victim_way),
    .d_cancel            (d_cancel),
    .retire              (retire),
    .retire_ptr          (retire_ptr),
    .writeback_request   (writeback_request),
    .writeback_addr      (writeback_addr),
    .writeback_way       (writeback_way),
    .tag_info_valid      (tag_info_valid),
    .tag_info_bad        (tag_info_bad),
    .tag_info_line_valid (tag_info_line_valid),
    .tag_info_dirty      (tag_info_dirty),
    .tag_info_tag        (tag_info_tag),
    .inj_write_arm       (inj_write_arm),
    .inj_data            (inj_data),
    .inj_check           (inj_check),
    .inj_write_applied   (drain_inj_applied),
    .rmw_write           (rmw_write),
    .load_event          (load_event),
    .drain_event         (drain_event)
  );

  // store buffer
  cheget_store_buffer #(
    .SB_DEPTH (SB_DEPTH)
  ) u_store_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lookup_addr     (r_word_addr),
    .query_set       (d_addr[12:6]),
    .forward_data    (sb_forward_data),
    .forward_mask    (sb_forward_mask),
    .open_match      (sb_open_match),
    .free            (sb_free),
    .draining        (sb_draining),
    .named_ways      (sb_named_ways),
    .retire          (sb_retire),
    .retire_target   (sb_retire_target),
    .retire_alloc    (sb_retire_alloc),
    .retire_addr     (sb_retire_addr),
    .retire_way      (sb_retire_way),
    .retire_data     (sb_retire_data),
    .retire_mask     (sb_retire_mask),
    .victim_mode     (victim_mode),
    .victim_set      (victim_set),
    .victim_way      (victim_drain_way),
    .victim_pending  (sb_victim_pending),
    .candidate_valid (sb_candidate_valid),
    .candidate_way   (sb_candidate_way),
    .candidate_addr  (sb_candidate_addr),
    .candidate_matched (sb_candidate_matched),
    .drain_grant     (drain_grant),
    .drain_active    (sb_drain_active),
    .drain_busy      (sb_drain_busy),
    .drain_unwritten (sb_drain_unwritten),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .drain_mask      (drain_mask)
  );

  // A store in D that names the drain candidate would merge into it one edge
  // after the drain starts, so the drain waits until that store has retired.
  assign drain_allowed = drain_request && !(d_kind == OP_LOOKUP && d_write && sb_candidate_matched);

  // victim choice
  cheget_plru u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .lookup_set (plru_set),
    .lookup_bits (plru_bits),
    .update     (hit_plru_update || fill_plru_update),
    .update_set (hit_plru_update ? hit_plru_set : fill_set),
    .update_way (hit_plru_update ? hit_plru_way : fill_way)
  );

  // recovery and handshake
  cheget_core_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .sweep_done          (sweep_done),
    .kill                (kill),
    .cancel_reason       (cancel_reason),
    .cancel_ptr          (cancel_ptr),
    .cancel_addr         (cancel_addr),
    .cancel_way          (cancel_way),
    .cancel_fail         (cancel_fail),
    .cancel_ignored      (cancel_ignored),
    .cancel_clear        (cancel_clear),
    .victim_way          (victim_way),
    .retire              (retire),
    .retire_ptr          (retire_ptr),
    .writeback_request   (writeback_request),
    .writeback_addr      (writeback_addr),
    .writeback_way       (writeback_way),
    .d_cancel            (d_cancel),
    .req_ready           (req_ready),
    .replay_pending      (replay_pending),
    .replay_ptr          (replay_ptr),
    .replay_set          (replay_addr[12:6]),
    .reissue_take        (reissue_take),
    .reissue_use_correction    (reissue_use_correction),
    .reissue_correction_way    (reissue_correction_way),
    .reissue_ignore      (reissue_ignore),
    .reissue_ignore_suspect (reissue_ignore_suspect),
    .write_next          (write_next),
    .engine_grant        (engine_grant),
    .drain_grant         (drain_grant),
    .engine_request      (engine_request),
    .engine_kind         (engine_kind),
    .engine_way          (engine_way),
    .engine_addr         (engine_addr),
    .drain_request       (drain_request),
    .victim_mode         (victim_mode),
    .victim_set          (victim_set),
    .victim_drain_way    (victim_drain_way),
    .sb_candidate_valid  (sb_candidate_valid),
    .sb_victim_pending   (sb_victim_pending),
    .sb_drain_active     (sb_drain_active),
    .sb_drain_busy       (sb_drain_busy),
    .sb_drain_unwritten  (sb_drain_unwritten),
    .clear_mask          (clear_mask),
    .fill_tag            (fill_tag),
    .op_line_addr        (op_line_addr),
    .fill_plru_update    (fill_plru_update),
    .tag_info_valid      (tag_info_valid),
    .tag_info_bad        (tag_info_bad),
    .tag_info_line_valid (tag_info_line_valid),
    .tag_info_dirty      (tag_info_dirty),
    .tag_info_tag        (tag_info_tag),
    .read_start          (read_start),
    .fill_start          (fill_start),
    .fill_way            (fill_way),
    .fill_set            (fill_set),
    .fill_done           (fill_done),
    .read_busy           (read_busy),
    .evict_start         (evict_start),
    .evict_line          (evict_line),
    .evict_busy          (evict_busy)
  );

  // L2 side
  cheget_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_start        (read_start),
    .read_line         (op_line_addr),
    .read_busy         (read_busy),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (l2_rd_addr),
    .fill_start        (fill_start),
    .fill_way          (fill_way),
    .fill_set          (fill_set),
    .fill_done         (fill_done),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_last      (l2_fill_last),
    .evict_start       (evict_start),
    .evict_line        (evict_line),
    .evict_way         (fill_way),
    .r_kind            (r_kind),
    .r_way             (r_way),
    .r_half            (r_word_addr[5]),
    .data_rdata        (data_rdata),
    .check_rdata       (check_rdata),
    .evict_busy        (evict_busy),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (l2_evict_ready),
    .l2_evict_addr     (l2_evict_addr),
    .l2_evict_data     (l2_evict_data),
    .l2_evict_last     (l2_evict_last),
    .evict_event       (evict_event),
    .sweep_done        (sweep_done),
    .fill_write        (fill_write),
    .fill_write_slot   (fill_write_slot),
    .inj_write_arm     (inj_write_arm),
    .inj_data          (inj_data),
    .inj_check         (inj_check),
    .inj_write_applied (fill_inj_applied)
  );

  // registers
  cheget_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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
    .fault_corrected   (fault_corrected),
    .fault_uncorrected (fault_uncorrected),
    .inj_write_applied (drain_inj_applied || fill_inj_applied),
    .inj_write_arm     (inj_write_arm),
    .inj_data          (inj_data),
    .inj_check         (inj_check),
    .inj_read_enable   (inj_read_enable),
    .inj_read_target   (inj_read_target),
    .inj_lockstep      (inj_lockstep)
  );

endmodule
