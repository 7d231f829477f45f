`timescale 1ns/1ps

module tb_scan_part;

    localparam int CHAINS = 8;

    `include "shift_check.svh"

    wire [7:0]  scan_out;
    wire        ring_out_valid;
    wire        ring_out_write;
    wire        ring_out_done;
    wire        ring_out_error;
    wire [2:0]  ring_out_part;
    wire [13:0] ring_out_addr;
    wire [3:0]  ring_out_be;
    wire [31:0] ring_out_data;
    wire        evt_valid;
    wire [31:0] evt_data;
    wire        bist_done;
    wire [14:0] bist_fail;

    // Shift mode: scan_en and test_mode high, reset released, BIST off.
    oht_part dut (
        .core_clk       (shift_clk),
        .core_rst_n     (1'b1),
        .part_id        (3'd0),
        .slot_valid     (1'b0),
        .slot_sof       (1'b0),
        .slot_data      (128'd0),
        .slot_dflag     (16'd0),
        .slot_mfas      (8'd0),
        .slot_omfi      (8'd0),
        .slot_psi       (8'd0),
        .ring_in_valid  (1'b0),
        .ring_in_write  (1'b0),
        .ring_in_done   (1'b0),
        .ring_in_error  (1'b0),
        .ring_in_part   (3'd0),
        .ring_in_addr   (14'd0),
        .ring_in_be     (4'd0),
        .ring_in_data   (32'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_done  (ring_out_done),
        .ring_out_error (ring_out_error),
        .ring_out_part  (ring_out_part),
        .ring_out_addr  (ring_out_addr),
        .ring_out_be    (ring_out_be),
        .ring_out_data  (ring_out_data),
        .evt_valid      (evt_valid),
        .evt_data       (evt_data),
        .evt_ready      (1'b0),
        .bist_en        (1'b0),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (chain_in),
        .scan_out       (scan_out)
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
