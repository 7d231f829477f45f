// SEC-DED check bits of a 56-bit context row, with the row address folded into the code.
module oht_secded_enc (
    input  wire [55:0] data,
    input  wire [6:0]  addr,
    output wire [7:0]  check
);

    // Column of data bit i is the i-th 8-bit value of weight three in increasing order.
    function [447:0] column_table;
        input integer first;
        integer value;
        integer found;
        integer ones;
        integer b;
        begin
            column_table = 448'd0;
            found = 0;
            for (value = first; value < 256; value = value + 1) begin
                ones = 0;
                for (b = 0; b < 8; b = b + 1)
                    ones = ones + ((value >> b) & 1);
                if (ones == 3) begin
                    column_table[8 * found +: 8] = value[7:0];
                    found = found + 1;
                end
            end
        end
    endfunction

    localparam [447:0] COLUMNS = column_table(0);

    function [55:0] data_mask;
        input integer bit_index;
        integer i;
        begin
            data_mask = 56'd0;
            for (i = 0; i < 56; i = i + 1)
                data_mask[i] = COLUMNS[8 * i + bit_index];
        end
    endfunction

    // Address bit a has column 3 << a, so check bit j sees address bits j and j - 1.
    function [6:0] addr_mask;
        input [2:0] bit_index;
        integer a;
        reg [7:0] column;
        begin
            addr_mask = 7'd0;
            for (a = 0; a < 7; a = a + 1) begin
                column = 8'd3 << a;
                addr_mask[a] = column[bit_index];
            end
        end
    endfunction

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_check
            localparam [55:0] DATA_MASK = data_mask(j);
            localparam [6:0]  ADDR_MASK = addr_mask(j);
            assign check[j] = ^(data & DATA_MASK) ^ ^(addr & ADDR_MASK);
        end
    endgenerate

endmodule
