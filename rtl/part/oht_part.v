// Partition top: clock entry, reset, units, ring node, event queue and BIST wiring.
module oht_part #(
    parameter FWD_DEPTH = 4             // context pipeline depth, 3 to 6
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire [2:0]   part_id,

    // DEFRAMER WORD
    input  wire         slot_valid,
    input  wire         slot_sof,
    input  wire [127:0] slot_data,
    input  wire [15:0]  slot_dflag,
    input  wire [7:0]   slot_mfas,
    input  wire [7:0]   slot_omfi,
    input  wire [7:0]   slot_psi,

    // RING
    input  wire         ring_in_valid,
    input  wire         ring_in_write,
    input  wire         ring_in_done,
    input  wire         ring_in_error,
    input  wire [2:0]   ring_in_part,
    input  wire [13:0]  ring_in_addr,
    input  wire [3:0]   ring_in_be,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire         ring_out_write,
    output wire         ring_out_done,
    output wire         ring_out_error,
    output wire [2:0]   ring_out_part,
    output wire [13:0]  ring_out_addr,
    output wire [3:0]   ring_out_be,
    output wire [31:0]  ring_out_data,

    // EVENTS
    output wire         evt_valid,
    output wire [31:0]  evt_data,
    input  wire         evt_ready,

    // BIST
    input  wire         bist_en,
    output wire         bist_done,
    output wire [14:0]  bist_fail,

    // TEST
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // RESET AND BIST INPUTS
    // Both ports arrive late from the top's route and fan out to every unit, so they are
    // registered here on the ungated clock and nothing inside uses the ports themselves.
    reg rst;
    reg bist_en_q;

    always @(posedge core_clk) begin
        rst       <= ~core_rst_n;
        bist_en_q <= bist_en;
    end

    // ACTIVITY DETECTOR
    // Any slot word, ring operation, reset or BIST run keeps the root gate open for
    // 256 more cycles, long enough for the schedule builder to finish after a map write.
    reg  [7:0] activity_count;
    wire       ring_busy;
    wire       evq_busy;
    wire       prov_any;

    always @(posedge core_clk) begin
        if (rst | slot_valid | ring_busy | bist_en_q)
            activity_count <= 8'd255;
        else if (activity_count != 8'd0)
            activity_count <= activity_count - 8'd1;
    end

    // ROOT CLOCK GATE
    // The gate latches its enable in the low phase, so the registered reset opens it for
    // the very edges at which the gated flops see that reset. The slot input registers sit
    // ahead of the gate on the ungated clock, and the gate opens from their valid flag:
    // the root gate is clocked near the tree's root, about 400 ps before the registers
    // that the slot inputs' budget counts from, so the raw slot_valid missed its enable.
    wire clk;
    wire root_hold;
    wire root_en;
    wire in_valid;

    assign root_hold = rst | bist_en_q | prov_any | ring_busy | evq_busy | (activity_count != 8'd0);
    assign root_en   = root_hold | in_valid;

    oht_icg u_root_gate (
        .clk     (core_clk),
        .en      (root_en),
        .test_en (scan_en),
        .gclk    (clk)
    );

    // SCAN
    // The chains are stitched after placement and rewire these ports.
    assign scan_out = 8'd0;

    // SLOT INPUT
    wire         in_sof;
    wire [127:0] in_data;
    wire [15:0]  in_dflag;
    wire [7:0]   in_mfas;
    wire [7:0]   in_omfi;
    wire [7:0]   in_psi;
    wire [11:0]  frame_len;
    wire         ferr_inc;
    wire [15:0]  next_mask;

    oht_slot_in u_slot_in (
        .clk        (core_clk),
        .rst        (rst),
        .slot_valid (slot_valid),
        .slot_sof   (slot_sof),
        .slot_data  (slot_data),
        .slot_dflag (slot_dflag),
        .slot_mfas  (slot_mfas),
        .slot_omfi  (slot_omfi),
        .slot_psi   (slot_psi),
        .frame_len  (frame_len),
        .next_mask  (next_mask),
        .in_valid   (in_valid),
        .in_sof     (in_sof),
        .in_data    (in_data),
        .in_dflag   (in_dflag),
        .in_mfas    (in_mfas),
        .in_omfi    (in_omfi),
        .in_psi     (in_psi),
        .ferr_inc   (ferr_inc)
    );

    // MULTIFRAME
    wire [8:0]   mf_len;
    wire [559:0] map_chan;
    wire [79:0]  map_valid;
    wire         dloomfi;
    wire         dmsim;
    wire [79:0]  msim;
    wire [639:0] msi_acc;
    wire         pevt_loomfi;
    wire         pevt_msim;

    oht_mfu u_mfu (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_sof      (in_sof),
        .in_mfas     (in_mfas),
        .in_omfi     (in_omfi),
        .in_psi      (in_psi),
        .mf_len      (mf_len),
        .map_chan    (map_chan),
        .map_valid   (map_valid),
        .dloomfi     (dloomfi),
        .dmsim       (dmsim),
        .msim        (msim),
        .msi_acc     (msi_acc),
        .pevt_loomfi (pevt_loomfi),
        .pevt_msim   (pevt_msim)
    );

    // BIST BUSES
    wire         sdm_bist_sel;
    wire         sdm_bist_wen;
    wire [7:0]   sdm_bist_waddr;
    wire [127:0] sdm_bist_wdata;
    wire         sdm_bist_ren;
    wire [7:0]   sdm_bist_raddr;
    wire [511:0] sdm_bist_rdata;
    wire         ctx_bist_sel;
    wire         ctx_bist_wen;
    wire [7:0]   ctx_bist_waddr;
    wire [127:0] ctx_bist_wdata;
    wire         ctx_bist_ren;
    wire [7:0]   ctx_bist_raddr;
    wire [191:0] ctx_bist_rdata;
    wire         ttu_bist_sel;
    wire         ttu_bist_wen;
    wire [7:0]   ttu_bist_waddr;
    wire [127:0] ttu_bist_wdata;
    wire         ttu_bist_ren;
    wire [7:0]   ttu_bist_raddr;
    wire [511:0] ttu_bist_rdata;
    wire         bist_start;

    // SLOT DEMULTIPLEXER
    wire         map_change;
    wire         sw_valid;
    wire [127:0] sw_data;
    wire [15:0]  sw_dflag;
    wire [6:0]   sw_chan;
    wire [2:0]   sw_idx;
    wire [3:0]   sw_n;
    wire         sw_flush;
    wire         slip;
    wire         sched_pend;
    wire         perf_snap;
    wire [31:0]  perf_words;
    wire [31:0]  perf_periods;

    oht_sdm u_sdm (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .bist_en        (bist_en_q),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_data        (in_data),
        .in_dflag       (in_dflag),
        .map_chan       (map_chan),
        .map_valid      (map_valid),
        .map_change     (map_change),
        .sw_valid       (sw_valid),
        .sw_data        (sw_data),
        .sw_dflag       (sw_dflag),
        .sw_chan        (sw_chan),
        .sw_idx         (sw_idx),
        .sw_n           (sw_n),
        .sw_flush       (sw_flush),
        .slip           (slip),
        .sched_pend     (sched_pend),
        .next_mask      (next_mask),
        .perf_snap      (perf_snap),
        .perf_words     (perf_words),
        .perf_periods   (perf_periods),
        .bist_sel       (sdm_bist_sel),
        .bist_wen       (sdm_bist_wen),
        .bist_waddr     (sdm_bist_waddr),
        .bist_wdata     (sdm_bist_wdata),
        .bist_ren       (sdm_bist_ren),
        .bist_raddr     (sdm_bist_raddr),
        .bist_rdata     (sdm_bist_rdata)
    );

    // CHANNEL REORDER
    wire         cw_valid;
    wire [6:0]   cw_chan;
    wire [127:0] cw_data;
    wire [15:0]  cw_dflag;

    oht_cro u_cro (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .sw_valid (sw_valid),
        .sw_data  (sw_data),
        .sw_dflag (sw_dflag),
        .sw_chan  (sw_chan),
        .sw_idx   (sw_idx),
        .sw_n     (sw_n),
        .sw_flush (sw_flush),
        .cw_valid (cw_valid),
        .cw_chan  (cw_chan),
        .cw_data  (cw_data),
        .cw_dflag (cw_dflag)
    );

    // CONTEXT PIPELINE
    wire [11:0]  row_len;
    wire [31:0]  err_inj;
    wire         err_inj_clr;
    wire         op_valid;
    wire [1:0]   op_kind;
    wire [6:0]   op_chan;
    wire [1:0]   op_field;
    wire         op_ready;
    wire         op_done;
    wire [31:0]  op_rdata;
    wire         cevt_valid;
    wire [6:0]   cevt_chan;
    wire [5:0]   cevt_code;
    wire [15:0]  cevt_state;
    wire         tti_valid;
    wire [6:0]   tti_chan;
    wire [5:0]   tti_idx;
    wire [7:0]   tti_byte;
    wire         ecc_corr_inc;
    wire         ecc_uncorr_inc;

    oht_ctx #(
        .FWD_DEPTH (FWD_DEPTH)
    ) u_ctx (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .bist_en        (bist_en_q),
        .cw_valid       (cw_valid),
        .cw_chan        (cw_chan),
        .cw_data        (cw_data),
        .cw_dflag       (cw_dflag),
        .row_len        (row_len),
        .err_inj        (err_inj),
        .err_inj_clr    (err_inj_clr),
        .op_valid       (op_valid),
        .op_kind        (op_kind),
        .op_chan        (op_chan),
        .op_field       (op_field),
        .op_ready       (op_ready),
        .op_done        (op_done),
        .op_rdata       (op_rdata),
        .cevt_valid     (cevt_valid),
        .cevt_chan      (cevt_chan),
        .cevt_code      (cevt_code),
        .cevt_state     (cevt_state),
        .tti_valid      (tti_valid),
        .tti_chan       (tti_chan),
        .tti_idx        (tti_idx),
        .tti_byte       (tti_byte),
        .ecc_corr_inc   (ecc_corr_inc),
        .ecc_uncorr_inc (ecc_uncorr_inc),
        .bist_sel       (ctx_bist_sel),
        .bist_wen       (ctx_bist_wen),
        .bist_waddr     (ctx_bist_waddr),
        .bist_wdata     (ctx_bist_wdata),
        .bist_ren       (ctx_bist_ren),
        .bist_raddr     (ctx_bist_raddr),
        .bist_rdata     (ctx_bist_rdata)
    );

    // TRACE UNIT
    wire         clear_req;
    wire [6:0]   clear_chan;
    wire         tr_valid;
    wire         tr_write;
    wire [6:0]   tr_chan;
    wire [4:0]   tr_word;
    wire [3:0]   tr_be;
    wire [31:0]  tr_wdata;
    wire         tr_done;
    wire         tr_error;
    wire [31:0]  tr_rdata;
    wire         tevt_valid;
    wire [6:0]   tevt_chan;
    wire         tevt_dtim;

    oht_ttu u_ttu (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .bist_en    (bist_en_q),
        .tti_valid  (tti_valid),
        .tti_chan   (tti_chan),
        .tti_idx    (tti_idx),
        .tti_byte   (tti_byte),
        .clear_req  (clear_req),
        .clear_chan (clear_chan),
        .tr_valid   (tr_valid),
        .tr_write   (tr_write),
        .tr_chan    (tr_chan),
        .tr_word    (tr_word),
        .tr_be      (tr_be),
        .tr_wdata   (tr_wdata),
        .tr_done    (tr_done),
        .tr_error   (tr_error),
        .tr_rdata   (tr_rdata),
        .tevt_valid (tevt_valid),
        .tevt_chan  (tevt_chan),
        .tevt_dtim  (tevt_dtim),
        .bist_sel   (ttu_bist_sel),
        .bist_wen   (ttu_bist_wen),
        .bist_waddr (ttu_bist_waddr),
        .bist_wdata (ttu_bist_wdata),
        .bist_ren   (ttu_bist_ren),
        .bist_raddr (ttu_bist_raddr),
        .bist_rdata (ttu_bist_rdata)
    );

    // BIST ENGINE
    // The engine takes the ungated clock because its start detector must see bist_en
    // fall. It gates the rest of itself.
    oht_bist u_bist (
        .clk            (core_clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .bist_en        (bist_en_q),
        .sdm_bist_sel   (sdm_bist_sel),
        .sdm_bist_wen   (sdm_bist_wen),
        .sdm_bist_waddr (sdm_bist_waddr),
        .sdm_bist_wdata (sdm_bist_wdata),
        .sdm_bist_ren   (sdm_bist_ren),
        .sdm_bist_raddr (sdm_bist_raddr),
        .sdm_bist_rdata (sdm_bist_rdata),
        .ctx_bist_sel   (ctx_bist_sel),
        .ctx_bist_wen   (ctx_bist_wen),
        .ctx_bist_waddr (ctx_bist_waddr),
        .ctx_bist_wdata (ctx_bist_wdata),
        .ctx_bist_ren   (ctx_bist_ren),
        .ctx_bist_raddr (ctx_bist_raddr),
        .ctx_bist_rdata (ctx_bist_rdata),
        .ttu_bist_sel   (ttu_bist_sel),
        .ttu_bist_wen   (ttu_bist_wen),
        .ttu_bist_waddr (ttu_bist_waddr),
        .ttu_bist_wdata (ttu_bist_wdata),
        .ttu_bist_ren   (ttu_bist_ren),
        .ttu_bist_raddr (ttu_bist_raddr),
        .ttu_bist_rdata (ttu_bist_rdata),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .bist_start     (bist_start)
    );

    // PROVISIONING
    wire        reg_valid;
    wire        reg_write;
    wire [11:0] reg_addr;
    wire [3:0]  reg_be;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_error;
    wire        reg_clear;
    wire [2:0]  coal_inc;

    oht_prov u_prov (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .part_id        (part_id),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_be         (reg_be),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_clear      (reg_clear),
        .bist_en        (bist_en_q),
        .bist_start     (bist_start),
        .dloomfi        (dloomfi),
        .dmsim          (dmsim),
        .sched_pend     (sched_pend),
        .msim           (msim),
        .msi_acc        (msi_acc),
        .perf_words     (perf_words),
        .perf_periods   (perf_periods),
        .perf_snap      (perf_snap),
        .ecc_corr_inc   (ecc_corr_inc),
        .ecc_uncorr_inc (ecc_uncorr_inc),
        .slip_inc       (slip),
        .ferr_inc       (ferr_inc),
        .coal_inc       (coal_inc),
        .err_inj_clr    (err_inj_clr),
        .map_chan       (map_chan),
        .map_valid      (map_valid),
        .map_change     (map_change),
        .prov_any       (prov_any),
        .frame_len      (frame_len),
        .mf_len         (mf_len),
        .row_len        (row_len),
        .err_inj        (err_inj)
    );

    // RING NODE
    // The node runs on the ungated clock so that a ring word is seen while the
    // partition is idle, and its busy level opens the root gate.
    oht_ring_node u_ring_node (
        .clk            (core_clk),
        .rst            (rst),
        .part_id        (part_id),
        .bist_en        (bist_en_q),
        .ring_in_valid  (ring_in_valid),
        .ring_in_write  (ring_in_write),
        .ring_in_done   (ring_in_done),
        .ring_in_error  (ring_in_error),
        .ring_in_part   (ring_in_part),
        .ring_in_addr   (ring_in_addr),
        .ring_in_be     (ring_in_be),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_done  (ring_out_done),
        .ring_out_error (ring_out_error),
        .ring_out_part  (ring_out_part),
        .ring_out_addr  (ring_out_addr),
        .ring_out_be    (ring_out_be),
        .ring_out_data  (ring_out_data),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_be         (reg_be),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_clear      (reg_clear),
        .op_valid       (op_valid),
        .op_kind        (op_kind),
        .op_chan        (op_chan),
        .op_field       (op_field),
        .op_ready       (op_ready),
        .op_done        (op_done),
        .op_rdata       (op_rdata),
        .tr_valid       (tr_valid),
        .tr_write       (tr_write),
        .tr_chan        (tr_chan),
        .tr_word        (tr_word),
        .tr_be          (tr_be),
        .tr_wdata       (tr_wdata),
        .tr_done        (tr_done),
        .tr_error       (tr_error),
        .tr_rdata       (tr_rdata),
        .clear_req      (clear_req),
        .clear_chan     (clear_chan),
        .busy           (ring_busy)
    );

    // EVENT QUEUE
    oht_evq u_evq (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .part_id     (part_id),
        .bist_en     (bist_en_q),
        .cevt_valid  (cevt_valid),
        .cevt_chan   (cevt_chan),
        .cevt_code   (cevt_code),
        .cevt_state  (cevt_state),
        .tevt_valid  (tevt_valid),
        .tevt_chan   (tevt_chan),
        .tevt_dtim   (tevt_dtim),
        .pevt_loomfi (pevt_loomfi),
        .pevt_msim   (pevt_msim),
        .slip        (slip),
        .dloomfi     (dloomfi),
        .dmsim       (dmsim),
        .clear_req   (clear_req),
        .clear_chan  (clear_chan),
        .evt_valid   (evt_valid),
        .evt_data    (evt_data),
        .evt_ready   (evt_ready),
        .coal_inc    (coal_inc),
        .busy        (evq_busy)
    );

endmodule
