// Reset synchronizer: asynchronous assertion, two-flop release, bypassed in test mode.
module oht_rst_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire stage1;
    wire stage2;
    wire functional_mode;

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

    // TEST BYPASS
    // The bypass is built from kit cells so that synthesis cannot add the
    // consensus term arst_n & stage2, which would let the raw reset reach the
    // core flops with test_mode low.
    INVx1_ASAP7_75t_R u_mode_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (arst_n),
        .B1 (functional_mode),
        .B2 (stage2),
        .Y  (rst_n)
    );

endmodule
