// Flag count and compaction of a channel word into its stream bytes, oldest in byte 0.
module oht_ctx_pack (
    input  wire [127:0] data,
    input  wire [15:0]  flag,
    output wire [127:0] stream,
    output reg  [4:0]   count
);

    wire [128*5-1:0] lane_byte;
    wire [16*5-1:0]  lane_valid;
    wire [64*5-1:0]  lane_shift;    // clear flags below the byte
    reg  [63:0]      gaps;
    integer i;

    // SHIFT AMOUNTS
    always @* begin
        gaps[3:0] = 4'd0;
        for (i = 1; i < 16; i = i + 1)
            gaps[4 * i +: 4] = gaps[4 * (i - 1) +: 4] + {3'd0, ~flag[i - 1]};
    end

    assign lane_byte[127:0] = data;
    assign lane_valid[15:0] = flag;
    assign lane_shift[63:0] = gaps;

    // COMPACTION
    // Each flagged byte moves down by its shift amount, one bit of it per step in the
    // order 1, 2, 4, 8. Two bytes never meet in one lane in that order.
    genvar step;
    genvar lane;
    generate
        for (step = 0; step < 4; step = step + 1) begin : g_step
            for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
                wire stay = lane_valid[16 * step + lane] & ~lane_shift[64 * step + 4 * lane + step];
                if (lane + (1 << step) < 16) begin : g_from_above
                    localparam SOURCE = lane + (1 << step);
                    wire arrive = lane_valid[16 * step + SOURCE] & lane_shift[64 * step + 4 * SOURCE + step];
                    assign lane_byte[128 * (step + 1) + 8 * lane +: 8] = arrive ? lane_byte[128 * step + 8 * SOURCE +: 8]
                                                                               : lane_byte[128 * step + 8 * lane +: 8];
                    assign lane_shift[64 * (step + 1) + 4 * lane +: 4] = arrive ? lane_shift[64 * step + 4 * SOURCE +: 4]
                                                                               : lane_shift[64 * step + 4 * lane +: 4];
                    assign lane_valid[16 * (step + 1) + lane] = arrive | stay;
                end else begin : g_top
                    assign lane_byte[128 * (step + 1) + 8 * lane +: 8] = lane_byte[128 * step + 8 * lane +: 8];
                    assign lane_shift[64 * (step + 1) + 4 * lane +: 4] = lane_shift[64 * step + 4 * lane +: 4];
                    assign lane_valid[16 * (step + 1) + lane] = stay;
                end
            end
        end
    endgenerate

    assign stream = lane_byte[128 * 4 +: 128];

    // COUNT
    always @* begin
        count = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            count = count + {4'd0, flag[i]};
    end

endmodule
