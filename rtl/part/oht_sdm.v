// Slot demultiplexer: corner turn of the input words into single-slot words.
module oht_sdm (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            test_mode,
    input  wire            bist_en,

    // INPUT WORD
    input  wire            in_valid,
    input  wire            in_sof,
    input  wire [127:0]    in_data,
    input  wire [15:0]     in_dflag,

    // SLOT MAP
    input  wire [80*7-1:0] map_chan,
    input  wire [79:0]     map_valid,
    input  wire            map_change,

    input  wire            perf_snap,

    // BIST PORT
    input  wire            bist_sel,
    input  wire            bist_wen,
    input  wire [7:0]      bist_waddr,
    input  wire [127:0]    bist_wdata,
    input  wire            bist_ren,
    input  wire [7:0]      bist_raddr,
    output wire [511:0]    bist_rdata,

    // SLOT WORD STREAM
    output wire            sw_valid,
    output wire [127:0]    sw_data,
    output wire [15:0]     sw_dflag,
    output wire [6:0]      sw_chan,
    output wire [2:0]      sw_idx,
    output wire [3:0]      sw_n,
    output wire            sw_flush,

    output reg             slip,
    output wire            sched_pend,
    output wire [15:0]     next_mask,     // slots of the next input word that may be provisioned
    output wire [31:0]     perf_words,
    output wire [31:0]     perf_periods
);

    wire         gclk;
    wire         bist_mode;

    // BLOCK COUNTER
    reg          started;      // a slot_sof has started the block count
    reg  [2:0]   group;        // k mod 5
    reg  [3:0]   byte_index;   // k div 5
    reg          write_buf;
    reg          halted;
    wire         accept;
    wire         sof;
    wire         first_sof;
    wire         slip_now;
    wire         restart;
    wire         write_now;
    wire [2:0]   group_now;
    wire [3:0]   byte_now;
    wire         block_end;
    wire         idle;
    wire         flush_now;

    // READER
    reg          reader_on;    // a complete block is waiting to be read
    reg          read_buf;
    reg  [6:0]   entry;
    wire         fire;
    wire [6:0]   lookup_slot;
    wire [6:0]   lookup_chan;
    wire [3:0]   lookup_size;
    wire [6:0]   read_count;
    wire         read_busy;

    // WRITE STAGE
    reg          word_valid;
    reg  [127:0] word_data;
    reg  [15:0]  word_flags;
    reg  [2:0]   word_group;
    reg  [3:0]   word_byte;
    reg          word_buf;
    reg  [15:0]  word_mask;
    wire [79:0]  write_mask;
    reg  [15:0]  group_mask;

    // BANKS
    wire [7:0]      bank_wen;
    wire [8*6-1:0]  bank_waddr;
    wire [8*64-1:0] bank_wdata;
    wire [8*64-1:0] bank_wmask;
    wire            bank_ren;
    wire [5:0]      bank_raddr;
    wire [8*64-1:0] bank_rdata;

    wire            flag_valid;
    wire [6:0]      flag_slot;
    wire            flag_buf;
    wire [15:0]     flag_data;

    // BRANCH GATES
    // The counter, the word stage and the banks take every input word. The
    // schedule, the flag arrays, the write rotator and the read side hold most
    // of the flops and have gates of their own, which open only for a
    // provisioned slot, a read or a schedule build.
    wire sched_clk;
    wire flags_clk;
    wire wrot_clk;
    wire read_clk;

    oht_icg u_branch_gate (
        .clk     (clk),
        .en      (rst | in_valid | bist_mode | halted | slip | word_valid | (|bank_wen) | bank_ren),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    oht_icg u_sched_gate (
        .clk     (clk),
        .en      (rst | map_change | sched_pend),
        .test_en (scan_en),
        .gclk    (sched_clk)
    );

    oht_icg u_flags_gate (
        .clk     (clk),
        .en      (rst | word_valid | flag_valid),
        .test_en (scan_en),
        .gclk    (flags_clk)
    );

    oht_icg u_wrot_gate (
        .clk     (clk),
        .en      (rst | word_valid | (|bank_wen)),
        .test_en (scan_en),
        .gclk    (wrot_clk)
    );

    oht_icg u_read_gate (
        .clk     (clk),
        .en      (rst | fire | flush_now | read_busy),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    // BLOCK COUNTER
    // A slot_sof with k mod 5 not 0 is a slip: the reader stops, both buffers
    // are dropped and the slip word starts a new block in the same buffer.
    // BIST takes the banks, so it stops the count until the next slot_sof.
    assign bist_mode = bist_en | bist_sel;
    assign accept    = in_valid & ~bist_mode;
    assign sof       = accept & in_sof;
    assign first_sof = sof & ~started;
    assign slip_now  = sof & started & (group != 3'd0);
    assign restart   = first_sof | slip_now;
    assign write_now = accept & (started | in_sof);
    assign group_now = restart ? 3'd0 : group;
    assign byte_now  = restart ? 4'd0 : byte_index;
    assign block_end = write_now & (group_now == 3'd4) & (byte_now == 4'd15);
    assign idle      = ~started & ~sof;
    assign flush_now = slip_now | (bist_mode & ~halted);

    always @(posedge gclk) begin
        if (rst) begin
            started    <= 1'b0;
            group      <= 3'd0;
            byte_index <= 4'd0;
            write_buf  <= 1'b0;
            halted     <= 1'b0;
            slip       <= 1'b0;
        end else begin
            halted <= bist_mode;
            slip   <= slip_now;
            if (bist_mode)
                started <= 1'b0;
            else if (first_sof)
                started <= 1'b1;
            if (write_now) begin
                if (group_now == 3'd4) begin
                    group      <= 3'd0;
                    byte_index <= byte_now + 4'd1;
                end else begin
                    group      <= group_now + 3'd1;
                    byte_index <= byte_now;
                end
            end
            if (block_end)
                write_buf <= ~write_buf;
        end
    end

    // NEXT WORD
    // The input registers keep only the bytes of provisioned slots. The group
    // of the next word follows from the counter. Before the first slot_sof,
    // in BIST and while a new schedule is handed over, every byte is kept.
    wire [2:0]  next_group;
    wire        next_all;
    reg  [15:0] next_group_mask;

    assign next_group = write_now ? ((group_now == 3'd4) ? 3'd0 : group_now + 3'd1) : group;
    assign next_all   = ~started | bist_mode | sched_pend;

    always @(*) begin
        case (next_group)
            3'd0:    next_group_mask = write_mask[15:0];
            3'd1:    next_group_mask = write_mask[31:16];
            3'd2:    next_group_mask = write_mask[47:32];
            3'd3:    next_group_mask = write_mask[63:48];
            3'd4:    next_group_mask = write_mask[79:64];
            default: next_group_mask = 16'd0;
        endcase
    end

    assign next_mask = next_group_mask | {16{next_all}};

    // READER
    assign fire = accept & reader_on & ~slip_now & (entry < read_count);

    always @(posedge gclk) begin
        if (rst) begin
            reader_on <= 1'b0;
            read_buf  <= 1'b0;
            entry     <= 7'd0;
        end else begin
            if (bist_mode | slip_now)
                reader_on <= 1'b0;
            else if (block_end)
                reader_on <= 1'b1;
            if (block_end) begin
                read_buf <= write_buf;
                entry    <= 7'd0;
            end else if (fire) begin
                entry <= entry + 7'd1;
            end
        end
    end

    // SCHEDULE
    oht_sdm_sched u_sched (
        .clk          (sched_clk),
        .rst          (rst),
        .map_chan     (map_chan),
        .map_valid    (map_valid),
        .map_change   (map_change),
        .idle         (idle),
        .block_end    (block_end),
        .lookup_index (entry),
        .lookup_slot  (lookup_slot),
        .lookup_chan  (lookup_chan),
        .lookup_size  (lookup_size),
        .read_count   (read_count),
        .write_mask   (write_mask),
        .sched_pend   (sched_pend)
    );

    // WRITE STAGE
    always @(*) begin
        case (group_now)
            3'd0:    group_mask = write_mask[15:0];
            3'd1:    group_mask = write_mask[31:16];
            3'd2:    group_mask = write_mask[47:32];
            3'd3:    group_mask = write_mask[63:48];
            3'd4:    group_mask = write_mask[79:64];
            default: group_mask = 16'd0;
        endcase
    end

    // Only a word that carries a provisioned slot enters the write stage.
    wire word_load;

    assign word_load = write_now & (|group_mask);

    always @(posedge gclk) begin
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= word_load;
    end

    always @(posedge gclk) begin
        if (word_load) begin
            word_data  <= in_data;
            word_flags <= in_dflag;
            word_group <= group_now;
            word_byte  <= byte_now;
            word_buf   <= write_buf;
            word_mask  <= group_mask;
        end
    end

    oht_sdm_wrot u_wrot (
        .clk        (wrot_clk),
        .rst        (rst),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_group (word_group),
        .word_byte  (word_byte),
        .word_buf   (word_buf),
        .word_mask  (word_mask),
        .bank_wen   (bank_wen),
        .bank_waddr (bank_waddr),
        .bank_wdata (bank_wdata),
        .bank_wmask (bank_wmask)
    );

    // FLAG ARRAYS
    oht_sdm_flags u_flags (
        .clk         (flags_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .write_valid (word_valid),
        .write_group (word_group),
        .write_byte  (word_byte),
        .write_buf   (word_buf),
        .write_flags (word_flags),
        .read_valid  (flag_valid),
        .read_slot   (flag_slot),
        .read_buf    (flag_buf),
        .read_flags  (flag_data)
    );

    // READ SIDE
    oht_sdm_read u_read (
        .clk        (read_clk),
        .rst        (rst),
        .fire       (fire),
        .fire_first (entry == 7'd0),
        .fire_slot  (lookup_slot),
        .fire_chan  (lookup_chan),
        .fire_size  (lookup_size),
        .fire_buf   (read_buf),
        .flush      (flush_now),
        .flag_valid (flag_valid),
        .flag_slot  (flag_slot),
        .flag_buf   (flag_buf),
        .flag_data  (flag_data),
        .bank_ren   (bank_ren),
        .bank_raddr (bank_raddr),
        .bank_rdata (bank_rdata),
        .sw_valid   (sw_valid),
        .sw_data    (sw_data),
        .sw_dflag   (sw_dflag),
        .sw_chan    (sw_chan),
        .sw_idx     (sw_idx),
        .sw_n       (sw_n),
        .sw_flush   (sw_flush),
        .busy       (read_busy)
    );

    // BANKS
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            sram_2p64x64 u_bank (
                .clk        (gclk),
                .scan_en    (scan_en),
                .test_mode  (test_mode),
                .wen        (bank_wen[bank]),
                .waddr      (bank_waddr[6*bank +: 6]),
                .wdata      (bank_wdata[64*bank +: 64]),
                .wmask      (bank_wmask[64*bank +: 64]),
                .ren        (bank_ren),
                .raddr      (bank_raddr),
                .bist_sel   (bist_sel),
                .bist_wen   (bist_wen),
                .bist_waddr (bist_waddr[5:0]),
                .bist_wdata (bist_wdata[63:0]),
                .bist_ren   (bist_ren),
                .bist_raddr (bist_raddr[5:0]),
                .rdata      (bank_rdata[64*bank +: 64])
            );
        end
    endgenerate

    assign bist_rdata = bank_rdata;

    // The BIST bus is shared with the wider macros of the partition.
    wire unused_bist = &{1'b0, bist_waddr[7:6], bist_raddr[7:6], bist_wdata[127:64]};

    // PERFORMANCE COUNTERS
    oht_sdm_perf u_perf (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .word         (sw_valid),
        .snap         (perf_snap),
        .perf_words   (perf_words),
        .perf_periods (perf_periods)
    );

endmodule
