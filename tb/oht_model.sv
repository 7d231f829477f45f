package oht_model;

  // EVENT CODES
  localparam logic [5:0] CODE_LOF    = 6'h01;
  localparam logic [5:0] CODE_BDI    = 6'h02;
  localparam logic [5:0] CODE_STAT   = 6'h03;
  localparam logic [5:0] CODE_TIM    = 6'h04;
  localparam logic [5:0] CODE_ECC    = 6'h05;
  localparam logic [5:0] CODE_STATE  = 6'h06;
  localparam logic [5:0] CODE_MSIM   = 6'h10;
  localparam logic [5:0] CODE_SLIP   = 6'h11;
  localparam logic [5:0] CODE_LOOMFI = 6'h12;

  localparam int PART_CHANNEL = 127;

  // ALIGNMENT STATES
  localparam int SEARCH   = 0;
  localparam int CONFIRM  = 1;
  localparam int IN_FRAME = 2;

  // PARTITION REGISTER WORDS
  localparam int REG_ID           = 'h000;
  localparam int REG_FRAME_LEN    = 'h002;
  localparam int REG_MF_LEN       = 'h003;
  localparam int REG_ROW_LEN      = 'h004;
  localparam int REG_STATUS       = 'h005;
  localparam int REG_ECC_CORR     = 'h006;
  localparam int REG_ECC_UNCORR   = 'h007;
  localparam int REG_SLIP_CNT     = 'h008;
  localparam int REG_HO_FERR_CNT  = 'h009;
  localparam int REG_EVT_COAL_CNT = 'h00A;
  localparam int REG_ERR_INJ      = 'h00B;
  localparam int REG_PERF_WORDS   = 'h00C;
  localparam int REG_PERF_PERIODS = 'h00D;
  localparam int REG_PERF_SNAP    = 'h00E;
  localparam int REG_MSIM         = 'h010;
  localparam int REG_SLOT_MAP     = 'h100;
  localparam int REG_MSI          = 'h200;

  // CHANNEL AND TRACE WORDS
  localparam int CH_STATUS  = 0;
  localparam int CH_BIP_CNT = 1;
  localparam int CH_BEI_CNT = 2;
  localparam int CH_POS     = 3;

  localparam int TTI_ACC = 0;
  localparam int TTI_EXP = 16;

  function automatic int channel_word(int channel, int field);
    return 'h1000 | (channel << 3) | field;
  endfunction

  function automatic int trace_word(int channel, int word);
    return 'h2000 | (channel << 5) | word;
  endfunction

  function automatic logic [7:0] fas_byte(int index);
    return (index < 3) ? 8'hF6 : 8'h28;
  endfunction

  function automatic int count_ones(logic [7:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++)
      total += int'(value[i]);
    return total;
  endfunction

  // RANDOM BYTES
  class byte_pool;
    logic [31:0] bits;
    int left;

    function new();
      bits = 32'd0;
      left = 0;
    endfunction

    function logic [7:0] next();
      logic [7:0] value;
      if (left == 0) begin
        bits = $urandom;
        left = 4;
      end
      value = bits[7:0];
      bits = bits >> 8;
      left--;
      return value;
    endfunction
  endclass

  // LO ODU SOURCE
  class odu_source;
    byte_pool random;
    int row_len;

    bit active;
    bit start_pending;
    bit hold;
    int stuff_permille;
    int lead_bytes;
    int trace_frames;   // under 64, MFAS jumps to 63 after trace_frames - 1 frames
    int fas_cut;        // 5 or 6: stuff the rest of the slot word after that FAS byte
    int word_byte;      // byte of the current slot word, set by the partition
    bit cutting;

    int frame;
    int row;
    int col;
    logic [7:0] mfas;
    logic [7:0] bip_acc;
    logic [7:0] bip_older;
    logic [7:0] bip_last;
    logic [7:0] pm3;
    logic [7:0] bip_mask;
    bit fas_bad;

    logic [7:0] tti [64];
    logic [7:0] tti_next [64];
    bit tti_change;
    int tti_changes;

    int stat;
    bit bdi;
    int bei;
    int plan_stat [int];
    int plan_bdi [int];
    int plan_bei [int];
    int plan_bip [int];
    bit plan_fas [int];

    function new(byte_pool random);
      this.random = random;
      row_len = 3824;
      stuff_permille = 0;
      tti_changes = 0;
      stat = 1;
      bdi = 0;
      bei = 0;
      trace_frames = 64;
      fas_cut = 0;
      word_byte = 0;
      cutting = 0;
      for (int i = 0; i < 64; i++)
        tti[i] = 8'h00;
      restart();
    endfunction

    // A restarted source begins a new frame sequence on its next active byte.
    function void restart();
      active = 0;
      start_pending = 0;
      hold = 0;
      lead_bytes = 0;
      frame = 0;
      row = 0;
      col = 0;
      mfas = 8'h00;
      bip_acc = 8'h00;
      bip_older = random.next();
      bip_last = random.next();
      tti_change = 0;
      plan_stat.delete();
      plan_bdi.delete();
      plan_bei.delete();
      plan_bip.delete();
      plan_fas.delete();
    endfunction

    function void set_tti(logic [7:0] value [64]);
      tti_next = value;
      tti_change = 1;
    endfunction

    // TTI changes wait for the next multiframe so that every multiframe carries one trace.
    function void start_frame();
      if (tti_change && mfas[5:0] == 6'd0) begin
        tti = tti_next;
        tti_change = 0;
        tti_changes++;
      end
      pm3[7:4] = 4'(plan_bei.exists(frame) ? plan_bei[frame] : bei);
      pm3[3]   = plan_bdi.exists(frame) ? 1'(plan_bdi[frame]) : bdi;
      pm3[2:0] = 3'(plan_stat.exists(frame) ? plan_stat[frame] : stat);
      bip_mask = plan_bip.exists(frame) ? 8'(plan_bip[frame]) : 8'h00;
      fas_bad  = plan_fas.exists(frame);
    endfunction

    function logic [7:0] odu_byte();
      logic [7:0] value;
      if (lead_bytes > 0) begin
        lead_bytes--;
        return random.next() & 8'h7F;
      end
      if (row == 0 && col == 0)
        start_frame();
      if (row == 0 && col < 6)
        value = (fas_bad && col == 0) ? 8'h00 : fas_byte(col);
      else if (row == 0 && col == 6)
        value = mfas;
      else if (row == 2 && col == 9)
        value = tti[mfas[5:0]];
      else if (row == 2 && col == 10)
        value = bip_older ^ bip_mask;
      else if (row == 2 && col == 11)
        value = pm3;
      else if (col >= 14) begin
        value = random.next();
        bip_acc = bip_acc ^ value;
      end else
        value = 8'h00;
      col++;
      if (col == row_len) begin
        col = 0;
        row++;
        if (row == 4) begin
          row = 0;
          bip_older = bip_last;
          bip_last = bip_acc;
          bip_acc = 8'h00;
          frame++;
          mfas++;
          if (trace_frames < 64 && mfas[5:0] == 6'(trace_frames - 1))
            mfas[5:0] = 6'd63;
        end
      end
      return value;
    endfunction

    // A cut after the fifth FAS byte stuffs with 0x28, so that the stuffed tail of the word looks
    // like the end of the FAS.
    function void next_byte(output logic [7:0] data, output logic flag);
      if (word_byte == 0)
        cutting = 0;
      if (cutting) begin
        data = fas_cut == 5 ? 8'h28 : random.next();
        flag = 1'b0;
      end else if (!active || hold || (stuff_permille > 0 && $urandom_range(999) < stuff_permille)) begin
        data = random.next();
        flag = 1'b0;
      end else begin
        data = odu_byte();
        flag = 1'b1;
        if (fas_cut != 0 && row == 0 && col == fas_cut)
          cutting = 1;
      end
    endfunction
  endclass

  // TRACE UNIT OF ONE CHANNEL
  class trace_model;
    logic [7:0] buffer [2][64];
    bit known [2][64];
    bit pointer;
    bit after_swap;
    bit first_close;
    bit changed;
    bit tim;
    bit tim_unsure;
    int persist;
    bit dtim;
    int swaps;
    longint swap_cycle;
    longint dtim_cycle;   // input cycle of the index 63 byte that last changed dTIM
    bit seen_tim [2];
    logic [511:0] accepted_seen [$];

    function new();
      swap_cycle = 0;
      dtim_cycle = 0;
      zero();
      clear();
    endfunction

    // Core reset sweeps the trace rows to zero.
    function void zero();
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 64; i++) begin
          buffer[b][i] = 8'h00;
          known[b][i] = 1;
        end
    endfunction

    function void forget();
      for (int b = 0; b < 2; b++)
        for (int i = 0; i < 64; i++)
          known[b][i] = 0;
    endfunction

    // A clear resets the state flops and leaves the SRAM as it is.
    function void clear();
      pointer = 0;
      after_swap = 0;
      first_close = 1;
      changed = 0;
      tim = 0;
      tim_unsure = 0;
      persist = 0;
      dtim = 0;
      swaps = 0;
      seen_tim[0] = 1;
      accepted_seen.delete();
    endfunction

    function logic [511:0] contents(int select);
      logic [511:0] data;
      for (int i = 0; i < 64; i++)
        data[8 * i +: 8] = buffer[select][i];
      return data;
    endfunction

    function void update(int index, logic [7:0] data, logic [7:0] expected [32], bit expected_known [32],
                         bit expected_unsure, longint cycle);
      int candidate;
      int reference;
      candidate = pointer ? 0 : 1;
      reference = after_swap ? int'(pointer) : candidate;
      if (index == 0) begin
        changed = 0;
        tim = 0;
        tim_unsure = 0;
      end
      if (!known[reference][index] || buffer[reference][index] != data)
        changed = 1;
      buffer[candidate][index] = data;
      known[candidate][index] = 1;
      if (index < 32) begin
        if (!expected_known[index] || expected_unsure)
          tim_unsure = 1;
        else if (data != expected[index])
          tim = 1;
      end
      if (index == 63)
        close(candidate, cycle);
    endfunction

    // The swap sets after_swap in place, because Verilator folded a copy from a local flag to 0.
    function void close(int candidate, longint cycle);
      int old;
      after_swap = 0;
      if (first_close) begin
        first_close = 0;
        persist = 0;
      end else if (changed)
        persist = 0;
      else begin
        old = persist;
        if (persist < 2)
          persist++;
        if (old == 1 && persist == 2) begin
          after_swap = 1;
          pointer = candidate == 1;
          swaps++;
          swap_cycle = cycle;
          accepted_seen.push_back(contents(candidate));
        end
        if (persist == 2) begin
          if (dtim != tim)
            dtim_cycle = cycle;
          dtim = tim;
          seen_tim[tim] = 1;
          if (tim_unsure) begin
            seen_tim[0] = 1;
            seen_tim[1] = 1;
          end
        end
      end
    endfunction

    function bit acc_word_possible(int word, logic [31:0] data);
      foreach (accepted_seen[i])
        if (accepted_seen[i][32 * word +: 32] == data)
          return 1;
      return 0;
    endfunction
  endclass

  // EXPECTED CHANNEL BEHAVIOUR
  class odu_receiver;
    int row_len;

    int align;
    int pos;
    int row;
    int col;
    int miss;
    bit fas_ok;
    logic [7:0] window [5];
    int age;
    logic [7:0] mfas;
    logic [7:0] mfas_held;
    bit entry_frame;
    logic [7:0] bip_acc;
    logic [7:0] bip_last;
    logic [7:0] bip_older;
    int bip_count;
    int bei_count;
    bit bdi_last;
    int bdi_run;
    bit dbdi;
    logic [2:0] stat_last;
    int stat_run;
    logic [2:0] stat;
    int frames_in_frame;
    longint lof_cycle;    // input cycle of the last change of dLOF

    // The two trace models differ only in the TTI index of the frame that enters IN_FRAME, whose
    // MFAS byte may share a word with the FAS.
    trace_model trace [2];
    logic [7:0] expected [32];
    bit expected_known [32];
    int expected_unsure;

    // states seen, for judging reads and events in flight
    bit seen_status [int];
    bit seen_value [int];

    function new();
      row_len = 3824;
      expected_unsure = 0;
      trace[0] = new();
      trace[1] = new();
      zero_trace();
      clear();
    endfunction

    function void zero_trace();
      for (int i = 0; i < 32; i++) begin
        expected[i] = 8'h00;
        expected_known[i] = 1;
      end
      trace[0].zero();
      trace[1].zero();
    endfunction

    function void forget_trace();
      for (int i = 0; i < 32; i++)
        expected_known[i] = 0;
      trace[0].forget();
      trace[1].forget();
    endfunction

    // The cleared context, as provisioning or an uncorrectable error leaves it.
    function void clear();
      align = SEARCH;
      pos = 0;
      row = 0;
      col = 0;
      miss = 0;
      fas_ok = 1;
      for (int i = 0; i < 5; i++)
        window[i] = 8'h00;
      age = 0;
      mfas = 8'h00;
      mfas_held = 8'h00;
      entry_frame = 0;
      bip_acc = 8'h00;
      bip_last = 8'h00;
      bip_older = 8'h00;
      bip_count = 0;
      bei_count = 0;
      bdi_last = 0;
      bdi_run = 0;
      dbdi = 0;
      stat_last = 3'd0;
      stat_run = 0;
      stat = 3'd0;
      frames_in_frame = 0;
      trace[0].clear();
      trace[1].clear();
      note();
    endfunction

    function bit dtim();
      return trace[0].dtim;
    endfunction

    function logic [15:0] value();
      return {10'd0, trace[0].dtim, stat, dbdi, align != IN_FRAME};
    endfunction

    function int status_key();
      return (align << 8) | (int'(stat) << 2) | (int'(dbdi) << 1) | int'(align != IN_FRAME);
    endfunction

    function void note();
      int key;
      key = status_key();
      seen_status[key] = 1;
      seen_value[key & 'h1F] = 1;
    endfunction

    // CH_STATUS carries no dTIM.
    function bit status_possible(logic [31:0] status);
      int key;
      key = (int'(status[9:8]) << 8) | int'(status[4:0]);
      return seen_status.exists(key) && status[31:10] == 0 && status[7:5] == 0;
    endfunction

    function bit tim_possible(bit value);
      return trace[0].seen_tim[value] || trace[1].seen_tim[value];
    endfunction

    function bit value_possible(logic [15:0] state);
      return seen_value.exists(int'(state[4:0])) && tim_possible(state[5]);
    endfunction

    function bit dtim_certain();
      for (int i = 0; i < 32; i++)
        if (!expected_known[i])
          return 0;
      return expected_unsure == 0 && trace[0].dtim == trace[1].dtim;
    endfunction

    function bit accepted_known();
      return trace[0].swaps > 0 && trace[1].swaps > 0;
    endfunction

    function longint accepted_cycle();
      return trace[0].swap_cycle > trace[1].swap_cycle ? trace[0].swap_cycle : trace[1].swap_cycle;
    endfunction

    function bit acc_word_possible(int word, logic [31:0] data);
      return trace[0].acc_word_possible(word, data) || trace[1].acc_word_possible(word, data);
    endfunction

    function bit acc_word_certain(int word);
      for (int k = 0; k < 4; k++)
        if (trace[0].buffer[trace[0].pointer][4 * word + k] != trace[1].buffer[trace[1].pointer][4 * word + k])
          return 0;
      return accepted_known();
    endfunction

    function logic [31:0] acc_word(int word);
      logic [31:0] data;
      for (int k = 0; k < 4; k++)
        data[8 * k +: 8] = trace[0].buffer[trace[0].pointer][4 * word + k];
      return data;
    endfunction

    // A new expected value leaves the TIM bit of two multiframes open.
    function void set_expected(int index, logic [7:0] data);
      if (!expected_known[index] || expected[index] != data)
        expected_unsure = 2;
      expected[index] = data;
      expected_known[index] = 1;
    endfunction

    function void receive(logic [7:0] data, longint cycle);
      bit hit;
      hit = window[0] == 8'hF6 && window[1] == 8'hF6 && window[2] == 8'hF6 &&
            window[3] == 8'h28 && window[4] == 8'h28 && data == 8'h28;
      window[0] = window[1];
      window[1] = window[2];
      window[2] = window[3];
      window[3] = window[4];
      window[4] = data;

      if (align == SEARCH) begin
        if (hit) begin
          align = CONFIRM;
          row = 0;
          col = 6;
          pos = 6;
          note();
        end
        return;
      end

      // frame alignment
      if (row == 0 && col < 6) begin
        if (col == 0)
          fas_ok = 1;
        if (data != fas_byte(col))
          fas_ok = 0;
        if (col == 5) begin
          if (align == CONFIRM) begin
            align = fas_ok ? IN_FRAME : SEARCH;
            if (fas_ok)
              lof_cycle = cycle;
            miss = 0;
            age = 0;
            entry_frame = 1;
            note();
          end else if (fas_ok)
            miss = 0;
          else begin
            miss++;
            if (miss == 5) begin
              align = SEARCH;
              lof_cycle = cycle;
              note();
            end
          end
        end
      end

      // overhead
      if (align == IN_FRAME) begin
        if (row == 0 && col == 6) begin
          mfas = data;
          if (!entry_frame)
            mfas_held = data;
        end else if (row == 2 && col == 9) begin
          trace[0].update(int'(mfas[5:0]), data, expected, expected_known, expected_unsure > 0, cycle);
          trace[1].update(int'(mfas_held[5:0]), data, expected, expected_known, expected_unsure > 0, cycle);
          if (mfas[5:0] == 6'd63 && expected_unsure > 0)
            expected_unsure--;
        end else if (row == 2 && col == 10) begin
          if (age >= 2)
            bip_count = bip_count + count_ones(data ^ bip_older);
        end else if (row == 2 && col == 11)
          overhead(data);
        else if (col >= 14)
          bip_acc = bip_acc ^ data;
      end

      if (align == SEARCH)
        return;
      col++;
      pos++;
      if (col == row_len) begin
        col = 0;
        row++;
        if (row == 4) begin
          row = 0;
          pos = 0;
          bip_older = bip_last;
          bip_last = bip_acc;
          bip_acc = 8'h00;
          if (align == IN_FRAME) begin
            age++;
            frames_in_frame++;
            entry_frame = 0;
            mfas_held = mfas;
          end
        end
      end
    endfunction

    function void overhead(logic [7:0] data);
      int bei;
      bit old_bdi;
      logic [2:0] old_stat;
      bei = int'(data[7:4]);
      if (bei <= 8)
        bei_count = bei_count + bei;
      old_bdi = dbdi;
      old_stat = stat;
      if (data[3] == bdi_last)
        bdi_run++;
      else
        bdi_run = 1;
      bdi_last = data[3];
      if (bdi_run >= 5)
        dbdi = bdi_last;
      if (data[2:0] == stat_last)
        stat_run++;
      else
        stat_run = 1;
      stat_last = data[2:0];
      if (stat_run >= 3)
        stat = stat_last;
      if (dbdi != old_bdi || stat != old_stat)
        note();
    endfunction
  endclass

  // PARTITION
  class partition_model;
    int part;
    byte_pool random;
    odu_source source [80];
    odu_receiver receiver [80];

    // registers as written
    int frame_len;
    int mf_len;
    int row_len;
    bit map_valid [80];
    int map_channel [80];
    int slot_owner [80];
    bit provisioned [80];
    bit bist_active;

    // expected counters since their last read
    int ecc_corr;
    int ecc_uncorr;
    int slip_count;
    int ferr_count;

    // HO signal
    int tx_frame_len;
    int tx_mf_len;
    int word_in_frame;
    int current_len;
    bit ho_started;
    int ho_counter;
    int block_word;
    logic [7:0] tx_mfas;
    logic [7:0] tx_omfi;
    bit msi_auto;
    logic [7:0] msi_tx [80];
    int next_length;
    bit drop_next_sof;
    int bad_mfas;
    int bad_omfi;
    int slip_at;
    longint cycle;

    // multiframe unit
    bit in_reset;
    bit seen_sof;
    bit restart_blocks;
    bit first_multiframe;
    int prev_mfas;
    int prev_omfi;
    int error_run;
    int good_run;
    bit dloomfi;
    logic [7:0] candidate [80];
    bit candidate_known [80];
    logic [7:0] accepted [80];
    bit msi_accepted;
    int msi_persist;
    bit mf_open;
    bit mf_changed;
    int mf_next;
    bit dmsim;
    bit seen_part [4];
    int loomfi_rises;

    function new(int part);
      this.part = part;
      random = new();
      for (int c = 0; c < 80; c++) begin
        source[c] = new(random);
        receiver[c] = new();
      end
      tx_frame_len = 950;
      tx_mf_len = 256;
      word_in_frame = 0;
      current_len = 0;
      block_word = 0;
      cycle = 0;
      mf_next = 0;
      mf_changed = 0;
      for (int s = 0; s < 80; s++)
        msi_tx[s] = 8'h00;
      tx_mfas = 8'(part * 29);
      tx_omfi = 8'(part * 7);
      reset();
    endfunction

    // Core reset returns every register to its reset value.
    function void reset();
      frame_len = 950;
      mf_len = 256;
      row_len = 3824;
      for (int s = 0; s < 80; s++) begin
        map_valid[s] = 0;
        map_channel[s] = 0;
        slot_owner[s] = -1;
      end
      for (int c = 0; c < 80; c++) begin
        provisioned[c] = 0;
        source[c].restart();
        receiver[c].zero_trace();
      end
      bist_active = 0;
      ecc_corr = 0;
      ecc_uncorr = 0;
      slip_count = 0;
      ferr_count = 0;
      msi_auto = 1;
      next_length = 0;
      ho_started = 0;
      ho_counter = 0;
      drop_next_sof = 0;
      bad_mfas = 0;
      bad_omfi = 0;
      slip_at = -1;
      in_reset = 1;
      seen_sof = 0;
      restart_blocks = 1;
      first_multiframe = 1;
      prev_mfas = 0;
      prev_omfi = 0;
      error_run = 0;
      good_run = 0;
      dloomfi = 1;
      for (int s = 0; s < 80; s++) begin
        candidate[s] = 8'h00;
        candidate_known[s] = 0;
        accepted[s] = 8'h00;
      end
      msi_accepted = 0;
      msi_persist = 0;
      mf_open = 0;
      dmsim = 0;
      seen_part[1] = 1;
      loomfi_rises = 0;
    endfunction

    function logic [7:0] map_byte(int slot);
      return map_valid[slot] ? {1'b1, 7'(map_channel[slot])} : 8'h00;
    endfunction

    // SLOT MAP
    function void write_map(int slot, logic [7:0] value);
      int channel;
      map_valid[slot] = value[7];
      map_channel[slot] = int'(value[6:0]);
      slot_owner[slot] = -1;
      if (value[7] && value[6:0] < 80) begin
        channel = int'(value[6:0]);
        slot_owner[slot] = channel;
        provisioned[channel] = 1;
        source[channel].restart();
        source[channel].row_len = row_len;
        receiver[channel].row_len = row_len;
        receiver[channel].clear();
      end
      refresh_channels();
      evaluate_msim();
    endfunction

    // A channel keeps its lowest eight slots, and the bytes of any further slot go nowhere.
    function void refresh_channels();
      bit used [80];
      int kept [80];
      for (int c = 0; c < 80; c++) begin
        used[c] = 0;
        kept[c] = 0;
      end
      for (int s = 0; s < 80; s++) begin
        slot_owner[s] = -1;
        if (map_valid[s] && map_channel[s] < 80 && kept[map_channel[s]] < 8) begin
          slot_owner[s] = map_channel[s];
          kept[map_channel[s]]++;
          used[map_channel[s]] = 1;
        end
      end
      for (int c = 0; c < 80; c++)
        if (!used[c]) begin
          provisioned[c] = 0;
          source[c].active = 0;
          source[c].start_pending = 0;
        end
    endfunction

    // BIST clears the map, overwrites every memory and stops the block count until the next slot_sof.
    function void start_bist();
      for (int s = 0; s < 80; s++) begin
        map_valid[s] = 0;
        slot_owner[s] = -1;
      end
      for (int c = 0; c < 80; c++)
        receiver[c].forget_trace();
      restart_blocks = 1;
      bist_active = 1;
      refresh_channels();
      evaluate_msim();
    endfunction

    function void activate(int channel);
      if (provisioned[channel] && !source[channel].active)
        source[channel].start_pending = 1;
    endfunction

    function void activate_all();
      for (int c = 0; c < 80; c++)
        activate(c);
    endfunction

    function void hold(bit on);
      for (int c = 0; c < 80; c++)
        source[c].hold = on;
    endfunction

    // A channel keeps its row and column when ROW_LEN changes.
    function void change_row_len(int value);
      row_len = value;
      for (int c = 0; c < 80; c++) begin
        source[c].row_len = value;
        receiver[c].row_len = value;
        receiver[c].pos = receiver[c].row * value + receiver[c].col;
      end
    endfunction

    function int slot_count(int channel);
      int n;
      n = 0;
      for (int s = 0; s < 80; s++)
        if (slot_owner[s] == channel)
          n++;
      return n;
    endfunction

    // MULTIFRAME UNIT
    function void note_part();
      seen_part[{dmsim, dloomfi}] = 1;
    endfunction

    function void evaluate_msim();
      bit any;
      any = 0;
      if (msi_accepted)
        for (int s = 0; s < 80; s++)
          if (accepted[s] != map_byte(s))
            any = 1;
      dmsim = any;
      note_part();
    endfunction

    function bit slot_mismatch(int slot);
      return msi_accepted && accepted[slot] != map_byte(slot);
    endfunction

    // The first frame after reset is a multiframe error.
    function void receive_sof(int mfas, int omfi, logic [7:0] psi);
      bit good;
      bit was_clear;
      if (in_reset)
        return;
      good = seen_sof && mfas == (prev_mfas + 1) % mf_len && omfi == (prev_omfi + 1) % 80;
      was_clear = !dloomfi;
      if (good) begin
        good_run++;
        error_run = 0;
        if (good_run >= 2)
          dloomfi = 0;
      end else begin
        error_run++;
        good_run = 0;
        if (error_run >= 3 && !dloomfi) begin
          dloomfi = 1;
          loomfi_rises++;
        end
      end
      seen_sof = 1;
      prev_mfas = mfas;
      prev_omfi = omfi;
      note_part();

      // MSI from good frames while dLOOMFI is clear
      if (!good || !was_clear) begin
        mf_open = 0;
        return;
      end
      if (mfas < 2 || mfas > 81)
        return;
      if (mfas == 2) begin
        mf_open = 1;
        mf_changed = 0;
      end else if (mfas != mf_next)
        mf_open = 0;
      mf_next = mfas + 1;
      if (!candidate_known[mfas - 2] || candidate[mfas - 2] != psi) begin
        mf_changed = 1;
        msi_persist = 0;
      end
      candidate[mfas - 2] = psi;
      candidate_known[mfas - 2] = 1;
      if (mfas == 81 && mf_open) begin
        if (mf_changed || first_multiframe)
          msi_persist = 0;
        else if (msi_persist < 2)
          msi_persist++;
        first_multiframe = 0;
        mf_open = 0;
        if (msi_persist == 2) begin
          accepted = candidate;
          msi_accepted = 1;
        end
      end
      evaluate_msim();
    endfunction

    function logic [7:0] psi_byte(int mfas);
      if (mfas == 0)
        return 8'h20;
      if (mfas >= 2 && mfas <= 81)
        return msi_auto ? map_byte(mfas - 2) : msi_tx[mfas - 2];
      return 8'h00;
    endfunction

    // DEFRAMER WORD
    function void build_word(output logic [127:0] data, output logic [15:0] flags,
                             output logic sof, output logic [7:0] mfas,
                             output logic [7:0] omfi, output logic [7:0] psi);
      bit slip;
      int slot;
      int channel;
      logic [7:0] value;
      logic flag;

      // the block count starts at the first slot_sof after reset or BIST
      slip = slip_at >= 0 && block_word == slip_at;
      if (word_in_frame == 0 && !slip && restart_blocks && !in_reset && !drop_next_sof) begin
        block_word = 0;
        restart_blocks = 0;
      end
      sof = 1'b0;
      mfas = random.next();
      omfi = random.next();
      psi = random.next();
      if (word_in_frame == 0 || slip) begin
        if (slip) begin
          slip_at = -1;
          block_word = 0;
          slip_count++;
        end
        current_len = tx_frame_len;
        if (next_length > 0) begin
          current_len = next_length;
          next_length = 0;
        end
        word_in_frame = 0;
        mfas = tx_mfas;
        omfi = tx_omfi;
        // wrong values that never continue each other
        if (bad_mfas > 0) begin
          mfas = 8'((int'(tx_mfas) + 20 + 7 * bad_mfas) % tx_mf_len);
          bad_mfas--;
        end else if (bad_omfi > 0) begin
          omfi = 8'((int'(tx_omfi) + 20 + 7 * bad_omfi) % 80);
          bad_omfi--;
        end
        psi = psi_byte(int'(tx_mfas));
        if (drop_next_sof)
          drop_next_sof = 0;
        else begin
          sof = 1'b1;
          receive_sof(int'(mfas), int'(omfi), psi);
        end
        tx_mfas = 8'((int'(tx_mfas) + 1) % tx_mf_len);
        tx_omfi = 8'((int'(tx_omfi) + 1) % 80);
      end

      if (block_word == 0 && !restart_blocks)
        for (int c = 0; c < 80; c++)
          if (source[c].start_pending) begin
            source[c].start_pending = 0;
            source[c].active = 1;
          end

      // HO frame length check, where a word that would pass FRAME_LEN restarts the count
      if (!in_reset && sof) begin
        if (ho_started && ho_counter != frame_len)
          ferr_count++;
        ho_started = 1;
        ho_counter = 1;
      end else if (!in_reset && ho_started) begin
        if (ho_counter == frame_len) begin
          ferr_count++;
          ho_counter = 1;
        end else
          ho_counter++;
      end

      for (int b = 0; b < 16; b++) begin
        slot = 16 * (block_word % 5) + b;
        channel = slot_owner[slot];
        if (channel >= 0 && !in_reset && !restart_blocks) begin
          source[channel].word_byte = block_word / 5;
          source[channel].next_byte(value, flag);
          if (flag)
            receiver[channel].receive(value, cycle);
        end else begin
          value = random.next();
          flag = random.next() < 8'd200;
        end
        data[8 * b +: 8] = value;
        flags[b] = flag;
      end

      block_word = (block_word + 1) % 80;
      word_in_frame++;
      if (word_in_frame == current_len)
        word_in_frame = 0;
    endfunction

    function logic [15:0] part_value();
      return {14'd0, dmsim, dloomfi};
    endfunction
  endclass

endpackage
