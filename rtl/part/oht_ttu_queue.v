// Pending TTI byte updates of the 20 channels of one trace SRAM.
module oht_ttu_queue (
    input  wire        clk,
    input  wire        rst,

    // NEW BYTES
    input  wire        write_valid,
    input  wire [4:0]  write_slot,
    input  wire [5:0]  write_idx,
    input  wire [7:0]  write_byte,

    // CHANNEL CLEAR
    input  wire        clear_valid,
    input  wire [4:0]  clear_slot,

    // PICK
    input  wire [19:0] block,           // channel of an index 63 update in flight
    input  wire        block_close,     // no index 63 update may start
    input  wire        take,
    output wire        pick_valid,
    output reg  [19:0] pick_onehot,
    output reg  [4:0]  pick_slot,
    output reg  [5:0]  pick_idx,
    output reg  [7:0]  pick_byte,

    output wire        busy
);

    reg  [19:0]  pending;
    reg  [119:0] entry_idx;
    reg  [159:0] entry_byte;
    reg  [4:0]   last_slot;

    wire [19:0]  write_hit;
    wire [19:0]  clear_hit;
    wire [19:0]  close_entry;
    wire [19:0]  eligible;
    wire [19:0]  after_last;
    wire [19:0]  upper;
    wire [19:0]  choice;
    wire         pick;

    integer k;

    // SLOT DECODE
    genvar slot;
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : g_decode
            assign write_hit[slot]   = write_valid & (write_slot == slot);
            assign clear_hit[slot]   = clear_valid & (clear_slot == slot);
            assign close_entry[slot] = &entry_idx[6*slot +: 6];
        end
    endgenerate

    // ROUND ROBIN PICK
    assign eligible   = pending & ~block & ~clear_hit & ~(close_entry & {20{block_close}});
    assign after_last = {20{1'b1}} << (last_slot + 5'd1);
    assign upper      = eligible & after_last;
    assign choice     = (|upper) ? upper : eligible;
    assign pick_valid = |eligible;
    assign pick       = take & pick_valid;

    always @(*) begin
        pick_onehot = choice & (~choice + 20'd1);
        pick_slot   = 5'd0;
        pick_idx    = 6'd0;
        pick_byte   = 8'd0;
        for (k = 0; k < 20; k = k + 1) begin
            pick_slot = pick_slot | ({5{pick_onehot[k]}} & k[4:0]);
            pick_idx  = pick_idx | ({6{pick_onehot[k]}} & entry_idx[6*k +: 6]);
            pick_byte = pick_byte | ({8{pick_onehot[k]}} & entry_byte[8*k +: 8]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            last_slot <= 5'd19;
        else if (pick)
            last_slot <= pick_slot;
    end

    // ENTRIES
    // A byte for a slot that is still pending replaces the queued one. A byte
    // arriving in the cycle its slot is picked stays pending behind it.
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : g_entry
            always @(posedge clk) begin
                if (rst)
                    pending[slot] <= 1'b0;
                else if (clear_hit[slot])
                    pending[slot] <= 1'b0;
                else if (write_hit[slot])
                    pending[slot] <= 1'b1;
                else if (pick & pick_onehot[slot])
                    pending[slot] <= 1'b0;
            end

            always @(posedge clk) begin
                if (write_hit[slot]) begin
                    entry_idx[6*slot +: 6]  <= write_idx;
                    entry_byte[8*slot +: 8] <= write_byte;
                end
            end
        end
    endgenerate

    assign busy = |pending;

endmodule
