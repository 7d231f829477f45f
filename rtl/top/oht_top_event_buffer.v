// Three-entry buffer at the top for one partition's event stream, with registered inputs and ready.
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

    // INPUT STAGE
    // The partition's outputs cross up to 0.9 mm of the top before they reach a
    // flop, so they go straight into one: the word is captured whenever the
    // partition offers one, and a flag marks the cycles in which it was taken.
    reg  [31:0] in_word;
    reg         taken;
    wire        transfer;

    assign transfer = in_valid & in_ready;

    always @(posedge clk) begin
        if (in_valid)
            in_word <= in_data;
    end

    always @(posedge clk) begin
        if (rst)
            taken <= 1'b0;
        else
            taken <= transfer;
    end

    // ENTRIES
    // Ready is one cycle old at the partition and the input stage holds a
    // second word, so ready counts the staged word as well as the entries, and
    // three entries keep one word a cycle flowing.
    reg  [31:0] entry0;
    reg  [31:0] entry1;
    reg  [31:0] entry2;
    reg  [1:0]  write_ptr;
    reg  [1:0]  read_ptr;
    reg  [1:0]  count;
    wire [1:0]  count_next;

    assign count_next = count + {1'b0, taken} - {1'b0, out_pop};
    assign out_valid  = count != 2'd0;
    assign out_data   = read_ptr[1] ? entry2 : (read_ptr[0] ? entry1 : entry0);

    always @(posedge clk) begin
        if (taken & (write_ptr == 2'd0))
            entry0 <= in_word;
    end

    always @(posedge clk) begin
        if (taken & (write_ptr == 2'd1))
            entry1 <= in_word;
    end

    always @(posedge clk) begin
        if (taken & (write_ptr == 2'd2))
            entry2 <= in_word;
    end

    // POINTERS
    always @(posedge clk) begin
        if (rst) begin
            in_ready  <= 1'b0;
            write_ptr <= 2'd0;
            read_ptr  <= 2'd0;
            count     <= 2'd0;
        end else begin
            in_ready <= transfer ? (count_next < 2'd2) : (count_next != 2'd3);
            count    <= count_next;
            if (taken)
                write_ptr <= (write_ptr == 2'd2) ? 2'd0 : write_ptr + 2'd1;
            if (out_pop)
                read_ptr <= (read_ptr == 2'd2) ? 2'd0 : read_ptr + 2'd1;
        end
    end

endmodule
