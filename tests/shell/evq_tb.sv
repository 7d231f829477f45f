// Event queue bench: bursts against a stalled output, sticky bits, clears and coalescing.
module evq_tb;

    localparam int CHANNELS = 80;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        cevt_valid = 1'b0;
    logic [6:0]  cevt_chan = '0;
    logic [5:0]  cevt_code = '0;
    logic [15:0] cevt_state = '0;
    logic        tevt_valid = 1'b0;
    logic [6:0]  tevt_chan = '0;
    logic        tevt_dtim = 1'b0;
    logic        pevt_loomfi = 1'b0;
    logic        pevt_msim = 1'b0;
    logic        slip = 1'b0;
    logic        dloomfi = 1'b1;
    logic        dmsim = 1'b0;
    logic        clear_req = 1'b0;
    logic [6:0]  clear_chan = '0;
    logic        evt_ready = 1'b0;
    logic        bist_en = 1'b0;
    logic        evt_valid;
    logic [31:0] evt_data;
    logic [2:0]  coal_inc;
    logic        busy;

    always #1 clk = ~clk;

    oht_evq dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .part_id     (3'd5),
        .bist_en     (bist_en),
        .cevt_valid  (cevt_valid),
        .cevt_chan   (cevt_chan),
        .cevt_code   (cevt_code),
        .cevt_state  (cevt_state),
        .tevt_valid  (tevt_valid),
        .tevt_chan   (tevt_chan),
        .tevt_dtim   (tevt_dtim),
        .pevt_loomfi (pevt_loomfi),
        .pevt_msim   (pevt_msim),
        .slip        (slip),
        .dloomfi     (dloomfi),
        .dmsim       (dmsim),
        .clear_req   (clear_req),
        .clear_chan  (clear_chan),
        .evt_valid   (evt_valid),
        .evt_data    (evt_data),
        .evt_ready   (evt_ready),
        .coal_inc    (coal_inc),
        .busy        (busy)
    );

    // REFERENCE STATE
    logic [5:0] model_state [CHANNELS];
    bit         ecc_owed [CHANNELS];
    bit         slip_owed;
    int         inputs;
    int         coalesced;
    int         errors;

    // OUTPUT MONITOR
    logic [6:0]  last_value [128];
    bit          seen [128];
    int          outputs;
    int          own_words;
    int          state_words;
    bit          ecc_reported [CHANNELS];
    bit          slip_reported;
    bit          watch_cleared [CHANNELS];
    int          after_clear [CHANNELS];
    logic        held_valid;
    logic [31:0] held_data;

    task automatic fail(input string text);
        $display("FAIL %0t %s", $time, text);
        errors++;
    endtask

    always @(posedge clk) begin
        if (!rst) begin
            if (held_valid && !(evt_valid && evt_data == held_data))
                fail($sformatf("event changed while stalled: %08h", held_data));
            held_valid <= evt_valid & ~evt_ready;
            held_data  <= evt_data;
            coalesced  <= coalesced + int'(coal_inc);
            if (evt_valid && evt_ready) begin
                automatic logic [6:0] chan  = evt_data[28:22];
                automatic logic [5:0] code  = evt_data[21:16];
                automatic logic [6:0] value = evt_data[6:0];
                if (evt_data[31:29] != 3'd5 || evt_data[15:7] != 9'd0)
                    fail($sformatf("bad event word %08h", evt_data));
                outputs++;
                if (code == 6'h06)
                    state_words++;
                else
                    own_words++;
                last_value[chan] = value;
                seen[chan] = 1'b1;
                if (int'(chan) < CHANNELS && value[6])
                    ecc_reported[chan] = 1'b1;
                if (chan == 7'd127 && value[2])
                    slip_reported = 1'b1;
                if (int'(chan) < CHANNELS && watch_cleared[chan])
                    after_clear[chan]++;
            end
        end else begin
            held_valid <= 1'b0;
        end
    end

    // DRIVERS
    task automatic idle_inputs();
        cevt_valid  = 1'b0;
        tevt_valid  = 1'b0;
        pevt_loomfi = 1'b0;
        pevt_msim   = 1'b0;
        slip        = 1'b0;
        clear_req   = 1'b0;
    endtask

    task automatic step();
        @(negedge clk);
        idle_inputs();
    endtask

    task automatic put_cevt(input int chan, input logic [5:0] code, input logic [4:0] low, input bit ecc);
        cevt_valid = 1'b1;
        cevt_chan  = 7'(chan);
        cevt_code  = code;
        cevt_state = {9'd0, ecc, 1'b0, low};
        model_state[chan][4:0] = low;
        if (ecc)
            ecc_owed[chan] = 1'b1;
        inputs++;
    endtask

    task automatic put_tevt(input int chan, input bit dtim);
        tevt_valid = 1'b1;
        tevt_chan  = 7'(chan);
        tevt_dtim  = dtim;
        model_state[chan][5] = dtim;
        inputs++;
    endtask

    task automatic put_clear(input int chan);
        clear_req  = 1'b1;
        clear_chan = 7'(chan);
        model_state[chan] = 6'b000001;
        ecc_owed[chan] = 1'b0;
    endtask

    task automatic drain(input int ready_percent);
        int guard;
        guard = 0;
        while ((busy || evt_valid) && guard < 20000) begin
            @(negedge clk);
            evt_ready = ($urandom_range(99) < ready_percent);
            guard++;
        end
        @(negedge clk);
        evt_ready = 1'b0;
        if (guard >= 20000)
            fail("queue did not drain");
    endtask

    // FINAL STATE CHECK
    task automatic check_final(input string phase);
        for (int chan = 0; chan < CHANNELS; chan++) begin
            if (!seen[chan])
                continue;
            if (last_value[chan][5:0] != model_state[chan])
                fail($sformatf("%s channel %0d last event %02h, state %02h", phase, chan, last_value[chan][5:0], model_state[chan]));
            if (ecc_owed[chan] && !ecc_reported[chan])
                fail($sformatf("%s channel %0d ECC error never reported", phase, chan));
        end
        if (seen[127] && last_value[127][1:0] != {dmsim, dloomfi})
            fail($sformatf("%s partition last event %0h", phase, last_value[127]));
        if (slip_owed && !slip_reported)
            fail($sformatf("%s slip never reported", phase));
        if (coalesced != inputs - own_words)
            fail($sformatf("%s coalesced %0d, inputs %0d, own words %0d", phase, coalesced, inputs, own_words));
    endtask

    initial begin
        errors = 0;
        for (int chan = 0; chan < CHANNELS; chan++) begin
            model_state[chan] = 6'b000001;
            ecc_owed[chan] = 1'b0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // PROVISIONING CLEARS RAISE NO EVENT
        for (int chan = 0; chan < CHANNELS; chan++) begin
            put_clear(chan);
            step();
        end
        repeat (4) step();
        if (evt_valid || busy)
            fail("clear raised an event");

        // BURST WITH THE OUTPUT STALLED
        for (int round = 0; round < 4; round++) begin
            for (int chan = 0; chan < CHANNELS; chan++) begin
                put_cevt(chan, 6'($urandom_range(3, 1)), 5'($urandom), 1'b0);
                if (chan % 7 == 3)
                    put_tevt((chan + 11) % CHANNELS, 1'($urandom));
                else if (chan % 9 == 0)
                    put_tevt(chan, 1'($urandom));
                if (round == 2 && chan == 40) begin
                    slip = 1'b1;
                    slip_owed = 1'b1;
                    pevt_loomfi = 1'b1;
                    dloomfi = 1'b0;
                    inputs += 2;
                end
                step();
            end
        end

        // ECC ERROR ON A FULL QUEUE, THEN THE REBUILT CONTEXT REPORTS A CLEAN STATE
        put_cevt(12, 6'h05, 5'b00001, 1'b1);
        step();
        repeat (3) step();
        put_cevt(12, 6'h01, 5'b00000, 1'b0);
        step();
        pevt_msim = 1'b1;
        dmsim = 1'b1;
        inputs++;
        step();
        if (!busy || !evt_valid)
            fail("queue idle during burst");
        drain(40);
        check_final("burst");

        // CLEARS BEHIND QUEUED AND PENDING EVENTS
        // Channel 2 has a word in the FIFO and channel 30 a pending bit when they are cleared, so
        // each sends one STATE word with the cleared state after any word still queued. Two
        // clears of channel 45 send one, and a third, in its cleared state, sends nothing.
        for (int chan = 0; chan < 17; chan++) begin
            put_cevt(chan, 6'h01, 5'b00000, 1'b0);
            step();
        end
        put_cevt(30, 6'h02, 5'b00010, 1'b0);
        step();
        put_cevt(31, 6'h02, 5'b00010, 1'b0);
        step();
        put_clear(30);
        watch_cleared[30] = 1'b1;
        step();
        put_clear(2);
        watch_cleared[2] = 1'b1;
        step();
        put_clear(45);
        step();
        put_clear(45);
        watch_cleared[45] = 1'b1;
        step();
        drain(100);
        put_clear(45);
        step();
        drain(100);
        if (after_clear[30] != 1 || after_clear[2] != 2 || after_clear[45] != 1)
            fail($sformatf("words after the clears: %0d, %0d and %0d, expected 1, 2 and 1",
                           after_clear[30], after_clear[2], after_clear[45]));
        check_final("clear");

        // SAME-CYCLE CHANNEL AND TRACE EVENTS MERGE
        // The merged TIM event is coalesced and leaves no STATE word.
        begin
            int state_before;
            state_before = state_words;
            put_tevt(7, 1'b1);
            step();
            put_cevt(7, 6'h02, 5'b00010, 1'b0);
            put_tevt(8, 1'b1);
            step();
            drain(100);
            if (state_words != state_before + 1)
                fail($sformatf("%0d STATE words after a TIM event lost to a channel event", state_words - state_before));
            state_before = state_words;
            put_cevt(9, 6'h02, 5'b00110, 1'b0);
            put_tevt(9, 1'b1);
            step();
            drain(100);
            if (state_words != state_before)
                fail("STATE word after a merged word");
            check_final("merge");
        end

        // CHANNEL AND TIM EVENTS ARE DROPPED DURING BIST
        begin
            int outputs_before;
            int coalesced_before;
            outputs_before = outputs;
            coalesced_before = coalesced;
            bist_en = 1'b1;
            evt_ready = 1'b1;
            for (int chan = 0; chan < 8; chan++) begin
                cevt_valid = 1'b1;
                cevt_chan  = 7'(chan);
                cevt_code  = 6'h05;
                cevt_state = 16'h0041;
                tevt_valid = 1'b1;
                tevt_chan  = 7'(chan + 20);
                tevt_dtim  = ~model_state[chan + 20][5];
                step();
            end
            repeat (10) step();
            if (outputs != outputs_before || coalesced != coalesced_before)
                fail("events taken while bist_en was high");
            slip = 1'b1;
            slip_owed = 1'b1;
            slip_reported = 1'b0;
            inputs++;
            step();
            drain(100);
            if (!slip_reported)
                fail("partition event lost during BIST");
            bist_en = 1'b0;
            check_final("bist");
        end

        // OPEN OUTPUT: EVERY EVENT GETS ITS OWN WORD
        begin
            int coalesced_before;
            coalesced_before = coalesced;
            evt_ready = 1'b1;
            for (int chan = 0; chan < CHANNELS; chan++) begin
                put_cevt(chan, 6'h03, 5'($urandom), 1'b0);
                step();
                evt_ready = 1'b1;
            end
            drain(100);
            if (coalesced != coalesced_before)
                fail("events coalesced with the output open");
            check_final("open");
        end

        $display("evq: %0d inputs, %0d outputs, %0d state words, %0d coalesced", inputs, outputs, state_words, coalesced);
        if (errors != 0) begin
            $display("EVQ FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $display("EVQ PASS");
        $finish;
    end

    initial begin
        #400000;
        $display("EVQ FAIL (watchdog)");
        $fatal(1);
    end

endmodule
