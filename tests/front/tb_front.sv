// Unit testbench of the partition front end: slot input, multiframe unit, demultiplexer and reorder.
`timescale 1ns / 1ps

module tb_front;

    // SLOT WORD TO CHANNEL WORD LATENCY
    // One cycle of input registers, five in the demultiplexer and 17 in the
    // channel reorder stage, counted from the cycle the word is driven.
    localparam int LATENCY = 23;
    localparam int SPREAD  = 16;     // slot word span that the stage absorbs without holding

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #0.5 clk = ~clk;

    // DUT INPUTS
    logic         slot_valid = 1'b0;
    logic         slot_sof   = 1'b0;
    logic [127:0] slot_data  = '0;
    logic [15:0]  slot_dflag = '0;
    logic [7:0]   slot_mfas  = '0;
    logic [7:0]   slot_omfi  = '0;
    logic [7:0]   slot_psi   = '0;
    logic [11:0]  frame_len  = 12'd950;
    logic [8:0]   mf_len     = 9'd256;
    logic [80*7-1:0] map_chan  = '0;
    logic [79:0]  map_valid  = '0;
    logic         map_change = 1'b0;
    logic         perf_snap  = 1'b0;
    logic         bist_sel   = 1'b0;
    logic         bist_wen   = 1'b0;
    logic [7:0]   bist_waddr = '0;
    logic [127:0] bist_wdata = '0;
    logic         bist_ren   = 1'b0;
    logic [7:0]   bist_raddr = '0;

    // DUT OUTPUTS
    wire          in_valid;
    wire          in_sof;
    wire [127:0]  in_data;
    wire [15:0]   in_dflag;
    wire [7:0]    in_mfas;
    wire [7:0]    in_omfi;
    wire [7:0]    in_psi;
    wire          ferr_inc;
    wire          dloomfi;
    wire          dmsim;
    wire [79:0]   msim;
    wire [80*8-1:0] msi_acc;
    wire          pevt_loomfi;
    wire          pevt_msim;
    wire          sw_valid;
    wire [127:0]  sw_data;
    wire [15:0]   sw_dflag;
    wire [6:0]    sw_chan;
    wire [2:0]    sw_idx;
    wire [3:0]    sw_n;
    wire          sw_flush;
    wire          slip;
    wire          sched_pend;
    wire [15:0]   next_mask;
    wire [31:0]   perf_words;
    wire [31:0]   perf_periods;
    wire [511:0]  bist_rdata;
    wire          cw_valid;
    wire [6:0]    cw_chan;
    wire [127:0]  cw_data;
    wire [15:0]   cw_dflag;

    // UNITS UNDER TEST
    oht_slot_in u_slot_in (
        .clk        (clk),
        .rst        (rst),
        .slot_valid (slot_valid),
        .slot_sof   (slot_sof),
        .slot_data  (slot_data),
        .slot_dflag (slot_dflag),
        .slot_mfas  (slot_mfas),
        .slot_omfi  (slot_omfi),
        .slot_psi   (slot_psi),
        .frame_len  (frame_len),
        .next_mask  (next_mask),
        .in_valid   (in_valid),
        .in_sof     (in_sof),
        .in_data    (in_data),
        .in_dflag   (in_dflag),
        .in_mfas    (in_mfas),
        .in_omfi    (in_omfi),
        .in_psi     (in_psi),
        .ferr_inc   (ferr_inc)
    );

    oht_mfu u_mfu (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_sof      (in_sof),
        .in_mfas     (in_mfas),
        .in_omfi     (in_omfi),
        .in_psi      (in_psi),
        .mf_len      (mf_len),
        .map_chan    (map_chan),
        .map_valid   (map_valid),
        .dloomfi     (dloomfi),
        .dmsim       (dmsim),
        .msim        (msim),
        .msi_acc     (msi_acc),
        .pevt_loomfi (pevt_loomfi),
        .pevt_msim   (pevt_msim)
    );

    oht_sdm u_sdm (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .in_valid     (in_valid),
        .in_sof       (in_sof),
        .in_data      (in_data),
        .in_dflag     (in_dflag),
        .map_chan     (map_chan),
        .map_valid    (map_valid),
        .map_change   (map_change),
        .perf_snap    (perf_snap),
        .bist_en      (bist_sel),
        .bist_sel     (bist_sel),
        .bist_wen     (bist_wen),
        .bist_waddr   (bist_waddr),
        .bist_wdata   (bist_wdata),
        .bist_ren     (bist_ren),
        .bist_raddr   (bist_raddr),
        .bist_rdata   (bist_rdata),
        .sw_valid     (sw_valid),
        .sw_data      (sw_data),
        .sw_dflag     (sw_dflag),
        .sw_chan      (sw_chan),
        .sw_idx       (sw_idx),
        .sw_n         (sw_n),
        .sw_flush     (sw_flush),
        .slip         (slip),
        .sched_pend   (sched_pend),
        .next_mask    (next_mask),
        .perf_words   (perf_words),
        .perf_periods (perf_periods)
    );

    oht_cro u_cro (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (1'b0),
        .sw_valid (sw_valid),
        .sw_data  (sw_data),
        .sw_dflag (sw_dflag),
        .sw_chan  (sw_chan),
        .sw_idx   (sw_idx),
        .sw_n     (sw_n),
        .sw_flush (sw_flush),
        .cw_valid (cw_valid),
        .cw_chan  (cw_chan),
        .cw_data  (cw_data),
        .cw_dflag (cw_dflag)
    );

    // BENCH STATE
    int cycle      = 0;
    int errors     = 0;
    int valid_mode = 0;          // 0: 11 of 12 at a fixed phase, 1: random, 2: every cycle
    int gap_at     = -1;         // cycle from which extra empty cycles are inserted
    int gap_length = 0;
    logic valid_plan [$];        // valid pattern that overrides the mode while it lasts
    int frame_word = 0;
    int frame_size = 950;        // words between two slot_sof
    int force_sof_at = -1;       // valid word count at which a slip slot_sof is sent
    int words_sent = 0;
    logic [7:0] msi_table [0:79];
    logic [7:0] mfas_count = 8'd0;
    logic [7:0] omfi_count = 8'd0;
    int mfas_error_at = -1;      // first frame whose MFAS is corrupted
    int mfas_error_count = 0;
    int frames_sent = 0;
    int release_request = 0;
    logic         pending_valid = 1'b0;   // the word driven a cycle ago, now at the demultiplexer
    logic         pending_sof;
    logic [127:0] pending_data;
    logic [15:0]  pending_flags;
    int           pending_time;

    // MODEL OF THE DEMULTIPLEXER AND REORDER STAGE
    int          model_started;
    int          model_k;
    int          model_reader;
    int          model_entry;
    logic [7:0]  model_write [0:79][0:15];
    logic        model_write_flag [0:79][0:15];
    logic [7:0]  model_read [0:79][0:15];
    logic        model_read_flag [0:79][0:15];
    int          latest_sched [$];   // {size, index, channel, slot}, a byte each
    int          write_sched [$];    // the schedule of the block being written
    int          read_sched [$];     // the schedule of the block being read
    logic [127:0] group_data [0:7];
    logic [15:0] group_flag [0:7];
    int          group_time [0:7];
    int          group_count;
    logic [150:0] expect_word [$];
    int          expect_time [$];
    int          slot_words_expected;
    int          channel_words_seen;
    int          groups_held;
    int          last_expect_time;
    int          slips_expected;
    int          slips_seen;
    int          flushes_seen;
    int          ferr_seen;
    int          sw_seen;
    int          first_sw_cycle = -1;
    int          loomfi_events;
    int          msim_events;

    function automatic void model_reset();
        model_started = 0;
        model_k       = 0;
        model_reader  = 0;
        model_entry   = 0;
        group_count   = 0;
        write_sched   = latest_sched;
        read_sched.delete();
        expect_word.delete();
        expect_time.delete();
        last_expect_time = 0;
    endfunction

    // BIST stops the block count and the reader, as a reset of the
    // demultiplexer would.
    function automatic void model_halt();
        model_started = 0;
        model_k       = 0;
        model_reader  = 0;
        group_count   = 0;
    endfunction

    function automatic void build_schedule();
        latest_sched.delete();
        for (int channel = 0; channel < 80; channel++) begin
            int slots [$];
            for (int slot = 0; slot < 80; slot++) begin
                if (map_valid[slot] && (map_chan[7*slot +: 7] == channel[6:0]) && slots.size() < 8)
                    slots.push_back(slot);
            end
            foreach (slots[index])
                latest_sched.push_back(slots[index] | (channel << 8) | (index << 16) | (slots.size() << 24));
        end
    endfunction

    // A slot word of the schedule enters the reorder model. A channel word
    // leaves LATENCY cycles after the slot word whose place it takes, but not
    // before its channel is complete, nor in the cycle of the word before it.
    function automatic void model_slot_word(int entry, int time_stamp);
        int slot;
        int index;
        int size;
        slot  = read_sched[entry] & 'hff;
        index = (read_sched[entry] >> 16) & 'hff;
        size  = (read_sched[entry] >> 24) & 'hff;
        slot_words_expected++;
        if (index == 0)
            group_count = 0;
        for (int m = 0; m < 16; m++) begin
            group_data[index][8*m +: 8] = model_read[slot][m];
            group_flag[index][m]        = model_read_flag[slot][m];
        end
        group_time[index] = time_stamp;
        group_count++;
        if (index == size - 1 && group_count == size) begin
            if (group_time[size-1] - group_time[0] > SPREAD)
                groups_held++;
            for (int word = 0; word < size; word++) begin
                logic [127:0] data;
                logic [15:0]  flags;
                int           due;
                for (int u = 0; u < 16; u++) begin
                    int position;
                    position = 16 * word + u;
                    data[8*u +: 8] = group_data[position % size][8*(position / size) +: 8];
                    flags[u]       = group_flag[position % size][position / size];
                end
                due = group_time[word] + LATENCY;
                if (due < group_time[size-1] + LATENCY - SPREAD)
                    due = group_time[size-1] + LATENCY - SPREAD;
                if (due <= last_expect_time)
                    due = last_expect_time + 1;
                last_expect_time = due;
                expect_word.push_back({7'(read_sched[entry] >> 8), flags, data});
                expect_time.push_back(due);
            end
        end
    endfunction

    // One valid word at the demultiplexer input: block count, slip and reader.
    // A schedule that is ready when a block ends writes the next block and
    // reads it one block later.
    function automatic void model_input(logic sof, logic [127:0] data, logic [15:0] flags, int time_stamp, logic commit);
        logic slip_word;
        slip_word = sof && (model_started != 0) && (model_k % 5 != 0);
        if ((model_reader != 0) && !slip_word && model_entry < read_sched.size()) begin
            model_slot_word(model_entry, time_stamp);
            model_entry++;
        end
        if (slip_word) begin
            model_reader = 0;
            group_count  = 0;
            model_k      = 0;
            slips_expected++;
        end
        if (sof && model_started == 0) begin
            model_started = 1;
            model_k       = 0;
        end
        if (model_started != 0) begin
            for (int b = 0; b < 16; b++) begin
                model_write[16*(model_k % 5) + b][model_k / 5]      = data[8*b +: 8];
                model_write_flag[16*(model_k % 5) + b][model_k / 5] = flags[b];
            end
            if (model_k == 79) begin
                model_read      = model_write;
                model_read_flag = model_write_flag;
                read_sched      = write_sched;
                if (commit)
                    write_sched = latest_sched;
                model_reader    = 1;
                model_entry     = 0;
                model_k         = 0;
            end else begin
                model_k++;
            end
        end
    endfunction

    // INPUT GENERATOR
    function automatic logic valid_now();
        if (valid_plan.size() != 0)
            return valid_plan.pop_front();
        if (gap_at >= 0 && cycle >= gap_at && cycle < gap_at + gap_length)
            return 1'b0;
        case (valid_mode)
            0: return (cycle % 12) != 11;
            1: return ($urandom % 12) < 10;
            default: return 1'b1;
        endcase
    endfunction

    task automatic drive_idle();
        slot_valid = 1'b0;
        slot_sof   = 1'b0;
    endtask

    task automatic drive_word();
        logic sof;
        sof = (frame_word == 0) || (words_sent == force_sof_at);
        if (words_sent == force_sof_at)
            frame_word = 0;
        slot_valid = 1'b1;
        slot_sof   = sof;
        for (int b = 0; b < 4; b++)
            slot_data[32*b +: 32] = $urandom;
        slot_dflag = $urandom;
        if (sof) begin
            slot_mfas = (frames_sent >= mfas_error_at && frames_sent < mfas_error_at + mfas_error_count) ? mfas_count + 8'd7 + 8'(5 * (frames_sent - mfas_error_at)) : mfas_count;
            slot_omfi = omfi_count;
            slot_psi  = (mfas_count >= 8'd2 && mfas_count <= 8'd81) ? msi_table[mfas_count - 8'd2] : 8'h5A;
            mfas_count = ({1'b0, mfas_count} + 9'd1 == mf_len) ? 8'd0 : mfas_count + 8'd1;
            omfi_count = (omfi_count == 8'd79) ? 8'd0 : omfi_count + 8'd1;
            frames_sent++;
        end
        pending_valid = !rst && !bist_sel;
        pending_sof   = sof;
        pending_data  = slot_data;
        pending_flags = slot_dflag;
        pending_time  = cycle;
        words_sent++;
        frame_word = (frame_word + 1 == frame_size) ? 0 : frame_word + 1;
    endtask

    // OUTPUT CHECK
    task automatic check_outputs();
        if (sw_valid) begin
            sw_seen++;
            if (first_sw_cycle < 0)
                first_sw_cycle = cycle;
        end
        if (sw_flush)
            flushes_seen++;
        if (slip)
            slips_seen++;
        if (ferr_inc)
            ferr_seen++;
        if (pevt_loomfi)
            loomfi_events++;
        if (pevt_msim)
            msim_events++;
        if (cw_valid) begin
            channel_words_seen++;
            if (expect_word.size() == 0) begin
                errors++;
                if (errors < 10)
                    $display("ERROR cycle %0d: unexpected channel word, channel %0d", cycle, cw_chan);
            end else begin
                logic [150:0] expected;
                int due;
                expected = expect_word.pop_front();
                due      = expect_time.pop_front();
                if ({cw_chan, cw_dflag, cw_data} !== expected || cycle != due) begin
                    errors++;
                    if (errors < 10)
                        $display("ERROR cycle %0d (due %0d): channel %0d data %h flags %h, expected channel %0d data %h flags %h",
                                 cycle, due, cw_chan, cw_data, cw_dflag, expected[150:144], expected[127:0], expected[143:128]);
                end
            end
        end
        if (expect_time.size() != 0 && cycle > expect_time[0]) begin
            errors++;
            if (errors < 10)
                $display("ERROR cycle %0d: channel word due at %0d is missing", cycle, expect_time[0]);
            void'(expect_word.pop_front());
            void'(expect_time.pop_front());
        end
    endtask

    // CYCLE
    // Every cycle the bench checks what the units show on the falling edge and
    // drives the next input. Test sequences act a quarter cycle later.
    logic traffic = 1'b0;
    int   sw_cycles [$];

    logic bist_seen = 1'b0;

    always @(negedge clk) begin
        cycle++;
        if (bist_sel && !bist_seen)
            model_halt();
        bist_seen = bist_sel;
        map_change = 1'b0;
        perf_snap  = 1'b0;
        check_outputs();
        if (sw_valid)
            sw_cycles.push_back(cycle);
        if (pending_valid && !rst)
            model_input(pending_sof, pending_data, pending_flags, pending_time,
                        u_sdm.u_sched.state == 2'd2 && !u_sdm.u_sched.request);
        pending_valid = 1'b0;
        if (release_request != 0) begin
            rst = 1'b0;
            release_request = 0;
            model_reset();
        end
        if (traffic && valid_now())
            drive_word();
        else
            drive_idle();
    end

    task automatic run(int count, logic enable);
        traffic = enable;
        repeat (count)
            @(negedge clk);
        #0.25;
    endtask

    task automatic step(logic enable);
        run(1, enable);
    endtask

    task automatic set_map();
        map_change = 1'b1;
        build_schedule();
        step(1'b0);
        while (sched_pend)
            step(1'b0);
        if (model_started == 0)
            write_sched = latest_sched;
    endtask

    // A map write while words flow: the schedule must take effect within
    // one build and two block ends.
    task automatic change_map();
        int waited;
        map_change = 1'b1;
        build_schedule();
        waited = 0;
        step(1'b1);
        while (sched_pend) begin
            step(1'b1);
            waited++;
        end
        if (waited > 160 + 3 * 88) begin
            errors++;
            $display("ERROR schedule pending for %0d cycles", waited);
        end
        $display("schedule took effect after %0d cycles", waited);
    endtask

    task automatic reset_units();
        rst = 1'b1;
        run(4, 1'b0);
        release_request = 1;
        run(1, 1'b0);
    endtask

    task automatic expect_equal(string what, int seen, int wanted);
        if (seen != wanted) begin
            errors++;
            $display("ERROR %s: %0d, expected %0d", what, seen, wanted);
        end
    endtask

    task automatic drain();
        run(LATENCY + 4, 1'b0);
        expect_equal("channel words left over", expect_word.size(), 0);
    endtask

    // MAPS
    task automatic map_clear();
        map_chan  = '0;
        map_valid = '0;
    endtask

    task automatic map_slot(int slot, int channel);
        map_chan[7*slot +: 7] = channel[6:0];
        map_valid[slot]       = 1'b1;
    endtask

    // TESTS
    task automatic test_corner_turn(int scrambled);
        map_clear();
        for (int channel = 0; channel < 80; channel++)
            map_slot(scrambled ? (37 * channel) % 80 : channel, channel);
        set_map();
        run(40 * 80, 1'b1);
        drain();
        // Every valid word after the first block gives one slot word.
        expect_equal("slot words", sw_seen, slot_words_expected);
        if (slot_words_expected < 35 * 80) begin
            errors++;
            $display("ERROR only %0d slot words", slot_words_expected);
        end
    endtask

    task automatic multislot_map();
        int channel;
        map_clear();
        for (int slot = 8; slot < 16; slot++)
            map_slot(slot, 0);
        map_slot(20, 1);
        map_slot(21, 1);
        map_slot(3, 2);
        map_slot(40, 2);
        map_slot(77, 2);
        for (int slot = 50; slot < 58; slot++)
            map_slot(slot, 30);
        channel = 3;
        for (int slot = 0; slot < 80; slot++) begin
            if (!map_valid[slot]) begin
                if (channel == 30)
                    channel++;
                map_slot(slot, channel);
                channel++;
            end
        end
    endtask

    task automatic test_multislot();
        multislot_map();
        set_map();
        run(30 * 80, 1'b1);
        drain();
        expect_equal("slot words", sw_seen, slot_words_expected);
    endtask

    // GATE ACTIVITY
    // Counted in the second half of the partial test, with slots 0 to 19
    // provisioned: words of groups 0 and 1 are loaded, group 1 with its
    // bytes 4 to 15 zeroed and their flags set, and the gates of the
    // schedule, the flag buffers, the read side and the reorder ring stay
    // shut between them.
    logic         watch = 1'b0;
    logic [127:0] last_in_data;
    int watch_cycles;
    int watch_words;
    int watch_loads;
    int watch_upper_zero;
    int watch_flags_clear;
    int watch_sched;
    int watch_flags [2];
    int watch_read;
    int watch_store;

    always @(posedge clk) begin
        if (watch) begin
            watch_cycles++;
            watch_words += int'(slot_valid);
            watch_sched += int'(u_sdm.u_sched_gate.en);
            watch_flags[0] += int'(u_sdm.u_flags.u_buf0_gate.en);
            watch_flags[1] += int'(u_sdm.u_flags.u_buf1_gate.en);
            watch_read += int'(u_sdm.u_read_gate.en);
            watch_store += int'(u_cro.u_store_gate.en);
        end
    end

    always @(negedge clk) begin
        if (watch && in_valid && in_data != last_in_data) begin
            watch_loads++;
            watch_upper_zero += int'(in_data[127:32] == 96'd0);
            watch_flags_clear += int'(in_data[127:32] == 96'd0 && in_dflag[15:4] != 12'hFFF);
        end
        last_in_data = in_data;
    end

    task automatic expect_range(string what, int seen, int low, int high);
        if (seen < low || seen > high) begin
            errors++;
            $display("ERROR %s: %0d, expected %0d to %0d", what, seen, low, high);
        end
    endtask

    task automatic test_partial();
        map_clear();
        for (int slot = 0; slot < 20; slot++)
            map_slot(slot, slot);
        set_map();
        run(10 * 88, 1'b1);
        watch = 1'b1;
        run(10 * 88, 1'b1);
        watch = 1'b0;
        drain();
        expect_equal("slot words", sw_seen, slot_words_expected);
        expect_range("input words loaded", watch_loads, watch_words * 35 / 100, watch_words * 45 / 100);
        expect_range("loaded words with bytes 4 to 15 zero", watch_upper_zero, watch_loads * 4 / 10, watch_loads * 6 / 10);
        expect_equal("zeroed words with a flag of bytes 4 to 15 clear", watch_flags_clear, 0);
        expect_equal("cycles with the schedule gate open", watch_sched, 0);
        expect_range("cycles with flag buffer 0 open", watch_flags[0], 1, watch_cycles / 4);
        expect_range("cycles with flag buffer 1 open", watch_flags[1], 1, watch_cycles / 4);
        expect_range("cycles with the read gate open", watch_read, 1, watch_cycles * 4 / 10);
        expect_range("cycles with the ring gate open", watch_store, 1, watch_cycles * 3 / 10);
        $display("gates: %0d cycles, %0d words, %0d loaded (%0d with bytes 4 to 15 zero), schedule %0d, flags %0d and %0d, read %0d, ring %0d",
                 watch_cycles, watch_words, watch_loads, watch_upper_zero, watch_sched, watch_flags[0], watch_flags[1],
                 watch_read, watch_store);
    endtask

    task automatic test_gaps();
        multislot_map();
        set_map();
        valid_mode = 1;
        run(40 * 80, 1'b1);

        // Stalls of 10 to 33 cycles at varied places, and one of 300 cycles
        // inside channel 0: every channel is passed on whole and in order.
        valid_mode = 0;
        for (int stall = 0; stall < 24; stall++) begin
            gap_at     = cycle + 50 + 13 * stall;
            gap_length = 10 + stall;
            run(150 + 7 * stall, 1'b1);
        end
        while (words_sent % 80 != 3)
            step(1'b1);
        gap_at     = cycle + 1;
        gap_length = 300;
        run(2 * 88 + 300, 1'b1);
        gap_at = -1;
        if (groups_held < 2) begin
            errors++;
            $display("ERROR only %0d channels held by a stall", groups_held);
        end
        $display("stalls: %0d channels held for a long spread", groups_held);

        // One 8-slot channel whose slot words span exactly 16 cycles, so that
        // its first word leaves by the bypass. Two blocks later a slip drops
        // the channel after three slot words, in the same ring entries.
        map_clear();
        for (int slot = 0; slot < 8; slot++)
            map_slot(slot, 0);
        change_map();
        while (words_sent % 80 != 1)
            step(1'b1);
        for (int c = 0; c < 17; c++)
            valid_plan.push_back(c >= 9 && c < 16);
        force_sof_at = words_sent - 1 + 2 * 80 + 3;
        run(4 * 88, 1'b1);
        force_sof_at = -1;
        run(2 * 88, 1'b1);
        drain();
        expect_equal("slot words", sw_seen, slot_words_expected);
        expect_equal("flushes", flushes_seen, 1);
    endtask

    task automatic test_slip();
        multislot_map();
        set_map();
        force_sof_at = 10 * 80 + 42;
        run(20 * 88, 1'b1);
        force_sof_at = -1;
        run(10 * 88, 1'b1);
        drain();
        expect_equal("slips", slips_seen, 1);
        expect_equal("model slips", slips_expected, 1);
        expect_equal("flushes", flushes_seen, 1);
    endtask

    task automatic test_mapchange();
        multislot_map();
        set_map();
        run(10 * 88, 1'b1);
        map_clear();
        for (int channel = 0; channel < 80; channel++)
            map_slot((37 * channel) % 80, channel);
        change_map();
        run(5 * 88, 1'b1);
        // A second write during the build restarts it.
        multislot_map();
        map_change = 1'b1;
        build_schedule();
        run(60, 1'b1);
        map_clear();
        for (int slot = 0; slot < 20; slot++)
            map_slot(slot, 79 - slot);
        map_slot(30, 3);
        map_slot(31, 3);
        change_map();
        run(5 * 88, 1'b1);
        drain();
        expect_equal("slot words", sw_seen, slot_words_expected);
    endtask

    // A channel of ten slots keeps its lowest eight.
    task automatic test_oversize();
        map_clear();
        for (int slot = 0; slot < 80; slot++)
            map_slot(slot, slot);
        for (int slot = 60; slot < 70; slot++)
            map_slot(slot, 60);
        set_map();
        run(20 * 88, 1'b1);
        drain();
        expect_equal("slot words", sw_seen, slot_words_expected);
        expect_equal("slot words per block", latest_sched.size(), 78);
    endtask

    task automatic test_bist();
        multislot_map();
        set_map();
        run(10 * 88 + 37, 1'b1);
        run(4, 1'b0);
        bist_sel = 1'b1;
        run(100, 1'b1);
        // The BIST port reaches every bank, bank i on bist_rdata[64i+63:64i].
        bist_wen   = 1'b1;
        bist_waddr = 8'd45;
        bist_wdata = {64'hffff_ffff_ffff_ffff, 64'h0123_4567_89ab_cdef};
        run(1, 1'b1);
        bist_wen   = 1'b0;
        bist_ren   = 1'b1;
        bist_raddr = 8'd45;
        run(1, 1'b1);
        bist_ren   = 1'b0;
        run(1, 1'b1);
        expect_equal("BIST read of every bank", bist_rdata == {8{64'h0123_4567_89ab_cdef}} ? 1 : 0, 1);
        run(200, 1'b1);
        run(4, 1'b0);
        bist_sel = 1'b0;
        run(4, 1'b0);
        channel_words_seen = 0;
        run(20 * 88, 1'b1);
        drain();
        expect_equal("flushes", flushes_seen, 1);
        if (channel_words_seen < 8 * 80) begin
            errors++;
            $display("ERROR only %0d channel words after BIST", channel_words_seen);
        end
    endtask

    task automatic test_reset();
        int released_at;
        multislot_map();
        set_map();
        run(12 * 88, 1'b1);
        rst = 1'b1;
        expect_word.delete();
        expect_time.delete();
        run(5, 1'b1);
        // Release part way into a frame, at a word that is not a 5-word boundary.
        while (frame_word % 5 != 2 || frame_word < 100)
            step(1'b1);
        release_request = 1;
        released_at = cycle + 1;
        channel_words_seen = 0;
        run(30 * 88, 1'b1);
        drain();
        if (channel_words_seen < 10 * 80) begin
            errors++;
            $display("ERROR only %0d channel words after the reset", channel_words_seen);
        end
        $display("reset released at cycle %0d, frame word %0d", released_at, frame_word);
    endtask

    task automatic test_perf();
        int periods;
        int words;
        int snap_cycle;
        map_clear();
        for (int slot = 0; slot < 80; slot++)
            map_slot(slot, slot);
        set_map();
        run(5000, 1'b1);
        perf_snap  = 1'b1;
        snap_cycle = cycle;
        run(2, 1'b0);
        periods = (snap_cycle - sw_cycles[0]) / 12;
        words   = 0;
        foreach (sw_cycles[index]) begin
            if (sw_cycles[index] < sw_cycles[0] + 12 * periods)
                words++;
        end
        expect_equal("PERF_PERIODS", perf_periods, periods);
        expect_equal("PERF_WORDS", perf_words, words);
        // 11 words in every 12 cycles once the first block has been written
        if (words * 1000 / (12 * periods) < 916) begin
            errors++;
            $display("ERROR throughput %0d words in %0d periods", words, periods);
        end
        $display("perf: %0d words in %0d periods", perf_words, perf_periods);
    endtask

    task automatic send_frame(int length);
        int target;
        frame_size = length;
        target = words_sent + length;
        while (words_sent < target)
            step(1'b1);
    endtask

    task automatic test_ferr();
        frame_len = 12'd20;
        map_clear();
        set_map();
        send_frame(20);
        send_frame(20);
        send_frame(15);
        run(4, 1'b0);
        expect_equal("frame errors before a short frame ends", ferr_seen, 0);
        send_frame(20);
        expect_equal("frame errors after a short frame", ferr_seen, 1);
        send_frame(25);
        expect_equal("frame errors in a long frame", ferr_seen, 2);
        send_frame(40);
        expect_equal("frame errors with a missing slot_sof", ferr_seen, 4);
        send_frame(20);
        send_frame(20);
        run(4, 1'b0);
        expect_equal("frame errors at the end", ferr_seen, 4);
    endtask

    // Returns once frame number `target - 1` has reached the unit.
    task automatic wait_frames(int target);
        while (frames_sent < target)
            step(1'b1);
        run(4, 1'b0);
    endtask

    task automatic send_multiframes(int count);
        int target;
        target = frames_sent + count * int'(mf_len);
        while (frames_sent < target)
            step(1'b1);
        run(8, 1'b0);
    endtask

    task automatic test_msi();
        logic [7:0] table_a [0:79];
        logic [7:0] table_b [0:79];
        logic [80*8-1:0] flat_a;
        logic [80*8-1:0] flat_b;
        frame_len  = 12'd5;
        frame_size = 5;
        mf_len     = 9'd100;
        // MSI A: every even slot carries a channel, the port number is slot / 2.
        for (int slot = 0; slot < 80; slot++) begin
            table_a[slot] = (slot % 2 == 0) ? {1'b1, 7'(slot / 2)} : 8'h00;
            table_b[slot] = table_a[slot];
            flat_a[8*slot +: 8] = table_a[slot];
        end
        table_b[33] = {1'b1, 7'd70};
        for (int slot = 0; slot < 80; slot++)
            flat_b[8*slot +: 8] = table_b[slot];
        map_clear();
        for (int slot = 0; slot < 80; slot += 2)
            map_slot(slot, slot / 2);
        map_valid[10] = 1'b0;
        set_map();
        msi_table = table_a;
        expect_equal("dLOOMFI after reset", dloomfi, 1);
        run(40, 1'b1);
        expect_equal("dLOOMFI after good frames", dloomfi, 0);
        expect_equal("LOOMFI events", loomfi_events, 1);

        // Two complete multiframes are not enough, the third one is.
        send_multiframes(2);
        expect_equal("MSI accepted too early", (msi_acc == flat_a) ? 1 : 0, 0);
        expect_equal("dMSIM before acceptance", dmsim, 0);
        send_multiframes(1);
        expect_equal("MSI accepted after three", (msi_acc == flat_a) ? 1 : 0, 1);

        // Slot 10 carries a channel that the map does not provision.
        expect_equal("dMSIM", dmsim, 1);
        expect_equal("MSIM bits", msim == (80'd1 << 10) ? 1 : 0, 1);
        expect_equal("MSIM events", msim_events, 1);
        map_valid[10] = 1'b1;
        run(4, 1'b1);
        expect_equal("dMSIM after the map fix", dmsim, 0);
        expect_equal("MSIM events after the map fix", msim_events, 2);

        // A changed multiframe restarts the count: B B A B B keeps A.
        msi_table = table_b;
        send_multiframes(2);
        msi_table = table_a;
        send_multiframes(1);
        msi_table = table_b;
        send_multiframes(2);
        expect_equal("MSI kept after B B A B B", (msi_acc == flat_a) ? 1 : 0, 1);
        send_multiframes(1);
        expect_equal("MSI B taken after three", (msi_acc == flat_b) ? 1 : 0, 1);
        expect_equal("dMSIM after B", dmsim, 1);
        expect_equal("MSIM bit 33", msim == (80'd1 << 33) ? 1 : 0, 1);

        // One corrupted MFAS gives two bad frames, which keep dLOOMFI clear.
        loomfi_events    = 0;
        mfas_error_at    = frames_sent + 2;
        mfas_error_count = 1;
        wait_frames(mfas_error_at + 4);
        expect_equal("dLOOMFI after two bad frames", dloomfi, 0);

        // Two corrupted MFAS give three bad frames and raise it, and two good
        // frames clear it again.
        mfas_error_at    = frames_sent + 2;
        mfas_error_count = 2;
        wait_frames(mfas_error_at + 3);
        expect_equal("dLOOMFI after three bad frames", dloomfi, 1);
        wait_frames(mfas_error_at + 4);
        expect_equal("dLOOMFI after one good frame", dloomfi, 1);
        wait_frames(mfas_error_at + 5);
        expect_equal("dLOOMFI after two good frames", dloomfi, 0);
        expect_equal("LOOMFI events", loomfi_events, 2);
    endtask

    // SEQUENCE
    initial begin
        string test;
        if (!$value$plusargs("test=%s", test))
            test = "corner_turn";
        for (int slot = 0; slot < 80; slot++)
            msi_table[slot] = 8'h00;
        model_reset();
        #0.25;
        reset_units();
        run(4, 1'b0);
        if ($isunknown({in_valid, in_sof, ferr_inc, dloomfi, dmsim, msim, pevt_loomfi, pevt_msim,
                        sw_valid, sw_flush, slip, sched_pend, perf_words, perf_periods, cw_valid})) begin
            errors++;
            $display("ERROR a control output is unknown after reset");
        end
        case (test)
            "corner_turn": test_corner_turn(0);
            "scrambled":   test_corner_turn(1);
            "multislot":   test_multislot();
            "partial":     test_partial();
            "gaps":        test_gaps();
            "slip":        test_slip();
            "reset":       test_reset();
            "bist":        test_bist();
            "mapchange":   test_mapchange();
            "oversize":    test_oversize();
            "perf":        test_perf();
            "ferr":        test_ferr();
            "msi":         test_msi();
            default: begin
                errors++;
                $display("ERROR unknown test %s", test);
            end
        endcase
        $display("%s: %0d slot words, %0d channel words, %0d errors", test, sw_seen, channel_words_seen, errors);
        if (errors == 0)
            $display("TEST PASS %s", test);
        else
            $display("TEST FAIL %s", test);
        $finish;
    end

    // WATCHDOG
    initial begin
        #2000000;
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
