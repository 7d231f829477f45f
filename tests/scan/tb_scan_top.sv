`timescale 1ns/1ps

module tb_scan_top;

    localparam int CHAINS = 68;

    `include "shift_check.svh"

    wire [67:0] scan_out;
    wire        evt_valid;
    wire [31:0] evt_data;
    wire        ahb_hreadyout;
    wire        ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire        jtag_tdo;

    // Shift mode: every scan clock on one 10 ns clock, resets released, test
    // mode bypassing the reset synchronizer.
    oht_top dut (
        .core_clk      (shift_clk),
        .core_rst_n    (1'b1),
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
        .evt_ready     (1'b0),
        .ahb_hclk      (shift_clk),
        .ahb_hresetn   (1'b1),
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
        .jtag_tck      (shift_clk),
        .jtag_tms      (1'b1),
        .jtag_tdi      (1'b0),
        .jtag_trst_n   (1'b1),
        .jtag_tdo      (jtag_tdo),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (chain_in),
        .scan_out      (scan_out)
    );

    function automatic logic chain_out_value(int index);
        return scan_out[index];
    endfunction

    initial begin
        read_chains();
        shift(longest_chain() + TAIL);
        judge();
        $finish;
    end

endmodule
