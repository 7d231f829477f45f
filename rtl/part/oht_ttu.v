// Trace unit: received, accepted and expected TTI of 80 channels in four SRAMs.
module oht_ttu (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         bist_en,

    // TTI UPDATES
    input  wire         tti_valid,
    input  wire [6:0]   tti_chan,
    input  wire [5:0]   tti_idx,
    input  wire [7:0]   tti_byte,

    // CHANNEL CLEAR
    input  wire         clear_req,
    input  wire [6:0]   clear_chan,

    // RING ACCESS
    input  wire         tr_valid,
    input  wire         tr_write,
    input  wire [6:0]   tr_chan,
    input  wire [4:0]   tr_word,
    input  wire [3:0]   tr_be,
    input  wire [31:0]  tr_wdata,
    output reg          tr_done,
    output reg  [31:0]  tr_rdata,
    output reg          tr_error,

    // TIM EVENTS
    output wire         tevt_valid,
    output wire [6:0]   tevt_chan,
    output wire         tevt_dtim,

    // BIST PORT
    input  wire         bist_sel,
    input  wire         bist_wen,
    input  wire [7:0]   bist_waddr,
    input  wire [127:0] bist_wdata,
    input  wire         bist_ren,
    input  wire [7:0]   bist_raddr,
    output wire [511:0] bist_rdata
);

    wire         gclk;
    wire         activity;
    reg          sweep;
    reg  [7:0]   sweep_row;

    reg          ring_busy;
    reg          ring_pend;
    reg          req_write;
    reg  [6:0]   req_chan;
    reg  [4:0]   req_word;
    reg  [3:0]   req_be;
    reg  [31:0]  req_wdata;
    wire         accept;
    wire         refuse;
    wire [3:0]   ring_row;
    wire [7:0]   ring_addr;
    wire [3:0]   ring_req;

    wire [3:0]   bank_issue;
    wire [3:0]   bank_complete;
    wire [127:0] bank_rdata;
    wire [3:0]   bank_offer;
    wire [19:0]  bank_evt_slot;
    wire [3:0]   bank_evt_dtim;
    reg  [3:0]   bank_take;
    wire [3:0]   bank_busy;

    reg  [1:0]   last_bank;
    reg  [1:0]   grant_bank;
    reg          evt_q_valid;
    reg  [6:0]   evt_q_chan;
    reg          evt_q_dtim;

    wire         mem_bist_ce;
    wire [7:0]   mem_bist_addr;

    integer step;

    // BRANCH CLOCK GATE
    assign activity = sweep | tti_valid | clear_req | tr_valid | ring_busy | evt_q_valid | (|bank_busy);

    oht_icg u_clk_gate (
        .clk     (clk),
        .en      (rst | bist_en | activity),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // RESET SWEEP
    // Rows 0 to 239 are written with zeros after reset, so that expected TTI
    // reads its reset value of 0. Updates and ring accesses wait for it.
    always @(posedge gclk) begin
        if (rst) begin
            sweep     <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweep) begin
            sweep     <= sweep_row != 8'd239;
            sweep_row <= sweep_row + 8'd1;
        end
    end

    // RING REQUEST
    // A request is taken only while no other is open, so tr_valid may be a
    // pulse or a level held until tr_done.
    assign accept = tr_valid & ~ring_busy;
    assign refuse = (tr_word[4:3] == 2'b11) | (tr_chan > 7'd79) | (tr_write & ~tr_word[4]);

    always @(posedge gclk) begin
        if (rst) begin
            ring_busy <= 1'b0;
            ring_pend <= 1'b0;
        end else begin
            if (accept)
                ring_busy <= 1'b1;
            else if (tr_done)
                ring_busy <= 1'b0;

            if (accept)
                ring_pend <= ~refuse;
            else if (|bank_issue)
                ring_pend <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (accept) begin
            req_write <= tr_write;
            req_chan  <= tr_chan;
            req_word  <= tr_word;
            req_be    <= tr_be;
            req_wdata <= tr_wdata;
        end
    end

    // RING ROW
    assign ring_row  = (req_word[4:3] == 2'b01) ? {2'b10, req_word[2:1]} : {1'b0, req_word[2:0]};
    assign ring_addr = {req_chan[6:2], 3'b000} + {1'b0, req_chan[6:2], 2'b00} + {4'd0, ring_row};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_ring_req
            assign ring_req[bank] = ring_pend & (req_chan[1:0] == bank);
        end
    endgenerate

    // RING RESPONSE
    always @(posedge gclk) begin
        if (rst) begin
            tr_done  <= 1'b0;
            tr_error <= 1'b0;
            tr_rdata <= 32'd0;
        end else begin
            tr_done  <= (accept & refuse) | (|bank_complete);
            tr_error <= accept & refuse;
            tr_rdata <= bank_rdata[31:0] | bank_rdata[63:32] | bank_rdata[95:64] | bank_rdata[127:96];
        end
    end

    // BIST PORT
    assign mem_bist_ce   = bist_wen | bist_ren;
    assign mem_bist_addr = bist_wen ? bist_waddr : bist_raddr;

    // TRACE SRAMS
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            oht_ttu_bank #(
                .BANK (bank)
            ) u_bank (
                .clk           (gclk),
                .rst           (rst),
                .scan_en       (scan_en),
                .test_mode     (test_mode),
                .sweep         (sweep),
                .sweep_row     (sweep_row),
                .tti_valid     (tti_valid),
                .tti_chan      (tti_chan),
                .tti_idx       (tti_idx),
                .tti_byte      (tti_byte),
                .clear_req     (clear_req),
                .clear_chan    (clear_chan),
                .ring_req      (ring_req[bank]),
                .ring_write    (req_write),
                .ring_slot     (req_chan[6:2]),
                .ring_addr     (ring_addr),
                .ring_expected (req_word[4]),
                .ring_high     (req_word[4:3] == 2'b01),
                .ring_half     (req_word[0]),
                .ring_be       (req_be),
                .ring_wdata    (req_wdata),
                .ring_issue    (bank_issue[bank]),
                .ring_complete (bank_complete[bank]),
                .ring_rdata    (bank_rdata[32*bank +: 32]),
                .evt_offer     (bank_offer[bank]),
                .evt_slot      (bank_evt_slot[5*bank +: 5]),
                .evt_dtim      (bank_evt_dtim[bank]),
                .evt_take      (bank_take[bank]),
                .busy          (bank_busy[bank]),
                .bist_sel      (bist_sel),
                .bist_ce       (mem_bist_ce),
                .bist_we       (bist_wen),
                .bist_addr     (mem_bist_addr),
                .bist_wdata    (bist_wdata),
                .bist_rdata    (bist_rdata[128*bank +: 128])
            );
        end
    endgenerate

    // TIM EVENT ARBITER
    always @(*) begin
        grant_bank = last_bank;
        bank_take  = 4'd0;
        for (step = 3; step >= 0; step = step - 1) begin
            if (bank_offer[last_bank + step[1:0] + 2'd1])
                grant_bank = last_bank + step[1:0] + 2'd1;
        end
        if (|bank_offer)
            bank_take[grant_bank] = 1'b1;
    end

    always @(posedge gclk) begin
        if (rst) begin
            last_bank   <= 2'd3;
            evt_q_valid <= 1'b0;
            evt_q_chan  <= 7'd0;
            evt_q_dtim  <= 1'b0;
        end else begin
            evt_q_valid <= |bank_offer;
            if (|bank_offer) begin
                last_bank  <= grant_bank;
                evt_q_chan <= {bank_evt_slot[5*grant_bank +: 5], grant_bank};
                evt_q_dtim <= bank_evt_dtim[grant_bank];
            end
        end
    end

    // A clear in the cycle an event leaves withdraws it, because the event
    // queue resets the channel in that cycle.
    assign tevt_valid = evt_q_valid & ~(clear_req & (clear_chan == evt_q_chan));
    assign tevt_chan  = evt_q_chan;
    assign tevt_dtim  = evt_q_dtim;

endmodule
