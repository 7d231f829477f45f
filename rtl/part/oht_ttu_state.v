// Trace acceptance state of the 20 channels of one trace SRAM.
module oht_ttu_state (
    input  wire        clk,
    input  wire        rst,

    // CHANNEL CLEAR
    input  wire        clear_valid,
    input  wire [4:0]  clear_slot,

    // BYTE RESULT
    input  wire        update_valid,
    input  wire [4:0]  update_slot,
    input  wire        update_first,    // TTI index 0
    input  wire        update_close,    // TTI index 63
    input  wire        update_diff,
    input  wire        update_tim,

    output reg  [19:0] pointer,         // 0 selects buffer X as accepted
    output reg  [19:0] fresh,

    // TIM EVENT
    output wire        evt_offer,
    output reg  [4:0]  evt_slot,
    output reg         evt_dtim,
    input  wire        evt_take
);

    reg  [19:0] changed;
    reg  [19:0] tim;
    reg  [39:0] count;
    reg  [19:0] dtim;
    reg         evt_valid;

    wire [19:0] clear_hit;
    wire [19:0] update_hit;
    wire        clear_update;
    wire        clear_event;

    wire        cur_changed;
    wire        cur_tim;
    wire [1:0]  cur_count;
    wire        cur_dtim;
    wire        restart;
    wire        changed_acc;
    wire        tim_acc;
    wire        stable;
    wire        swap;
    wire        settle;
    wire [1:0]  next_count;
    wire        next_dtim;
    wire        raise;

    genvar slot;
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : g_decode
            assign clear_hit[slot]  = clear_valid & (clear_slot == slot);
            assign update_hit[slot] = update_valid & (update_slot == slot);
        end
    endgenerate

    assign clear_update = clear_valid & (clear_slot == update_slot);
    assign clear_event  = clear_valid & (clear_slot == evt_slot);

    // MULTIFRAME ACCOUNTING
    // Reset and clear set the count to 3, and the next multiframe close only
    // brings it to 0, so a part-received or stale multiframe never counts
    // towards acceptance.
    assign cur_changed = changed[update_slot];
    assign cur_tim     = tim[update_slot];
    assign cur_count   = count[2*update_slot +: 2];
    assign cur_dtim    = dtim[update_slot];

    assign restart     = &cur_count;
    assign changed_acc = (cur_changed & ~update_first) | update_diff;
    assign tim_acc     = (cur_tim & ~update_first) | update_tim;
    assign stable      = update_close & ~restart & ~changed_acc;
    assign swap        = stable & (cur_count == 2'd1);
    assign settle      = stable & (cur_count != 2'd0);

    assign next_count  = ~update_close ? cur_count :
                         ~stable       ? 2'd0 :
                         settle        ? 2'd2 :
                                         2'd1;
    assign next_dtim   = settle ? tim_acc : cur_dtim;
    assign raise       = update_valid & settle & (tim_acc != cur_dtim) & ~clear_update;

    // CHANNEL STATE
    // The first multiframe after a swap is compared with the new accepted
    // buffer (fresh), which holds the bytes last received at each index.
    generate
        for (slot = 0; slot < 20; slot = slot + 1) begin : g_state
            always @(posedge clk) begin
                if (rst | clear_hit[slot]) begin
                    pointer[slot]        <= 1'b0;
                    fresh[slot]          <= 1'b0;
                    changed[slot]        <= 1'b0;
                    tim[slot]            <= 1'b0;
                    count[2*slot +: 2]   <= 2'd3;
                    dtim[slot]           <= 1'b0;
                end else if (update_hit[slot]) begin
                    pointer[slot]        <= pointer[slot] ^ swap;
                    changed[slot]        <= changed_acc;
                    tim[slot]            <= tim_acc;
                    count[2*slot +: 2]   <= next_count;
                    dtim[slot]           <= next_dtim;
                    if (update_close)
                        fresh[slot]      <= swap;
                end
            end
        end
    endgenerate

    // EVENT REGISTER
    always @(posedge clk) begin
        if (rst)
            evt_valid <= 1'b0;
        else if (raise)
            evt_valid <= 1'b1;
        else if (evt_take | clear_event)
            evt_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (raise) begin
            evt_slot <= update_slot;
            evt_dtim <= next_dtim;
        end
    end

    assign evt_offer = evt_valid & ~clear_event;

endmodule
