// FAS matches that end inside a word, before the channel's tail bytes are known.
module oht_ctx_fas (
    input  wire [127:0] stream,
    input  wire [4:0]   count,
    output wire [15:5]  body_hit,     // all six FAS bytes end at this stream byte
    output wire [4:0]   head_hit      // bytes 0 to j close the FAS, the tail must open it
);

    localparam [47:0] FAS = 48'h28_28_28_F6_F6_F6;    // first byte in [7:0]

    genvar j;
    generate
        for (j = 5; j < 16; j = j + 1) begin : g_body
            assign body_hit[j] = (stream[8 * (j - 5) +: 48] == FAS) & (j < count);
        end

        for (j = 0; j < 5; j = j + 1) begin : g_head
            assign head_hit[j] = (stream[0 +: 8 * (j + 1)] == FAS[8 * (5 - j) +: 8 * (j + 1)]) & (j < count);
        end
    endgenerate

endmodule
