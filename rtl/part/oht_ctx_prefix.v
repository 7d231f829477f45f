// Flags of how many of a channel's last stream bytes open the FAS.
module oht_ctx_prefix (
    input  wire [39:0] tail,          // newest byte in [39:32]
    output wire [4:0]  prefix         // bit L - 1: the last L bytes equal the first L FAS bytes
);

    localparam [47:0] FAS = 48'h28_28_28_F6_F6_F6;

    genvar length;
    generate
        for (length = 1; length <= 5; length = length + 1) begin : g_length
            assign prefix[length - 1] = (tail[40 - 8 * length +: 8 * length] == FAS[0 +: 8 * length]);
        end
    endgenerate

endmodule
