// Ring node and partition register bench with behavioural context and trace responders.
module ring_tb;

    localparam logic [2:0] PART = 3'd2;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    always #1 clk = ~clk;

    // RING
    logic        in_valid = 1'b0;
    logic        in_write = 1'b0;
    logic        in_done = 1'b0;
    logic        in_error = 1'b0;
    logic [2:0]  in_part = '0;
    logic [13:0] in_addr = '0;
    logic [3:0]  in_be = '0;
    logic [31:0] in_data = '0;
    logic        out_valid;
    logic        out_write;
    logic        out_done;
    logic        out_error;
    logic [2:0]  out_part;
    logic [13:0] out_addr;
    logic [3:0]  out_be;
    logic [31:0] out_data;

    // UNIT SIDE
    logic        bist_en = 1'b0;
    logic        bist_start = 1'b0;
    logic        reg_valid;
    logic        reg_write;
    logic [11:0] reg_addr;
    logic [3:0]  reg_be;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;
    logic        reg_error;
    logic        reg_clear;
    logic        op_valid;
    logic [1:0]  op_kind;
    logic [6:0]  op_chan;
    logic [1:0]  op_field;
    logic        op_ready;
    logic        op_done = 1'b0;
    logic [31:0] op_rdata = '0;
    logic        tr_valid;
    logic        tr_write;
    logic [6:0]  tr_chan;
    logic [4:0]  tr_word;
    logic [3:0]  tr_be;
    logic [31:0] tr_wdata;
    logic        tr_done = 1'b0;
    logic        tr_error = 1'b0;
    logic [31:0] tr_rdata = '0;
    logic        clear_req;
    logic [6:0]  clear_chan;
    logic        busy;

    logic        dloomfi = 1'b1;
    logic        dmsim = 1'b0;
    logic        sched_pend = 1'b0;
    logic [79:0] msim = '0;
    logic [639:0] msi_acc = '0;
    logic [31:0] perf_words = 32'h1234_5678;
    logic [31:0] perf_periods = 32'h0000_9ABC;
    logic        perf_snap;
    logic        ecc_corr_inc = 1'b0;
    logic        ecc_uncorr_inc = 1'b0;
    logic        slip_inc = 1'b0;
    logic        ferr_inc = 1'b0;
    logic [2:0]  coal_inc = '0;
    logic        err_inj_clr = 1'b0;
    logic [559:0] map_chan;
    logic [79:0] map_valid;
    logic        map_change;
    logic        prov_any;
    logic [11:0] frame_len;
    logic [8:0]  mf_len;
    logic [11:0] row_len;
    logic [31:0] err_inj;

    oht_ring_node node (
        .clk            (clk),
        .rst            (rst),
        .part_id        (PART),
        .bist_en        (bist_en),
        .ring_in_valid  (in_valid),
        .ring_in_write  (in_write),
        .ring_in_done   (in_done),
        .ring_in_error  (in_error),
        .ring_in_part   (in_part),
        .ring_in_addr   (in_addr),
        .ring_in_be     (in_be),
        .ring_in_data   (in_data),
        .ring_out_valid (out_valid),
        .ring_out_write (out_write),
        .ring_out_done  (out_done),
        .ring_out_error (out_error),
        .ring_out_part  (out_part),
        .ring_out_addr  (out_addr),
        .ring_out_be    (out_be),
        .ring_out_data  (out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_be         (reg_be),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_clear      (reg_clear),
        .op_valid       (op_valid),
        .op_kind        (op_kind),
        .op_chan        (op_chan),
        .op_field       (op_field),
        .op_ready       (op_ready),
        .op_done        (op_done),
        .op_rdata       (op_rdata),
        .tr_valid       (tr_valid),
        .tr_write       (tr_write),
        .tr_chan        (tr_chan),
        .tr_word        (tr_word),
        .tr_be          (tr_be),
        .tr_wdata       (tr_wdata),
        .tr_done        (tr_done),
        .tr_error       (tr_error),
        .tr_rdata       (tr_rdata),
        .clear_req      (clear_req),
        .clear_chan     (clear_chan),
        .busy           (busy)
    );

    oht_prov prov (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .part_id        (PART),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_be         (reg_be),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_clear      (reg_clear),
        .bist_en        (bist_en),
        .bist_start     (bist_start),
        .dloomfi        (dloomfi),
        .dmsim          (dmsim),
        .sched_pend     (sched_pend),
        .msim           (msim),
        .msi_acc        (msi_acc),
        .perf_words     (perf_words),
        .perf_periods   (perf_periods),
        .perf_snap      (perf_snap),
        .ecc_corr_inc   (ecc_corr_inc),
        .ecc_uncorr_inc (ecc_uncorr_inc),
        .slip_inc       (slip_inc),
        .ferr_inc       (ferr_inc),
        .coal_inc       (coal_inc),
        .err_inj_clr    (err_inj_clr),
        .map_chan       (map_chan),
        .map_valid      (map_valid),
        .map_change     (map_change),
        .prov_any       (prov_any),
        .frame_len      (frame_len),
        .mf_len         (mf_len),
        .row_len        (row_len),
        .err_inj        (err_inj)
    );

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t %s", $time, text);
        errors++;
    endtask

    // CONTEXT RESPONDER
    // Takes an operation only in cycles it marks free, as the pipeline does with channel words.
    logic       ctx_free = 1'b1;
    int         ctx_ops = 0;
    int         ctx_clears = 0;
    logic [6:0] last_clear_chan;
    logic [1:0] last_kind;
    int         clear_req_seen = 0;
    logic [6:0] clear_req_chan;

    assign op_ready = ctx_free;

    always @(negedge clk) begin
        if (!rst)
            ctx_free <= ($urandom_range(3) != 0);
    end

    always @(posedge clk) begin
        if (op_valid && op_ready) begin
            automatic logic [6:0] chan = op_chan;
            automatic logic [1:0] field = op_field;
            automatic logic [1:0] kind = op_kind;
            ctx_ops++;
            last_kind <= kind;
            if (kind == 2'd2) begin
                ctx_clears++;
                last_clear_chan <= chan;
            end
            fork
                begin
                    repeat ($urandom_range(7, 3)) @(posedge clk);
                    op_done  <= 1'b1;
                    op_rdata <= {16'hC0DE, 5'd0, kind, chan, field};
                    @(posedge clk);
                    op_done  <= 1'b0;
                    op_rdata <= 32'hDEAD_BEEF;
                end
            join_none
        end
        if (clear_req) begin
            clear_req_seen++;
            clear_req_chan <= clear_chan;
        end
    end

    // TRACE RESPONDER
    int          tr_count = 0;
    logic        tr_busy = 1'b0;
    logic [31:0] tr_last_wdata;

    always @(posedge clk) begin
        if (tr_valid && !tr_busy && !tr_done) begin
            automatic logic [6:0] chan = tr_chan;
            automatic logic [4:0] word = tr_word;
            automatic logic write = tr_write;
            tr_busy <= 1'b1;
            tr_count++;
            tr_last_wdata <= tr_wdata;
            fork
                begin
                    repeat ($urandom_range(6, 2)) @(posedge clk);
                    tr_done  <= 1'b1;
                    tr_error <= (chan > 7'd79) || (word > 5'd23) || (write && word < 5'd16);
                    tr_rdata <= {16'h7ACE, 4'd0, word, chan};
                    @(posedge clk);
                    tr_done  <= 1'b0;
                    tr_error <= 1'b0;
                    tr_busy  <= 1'b0;
                end
            join_none
        end
    end

    // RING PROTOCOL CHECKS
    always @(posedge clk) begin
        if (!rst && busy && out_valid)
            fail("node sent a word while busy");
    end

    // RING ACCESS
    logic        answer_error;
    logic [31:0] answer_data;
    int          answer_cycles;

    task automatic ring_send(input logic [2:0] part, input logic write, input logic [13:0] addr, input logic [3:0] be, input logic [31:0] data, input logic done);
        @(negedge clk);
        in_valid = 1'b1;
        in_write = write;
        in_done  = done;
        in_error = 1'b0;
        in_part  = part;
        in_addr  = addr;
        in_be    = be;
        in_data  = data;
        @(negedge clk);
        in_valid = 1'b0;
        in_data  = $urandom;
        in_addr  = 14'($urandom);
    endtask

    task automatic access(input logic write, input logic [13:0] addr, input logic [3:0] be, input logic [31:0] data);
        int guard;
        ring_send(PART, write, addr, be, data, 1'b0);
        answer_cycles = 1;
        guard = 0;
        while (!out_valid && guard < 200) begin
            @(negedge clk);
            answer_cycles++;
            guard++;
        end
        if (guard >= 200) begin
            fail($sformatf("no answer for %04h", addr));
            return;
        end
        if (!out_done || out_part != PART || out_addr != addr || out_be != be || out_write != write)
            fail($sformatf("answer fields wrong for %04h", addr));
        if (write && out_data != data)
            fail($sformatf("write answer changed the data for %04h", addr));
        answer_error = out_error;
        answer_data  = out_data;
        @(negedge clk);
        if (out_valid)
            fail("answer repeated");
    endtask

    task automatic read_expect(input logic [13:0] addr, input logic [31:0] value);
        access(1'b0, addr, 4'hF, 32'h0);
        if (answer_error)
            fail($sformatf("read %04h refused", addr));
        else if (answer_data != value)
            fail($sformatf("read %04h gave %08h, expected %08h", addr, answer_data, value));
    endtask

    task automatic write_ok(input logic [13:0] addr, input logic [3:0] be, input logic [31:0] data);
        access(1'b1, addr, be, data);
        if (answer_error)
            fail($sformatf("write %04h refused", addr));
    endtask

    task automatic expect_error(input logic write, input logic [13:0] addr);
        access(write, addr, 4'hF, 32'h0000_00FF);
        if (!answer_error)
            fail($sformatf("%s %04h accepted, expected an error", write ? "write" : "read", addr));
    endtask

    // PULSE HELPERS
    task automatic pulse_counts(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge clk);
            ecc_corr_inc = 1'b1;
            coal_inc = 3'd5;
            @(negedge clk);
            ecc_corr_inc = 1'b0;
            coal_inc = 3'd0;
        end
    endtask

    int incs_sent;
    int incs_read;

    initial begin
        for (int slot = 0; slot < 80; slot++) begin
            msim[slot] = slot[0] ^ slot[3];
            msi_acc[8*slot +: 8] = 8'(slot * 3 + 1);
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // PASS-THROUGH
        for (int i = 0; i < 20; i++) begin
            automatic logic [2:0] part = 3'(i % 8);
            automatic logic done = (part == PART);
            automatic logic [31:0] data = $urandom;
            automatic logic [13:0] addr = 14'($urandom);
            ring_send(part == PART ? PART : part, 1'(i), addr, 4'(i), data, done);
            @(negedge clk);
            if (!out_valid || out_data != data || out_addr != addr || out_part != (part == PART ? PART : part) || out_done != done || out_error)
                fail($sformatf("pass-through word %0d changed or late: %b %08h/%08h %04h/%04h %0d %b", i, out_valid, out_data, data, out_addr, addr, out_part, out_done));
        end
        fork
            begin
                for (int i = 0; i < 16; i++) begin
                    @(negedge clk);
                    in_valid = 1'b1;
                    in_write = 1'b0;
                    in_done  = 1'b0;
                    in_part  = (i % 2 == 0) ? 3'd1 : 3'd6;
                    in_addr  = 14'(i);
                    in_data  = 32'(i * 17);
                end
                @(negedge clk);
                in_valid = 1'b0;
            end
            begin
                @(negedge clk);
                repeat (2) @(negedge clk);
                for (int i = 0; i < 16; i++) begin
                    if (!out_valid || out_addr != 14'(i) || out_data != 32'(i * 17))
                        fail($sformatf("streamed word %0d lost or late", i));
                    @(negedge clk);
                end
                if (out_valid)
                    fail("streamed words left an extra word");
            end
        join
        if (busy || reg_valid || op_valid || tr_valid)
            fail("pass-through word started an access");

        // IDENTITY AND RESET VALUES
        read_expect(14'h0000, {16'h0A70, 13'd0, PART});
        read_expect(14'h0002, 32'd950);
        read_expect(14'h0003, 32'd256);
        read_expect(14'h0004, 32'd3824);
        read_expect(14'h000B, 32'd0);
        read_expect(14'h0100, 32'd0);

        // BYTE ENABLES
        write_ok(14'h0002, 4'b0001, 32'hFFFF_FF12);
        read_expect(14'h0002, 32'h312);
        write_ok(14'h0002, 4'b0010, 32'hFFFF_FBFF);
        read_expect(14'h0002, 32'hB12);
        if (frame_len != 12'hB12)
            fail("frame_len output");
        write_ok(14'h0003, 4'b1111, 32'hFFFF_FFFF);
        read_expect(14'h0003, 32'h1FF);
        write_ok(14'h0004, 4'b1100, 32'hFFFF_0000);
        read_expect(14'h0004, 32'd3824);

        // STATUS, MISMATCH AND MSI
        sched_pend = 1'b1;
        dmsim = 1'b1;
        read_expect(14'h0005, 32'b0111);
        read_expect(14'h0010, msim[31:0]);
        read_expect(14'h0011, msim[63:32]);
        read_expect(14'h0012, {16'd0, msim[79:64]});
        read_expect(14'h0200, msi_acc[31:0]);
        read_expect(14'h0213, msi_acc[639:608]);
        read_expect(14'h000C, perf_words);
        read_expect(14'h000D, perf_periods);

        // ERROR INJECTION
        write_ok(14'h000B, 4'hF, 32'hFFFF_FFFF);
        read_expect(14'h000B, 32'h837F_7F7F);
        if (err_inj != 32'h837F_7F7F)
            fail("err_inj output");
        @(negedge clk);
        err_inj_clr = 1'b1;
        @(negedge clk);
        err_inj_clr = 1'b0;
        read_expect(14'h000B, 32'h037F_7F7F);

        // PERFORMANCE SNAPSHOT
        fork
            begin
                int snaps;
                snaps = 0;
                repeat (40) begin
                    @(posedge clk);
                    if (perf_snap)
                        snaps++;
                end
                if (snaps != 1)
                    fail($sformatf("perf_snap pulsed %0d times", snaps));
            end
            write_ok(14'h000E, 4'h1, 32'h1);
        join

        // READ-CLEAR COUNTERS LOSE NOTHING
        pulse_counts(7);
        read_expect(14'h0006, 32'd7);
        read_expect(14'h000A, 32'd35);
        read_expect(14'h0006, 32'd0);
        incs_sent = 0;
        incs_read = 0;
        fork
            begin
                for (int i = 0; i < 400; i++) begin
                    @(negedge clk);
                    ecc_uncorr_inc = ($urandom_range(1) == 1);
                    if (ecc_uncorr_inc)
                        incs_sent++;
                end
                @(negedge clk);
                ecc_uncorr_inc = 1'b0;
            end
            begin
                for (int i = 0; i < 30; i++) begin
                    access(1'b0, 14'h0007, 4'hF, 32'h0);
                    incs_read += int'(answer_data);
                end
            end
        join
        repeat (2) @(negedge clk);
        access(1'b0, 14'h0007, 4'hF, 32'h0);
        incs_read += int'(answer_data);
        if (incs_read != incs_sent)
            fail($sformatf("read-clear lost increments: sent %0d, read %0d", incs_sent, incs_read));

        // SATURATION
        @(negedge clk);
        ferr_inc = 1'b1;
        repeat (70000) @(negedge clk);
        ferr_inc = 1'b0;
        read_expect(14'h0009, 32'hFFFF);
        read_expect(14'h0009, 32'h0);
        @(negedge clk);
        slip_inc = 1'b1;
        @(negedge clk);
        slip_inc = 1'b0;
        read_expect(14'h0008, 32'h1);

        // SLOT MAP WRITE WITH CLEAR
        begin
            int ops_before;
            int clears_before;
            ops_before = ctx_ops;
            clears_before = clear_req_seen;
            write_ok(14'h0105, 4'h1, 32'h0000_0089);
            if (answer_cycles < 8)
                fail($sformatf("map write answered before the clear finished (%0d)", answer_cycles));
            if (ctx_ops != ops_before + 1 || ctx_clears != 1 || last_clear_chan != 7'd9)
                fail("map write did not clear the context");
            if (clear_req_seen != clears_before + 1 || clear_req_chan != 7'd9)
                fail("map write did not clear trace and event state");
            if (!map_valid[5] || map_chan[41:35] != 7'd9 || !prov_any)
                fail("map entry not written");
            read_expect(14'h0105, 32'h89);
        end
        begin
            int ops_before;
            ops_before = ctx_ops;
            write_ok(14'h0105, 4'h1, 32'h0000_0009);
            write_ok(14'h0106, 4'h2, 32'h0000_0088);
            if (ctx_ops != ops_before)
                fail("map write without valid cleared a channel");
            if (map_valid[5] || map_valid[6] || prov_any)
                fail("map entry wrong after invalidation");
            expect_error(1'b1, 14'h0107);
            if (map_valid[7])
                fail("refused map write took effect");
            if (ctx_ops != ops_before)
                fail("refused map write cleared a channel");
        end
        write_ok(14'h014F, 4'h1, 32'h0000_00CF);
        if (!map_valid[79] || map_chan[559:553] != 7'h4F)
            fail("last map entry");

        // BIST CLEARS THE MAP AND FENCES THE SRAM ACCESSES
        @(negedge clk);
        bist_en = 1'b1;
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        if (map_valid != 80'd0 || !map_change)
            fail("BIST start did not clear the map");
        read_expect(14'h0005, 32'b1111);
        expect_error(1'b0, 14'h1008);
        expect_error(1'b0, 14'h2000);
        expect_error(1'b1, 14'h0100);
        write_ok(14'h0002, 4'h3, 32'd950);
        @(negedge clk);
        ecc_corr_inc = 1'b1;
        ecc_uncorr_inc = 1'b1;
        @(negedge clk);
        ecc_corr_inc = 1'b0;
        ecc_uncorr_inc = 1'b0;
        read_expect(14'h0006, 32'd0);
        read_expect(14'h0007, 32'd0);
        @(negedge clk);
        bist_en = 1'b0;

        // CONTEXT OPERATIONS
        access(1'b0, 14'h1000 | (14'd3 << 3) | 14'd0, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'hC0DE, 5'd0, 2'd0, 7'd3, 2'd0})
            fail($sformatf("CH_STATUS read gave %08h", answer_data));
        access(1'b0, 14'h1000 | (14'd79 << 3) | 14'd1, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'hC0DE, 5'd0, 2'd1, 7'd79, 2'd1})
            fail($sformatf("CH_BIP_CNT read gave %08h", answer_data));
        access(1'b0, 14'h1000 | (14'd40 << 3) | 14'd2, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'hC0DE, 5'd0, 2'd1, 7'd40, 2'd2})
            fail($sformatf("CH_BEI_CNT read gave %08h", answer_data));
        access(1'b0, 14'h1000 | (14'd0 << 3) | 14'd3, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'hC0DE, 5'd0, 2'd0, 7'd0, 2'd3})
            fail($sformatf("CH_POS read gave %08h", answer_data));

        // TRACE ACCESSES
        access(1'b0, 14'h2000 | (14'd5 << 5) | 14'd3, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'h7ACE, 4'd0, 5'd3, 7'd5})
            fail($sformatf("TTI_ACC read gave %08h", answer_data));
        write_ok(14'h2000 | (14'd6 << 5) | 14'd17, 4'b0010, 32'hA5A5_5A5A);
        if (tr_last_wdata != 32'hA5A5_5A5A)
            fail("trace write data");
        expect_error(1'b1, 14'h2000 | 14'd3);
        expect_error(1'b0, 14'h2000 | 14'd24);
        expect_error(1'b0, 14'h2000 | (14'd80 << 5));

        // REFUSED ACCESSES
        expect_error(1'b0, 14'h0001);
        expect_error(1'b0, 14'h000F);
        expect_error(1'b0, 14'h0013);
        expect_error(1'b0, 14'h0150);
        expect_error(1'b0, 14'h0214);
        expect_error(1'b0, 14'h0300);
        expect_error(1'b0, 14'h0800);
        expect_error(1'b0, 14'h000E);
        expect_error(1'b1, 14'h0000);
        expect_error(1'b1, 14'h0005);
        expect_error(1'b1, 14'h0006);
        expect_error(1'b1, 14'h000C);
        expect_error(1'b1, 14'h0010);
        expect_error(1'b1, 14'h0200);
        expect_error(1'b1, 14'h1000);
        expect_error(1'b0, 14'h1004);
        expect_error(1'b0, 14'h1000 | (14'd80 << 3));
        expect_error(1'b0, 14'h1400);
        expect_error(1'b0, 14'h3000);
        read_expect(14'h0002, 32'd950);
        if (ctx_ops != 6 || ctx_clears != 2)
            fail($sformatf("%0d context operations and %0d clears, expected 6 and 2", ctx_ops, ctx_clears));
        if (tr_count != 5)
            fail($sformatf("%0d trace accesses, expected 5", tr_count));

        if (errors != 0) begin
            $display("RING FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $display("RING PASS");
        $finish;
    end

    initial begin
        #1000000;
        $display("RING FAIL (watchdog)");
        $fatal(1);
    end

endmodule
