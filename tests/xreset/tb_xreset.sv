`timescale 1ns/1ps

module tb_xreset;

    localparam real CORE_HALF_NS = 0.5555;
    localparam real AHB_HALF_NS  = 1.0;
    localparam int  CORE_RESET_CYCLES = 40;
    localparam int  AHB_RESET_CYCLES  = 20;
    localparam int  SETTLE_CYCLES     = 16;     // core edges before the reset must have acted
    localparam int  RUN_CYCLES        = 600;    // core cycles checked after the release

    // CLOCKS
    // TCK stays parked low for the whole run, so only TRST* can reset the TAP.
    reg core_clk = 1'b0;
    reg ahb_hclk = 1'b0;
    reg jtag_tck = 1'b0;

    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(AHB_HALF_NS) ahb_hclk = ~ahb_hclk;

    // INPUTS
    // Every input starts unknown. Control inputs are driven once the resets
    // start, and the data inputs stay unknown to the end.
    reg         core_rst_n;
    reg         ahb_hresetn;
    reg         jtag_trst_n;
    reg [7:0]   slot_valid;
    reg [7:0]   slot_sof;
    reg [127:0] unknown_data;
    reg [15:0]  unknown_flags;
    reg [7:0]   unknown_byte;
    reg         evt_ready;
    reg         ahb_hsel;
    reg [1:0]   ahb_htrans;
    reg         ahb_hwrite;
    reg [2:0]   unknown_size;
    reg [19:0]  unknown_addr;
    reg [31:0]  unknown_wdata;
    reg         ahb_hready;
    reg         jtag_tms;
    reg         jtag_tdi;
    reg         scan_en;
    reg         test_mode;
    reg [67:0]  unknown_scan;

    // OUTPUTS
    wire        evt_valid;
    wire [31:0] evt_data;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire        jtag_tdo;
    wire [67:0] scan_out;

    oht_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .slot0_valid   (slot_valid[0]),
        .slot0_sof     (slot_sof[0]),
        .slot0_data    (unknown_data),
        .slot0_dflag   (unknown_flags),
        .slot0_mfas    (unknown_byte),
        .slot0_omfi    (unknown_byte),
        .slot0_psi     (unknown_byte),
        .slot1_valid   (slot_valid[1]),
        .slot1_sof     (slot_sof[1]),
        .slot1_data    (unknown_data),
        .slot1_dflag   (unknown_flags),
        .slot1_mfas    (unknown_byte),
        .slot1_omfi    (unknown_byte),
        .slot1_psi     (unknown_byte),
        .slot2_valid   (slot_valid[2]),
        .slot2_sof     (slot_sof[2]),
        .slot2_data    (unknown_data),
        .slot2_dflag   (unknown_flags),
        .slot2_mfas    (unknown_byte),
        .slot2_omfi    (unknown_byte),
        .slot2_psi     (unknown_byte),
        .slot3_valid   (slot_valid[3]),
        .slot3_sof     (slot_sof[3]),
        .slot3_data    (unknown_data),
        .slot3_dflag   (unknown_flags),
        .slot3_mfas    (unknown_byte),
        .slot3_omfi    (unknown_byte),
        .slot3_psi     (unknown_byte),
        .slot4_valid   (slot_valid[4]),
        .slot4_sof     (slot_sof[4]),
        .slot4_data    (unknown_data),
        .slot4_dflag   (unknown_flags),
        .slot4_mfas    (unknown_byte),
        .slot4_omfi    (unknown_byte),
        .slot4_psi     (unknown_byte),
        .slot5_valid   (slot_valid[5]),
        .slot5_sof     (slot_sof[5]),
        .slot5_data    (unknown_data),
        .slot5_dflag   (unknown_flags),
        .slot5_mfas    (unknown_byte),
        .slot5_omfi    (unknown_byte),
        .slot5_psi     (unknown_byte),
        .slot6_valid   (slot_valid[6]),
        .slot6_sof     (slot_sof[6]),
        .slot6_data    (unknown_data),
        .slot6_dflag   (unknown_flags),
        .slot6_mfas    (unknown_byte),
        .slot6_omfi    (unknown_byte),
        .slot6_psi     (unknown_byte),
        .slot7_valid   (slot_valid[7]),
        .slot7_sof     (slot_sof[7]),
        .slot7_data    (unknown_data),
        .slot7_dflag   (unknown_flags),
        .slot7_mfas    (unknown_byte),
        .slot7_omfi    (unknown_byte),
        .slot7_psi     (unknown_byte),
        .evt_valid     (evt_valid),
        .evt_data      (evt_data),
        .evt_ready     (evt_ready),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (unknown_size),
        .ahb_haddr     (unknown_addr),
        .ahb_hwdata    (unknown_wdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .jtag_tck      (jtag_tck),
        .jtag_tms      (jtag_tms),
        .jtag_tdi      (jtag_tdi),
        .jtag_trst_n   (jtag_trst_n),
        .jtag_tdo      (jtag_tdo),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (unknown_scan),
        .scan_out      (scan_out)
    );

    // PARTITION OUTPUTS
    wire [7:0] part_evt_valid = {
        dut.u_part7.evt_valid, dut.u_part6.evt_valid, dut.u_part5.evt_valid, dut.u_part4.evt_valid,
        dut.u_part3.evt_valid, dut.u_part2.evt_valid, dut.u_part1.evt_valid, dut.u_part0.evt_valid};
    wire [7:0] part_ring_valid = {
        dut.u_part7.ring_out_valid, dut.u_part6.ring_out_valid, dut.u_part5.ring_out_valid,
        dut.u_part4.ring_out_valid, dut.u_part3.ring_out_valid, dut.u_part2.ring_out_valid,
        dut.u_part1.ring_out_valid, dut.u_part0.ring_out_valid};
    wire [7:0] part_bist_done = {
        dut.u_part7.bist_done, dut.u_part6.bist_done, dut.u_part5.bist_done, dut.u_part4.bist_done,
        dut.u_part3.bist_done, dut.u_part2.bist_done, dut.u_part1.bist_done, dut.u_part0.bist_done};

    // CHECKERS
    // Each output is sampled in the middle of its own clock's cycle once its
    // reset has had time to act, and then to the end of the run.
    bit core_watch;
    bit ahb_watch;
    bit tap_watch;
    int failures;
    int core_samples;
    int ahb_samples;
    int tap_samples;

    function automatic void unknown(string name, logic [7:0] value);
        failures++;
        if (failures <= 20)
            $display("%0t ps: %s is %b", $time, name, value);
    endfunction

    always @(negedge core_clk) begin
        if (core_watch) begin
            core_samples++;
            if ($isunknown(evt_valid))
                unknown("evt_valid", {7'd0, evt_valid});
            if ($isunknown(part_evt_valid))
                unknown("partition evt_valid", part_evt_valid);
            if ($isunknown(part_ring_valid))
                unknown("partition ring_out_valid", part_ring_valid);
            if ($isunknown(part_bist_done))
                unknown("partition bist_done", part_bist_done);
        end
    end

    always @(negedge ahb_hclk) begin
        if (ahb_watch) begin
            ahb_samples++;
            if ($isunknown(ahb_hreadyout))
                unknown("ahb_hreadyout", {7'd0, ahb_hreadyout});
            if ($isunknown(ahb_hresp))
                unknown("ahb_hresp", {7'd0, ahb_hresp});
        end
    end

    always @(negedge core_clk) begin
        if (tap_watch) begin
            tap_samples++;
            if ($isunknown(jtag_tdo))
                unknown("jtag_tdo", {7'd0, jtag_tdo});
        end
    end

    // RESETS
    initial begin
        #3;
        core_rst_n  = 1'b0;
        ahb_hresetn = 1'b0;
        jtag_trst_n = 1'b0;
        slot_valid  = 8'd0;
        slot_sof    = 8'd0;
        evt_ready   = 1'b1;
        ahb_hsel    = 1'b0;
        ahb_htrans  = 2'b00;
        ahb_hwrite  = 1'b0;
        ahb_hready  = 1'b1;
        jtag_tms    = 1'b1;
        jtag_tdi    = 1'b0;
        scan_en     = 1'b0;
        test_mode   = 1'b0;

        #1;
        tap_watch = 1'b1;
        #19;
        jtag_trst_n = 1'b1;
    end

    initial begin
        wait (ahb_hresetn === 1'b0);
        repeat (2) @(posedge ahb_hclk);
        ahb_watch = 1'b1;
        repeat (AHB_RESET_CYCLES) @(posedge ahb_hclk);
        #0.1;
        ahb_hresetn = 1'b1;
    end

    initial begin
        wait (core_rst_n === 1'b0);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_watch = 1'b1;
        repeat (CORE_RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;

        repeat (RUN_CYCLES) @(posedge core_clk);
        $display("samples: core %0d, ahb %0d, tap %0d", core_samples, ahb_samples, tap_samples);
        if (core_samples == 0 || ahb_samples == 0 || tap_samples == 0)
            $error("a checker never sampled");
        else if (failures != 0)
            $error("%0d unknown control outputs after reset", failures);
        else
            $display("XRESET PASS");
        $finish;
    end

endmodule
