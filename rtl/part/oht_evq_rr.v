// Round-robin pick of the next pending entry after the last pick, as a thermometer mask.
module oht_evq_rr (
    input  wire [80:0] request,
    input  wire [79:0] last_mask,     // entries at or above the last pick, bit 80 unused
    output wire [80:0] next_mask,     // entries at or above the new pick
    output reg  [6:0]  grant
);

    integer index;

    // REQUESTS AFTER THE LAST PICK
    wire [80:0] after;

    assign after = request & {last_mask, 1'b0};

    // PREFIX OR OF BOTH REQUEST SETS
    wire [80:0] after_mask;
    wire [80:0] all_mask;

    oht_evq_prefix u_prefix_after (
        .bits   (after),
        .prefix (after_mask)
    );

    oht_evq_prefix u_prefix_all (
        .bits   (request),
        .prefix (all_mask)
    );

    // With nothing pending after the last pick, the search wraps to the lowest request.
    assign next_mask = after_mask[80] ? after_mask : all_mask;

    // INDEX OF THE PICK
    wire [80:0] pick;

    assign pick = next_mask & ~{next_mask[79:0], 1'b0};

    always @(*) begin
        grant = 7'd0;
        for (index = 0; index < 81; index = index + 1)
            grant = grant | ({7{pick[index]}} & index[6:0]);
    end

endmodule
