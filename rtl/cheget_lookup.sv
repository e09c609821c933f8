// Request register, macro port arbitration and the read stage
//
// The Q register holds the request that reads the macros in this cycle. When it
// is empty, a recovery operation or else a store-buffer drain may read instead.
// A write from the D stage or from the fill path owns every macro in its cycle,
// and the issue logic upstream keeps requests out of those cycles. The read
// stage compares the tags, selects bank and way, and registers the word, the
// check row and both tag rows for the D stage.
module cheget_lookup
  import cheget_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Q register load
  input  logic           q_load,
  input  logic [2:0]     q_in_ptr,
  input  logic           q_in_write,
  input  logic [39:0]    q_in_addr,
  input  logic [7:0]     q_in_mask,
  input  logic           q_in_use_correction,
  input  logic [1:0]     q_in_correction_way,
  input  logic [3:0]     q_in_ignore,
  input  logic [3:0]     q_in_ignore_suspect,
  input  logic           kill,

  // recovery operation
  input  logic           engine_request,
  input  op_kind_t       engine_kind,
  input  logic [1:0]     engine_way,
  input  logic [12:3]    engine_addr,
  output logic           engine_grant,

  // store-buffer drain
  input  logic           drain_request,
  input  logic [1:0]     drain_way,
  input  logic [12:3]    drain_addr,
  output logic           drain_grant,

  // writes of this cycle
  input  macro_write_t   rmw_write,
  input  macro_write_t   fill_write,
  input  logic           fill_write_slot,

  // issue state
  output logic           write_next,

  // R stage
  output op_kind_t       r_kind,
  output logic [1:0]     r_way,
  output logic [39:3]    r_word_addr,

  // D register
  output op_kind_t       d_kind,
  output logic [2:0]     d_ptr,
  output logic           d_write,
  output logic [39:0]    d_addr,
  output logic [7:0]     d_mask,
  output logic           d_use_correction,
  output logic [3:0]     d_ignore,
  output logic [3:0]     d_ignore_suspect,
  output logic           d_hit,
  output logic [1:0]     d_way,
  output logic [63:0]    d_word,
  output logic [31:0]    d_check_row,
  output logic [7:0]     d_check_byte,
  output logic [127:0]   d_tag_rows,
  output logic [3:0]     d_tag_bad,

  // macros
  output logic [31:0]    data_addr,
  output logic [255:0]   data_wdata,
  output logic [15:0]    data_ce,
  output logic [15:0]    data_we,
  input  logic [1023:0]  data_rdata,
  output logic [31:0]    check_addr,
  output logic [127:0]   check_wdata,
  output logic [3:0]     check_ce,
  output logic [3:0]     check_we,
  input  logic [127:0]   check_rdata,
  output logic [13:0]    tag_addr,
  output logic [127:0]   tag_wdata,
  output logic [1:0]     tag_ce,
  output logic [1:0]     tag_we,
  input  logic [127:0]   tag_rdata
);

  logic         q_valid;
  logic [2:0]   q_ptr;
  logic         q_write;
  logic [39:0]  q_addr;
  logic [7:0]   q_mask;
  logic         q_use_correction;
  logic [1:0]   q_correction_way;
  logic [3:0]   q_ignore;
  logic [3:0]   q_ignore_suspect;

  logic [2:0]   r_ptr;
  logic         r_write;
  logic [39:0]  r_addr;
  logic [7:0]   r_mask;
  logic         r_use_correction;
  logic [3:0]   r_ignore;
  logic [3:0]   r_ignore_suspect;

  logic         write_slot;
  op_kind_t     issue_kind;
  logic [12:3]  issue_addr;
  logic [1:0]   issue_way;

  logic [15:0]  read_data_ce;
  logic [31:0]  read_data_addr;
  logic [3:0]   read_check_ce;
  logic [31:0]  read_check_addr;
  logic [1:0]   read_tag_ce;
  logic [13:0]  read_tag_addr;

  logic [3:0]   tag_bad;
  logic [3:0]   way_hit;
  logic [3:0]   way_select;
  logic         hit;
  logic [1:0]   hit_way;
  logic [63:0]  word;
  logic [31:0]  check_row;
  logic [7:0]   check_byte;

  // Q register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= q_load && !kill;
    end
  end

  always_ff @(posedge clk) begin
    if (q_load) begin
      q_ptr <= q_in_ptr;
      q_write <= q_in_write;
      q_addr <= q_in_addr;
      q_mask <= q_in_mask;
      q_use_correction <= q_in_use_correction;
      q_correction_way <= q_in_correction_way;
      q_ignore <= q_in_ignore;
      q_ignore_suspect <= q_in_ignore_suspect;
    end
  end

  // arbitration
  assign write_slot = is_rmw(d_kind) || fill_write_slot;
  assign engine_grant = engine_request && !q_valid && !write_slot && !(is_rmw(engine_kind) && is_rmw(r_kind));
  assign drain_grant = drain_request && !q_valid && !write_slot && !engine_request && !is_rmw(r_kind);
  assign write_next = is_rmw(r_kind);

  always_comb begin
    issue_kind = OP_NONE;
    issue_addr = '0;
    issue_way = '0;
    if (q_valid) begin
      issue_kind = OP_LOOKUP;
      issue_addr = q_addr[12:3];
      issue_way = q_correction_way;
    end else if (engine_grant) begin
      issue_kind = engine_kind;
      issue_addr = engine_addr;
      issue_way = engine_way;
    end else if (drain_grant) begin
      issue_kind = OP_DRAIN;
      issue_addr = drain_addr;
      issue_way = drain_way;
    end
  end

  // read enables and addresses
  always_comb begin
    read_data_ce = '0;
    read_data_addr = '0;
    read_check_ce = '0;
    read_check_addr = '0;
    read_tag_ce = '0;
    read_tag_addr = '0;
    case (issue_kind)
      OP_LOOKUP: begin
        if (!q_use_correction) begin
          read_tag_ce = 2'b11;
          read_tag_addr = {2{issue_addr[12:6]}};
          if (!q_write) begin
            for (int w = 0; w < 4; w++) begin
              read_data_ce[4*w + int'(issue_addr[4:3])] = 1'b1;
            end

            // We write wide fields through constant slices in a loop, because a
            // variable part-select write flattens to a negative-offset select,
            // and the simulator reads that at offset zero in the mutant runs.
            for (int b = 0; b < 4; b++) begin
              if (issue_addr[4:3] == 2'(b)) begin
                read_data_addr[8*b +: 8] = issue_addr[12:5];
              end
            end
            read_check_ce = 4'b1111;
            read_check_addr = {4{issue_addr[12:5]}};
          end
        end
      end
      OP_DRAIN, OP_WRITEBACK: begin
        read_data_ce[4*issue_way + issue_addr[4:3]] = 1'b1;
        read_check_ce[issue_way] = 1'b1;
        for (int b = 0; b < 4; b++) begin
          if (issue_addr[4:3] == 2'(b)) begin
            read_data_addr[8*b +: 8] = issue_addr[12:5];
          end
        end
        for (int w = 0; w < 4; w++) begin
          if (issue_way == 2'(w)) begin
            read_check_addr[8*w +: 8] = issue_addr[12:5];
          end
        end
        if (issue_kind == OP_DRAIN) begin
          read_tag_ce[issue_way[1]] = 1'b1;
          for (int t = 0; t < 2; t++) begin
            if (issue_way[1] == 1'(t)) begin
              read_tag_addr[7*t +: 7] = issue_addr[12:6];
            end
          end
        end
      end
      OP_TAG_INFO, OP_TAG_CLEAR, OP_TAG_FILL: begin
        read_tag_ce = 2'b11;
        read_tag_addr = {2{issue_addr[12:6]}};
      end
      OP_EVICT: begin
        read_data_addr = {4{issue_addr[12:5]}};
        read_check_ce[issue_way] = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (issue_way == 2'(w)) begin
            read_data_ce[4*w +: 4] = 4'b1111;
            read_check_addr[8*w +: 8] = issue_addr[12:5];
          end
        end
      end
      default: begin
      end
    endcase
  end

  // macro ports: reads and writes never share a cycle
  assign data_ce = read_data_ce | rmw_write.data_ce | fill_write.data_ce;
  assign data_we = rmw_write.data_we | fill_write.data_we;
  assign data_addr = read_data_addr | rmw_write.data_addr | fill_write.data_addr;
  assign data_wdata = rmw_write.data_wdata | fill_write.data_wdata;
  assign check_ce = read_check_ce | rmw_write.check_ce | fill_write.check_ce;
  assign check_we = rmw_write.check_we | fill_write.check_we;
  assign check_addr = read_check_addr | rmw_write.check_addr | fill_write.check_addr;
  assign check_wdata = rmw_write.check_wdata | fill_write.check_wdata;
  assign tag_ce = read_tag_ce | rmw_write.tag_ce | fill_write.tag_ce;
  assign tag_we = rmw_write.tag_we | fill_write.tag_we;
  assign tag_addr = read_tag_addr | rmw_write.tag_addr | fill_write.tag_addr;
  assign tag_wdata = rmw_write.tag_wdata | fill_write.tag_wdata;

  // R register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_kind <= OP_NONE;
    end else if (q_valid && kill) begin
      r_kind <= OP_NONE;
    end else begin
      r_kind <= issue_kind;
    end
  end

  always_ff @(posedge clk) begin
    r_ptr <= q_ptr;
    r_write <= q_write;
    r_mask <= q_mask;
    r_use_correction <= q_use_correction && q_valid;
    r_ignore <= q_ignore;
    r_ignore_suspect <= q_ignore_suspect;
    r_way <= issue_way;
    if (q_valid) begin
      r_addr <= q_addr;
    end else begin
      r_addr <= {27'd0, issue_addr, 3'd0};
    end
  end

  assign r_word_addr = r_addr[39:3];

  // Tag compare and parity. On the reissue after a parity cancel, a way that
  // failed there and fails again is ignored, so it must not hit in this same
  // cycle.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_bad[w] = ^tag_rdata[32*w +: 32];
      way_hit[w] = (tag_rdata[32*w + 27] || tag_rdata[32*w + 28]) && (tag_rdata[32*w +: 27] == r_addr[39:13]) && !r_ignore[w] && !(r_ignore_suspect[w] && tag_bad[w]);
    end
  end

  // Way select. A line left in two ways hits in both, and only the lower way
  // may drive the mux.
  always_comb begin
    if (r_kind == OP_LOOKUP && !r_use_correction) begin
      way_select = '0;
      for (int w = 3; w >= 0; w--) begin
        if (way_hit[w]) begin
          way_select = 4'b0001 << w;
        end
      end
      hit = |way_hit;
    end else begin
      way_select = 4'b0001 << r_way;
      hit = 1'b1;
    end
    hit_way = r_way;
    if (r_kind == OP_LOOKUP && !r_use_correction) begin
      if (way_hit[0]) begin
        hit_way = 2'd0;
      end else if (way_hit[1]) begin
        hit_way = 2'd1;
      end else if (way_hit[2]) begin
        hit_way = 2'd2;
      end else begin
        hit_way = 2'd3;
      end
    end
  end

  // bank and way mux, the check byte of the bank picked ahead of the way
  always_comb begin
    word = '0;
    check_row = '0;
    check_byte = '0;
    for (int w = 0; w < 4; w++) begin
      if (way_select[w]) begin
        word = word | data_rdata[64*(4*w + int'(r_addr[4:3])) +: 64];
        check_row = check_row | check_rdata[32*w +: 32];
        check_byte = check_byte | check_rdata[32*w + 8*int'(r_addr[4:3]) +: 8];
      end
    end
  end

  // D register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_kind <= OP_NONE;
    end else if (r_kind == OP_LOOKUP && kill) begin
      d_kind <= OP_NONE;
    end else begin
      d_kind <= r_kind;
    end
  end

  always_ff @(posedge clk) begin
    d_ptr <= r_ptr;
    d_write <= r_write;
    d_addr <= r_addr;
    d_mask <= r_mask;
    d_use_correction <= r_use_correction;
    d_ignore <= r_ignore;
    d_ignore_suspect <= r_ignore_suspect;
    d_hit <= hit;
    d_way <= hit_way;
    d_word <= word;
    d_check_row <= check_row;
    d_check_byte <= check_byte;
    d_tag_rows <= tag_rdata;
    d_tag_bad <= tag_bad;
  end

endmodule
