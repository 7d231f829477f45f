// Channel reorder: turns the slot words of a channel into words of consecutive channel bytes.
module oht_cro (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    // SLOT WORD STREAM
    input  wire          sw_valid,
    input  wire [127:0]  sw_data,
    input  wire [15:0]   sw_dflag,
    input  wire [6:0]    sw_chan,
    input  wire [2:0]    sw_idx,
    input  wire [3:0]    sw_n,
    input  wire          sw_flush,

    // CHANNEL WORD STREAM
    output reg           cw_valid,
    output reg  [6:0]    cw_chan,
    output reg  [127:0]  cw_data,
    output reg  [15:0]   cw_dflag
);

    localparam RING = 16;

    wire           gclk;

    // COLLECT BUFFER
    reg  [4:0]     arrival;       // index of the next slot word, modulo 32
    reg  [4:0]     base;          // index of slot word 0 of the collecting channel
    reg            collecting;
    reg            dropped;       // the collecting channel will not be passed on
    reg  [7*128-1:0] collect_data;
    reg  [7*16-1:0]  collect_flags;

    // OUTPUT RING
    // Entry i mod 16 holds the channel word that leaves in the place of slot word i.
    reg  [RING*128-1:0] ring_data;
    reg  [RING*16-1:0]  ring_flags;
    reg  [RING*7-1:0]   ring_chan;
    reg  [RING-1:0]     ring_valid;
    reg  [RING-1:0]     due;      // due[d]: a slot word arrived d + 1 cycles ago
    reg  [4:0]          outdex;   // index of the slot word whose place leaves next
    reg  [2:0]          backlog;  // places due in earlier cycles that have not left

    wire           first;
    wire           last;
    wire [4:0]     group_base;
    wire           group_dropped;
    wire           transfer;
    wire           due_now;
    wire           pending;
    wire           hold;
    wire           leave;
    wire           bypass;
    wire [3:0]     out_entry;
    wire [4:0]     out_offset;

    wire [8*1024-1:0] transposed;       // channel bytes for each group size
    wire [8*128-1:0]  transposed_flags;
    wire [2:0]        size_select;
    wire [1023:0]     group_data;
    wire [127:0]      group_flags;
    wire [8*128-1:0]  rotated;
    wire [8*16-1:0]   rotated_flags;
    wire [RING-1:0]   ring_write;

    // BRANCH GATES
    // The collect buffer and the ring are written only by an arriving slot
    // word, so they sit behind a gate of their own that stays shut while
    // the ring drains.
    wire           store_clk;

    oht_icg u_branch_gate (
        .clk     (clk),
        .en      (rst | sw_valid | sw_flush | (|due) | (|backlog) | cw_valid),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    oht_icg u_store_gate (
        .clk     (clk),
        .en      (rst | sw_valid),
        .test_en (scan_en),
        .gclk    (store_clk)
    );

    // GROUP TRACKING
    // A slot word that continues a channel after a flush is part of a dropped
    // channel.
    assign first         = (sw_idx == 3'd0);
    assign last          = ({1'b0, sw_idx} + 4'd1 == sw_n);
    assign group_base    = first ? arrival : base;
    assign group_dropped = ~first & (dropped | sw_flush | ~collecting);
    assign transfer      = sw_valid & last & ~group_dropped;

    // PLACE ORDER
    // A place is due 16 cycles after its slot word and leaves at once, unless
    // it is the first place of a channel whose last slot word has not come.
    // Then the place holds, and so does every place behind it, until the
    // channel is complete or flushed. Only that channel's own places can fall
    // due meanwhile, so at most seven wait and the 16 entries still suffice.
    assign due_now    = due[RING-1];
    assign pending    = due_now | (|backlog);
    assign hold       = collecting & ~dropped & (outdex == base) & ~(sw_valid & last);
    assign leave      = pending & ~hold;
    assign out_entry  = outdex[3:0];
    assign out_offset = outdex - group_base;
    assign bypass     = leave & transfer & (out_offset < {1'b0, sw_n});

    always @(posedge gclk) begin
        if (rst) begin
            arrival    <= 5'd0;
            base       <= 5'd0;
            collecting <= 1'b0;
            dropped    <= 1'b0;
        end else begin
            if (sw_flush) begin
                collecting <= 1'b0;
                dropped    <= 1'b1;
            end
            if (sw_valid) begin
                arrival    <= arrival + 5'd1;
                base       <= group_base;
                collecting <= ~last;
                dropped    <= group_dropped;
            end
        end
    end

    always @(posedge store_clk) begin
        for (integer slot = 0; slot < 7; slot = slot + 1) begin
            if (sw_valid & ~last & (sw_idx == slot[2:0])) begin
                collect_data[128*slot +: 128] <= sw_data;
                collect_flags[16*slot +: 16]  <= sw_dflag;
            end
        end
    end

    // TRANSPOSE
    // Byte j of slot word r of an n-slot channel is channel byte j n + r.
    // Slot word n - 1 is taken straight from the input.
    genvar size;
    genvar position;
    generate
        for (size = 1; size <= 8; size = size + 1) begin : g_size
            for (position = 0; position < 128; position = position + 1) begin : g_position
                localparam integer SOURCE = position % size;
                localparam integer BYTE   = position / size;
                if (position >= 16 * size) begin : g_unused
                    assign transposed[1024*(size-1) + 8*position +: 8] = 8'd0;
                    assign transposed_flags[128*(size-1) + position]   = 1'b0;
                end else if (SOURCE == size - 1) begin : g_input
                    assign transposed[1024*(size-1) + 8*position +: 8] = sw_data[8*BYTE +: 8];
                    assign transposed_flags[128*(size-1) + position]   = sw_dflag[BYTE];
                end else begin : g_buffer
                    assign transposed[1024*(size-1) + 8*position +: 8] = collect_data[128*SOURCE + 8*BYTE +: 8];
                    assign transposed_flags[128*(size-1) + position]   = collect_flags[16*SOURCE + BYTE];
                end
            end
        end
    endgenerate

    assign size_select = sw_n[2:0] - 3'd1;
    assign group_data  = transposed[1024*size_select +: 1024];
    assign group_flags = transposed_flags[128*size_select +: 128];

    // ROTATE INTO THE RING
    // Entries e and e + 8 take the same rotated word, and the write enables
    // pick the one that belongs to this channel.
    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_rotate
            wire [2:0] offset;
            assign offset = entry[2:0] - group_base[2:0];
            assign rotated[128*entry +: 128]     = group_data[128*offset +: 128];
            assign rotated_flags[16*entry +: 16] = group_flags[16*offset +: 16];
        end
        for (entry = 0; entry < RING; entry = entry + 1) begin : g_entry
            wire [3:0] offset;
            assign offset            = entry[3:0] - group_base[3:0];
            assign ring_write[entry] = transfer & ({1'b0, offset} < {1'b0, sw_n});
        end
    endgenerate

    always @(posedge store_clk) begin
        for (integer slot = 0; slot < RING; slot = slot + 1) begin
            if (ring_write[slot]) begin
                ring_data[128*slot +: 128] <= rotated[128*(slot % 8) +: 128];
                ring_flags[16*slot +: 16]  <= rotated_flags[16*(slot % 8) +: 16];
                ring_chan[7*slot +: 7]     <= sw_chan;
            end
        end
    end

    // A write marks its entry full, also when the place 16 earlier leaves
    // from it in that cycle, but not when its own place leaves by the bypass.
    always @(posedge gclk) begin
        if (rst) begin
            ring_valid <= {RING{1'b0}};
        end else begin
            for (integer slot = 0; slot < RING; slot = slot + 1) begin
                if (ring_write[slot] & ~(bypass & (out_entry == slot[3:0])))
                    ring_valid[slot] <= 1'b1;
                else if (leave & (out_entry == slot[3:0]))
                    ring_valid[slot] <= 1'b0;
            end
        end
    end

    // OUTPUT
    always @(posedge gclk) begin
        if (rst) begin
            due      <= {RING{1'b0}};
            outdex   <= 5'd0;
            backlog  <= 3'd0;
            cw_valid <= 1'b0;
        end else begin
            due      <= {due[RING-2:0], sw_valid};
            backlog  <= backlog + {2'd0, due_now} - {2'd0, leave};
            cw_valid <= leave & (bypass | ring_valid[out_entry]);
            if (leave)
                outdex <= outdex + 5'd1;
        end
    end

    always @(posedge gclk) begin
        if (bypass) begin
            cw_data  <= rotated[128*out_entry[2:0] +: 128];
            cw_dflag <= rotated_flags[16*out_entry[2:0] +: 16];
            cw_chan  <= sw_chan;
        end else if (leave & ring_valid[out_entry]) begin
            cw_data  <= ring_data[128*out_entry +: 128];
            cw_dflag <= ring_flags[16*out_entry +: 16];
            cw_chan  <= ring_chan[7*out_entry +: 7];
        end
    end

endmodule
