// Prefix OR of 81 bits, built from groups of nine so that its depth stays logarithmic.
module oht_evq_prefix (
    input  wire [80:0] bits,
    output wire [80:0] prefix       // bit i is the OR of bits i down to 0
);

    wire [7:0] group_any;           // the top group's OR is never needed
    wire [8:0] group_below;

    genvar group;
    genvar position;

    generate
        for (group = 0; group < 8; group = group + 1) begin : g_any
            assign group_any[group] = |bits[9*group+8:9*group];
        end

        for (group = 0; group < 9; group = group + 1) begin : g_group
            if (group == 0) begin : g_first
                assign group_below[group] = 1'b0;
            end else begin : g_rest
                assign group_below[group] = |group_any[group-1:0];
            end

            for (position = 0; position < 9; position = position + 1) begin : g_bit
                assign prefix[9*group+position] = group_below[group] | (|bits[9*group+position:9*group]);
            end
        end
    endgenerate

endmodule
