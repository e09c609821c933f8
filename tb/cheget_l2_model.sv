// L2 memory model for the testbench
module cheget_l2_model
  import cheget_l1d_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         l2_rd_valid,
  output logic         l2_rd_ready,
  input  logic [39:6]  l2_rd_addr,

  output logic         l2_fill_valid,
  input  logic         l2_fill_ready,
  output logic [127:0] l2_fill_data,
  output logic         l2_fill_last,

  input  logic         l2_evict_valid,
  output logic         l2_evict_ready,
  input  logic [39:6]  l2_evict_addr,
  input  logic [127:0] l2_evict_data,
  input  logic         l2_evict_last
);

  // Knobs set by the tests
  int rd_ready_percent = 100;
  int fill_valid_percent = 100;
  int evict_ready_percent = 100;
  int latency_min = 4;
  int latency_max = 4;
  int write_delay_min = 1;
  int write_delay_max = 1;
  bit evict_hold_low = 0;
  int stall_percent = 0;

  // Line store and writes not yet applied to it
  bit [511:0] lines [line_addr_t];

  // A line on its way in or out, with the cycle it is due
  typedef struct {
    line_addr_t  line;
    bit [511:0]  data;
    longint      due;
  } line_move_t;

  line_move_t writes [$];
  line_move_t reads [$];

  longint cycle = 0;
  int errors = 0;
  int reads_accepted = 0;
  int fills_done = 0;
  int evictions_done = 0;
  int fill_beside_held_eviction = 0;

  // Long stalls: cycles left on the read, fill and eviction channels
  int stall_left [3] = '{0, 0, 0};

  // Fill in flight
  bit fill_active = 0;
  int fill_beat = 0;
  bit [511:0] fill_line_data;

  // Eviction being collected
  int evict_beat = 0;
  line_addr_t evict_line;
  bit [511:0] evict_collect;

  // Previous cycle, for the hold rules
  logic        rd_valid_q = 0;
  logic        rd_taken_q = 0;
  logic [39:6] rd_addr_q;
  logic        evict_valid_q = 0;
  logic        evict_taken_q = 0;
  logic [39:6] evict_addr_q;
  logic [127:0] evict_data_q;
  logic        evict_last_q;

  logic rd_ready_q = 0;
  logic evict_ready_q = 0;
  logic fill_valid_q = 0;
  logic [127:0] fill_data_q = '0;
  logic fill_last_q = 0;

  // Outputs change at the falling edge, away from the edge that samples them
  logic rd_ready_next = 0;
  logic evict_ready_next = 0;
  logic fill_valid_next = 0;
  logic [127:0] fill_data_next = '0;
  logic fill_last_next = 0;

  always @(negedge clk) begin
    rd_ready_q = rd_ready_next;
    evict_ready_q = evict_ready_next;
    fill_valid_q = fill_valid_next;
    fill_data_q = fill_data_next;
    fill_last_q = fill_last_next;
  end

  assign l2_rd_ready = rd_ready_q & rst_n;
  assign l2_evict_ready = evict_ready_q & rst_n;
  assign l2_fill_valid = fill_valid_q & rst_n;
  assign l2_fill_data = fill_data_q;
  assign l2_fill_last = fill_last_q;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: %0t L2: %s", $time, reason);
    $error("L2 model check failed");
  endfunction

  // The newest data of a line that the L2 has fully accepted
  function automatic bit [511:0] current_line(line_addr_t line);
    for (int i = writes.size() - 1; i >= 0; i--) begin
      if (writes[i].line == line) return writes[i].data;
    end
    if (lines.exists(line)) return lines[line];
    return initial_line(line);
  endfunction

  function automatic void apply_writes(bit all);
    while (writes.size() > 0 && (all || writes[0].due <= cycle)) begin
      lines[writes[0].line] = writes[0].data;
      void'(writes.pop_front());
    end
  endfunction

  // Everything the L2 holds, for the reference model after a core reset
  function automatic void export_lines(cheget_l1d_model model);
    foreach (lines[line]) model.set_backing(line, lines[line]);
    foreach (writes[i]) model.set_backing(writes[i].line, writes[i].data);
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && !fill_active && evict_beat == 0 && !l2_rd_valid && !l2_evict_valid;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin

      // Reset drops every burst at this end too; whole evictions stay queued
      reads.delete();
      fill_active = 0;
      fill_beat = 0;
      evict_beat = 0;
      apply_writes(0);
      rd_valid_q <= 0;
      rd_taken_q <= 0;
      evict_valid_q <= 0;
      evict_taken_q <= 0;
      rd_ready_next = 0;
      evict_ready_next = 0;
      fill_valid_next = 0;
      fill_data_next = '0;
      fill_last_next = 0;
    end else begin
      apply_writes(0);

      // Read requests
      if (rd_valid_q && !rd_taken_q) begin
        if (!l2_rd_valid) fail("l2_rd_valid dropped before l2_rd_ready");
        else if (l2_rd_addr !== rd_addr_q) fail("l2_rd_addr changed while waiting for l2_rd_ready");
      end
      if (!l2_rd_valid && l2_rd_addr !== '0) fail("l2_rd_addr not zero while l2_rd_valid is low");
      if (l2_rd_valid && evict_beat > 0 && l2_rd_addr == evict_line)
        fail($sformatf("read of line %h between the first and last beat of its eviction", l2_rd_addr));
      if (l2_rd_valid && l2_rd_ready) begin
        line_move_t read;
        read.line = l2_rd_addr;
        read.data = current_line(l2_rd_addr);
        read.due = cycle + pick(latency_min, latency_max);
        reads.push_back(read);
        reads_accepted++;
      end
      rd_valid_q <= l2_rd_valid;
      rd_taken_q <= l2_rd_valid && l2_rd_ready;
      rd_addr_q <= l2_rd_addr;

      // Eviction beats
      if (evict_valid_q && !evict_taken_q) begin
        if (!l2_evict_valid) fail("l2_evict_valid dropped before l2_evict_ready");
        else if (l2_evict_addr !== evict_addr_q || l2_evict_data !== evict_data_q || l2_evict_last !== evict_last_q)
          fail("eviction beat changed while waiting for l2_evict_ready");
      end
      if (!l2_evict_valid && (l2_evict_addr !== '0 || l2_evict_data !== '0 || l2_evict_last !== 1'b0))
        fail("eviction outputs not zero while l2_evict_valid is low");
      if (evict_beat > 0 && !l2_evict_valid) fail("l2_evict_valid fell within an eviction");
      if (l2_evict_valid && l2_evict_ready) begin
        if (evict_beat == 0) evict_line = l2_evict_addr;
        else if (l2_evict_addr !== evict_line) fail("l2_evict_addr changed within a line");
        if (l2_evict_last !== (evict_beat == 3)) fail($sformatf("l2_evict_last is %b on beat %0d", l2_evict_last, evict_beat));
        evict_collect[128*evict_beat +: 128] = l2_evict_data;
        if (evict_beat == 3) begin
          line_move_t write;
          write.line = evict_line;
          write.data = evict_collect;
          write.due = cycle + pick(write_delay_min, write_delay_max);
          writes.push_back(write);
          evict_beat = 0;
          evictions_done++;
        end else begin
          evict_beat++;
        end
      end
      evict_valid_q <= l2_evict_valid;
      evict_taken_q <= l2_evict_valid && l2_evict_ready;
      evict_addr_q <= l2_evict_addr;
      evict_data_q <= l2_evict_data;
      evict_last_q <= l2_evict_last;

      // Fill beats
      if (l2_fill_valid && l2_evict_valid && !l2_evict_ready) fill_beside_held_eviction++;
      if (l2_fill_valid && l2_fill_ready) begin
        if (fill_beat == 3) begin
          fill_active = 0;
          fill_beat = 0;
          fills_done++;
        end else begin
          fill_beat++;
        end
      end
      if (!fill_active && reads.size() > 0 && reads[0].due <= cycle) begin
        fill_active = 1;
        fill_beat = 0;
        fill_line_data = reads[0].data;
        void'(reads.pop_front());
      end

      // Next outputs; a beat on offer stays on offer until taken
      if (l2_fill_valid && !l2_fill_ready) begin
        fill_valid_next = 1;
      end else if (fill_active && chance(fill_valid_percent) && stall_left[1] == 0) begin
        fill_valid_next = 1;
        fill_data_next = fill_line_data[128*fill_beat +: 128];
        fill_last_next = fill_beat == 3;
      end else begin
        fill_valid_next = 0;
        fill_data_next = {$urandom, $urandom, $urandom, $urandom};
        fill_last_next = 1'($urandom);
      end
      rd_ready_next = chance(rd_ready_percent) && stall_left[0] == 0;
      evict_ready_next = !evict_hold_low && chance(evict_ready_percent) && stall_left[2] == 0;
      for (int c = 0; c < 3; c++) begin
        if (stall_left[c] > 0) stall_left[c]--;
        else if (chance(stall_percent)) stall_left[c] = pick(10, 60);
      end
    end
  end

endmodule
