// Sixteen-bit saturating event counter that clears on a register read.
module oht_prov_rc (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [2:0]  inc,
    output reg  [15:0] count
);

    wire [16:0] sum;

    assign sum = {1'b0, count} + {14'd0, inc};

    // An increment in the cycle of the read-clear starts the new count, so no event is lost.
    always @(posedge clk) begin
        if (rst)
            count <= 16'd0;
        else if (clear)
            count <= {13'd0, inc};
        else if (inc != 3'd0)
            count <= sum[16] ? 16'hFFFF : sum[15:0];
    end

endmodule
