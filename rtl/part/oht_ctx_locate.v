// Overhead byte positions and OPU parity of one channel word, from its start position.
module oht_ctx_locate (
    input  wire [1:0]   row_in,
    input  wire [11:0]  col_in,
    input  wire [127:0] stream,
    input  wire [4:0]   count,
    input  wire [11:0]  row_len,
    output wire [7:0]   opu_before,   // OPU parity of the bytes before a frame start
    output wire [7:0]   opu_after,    // OPU parity from the frame start on
    output wire         frame_cross,
    output wire         mfas_found,
    output wire [5:0]   mfas_value,
    output wire         tti_found,
    output wire [7:0]   tti_value,
    output wire         bip_found,
    output wire [7:0]   bip_value,
    output wire         pm3_found,
    output wire [7:0]   pm3_value
);

    // ROW BOUNDARY
    // Rows are at least 16 bytes, so a word touches at most two rows and the next row
    // starts at stream byte to_row_end when that is below count.
    wire [12:0] to_row_end = {1'b0, row_len} - {1'b0, col_in};
    wire        near_end = (to_row_end[12:4] == 9'd0);
    wire [4:0]  next_row = near_end ? {1'b0, to_row_end[3:0]} : 5'd16;

    // A frame starts inside the word after the end of row 3, or at its first byte.
    wire        start_first = (row_in == 2'd0) & (col_in == 12'd0) & (count != 5'd0);
    wire        start_later = (row_in == 2'd3) & (next_row < count);

    assign frame_cross = start_first | start_later;

    // OPU BYTES
    // Columns 0 to 13 of each row are overhead, so the first 14 - col_in bytes of the
    // row in progress and the first 14 bytes of the next row are left out.
    wire [4:0]  head_end = (col_in < 12'd14) ? (5'd14 - {1'b0, col_in[3:0]}) : 5'd0;
    wire [5:0]  tail_start = {1'b0, next_row} + 6'd14;
    reg  [7:0]  parity_before;
    reg  [7:0]  parity_after;
    integer i;

    always @* begin
        parity_before = 8'd0;
        parity_after = 8'd0;
        for (i = 0; i < 16; i = i + 1) begin
            if ((i < count) & (((i < next_row) & (i >= head_end)) | (i >= tail_start))) begin
                if (start_first | (start_later & (i >= next_row)))
                    parity_after = parity_after ^ stream[8 * i +: 8];
                else
                    parity_before = parity_before ^ stream[8 * i +: 8];
            end
        end
    end

    assign opu_before = parity_before;
    assign opu_after = parity_after;

    // OVERHEAD BYTES
    wire [1:0] mfas_unused;

    oht_ctx_locate_byte #(.ROW(0), .COL(6)) u_mfas (
        .row_in   (row_in),
        .col_in   (col_in),
        .next_row (next_row),
        .stream   (stream),
        .count    (count),
        .found    (mfas_found),
        .value    ({mfas_unused, mfas_value})
    );

    oht_ctx_locate_byte #(.ROW(2), .COL(9)) u_tti (
        .row_in   (row_in),
        .col_in   (col_in),
        .next_row (next_row),
        .stream   (stream),
        .count    (count),
        .found    (tti_found),
        .value    (tti_value)
    );

    oht_ctx_locate_byte #(.ROW(2), .COL(10)) u_bip (
        .row_in   (row_in),
        .col_in   (col_in),
        .next_row (next_row),
        .stream   (stream),
        .count    (count),
        .found    (bip_found),
        .value    (bip_value)
    );

    oht_ctx_locate_byte #(.ROW(2), .COL(11)) u_pm3 (
        .row_in   (row_in),
        .col_in   (col_in),
        .next_row (next_row),
        .stream   (stream),
        .count    (count),
        .found    (pm3_found),
        .value    (pm3_value)
    );

endmodule
