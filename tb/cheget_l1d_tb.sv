// Self-checking testbench of the cache
`timescale 1ns/1ps

module cheget_l1d_tb;
  import cheget_l1d_model_pkg::*;

  // Clocks and run options
  real period_ns = 1.176;
  real pclk_half_ns = 5.0;
  real pclk_phase_ns = 0.0;
  int seed = 7;
  string test_name = "workload";

  logic clk = 0;
  logic pclk = 0;

  // Left unknown, so that the power-on reset's drive to 0 at time 0 is an edge
  // that the asynchronous clears see. An initializer makes no event.
  logic rst_n;
  logic presetn;

  // Request and response
  logic         req_valid = 0;
  logic         req_ready;
  logic         req_write = 0;
  logic [39:0]  req_addr = '0;
  logic [63:0]  req_wdata = '0;
  logic [7:0]   req_mask = '0;
  logic         resp_valid;
  logic [63:0]  resp_data;
  logic         resp_replay;

  // L2
  logic         l2_rd_valid;
  logic         l2_rd_ready;
  logic [39:6]  l2_rd_addr;
  logic         l2_fill_valid;
  logic         l2_fill_ready;
  logic [127:0] l2_fill_data;
  logic         l2_fill_last;
  logic         l2_evict_valid;
  logic         l2_evict_ready;
  logic [39:6]  l2_evict_addr;
  logic [127:0] l2_evict_data;
  logic         l2_evict_last;

  // APB, faults and scan
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         fault_corrected;
  logic         fault_uncorrected;
  logic         fault_lockstep;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  cheget_l1d dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_mask          (req_mask),
    .resp_valid        (resp_valid),
    .resp_data         (resp_data),
    .resp_replay       (resp_replay),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (l2_rd_addr),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_last      (l2_fill_last),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (l2_evict_ready),
    .l2_evict_addr     (l2_evict_addr),
    .l2_evict_data     (l2_evict_data),
    .l2_evict_last     (l2_evict_last),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .fault_corrected   (fault_corrected),
    .fault_uncorrected (fault_uncorrected),
    .fault_lockstep    (fault_lockstep),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  cheget_l2_model u_l2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_rd_valid    (l2_rd_valid),
    .l2_rd_ready    (l2_rd_ready),
    .l2_rd_addr     (l2_rd_addr),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_last   (l2_fill_last),
    .l2_evict_valid (l2_evict_valid),
    .l2_evict_ready (l2_evict_ready),
    .l2_evict_addr  (l2_evict_addr),
    .l2_evict_data  (l2_evict_data),
    .l2_evict_last  (l2_evict_last)
  );

  cheget_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  cheget_l1d_model model;

  // Bench state
  int errors = 0;
  longint cycle = 0;
  int unsigned ready_low_edges = 0;
  bit in_reset = 1;
  int reset_edges = 0;
  bit dut_ready = 0;
  longint release_cycle = 0;
  longint first_ready_cycle = 0;
  bit first_access_pending = 0;

  // Expectations that tests switch
  bit faults_allowed = 0;
  bit exact_faults = 0;
  bit lockstep_allowed = 0;
  bit strict_timing = 0;
  bit fickle_requests = 0;
  bit lockstep_seen = 0;
  bit [1:0] fault_due [longint];

  // Counts seen at the pins
  int corrected_pulses = 0;
  int uncorrected_pulses = 0;
  int replays_seen = 0;
  int responses_seen = 0;
  int loads_accepted = 0;
  int stores_accepted = 0;
  int fills_completed = 0;

  // Figures
  int worst_hit_latency = 0;
  int worst_replay_latency = 0;
  int worst_corrected_latency = 0;
  int last_load_latency = 0;
  int last_replay_latency = 0;
  bit measure_hits = 0;
  int replay_latencies [$];
  int corrected_latencies [$];

  // Response awaiting its replay window
  bit tentative_valid = 0;
  load_record_t tentative;
  longint tentative_cycle = 0;
  bit [63:0] tentative_data;
  int tentative_fills;

  // Request driver
  typedef struct {
    bit         write;
    bit [39:0]  addr;
    bit [63:0]  data;
    bit [7:0]   mask;
    int         gap;
  } request_t;

  request_t requests [$];
  int gap_left = 0;
  bit gap_loaded = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  int window_accepts = 0;
  bit window_open = 0;

  // Eviction being collected
  int evict_beats_seen = 0;
  int fill_beats_seen = 0;
  bit [511:0] evict_data_seen;

  task automatic fail(string reason);
    errors++;
    $display("BENCH FAIL: %0t cycle %0d: %s", $time, cycle, reason);
    $error("testbench check failed");
  endtask

  // Clock periods. A run at another ratio of the clocks names its periods,
  // which win over the period_ns that sign-off adds to every run.
  bit periods_named = 0;

  function automatic void read_periods();
    real pclk_period_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_period_ns=%f", period_ns)) periods_named = 1;
    if ($value$plusargs("pclk_period_ns=%f", pclk_period_ns)) begin
      pclk_half_ns = pclk_period_ns / 2.0;
      periods_named = 1;
    end
  endfunction

  // Clocks
  initial begin
    read_periods();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  task automatic start_pclk();
    fork
      begin
        #(pclk_phase_ns);
        forever begin
          #(pclk_half_ns) pclk = ~pclk;
        end
      end
    join_none
  endtask

  // Watchdog, armed by each test with its own limit. A test that changes the
  // clocks arms it again for each phase, which moves the deadline.
  realtime watchdog_end = 0;
  real watchdog_limit_us = 0;

  task automatic start_watchdog(real limit_us);
    bit armed;
    armed = watchdog_end > 0;
    watchdog_end = $realtime + limit_us * 1000.0;
    watchdog_limit_us = limit_us;
    if (armed) return;
    fork
      begin
        while (watchdog_end - $realtime > 0.001) #(watchdog_end - $realtime);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_limit_us));
        $finish;
      end
    join_none
  endtask

  //--------------------------------------------------------------------------
  // Monitors and request driver, all on the clk edge
  //--------------------------------------------------------------------------

  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  always @(posedge clk) begin
    bit accepted;
    cycle++;
    if ($realtime > u_apb.ready_time) u_apb.clk_edges_after_ready++;

    if (!rst_n) begin
      reset_edges++;
      u_apb.core_running = 0;
      u_apb.core_reset_edges++;
      u_apb.core_in_reset = 1;
      check_in_reset();
      if (!in_reset) begin
        in_reset = 1;
        dut_ready = 0;
        model.core_reset();
        u_l2.export_lines(model);
        tentative_valid = 0;
        fill_beats_seen = 0;
        evict_beats_seen = 0;
        fills_completed = 0;
        fault_due.delete();
      end
      lockstep_allowed = 0;
      lockstep_seen = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_edges = 0;
        release_cycle = cycle;
        u_apb.core_in_reset = 0;
        u_apb.core_releases++;
      end
      monitor_edge();

      // The clk side of the bridge runs once the reset synchronizer releases
      if (cycle - release_cycle >= 3) u_apb.core_running = 1;
    end

    // Request handshake and the next request
    accepted = req_valid && req_ready === 1'b1;
    if (accepted) begin
      request_t r;
      r = requests.pop_front();
      gap_loaded = 0;
      if (!rst_n) fail("request accepted while rst_n is low");
      model.accept(r.write, r.addr, r.data, r.mask, cycle, ready_low_edges);
      if (r.write) stores_accepted++;
      else loads_accepted++;
      if (exact_faults && (model.lookup_corrected > 0 || model.lookup_uncorrected > 0))
        fault_due[cycle + 5] = {model.lookup_uncorrected > 0, model.lookup_corrected > 0};
      if (window_open) begin
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        window_accepts++;
      end
      if (first_access_pending) begin
        first_access_pending = 0;
        if (cycle != first_ready_cycle) fail("first request after reset not accepted in the first ready cycle");
      end
    end
    if (req_valid && !accepted && !(fickle_requests && ($urandom % 4) == 0)) begin
      // held until accepted
    end else if (req_valid && !accepted) begin

      // The core may withdraw or change a request that is not accepted
      if (requests.size() > 1 && ($urandom % 2) == 0) begin
        request_t first;
        first = requests[0];
        requests[0] = requests[1];
        requests[1] = first;
        next_write = requests[0].write;
        next_addr = requests[0].addr;
        next_wdata = requests[0].data;
        next_mask = requests[0].mask;
      end else begin
        drive_idle();
      end
    end else if (requests.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = requests[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
        drive_idle();
      end else begin
        next_valid = 1;
        next_write = requests[0].write;
        next_addr = requests[0].addr;
        next_wdata = requests[0].data;
        next_mask = requests[0].mask;
      end
    end else begin
      drive_idle();
    end
  end

  function automatic void drive_idle();
    next_valid = 0;
    next_write = 1'($urandom);
    next_addr = {8'($urandom), $urandom};
    next_wdata = {$urandom, $urandom};
    next_mask = 8'($urandom);
  endfunction

  // Inputs change at the falling edge, away from the edge that samples them,
  // so that no clock gate in the design sees them change at its own edge
  logic         next_valid = 0;
  logic         next_write = 0;
  logic [39:0]  next_addr = '0;
  logic [63:0]  next_wdata = '0;
  logic [7:0]   next_mask = '0;

  always @(negedge clk) begin
    logic ready_before;
    ready_before = req_ready;
    req_valid = next_valid;
    req_write = next_write;
    req_addr = next_addr;
    req_wdata = next_wdata;
    req_mask = next_mask;

    // req_ready depends on no input of the same cycle, the L2's included
    #(period_ns / 20.0);
    if (rst_n && !in_reset && req_ready !== ready_before)
      fail("req_ready changed with the inputs between clock edges");
  end

  // While rst_n is low no transfer can complete, and data outputs clear
  task automatic check_in_reset();
    if (req_ready !== 1'b0 || resp_valid !== 1'b0 || resp_replay !== 1'b0 || l2_rd_valid !== 1'b0 ||
        l2_fill_ready !== 1'b0 || l2_evict_valid !== 1'b0)
      fail($sformatf("ready or valid high in reset: req_ready %b resp_valid %b resp_replay %b l2_rd_valid %b l2_fill_ready %b l2_evict_valid %b",
                     req_ready, resp_valid, resp_replay, l2_rd_valid, l2_fill_ready, l2_evict_valid));
    if (fault_corrected !== 1'b0 || fault_uncorrected !== 1'b0 || fault_lockstep !== 1'b0)
      fail("a fault line is high while rst_n is low");
    if (reset_edges > 1 && (resp_data !== '0 || l2_rd_addr !== '0 || l2_evict_addr !== '0 || l2_evict_data !== '0 ||
                            l2_evict_last !== 1'b0))
      fail("data outputs not zero after the first edge in reset");
  endtask

  task automatic monitor_edge();

    // Unknown control outputs
    if (unknown(req_ready) || unknown(resp_valid) || unknown(resp_replay) || unknown(l2_rd_valid) ||
        unknown(l2_fill_ready) || unknown(l2_evict_valid) || unknown(fault_corrected) ||
        unknown(fault_uncorrected) || unknown(fault_lockstep))
      fail("a control output is unknown out of reset");

    // Tag sweep after reset
    if (!dut_ready) begin
      if (req_ready === 1'b1) begin
        dut_ready = 1;
        first_ready_cycle = cycle;
        if (cycle - release_cycle < 128 || cycle - release_cycle > 140)
          fail($sformatf("req_ready rose %0d edges after rst_n was sampled high, not within 128 to 140", cycle - release_cycle));
      end else if (l2_fill_ready === 1'b1) begin
        fail("l2_fill_ready high during the tag sweep");
      end
      if (l2_rd_valid || l2_evict_valid || resp_valid || resp_replay) fail("L2 or response traffic during the tag sweep");
    end
    if (dut_ready && req_ready !== 1'b1) ready_low_edges++;
    if (window_open && strict_timing && req_ready !== 1'b1) fail("req_ready low in the sustained hit window");

    // Responses, replays and the replay window
    if (!resp_valid && resp_data !== '0) fail("resp_data not zero while resp_valid is low");
    if (resp_replay) begin
      replays_seen++;
      if (resp_valid) fail("resp_replay together with resp_valid");
      if (!tentative_valid) begin
        fail("resp_replay without a response in the cycle before");
      end else begin
        int latency;
        latency = int'(cycle - tentative.accept_cycle);
        if (!tentative.replay_expected || tentative.replays > 0)
          fail($sformatf("unexpected resp_replay of the load to %h", tentative.addr));
        if (tentative.replays == 0) begin
          last_replay_latency = latency;
          replay_latencies.push_back(latency);
          if (latency > worst_replay_latency) worst_replay_latency = latency;
        end
        tentative.replays++;
        model.pending.push_front(tentative);
        tentative_valid = 0;
      end
    end else if (tentative_valid) begin
      commit_response();
    end
    if (resp_valid) begin
      responses_seen++;
      if (model.pending.size() == 0) begin
        fail("resp_valid with no load outstanding");
      end else begin
        tentative = model.pending.pop_front();
        tentative_valid = 1;
        tentative_cycle = cycle;
        tentative_data = resp_data;
        if (cycle - tentative.accept_cycle < 4)
          fail($sformatf("response %0d edges after its request, before the hit latency of 4", cycle - tentative.accept_cycle));
        if (strict_timing && tentative.replays == 0 && cycle - tentative.accept_cycle != 4)
          fail($sformatf("hit response %0d edges after its request, not 4", cycle - tentative.accept_cycle));

        // An accepted request never waits for the macros, so a later hit
        // response must follow a cancel, which holds req_ready low
        if (tentative.hit && tentative.replays == 0 && cycle - tentative.accept_cycle != 4 &&
            ready_low_edges == tentative.ready_low_at_accept)
          fail($sformatf("hit load to %h answered after %0d edges with no cancel", tentative.addr, cycle - tentative.accept_cycle));
        tentative_fills = fills_completed;
        if (unknown(^resp_data)) fail("resp_data unknown while resp_valid");
      end
    end

    // A hit that lost its slot must have met a cancel or a stall
    foreach (model.pending[i]) begin
      if (model.pending[i].hit && model.pending[i].replays == 0 && cycle - model.pending[i].accept_cycle == 7 &&
          ready_low_edges == model.pending[i].ready_low_at_accept)
        fail($sformatf("hit load to %h has no response 7 edges on, yet req_ready never fell", model.pending[i].addr));
    end

    // Fault lines
    if (fault_corrected) begin
      corrected_pulses++;
      if (!faults_allowed) fail("fault_corrected with no error injected");
    end
    if (fault_uncorrected) begin
      uncorrected_pulses++;
      if (!faults_allowed) fail("fault_uncorrected with no error injected");
    end
    if (exact_faults) begin
      bit [1:0] due;
      due = fault_due.exists(cycle) ? fault_due[cycle] : 2'b00;
      fault_due.delete(cycle);
      if ({fault_uncorrected, fault_corrected} !== due)
        fail($sformatf("fault_uncorrected %b fault_corrected %b, expected %b %b at edge 5 of a lookup",
                       fault_uncorrected, fault_corrected, due[1], due[0]));
    end
    if (fault_lockstep) begin
      if (!lockstep_allowed) fail("fault_lockstep with no lockstep injection");
      lockstep_seen = 1;
    end else if (lockstep_seen) begin
      fail("fault_lockstep fell before rst_n");
    end

    monitor_l2();
  endtask

  task automatic commit_response();
    int latency;
    latency = int'(tentative_cycle - tentative.accept_cycle);
    if (tentative_data !== tentative.expected)
      fail($sformatf("load %h mask %h returned %h, expected %h", tentative.addr, tentative.mask,
                     tentative_data, tentative.expected));
    if (tentative.fill_index > tentative_fills)
      fail($sformatf("response to the missing load %h before its fill", tentative.addr));
    if (tentative.replay_expected && tentative.replays == 0)
      fail($sformatf("load %h with a single-bit error committed without a replay", tentative.addr));
    last_load_latency = latency;
    if (tentative.replays > 0) corrected_latencies.push_back(latency);
    if (tentative.replays > 0 && latency > worst_corrected_latency) worst_corrected_latency = latency;
    if (measure_hits && tentative.replays == 0 && latency > worst_hit_latency) worst_hit_latency = latency;
    tentative_valid = 0;
  endtask

  // L2 traffic against the model's misses and victims
  task automatic monitor_l2();
    if (l2_rd_valid && l2_rd_ready) begin
      if (model.expected_reads.size() == 0) begin
        fail($sformatf("L2 read of line %h with no miss outstanding", l2_rd_addr));
      end else begin
        line_addr_t expected;
        expected = model.expected_reads.pop_front();
        if (l2_rd_addr !== expected) fail($sformatf("L2 read of line %h, expected %h", l2_rd_addr, expected));
      end
    end
    if (l2_fill_valid && l2_fill_ready) begin
      if (fill_beats_seen == 3) begin
        fill_beats_seen = 0;
        fills_completed++;
      end else begin
        fill_beats_seen++;
      end
    end
    if (l2_evict_valid && l2_evict_ready) begin
      evict_data_seen[128*evict_beats_seen +: 128] = l2_evict_data;
      if (evict_beats_seen == 3) begin
        evict_beats_seen = 0;
        if (model.expected_evictions.size() == 0) begin
          fail($sformatf("eviction of line %h that the model keeps clean or cached", l2_evict_addr));
        end else begin
          eviction_t expected;
          expected = model.expected_evictions.pop_front();
          if (l2_evict_addr !== expected.line)
            fail($sformatf("eviction of line %h, expected %h", l2_evict_addr, expected.line));
          else if (evict_data_seen !== expected.data)
            fail($sformatf("eviction of line %h sent words %s wrong", l2_evict_addr, differing_words(evict_data_seen, expected.data)));
        end
      end else begin
        evict_beats_seen++;
      end
    end
  endtask

  function automatic string differing_words(bit [511:0] seen, bit [511:0] expected);
    string words;
    words = "";
    for (int w = 0; w < 8; w++) begin
      if (seen[64*w +: 64] != expected[64*w +: 64])
        words = {words, $sformatf(" %0d (%h, not %h)", w, seen[64*w +: 64], expected[64*w +: 64])};
    end
    return words;
  endfunction

  //--------------------------------------------------------------------------
  // Helpers for the tests
  //--------------------------------------------------------------------------

  function automatic bit [39:0] make_addr(bit [26:0] tag, bit [6:0] set, bit [2:0] word, bit [2:0] offset);
    return {tag, set, word, offset};
  endfunction

  function automatic void issue(bit write, bit [39:0] addr, bit [63:0] data, bit [7:0] mask, int gap);
    request_t r;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.mask = mask;
    r.gap = gap;
    requests.push_back(r);
  endfunction

  function automatic void load(bit [39:0] addr, bit [7:0] mask = 8'hFF, int gap = 0);
    issue(0, addr, {$urandom, $urandom}, mask, gap);
  endfunction

  function automatic void store(bit [39:0] addr, bit [63:0] data, bit [7:0] mask = 8'hFF, int gap = 0);
    issue(1, addr, data, mask, gap);
  endfunction

  function automatic bit [7:0] random_mask();
    bit [7:0] mask;
    mask = 8'($urandom);
    if (($urandom % 32) == 0) mask = 8'h00;
    return mask;
  endfunction

  function automatic bit [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every request has been answered and the L2 is idle; fail
  // when nothing moves for too long
  task automatic wait_quiet(int idle = 20, int limit = 20000);
    int still;
    int last_requests;
    int last_pending;
    still = 0;
    last_requests = requests.size();
    last_pending = model.pending.size();
    while (requests.size() > 0 || model.pending.size() > 0 || tentative_valid || !u_l2.idle()) begin
      @(posedge clk);
      if (requests.size() != last_requests || model.pending.size() != last_pending) begin
        still = 0;
        last_requests = requests.size();
        last_pending = model.pending.size();
      end else begin
        still++;
      end
      if (still > limit) begin
        fail($sformatf("no progress for %0d cycles: %0d requests queued, %0d loads unanswered", limit, requests.size(),
                       model.pending.size()));
        return;
      end
    end
    repeat (idle) @(posedge clk);
    still = 0;
    while (!u_l2.idle()) begin
      @(posedge clk);
      still++;
      if (still > limit) begin
        fail($sformatf("the L2 channels stay busy for %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!dut_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("req_ready never rose after reset");
        return;
      end
    end
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    rst_n = 0;
    presetn = 0;
    repeat (4) @(posedge pclk);
    set_presetn(1);
    @(posedge clk);
    #(off_edge()) rst_n = 1;
    wait_ready();
    @(posedge clk);
  endtask

  // A point of the clk cycle away from its edges
  function automatic real off_edge();
    return period_ns * real'(10 + $urandom % 80) / 100.0;
  endfunction

  // Resets change away from the edges of their own clock
  task automatic set_rst_n(logic value);
    @(posedge clk);
    #(off_edge()) rst_n = value;
  endtask

  task automatic set_presetn(logic value);
    @(negedge pclk);
    #(real'($urandom % 300) / 100.0) presetn = value;
  endtask

  // Core reset alone, asserted and released at a random point of the cycle
  task automatic core_reset(int hold_cycles, bit first_access);
    set_rst_n(0);
    wait_cycles(hold_cycles);
    set_rst_n(1);
    if (first_access) first_access_pending = 1;
    wait_ready();
    wait_cycles(1);
    if (first_access && first_access_pending) begin
      first_access_pending = 0;
      fail("no request was accepted in the first ready cycle after reset");
    end
  endtask

  // Register access through the APB, checked against the model
  bit core_in_reset_for_apb = 0;

  // One process makes every APB transfer, so that the transfer code is
  // built once rather than at each call
  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit        raw;
  } apb_command_t;

  apb_command_t apb_commands [$];
  int apb_posted = 0;
  int apb_served = 0;
  bit [31:0] apb_result;
  bit apb_result_error;
  bit apb_result_aborted;

  initial begin
    forever begin
      apb_command_t command;
      wait (apb_commands.size() > 0);
      command = apb_commands.pop_front();
      serve_apb(command);
      apb_served++;
    end
  end

  task automatic serve_apb(apb_command_t command);
    bit [31:0] value;
    bit [31:0] expected;
    bit expect_error;
    bit error;
    bit aborted;
    u_apb.transfer(command.write, command.addr, command.data, value, error, aborted);
    apb_result = value;
    apb_result_error = error;
    apb_result_aborted = aborted;
    if (aborted || command.raw) return;
    if (core_in_reset_for_apb) begin
      if (!error || (!command.write && value !== '0))
        fail($sformatf("APB %s of %h in core reset: PSLVERR %b data %h, expected PSLVERR and zero",
                       command.write ? "write" : "read", command.addr, error, value));
      return;
    end
    if (command.write) begin
      expect_error = model.register_write(command.addr, command.data);
      if (error !== expect_error)
        fail($sformatf("APB write of %h: PSLVERR %b, expected %b", command.addr, error, expect_error));
    end else begin
      model.register_read(command.addr, dut_ready, expected, expect_error);
      if (error !== expect_error) fail($sformatf("APB read of %h: PSLVERR %b, expected %b", command.addr, error, expect_error));
      if (value !== expected)
        fail($sformatf("APB read of %h returned %h, expected %h", command.addr, value, expected));
    end
  endtask

  task automatic apb_call(bit write, bit [11:0] addr, bit [31:0] data, bit raw, output bit [31:0] value);
    int ticket;
    apb_command_t command;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.raw = raw;
    ticket = ++apb_posted;
    apb_commands.push_back(command);
    wait (apb_served >= ticket);
    value = apb_result;
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    apb_call(0, addr, '0, 0, value);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] value);
    bit [31:0] unused;
    apb_call(1, addr, value, 0, unused);
  endtask

  // New periods for both clocks, with both domains in reset. The generators
  // take a new period at their next half cycle, so the APB master learns the
  // ratio and the phase of pclk only once both clocks have run a whole cycle
  // at the new periods. The release then follows the power-on reset.
  task automatic change_clocks(real clk_ns, real pclk_ns);
    wait_quiet(10);
    wait (apb_served == apb_posted && !u_apb.busy);
    set_rst_n(0);
    set_presetn(0);
    period_ns = clk_ns;
    pclk_half_ns = pclk_ns / 2.0;
    start_watchdog((2000.0 * clk_ns + 200.0 * pclk_ns) / 1000.0);
    repeat (2) @(posedge clk);
    repeat (2) @(posedge pclk);
    u_apb.pclk_first_rise_ns = $realtime;
    u_apb.pclk_period_ns = pclk_ns;
    u_apb.ratio = clk_ns / pclk_ns;
    $display("%0d: clk %0.3f ns, pclk %0.3f ns, ratio %0.4f", cycle, period_ns, pclk_ns, u_apb.ratio);
    repeat (4) @(posedge pclk);
    set_presetn(1);
    @(posedge clk);
    #(off_edge()) rst_n = 1;
    wait_ready();
    @(posedge clk);
  endtask

  task automatic check_counters();
    bit [31:0] value;
    reg_read(REG_CORR_COUNT, value);
    reg_read(REG_UNCORR_COUNT, value);
  endtask

  // Fault pulses of a phase: at least one cycle for any events, never more
  // cycles than events
  task automatic check_pulses(int corrected_before, int uncorrected_before, int events_corrected_before,
                              int events_uncorrected_before);
    int pulses;
    int events;
    pulses = corrected_pulses - corrected_before;
    events = model.total_corrected - events_corrected_before;
    if (pulses > events || (events > 0) != (pulses > 0))
      fail($sformatf("%0d cycles of fault_corrected for %0d corrected events", pulses, events));
    pulses = uncorrected_pulses - uncorrected_before;
    events = model.total_uncorrected - events_uncorrected_before;
    if (pulses > events || (events > 0) != (pulses > 0))
      fail($sformatf("%0d cycles of fault_uncorrected for %0d uncorrected events", pulses, events));
  endtask

  // End of a run: every answer is in, and the counters agree
  task automatic finish_run();
    wait_quiet(40);
    if (model.expected_reads.size() > 0) fail($sformatf("%0d expected L2 reads never came", model.expected_reads.size()));
    if (model.expected_evictions.size() > 0)
      fail($sformatf("%0d expected evictions never came, the first of line %h", model.expected_evictions.size(),
                     model.expected_evictions[0].line));
    check_pulses(0, 0, 0, 0);
    check_counters();
    wait_cycles(10);
    begin
      string lengths;
      lengths = "";
      for (int n = 1; n < $size(u_apb.access_histogram); n++) begin
        if (u_apb.access_histogram[n] > 0) lengths = {lengths, $sformatf(" %0dx%0d", u_apb.access_histogram[n], n)};
      end
      $display("APB access phases (count x cycles):%s, %0d lone; fill offered beside a held eviction in %0d cycles", lengths,
               u_apb.lone_checked, u_l2.fill_beside_held_eviction);
      if (u_apb.lone_in_reset_checked > 0)
        $display("lone transfers with the clk domain in reset: %0d", u_apb.lone_in_reset_checked);
    end
    $display("summary: %0d cycles, %0d loads, %0d stores, %0d responses, %0d replays, %0d L2 reads, %0d fills, %0d evictions, %0d/%0d corrected, %0d/%0d uncorrected cycles/events, %0d APB transfers",
             cycle, loads_accepted, stores_accepted, responses_seen, replays_seen, u_l2.reads_accepted, u_l2.fills_done,
             u_l2.evictions_done, corrected_pulses, model.total_corrected, uncorrected_pulses, model.total_uncorrected,
             u_apb.transfers);
    if (errors == 0 && u_l2.errors == 0 && u_apb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors + u_l2.errors + u_apb.errors);
    end
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------

  `include "cheget_l1d_tests.svh"

  // The model's code against the specification's test vectors
  task automatic check_code_vectors();
    bit [63:0] data [6] = '{64'h0, 64'h1, 64'h8000_0000_0000_0000, 64'h0123_4567_89AB_CDEF, 64'hDEAD_BEEF_CAFE_F00D, '1};
    bit [7:0] check [6] = '{8'h00, 8'h07, 8'h8F, 8'h42, 8'hD7, 8'h00};
    foreach (data[i]) begin
      if (secded_check(data[i]) != check[i]) fail($sformatf("model check byte of %h is %h, not %h", data[i], secded_check(data[i]), check[i]));
    end
    for (int d = 0; d < 64; d++) begin
      if (secded_check(64'h1 << d) != hsiao_column(d)) fail($sformatf("model check rows and column %0d disagree", d));
    end
    if (secded_classify(flip_syndrome(64'h1, 8'h00)) != ECC_DATA || secded_classify(8'h03) != ECC_DOUBLE ||
        secded_classify(8'h40) != ECC_CHECK || secded_classify(8'h1F) != ECC_DATA || secded_classify(8'h2F) != ECC_DOUBLE)
      fail("model syndrome decoding");
  endtask

  initial begin
    model = new();
    check_code_vectors();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_periods();
    u_apb.ratio = period_ns / (2.0 * pclk_half_ns);
    u_apb.pclk_period_ns = 2.0 * pclk_half_ns;
    pclk_phase_ns = real'($urandom % 10000) / 1000.0 * (pclk_half_ns / 5.0);
    $display("test %s seed %0d pclk phase %0.3f ns", test_name, seed, pclk_phase_ns);
    u_apb.pclk_first_rise_ns = pclk_phase_ns + pclk_half_ns;
    if (period_ns != 1.176 || pclk_half_ns != 5.0)
      $display("clk %0.3f ns, pclk %0.3f ns, ratio %0.4f", period_ns, 2.0 * pclk_half_ns, u_apb.ratio);
    start_pclk();
    test_started = 1;
  end

endmodule
