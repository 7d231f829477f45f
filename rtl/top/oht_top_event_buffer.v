// Two-entry buffer at the top for one partition's event stream, with a registered ready.
module oht_top_event_buffer (
    input  wire        clk,
    input  wire        rst,

    // PARTITION SIDE
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         in_ready,

    // ARBITER SIDE
    output reg         out_valid,
    output reg  [31:0] out_data,
    input  wire        out_pop
);

    // Ready leaves a flop and is one cycle old at the partition, so a second entry
    // takes the word that arrives in the cycle the first one fills.
    reg        spare_valid;
    reg [31:0] spare_data;
    reg        spare_valid_next;
    wire       push;

    assign push = in_valid & in_ready;

    always @(*) begin
        case ({push, out_pop})
            2'b10:   spare_valid_next = out_valid | spare_valid;
            2'b01:   spare_valid_next = 1'b0;
            default: spare_valid_next = spare_valid;
        endcase
    end

    // FLAGS
    always @(posedge clk) begin
        if (rst) begin
            in_ready    <= 1'b0;
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            in_ready    <= ~spare_valid_next;
            out_valid   <= push | spare_valid | (out_valid & ~out_pop);
            spare_valid <= spare_valid_next;
        end
    end

    // DATA
    always @(posedge clk) begin
        if (out_pop & spare_valid)
            out_data <= spare_data;
        else if (push & (out_pop | ~out_valid))
            out_data <= in_data;
    end

    always @(posedge clk) begin
        if (push & out_valid & (spare_valid | ~out_pop))
            spare_data <= in_data;
    end

endmodule
