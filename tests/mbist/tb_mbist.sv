`timescale 1ns/1ps

module tb_mbist;

    localparam real CORE_HALF_NS = 0.5555;
    localparam real AHB_HALF_NS  = 1.0;
    localparam real TCK_HALF_NS  = 10.0;
    localparam int  POLL_LIMIT   = 10;       // result reads before the run counts as hung

    localparam logic [3:0] IDCODE       = 4'h1;
    localparam logic [3:0] MBIST_START  = 4'h8;
    localparam logic [3:0] MBIST_RESULT = 4'h9;

    // CLOCKS
    reg core_clk = 1'b0;
    reg ahb_hclk = 1'b0;
    reg jtag_tck = 1'b0;

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(AHB_HALF_NS) ahb_hclk = ~ahb_hclk;

    // INPUTS
    reg         core_rst_n  = 1'b0;
    reg         ahb_hresetn = 1'b0;
    reg         jtag_trst_n = 1'b1;
    reg         jtag_tms    = 1'b1;
    reg         jtag_tdi    = 1'b0;
    wire        jtag_tdo;
    wire        evt_valid;
    wire [31:0] evt_data;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire [67:0] scan_out;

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
        .evt_ready     (1'b1),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (1'b0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd0),
        .ahb_haddr     (20'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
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

    // TAP ACCESS
    // TMS and TDI change while TCK is low, and TDO is read just before the rising edge.
    task automatic tck_cycle(input bit tms, input bit tdi, output logic tdo);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF_NS - 1.0);
        tdo = jtag_tdo;
        #1.0;
        jtag_tck = 1'b1;
        #(TCK_HALF_NS);
        jtag_tck = 1'b0;
    endtask

    task automatic tms_path(input int count, input logic [7:0] path);
        logic ignored;
        for (int i = 0; i < count; i++)
            tck_cycle(path[i], 1'b0, ignored);
    endtask

    // From Run-Test/Idle to Run-Test/Idle through Shift-IR.
    task automatic load_instruction(input logic [3:0] code);
        logic ignored;
        tms_path(4, 8'b0011);
        for (int i = 0; i < 4; i++)
            tck_cycle(i == 3, code[i], ignored);
        tms_path(2, 8'b01);
    endtask

    // From Run-Test/Idle to Run-Test/Idle through Shift-DR, first bit first.
    task automatic shift_data(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
        tms_path(3, 8'b001);
        data_out = '0;
        for (int i = 0; i < length; i++)
            tck_cycle(i == length - 1, data_in[i], data_out[i]);
        tms_path(2, 8'b01);
    endtask

    // EXPECTED RESULT
    // +fault_bit=N names the one result bit (16 p + macro) that must fail;
    // without it every macro must pass.
    logic [127:0] expected;
    int           fault_bit;

    initial begin
        expected = '0;
        for (int p = 0; p < 8; p++)
            expected[16 * p + 15] = 1'b1;
        if ($value$plusargs("fault_bit=%d", fault_bit)) begin
            if (fault_bit < 0 || fault_bit > 127 || fault_bit % 16 == 15)
                $fatal(1, "fault_bit %0d is not a fail bit", fault_bit);
            expected[fault_bit] = 1'b1;
        end
    end

    function automatic bit all_done(logic [127:0] value);
        for (int p = 0; p < 8; p++)
            if (value[16 * p + 15] !== 1'b1)
                return 1'b0;
        return 1'b1;
    endfunction

    // RUN
    logic [127:0] result;
    logic [127:0] idcode;
    int           polls;

    // TRST* falls after time zero, so that the asynchronous TAP flops see an edge.
    initial begin
        #1;
        jtag_trst_n = 1'b0;
        #4;
        jtag_trst_n = 1'b1;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        @(posedge ahb_hclk);
        ahb_hresetn = 1'b1;

        tms_path(6, 8'b011111);
        shift_data(32, '0, idcode);
        if (idcode[31:0] !== 32'h10A70001)
            $fatal(1, "IDCODE reads %h, so the TAP is not reached", idcode[31:0]);

        load_instruction(MBIST_RESULT);
        shift_data(128, '0, result);
        if (result !== '0)
            $fatal(1, "MBIST_RESULT reads %h before the run", result);

        load_instruction(MBIST_START);
        shift_data(1, 128'd1, result);
        $display("%0t ps: BIST started", $time);

        // The run takes 2,566 core cycles, about 2.85 us, and each read about 2.8 us.
        load_instruction(MBIST_RESULT);
        polls = 0;
        do begin
            shift_data(128, '0, result);
            polls++;
        end while (!all_done(result) && polls < POLL_LIMIT);

        for (int p = 0; p < 8; p++)
            $display("partition %0d: done %b fail %b", p, result[16 * p + 15], result[16 * p +: 15]);
        if ($isunknown(result))
            $error("MBIST_RESULT holds unknown bits: %h", result);
        else if (result !== expected)
            $error("MBIST_RESULT %h, expected %h", result, expected);
        else
            $display("MBIST PASS");
        $finish;
    end

    initial begin
        #60us;
        $fatal(1, "watchdog: no result after 60 us");
    end

endmodule
