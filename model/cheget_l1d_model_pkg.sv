// Reference model of the cache as seen at its ports
package cheget_l1d_model_pkg;

  typedef bit [36:0] word_addr_t;
  typedef bit [33:0] line_addr_t;

  // Register map
  localparam bit [11:0] REG_STATUS       = 12'h000;
  localparam bit [11:0] REG_CORR_COUNT   = 12'h004;
  localparam bit [11:0] REG_UNCORR_COUNT = 12'h008;
  localparam bit [11:0] REG_ERR_INFO     = 12'h00C;
  localparam bit [11:0] REG_ERR_ADDR_LO  = 12'h010;
  localparam bit [11:0] REG_ERR_ADDR_HI  = 12'h014;
  localparam bit [11:0] REG_INJ_CTRL     = 12'h020;
  localparam bit [11:0] REG_INJ_DATA_LO  = 12'h024;
  localparam bit [11:0] REG_INJ_DATA_HI  = 12'h028;
  localparam bit [11:0] REG_INJ_CHECK    = 12'h02C;
  localparam bit [11:0] REG_INJ_READ     = 12'h030;

  localparam int unsigned COUNT_MAX = 32'h0000_FFFF;

  // Hsiao (72,64) code: weight-3 columns in increasing order for bits 0 to
  // 55, then 0x1F rotated left for bits 56 to 63
  localparam bit [7:0] HSIAO_COLUMNS [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  function automatic bit [7:0] hsiao_column(int d);
    return HSIAO_COLUMNS[d];
  endfunction

  // Data bits covered by each check bit, from the c[i] equations
  localparam bit [63:0] HSIAO_ROWS [8] = '{
    64'hF104_2258_44B1_2CB7, 64'hE308_44A8_8952_555B, 64'hC710_8931_1264_9A6D, 64'h8F21_11C2_2388_E38E,
    64'h1F42_1E04_3C0F_03F0, 64'h3E83_E007_C00F_FC00, 64'h7CFC_0007_FFF0_0000, 64'hF8FF_FFF8_0000_0000
  };

  function automatic bit [7:0] secded_check(bit [63:0] data);
    bit [7:0] check;
    check[0] = ^(data & HSIAO_ROWS[0]);
    check[1] = ^(data & HSIAO_ROWS[1]);
    check[2] = ^(data & HSIAO_ROWS[2]);
    check[3] = ^(data & HSIAO_ROWS[3]);
    check[4] = ^(data & HSIAO_ROWS[4]);
    check[5] = ^(data & HSIAO_ROWS[5]);
    check[6] = ^(data & HSIAO_ROWS[6]);
    check[7] = ^(data & HSIAO_ROWS[7]);
    return check;
  endfunction

  typedef enum int {ECC_CLEAN, ECC_DATA, ECC_CHECK, ECC_DOUBLE} ecc_kind_t;

  function automatic ecc_kind_t secded_classify(bit [7:0] syndrome);
    if (syndrome == 8'h00) return ECC_CLEAN;
    if ($countones(syndrome) == 1) return ECC_CHECK;
    if ($countones(syndrome) == 3) return ECC_DATA;
    if ($countones(syndrome) == 5) begin
      for (int d = 56; d < 64; d++) begin
        if (hsiao_column(d) == syndrome) return ECC_DATA;
      end
    end
    return ECC_DOUBLE;
  endfunction

  // Syndrome left by flipping data and check bits of a good word
  function automatic bit [7:0] flip_syndrome(bit [63:0] data_flip, bit [7:0] check_flip);
    return check_flip ^ secded_check(data_flip);
  endfunction

  // Byte lanes and the aligner
  function automatic bit [63:0] lane_mask(bit [7:0] mask);
    bit [63:0] lanes;
    for (int b = 0; b < 8; b++) begin
      lanes[8*b +: 8] = {8{mask[b]}};
    end
    return lanes;
  endfunction

  function automatic bit [63:0] align(bit [63:0] word, bit [7:0] mask, bit [2:0] offset);
    return (word & lane_mask(mask)) >> (8 * offset);
  endfunction

  function automatic bit [63:0] merge(bit [63:0] old_word, bit [63:0] data, bit [7:0] mask);
    bit [63:0] lanes;
    lanes = lane_mask(mask);
    return (old_word & ~lanes) | (data & lanes);
  endfunction

  // Contents of the L2 before anything is written
  function automatic bit [63:0] initial_word(word_addr_t address);
    bit [63:0] x;
    x = {27'd0, address} * 64'h9E37_79B9_7F4A_7C15;
    x ^= x >> 29;
    x *= 64'hBF58_476D_1CE4_E5B9;
    x ^= x >> 32;
    return x;
  endfunction

  function automatic bit [511:0] initial_line(line_addr_t line);
    bit [511:0] value;
    for (int w = 0; w < 8; w++) begin
      value[64*w +: 64] = initial_word({line, w[2:0]});
    end
    return value;
  endfunction

  typedef struct {
    int unsigned seq;
    bit [39:0]   addr;
    bit [7:0]    mask;
    bit [63:0]   expected;
    longint      accept_cycle;
    int unsigned ready_low_at_accept;
    int          replays;
    bit          replay_expected;
    bit          hit;
    int          fill_index;
  } load_record_t;

  typedef struct {
    line_addr_t  line;
    bit [511:0]  data;
  } eviction_t;

  // Events of one cycle: their counts and the one that the record takes
  typedef struct {
    int          corrected;
    int          uncorrected;
    bit [31:0]   info;
    bit [39:0]   addr;
  } event_cycle_t;

  class cheget_l1d_model;

    // Memory image in request order, over the L2 contents
    bit [63:0] image [word_addr_t];
    bit [511:0] backing [line_addr_t];
    bit [511:0] l2_lines [line_addr_t];
    int unsigned seq;

    // Directory and pseudo-LRU bits
    bit        valid [128][4];
    bit [26:0] tag [128][4];
    bit        dirty [128][4];
    bit [2:0]  plru [128];

    // Flips held in the arrays: data and check per {set, way, word}, tag per half
    bit [63:0] data_flip [bit [11:0]];
    bit [7:0]  check_flip [bit [11:0]];
    bit [31:0] tag_flip [128][4];

    // Lines that the test knows to have a store still buffered, and the
    // words of those that a miss drains when it picks their line as victim
    bit buffered [line_addr_t];
    bit [39:0] held [$];

    // Expected L2 traffic and answers
    line_addr_t expected_reads [$];
    eviction_t expected_evictions [$];
    int reads_predicted;
    load_record_t pending [$];

    // Events of the last request, for the tests; those of its first lookup
    // pulse at edge 5
    int last_corrected;
    int last_uncorrected;
    int lookup_corrected;
    int lookup_uncorrected;
    int total_corrected;
    int total_uncorrected;
    bit last_clean_hit;

    // Registers
    int unsigned corrected_count;
    int unsigned uncorrected_count;
    bit [31:0] err_info;
    bit [39:0] err_addr;
    event_cycle_t recent_cycles [$];
    bit [31:0] inj_ctrl;
    bit [31:0] inj_data_lo;
    bit [31:0] inj_data_hi;
    bit [31:0] inj_check;
    bit [31:0] inj_read;

    function new();
      seq = 0;
      total_corrected = 0;
      total_uncorrected = 0;
      core_reset();
    endfunction

    //------------------------------------------------------------------------
    // Memory image
    //------------------------------------------------------------------------

    function bit [511:0] backing_line(line_addr_t line);
      if (backing.exists(line)) return backing[line];
      return initial_line(line);
    endfunction

    function bit [63:0] word_value(word_addr_t address);
      bit [511:0] value;
      if (image.exists(address)) return image[address];
      value = backing_line(address[36:3]);
      return value[64*address[2:0] +: 64];
    endfunction

    function void set_backing(line_addr_t line, bit [511:0] value);
      backing[line] = value;
    endfunction

    // What the L2 returns for a line
    function bit [511:0] l2_view(line_addr_t line);
      if (l2_lines.exists(line)) return l2_lines[line];
      return backing_line(line);
    endfunction

    // Core reset: the cache loses everything that the L2 does not hold
    function void core_reset();
      image.delete();
      l2_lines.delete();
      data_flip.delete();
      check_flip.delete();
      buffered.delete();
      held.delete();
      expected_reads.delete();
      expected_evictions.delete();
      pending.delete();
      reads_predicted = 0;
      for (int s = 0; s < 128; s++) begin
        plru[s] = 3'b000;
        for (int w = 0; w < 4; w++) begin
          valid[s][w] = 0;
          tag[s][w] = '0;
          dirty[s][w] = 0;
          tag_flip[s][w] = '0;
        end
      end
      corrected_count = 0;
      uncorrected_count = 0;
      candidate_valid = 0;
      cycle_corrected = 0;
      cycle_uncorrected = 0;
      recent_cycles.delete();
      err_info = '0;
      err_addr = '0;
      inj_ctrl = '0;
      inj_data_lo = '0;
      inj_data_hi = '0;
      inj_check = '0;
      inj_read = '0;
    endfunction

    //------------------------------------------------------------------------
    // Error state as the cache reads it
    //------------------------------------------------------------------------

    function bit [11:0] word_key(int set, int way, int word);
      return {set[6:0], way[1:0], word[2:0]};
    endfunction

    function bit [63:0] read_data_flip(int set, int way, int word);
      bit [63:0] flip;
      flip = data_flip.exists(word_key(set, way, word)) ? data_flip[word_key(set, way, word)] : '0;
      if (inj_ctrl[1] && inj_read[1:0] == 2'd0 && inj_read[3:2] == way[1:0] && inj_read[5:4] == word[1:0] &&
          inj_read[13:6] == {set[6:0], word[2]})
        flip[inj_read[21:16]] ^= 1'b1;
      return flip;
    endfunction

    function bit [7:0] read_check_flip(int set, int way, int word);
      bit [7:0] flip;
      flip = check_flip.exists(word_key(set, way, word)) ? check_flip[word_key(set, way, word)] : '0;
      if (inj_ctrl[1] && inj_read[1:0] == 2'd1 && inj_read[3:2] == way[1:0] && inj_read[20:19] == word[1:0] &&
          inj_read[13:6] == {set[6:0], word[2]})
        flip[inj_read[18:16]] ^= 1'b1;
      return flip;
    endfunction

    function bit [31:0] read_tag_flip(int set, int way);
      bit [31:0] flip;
      flip = tag_flip[set][way];
      if (inj_ctrl[1] && inj_read[1:0] == 2'd2 && inj_read[3] == way[1] && inj_read[12:6] == set[6:0] &&
          inj_read[21] == way[0])
        flip[inj_read[20:16]] ^= 1'b1;
      return flip;
    endfunction

    function bit [31:0] stored_half(int set, int way);
      bit [31:0] half;
      half[26:0] = tag[set][way];
      half[27] = valid[set][way];
      half[28] = valid[set][way];
      half[29] = dirty[set][way];
      half[30] = dirty[set][way];
      half[31] = ^half[30:0];
      return half;
    endfunction

    function bit [31:0] read_half(int set, int way);
      return stored_half(set, way) ^ read_tag_flip(set, way);
    endfunction

    function bit parity_fails(int set, int way);
      return ^read_half(set, way);
    endfunction

    function void clear_word_flips(int set, int way, int word);
      data_flip.delete(word_key(set, way, word));
      check_flip.delete(word_key(set, way, word));
    endfunction

    // A tag-row write of one way copies the partner half as read
    function void write_tag_half(int set, int way);
      int partner;
      partner = way ^ 1;
      tag_flip[set][way] = '0;
      tag_flip[set][partner] = read_tag_flip(set, partner);
    endfunction

    //------------------------------------------------------------------------
    // Events and the error record
    //------------------------------------------------------------------------

    function void count_corrected();
      if (corrected_count < COUNT_MAX) corrected_count++;
      last_corrected++;
      total_corrected++;
    endfunction

    function void count_uncorrected();
      if (uncorrected_count < COUNT_MAX) uncorrected_count++;
      last_uncorrected++;
      total_uncorrected++;
    endfunction

    // Events found in one cycle: an uncorrected one wins, then the lowest
    // bank, then the lowest way
    int cycle_corrected;
    int cycle_uncorrected;
    bit candidate_valid;
    bit candidate_uncorrected;
    bit candidate_tag;
    int candidate_bank;
    int candidate_way;
    bit [7:0] candidate_syndrome;
    bit [39:0] candidate_addr;

    function void error_event(bit uncorrected, bit is_tag, int bank, int way, bit [7:0] syndrome, bit [39:0] addr);
      bit better;
      if (uncorrected) begin
        count_uncorrected();
        cycle_uncorrected++;
      end else begin
        count_corrected();
        cycle_corrected++;
      end
      better = !candidate_valid || (uncorrected && !candidate_uncorrected) ||
               (uncorrected == candidate_uncorrected && (bank < candidate_bank || (bank == candidate_bank && way < candidate_way)));
      if (better) begin
        candidate_valid = 1;
        candidate_uncorrected = uncorrected;
        candidate_tag = is_tag;
        candidate_bank = bank;
        candidate_way = way;
        candidate_syndrome = syndrome;
        candidate_addr = addr;
      end
    endfunction

    function void end_of_cycle();
      event_cycle_t events;
      if (!candidate_valid) return;
      events.corrected = cycle_corrected;
      events.uncorrected = cycle_uncorrected;
      events.info = '0;
      events.info[0] = 1'b1;
      events.info[1] = candidate_uncorrected;
      events.info[2] = candidate_tag;
      events.info[4:3] = candidate_way[1:0];
      events.info[15:8] = candidate_tag ? 8'h00 : candidate_syndrome;
      events.addr = candidate_tag ? {candidate_addr[39:6], 6'b000000} : {candidate_addr[39:3], 3'b000};
      record(events);

      // A few cycles are kept for a clearing write that meets one of them
      recent_cycles.push_back(events);
      if (recent_cycles.size() > 8) void'(recent_cycles.pop_front());
      cycle_corrected = 0;
      cycle_uncorrected = 0;
      candidate_valid = 0;
    endfunction

    // An uncorrected event stays in the record until a write clears it
    function void record(event_cycle_t events);
      if (err_info[0] && err_info[1]) return;
      err_info = events.info;
      err_addr = events.addr;
    endfunction

    function void data_event(bit uncorrected, int way, bit [7:0] syndrome, bit [39:0] addr);
      error_event(uncorrected, 0, addr[4:3], way, syndrome, addr);
    endfunction

    function void tag_event(bit uncorrected, int way, bit [39:0] addr);
      error_event(uncorrected, 1, 0, way, 8'h00, addr);
    endfunction

    //------------------------------------------------------------------------
    // Pseudo-LRU and victim choice
    //------------------------------------------------------------------------

    function void plru_touch(int set, int way);
      plru[set][0] = (way < 2);
      if (way < 2) plru[set][1] = (way == 0);
      else plru[set][2] = (way == 2);
    endfunction

    function int choose_victim(int set, bit excluded [4]);
      int pointed;
      for (int w = 0; w < 4; w++) begin
        if (!excluded[w] && !valid[set][w]) return w;
      end
      pointed = plru[set][0] ? (plru[set][2] ? 3 : 2) : (plru[set][1] ? 1 : 0);
      if (!excluded[pointed]) return pointed;
      for (int w = 0; w < 4; w++) begin
        if (!excluded[w]) return w;
      end
      return -1;
    endfunction

    //------------------------------------------------------------------------
    // Requests in the order the cache performs them
    //------------------------------------------------------------------------

    function void accept(bit write, bit [39:0] addr, bit [63:0] data, bit [7:0] mask, longint cycle,
                         int unsigned ready_low);
      int set;
      bit [26:0] address_tag;
      int word;
      int way;
      bit hit_as_read;
      bit excluded [4];
      load_record_t record;

      seq++;
      set = addr[12:6];
      address_tag = addr[39:13];
      word = addr[5:3];
      last_corrected = 0;
      last_uncorrected = 0;
      lookup_corrected = 0;
      lookup_uncorrected = 0;
      record = '{default: 0};
      record.seq = seq;
      record.addr = addr;
      record.mask = mask;
      record.accept_cycle = cycle;
      record.ready_low_at_accept = ready_low;
      record.fill_index = -1;

      // First lookup, as the tag rows read
      hit_as_read = 0;
      for (int w = 0; w < 4; w++) begin
        bit [31:0] half;
        half = read_half(set, w);
        if ((half[27] || half[28]) && half[26:0] == address_tag) hit_as_read = 1;
      end

      // Tag parity: invalidate a clean way, report the others, replay
      for (int w = 0; w < 4; w++) begin
        excluded[w] = 0;
        if (parity_fails(set, w)) begin
          bit [31:0] half;
          half = read_half(set, w);
          if (!half[29] && !half[30] && !buffered.exists({tag[set][w], set[6:0]})) begin
            tag_event(0, w, addr);
            valid[set][w] = 0;
            dirty[set][w] = 0;
            write_tag_half(set, w);
          end else begin
            tag_event(1, w, addr);
          end
          if (!write && hit_as_read) record.replay_expected = 1;
        end
      end
      end_of_cycle();
      lookup_corrected = last_corrected;
      lookup_uncorrected = last_uncorrected;

      // Reissue: a way that still fails is ignored until this request retires
      for (int w = 0; w < 4; w++) begin
        if (parity_fails(set, w)) excluded[w] = 1;
      end

      // A line left in two ways hits the lower one
      way = -1;
      for (int w = 3; w >= 0; w--) begin
        if (!excluded[w] && valid[set][w] && tag[set][w] == address_tag) way = w;
      end
      record.hit = (way >= 0) && last_corrected == 0 && last_uncorrected == 0;
      last_clean_hit = record.hit;

      if (way < 0) begin
        way = choose_victim(set, excluded);
        while (way >= 0 && victim_fails(set, way, addr)) begin
          excluded[way] = 1;
          way = choose_victim(set, excluded);
        end
        if (way < 0) begin

          // Every way fails: done without a fill
          count_uncorrected();
          if (!write) begin
            record.expected = '0;
            pending.push_back(record);
          end
          return;
        end
        miss(set, way, addr[39:6]);
        record.fill_index = reads_predicted;
      end
      plru_touch(set, way);

      if (write) begin
        dirty[set][way] = 1;
        image[addr[39:3]] = merge(word_value(addr[39:3]), data, mask);
      end else begin
        bit [63:0] flip;
        bit [7:0] syndrome;
        bit [63:0] value;
        ecc_kind_t kind;
        flip = read_data_flip(set, way, word);
        syndrome = flip_syndrome(flip, read_check_flip(set, way, word));
        kind = secded_classify(syndrome);
        value = word_value(addr[39:3]);
        if (record.hit) begin
          lookup_corrected += (kind == ECC_DATA || kind == ECC_CHECK);
          lookup_uncorrected += (kind == ECC_DOUBLE);
        end
        case (kind)
          ECC_DATA: begin
            data_event(0, way, syndrome, addr);
            record.replay_expected = 1;
            clear_word_flips(set, way, word);
          end
          ECC_CHECK: begin
            data_event(0, way, syndrome, addr);
            clear_word_flips(set, way, word);
          end
          ECC_DOUBLE: begin
            data_event(1, way, syndrome, addr);
            value ^= flip;
          end
          default: ;
        endcase
        end_of_cycle();
        record.expected = align(value, mask, addr[2:0]);
        pending.push_back(record);
      end
    endfunction

    // The victim's held stores drain, then its tag half is read again. A
    // half that fails now is reported as for a lookup, and the request
    // misses again with that way ignored.
    function bit victim_fails(int set, int way, bit [39:0] addr);
      bit [31:0] half;
      bit [39:0] words [$];
      int corrected;
      int uncorrected;
      if (valid[set][way]) begin
        foreach (held[i]) begin
          if (held[i][39:6] == {tag[set][way], set[6:0]}) words.push_back(held[i]);
        end
      end
      corrected = last_corrected;
      uncorrected = last_uncorrected;
      foreach (words[i]) void'(drain(words[i], way));
      last_corrected += corrected;
      last_uncorrected += uncorrected;
      if (!parity_fails(set, way)) return 0;
      half = read_half(set, way);
      if (!half[29] && !half[30]) begin
        tag_event(0, way, addr);
        valid[set][way] = 0;
        dirty[set][way] = 0;
        write_tag_half(set, way);
      end else begin
        tag_event(1, way, addr);
      end
      end_of_cycle();
      return 1;
    endfunction

    // Eviction of a dirty victim, the L2 read, and the fill
    function void miss(int set, int way, line_addr_t line);
      if (valid[set][way] && dirty[set][way]) begin
        eviction_t eviction;
        line_addr_t victim_line;
        victim_line = {tag[set][way], set[6:0]};
        eviction.line = victim_line;
        for (int w = 0; w < 8; w++) begin
          bit [63:0] flip;
          bit [7:0] syndrome;
          bit [63:0] value;
          flip = read_data_flip(set, way, w);
          syndrome = flip_syndrome(flip, read_check_flip(set, way, w));
          value = word_value({victim_line, w[2:0]});
          case (secded_classify(syndrome))
            ECC_DATA, ECC_CHECK: data_event(0, way, syndrome, {victim_line, w[2:0], 3'd0});
            ECC_DOUBLE: begin
              data_event(1, way, syndrome, {victim_line, w[2:0], 3'd0});
              value ^= flip;
              image[{victim_line, w[2:0]}] = value;
            end
            default: ;
          endcase
          eviction.data[64*w +: 64] = value;

          // The eviction checks one word a cycle
          end_of_cycle();
        end
        expected_evictions.push_back(eviction);
        l2_lines[victim_line] = eviction.data;
      end

      // A dirty copy left in a way that fails parity is lost to this fill
      for (int w = 0; w < 4; w++) begin
        if (w != way && valid[set][w] && tag[set][w] == line[33:7] && dirty[set][w] && !buffered.exists(line)) begin
          bit [511:0] value;
          value = l2_view(line);
          for (int k = 0; k < 8; k++) image[{line, k[2:0]}] = value[64*k +: 64];
        end
      end
      expected_reads.push_back(line);
      reads_predicted++;
      valid[set][way] = 1;
      tag[set][way] = line[33:7];
      dirty[set][way] = 0;
      for (int w = 0; w < 8; w++) clear_word_flips(set, way, w);
      write_tag_half(set, way);
      if (inj_ctrl[0]) begin
        data_flip[word_key(set, way, 0)] = {inj_data_hi, inj_data_lo};
        check_flip[word_key(set, way, 0)] = inj_check[7:0];
        inj_ctrl[0] = 0;
      end
      plru_touch(set, way);
    endfunction

    //------------------------------------------------------------------------
    // Drains, which the tests place once traffic has settled
    //------------------------------------------------------------------------

    function int way_of(bit [39:0] addr);
      for (int w = 0; w < 4; w++) begin
        if (valid[addr[12:6]][w] && tag[addr[12:6]][w] == addr[39:13]) return w;
      end
      return -1;
    endfunction

    // Returns 1 when the drain wrote its word
    function bit drain(bit [39:0] addr, int entry_way = -1);
      int set;
      int way;
      int word;
      bit [7:0] syndrome;
      set = addr[12:6];
      word = addr[5:3];
      way = entry_way >= 0 ? entry_way : way_of(addr);
      last_corrected = 0;
      last_uncorrected = 0;
      buffered.delete(addr[39:6]);
      for (int i = held.size() - 1; i >= 0; i--) begin
        if (held[i][39:3] == addr[39:3]) held.delete(i);
      end
      if (way < 0) return 0;
      if (parity_fails(set, way)) begin
        tag_event(1, way, addr);
        end_of_cycle();
        return 0;
      end
      syndrome = flip_syndrome(read_data_flip(set, way, word), read_check_flip(set, way, word));
      case (secded_classify(syndrome))
        ECC_DATA, ECC_CHECK: data_event(0, way, syndrome, addr);
        ECC_DOUBLE: begin
          data_event(1, way, syndrome, addr);
          end_of_cycle();
          return 0;
        end
        default: ;
      endcase
      end_of_cycle();
      clear_word_flips(set, way, word);
      write_tag_half(set, way);
      if (inj_ctrl[0]) begin
        data_flip[word_key(set, way, word)] = {inj_data_hi, inj_data_lo};
        check_flip[word_key(set, way, word)] = inj_check[7:0];
        inj_ctrl[0] = 0;
      end
      return 1;
    endfunction

    //------------------------------------------------------------------------
    // Registers
    //------------------------------------------------------------------------

    function void register_read(bit [11:0] addr, bit ready, output bit [31:0] value, output bit error);
      value = '0;
      error = 0;
      case (addr)
        REG_STATUS:       value = {31'd0, ready};
        REG_CORR_COUNT:   value = corrected_count;
        REG_UNCORR_COUNT: value = uncorrected_count;
        REG_ERR_INFO:     value = err_info;
        REG_ERR_ADDR_LO:  value = err_addr[31:0];
        REG_ERR_ADDR_HI:  value = {24'd0, err_addr[39:32]};
        REG_INJ_CTRL:     value = inj_ctrl;
        REG_INJ_DATA_LO:  value = inj_data_lo;
        REG_INJ_DATA_HI:  value = inj_data_hi;
        REG_INJ_CHECK:    value = inj_check;
        REG_INJ_READ:     value = inj_read;
        default:          error = 1;
      endcase
    endfunction

    // Returns PSLVERR. A clearing write that met the oldest of the last
    // cycles_kept cycles with events, which the model has already seen, leaves
    // the events of those cycles counted and recorded.
    function bit register_write(bit [11:0] addr, bit [31:0] value, int cycles_kept = 0);
      int first;
      first = recent_cycles.size() - cycles_kept;
      if (first < 0) first = 0;
      case (addr)
        REG_CORR_COUNT: begin
          corrected_count = 0;
          for (int i = first; i < recent_cycles.size(); i++) corrected_count += recent_cycles[i].corrected;
        end
        REG_UNCORR_COUNT: begin
          uncorrected_count = 0;
          for (int i = first; i < recent_cycles.size(); i++) uncorrected_count += recent_cycles[i].uncorrected;
        end
        REG_ERR_INFO: begin
          err_info = '0;
          err_addr = '0;
          for (int i = first; i < recent_cycles.size(); i++) record(recent_cycles[i]);
        end
        REG_INJ_CTRL:     inj_ctrl = value & 32'h0000_0007;
        REG_INJ_DATA_LO:  inj_data_lo = value;
        REG_INJ_DATA_HI:  inj_data_hi = value;
        REG_INJ_CHECK:    inj_check = value & 32'h0000_00FF;
        REG_INJ_READ:     inj_read = value & 32'h003F_3FFF;
        default:          return 1;
      endcase
      return 0;
    endfunction

  endclass

endpackage
