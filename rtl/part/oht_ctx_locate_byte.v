// Finds the stream byte at one fixed row and column of the frame inside a channel word.
module oht_ctx_locate_byte #(
    parameter ROW = 0,
    parameter COL = 0
) (
    input  wire [1:0]   row_in,
    input  wire [11:0]  col_in,
    input  wire [4:0]   next_row,     // first byte of the next row, 16 if none
    input  wire [127:0] stream,
    input  wire [4:0]   count,
    output wire         found,
    output wire [7:0]   value
);

    localparam [1:0] ROW_BITS = ROW;
    localparam [1:0] PREVIOUS_ROW = ROW_BITS - 2'd1;
    localparam [4:0] COL_BITS = COL;

    wire       in_this_row = (row_in == ROW_BITS) & (col_in <= {7'd0, COL_BITS});
    wire [4:0] this_index = COL_BITS - col_in[4:0];
    wire [5:0] next_index = {1'b0, next_row} + {1'b0, COL_BITS};
    wire       in_next_row = (row_in == PREVIOUS_ROW) & (next_index < {1'b0, count});
    wire [3:0] index = in_this_row ? this_index[3:0] : next_index[3:0];

    assign found = (in_this_row & (this_index < count)) | in_next_row;
    assign value = stream[8 * index +: 8];

endmodule
