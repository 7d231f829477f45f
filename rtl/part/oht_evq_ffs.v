// Index of the lowest set bit of an 88-bit vector, searched in groups of eight.
module oht_evq_ffs (
    input  wire [87:0] bits,
    output wire [6:0]  index
);

    integer group;
    integer position;

    reg [10:0] group_any;
    reg [3:0]  group_first;
    reg [7:0]  group_bits;
    reg [2:0]  bit_first;

    always @(*) begin
        for (group = 0; group < 11; group = group + 1)
            group_any[group] = |bits[8*group +: 8];
    end

    always @(*) begin
        group_first = 4'd0;
        for (group = 10; group >= 0; group = group - 1) begin
            if (group_any[group])
                group_first = group[3:0];
        end
    end

    always @(*) begin
        group_bits = 8'd0;
        for (group = 0; group < 11; group = group + 1) begin
            if (group_first == group[3:0])
                group_bits = bits[8*group +: 8];
        end
    end

    always @(*) begin
        bit_first = 3'd0;
        for (position = 7; position >= 0; position = position - 1) begin
            if (group_bits[position])
                bit_first = position[2:0];
        end
    end

    assign index = {group_first, bit_first};

endmodule
