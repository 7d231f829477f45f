// Bench of the TAP and the BIST request path against partition BIST models.
`timescale 1ps/1ps

module tb_tap;

    // CLOCKS
    // jtag_tck is driven by the JTAG tasks only, so it stays parked low between them.
    localparam int TCK_HALF_PS = 10000;

    logic core_clk = 1'b0;

    initial begin
        #77;
        forever begin
            #555 core_clk = 1'b1;
            #556 core_clk = 1'b0;
        end
    end

    // DUT, WIRED AS IN OHT_TOP
    logic         jtag_tck    = 1'b0;
    logic         jtag_trst_n = 1'b1;
    logic         jtag_tms    = 1'b1;
    logic         jtag_tdi    = 1'b0;
    wire          jtag_tdo;
    logic         core_rst    = 1'b1;
    wire          bist_req;
    wire          bist_en;
    logic [7:0]   bist_done = 8'd0;
    logic [119:0] bist_fail = 120'd0;

    oht_tap u_tap (
        .jtag_tck    (jtag_tck),
        .jtag_trst_n (jtag_trst_n),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_tdo    (jtag_tdo),
        .bist_req    (bist_req),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail)
    );

    oht_sync2 #(.RESET_VALUE(1'b0)) u_bist_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (bist_req),
        .q   (bist_en)
    );

    // PARTITION BIST MODELS
    // Partition p finishes 4000 + 1500 p cycles after bist_en rises. Its fail bits
    // change every cycle until then, and are static once done is set.
    int bist_cycles [0:7];

    function automatic logic [14:0] fail_pattern(int part);
        return 15'((part * 16'h1357 + 16'h0421) & 16'h7FFF) & {15{part != 0}};
    endfunction

    always @(posedge core_clk) begin
        for (int p = 0; p < 8; p++) begin
            if (core_rst || !bist_en) begin
                bist_cycles[p] <= 0;
                bist_done[p]   <= 1'b0;
                bist_fail[15*p+:15] <= 15'($urandom);
            end else if (bist_cycles[p] < 4000 + 1500 * p) begin
                bist_cycles[p] <= bist_cycles[p] + 1;
                bist_fail[15*p+:15] <= 15'($urandom);
            end else begin
                bist_done[p] <= 1'b1;
                bist_fail[15*p+:15] <= fail_pattern(p);
            end
        end
    end

    // CHECKING
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // JTAG MASTER
    `include "jtag_master.svh"

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
        #200;
    endtask

    task automatic expect_result(input logic [7:0] done, input string label);
        logic [127:0] result;
        read_result(result);
        for (int p = 0; p < 8; p++) begin
            logic [15:0] expected;
            expected = done[p] ? {1'b1, fail_pattern(p)} : 16'd0;
            check(result[16*p+:16] == expected, $sformatf("%s: partition %0d result %h, expected %h", label, p, result[16*p+:16], expected));
        end
    endtask

    // TESTS
    task automatic test_idcode();
        logic [127:0] captured;
        $display("IDCODE and BYPASS");
        shift_dr(32, 128'd0, 0, captured);
        check(captured[31:0] == 32'h10A70001, $sformatf("IDCODE after reset %h", captured[31:0]));

        load_instruction(4'h1);
        shift_dr(32, 128'd0, 13, captured);
        check(captured[31:0] == 32'h10A70001, $sformatf("IDCODE with a pause %h", captured[31:0]));

        load_instruction(4'hF);
        shift_dr(17, 128'h1B2E5, 0, captured);
        check(captured[16:0] == {16'hB2E5, 1'b0}, $sformatf("BYPASS gave %h", captured[16:0]));

        load_instruction(4'h3);
        shift_dr(9, 128'h155, 0, captured);
        check(captured[8:0] == {8'h55, 1'b0}, $sformatf("code 0x3 does not act as BYPASS, gave %h", captured[8:0]));

        reset_by_tms();
        shift_dr(32, 128'd0, 0, captured);
        check(captured[31:0] == 32'h10A70001, $sformatf("IDCODE after Test-Logic-Reset %h", captured[31:0]));
    endtask

    task automatic test_bist();
        bit previous;
        $display("MBIST start and result");
        expect_result(8'h00, "before start");
        set_request(1'b1, previous);
        check(!previous, "MBIST_START captured a request before start");
        check(bist_req, "bist_req low after Update-DR");
        wait_core(3);
        check(bist_en, "bist_en low three core cycles after the request");
        expect_result(8'h00, "while running");
        wait_core(6500);
        expect_result(8'h0F, "partitions 0 to 3 done");
        wait_core(9000);
        expect_result(8'hFF, "all done");
        set_request(1'b1, previous);
        check(previous, "MBIST_START did not capture the running request");

        $display("core reset during BIST");
        core_rst = 1'b1;
        wait_core(4);
        check(!bist_en, "bist_en high in core reset");
        expect_result(8'h00, "in core reset");
        core_rst = 1'b0;
        wait_core(4);
        check(bist_en, "bist_en low after core reset with the request still set");
        wait_core(15000);
        expect_result(8'hFF, "done again after core reset");

        set_request(1'b0, previous);
        wait_core(4);
        check(!bist_en, "bist_en high after MBIST_START 0");
        expect_result(8'h00, "after stop");
    endtask

    task automatic test_trst();
        bit previous;
        $display("TRST with TCK stopped");
        set_request(1'b1, previous);
        wait_core(400);
        check(bist_en, "bist_en low before TRST");
        #(3 * TCK_HALF_PS);
        jtag_trst_n = 1'b0;
        #1000;
        check(!bist_req, "bist_req high with TRST asserted");
        check(jtag_tdo === 1'b0, "TDO not low with TRST asserted");
        wait_core(3);
        check(!bist_en, "bist_en high three core cycles after TRST");
        jtag_trst_n = 1'b1;
        wait_core(20);
        check(!bist_en, "bist_en rose again after TRST");

        begin
            logic [127:0] captured;
            move(1'b0);
            shift_dr(32, 128'd0, 0, captured);
            check(captured[31:0] == 32'h10A70001, "IR not IDCODE after TRST");
        end

        $display("Test-Logic-Reset by TMS");
        set_request(1'b1, previous);
        wait_core(4);
        check(bist_en, "bist_en low after restart");
        reset_by_tms();
        check(!bist_req, "bist_req high after Test-Logic-Reset");
        wait_core(4);
        check(!bist_en, "bist_en high after Test-Logic-Reset");
    endtask

    // SEQUENCE
    initial begin
        void'($urandom(777));
        #5000;
        jtag_trst_n = 1'b0;
        #5000;
        check(jtag_tdo === 1'b0, "TDO unknown with TCK parked after TRST");
        check(bist_req === 1'b0, "bist_req unknown with TCK parked after TRST");
        jtag_trst_n = 1'b1;
        wait_core(4);
        core_rst = 1'b0;
        wait_core(4);
        check(bist_en === 1'b0, "bist_en not low after reset");
        move(1'b0);

        test_idcode();
        test_bist();
        test_trst();

        if (errors != 0)
            $fatal(1, "tb_tap FAIL with %0d errors", errors);
        $display("tb_tap PASS");
        $finish;
    end

endmodule
