// Single flop with an asynchronous active-low reset, built from the kit's set-reset flop.
module oht_areg #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire arst_n,
    input  wire d,
    output wire q
);

    wire q_n;

    generate
        if (RESET_VALUE) begin : g_set
            DFFASRHQNx1_ASAP7_75t_R u_flop (
                .CLK    (clk),
                .D      (d),
                .RESETN (1'b1),
                .SETN   (arst_n),
                .QN     (q_n)
            );
            assign q = ~q_n;
        end else begin : g_clear
            DFFASRHQNx1_ASAP7_75t_R u_flop (
                .CLK    (clk),
                .D      (d),
                .RESETN (arst_n),
                .SETN   (1'b1),
                .QN     (q_n)
            );
            assign q = ~q_n;
        end
    endgenerate

endmodule
