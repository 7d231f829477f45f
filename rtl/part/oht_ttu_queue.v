// In-order queue of the TTI byte updates of one trace SRAM.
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
    input  wire        block_close,     // no index 63 update may start
    input  wire        take,
    output wire        pick_valid,
    output wire [4:0]  pick_slot,
    output wire [5:0]  pick_idx,
    output wire [7:0]  pick_byte,

    output wire        busy
);

    // Never more than 20 bytes are queued, whatever the bytes, because an
    // update takes at most four cycles and the SRAM's channels bring at most
    // one byte per four channel words beyond one each.
    localparam DEPTH = 20;

    reg  [DEPTH-1:0]   entry_valid;
    reg  [5*DEPTH-1:0] entry_slot;
    reg  [6*DEPTH-1:0] entry_idx;
    reg  [8*DEPTH-1:0] entry_byte;
    reg  [4:0]         head;
    reg  [4:0]         tail;
    reg                head_lap;
    reg                tail_lap;

    wire               write;
    wire               empty;
    wire               head_live;
    wire               head_clear;
    wire               skip;
    wire               pop;
    wire [DEPTH-1:0]   clear_hit;

    // HEAD
    // A byte of a channel cleared in the cycle it arrives is dropped, as are
    // the channel's queued bytes, which the head then skips.
    assign write      = write_valid & ~(clear_valid & (clear_slot == write_slot));
    assign empty      = (head == tail) & (head_lap == tail_lap);
    assign head_live  = entry_valid[head];
    assign pick_slot  = entry_slot[5*head +: 5];
    assign pick_idx   = entry_idx[6*head +: 6];
    assign pick_byte  = entry_byte[8*head +: 8];
    assign head_clear = clear_valid & (clear_slot == pick_slot);
    assign pick_valid = head_live & ~head_clear & ~(block_close & (&pick_idx));
    assign skip       = ~empty & ~head_live;
    assign pop        = (take & pick_valid) | skip;
    assign busy       = ~empty;

    // POINTERS
    always @(posedge clk) begin
        if (rst) begin
            head     <= 5'd0;
            head_lap <= 1'b0;
        end else if (pop) begin
            head     <= (head == DEPTH - 1) ? 5'd0 : head + 5'd1;
            head_lap <= head_lap ^ (head == DEPTH - 1);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tail     <= 5'd0;
            tail_lap <= 1'b0;
        end else if (write) begin
            tail     <= (tail == DEPTH - 1) ? 5'd0 : tail + 5'd1;
            tail_lap <= tail_lap ^ (tail == DEPTH - 1);
        end
    end

    // ENTRIES
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            assign clear_hit[entry] = clear_valid & (entry_slot[5*entry +: 5] == clear_slot);

            always @(posedge clk) begin
                if (rst)
                    entry_valid[entry] <= 1'b0;
                else if (write & (tail == entry))
                    entry_valid[entry] <= 1'b1;
                else if (clear_hit[entry] | (pop & (head == entry)))
                    entry_valid[entry] <= 1'b0;
            end

            always @(posedge clk) begin
                if (write & (tail == entry)) begin
                    entry_slot[5*entry +: 5] <= write_slot;
                    entry_idx[6*entry +: 6]  <= write_idx;
                    entry_byte[8*entry +: 8] <= write_byte;
                end
            end
        end
    endgenerate

endmodule
