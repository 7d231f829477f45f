// Core side of the AHB crossing: request synchronizer and the busy and acknowledge levels.
module oht_ahb_cdc (
    input  wire clk,
    input  wire rst,
    input  wire req,            // ahb_hclk domain
    output wire start,
    input  wire done,
    output reg  busy,
    output reg  ack
);

    wire req_sync;

    oht_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req),
        .q   (req_sync)
    );

    // The ring master takes the AHB payload on start. It is qualified by the
    // synchronized request and stays still until the AHB side sees busy fall.
    assign start = req_sync & ~busy;

    // HANDSHAKE
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            ack  <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (busy & ~ack & done) begin
            ack <= 1'b1;
        end else if (ack & ~req_sync) begin
            busy <= 1'b0;
            ack  <= 1'b0;
        end
    end

endmodule
