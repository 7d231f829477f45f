// Round-robin pick of the next pending channel after the last one picked.
module oht_evq_rr (
    input  wire [80:0] request,
    input  wire [6:0]  last,
    output wire [6:0]  grant
);

    integer index;

    // REQUESTS AFTER THE LAST PICK
    reg [87:0] after;
    reg [87:0] all;

    always @(*) begin
        after = 88'd0;
        all   = 88'd0;
        for (index = 0; index < 81; index = index + 1) begin
            all[index]   = request[index];
            after[index] = request[index] & (index > {25'd0, last});
        end
    end

    // FIRST SET BIT IN GROUPS OF EIGHT
    wire [6:0] first_after;
    wire [6:0] first_all;
    wire       any_after;

    oht_evq_ffs u_ffs_after (
        .bits  (after),
        .index (first_after)
    );

    oht_evq_ffs u_ffs_all (
        .bits  (all),
        .index (first_all)
    );

    assign any_after = |after;

    assign grant = any_after ? first_after : first_all;

endmodule
