`timescale 1ns/1ps

module bist_tb;

    localparam int RUN_LIMIT = 3000;

    // CLOCK AND RESET
    bit clk;
    bit rst;

    always #0.5555 clk = ~clk;

    logic         bist_en;
    logic         bist_start;
    logic         bist_done;
    logic [14:0]  bist_fail;

    // BIST BUSES
    logic         sdm_sel;
    logic         sdm_wen;
    logic [7:0]   sdm_waddr;
    logic [127:0] sdm_wdata;
    logic         sdm_ren;
    logic [7:0]   sdm_raddr;
    logic [511:0] sdm_rdata;
    logic         ctx_sel;
    logic         ctx_wen;
    logic [7:0]   ctx_waddr;
    logic [127:0] ctx_wdata;
    logic         ctx_ren;
    logic [7:0]   ctx_raddr;
    logic [191:0] ctx_rdata;
    logic         ttu_sel;
    logic         ttu_wen;
    logic [7:0]   ttu_waddr;
    logic [127:0] ttu_wdata;
    logic         ttu_ren;
    logic [7:0]   ttu_raddr;
    logic [511:0] ttu_rdata;

    oht_bist dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .bist_en        (bist_en),
        .bist_start     (bist_start),
        .sdm_bist_sel   (sdm_sel),
        .sdm_bist_wen   (sdm_wen),
        .sdm_bist_waddr (sdm_waddr),
        .sdm_bist_wdata (sdm_wdata),
        .sdm_bist_ren   (sdm_ren),
        .sdm_bist_raddr (sdm_raddr),
        .sdm_bist_rdata (sdm_rdata),
        .ctx_bist_sel   (ctx_sel),
        .ctx_bist_wen   (ctx_wen),
        .ctx_bist_waddr (ctx_waddr),
        .ctx_bist_wdata (ctx_wdata),
        .ctx_bist_ren   (ctx_ren),
        .ctx_bist_raddr (ctx_raddr),
        .ctx_bist_rdata (ctx_rdata),
        .ttu_bist_sel   (ttu_sel),
        .ttu_bist_wen   (ttu_wen),
        .ttu_bist_waddr (ttu_waddr),
        .ttu_bist_wdata (ttu_wdata),
        .ttu_bist_ren   (ttu_ren),
        .ttu_bist_raddr (ttu_raddr),
        .ttu_bist_rdata (ttu_rdata),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail)
    );

    // BANK AND CONTEXT SRAMS
    // These stand in for the slot demultiplexer and the context pipeline,
    // with their functional ports idle.
    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_bank
            sram_2p64x64 u_ram (
                .clk        (clk),
                .scan_en    (1'b0),
                .test_mode  (1'b0),
                .wen        (1'b0),
                .waddr      (6'd0),
                .wdata      (64'd0),
                .wmask      (64'd0),
                .ren        (1'b0),
                .raddr      (6'd0),
                .bist_sel   (sdm_sel),
                .bist_wen   (sdm_wen),
                .bist_waddr (sdm_waddr[5:0]),
                .bist_wdata (sdm_wdata[63:0]),
                .bist_ren   (sdm_ren),
                .bist_raddr (sdm_raddr[5:0]),
                .rdata      (sdm_rdata[64*macro +: 64])
            );
        end

        for (macro = 0; macro < 3; macro = macro + 1) begin : g_ctx
            sram_2p128x64 u_ram (
                .clk        (clk),
                .scan_en    (1'b0),
                .test_mode  (1'b0),
                .wen        (1'b0),
                .waddr      (7'd0),
                .wdata      (64'd0),
                .wmask      (64'd0),
                .ren        (1'b0),
                .raddr      (7'd0),
                .bist_sel   (ctx_sel),
                .bist_wen   (ctx_wen),
                .bist_waddr (ctx_waddr[6:0]),
                .bist_wdata (ctx_wdata[63:0]),
                .bist_ren   (ctx_ren),
                .bist_raddr (ctx_raddr[6:0]),
                .rdata      (ctx_rdata[64*macro +: 64])
            );
        end
    endgenerate

    // TRACE UNIT
    logic        tr_done;
    logic [31:0] tr_rdata;
    logic        tr_error;
    logic        tevt_valid;
    logic [6:0]  tevt_chan;
    logic        tevt_dtim;

    oht_ttu u_ttu (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .bist_en    (bist_en),
        .tti_valid  (1'b0),
        .tti_chan   (7'd0),
        .tti_idx    (6'd0),
        .tti_byte   (8'd0),
        .clear_req  (1'b0),
        .clear_chan (7'd0),
        .tr_valid   (1'b0),
        .tr_write   (1'b0),
        .tr_chan    (7'd0),
        .tr_word    (5'd0),
        .tr_be      (4'd0),
        .tr_wdata   (32'd0),
        .tr_done    (tr_done),
        .tr_rdata   (tr_rdata),
        .tr_error   (tr_error),
        .tevt_valid (tevt_valid),
        .tevt_chan  (tevt_chan),
        .tevt_dtim  (tevt_dtim),
        .bist_sel   (ttu_sel),
        .bist_wen   (ttu_wen),
        .bist_waddr (ttu_waddr),
        .bist_wdata (ttu_wdata),
        .bist_ren   (ttu_ren),
        .bist_raddr (ttu_raddr),
        .bist_rdata (ttu_rdata)
    );

    int errors;
    int cycle;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void fail(string text);
        $display("ERROR cycle %0d: %s", cycle, text);
        errors++;
    endfunction

    // BUS CHECKS
    int starts;

    always @(negedge clk) begin
        if (bist_start)
            starts++;
        if (bist_done && (sdm_wen || sdm_ren || ctx_wen || ctx_ren || ttu_wen || ttu_ren))
            fail("BIST bus active after done");
    end

    // One run: returns the cycles from bist_en rising to bist_done.
    task automatic run_bist(output int cycles);
        int waited;
        @(negedge clk);
        bist_en = 1;
        starts  = 0;
        waited  = 0;
        while (!bist_done && waited < RUN_LIMIT) begin
            @(negedge clk);
            waited++;
            if (!(sdm_sel && ctx_sel && ttu_sel) && waited > 1)
                fail("bist_sel low during the run");
        end
        cycles = waited;
        if (!bist_done)
            fail("BIST never done");
        if (starts != 1)
            fail($sformatf("%0d bist_start pulses", starts));
    endtask

    task automatic stop_bist();
        logic [14:0] held;
        held = bist_fail;
        repeat (20) begin
            @(negedge clk);
            if (!bist_done || bist_fail !== held)
                fail("BIST result changed before bist_en fell");
        end
        bist_en = 0;
        repeat (2)
            @(negedge clk);
        if (bist_done || bist_fail != 0 || sdm_sel || ctx_sel || ttu_sel)
            fail("BIST result or select not cleared after bist_en fell");
        repeat (3)
            @(negedge clk);
    endtask

    task automatic expect_result(string name, logic [14:0] expected);
        int cycles;
        run_bist(cycles);
        $display("%s: %0d cycles, fail %015b", name, cycles, bist_fail);
        if (bist_fail !== expected)
            fail($sformatf("%s: fail %015b, expected %015b", name, bist_fail, expected));
        stop_bist();
    endtask

    initial begin
        int cycles;

        bist_en = 0;
        rst     = 1;
        repeat (4)
            @(negedge clk);
        rst = 0;
        repeat (4)
            @(negedge clk);

        $display("TEST good macros");
        expect_result("good", 15'd0);
        for (int row = 0; row < 256; row += 17)
            if (u_ttu.g_bank[2].u_bank.u_sram.u_macro.mem[row] !== 128'd0)
                fail("trace SRAM not left at zero");

        $display("TEST stuck bits");
        force g_bank[5].u_ram.rdata[17] = 1'b1;
        expect_result("bank 5 bit 17 stuck at 1", 15'h0020);
        release g_bank[5].u_ram.rdata[17];

        force g_bank[0].u_ram.rdata[63] = 1'b0;
        expect_result("bank 0 bit 63 stuck at 0", 15'h0001);
        release g_bank[0].u_ram.rdata[63];

        force g_ctx[1].u_ram.rdata[0] = 1'b0;
        expect_result("context 1 bit 0 stuck at 0", 15'h0200);
        release g_ctx[1].u_ram.rdata[0];

        force u_ttu.g_bank[3].u_bank.u_sram.rdata[127] = 1'b1;
        expect_result("trace 3 bit 127 stuck at 1", 15'h4000);
        release u_ttu.g_bank[3].u_bank.u_sram.rdata[127];

        force u_ttu.g_bank[0].u_bank.u_sram.rdata[64] = 1'b0;
        expect_result("trace 0 bit 64 stuck at 0", 15'h0800);
        release u_ttu.g_bank[0].u_bank.u_sram.rdata[64];

        $display("TEST abort");
        @(negedge clk);
        bist_en = 1;
        repeat (700)
            @(negedge clk);
        bist_en = 0;
        repeat (2)
            @(negedge clk);
        if (bist_done || bist_fail != 0)
            fail("aborted run left a result");
        expect_result("after abort", 15'd0);

        if (errors == 0)
            $display("BIST PASS");
        else
            $display("BIST FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #100000;
        fail("watchdog");
        $display("BIST FAIL (watchdog)");
        $finish;
    end

endmodule
