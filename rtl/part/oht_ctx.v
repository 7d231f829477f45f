// Context pipeline: per-channel frame and overhead state in three SRAMs, with forwarding.
module oht_ctx #(
    parameter FWD_DEPTH = 4           // stages from context read to write back, 3 to 6
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         bist_en,

    // CHANNEL WORDS
    input  wire         cw_valid,
    input  wire [6:0]   cw_chan,
    input  wire [127:0] cw_data,
    input  wire [15:0]  cw_dflag,

    // SETTINGS
    input  wire [11:0]  row_len,
    input  wire [31:0]  err_inj,
    output wire         err_inj_clr,

    // REGISTER OPERATIONS
    input  wire         op_valid,
    input  wire [1:0]   op_kind,      // 0 read, 1 read-clear, 2 clear channel
    input  wire [6:0]   op_chan,
    input  wire [1:0]   op_field,
    output wire         op_ready,
    output reg          op_done,
    output reg  [31:0]  op_rdata,

    // EVENTS AND TRACE
    output reg          cevt_valid,
    output reg  [6:0]   cevt_chan,
    output reg  [5:0]   cevt_code,
    output reg  [15:0]  cevt_state,
    output reg          tti_valid,
    output reg  [6:0]   tti_chan,
    output reg  [5:0]   tti_idx,
    output reg  [7:0]   tti_byte,
    output reg          ecc_corr_inc,
    output reg          ecc_uncorr_inc,

    // BIST
    input  wire         bist_sel,
    input  wire         bist_wen,
    input  wire [7:0]   bist_waddr,
    input  wire [127:0] bist_wdata,
    input  wire         bist_ren,
    input  wire [7:0]   bist_raddr,
    output wire [191:0] bist_rdata
);

    // STAGE LIST
    // Entries are read in stage 0 and written at the end of stage FWD_DEPTH. Depth 6
    // registers the read data before the check, depths 5 and 6 encode in a stage of
    // their own, and depth 3 writes straight from the decode stage.
    localparam CHECK_STAGE  = (FWD_DEPTH == 6) ? 2 : 1;
    localparam UPDATE_STAGE = CHECK_STAGE + 1;
    localparam DECODE_STAGE = UPDATE_STAGE + 1;
    localparam ENCODE_STAGE = (FWD_DEPTH <= 4) ? DECODE_STAGE : FWD_DEPTH - 1;
    localparam LAST_STAGE   = FWD_DEPTH + 1;    // holds the entry written one cycle earlier

    // Update loop candidates are stages UPDATE_STAGE + 1 to LAST_STAGE, decode loop candidates
    // stages DECODE_STAGE + 1 to LAST_STAGE.
    localparam UPDATE_SOURCES = LAST_STAGE - UPDATE_STAGE;
    localparam DECODE_SOURCES = LAST_STAGE - DECODE_STAGE;

    // Update loop fields: tail [39:0], FAS prefix [44:40], column [56:45], row [58:57],
    // alignment state [60:59], miss count [63:61].
    localparam UPDATE_WIDTH = 64;

    // Decode loop fields: parity [7:0], last [15:8], older [23:16], whole frames [25:24],
    // MFAS [31:26], dBDI [32], BDI run [35:33], STAT [38:36], last STAT [41:39],
    // STAT run [43:42], BIP count [59:44], BEI count [75:60].
    localparam DECODE_WIDTH = 76;

    localparam [1:0] IN_FRAME = 2'd2;
    localparam [1:0] OP_CLEAR = 2'd2;

    // CLOCK GATE
    wire gclk;
    wire busy;

    oht_icg u_gate (
        .clk     (clk),
        .en      (rst | bist_en | cw_valid | op_valid | busy),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // ENTRY CONTROL
    reg [FWD_DEPTH:0]     entry_valid;
    reg [7*LAST_STAGE-1:0]      entry_chan;
    reg [DECODE_STAGE:0]           entry_op;
    reg [2*(DECODE_STAGE+1)-1:0]   entry_kind;
    reg [2*(DECODE_STAGE+1)-1:0]   entry_field;
    reg [127:0]           word_data;
    reg [15:0]            word_flag;

    assign op_ready = op_valid & ~cw_valid & ~rst;
    assign busy = (|entry_valid) | cevt_valid | tti_valid | op_done | ecc_corr_inc | ecc_uncorr_inc;

    always @(posedge gclk) begin
        if (rst)
            entry_valid[0] <= 1'b0;
        else
            entry_valid[0] <= cw_valid | op_ready;
    end

    always @(posedge gclk) begin
        if (cw_valid | op_valid) begin
            entry_chan[6:0] <= cw_valid ? cw_chan : op_chan;
            entry_op[0] <= ~cw_valid;
            entry_kind[1:0] <= op_kind;
            entry_field[1:0] <= op_field;
            word_data <= cw_data;
            word_flag <= cw_valid ? cw_dflag : 16'd0;
        end
    end

    genvar c;
    generate
        for (c = 0; c < FWD_DEPTH; c = c + 1) begin : g_control
            always @(posedge gclk) begin
                if (rst)
                    entry_valid[c + 1] <= 1'b0;
                else
                    entry_valid[c + 1] <= entry_valid[c];
            end

            always @(posedge gclk) begin
                if (entry_valid[c])
                    entry_chan[7 * (c + 1) +: 7] <= entry_chan[7 * c +: 7];
            end

            if (c < DECODE_STAGE) begin : g_op
                always @(posedge gclk) begin
                    if (entry_valid[c]) begin
                        entry_op[c + 1] <= entry_op[c];
                        entry_kind[2 * (c + 1) +: 2] <= entry_kind[2 * c +: 2];
                        entry_field[2 * (c + 1) +: 2] <= entry_field[2 * c +: 2];
                    end
                end
            end
        end
    endgenerate

    // FORWARDING SELECTS
    // Each entry compares its channel with the entries one stage ahead of the
    // candidates it will take from in the next cycle. The newest match wins.
    reg [UPDATE_SOURCES*UPDATE_STAGE-1:0] update_select_q;     // stage c from bit UPDATE_SOURCES*(c-1)
    reg [DECODE_SOURCES*DECODE_STAGE-1:0] decode_select_q;
    reg [CHECK_STAGE:1]                   ahead_q;             // same channel in flight at the read

    generate
        for (c = 0; c < DECODE_STAGE; c = c + 1) begin : g_compare
            wire [DECODE_SOURCES-1:0] match_decode;
            genvar k;
            for (k = 0; k < DECODE_SOURCES; k = k + 1) begin : g_match
                assign match_decode[k] = entry_valid[DECODE_STAGE + k]
                                       & (entry_chan[7 * (DECODE_STAGE + k) +: 7] == entry_chan[7 * c +: 7]);
            end

            wire [DECODE_SOURCES-1:0] newest_decode = match_decode & (~match_decode + 1'b1);

            if (c < UPDATE_STAGE) begin : g_update
                wire match_update = entry_valid[UPDATE_STAGE]
                                  & (entry_chan[7 * UPDATE_STAGE +: 7] == entry_chan[7 * c +: 7]);
                wire [UPDATE_SOURCES-1:0] match = {match_decode, match_update};
                wire [UPDATE_SOURCES-1:0] newest_update = match & (~match + 1'b1);
                always @(posedge gclk) begin
                    if (entry_valid[c])
                        update_select_q[UPDATE_SOURCES * c +: UPDATE_SOURCES] <= newest_update;
                end
            end

            always @(posedge gclk) begin
                if (entry_valid[c])
                    decode_select_q[DECODE_SOURCES * c +: DECODE_SOURCES] <= newest_decode;
            end
        end

        // Entries in stages 1 to FWD_DEPTH have not yet written when stage 0 reads.
        wire [FWD_DEPTH:1] in_flight;
        genvar s;
        for (s = 1; s <= FWD_DEPTH; s = s + 1) begin : g_flight
            assign in_flight[s] = entry_valid[s] & (entry_chan[7 * s +: 7] == entry_chan[6:0]);
        end

        always @(posedge gclk) begin
            if (entry_valid[0])
                ahead_q[1] <= |in_flight;
        end

        if (CHECK_STAGE > 1) begin : g_ahead
            always @(posedge gclk) begin
                if (entry_valid[1])
                    ahead_q[2] <= ahead_q[1];
            end
        end
    endgenerate

    // CONTEXT STAGE REGISTERS
    reg  [UPDATE_WIDTH*(LAST_STAGE-1)-1:0] update_fields_q;    // stage c from bit UPDATE_WIDTH*(c-2)
    reg  [DECODE_WIDTH*(LAST_STAGE-1)-1:0] decode_fields_q;

    wire [UPDATE_WIDTH*UPDATE_SOURCES-1:0] update_sources;
    wire [DECODE_WIDTH*DECODE_SOURCES-1:0] decode_sources;

    assign update_sources = update_fields_q[UPDATE_WIDTH * (UPDATE_STAGE - 1) +: UPDATE_WIDTH * UPDATE_SOURCES];
    assign decode_sources = decode_fields_q[DECODE_WIDTH * (DECODE_STAGE - 1) +: DECODE_WIDTH * DECODE_SOURCES];

    // FLAG COUNT AND PACKING
    reg  [128*UPDATE_STAGE-1:0]    stream_q;   // stage c from bit 128*(c-1)
    reg  [5*UPDATE_STAGE-1:0]      count_q;
    reg  [11*(UPDATE_STAGE-1)-1:0] body_q;     // stage c from bit 11*(c-2)
    reg  [5*(UPDATE_STAGE-1)-1:0]  head_q;
    wire [127:0] packed_stream;
    wire [4:0]   packed_count;
    wire [15:5]  body_hit;
    wire [4:0]   head_hit;

    oht_ctx_pack u_pack (
        .data   (word_data),
        .flag   (word_flag),
        .stream (packed_stream),
        .count  (packed_count)
    );

    always @(posedge gclk) begin
        if (entry_valid[0]) begin
            stream_q[127:0] <= packed_stream;
            count_q[4:0] <= packed_count;
        end
    end

    oht_ctx_fas u_fas (
        .stream   (stream_q[127:0]),
        .count    (count_q[4:0]),
        .body_hit (body_hit),
        .head_hit (head_hit)
    );

    always @(posedge gclk) begin
        if (entry_valid[1]) begin
            stream_q[255:128] <= stream_q[127:0];
            count_q[9:5] <= count_q[4:0];
            body_q[10:0] <= body_hit;
            head_q[4:0] <= head_hit;
        end
    end

    generate
        for (c = 2; c < UPDATE_STAGE; c = c + 1) begin : g_carry_word
            always @(posedge gclk) begin
                if (entry_valid[c]) begin
                    stream_q[128 * c +: 128] <= stream_q[128 * (c - 1) +: 128];
                    count_q[5 * c +: 5] <= count_q[5 * (c - 1) +: 5];
                    body_q[11 * (c - 1) +: 11] <= body_q[11 * (c - 2) +: 11];
                    head_q[5 * (c - 1) +: 5] <= head_q[5 * (c - 2) +: 5];
                end
            end
        end
    endgenerate

    // CONTEXT MEMORIES
    wire         write_enable;
    wire [6:0]   write_chan;
    wire [191:0] write_data;
    wire [191:0] read_data;

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_sram
            sram_2p128x64 u_sram (
                .clk        (gclk),
                .scan_en    (scan_en),
                .test_mode  (test_mode),
                .wen        (write_enable),
                .waddr      (write_chan),
                .wdata      (write_data[64 * r +: 64]),
                .wmask      ({64{1'b1}}),
                .ren        (entry_valid[0]),
                .raddr      (entry_chan[6:0]),
                .bist_sel   (bist_sel),
                .bist_wen   (bist_wen),
                .bist_waddr (bist_waddr[6:0]),
                .bist_wdata (bist_wdata[63:0]),
                .bist_ren   (bist_ren),
                .bist_raddr (bist_raddr[6:0]),
                .rdata      (read_data[64 * r +: 64])
            );
        end
    endgenerate

    assign bist_rdata = read_data;

    // The BIST bus is shared with the wider memories of other units, and ERR_INJ has
    // reserved bits.
    wire bist_unused = bist_waddr[7] | bist_raddr[7] | (|bist_wdata[127:64]);
    wire err_inj_unused = (|err_inj[30:26]) | err_inj[23] | err_inj[15] | err_inj[7];

    // SEC-DED CHECK
    wire [191:0] check_code;
    wire [6:0]   check_chan = entry_chan[7 * CHECK_STAGE +: 7];
    wire [167:0] check_data;
    wire [2:0]   row_corrected;
    wire [2:0]   row_uncorrectable;

    generate
        if (CHECK_STAGE == 1) begin : g_check_direct
            assign check_code = read_data;
        end else begin : g_check_registered
            reg [191:0] raw_q;
            always @(posedge gclk) begin
                if (entry_valid[1])
                    raw_q <= read_data;
            end
            assign check_code = raw_q;
        end

        for (r = 0; r < 3; r = r + 1) begin : g_decode
            oht_secded_dec u_dec (
                .code          (check_code[64 * r +: 64]),
                .addr          (check_chan),
                .data          (check_data[56 * r +: 56]),
                .corrected     (row_corrected[r]),
                .uncorrectable (row_uncorrectable[r])
            );
        end
    endgenerate

    // The memory is ignored when a newer copy of the context is in flight, and a
    // clear needs none of it, so neither can raise an error.
    wire check_clear = entry_op[CHECK_STAGE] & (entry_kind[2 * CHECK_STAGE +: 2] == OP_CLEAR);
    wire check_used = entry_valid[CHECK_STAGE] & ~ahead_q[CHECK_STAGE] & ~check_clear;
    wire check_lost = check_used & (|row_uncorrectable);
    reg  [DECODE_STAGE:CHECK_STAGE+1] uncorr_q;

    always @(posedge gclk) begin
        if (rst) begin
            ecc_corr_inc <= 1'b0;
            ecc_uncorr_inc <= 1'b0;
        end else begin
            ecc_corr_inc <= check_used & (|row_corrected) & ~(|row_uncorrectable);
            ecc_uncorr_inc <= check_lost;
        end
    end

    always @(posedge gclk) begin
        if (entry_valid[CHECK_STAGE])
            uncorr_q[CHECK_STAGE + 1] <= check_lost;
    end

    generate
        for (c = CHECK_STAGE + 1; c < DECODE_STAGE; c = c + 1) begin : g_carry_lost
            always @(posedge gclk) begin
                if (entry_valid[c])
                    uncorr_q[c + 1] <= uncorr_q[c];
            end
        end
    endgenerate

    // Context from memory, cleared after an uncorrectable error.
    wire [55:0] row0 = check_lost ? 56'd0 : check_data[55:0];
    wire [55:0] row1 = check_lost ? 56'd0 : check_data[111:56];
    wire [55:0] row2 = check_lost ? 56'd0 : check_data[167:112];
    wire [4:0]  memory_prefix;
    wire        row_unused = (|row1[55:47]) | (|row2[55:32]);

    oht_ctx_prefix u_memory_prefix (
        .tail   (row0[39:0]),
        .prefix (memory_prefix)
    );

    wire [UPDATE_WIDTH-1:0] memory_update = {row1[46:44], row0[55:40], memory_prefix, row0[39:0]};
    wire [DECODE_WIDTH-1:0] memory_decode = {row2[31:0], row1[43:0]};

    // MERGE AHEAD OF THE LOOPS
    // A field written by a loop is taken from the newest later stage at every stage up
    // to that loop, so an update that the memory read missed is never lost.
    generate
        for (c = 1; c < DECODE_STAGE; c = c + 1) begin : g_merge
            wire [DECODE_WIDTH-1:0] decode_value;
            wire                    decode_match;

            oht_ctx_forward #(.WIDTH(DECODE_WIDTH), .COUNT(DECODE_SOURCES)) u_decode_forward (
                .select    (decode_select_q[DECODE_SOURCES * (c - 1) +: DECODE_SOURCES]),
                .candidate (decode_sources),
                .value     (decode_value),
                .hit       (decode_match)
            );

            if (c < UPDATE_STAGE) begin : g_update
                wire [UPDATE_WIDTH-1:0] update_value;
                wire                    update_match;

                oht_ctx_forward #(.WIDTH(UPDATE_WIDTH), .COUNT(UPDATE_SOURCES)) u_update_forward (
                    .select    (update_select_q[UPDATE_SOURCES * (c - 1) +: UPDATE_SOURCES]),
                    .candidate (update_sources),
                    .value     (update_value),
                    .hit       (update_match)
                );

                if (c < CHECK_STAGE) begin : g_early
                    reg update_seen_q;
                    reg decode_seen_q;
                    always @(posedge gclk) begin
                        if (entry_valid[c]) begin
                            update_fields_q[UPDATE_WIDTH * (c - 1) +: UPDATE_WIDTH] <= update_value;
                            decode_fields_q[DECODE_WIDTH * (c - 1) +: DECODE_WIDTH] <= decode_value;
                            update_seen_q <= update_match;
                            decode_seen_q <= decode_match;
                        end
                    end
                end else if (c == CHECK_STAGE && CHECK_STAGE > 1) begin : g_check_late
                    wire update_seen = g_merge[c - 1].g_update.g_early.update_seen_q;
                    wire decode_seen = g_merge[c - 1].g_update.g_early.decode_seen_q;
                    wire [UPDATE_WIDTH-1:0] update_base;
                    wire [DECODE_WIDTH-1:0] decode_base;
                    assign update_base = update_seen ? update_fields_q[UPDATE_WIDTH * (c - 2) +: UPDATE_WIDTH] : memory_update;
                    assign decode_base = decode_seen ? decode_fields_q[DECODE_WIDTH * (c - 2) +: DECODE_WIDTH] : memory_decode;
                    always @(posedge gclk) begin
                        if (entry_valid[c]) begin
                            update_fields_q[UPDATE_WIDTH * (c - 1) +: UPDATE_WIDTH] <= update_match ? update_value : update_base;
                            decode_fields_q[DECODE_WIDTH * (c - 1) +: DECODE_WIDTH] <= decode_match ? decode_value : decode_base;
                        end
                    end
                end else begin : g_check_direct
                    always @(posedge gclk) begin
                        if (entry_valid[c]) begin
                            update_fields_q[UPDATE_WIDTH * (c - 1) +: UPDATE_WIDTH] <= update_match ? update_value : memory_update;
                            decode_fields_q[DECODE_WIDTH * (c - 1) +: DECODE_WIDTH] <= decode_match ? decode_value : memory_decode;
                        end
                    end
                end
            end else begin : g_decode_only
                always @(posedge gclk) begin
                    if (entry_valid[c])
                        decode_fields_q[DECODE_WIDTH * (c - 1) +: DECODE_WIDTH]
                            <= decode_match ? decode_value : decode_fields_q[DECODE_WIDTH * (c - 2) +: DECODE_WIDTH];
                end
            end
        end
    endgenerate

    // UPDATE LOOP
    wire [UPDATE_WIDTH-1:0] update_forward;
    wire                    update_hit;
    wire                    update_clear = entry_op[UPDATE_STAGE] & (entry_kind[2 * UPDATE_STAGE +: 2] == OP_CLEAR);

    oht_ctx_forward #(.WIDTH(UPDATE_WIDTH), .COUNT(UPDATE_SOURCES)) u_update_loop_forward (
        .select    (update_select_q[UPDATE_SOURCES * (UPDATE_STAGE - 1) +: UPDATE_SOURCES]),
        .candidate (update_sources),
        .value     (update_forward),
        .hit       (update_hit)
    );

    wire [UPDATE_WIDTH-1:0] update_held = update_fields_q[UPDATE_WIDTH * (UPDATE_STAGE - 2) +: UPDATE_WIDTH];
    wire [UPDATE_WIDTH-1:0] update_merged = update_hit ? update_forward : update_held;
    wire [UPDATE_WIDTH-1:0] update_in = update_clear ? {UPDATE_WIDTH{1'b0}} : update_merged;
    wire [127:0]            update_stream = stream_q[128 * (UPDATE_STAGE - 1) +: 128];
    wire [4:0]              update_count = count_q[5 * (UPDATE_STAGE - 1) +: 5];
    wire [39:0]             tail_next;
    wire [4:0]              prefix_next;
    wire [1:0]              row_next;
    wire [11:0]             col_next;
    wire [1:0]              state_next;
    wire [2:0]              miss_next;
    wire                    enter;

    oht_ctx_align u_align (
        .tail_in    (update_in[39:0]),
        .prefix_in  (update_in[44:40]),
        .row_in     (update_in[58:57]),
        .col_in     (update_in[56:45]),
        .state_in   (update_in[60:59]),
        .miss_in    (update_in[63:61]),
        .stream     (update_stream),
        .count      (update_count),
        .body_hit   (body_q[11 * (UPDATE_STAGE - 2) +: 11]),
        .head_hit   (head_q[5 * (UPDATE_STAGE - 2) +: 5]),
        .row_len    (row_len),
        .tail_out   (tail_next),
        .prefix_out (prefix_next),
        .row_out    (row_next),
        .col_out    (col_next),
        .state_out  (state_next),
        .miss_out   (miss_next),
        .enter      (enter)
    );

    always @(posedge gclk) begin
        if (entry_valid[UPDATE_STAGE])
            update_fields_q[UPDATE_WIDTH * (UPDATE_STAGE - 1) +: UPDATE_WIDTH]
                <= {miss_next, state_next, row_next, col_next, prefix_next, tail_next};
    end

    // The overhead bytes are found from the start position of the entry, in parallel
    // with the loop, and registered for the decode stage.
    wire [7:0] opu_before;
    wire [7:0] opu_after;
    wire       frame_cross;
    wire       mfas_found;
    wire [5:0] mfas_value;
    wire       tti_found;
    wire [7:0] tti_value;
    wire       bip_found;
    wire [7:0] bip_value;
    wire       pm3_found;
    wire [7:0] pm3_value;

    oht_ctx_locate u_locate (
        .row_in      (update_in[58:57]),
        .col_in      (update_in[56:45]),
        .stream      (update_stream),
        .count       (update_count),
        .row_len     (row_len),
        .opu_before  (opu_before),
        .opu_after   (opu_after),
        .frame_cross (frame_cross),
        .mfas_found  (mfas_found),
        .mfas_value  (mfas_value),
        .tti_found   (tti_found),
        .tti_value   (tti_value),
        .bip_found   (bip_found),
        .bip_value   (bip_value),
        .pm3_found   (pm3_found),
        .pm3_value   (pm3_value)
    );

    reg  [1:0] start_state_q;
    reg        enter_q;
    reg  [7:0] opu_before_q;
    reg  [7:0] opu_after_q;
    reg        frame_cross_q;
    reg        mfas_found_q;
    reg  [5:0] mfas_value_q;
    reg        tti_found_q;
    reg  [7:0] tti_value_q;
    reg        bip_found_q;
    reg  [7:0] bip_value_q;
    reg        pm3_found_q;
    reg  [7:0] pm3_value_q;

    always @(posedge gclk) begin
        if (entry_valid[UPDATE_STAGE]) begin
            start_state_q <= update_in[60:59];
            enter_q <= enter;
            opu_before_q <= opu_before;
            opu_after_q <= opu_after;
            frame_cross_q <= frame_cross;
            mfas_found_q <= mfas_found;
            mfas_value_q <= mfas_value;
            tti_found_q <= tti_found;
            tti_value_q <= tti_value;
            bip_found_q <= bip_found;
            bip_value_q <= bip_value;
            pm3_found_q <= pm3_found;
            pm3_value_q <= pm3_value;
        end
    end

    // DECODE LOOP
    wire [DECODE_WIDTH-1:0] decode_forward;
    wire            decode_hit;
    wire            decode_op = entry_op[DECODE_STAGE];
    wire [1:0]      decode_kind = entry_kind[2 * DECODE_STAGE +: 2];
    wire [1:0]      decode_field = entry_field[2 * DECODE_STAGE +: 2];
    wire            decode_clear = decode_op & (decode_kind == OP_CLEAR);
    wire            read_clear = decode_op & (decode_kind == 2'd1);
    wire [6:0]      decode_chan = entry_chan[7 * DECODE_STAGE +: 7];
    wire [UPDATE_WIDTH-1:0] decode_align = update_fields_q[UPDATE_WIDTH * (DECODE_STAGE - 2) +: UPDATE_WIDTH];

    oht_ctx_forward #(.WIDTH(DECODE_WIDTH), .COUNT(DECODE_SOURCES)) u_decode_loop_forward (
        .select    (decode_select_q[DECODE_SOURCES * (DECODE_STAGE - 1) +: DECODE_SOURCES]),
        .candidate (decode_sources),
        .value     (decode_forward),
        .hit       (decode_hit)
    );

    wire [DECODE_WIDTH-1:0] decode_held = decode_fields_q[DECODE_WIDTH * (DECODE_STAGE - 2) +: DECODE_WIDTH];
    wire [DECODE_WIDTH-1:0] decode_merged = decode_hit ? decode_forward : decode_held;
    wire [DECODE_WIDTH-1:0] decode_in = decode_clear ? {DECODE_WIDTH{1'b0}} : decode_merged;
    wire            start_in_frame = (start_state_q == IN_FRAME);
    wire [7:0]      parity_next;
    wire [7:0]      last_next;
    wire [7:0]      older_next;
    wire [1:0]      whole_next;
    wire [5:0]      mfas_next;
    wire            bdi_next;
    wire [2:0]      bdi_run_next;
    wire [2:0]      stat_next;
    wire [2:0]      stat_last_next;
    wire [1:0]      stat_run_next;
    wire [15:0]     bip_count_next;
    wire [15:0]     bei_count_next;
    wire            tti_emit;

    oht_ohp u_ohp (
        .in_frame       (start_in_frame),
        .enter          (enter_q),
        .frame_cross    (frame_cross_q),
        .opu_before     (opu_before_q),
        .opu_after      (opu_after_q),
        .mfas_found     (mfas_found_q),
        .mfas_value     (mfas_value_q),
        .tti_found      (tti_found_q),
        .bip_found      (bip_found_q),
        .bip_value      (bip_value_q),
        .pm3_found      (pm3_found_q),
        .pm3_value      (pm3_value_q),
        .bip_clear      (read_clear & (decode_field == 2'd1)),
        .bei_clear      (read_clear & (decode_field == 2'd2)),
        .parity_in      (decode_in[7:0]),
        .last_in        (decode_in[15:8]),
        .older_in       (decode_in[23:16]),
        .whole_in       (decode_in[25:24]),
        .mfas_in        (decode_in[31:26]),
        .bdi_in         (decode_in[32]),
        .bdi_run_in     (decode_in[35:33]),
        .stat_in        (decode_in[38:36]),
        .stat_last_in   (decode_in[41:39]),
        .stat_run_in    (decode_in[43:42]),
        .bip_count_in   (decode_in[59:44]),
        .bei_count_in   (decode_in[75:60]),
        .parity_out     (parity_next),
        .last_out       (last_next),
        .older_out      (older_next),
        .whole_out      (whole_next),
        .mfas_out       (mfas_next),
        .bdi_out        (bdi_next),
        .bdi_run_out    (bdi_run_next),
        .stat_out       (stat_next),
        .stat_last_out  (stat_last_next),
        .stat_run_out   (stat_run_next),
        .bip_count_out  (bip_count_next),
        .bei_count_out  (bei_count_next),
        .tti_emit       (tti_emit)
    );

    wire [DECODE_WIDTH-1:0] decode_out = {bei_count_next, bip_count_next, stat_run_next, stat_last_next, stat_next,
                                  bdi_run_next, bdi_next, mfas_next, whole_next, older_next, last_next, parity_next};

    always @(posedge gclk) begin
        if (entry_valid[DECODE_STAGE]) begin
            decode_fields_q[DECODE_WIDTH * (DECODE_STAGE - 1) +: DECODE_WIDTH] <= decode_out;
            update_fields_q[UPDATE_WIDTH * (DECODE_STAGE - 1) +: UPDATE_WIDTH] <= decode_align;
        end
    end

    generate
        for (c = DECODE_STAGE + 1; c < LAST_STAGE; c = c + 1) begin : g_carry_context
            always @(posedge gclk) begin
                if (entry_valid[c]) begin
                    update_fields_q[UPDATE_WIDTH * (c - 1) +: UPDATE_WIDTH] <= update_fields_q[UPDATE_WIDTH * (c - 2) +: UPDATE_WIDTH];
                    decode_fields_q[DECODE_WIDTH * (c - 1) +: DECODE_WIDTH] <= decode_fields_q[DECODE_WIDTH * (c - 2) +: DECODE_WIDTH];
                end
            end
        end
    endgenerate

    // EVENTS
    // One event per entry. An uncorrectable error reports alone, since the state before
    // it is unknown. Otherwise the lowest code of the changes is sent.
    wire decode_word = entry_valid[DECODE_STAGE] & ~decode_op;
    wire lof_was = (start_state_q != IN_FRAME);
    wire lof_now = (decode_align[60:59] != IN_FRAME);
    wire lof_change = decode_word & (lof_was != lof_now);
    wire bdi_change = decode_word & (decode_in[32] != bdi_next);
    wire stat_change = decode_word & (decode_in[38:36] != stat_next);
    wire ecc_event = entry_valid[DECODE_STAGE] & uncorr_q[DECODE_STAGE];
    wire any_event = ecc_event | lof_change | bdi_change | stat_change;

    always @(posedge gclk) begin
        if (rst)
            cevt_valid <= 1'b0;
        else
            cevt_valid <= any_event;
    end

    always @(posedge gclk) begin
        if (any_event) begin
            cevt_chan <= decode_chan;
            if (ecc_event)
                cevt_code <= 6'h05;
            else if (lof_change)
                cevt_code <= 6'h01;
            else if (bdi_change)
                cevt_code <= 6'h02;
            else
                cevt_code <= 6'h03;
            cevt_state <= {9'd0, ecc_event, 1'b0, stat_next, bdi_next, lof_now};
        end
    end

    // TRACE BYTES
    wire tti_fire = decode_word & tti_emit;

    always @(posedge gclk) begin
        if (rst)
            tti_valid <= 1'b0;
        else
            tti_valid <= tti_fire;
    end

    always @(posedge gclk) begin
        if (tti_fire) begin
            tti_chan <= decode_chan;
            tti_idx <= decode_in[31:26];
            tti_byte <= tti_value_q;
        end
    end

    // OPERATION RESULT
    wire [1:0]  position_row = decode_align[58:57];
    wire [13:0] row_start = (position_row == 2'd0) ? 14'd0
                              : (position_row == 2'd1) ? {2'd0, row_len}
                              : (position_row == 2'd2) ? {1'b0, row_len, 1'b0}
                              : {1'b0, row_len, 1'b0} + {2'd0, row_len};
    wire [13:0] position = row_start + {2'd0, decode_align[56:45]};
    reg  [31:0] op_result;

    always @* begin
        case (decode_field)
            2'd0:    op_result = {22'd0, decode_align[60:59], 3'd0, decode_in[38:36], decode_in[32], lof_now};
            2'd1:    op_result = {16'd0, decode_in[59:44]};
            2'd2:    op_result = {16'd0, decode_in[75:60]};
            default: op_result = {18'd0, position};
        endcase
        if (decode_clear)
            op_result = 32'd0;
    end

    always @(posedge gclk) begin
        if (rst)
            op_done <= 1'b0;
        else
            op_done <= entry_valid[DECODE_STAGE] & decode_op;
    end

    always @(posedge gclk) begin
        if (entry_valid[DECODE_STAGE] & decode_op)
            op_rdata <= op_result;
    end

    // ENCODE
    // The error injection applies to the entry that is encoded next. Its bit flips are
    // kept apart from the data, so that forwarding never sees them.
    wire [6:0]  encode_chan = entry_chan[7 * ENCODE_STAGE +: 7];
    wire [18:0]             encode_held_align = update_fields_q[UPDATE_WIDTH * (ENCODE_STAGE - 2) + 45 +: 19];
    wire [39:0]             encode_held_tail = update_fields_q[UPDATE_WIDTH * (ENCODE_STAGE - 2) +: 40];
    wire [DECODE_WIDTH-1:0] encode_held_decode = decode_fields_q[DECODE_WIDTH * (ENCODE_STAGE - 2) +: DECODE_WIDTH];
    wire [18:0] encode_align = (ENCODE_STAGE == DECODE_STAGE) ? decode_align[63:45] : encode_held_align;
    wire [39:0] encode_tail = (ENCODE_STAGE == DECODE_STAGE) ? decode_align[39:0] : encode_held_tail;
    wire [DECODE_WIDTH-1:0] encode_decode = (ENCODE_STAGE == DECODE_STAGE) ? decode_out : encode_held_decode;
    wire [167:0] encode_rows = {24'd0, encode_decode[75:44],
                                9'd0, encode_align[18:16], encode_decode[43:0],
                                encode_align[15:0], encode_tail};
    wire [1:0]  inject_row = err_inj[25:24];
    wire        inject = err_inj[31] & entry_valid[ENCODE_STAGE] & (inject_row != 2'd3);
    wire [23:0] encode_check;
    wire [63:0] flip_mask = ({63'd0, err_inj[6]} << err_inj[5:0]) | ({63'd0, err_inj[14]} << err_inj[13:8]);

    assign err_inj_clr = inject;

    generate
        for (r = 0; r < 3; r = r + 1) begin : g_encode
            wire [6:0] address_mask = (inject & (inject_row == r)) ? err_inj[22:16] : 7'd0;
            oht_secded_enc u_enc (
                .data  (encode_rows[56 * r +: 56]),
                .addr  (encode_chan ^ address_mask),
                .check (encode_check[8 * r +: 8])
            );
        end
    endgenerate

    // WRITE BACK
    wire [167:0] store_rows;
    wire [23:0]  store_check;
    wire [191:0] store_flip;

    generate
        if (FWD_DEPTH == 3) begin : g_write_direct
            assign store_rows = encode_rows;
            assign store_check = encode_check;
            for (r = 0; r < 3; r = r + 1) begin : g_flip
                assign store_flip[64 * r +: 64] = (inject & (inject_row == r)) ? flip_mask : 64'd0;
            end
        end else begin : g_write_registered
            reg [23:0] check_q;
            reg [2:0]  flip_row_q;
            reg [63:0] flip_q;
            wire [18:0] store_align = update_fields_q[UPDATE_WIDTH * (FWD_DEPTH - 2) + 45 +: 19];
            wire [39:0] store_tail = update_fields_q[UPDATE_WIDTH * (FWD_DEPTH - 2) +: 40];
            wire [DECODE_WIDTH-1:0] store_decode = decode_fields_q[DECODE_WIDTH * (FWD_DEPTH - 2) +: DECODE_WIDTH];
            always @(posedge gclk) begin
                if (entry_valid[ENCODE_STAGE]) begin
                    check_q <= encode_check;
                    flip_row_q <= {inject & (inject_row == 2'd2), inject & (inject_row == 2'd1), inject & (inject_row == 2'd0)};
                    flip_q <= flip_mask;
                end
            end
            assign store_rows = {24'd0, store_decode[75:44],
                                 9'd0, store_align[18:16], store_decode[43:0],
                                 store_align[15:0], store_tail};
            assign store_check = check_q;
            for (r = 0; r < 3; r = r + 1) begin : g_flip
                assign store_flip[64 * r +: 64] = flip_row_q[r] ? flip_q : 64'd0;
            end
        end

        for (r = 0; r < 3; r = r + 1) begin : g_word
            assign write_data[64 * r +: 64] = {store_check[8 * r +: 8], store_rows[56 * r +: 56]} ^ store_flip[64 * r +: 64];
        end
    endgenerate

    assign write_enable = entry_valid[FWD_DEPTH];
    assign write_chan = entry_chan[7 * FWD_DEPTH +: 7];

endmodule
