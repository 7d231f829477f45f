// Integration bench of oht_top: ring order, partition numbers, crossings, TAP and BIST.
`timescale 1ps/1ps

module tb_top;

    // CLOCKS
    localparam int TCK_HALF_PS = 10000;

    logic hclk     = 1'b0;
    logic core_clk = 1'b0;

    always #1000 hclk = ~hclk;

    initial begin
        #333;
        forever begin
            #555 core_clk = 1'b1;
            #556 core_clk = 1'b0;
        end
    end

    // PORTS
    logic        core_rst_n  = 1'b1;
    logic        hresetn     = 1'b0;
    logic        hsel        = 1'b0;
    logic [1:0]  htrans      = 2'b00;
    logic        hwrite      = 1'b0;
    logic [2:0]  hsize       = 3'd2;
    logic [19:0] haddr       = 20'd0;
    logic [31:0] hwdata      = 32'd0;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;
    logic        jtag_tck    = 1'b0;
    logic        jtag_tms    = 1'b1;
    logic        jtag_tdi    = 1'b0;
    logic        jtag_trst_n = 1'b1;
    wire         jtag_tdo;
    wire         evt_valid;
    wire  [31:0] evt_data;
    logic        evt_ready   = 1'b1;
    wire  [67:0] scan_out;

    oht_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .slot0_valid   (1'b0),
        .slot0_sof     (1'b0),
        .slot0_data    (128'd0),
        .slot0_dflag   (16'd0),
        .slot0_mfas    (8'd0),
        .slot0_omfi    (8'd0),
        .slot0_psi     (8'd0),
        .slot1_valid   (1'b0),
        .slot1_sof     (1'b0),
        .slot1_data    (128'd0),
        .slot1_dflag   (16'd0),
        .slot1_mfas    (8'd0),
        .slot1_omfi    (8'd0),
        .slot1_psi     (8'd0),
        .slot2_valid   (1'b0),
        .slot2_sof     (1'b0),
        .slot2_data    (128'd0),
        .slot2_dflag   (16'd0),
        .slot2_mfas    (8'd0),
        .slot2_omfi    (8'd0),
        .slot2_psi     (8'd0),
        .slot3_valid   (1'b0),
        .slot3_sof     (1'b0),
        .slot3_data    (128'd0),
        .slot3_dflag   (16'd0),
        .slot3_mfas    (8'd0),
        .slot3_omfi    (8'd0),
        .slot3_psi     (8'd0),
        .slot4_valid   (1'b0),
        .slot4_sof     (1'b0),
        .slot4_data    (128'd0),
        .slot4_dflag   (16'd0),
        .slot4_mfas    (8'd0),
        .slot4_omfi    (8'd0),
        .slot4_psi     (8'd0),
        .slot5_valid   (1'b0),
        .slot5_sof     (1'b0),
        .slot5_data    (128'd0),
        .slot5_dflag   (16'd0),
        .slot5_mfas    (8'd0),
        .slot5_omfi    (8'd0),
        .slot5_psi     (8'd0),
        .slot6_valid   (1'b0),
        .slot6_sof     (1'b0),
        .slot6_data    (128'd0),
        .slot6_dflag   (16'd0),
        .slot6_mfas    (8'd0),
        .slot6_omfi    (8'd0),
        .slot6_psi     (8'd0),
        .slot7_valid   (1'b0),
        .slot7_sof     (1'b0),
        .slot7_data    (128'd0),
        .slot7_dflag   (16'd0),
        .slot7_mfas    (8'd0),
        .slot7_omfi    (8'd0),
        .slot7_psi     (8'd0),
        .evt_valid     (evt_valid),
        .evt_data      (evt_data),
        .evt_ready     (evt_ready),
        .ahb_hclk      (hclk),
        .ahb_hresetn   (hresetn),
        .ahb_hsel      (hsel),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_haddr     (haddr),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .ahb_hrdata    (hrdata),
        .jtag_tck      (jtag_tck),
        .jtag_tms      (jtag_tms),
        .jtag_tdi      (jtag_tdi),
        .jtag_trst_n   (jtag_trst_n),
        .jtag_tdo      (jtag_tdo),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (68'd0),
        .scan_out      (scan_out)
    );

    // CHECKING
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // RING ORDER
    // The ring must run top, P3, P2, P1, P0, P4, P5, P6, P7 and back to the top.
    wire [56:0] ring_from_top = {dut.u_ring_master.ring_out_valid, dut.u_ring_master.ring_out_write, dut.u_ring_master.ring_out_done, dut.u_ring_master.ring_out_error,
                                 dut.u_ring_master.ring_out_part, dut.u_ring_master.ring_out_addr, dut.u_ring_master.ring_out_be, dut.u_ring_master.ring_out_data};

    `define RING_OUT(part) {part.ring_out_valid, part.ring_out_write, part.ring_out_done, part.ring_out_error, part.ring_out_part, part.ring_out_addr, part.ring_out_be, part.ring_out_data}
    `define RING_IN(part) {part.ring_in_valid, part.ring_in_write, part.ring_in_done, part.ring_in_error, part.ring_in_part, part.ring_in_addr, part.ring_in_be, part.ring_in_data}

    int ring_words = 0;

    always @(negedge core_clk) begin
        if (core_rst_n) begin
            check(`RING_IN(dut.u_part3) === ring_from_top, "P3 is not fed by the top");
            check(`RING_IN(dut.u_part2) === `RING_OUT(dut.u_part3), "P2 is not fed by P3");
            check(`RING_IN(dut.u_part1) === `RING_OUT(dut.u_part2), "P1 is not fed by P2");
            check(`RING_IN(dut.u_part0) === `RING_OUT(dut.u_part1), "P0 is not fed by P1");
            check(`RING_IN(dut.u_part4) === `RING_OUT(dut.u_part0), "P4 is not fed by P0");
            check(`RING_IN(dut.u_part5) === `RING_OUT(dut.u_part4), "P5 is not fed by P4");
            check(`RING_IN(dut.u_part6) === `RING_OUT(dut.u_part5), "P6 is not fed by P5");
            check(`RING_IN(dut.u_part7) === `RING_OUT(dut.u_part6), "P7 is not fed by P6");
            check({dut.u_ring_master.ring_in_valid, dut.u_ring_master.ring_in_done, dut.u_ring_master.ring_in_error, dut.u_ring_master.ring_in_data}
                  === {dut.u_part7.ring_out_valid, dut.u_part7.ring_out_done, dut.u_part7.ring_out_error, dut.u_part7.ring_out_data}, "the top is not fed by P7");
            if (ring_from_top[56])
                ring_words++;
        end
    end

    // MASTERS
    `include "ahb_master.svh"
    `include "jtag_master.svh"

    task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected, input string label);
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        transfer(1'b0, addr, 3'd2, 32'd0, rdata, error, aborted);
        check(!error && !aborted, $sformatf("%s: read of %h refused", label, addr));
        check(rdata === expected, $sformatf("%s: read of %h gave %h, expected %h", label, addr, rdata, expected));
    endtask

    task automatic expect_write(input logic [19:0] addr, input logic [31:0] wdata, input string label);
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        transfer(1'b1, addr, 3'd2, wdata, rdata, error, aborted);
        check(!error && !aborted, $sformatf("%s: write of %h refused", label, addr));
    endtask

    function automatic logic [19:0] part_address(int part, int word);
        return {1'b0, 3'(part), 14'(word), 2'b00};
    endfunction

    // TESTS
    task automatic test_registers();
        $display("registers through the ring");
        expect_read(20'h80000, 32'h0A700100, "TOP_ID");
        expect_read(20'h80008, 32'h00000000, "TOP_STATUS");
        for (int p = 0; p < 8; p++)
            expect_read(part_address(p, 0), {16'h0A70, 13'd0, 3'(p)}, $sformatf("partition %0d ID", p));
        expect_read(part_address(2, 2), 32'd950, "FRAME_LEN after reset");
        expect_write(part_address(2, 2), 32'h000003AB, "FRAME_LEN");
        expect_read(part_address(2, 2), 32'h000003AB, "FRAME_LEN read back");
        expect_read(part_address(6, 2), 32'd950, "FRAME_LEN of another partition");
        check(ring_words >= 12, $sformatf("only %0d ring words seen", ring_words));
        check(dut.u_part0.part_id == 3'd0, "u_part0 has another number");
        check(dut.u_part1.part_id == 3'd1, "u_part1 has another number");
        check(dut.u_part2.part_id == 3'd2, "u_part2 has another number");
        check(dut.u_part3.part_id == 3'd3, "u_part3 has another number");
        check(dut.u_part4.part_id == 3'd4, "u_part4 has another number");
        check(dut.u_part5.part_id == 3'd5, "u_part5 has another number");
        check(dut.u_part6.part_id == 3'd6, "u_part6 has another number");
        check(dut.u_part7.part_id == 3'd7, "u_part7 has another number");
    endtask

    task automatic test_core_reset();
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        $display("core reset");
        core_rst_n = 1'b0;
        repeat (3) tick();
        check(!evt_valid, "evt_valid high in core reset");
        transfer(1'b0, part_address(5, 0), 3'd2, 32'd0, rdata, error, aborted);
        check(error, "partition read in core reset not refused");
        expect_read(20'h80008, 32'h00000001, "TOP_STATUS in core reset");
        repeat (3) tick();
        core_rst_n = 1'b1;
        expect_read(part_address(5, 0), {16'h0A70, 13'd0, 3'd5}, "read in the first cycle after core reset");
        check(evt_valid === 1'b0 || evt_valid === 1'b1, "evt_valid unknown after core reset");
    endtask

    task automatic test_idcode();
        logic [127:0] captured;
        $display("IDCODE through the top pins");
        shift_dr(32, 128'd0, 0, captured);
        check(captured[31:0] == 32'h10A70001, $sformatf("IDCODE %h", captured[31:0]));
    endtask

    // BIST with nothing provisioned: every partition must finish and pass.
    task automatic test_bist();
        logic [127:0] result;
        bit           previous;
        bit           finished;
        $display("memory BIST through the TAP");
        read_result(result);
        check(result == 128'd0, $sformatf("result before start %h", result));
        set_request(1'b1, previous);
        repeat (10) @(posedge core_clk);
        check(dut.bist_en, "bist_en low after MBIST_START");
        finished = 1'b0;
        for (int poll = 0; poll < 100 && !finished; poll++) begin
            #(20us);
            read_result(result);
            finished = 1'b1;
            for (int p = 0; p < 8; p++)
                if (!result[16*p+15])
                    finished = 1'b0;
        end
        check(finished, $sformatf("BIST not done everywhere, result %h", result));
        for (int p = 0; p < 8; p++)
            check(result[16*p+:15] == 15'd0, $sformatf("partition %0d reports failing macros %h", p, result[16*p+:15]));

        $display("TRST with TCK stopped");
        #(3 * TCK_HALF_PS);
        jtag_trst_n = 1'b0;
        #5000;
        check(!dut.bist_en, "bist_en high after TRST with TCK stopped");
        jtag_trst_n = 1'b1;
        repeat (20) @(posedge core_clk);
        check(!dut.bist_en, "bist_en rose again after TRST");
        move(1'b0);
        expect_read(part_address(4, 0), {16'h0A70, 13'd0, 3'd4}, "register access after BIST");
    endtask

    // SEQUENCE
    // The asynchronous resets fall after time zero, so that edge-triggered flop
    // models see them in a simulator that starts from 0 and not from X.
    initial begin
        #1000;
        jtag_trst_n = 1'b0;
        core_rst_n  = 1'b0;
        #4000;
        check(jtag_tdo === 1'b0, "TDO unknown with TCK parked in TRST");
        check(evt_valid === 1'b0, "evt_valid not low in core reset");
        check(scan_out[67:64] === 4'd0, "top scan outputs not tied low");
        repeat (4) @(posedge hclk);
        #300;
        jtag_trst_n = 1'b1;
        core_rst_n  = 1'b1;
        hresetn     = 1'b1;
        repeat (10) tick();
        move(1'b0);

        test_registers();
        test_core_reset();
        test_idcode();
        test_bist();

        if (errors != 0)
            $fatal(1, "tb_top FAIL with %0d errors", errors);
        $display("tb_top PASS");
        $finish;
    end

endmodule
