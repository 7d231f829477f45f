// Bench model of oht_sync2 in which a change close to the edge may be taken one cycle late.
`timescale 1ps/1ps

module oht_sync2 #(
    parameter RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

    // A change this close before the edge is treated as metastable and may resolve
    // to the old value. The window is far wider than a real flop's, to stress the
    // margins of the handshakes at the 2.0 ns and 1.111 ns periods.
    localparam longint WINDOW_PS = 800;

    logic   stage1;
    logic   stage2;
    longint changed_at = 0;

    always @(posedge d or negedge d)
        changed_at = $time;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            if (($time - changed_at >= WINDOW_PS) || ($urandom_range(1) == 0))
                stage1 <= d;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
