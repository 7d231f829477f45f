// Read schedule builder and the two schedule copies of the slot demultiplexer.
module oht_sdm_sched (
    input  wire            clk,
    input  wire            rst,

    input  wire [80*7-1:0] map_chan,
    input  wire [79:0]     map_valid,
    input  wire            map_change,

    // BLOCK EVENTS
    input  wire            idle,         // no block in progress and none starting
    input  wire            block_end,

    // READ SIDE
    input  wire [6:0]      lookup_index,
    output wire [6:0]      lookup_slot,
    output wire [6:0]      lookup_chan,
    output wire [3:0]      lookup_size,
    output reg  [6:0]      read_count,

    // WRITE SIDE
    output reg  [79:0]     write_mask,

    output wire            sched_pend
);

    localparam [1:0] IDLE      = 2'd0;
    localparam [1:0] BUILD     = 2'd1;
    localparam [1:0] READY     = 2'd2;
    localparam [1:0] COMMITTED = 2'd3;

    localparam ENTRY = 18;         // {size[3:0], chan[6:0], slot[6:0]}

    reg  [1:0]          state;
    reg                 request;
    reg  [6:0]          channel;        // next channel to search for
    reg  [6:0]          current_chan;
    reg  [79:0]         hits;           // slots of current_chan not yet appended
    reg                 first_append;
    reg  [3:0]          group_size;
    reg  [3:0]          appended;
    reg  [6:0]          fill;

    reg  [80*ENTRY-1:0] stage_entries;
    reg  [79:0]         stage_mask;
    reg  [6:0]          stage_count;
    reg  [80*ENTRY-1:0] read_entries;

    wire [79:0]         found;
    wire                hits_empty;
    wire                start;
    reg  [6:0]          lowest_slot;
    wire [79:0]         lowest_bit;
    reg  [6:0]          hit_count;
    wire [3:0]          size_now;
    wire [ENTRY-1:0]    new_entry;
    reg  [ENTRY-1:0]    lookup_entry;
    wire                last_of_group;

    // SLOT SEARCH
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 80; slot_index = slot_index + 1) begin : g_find
            assign found[slot_index] = map_valid[slot_index] & (map_chan[7*slot_index +: 7] == channel);
        end
    endgenerate

    assign lowest_bit = hits & (~hits + 80'd1);

    always @(*) begin
        lowest_slot = 7'd0;
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            lowest_slot = lowest_slot | ({7{lowest_bit[slot]}} & slot[6:0]);
        end
    end

    always @(*) begin
        hit_count = 7'd0;
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            hit_count = hit_count + {6'd0, hits[slot]};
        end
    end

    // A channel with more than eight slots keeps its lowest eight, the most
    // that the channel reorder stage can hold.
    assign size_now      = ~first_append ? group_size : (hit_count > 7'd8) ? 4'd8 : hit_count[3:0];
    assign new_entry     = {size_now, current_chan, lowest_slot};
    assign last_of_group = (appended + 4'd1 == size_now);
    assign hits_empty    = (hits == 80'd0);
    assign start         = request & (state != COMMITTED);

    // BUILDER
    always @(posedge clk) begin
        if (rst) begin
            state   <= IDLE;
            request <= 1'b1;
        end else begin
            if (start)
                request <= 1'b0;
            if (map_change)
                request <= 1'b1;
            if (start) begin
                state <= BUILD;
            end else begin
                case (state)
                    BUILD: begin
                        if (hits_empty & (channel == 7'd80))
                            state <= READY;
                    end
                    READY: begin
                        if (idle)
                            state <= IDLE;
                        else if (block_end)
                            state <= COMMITTED;
                    end
                    COMMITTED: begin
                        if (idle | block_end)
                            state <= IDLE;
                    end
                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    always @(posedge clk) begin
        if (start) begin
            channel    <= 7'd0;
            hits       <= 80'd0;
            fill       <= 7'd0;
            stage_mask <= 80'd0;
        end else if (state == BUILD) begin
            if (hits_empty) begin
                if (channel != 7'd80) begin
                    hits         <= found;
                    current_chan <= channel;
                    channel      <= channel + 7'd1;
                    first_append <= 1'b1;
                    appended     <= 4'd0;
                end else begin
                    stage_count <= fill;
                end
            end else begin
                stage_mask   <= stage_mask | lowest_bit;
                fill         <= fill + 7'd1;
                first_append <= 1'b0;
                group_size   <= size_now;
                appended     <= appended + 4'd1;
                hits         <= last_of_group ? 80'd0 : hits & ~lowest_bit;
            end
        end
    end

    always @(posedge clk) begin
        for (integer entry = 0; entry < 80; entry = entry + 1) begin
            if ((state == BUILD) & ~start & ~hits_empty & (fill == entry[6:0]))
                stage_entries[ENTRY*entry +: ENTRY] <= new_entry;
        end
    end

    // HANDOVER
    // The write side takes the mask at a block end and the read side takes the
    // schedule at the next one, so every block is read with the schedule that
    // wrote it. With no block in progress both take it at once.
    always @(posedge clk) begin
        if (rst) begin
            write_mask <= 80'd0;
            read_count <= 7'd0;
        end else if (~start) begin
            if ((state == READY) & (idle | block_end))
                write_mask <= stage_mask;
            if (((state == READY) & idle) | ((state == COMMITTED) & (idle | block_end)))
                read_count <= stage_count;
        end
    end

    always @(posedge clk) begin
        if (~start & (((state == READY) & idle) | ((state == COMMITTED) & (idle | block_end))))
            read_entries <= stage_entries;
    end

    // LOOKUP
    always @(*) begin
        lookup_entry = {ENTRY{1'b0}};
        for (integer entry = 0; entry < 80; entry = entry + 1) begin
            lookup_entry = lookup_entry | ({ENTRY{lookup_index == entry[6:0]}} & read_entries[ENTRY*entry +: ENTRY]);
        end
    end

    assign lookup_slot = lookup_entry[6:0];
    assign lookup_chan = lookup_entry[13:7];
    assign lookup_size = lookup_entry[17:14];

    assign sched_pend = request | (state != IDLE);

endmodule
