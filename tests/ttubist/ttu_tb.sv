`timescale 1ns/1ps

module ttu_tb;

    localparam int SWAP_WINDOW = 200;   // cycles a swap may trail the model

    // CLOCK AND RESET
    bit clk;
    bit rst;

    always #0.5555 clk = ~clk;

    // DUT PORTS
    logic         bist_en;
    logic         tti_valid;
    logic [6:0]   tti_chan;
    logic [5:0]   tti_idx;
    logic [7:0]   tti_byte;
    logic         clear_req;
    logic [6:0]   clear_chan;
    logic         tr_valid;
    logic         tr_write;
    logic [6:0]   tr_chan;
    logic [4:0]   tr_word;
    logic [3:0]   tr_be;
    logic [31:0]  tr_wdata;
    logic         tr_done;
    logic [31:0]  tr_rdata;
    logic         tr_error;
    logic         tevt_valid;
    logic [6:0]   tevt_chan;
    logic         tevt_dtim;
    logic [511:0] bist_rdata;

    oht_ttu dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .bist_en    (bist_en),
        .tti_valid  (tti_valid),
        .tti_chan   (tti_chan),
        .tti_idx    (tti_idx),
        .tti_byte   (tti_byte),
        .clear_req  (clear_req),
        .clear_chan (clear_chan),
        .tr_valid   (tr_valid),
        .tr_write   (tr_write),
        .tr_chan    (tr_chan),
        .tr_word    (tr_word),
        .tr_be      (tr_be),
        .tr_wdata   (tr_wdata),
        .tr_done    (tr_done),
        .tr_rdata   (tr_rdata),
        .tr_error   (tr_error),
        .tevt_valid (tevt_valid),
        .tevt_chan  (tevt_chan),
        .tevt_dtim  (tevt_dtim),
        .bist_sel   (1'b0),
        .bist_wen   (1'b0),
        .bist_waddr (8'd0),
        .bist_wdata (128'd0),
        .bist_ren   (1'b0),
        .bist_raddr (8'd0),
        .bist_rdata (bist_rdata)
    );

    int errors;
    longint cycle;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endfunction

    // REFERENCE MODEL
    // Acceptance follows the byte order of each channel. The model takes a
    // byte when it is presented, so the unit may trail it by its queue delay.
    logic [7:0] last_rx  [80][64];
    logic [7:0] accepted [80][64];
    logic [7:0] previous [80][64];
    logic [7:0] expected [80][32];
    int         count    [80];
    bit         changed  [80];
    bit         tim      [80];
    bit         dtim     [80];
    longint     swap_at  [80];
    bit         known    [80];
    bit         event_due [80][$];

    // Reset leaves every trace row at zero.
    function automatic void model_reset();
        for (int chan = 0; chan < 80; chan++) begin
            model_clear(chan);
            known[chan] = 1;
            for (int idx = 0; idx < 64; idx++) begin
                last_rx[chan][idx]  = 8'h00;
                accepted[chan][idx] = 8'h00;
                previous[chan][idx] = 8'h00;
            end
            for (int idx = 0; idx < 32; idx++)
                expected[chan][idx] = 8'h00;
        end
    endfunction

    function automatic void model_clear(int chan);
        count[chan]   = 3;
        changed[chan] = 0;
        tim[chan]     = 0;
        dtim[chan]    = 0;
        known[chan]   = 0;
        event_due[chan].delete();
    endfunction

    function automatic void model_byte(int chan, int idx, logic [7:0] value);
        if (idx == 0) begin
            changed[chan] = 0;
            tim[chan]     = 0;
        end

        if (last_rx[chan][idx] !== value)
            changed[chan] = 1;
        if (idx < 32 && expected[chan][idx] !== value)
            tim[chan] = 1;
        last_rx[chan][idx] = value;

        if (idx == 63) begin
            if (count[chan] == 3 || changed[chan]) begin
                count[chan] = 0;
            end else begin
                if (count[chan] == 1) begin
                    previous[chan] = accepted[chan];
                    accepted[chan] = last_rx[chan];
                    swap_at[chan]  = cycle;
                    known[chan]    = 1;
                end
                if (count[chan] >= 1 && tim[chan] != dtim[chan]) begin
                    dtim[chan] = tim[chan];
                    event_due[chan].push_back(tim[chan]);
                end
                count[chan] = (count[chan] == 0) ? 1 : 2;
            end
        end
    endfunction

    // QUEUE PROBES
    // Fill of each SRAM's update queue, and any byte written into a full
    // queue that is not read in the same cycle.
    localparam int QUEUE_DEPTH = 20;

    int queue_fills [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_probe
        wire [4:0] head     = dut.g_bank[bank].u_bank.u_queue.head;
        wire [4:0] tail     = dut.g_bank[bank].u_bank.u_queue.tail;
        wire       head_lap = dut.g_bank[bank].u_bank.u_queue.head_lap;
        wire       tail_lap = dut.g_bank[bank].u_bank.u_queue.tail_lap;
        wire       write    = dut.g_bank[bank].u_bank.u_queue.write;
        wire       pop      = dut.g_bank[bank].u_bank.u_queue.pop;
        int        fill;

        assign fill = (head_lap == tail_lap) ? int'(tail) - int'(head) : QUEUE_DEPTH + int'(tail) - int'(head);

        always @(posedge clk) begin
            queue_fills[bank] <= fill;
            if (!rst && write && !pop && fill == QUEUE_DEPTH) begin
                $display("ERROR cycle %0d: byte written into the full queue of SRAM %0d", cycle, bank);
                errors++;
            end
        end
    end

    function automatic int queue_fill(int bank);
        return queue_fills[bank];
    endfunction

    // Whether the queue of an SRAM holds a byte of the channel in a slot.
    function automatic bit queued(int bank, int slot);
        logic [19:0]  valid;
        logic [99:0]  slots;
        case (bank)
            0: begin
                valid = dut.g_bank[0].u_bank.u_queue.entry_valid;
                slots = dut.g_bank[0].u_bank.u_queue.entry_slot;
            end
            1: begin
                valid = dut.g_bank[1].u_bank.u_queue.entry_valid;
                slots = dut.g_bank[1].u_bank.u_queue.entry_slot;
            end
            2: begin
                valid = dut.g_bank[2].u_bank.u_queue.entry_valid;
                slots = dut.g_bank[2].u_bank.u_queue.entry_slot;
            end
            default: begin
                valid = dut.g_bank[3].u_bank.u_queue.entry_valid;
                slots = dut.g_bank[3].u_bank.u_queue.entry_slot;
            end
        endcase
        for (int entry = 0; entry < 20; entry++)
            if (valid[entry] && slots[5*entry +: 5] == 5'(slot))
                return 1;
        return 0;
    endfunction

    // TIM EVENT MONITOR
    int events_seen;

    // Sampled late in the low phase, after any clear driven in that phase.
    always @(negedge clk) begin
        int chan;
        bit due;
        #0.3;
        chan = int'(tevt_chan);
        if (tevt_valid) begin
            events_seen++;
            if (chan > 79) begin
                fail($sformatf("TIM event for channel %0d", chan));
            end else if (event_due[chan].size() == 0) begin
                fail($sformatf("unexpected TIM event channel %0d dTIM %0d", chan, tevt_dtim));
            end else begin
                due = event_due[chan][0];
                event_due[chan].delete(0);
                if (due != tevt_dtim)
                    fail($sformatf("TIM event channel %0d has dTIM %0d, expected %0d", tevt_chan, tevt_dtim, due));
            end
        end
    end

    // STIMULUS
    bit ring_lock;
    int ring_waiting;

    task automatic idle_inputs();
        tti_valid  = 0;
        tti_chan   = 0;
        tti_idx    = 0;
        tti_byte   = 0;
        clear_req  = 0;
        clear_chan = 0;
        tr_valid   = 0;
        tr_write   = 0;
        tr_chan    = 0;
        tr_word    = 0;
        tr_be      = 0;
        tr_wdata   = 0;
        bist_en    = 0;
    endtask

    task automatic wait_cycles(int number);
        repeat (number) @(negedge clk);
    endtask

    task automatic send_byte(int chan, int idx, logic [7:0] value);
        @(negedge clk);
        tti_valid = 1;
        tti_chan  = chan[6:0];
        tti_idx   = idx[5:0];
        tti_byte  = value;
        model_byte(chan, idx, value);
        @(negedge clk);
        tti_valid = 0;
    endtask

    // Bytes of several channels in consecutive cycles, as adjacent slots give them.
    task automatic send_burst(int chans[$], int idx, logic [7:0] values[$]);
        foreach (chans[n]) begin
            @(negedge clk);
            tti_valid = 1;
            tti_chan  = chans[n][6:0];
            tti_idx   = idx[5:0];
            tti_byte  = values[n];
            model_byte(chans[n], idx, values[n]);
        end
        @(negedge clk);
        tti_valid = 0;
    endtask

    task automatic clear_channel(int chan);
        @(negedge clk);
        clear_req  = 1;
        clear_chan = chan[6:0];
        model_clear(chan);
        @(negedge clk);
        clear_req = 0;
    endtask

    // One ring access. With hold set, tr_valid stays high until tr_done.
    task automatic ring(bit write, int chan, int word, logic [3:0] be, logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, input bit hold = 0);
        int waited;
        ring_waiting++;
        while (ring_lock)
            @(negedge clk);
        ring_waiting--;
        ring_lock = 1;
        @(negedge clk);
        tr_valid = 1;
        tr_write = write;
        tr_chan  = chan[6:0];
        tr_word  = word[4:0];
        tr_be    = be;
        tr_wdata = wdata;
        waited   = 0;
        do begin
            @(negedge clk);
            if (!hold)
                tr_valid = 0;
            waited++;
        end while (!tr_done && waited < 400);
        tr_valid = 0;
        if (!tr_done)
            fail($sformatf("ring access to channel %0d word %0d never done", chan, word));
        rdata = tr_rdata;
        error = tr_error;
        ring_lock = 0;
    endtask

    function automatic logic [31:0] model_word(int chan, int word, bit older);
        logic [31:0] value;
        for (int k = 0; k < 4; k++) begin
            if (word >= 16)
                value[8*k +: 8] = expected[chan][4*(word - 16) + k];
            else if (older)
                value[8*k +: 8] = previous[chan][4*word + k];
            else
                value[8*k +: 8] = accepted[chan][4*word + k];
        end
        return value;
    endfunction

    int reads_checked;
    int reads_older;

    task automatic read_check(int chan, int word, bit hold = 0);
        logic [31:0] value;
        bit          error;
        longint      start;
        start = cycle;
        ring(0, chan, word, 4'hF, 32'd0, value, error, hold);
        if (error)
            fail($sformatf("read of channel %0d word %0d refused", chan, word));
        else if (word < 16 && !known[chan])
            return;
        else if ($isunknown(model_word(chan, word, 0)))
            return;
        else if (value === model_word(chan, word, 0))
            reads_checked++;
        else if (word < 16 && start - swap_at[chan] < SWAP_WINDOW && value === model_word(chan, word, 1))
            reads_older++;
        else
            fail($sformatf("channel %0d word %0d read %h, expected %h", chan, word, value,
                           model_word(chan, word, 0)));
    endtask

    task automatic write_expected(int chan, int word, logic [3:0] be, logic [31:0] wdata);
        logic [31:0] value;
        bit          error;
        ring(1, chan, word, be, wdata, value, error);
        if (error)
            fail($sformatf("write of channel %0d word %0d refused", chan, word));
        for (int k = 0; k < 4; k++)
            if (be[k])
                expected[chan][4*(word - 16) + k] = wdata[8*k +: 8];
    endtask

    task automatic expect_error(bit write, int chan, int word);
        logic [31:0] value;
        bit          error;
        ring(write, chan, word, 4'hF, 32'h5A5A5A5A, value, error);
        if (!error)
            fail($sformatf("%s of channel %0d word %0d not refused", write ? "write" : "read", chan, word));
    endtask

    task automatic send_multiframe(int chan, logic [7:0] tti [64], int gap);
        for (int idx = 0; idx < 64; idx++) begin
            send_byte(chan, idx, tti[idx]);
            wait_cycles(gap);
        end
    endtask

    task automatic drain();
        wait_cycles(300);
    endtask

    task automatic check_accepted(int chan);
        for (int word = 0; word < 16; word++)
            read_check(chan, word);
    endtask

    function automatic void make_tti(int seed, output logic [7:0] tti [64]);
        for (int idx = 0; idx < 64; idx++)
            tti[idx] = 8'(seed * 37 + idx * 11 + (idx >> 3) + 1);
    endfunction

    task automatic program_expected(int chan, logic [7:0] tti [64]);
        for (int word = 16; word < 24; word++)
            write_expected(chan, word, 4'hF,
                           {tti[4*(word-16)+3], tti[4*(word-16)+2], tti[4*(word-16)+1], tti[4*(word-16)]});
    endtask

    // TESTS
    task automatic test_accept_and_tim();
        logic [7:0] first_tti [64];
        logic [7:0] second_tti [64];
        int events_before;

        $display("TEST accept_and_tim");
        make_tti(1, first_tti);
        make_tti(2, second_tti);
        program_expected(5, first_tti);
        for (int word = 16; word < 24; word++)
            read_check(5, word);

        repeat (3)
            send_multiframe(5, first_tti, 2);
        drain();
        check_accepted(5);
        if (dtim[5] != 0 || events_seen != 0)
            fail("TIM raised on a matching TTI");

        send_multiframe(5, second_tti, 3);
        send_multiframe(5, second_tti, 3);
        drain();
        for (int word = 0; word < 16; word++)
            read_check(5, word, 1);
        if (accepted[5][0] !== first_tti[0])
            fail("model accepted after two multiframes");

        // Bytes of one channel three cycles apart, closer than the four that
        // a frame of 64 bytes gives.
        events_before = events_seen;
        send_multiframe(5, second_tti, 1);
        drain();
        check_accepted(5);
        if (accepted[5][0] !== second_tti[0])
            fail("model did not accept after three multiframes");
        if (events_seen != events_before + 1 || dtim[5] != 1)
            fail("TIM not raised on the accepted mismatch");

        program_expected(5, second_tti);
        send_multiframe(5, second_tti, 2);
        drain();
        if (events_seen != events_before + 2 || dtim[5] != 0)
            fail("TIM not cleared after the expected TTI was corrected");
    endtask

    task automatic test_errors();
        $display("TEST errors");
        for (int word = 24; word < 32; word++)
            expect_error(0, 3, word);
        expect_error(0, 80, 0);
        expect_error(0, 127, 17);
        expect_error(1, 80, 16);
        expect_error(1, 3, 0);
        expect_error(1, 3, 15);
        read_check(79, 23);
        write_expected(79, 16, 4'hF, 32'h01020304);
        read_check(79, 16);
    endtask

    task automatic test_expected_bytes();
        logic [7:0] tti [64];

        $display("TEST expected_bytes");
        make_tti(3, tti);
        repeat (3)
            send_multiframe(77, tti, 2);
        drain();
        check_accepted(77);

        write_expected(77, 18, 4'b1111, 32'h44332211);
        write_expected(77, 18, 4'b0001, 32'hAAAAAAAA);
        read_check(77, 18);
        write_expected(77, 18, 4'b0100, 32'hBBBBBBBB);
        read_check(77, 18);
        write_expected(77, 18, 4'b1100, 32'hCCCCCCCC);
        read_check(77, 18);
        write_expected(77, 18, 4'b0011, 32'hDDDDDDDD);
        read_check(77, 18);
        write_expected(77, 23, 4'b1000, 32'hEE000000);
        read_check(77, 23);
        write_expected(77, 16, 4'b0000, 32'hFFFFFFFF);
        for (int word = 16; word < 24; word++)
            read_check(77, word);
        check_accepted(77);
    endtask

    // Channels 0, 4 and 8 share SRAM 0 and take bytes in consecutive cycles,
    // behind the other 17 channels of that SRAM, while the ring reads their
    // accepted TTI.
    bit traffic_done;

    task automatic test_shared_sram();
        logic [7:0] tti_set [4][64];
        int         chans [$];
        logic [7:0] values [$];
        int         version [20];
        int         queue_peak;
        int         reads_before;

        $display("TEST shared_sram");
        queue_peak   = 0;
        reads_before = reads_checked;
        for (int n = 0; n < 4; n++)
            make_tti(10 + n, tti_set[n]);
        for (int slot = 0; slot < 20; slot++) begin
            chans.push_back(4 * slot);
            version[slot] = 0;
        end
        traffic_done = 0;

        fork
            begin
                for (int frame = 0; frame < 12; frame++) begin
                    for (int slot = 0; slot < 3; slot++)
                        if (frame == 4 * slot + 1)
                            version[slot]++;
                    for (int idx = 0; idx < 64; idx++) begin
                        values.delete();
                        foreach (chans[n])
                            values.push_back(tti_set[version[n] % 4][idx] ^ 8'(n > 2 ? n : 0));
                        send_burst(chans, idx, values);
                        wait_cycles($urandom_range(60, 90));
                    end
                end
                traffic_done = 1;
            end
            begin
                while (!traffic_done)
                    read_check(4 * $urandom_range(0, 2), $urandom_range(0, 15), $urandom_range(0, 1));
            end
            begin
                while (!traffic_done) begin
                    @(negedge clk);
                    if (queue_fill(0) > queue_peak)
                        queue_peak = queue_fill(0);
                end
            end
        join
        $display("queue peak %0d, reads matching the accepted TTI %0d, matching the one before %0d",
                 queue_peak, reads_checked - reads_before, reads_older);
        if (reads_checked - reads_before < 500 || queue_peak < 8)
            fail("shared SRAM test too weak");
        drain();
        for (int slot = 0; slot < 3; slot++)
            check_accepted(4 * slot);
        for (int slot = 0; slot < 3; slot++)
            if (accepted[4 * slot][0] !== tti_set[version[slot] % 4][0])
                fail($sformatf("channel %0d model holds the wrong version", 4 * slot));
    endtask

    // Every channel changes to a mismatching TTI in the same multiframe, so
    // 80 TIM events leave within a few cycles of each other.
    int offer_clashes;

    always @(negedge clk)
        if ($countones(dut.bank_offer) > 1)
            offer_clashes++;

    task automatic test_event_storm();
        logic [7:0] tti [64];
        int         chans [$];
        logic [7:0] values [$];
        int         events_before;
        int         clashes_before;

        $display("TEST event_storm");
        make_tti(20, tti);
        for (int bank = 0; bank < 4; bank++)
            for (int slot = 0; slot < 20; slot++)
                chans.push_back(4 * slot + bank);
        foreach (chans[n])
            values.push_back(8'h00);
        for (int chan = 0; chan < 80; chan++) begin
            clear_channel(chan);
            for (int word = 16; word < 24; word++)
                write_expected(chan, word, 4'hF, 32'd0);
        end
        events_before  = events_seen;
        clashes_before = offer_clashes;
        for (int frame = 0; frame < 4; frame++)
            for (int idx = 0; idx < 64; idx++) begin
                foreach (chans[n])
                    values[n] = tti[idx];
                send_burst(chans, idx, values);
            end
        drain();
        if (events_seen != events_before + 80)
            fail($sformatf("%0d TIM events in the storm, expected 80", events_seen - events_before));
        for (int chan = 0; chan < 80; chan += 13)
            check_accepted(chan);

        if (offer_clashes - clashes_before == 0)
            fail("no two SRAMs offered a TIM event in the same cycle");

        // The second storm clears dTIM again, with channels in numeric order.
        chans.delete();
        for (int chan = 0; chan < 80; chan++) begin
            chans.push_back(chan);
            program_expected(chan, tti);
        end
        events_before = events_seen;
        for (int idx = 0; idx < 64; idx++) begin
            foreach (chans[n])
                values[n] = tti[idx];
            send_burst(chans, idx, values);
        end
        drain();
        if (events_seen != events_before + 80)
            fail($sformatf("%0d TIM events in the second storm, expected 80", events_seen - events_before));
    endtask

    // Bytes keep coming at the fastest rate across a swap and a change of
    // TTI, so the first index after the swap must find the new pointer.
    task automatic test_swap_boundary();
        logic [7:0] first_tti [64];
        logic [7:0] second_tti [64];

        $display("TEST swap_boundary");
        make_tti(50, first_tti);
        make_tti(51, second_tti);
        clear_channel(33);
        repeat (3)
            send_multiframe(33, first_tti, 1);
        send_multiframe(33, second_tti, 1);
        drain();
        check_accepted(33);
        repeat (2)
            send_multiframe(33, second_tti, 1);
        drain();
        check_accepted(33);
    endtask

    // A clear that meets the channel's index 63 update while it waits in the
    // staged register, behind another update's write, must drop it.
    task automatic test_clear_staged();
        logic [7:0] tti [64];
        int         chans [$];
        logic [7:0] values [$];
        int         waited;

        $display("TEST clear_staged");
        make_tti(60, tti);
        clear_channel(28);
        for (int idx = 0; idx < 63; idx++)
            send_byte(28, idx, tti[idx]);
        for (int slot = 0; slot < 10; slot++) begin
            chans.push_back(4 * slot);
            values.push_back(slot == 7 ? tti[63] : 8'h3C);
        end

        fork
            begin
                foreach (chans[n]) begin
                    @(negedge clk);
                    tti_valid = 1;
                    tti_chan  = chans[n][6:0];
                    tti_idx   = (chans[n] == 28) ? 6'd63 : 6'd5;
                    tti_byte  = values[n];
                    model_byte(chans[n], int'(tti_idx), values[n]);
                end
                @(negedge clk);
                tti_valid = 0;
            end
            begin
                waited = 0;
                while (waited < 60 && !(dut.g_bank[0].u_bank.s_valid && dut.g_bank[0].u_bank.s_slot == 5'd7 &&
                                        dut.g_bank[0].u_bank.d_valid && dut.g_bank[0].u_bank.d_write)) begin
                    @(negedge clk);
                    waited++;
                end
                clear_req  = 1;
                clear_chan = 7'd28;
                model_clear(28);
                @(negedge clk);
                clear_req = 0;
            end
        join
        if (waited == 60)
            fail("channel 28 never waited in the staged register");
        drain();

        repeat (2)
            send_multiframe(28, tti, 2);
        drain();
        for (int word = 0; word < 16; word++) begin
            logic [31:0] value;
            bit          error;
            ring(0, 28, word, 4'hF, 32'd0, value, error);
            if (value === {tti[4*word+3], tti[4*word+2], tti[4*word+1], tti[4*word]})
                fail("channel 28 counted a multiframe closed before its clear");
        end
    endtask

    // A clear drops the channel's queued bytes, at the tail of the queue or
    // amid others that are still written, and restarts the acceptance count.
    task automatic test_clear();
        logic [7:0] tti [64];
        int         chans [$];
        logic [7:0] values [$];
        logic [7:0] stored;

        $display("TEST clear");
        make_tti(30, tti);
        for (int slot = 0; slot < 20; slot++) begin
            chans.push_back(4 * slot + 2);
            values.push_back(8'h11);
        end
        send_burst(chans, 7, values);
        @(negedge clk);
        clear_req  = 1;
        clear_chan = 7'd78;
        model_clear(78);
        @(negedge clk);
        clear_chan = 7'd38;
        model_clear(38);
        @(negedge clk);
        clear_req = 0;
        if (queued(2, 19) || queued(2, 9))
            fail("clear left a queued byte of channel 78 or 38");
        drain();
        if (dut.g_bank[2].u_bank.u_state.pointer[10])
            stored = dut.g_bank[2].u_bank.u_sram.u_macro.mem[12 * 10 + 1][103:96];
        else
            stored = dut.g_bank[2].u_bank.u_sram.u_macro.mem[12 * 10 + 1][111:104];
        if (stored !== 8'h11)
            fail($sformatf("channel 42 candidate byte 7 holds %h after a clear ahead of it", stored));

        repeat (2)
            send_multiframe(78, tti, 2);
        drain();
        for (int word = 0; word < 16; word++) begin
            logic [31:0] value;
            bit          error;
            ring(0, 78, word, 4'hF, 32'd0, value, error);
            if (value === {tti[4*word+3], tti[4*word+2], tti[4*word+1], tti[4*word]})
                fail("channel 78 accepted two multiframes after a clear");
        end
        send_multiframe(78, tti, 2);
        drain();
        check_accepted(78);
    endtask

    // A second byte for a channel whose first is still queued behind the
    // other 19 channels of its SRAM is written after it.
    task automatic test_second_byte();
        int         chans [$];
        logic [7:0] values [$];
        int         updates;
        logic [7:0] stored;

        $display("TEST second_byte");
        for (int slot = 0; slot < 20; slot++) begin
            chans.push_back(4 * slot + 1);
            values.push_back(8'h22);
        end
        send_burst(chans, 40, values);
        updates = 0;
        fork
            begin
                send_byte(77, 40, 8'h5C);
            end
            begin
                repeat (120) begin
                    @(negedge clk);
                    if (dut.g_bank[1].u_bank.u_valid && dut.g_bank[1].u_bank.u_slot == 19)
                        updates++;
                end
            end
        join
        if (updates != 2)
            fail($sformatf("channel 77 updated %0d times, expected twice", updates));
        if (dut.g_bank[1].u_bank.u_state.pointer[19])
            stored = dut.g_bank[1].u_bank.u_sram.u_macro.mem[12 * 19 + 9][7:0];
        else
            stored = dut.g_bank[1].u_bank.u_sram.u_macro.mem[12 * 19 + 9][15:8];
        if (stored !== 8'h5C)
            fail($sformatf("channel 77 candidate byte 40 holds %h", stored));
    endtask

    // Channel words come from a block of 80 slots in channel order, one per
    // cycle with no gap, and a channel gives a byte on every fourth of its
    // words, as 64-byte frames of data bytes do. Indices follow a broken MFAS
    // (63 alone, or 0 and 63 in turn) or count up, so index 63 updates queue
    // back to back, and index 0 bytes that match and miss the expected byte
    // by turns raise TIM events. The channels of one SRAM take one slot each
    // and in phase, as in the trace run of the testbench, or share all 80
    // slots, or have others' channels between them. No byte may find its
    // queue full.
    task automatic test_queue_bound();
        int         schedule [80];
        int         slots [80];
        int         words [80];
        int         phase [80];
        int         mode [80];
        int         next_idx [80];
        int         closes [80];
        bit         version [80];
        int         bank;
        int         kind;
        int         chan;
        int         spare;
        int         place;
        int         idx;
        int         peak;
        int         events_before;
        logic [7:0] value;
        logic [31:0] word_value;
        bit          error;

        $display("TEST queue_bound");
        events_before = events_seen;
        peak = 0;
        for (int trial = 0; trial < 12; trial++) begin
            bank = trial % 4;
            kind = trial % 3;
            for (int n = 0; n < 80; n++)
                slots[n] = 0;
            for (int slot = 0; slot < 19; slot++)
                slots[4 * slot + bank] = 1;
            if (kind == 0) begin
                slots[76 + bank] = 8;
            end else begin
                slots[76 + bank] = 1;
                spare = 60;
                while (spare > 0) begin
                    chan = kind == 1 ? 4 * $urandom_range(0, 19) + bank : $urandom_range(0, 79);
                    if (slots[chan] < 8) begin
                        slots[chan]++;
                        spare--;
                    end
                end
            end

            place = 0;
            for (int n = 0; n < 80; n++) begin
                for (int k = 0; k < slots[n]; k++) begin
                    schedule[place] = n;
                    place++;
                end
                if (slots[n] > 0) begin
                    clear_channel(n);
                    words[n]    = 0;
                    phase[n]    = kind == 2 ? $urandom_range(0, 3) : 0;
                    mode[n]     = $urandom_range(0, 1) ? 1 : ($urandom_range(0, 2) == 0 ? 2 : 0);
                    next_idx[n] = mode[n] == 2 ? $urandom_range(0, 63) : 0;
                    closes[n]   = 0;
                    version[n]  = 0;
                end
            end
            for (; place < 80; place++)
                schedule[place] = -1;

            for (int block = 0; block < 24; block++)
                foreach (schedule[w]) begin
                    @(negedge clk);
                    for (int b = 0; b < 4; b++)
                        if (queue_fill(b) > peak)
                            peak = queue_fill(b);
                    chan = schedule[w];
                    tti_valid = 0;
                    if (chan >= 0) begin
                        if (words[chan] % 4 == phase[chan]) begin
                            idx = mode[chan] == 1 ? 63 : next_idx[chan];
                            if (idx == 0)
                                value = version[chan] ? ~expected[chan][0] : expected[chan][0];
                            else
                                value = 8'(chan * 7 + idx);
                            tti_valid = 1;
                            tti_chan  = chan[6:0];
                            tti_idx   = idx[5:0];
                            tti_byte  = value;
                            model_byte(chan, idx, value);
                            next_idx[chan] = mode[chan] == 2 ? (idx + 1) % 64 : 63 - idx;
                            if (idx == 63) begin
                                closes[chan]++;
                                if (closes[chan] % 3 == 0)
                                    version[chan] = ~version[chan];
                            end
                        end
                        words[chan]++;
                    end
                end
            @(negedge clk);
            tti_valid = 0;
            drain();

            // accepted bytes 0 and 63, where the channel sends both
            for (int n = 0; n < 80; n++)
                if (slots[n] > 0 && known[n]) begin
                    ring(0, n, 0, 4'hF, 32'd0, word_value, error);
                    if (mode[n] != 1 && word_value[7:0] !== accepted[n][0])
                        fail($sformatf("channel %0d accepted byte 0 %h, expected %h", n, word_value[7:0], accepted[n][0]));
                    ring(0, n, 15, 4'hF, 32'd0, word_value, error);
                    if (word_value[31:24] !== accepted[n][63])
                        fail($sformatf("channel %0d accepted byte 63 %h, expected %h", n, word_value[31:24], accepted[n][63]));
                end
        end
        $display("queue peak %0d of %0d, %0d TIM events", peak, QUEUE_DEPTH, events_seen - events_before);
        if (peak < 12 || events_seen - events_before < 100)
            fail("queue bound test too weak");
    endtask

    // A clear withdraws a TIM event of its channel, both in the event
    // register and in the cycle the event leaves the unit.
    task automatic raise_and_clear(int chan, bit at_output);
        logic [7:0] tti [64];
        int         bank;
        int         waited;

        make_tti(40 + chan, tti);
        bank = chan % 4;
        clear_channel(chan);
        for (int word = 16; word < 24; word++)
            write_expected(chan, word, 4'hF, 32'd0);
        repeat (2)
            send_multiframe(chan, tti, 2);
        for (int idx = 0; idx < 63; idx++)
            send_byte(chan, idx, tti[idx]);
        send_byte(chan, 63, tti[63]);

        waited = 0;
        while (waited < 50) begin
            if (!at_output && bank_event(bank))
                break;
            if (at_output && dut.evt_q_valid && dut.evt_q_chan == 7'(chan))
                break;
            @(negedge clk);
            waited++;
        end
        if (waited == 50)
            fail($sformatf("no TIM event formed for channel %0d", chan));
        #0.1;
        clear_req  = 1;
        clear_chan = chan[6:0];
        model_clear(chan);
        #0.1;
        if (tevt_valid)
            fail("TIM event left in the cycle of its channel's clear");
        @(negedge clk);
        clear_req = 0;
        drain();
    endtask

    function automatic bit bank_event(int bank);
        case (bank)
            0: return dut.g_bank[0].u_bank.u_state.evt_valid;
            1: return dut.g_bank[1].u_bank.u_state.evt_valid;
            2: return dut.g_bank[2].u_bank.u_state.evt_valid;
            default: return dut.g_bank[3].u_bank.u_state.evt_valid;
        endcase
    endfunction

    task automatic test_clear_event();
        int events_before;

        $display("TEST clear_event");
        events_before = events_seen;
        raise_and_clear(9, 0);
        raise_and_clear(22, 1);
        if (events_seen != events_before)
            fail("TIM event of a cleared channel reached the output");
    endtask

    // Random traffic on channels of all four SRAMs: TTI changes, expected
    // TTI writes with random byte enables, clears and ring reads, all held
    // against the model.
    int random_chans [$];
    int random_seed [80];
    bit random_running;

    task automatic random_traffic();
        logic [7:0] values [$];
        logic [7:0] tti [64];
        int         chan;
        int         word;

        foreach (random_chans[n])
            values.push_back(8'h00);
        for (int frame = 0; frame < 24; frame++) begin
            foreach (random_chans[n])
                if ($urandom_range(0, 5) == 0)
                    random_seed[random_chans[n]] = $urandom_range(0, 3);
            for (int idx = 0; idx < 64; idx++) begin
                foreach (random_chans[n]) begin
                    make_tti(random_seed[random_chans[n]], tti);
                    values[n] = tti[idx];
                end
                send_burst(random_chans, idx, values);
                wait_cycles($urandom_range(0, 10));
            end

            if (frame % 4 == 3) begin
                drain();
                repeat (6) begin
                    chan = random_chans[$urandom_range(0, random_chans.size() - 1)];
                    make_tti($urandom_range(0, 3), tti);
                    word = $urandom_range(16, 23);
                    write_expected(chan, word, 4'($urandom_range(0, 15)),
                                   {tti[4*(word-16)+3], tti[4*(word-16)+2],
                                    tti[4*(word-16)+1], tti[4*(word-16)]});
                end
                if (frame == 11)
                    clear_channel(random_chans[$urandom_range(0, random_chans.size() - 1)]);
            end
        end
        random_running = 0;
    endtask

    initial begin
        int chan;
        wait (random_running);
        while (random_running) begin
            chan = random_chans[$urandom_range(0, random_chans.size() - 1)];
            read_check(chan, $urandom_range(0, 23), $urandom_range(0, 1));
            while (ring_waiting != 0)
                @(negedge clk);
        end
    end

    task automatic test_random();
        int events_before;
        int reads_before;
        int chan;
        bit active [80];

        $display("TEST random");
        for (int n = 0; n < 80; n++)
            active[n] = 0;
        while (random_chans.size() < 24) begin
            chan = $urandom_range(0, 79);
            if (!active[chan]) begin
                active[chan] = 1;
                random_chans.push_back(chan);
                random_seed[chan] = $urandom_range(0, 3);
                clear_channel(chan);
            end
        end
        events_before  = events_seen;
        reads_before   = reads_checked;
        random_running = 1;

        random_traffic();
        drain();
        foreach (random_chans[n])
            check_accepted(random_chans[n]);
        $display("random: %0d TIM events, %0d reads checked",
                 events_seen - events_before, reads_checked - reads_before);
        if (events_seen - events_before < 10)
            fail("random test raised too few TIM events");
    endtask

    // With nothing to do the branch clock stops.
    int gated_edges;

    always @(posedge dut.gclk)
        gated_edges++;

    task automatic test_idle_clock();
        int edges_before;

        $display("TEST idle_clock");
        drain();
        edges_before = gated_edges;
        wait_cycles(100);
        if (gated_edges != edges_before)
            fail($sformatf("branch clock ran %0d cycles while idle", gated_edges - edges_before));
        bist_en = 1;
        wait_cycles(10);
        bist_en = 0;
        if (gated_edges - edges_before < 10)
            fail("branch clock stopped with bist_en high");
    endtask

    // An access in the first cycle after reset is performed once the reset
    // sweep is over, and finds expected and accepted TTI at zero.
    task automatic test_reset_access();
        int waited;

        $display("TEST reset_access");
        @(negedge clk);
        rst = 1;
        wait_cycles(3);
        rst = 0;
        model_reset();
        tr_valid = 1;
        tr_write = 0;
        tr_chan  = 7'd77;
        tr_word  = 5'd18;
        waited   = 0;
        @(negedge clk);
        tr_valid = 0;
        while (!tr_done && waited < 400) begin
            @(negedge clk);
            waited++;
        end
        $display("first access after reset done after %0d cycles", waited + 1);
        if (!tr_done || tr_error || tr_rdata !== 32'd0)
            fail($sformatf("first access after reset read %h", tr_rdata));
        for (int chan = 0; chan < 80; chan += 7)
            for (int word = 0; word < 24; word += 5)
                read_check(chan, word);
    endtask

    initial begin
        idle_inputs();
        model_reset();
        rst = 1;
        wait_cycles(4);
        rst = 0;

        test_accept_and_tim();
        test_errors();
        test_expected_bytes();
        test_shared_sram();
        test_second_byte();
        test_clear();
        test_clear_event();
        test_clear_staged();
        test_swap_boundary();
        test_event_storm();
        test_queue_bound();
        test_random();
        test_idle_clock();
        test_reset_access();

        drain();
        for (int chan = 0; chan < 80; chan++)
            if (event_due[chan].size() != 0)
                fail($sformatf("channel %0d missed %0d TIM events", chan, event_due[chan].size()));

        $display("cycles %0d, TIM events %0d, cycles with TIM events of two SRAMs %0d",
                 cycle, events_seen, offer_clashes);
        if (errors == 0)
            $display("TTU PASS");
        else
            $display("TTU FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2000000;
        fail("watchdog");
        $display("TTU FAIL (watchdog)");
        $finish;
    end

endmodule
