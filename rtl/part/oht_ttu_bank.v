// One trace SRAM with its update queue, port sequencer and channel state.
module oht_ttu_bank #(
    parameter [1:0] BANK = 2'd0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         sweep,
    input  wire [7:0]   sweep_row,

    // TTI UPDATES
    input  wire         tti_valid,
    input  wire [6:0]   tti_chan,
    input  wire [5:0]   tti_idx,
    input  wire [7:0]   tti_byte,

    // CHANNEL CLEAR
    input  wire         clear_req,
    input  wire [6:0]   clear_chan,

    // RING ACCESS
    input  wire         ring_req,
    input  wire         ring_write,
    input  wire [4:0]   ring_slot,
    input  wire [7:0]   ring_addr,
    input  wire         ring_expected,  // TTI_EXP word
    input  wire         ring_high,      // TTI_ACC word 8 to 15
    input  wire         ring_half,
    input  wire [3:0]   ring_be,
    input  wire [31:0]  ring_wdata,
    output wire         ring_issue,
    output wire         ring_complete,
    output wire [31:0]  ring_rdata,

    // TIM EVENT
    output wire         evt_offer,
    output wire [4:0]   evt_slot,
    output wire         evt_dtim,
    input  wire         evt_take,

    output wire         busy,

    // BIST PORT
    input  wire         bist_sel,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata,
    output wire [127:0] bist_rdata
);

    // STAGED UPDATE
    reg         s_valid;
    reg  [4:0]  s_slot;
    reg  [5:0]  s_idx;
    reg  [7:0]  s_byte;

    // READ DATA STAGE
    reg         d_valid;
    reg         d_write;
    reg         d_ring;
    reg  [4:0]  d_slot;
    reg  [5:0]  d_idx;
    reg  [7:0]  d_byte;
    reg  [7:0]  d_addr;
    reg         d_expected;
    reg         d_high;
    reg         d_half;

    // STATE UPDATE STAGE
    reg         u_valid;
    reg  [4:0]  u_slot;
    reg         u_first;
    reg         u_close;
    reg         u_diff;
    reg         u_tim;

    wire        tti_hit;
    wire        clear_hit;
    wire [4:0]  clear_slot;
    wire        clear_staged;
    wire        clear_data;

    wire        pick_valid;
    wire [4:0]  pick_slot;
    wire [5:0]  pick_idx;
    wire [7:0]  pick_byte;
    wire [3:0]  s_row;
    wire [7:0]  s_addr;
    wire        take;
    wire        s_close;
    wire        d_close;
    wire        block_close;
    wire        queue_busy;

    wire [19:0] pointer;
    wire [19:0] fresh;

    wire        write_cycle;
    wire        issue_queue;
    wire        issue_ring;
    wire        issue;
    wire        mem_ce;
    wire        mem_we;
    wire [7:0]  mem_addr;
    reg  [127:0] mem_wdata;
    wire [127:0] mem_rdata;

    wire        update_data;
    wire        chan_pointer;
    wire        chan_fresh;
    wire [3:0]  cand_lane;
    wire [3:0]  compare_lane;
    wire [3:0]  expected_lane;
    wire        low_rows;
    wire [7:0]  old_byte;
    wire [7:0]  expected_byte;
    wire        byte_diff;
    wire        byte_tim;
    reg  [31:0] read_word;

    integer lane;
    integer k;

    // INPUT DECODE
    assign tti_hit      = tti_valid & (tti_chan[1:0] == BANK);
    assign clear_hit    = clear_req & (clear_chan[1:0] == BANK);
    assign clear_slot   = clear_chan[6:2];
    assign clear_staged = clear_hit & (clear_slot == s_slot);
    assign clear_data   = clear_hit & (clear_slot == d_slot);

    // UPDATE QUEUE
    // An index 63 update starts only when no other is in flight. Its event is
    // then raised at least four cycles after the last one, which the TIM
    // event arbiter has taken by then or takes in that cycle.
    assign take        = ~s_valid | issue_queue;
    assign update_data = d_valid & ~d_ring;
    assign s_close     = s_valid & (&s_idx);
    assign d_close     = update_data & (&d_idx);
    assign block_close = s_close | d_close | (u_valid & u_close);

    oht_ttu_queue u_queue (
        .clk         (clk),
        .rst         (rst),
        .write_valid (tti_hit),
        .write_slot  (tti_chan[6:2]),
        .write_idx   (tti_idx),
        .write_byte  (tti_byte),
        .clear_valid (clear_hit),
        .clear_slot  (clear_slot),
        .block_close (block_close),
        .take        (take),
        .pick_valid  (pick_valid),
        .pick_slot   (pick_slot),
        .pick_idx    (pick_idx),
        .pick_byte   (pick_byte),
        .busy        (queue_busy)
    );

    // STAGED UPDATE
    always @(posedge clk) begin
        if (rst)
            s_valid <= 1'b0;
        else if (take)
            s_valid <= pick_valid;
        else if (clear_staged)
            s_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (take & pick_valid) begin
            s_slot    <= pick_slot;
            s_idx     <= pick_idx;
            s_byte    <= pick_byte;
        end
    end

    assign s_row  = s_idx[5] ? {2'b10, s_idx[4:3]} : {1'b0, s_idx[4:2]};
    assign s_addr = {s_slot, 3'b000} + {1'b0, s_slot, 2'b00} + {4'd0, s_row};

    // PORT SEQUENCER
    // Every update and every expected TTI write is a read followed by a write
    // of the same row in the next cycle, so nothing else reaches the row in
    // between. Ring accesses take only cycles with no update staged or ready,
    // so that they never delay an update. After reset the sweep writes every
    // row with zeros before any access starts.
    assign write_cycle = d_valid & d_write;
    assign issue_queue = ~sweep & ~write_cycle & s_valid;
    assign issue_ring  = ~sweep & ~write_cycle & ~s_valid & ~pick_valid & ring_req;
    assign issue       = issue_queue | issue_ring;
    assign ring_issue  = issue_ring;

    assign mem_ce   = sweep | issue | write_cycle;
    assign mem_we   = sweep | write_cycle;
    assign mem_addr = sweep ? sweep_row : (write_cycle ? d_addr : (s_valid ? s_addr : ring_addr));

    always @(posedge clk) begin
        if (rst)
            d_valid <= 1'b0;
        else
            d_valid <= issue & ~(issue_queue & clear_staged);
    end

    always @(posedge clk) begin
        if (issue) begin
            d_write    <= issue_queue | ring_write;
            d_ring     <= issue_ring;
            d_slot     <= issue_queue ? s_slot : ring_slot;
            d_idx      <= s_idx;
            d_byte     <= s_byte;
            d_addr     <= mem_addr;
            d_expected <= ring_expected;
            d_high     <= ring_high;
            d_half     <= ring_half;
        end
    end

    // BYTE LANES
    // The channel's pointer and fresh bit are read here and not at the pick,
    // so an update right behind its channel's index 63 update sees the swap.
    assign chan_pointer  = pointer[d_slot];
    assign chan_fresh    = fresh[d_slot];
    assign cand_lane     = d_idx[5] ? {d_idx[2:0], ~chan_pointer} : {d_idx[1:0], 1'b0, ~chan_pointer};
    assign compare_lane  = {cand_lane[3:1], cand_lane[0] ^ chan_fresh};
    assign expected_lane = {d_idx[1:0], 2'b10};
    assign low_rows      = d_ring | ~d_idx[5];

    // WRITE MERGE
    // The fourth byte of each index in rows 0 to 7 is written as 0.
    always @(*) begin
        for (lane = 0; lane < 16; lane = lane + 1) begin
            if (sweep)
                mem_wdata[8*lane +: 8] = 8'h00;
            else if (d_ring & (lane % 4 == 2) & ring_be[lane / 4])
                mem_wdata[8*lane +: 8] = ring_wdata[8*(lane / 4) +: 8];
            else if (~d_ring & (cand_lane == lane[3:0]))
                mem_wdata[8*lane +: 8] = d_byte;
            else if (low_rows & (lane % 4 == 3))
                mem_wdata[8*lane +: 8] = 8'h00;
            else
                mem_wdata[8*lane +: 8] = mem_rdata[8*lane +: 8];
        end
    end

    // BYTE COMPARE
    assign old_byte      = mem_rdata[8*compare_lane +: 8];
    assign expected_byte = mem_rdata[8*expected_lane +: 8];
    assign byte_diff     = old_byte != d_byte;
    assign byte_tim      = ~d_idx[5] & (expected_byte != d_byte);

    always @(posedge clk) begin
        if (rst)
            u_valid <= 1'b0;
        else
            u_valid <= update_data & ~clear_data;
    end

    always @(posedge clk) begin
        if (update_data) begin
            u_slot  <= d_slot;
            u_first <= d_idx == 6'd0;
            u_close <= &d_idx;
            u_diff  <= byte_diff;
            u_tim   <= byte_tim;
        end
    end

    // RING READ DATA
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (d_expected)
                read_word[8*k +: 8] = mem_rdata[8*(4*k + 2) +: 8];
            else if (d_high)
                read_word[8*k +: 8] = mem_rdata[8*(8*d_half + 2*k + chan_pointer) +: 8];
            else
                read_word[8*k +: 8] = mem_rdata[8*(4*k + chan_pointer) +: 8];
        end
    end

    assign ring_complete = d_valid & d_ring;
    assign ring_rdata    = {32{ring_complete}} & read_word;

    // CHANNEL STATE
    oht_ttu_state u_state (
        .clk          (clk),
        .rst          (rst),
        .clear_valid  (clear_hit),
        .clear_slot   (clear_slot),
        .update_valid (u_valid),
        .update_slot  (u_slot),
        .update_first (u_first),
        .update_close (u_close),
        .update_diff  (u_diff),
        .update_tim   (u_tim),
        .pointer      (pointer),
        .fresh        (fresh),
        .evt_offer    (evt_offer),
        .evt_slot     (evt_slot),
        .evt_dtim     (evt_dtim),
        .evt_take     (evt_take)
    );

    assign busy = queue_busy | s_valid | d_valid | u_valid | evt_offer;

    // SRAM
    sram_1p256x128 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .ce         (mem_ce),
        .we         (mem_we),
        .addr       (mem_addr),
        .wdata      (mem_wdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wdata (bist_wdata),
        .rdata      (mem_rdata)
    );

    assign bist_rdata = mem_rdata;

endmodule
