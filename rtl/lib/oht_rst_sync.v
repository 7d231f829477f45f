// Reset synchronizer: asynchronous assertion, two-flop release, bypassed in test mode.
module oht_rst_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire stage1;
    wire stage2;

    oht_areg #(.RESET_VALUE(1'b0)) u_stage1 (
        .clk    (clk),
        .arst_n (arst_n),
        .d      (1'b1),
        .q      (stage1)
    );

    oht_areg #(.RESET_VALUE(1'b0)) u_stage2 (
        .clk    (clk),
        .arst_n (arst_n),
        .d      (stage1),
        .q      (stage2)
    );

    assign rst_n = test_mode ? arst_n : stage2;

endmodule
