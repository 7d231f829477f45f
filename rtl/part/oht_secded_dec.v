// SEC-DED check and correction of a 64-bit context word read at a known row address.
module oht_secded_dec (
    input  wire [63:0] code,        // check bits in [63:56]
    input  wire [6:0]  addr,
    output wire [55:0] data,
    output wire        corrected,
    output wire        uncorrectable
);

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

    wire [7:0]  expected;
    wire [7:0]  syndrome;
    wire [3:0]  weight;
    wire [55:0] flip;

    // SYNDROME
    oht_secded_enc u_enc (
        .data  (code[55:0]),
        .addr  (addr),
        .check (expected)
    );

    assign syndrome = code[63:56] ^ expected;
    assign weight = {3'd0, syndrome[0]} + {3'd0, syndrome[1]} + {3'd0, syndrome[2]} + {3'd0, syndrome[3]}
                  + {3'd0, syndrome[4]} + {3'd0, syndrome[5]} + {3'd0, syndrome[6]} + {3'd0, syndrome[7]};

    // CORRECTION
    genvar i;
    generate
        for (i = 0; i < 56; i = i + 1) begin : g_flip
            assign flip[i] = (syndrome == COLUMNS[8 * i +: 8]);
        end
    endgenerate

    // Weight three is always a data column and weight one a check bit.
    assign data = code[55:0] ^ flip;
    assign corrected = (weight == 4'd1) | (weight == 4'd3);
    assign uncorrectable = (syndrome != 8'd0) & ~corrected;

endmodule
