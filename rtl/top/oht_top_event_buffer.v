// Two-entry buffer at the top for one partition's event stream, with a registered ready.
module oht_top_event_buffer (
    input  wire        clk,
    input  wire        rst,

    // PARTITION SIDE
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         in_ready,

    // ARBITER SIDE
    output wire        out_valid,
    output wire [31:0] out_data,
    input  wire        out_pop
);

    // Ready leaves a flop and is one cycle old at the partition, so a second entry
    // takes the word that arrives in the cycle the first one fills. A pop moves only
    // the read pointer, which keeps the arbiter's grant off the data flops.
    reg  [31:0] entry0;
    reg  [31:0] entry1;
    reg         write_select;
    reg         read_select;
    reg  [1:0]  count;
    wire [1:0]  count_next;
    wire        push;

    assign push       = in_valid & in_ready;
    assign count_next = count + {1'b0, push} - {1'b0, out_pop};
    assign out_valid  = count != 2'd0;
    assign out_data   = read_select ? entry1 : entry0;

    // POINTERS
    always @(posedge clk) begin
        if (rst) begin
            in_ready     <= 1'b0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
            count        <= 2'd0;
        end else begin
            in_ready <= count_next != 2'd2;
            count    <= count_next;
            if (push)
                write_select <= ~write_select;
            if (out_pop)
                read_select <= ~read_select;
        end
    end

    // ENTRIES
    always @(posedge clk) begin
        if (push & ~write_select)
            entry0 <= in_data;
    end

    always @(posedge clk) begin
        if (push & write_select)
            entry1 <= in_data;
    end

endmodule
