// Ring master that sends one register request at a time around the partitions.
module oht_ring_master (
    input  wire        clk,
    input  wire        rst,

    // REQUEST
    input  wire        start,
    input  wire        start_write,
    input  wire [2:0]  start_part,
    input  wire [13:0] start_addr,
    input  wire [3:0]  start_be,
    input  wire [31:0] start_wdata,

    // RESULT
    output reg         done,
    output reg         result_error,
    output reg  [31:0] result_rdata,

    // RING
    output reg         ring_out_valid,
    output reg         ring_out_write,
    output wire        ring_out_done,
    output wire        ring_out_error,
    output reg  [2:0]  ring_out_part,
    output reg  [13:0] ring_out_addr,
    output reg  [3:0]  ring_out_be,
    output reg  [31:0] ring_out_data,
    input  wire        ring_in_valid,
    input  wire        ring_in_done,
    input  wire        ring_in_error,
    input  wire [31:0] ring_in_data
);

    // OUTGOING WORD
    assign ring_out_done  = 1'b0;
    assign ring_out_error = 1'b0;

    always @(posedge clk) begin
        if (rst)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= start;
    end

    always @(posedge clk) begin
        if (start) begin
            ring_out_write <= start_write;
            ring_out_part  <= start_part;
            ring_out_addr  <= start_addr;
            ring_out_be    <= start_be;
            ring_out_data  <= start_wdata;
        end
    end

    // RETURNING WORD
    // Only one request is on the ring, so any returning word is its answer. A word
    // that comes back with done clear was answered by no node.
    always @(posedge clk) begin
        if (rst)
            done <= 1'b0;
        else
            done <= ring_in_valid;
    end

    always @(posedge clk) begin
        if (ring_in_valid) begin
            result_error <= ~ring_in_done | ring_in_error;
            result_rdata <= ring_in_data;
        end
    end

endmodule
