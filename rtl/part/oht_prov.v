// Slot map, partition registers and read-clear counters of region 0.
module oht_prov (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [2:0]   part_id,

    // REGISTER PORT
    input  wire         reg_valid,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [3:0]   reg_be,
    input  wire [31:0]  reg_wdata,
    output reg  [31:0]  reg_rdata,
    output wire         reg_error,
    output wire         reg_clear,      // accepted SLOT_MAP write with valid set

    // BIST
    input  wire         bist_en,
    input  wire         bist_start,

    // STATUS SOURCES
    input  wire         dloomfi,
    input  wire         dmsim,
    input  wire         sched_pend,
    input  wire [79:0]  msim,
    input  wire [639:0] msi_acc,
    input  wire [31:0]  perf_words,
    input  wire [31:0]  perf_periods,
    output reg          perf_snap,

    // COUNTER INCREMENTS
    input  wire         ecc_corr_inc,
    input  wire         ecc_uncorr_inc,
    input  wire         slip_inc,
    input  wire         ferr_inc,
    input  wire [2:0]   coal_inc,
    input  wire         err_inj_clr,

    // CONFIGURATION
    output wire [559:0] map_chan,
    output wire [79:0]  map_valid,
    output reg          map_change,
    output wire         prov_any,
    output reg  [11:0]  frame_len,
    output reg  [8:0]   mf_len,
    output reg  [11:0]  row_len,
    output wire [31:0]  err_inj
);

    localparam [11:0] ADDR_ID       = 12'h000;
    localparam [11:0] ADDR_FRAME    = 12'h002;
    localparam [11:0] ADDR_MF       = 12'h003;
    localparam [11:0] ADDR_ROW      = 12'h004;
    localparam [11:0] ADDR_STATUS   = 12'h005;
    localparam [11:0] ADDR_ECC_CORR = 12'h006;
    localparam [11:0] ADDR_ECC_UNC  = 12'h007;
    localparam [11:0] ADDR_SLIP     = 12'h008;
    localparam [11:0] ADDR_FERR     = 12'h009;
    localparam [11:0] ADDR_COAL     = 12'h00A;
    localparam [11:0] ADDR_ERR_INJ  = 12'h00B;
    localparam [11:0] ADDR_PERF_W   = 12'h00C;
    localparam [11:0] ADDR_PERF_P   = 12'h00D;
    localparam [11:0] ADDR_PERF_S   = 12'h00E;

    integer slot;

    // BRANCH CLOCK GATE
    wire gclk;
    wire gate_en;

    assign gate_en = rst | reg_valid | bist_start | map_change | perf_snap | ecc_corr_inc | ecc_uncorr_inc | slip_inc | ferr_inc | (|coal_inc) | err_inj_clr;

    oht_icg u_gate (
        .clk     (clk),
        .en      (gate_en),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // ADDRESS DECODE
    wire       sel_id;
    wire       sel_frame;
    wire       sel_mf;
    wire       sel_row;
    wire       sel_status;
    wire       sel_ecc_corr;
    wire       sel_ecc_unc;
    wire       sel_slip;
    wire       sel_ferr;
    wire       sel_coal;
    wire       sel_err_inj;
    wire       sel_perf_w;
    wire       sel_perf_p;
    wire       sel_perf_s;
    wire       sel_msim;
    wire       sel_map;
    wire       sel_msi;
    wire [6:0] map_index;
    wire [4:0] msi_index;
    wire [1:0] msim_index;
    wire [79:0] map_hit;
    wire [19:0] msi_hit;

    assign sel_id       = reg_addr == ADDR_ID;
    assign sel_frame    = reg_addr == ADDR_FRAME;
    assign sel_mf       = reg_addr == ADDR_MF;
    assign sel_row      = reg_addr == ADDR_ROW;
    assign sel_status   = reg_addr == ADDR_STATUS;
    assign sel_ecc_corr = reg_addr == ADDR_ECC_CORR;
    assign sel_ecc_unc  = reg_addr == ADDR_ECC_UNC;
    assign sel_slip     = reg_addr == ADDR_SLIP;
    assign sel_ferr     = reg_addr == ADDR_FERR;
    assign sel_coal     = reg_addr == ADDR_COAL;
    assign sel_err_inj  = reg_addr == ADDR_ERR_INJ;
    assign sel_perf_w   = reg_addr == ADDR_PERF_W;
    assign sel_perf_p   = reg_addr == ADDR_PERF_P;
    assign sel_perf_s   = reg_addr == ADDR_PERF_S;
    assign sel_msim     = (reg_addr[11:2] == 10'h004) & (reg_addr[1:0] != 2'd3);
    assign sel_map      = (reg_addr[11:8] == 4'h1) & (reg_addr[7:0] < 8'd80);
    assign sel_msi      = (reg_addr[11:8] == 4'h2) & (reg_addr[7:0] < 8'd20);
    assign map_index    = reg_addr[6:0];
    assign msi_index    = reg_addr[4:0];
    assign msim_index   = reg_addr[1:0];
    assign map_hit      = 80'd1 << map_index;
    assign msi_hit      = 20'd1 << msi_index;

    // ACCESS CHECK
    wire readable;
    wire writable;
    wire map_bad;
    wire accepted;
    wire do_read;
    wire do_write;

    assign readable = sel_id | sel_frame | sel_mf | sel_row | sel_status | sel_ecc_corr | sel_ecc_unc | sel_slip | sel_ferr | sel_coal | sel_err_inj | sel_perf_w | sel_perf_p | sel_msim | sel_map | sel_msi;
    assign writable = sel_frame | sel_mf | sel_row | sel_err_inj | sel_perf_s | sel_map;

    // A map write during BIST is refused because the context clear that goes with it
    // can't reach the SRAMs while BIST owns their ports.
    assign map_bad = sel_map & (bist_en | (reg_be[0] & reg_wdata[7] & (reg_wdata[6:0] > 7'd79)));

    assign accepted  = reg_write ? (writable & ~map_bad) : readable;
    assign reg_error = ~accepted;
    assign do_read   = reg_valid & ~reg_write & accepted;
    assign do_write  = reg_valid & reg_write & accepted;
    assign reg_clear = do_write & sel_map & reg_be[0] & reg_wdata[7];

    // CONFIGURATION REGISTERS
    always @(posedge gclk) begin
        if (rst) begin
            frame_len <= 12'd950;
            mf_len    <= 9'd256;
            row_len   <= 12'd3824;
        end else if (do_write) begin
            if (sel_frame & reg_be[0])
                frame_len[7:0] <= reg_wdata[7:0];
            if (sel_frame & reg_be[1])
                frame_len[11:8] <= reg_wdata[11:8];
            if (sel_mf & reg_be[0])
                mf_len[7:0] <= reg_wdata[7:0];
            if (sel_mf & reg_be[1])
                mf_len[8] <= reg_wdata[8];
            if (sel_row & reg_be[0])
                row_len[7:0] <= reg_wdata[7:0];
            if (sel_row & reg_be[1])
                row_len[11:8] <= reg_wdata[11:8];
        end
    end

    // ERROR INJECTION
    reg [6:0] inj_a;
    reg [6:0] inj_b;
    reg [6:0] inj_mask;
    reg [1:0] inj_row;
    reg       inj_arm;

    always @(posedge gclk) begin
        if (rst) begin
            inj_a    <= 7'd0;
            inj_b    <= 7'd0;
            inj_mask <= 7'd0;
            inj_row  <= 2'd0;
        end else if (do_write & sel_err_inj) begin
            if (reg_be[0])
                inj_a <= reg_wdata[6:0];
            if (reg_be[1])
                inj_b <= reg_wdata[14:8];
            if (reg_be[2])
                inj_mask <= reg_wdata[22:16];
            if (reg_be[3])
                inj_row <= reg_wdata[25:24];
        end
    end

    // A write of byte 3 in the cycle the pipeline applies the old injection arms the new one.
    always @(posedge gclk) begin
        if (rst)
            inj_arm <= 1'b0;
        else if (do_write & sel_err_inj & reg_be[3])
            inj_arm <= reg_wdata[31];
        else if (err_inj_clr)
            inj_arm <= 1'b0;
    end

    assign err_inj = {inj_arm, 5'd0, inj_row, 1'b0, inj_mask, 1'b0, inj_b, 1'b0, inj_a};

    // SLOT MAP
    reg [6:0] map_chan_reg  [0:79];
    reg [79:0] map_valid_reg;

    always @(posedge gclk) begin
        for (slot = 0; slot < 80; slot = slot + 1) begin
            if (rst | bist_start) begin
                map_chan_reg[slot]  <= 7'd0;
                map_valid_reg[slot] <= 1'b0;
            end else if (do_write & sel_map & reg_be[0] & map_hit[slot]) begin
                map_chan_reg[slot]  <= reg_wdata[6:0];
                map_valid_reg[slot] <= reg_wdata[7];
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 80; g = g + 1) begin : g_map
            assign map_chan[7*g+6:7*g] = map_chan_reg[g];
        end
    endgenerate

    assign map_valid = map_valid_reg;
    assign prov_any  = |map_valid_reg;

    // CHANGE AND SNAPSHOT PULSES
    always @(posedge gclk) begin
        if (rst) begin
            map_change <= 1'b0;
            perf_snap  <= 1'b0;
        end else begin
            map_change <= bist_start | (do_write & sel_map & reg_be[0]);
            perf_snap  <= do_write & sel_perf_s;
        end
    end

    // READ-CLEAR COUNTERS
    // Context errors are not counted during BIST, since the pipeline then reads BIST data.
    wire [15:0] ecc_corr_cnt;
    wire [15:0] ecc_unc_cnt;
    wire [15:0] slip_cnt;
    wire [15:0] ferr_cnt;
    wire [15:0] coal_cnt;

    oht_prov_rc u_ecc_corr (
        .clk   (gclk),
        .rst   (rst),
        .clear (do_read & sel_ecc_corr),
        .inc   ({2'd0, ecc_corr_inc & ~bist_en}),
        .count (ecc_corr_cnt)
    );

    oht_prov_rc u_ecc_unc (
        .clk   (gclk),
        .rst   (rst),
        .clear (do_read & sel_ecc_unc),
        .inc   ({2'd0, ecc_uncorr_inc & ~bist_en}),
        .count (ecc_unc_cnt)
    );

    oht_prov_rc u_slip (
        .clk   (gclk),
        .rst   (rst),
        .clear (do_read & sel_slip),
        .inc   ({2'd0, slip_inc}),
        .count (slip_cnt)
    );

    oht_prov_rc u_ferr (
        .clk   (gclk),
        .rst   (rst),
        .clear (do_read & sel_ferr),
        .inc   ({2'd0, ferr_inc}),
        .count (ferr_cnt)
    );

    oht_prov_rc u_coal (
        .clk   (gclk),
        .rst   (rst),
        .clear (do_read & sel_coal),
        .inc   (coal_inc),
        .count (coal_cnt)
    );

    // READ DATA
    reg [31:0] msim_word;
    reg [31:0] msi_word;
    reg [7:0]  map_word;

    always @(*) begin
        case (msim_index)
            2'd0:    msim_word = msim[31:0];
            2'd1:    msim_word = msim[63:32];
            default: msim_word = {16'd0, msim[79:64]};
        endcase
    end

    always @(*) begin
        msi_word = 32'd0;
        for (slot = 0; slot < 20; slot = slot + 1) begin
            msi_word = msi_word | ({32{msi_hit[slot]}} & msi_acc[32*slot +: 32]);
        end
    end

    always @(*) begin
        map_word = 8'd0;
        for (slot = 0; slot < 80; slot = slot + 1) begin
            map_word = map_word | ({8{map_hit[slot]}} & {map_valid_reg[slot], map_chan_reg[slot]});
        end
    end

    always @(*) begin
        reg_rdata = ({32{sel_id}}       & {16'h0A70, 13'd0, part_id})
                  | ({32{sel_frame}}    & {20'd0, frame_len})
                  | ({32{sel_mf}}       & {23'd0, mf_len})
                  | ({32{sel_row}}      & {20'd0, row_len})
                  | ({32{sel_status}}   & {28'd0, bist_en, sched_pend, dmsim, dloomfi})
                  | ({32{sel_ecc_corr}} & {16'd0, ecc_corr_cnt})
                  | ({32{sel_ecc_unc}}  & {16'd0, ecc_unc_cnt})
                  | ({32{sel_slip}}     & {16'd0, slip_cnt})
                  | ({32{sel_ferr}}     & {16'd0, ferr_cnt})
                  | ({32{sel_coal}}     & {16'd0, coal_cnt})
                  | ({32{sel_err_inj}}  & err_inj)
                  | ({32{sel_perf_w}}   & perf_words)
                  | ({32{sel_perf_p}}   & perf_periods)
                  | ({32{sel_msim}}     & msim_word)
                  | ({32{sel_map}}      & {24'd0, map_word})
                  | ({32{sel_msi}}      & msi_word);
    end

endmodule
