// Behavioural model of the 128x64 two-port register file macro, with the LEF's pins.
module fakeregfile_128x64 (
    input  wire                 wclk,
    input  wire                 wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire                 rclk,
    input  wire                 ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

    // A read of the row written in the same cycle returns the old data, because
    // both ports sample on their own rising edge and the read takes the array first.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

endmodule
