// Unit testbench of the context pipeline against a byte-serial model of each channel.
module tb_ctx;

    parameter FWD_DEPTH = 4;

    // Row length of the pass in progress. The second pass uses the shortest row.
    int row_len = 37;
    localparam [47:0] FAS = 48'h28_28_28_F6_F6_F6;
    localparam SEARCH = 0;
    localparam CONFIRM = 1;
    localparam IN_FRAME = 2;

    // Channels under test: an 8-slot ODUflex, a 2-slot ODU1 and two ODU0.
    localparam FLEX = 5;
    localparam ODU1 = 9;
    localparam SLOW = 20;
    localparam SPARE = 33;

    // DUT
    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          cw_valid = 1'b0;
    reg  [6:0]   cw_chan = 7'd0;
    reg  [127:0] cw_data = 128'd0;
    reg  [15:0]  cw_dflag = 16'd0;
    reg  [31:0]  err_inj = 32'd0;
    wire         err_inj_clr;
    reg          op_valid = 1'b0;
    reg  [1:0]   op_kind = 2'd0;
    reg  [6:0]   op_chan = 7'd0;
    reg  [1:0]   op_field = 2'd0;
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
    wire [191:0] bist_rdata;

    always #5 clk = ~clk;

    oht_ctx #(.FWD_DEPTH(FWD_DEPTH)) dut (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .bist_en        (1'b0),
        .cw_valid       (cw_valid),
        .cw_chan        (cw_chan),
        .cw_data        (cw_data),
        .cw_dflag       (cw_dflag),
        .row_len        (12'(row_len)),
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
        .bist_sel       (1'b0),
        .bist_wen       (1'b0),
        .bist_waddr     (8'd0),
        .bist_wdata     (128'd0),
        .bist_ren       (1'b0),
        .bist_raddr     (8'd0),
        .bist_rdata     (bist_rdata)
    );

    // MODEL STATE
    // Byte loops run to a variable bound, which keeps the simulator from unrolling them.
    int        byte_count = 16;
    reg [39:0] model_tail [128];
    int        model_row [128];
    int        model_col [128];
    int        model_alignment [128];
    int        model_miss [128];
    reg [7:0]  model_parity [128];
    reg [7:0]  model_last [128];
    reg [7:0]  model_older [128];
    int        model_whole [128];
    reg [5:0]  model_mfas [128];
    reg        model_bdi [128];
    int        model_bdi_run [128];
    reg [2:0]  model_stat [128];
    reg [2:0]  model_stat_last [128];
    int        model_stat_run [128];
    int        model_bip [128];
    int        model_bei [128];

    // Memory rows that hold an injected error: 0 none, 1 correctable, 2 not.
    int        model_fault [128][3];
    int        model_last_entry [128];

    // EXPECTED OUTPUTS
    typedef struct packed {
        logic [6:0]  chan;
        logic [5:0]  code;
        logic [15:0] state;
    } event_t;

    typedef struct packed {
        logic [6:0] chan;
        logic [5:0] idx;
        logic [7:0] value;
    } trace_t;

    event_t    expect_event [$];
    trace_t    expect_trace [$];
    logic [31:0] expect_result [$];
    int        expect_corr = 0;
    int        expect_uncorr = 0;
    int        seen_corr = 0;
    int        seen_uncorr = 0;
    int        errors = 0;
    int        cycle = 0;
    int        events_checked = 0;
    int        traces_checked = 0;
    int        results_checked = 0;

    // COVERAGE
    int        flex_hit_middle = 0;      // FAS search hit in words 1 to 6 of a group
    int        flex_fas_middle = 0;      // frame FAS checked in words 1 to 6 of a group
    int        clear_behind = 0;         // read-clear right behind a word of its channel
    int        loss_count = 0;
    int        confirm_fail = 0;
    int        bdi_changes = 0;
    int        stat_changes = 0;
    int        bip_errors_seen = 0;
    int        same_cycle_reads = 0;
    logic      hit_in_word = 1'b0;
    int        hit_row_wrap = 0;        // a FAS hit late enough to carry the word into row 1

    function automatic void model_clear(int channel);
        model_tail[channel] = 40'd0;
        model_row[channel] = 0;
        model_col[channel] = 0;
        model_alignment[channel] = SEARCH;
        model_miss[channel] = 0;
        model_parity[channel] = 8'd0;
        model_last[channel] = 8'd0;
        model_older[channel] = 8'd0;
        model_whole[channel] = 0;
        model_mfas[channel] = 6'd0;
        model_bdi[channel] = 1'b0;
        model_bdi_run[channel] = 0;
        model_stat[channel] = 3'd0;
        model_stat_last[channel] = 3'd0;
        model_stat_run[channel] = 0;
        model_bip[channel] = 0;
        model_bei[channel] = 0;
    endfunction

    function automatic int ones(logic [7:0] value);
        int n = 0;
        for (int i = 0; i < 8; i++)
            n += int'(value[i]);
        return n;
    endfunction

    function automatic int saturate(int value);
        return (value > 65535) ? 65535 : value;
    endfunction

    // One stream byte, in the order of the specification's low-order ODU processing.
    function automatic void model_byte(int channel, logic [7:0] value, int group_index);
        logic fas_seen = ({value, model_tail[channel]} == FAS);
        int row = model_row[channel];
        int col = model_col[channel];
        logic [3:0] bei;

        if (row == 0 && col == 0) begin
            model_older[channel] = model_last[channel];
            model_last[channel] = model_parity[channel];
            model_parity[channel] = 8'd0;
            if (model_alignment[channel] == IN_FRAME && model_whole[channel] < 2)
                model_whole[channel]++;
        end
        if (col >= 14)
            model_parity[channel] ^= value;
        if (row == 0 && col == 6)
            model_mfas[channel] = value[5:0];

        if (model_alignment[channel] == IN_FRAME && row == 2) begin
            if (col == 9)
                expect_trace.push_back('{chan: 7'(channel), idx: model_mfas[channel], value: value});
            if (col == 10 && model_whole[channel] == 2) begin
                model_bip[channel] = saturate(model_bip[channel] + ones(model_older[channel] ^ value));
                if (model_older[channel] != value)
                    bip_errors_seen++;
            end
            if (col == 11) begin
                bei = value[7:4];
                if (bei <= 4'd8)
                    model_bei[channel] = saturate(model_bei[channel] + int'(bei));
                if (value[3] == model_bdi[channel]) begin
                    model_bdi_run[channel] = 0;
                end else if (model_bdi_run[channel] == 4) begin
                    model_bdi[channel] = value[3];
                    model_bdi_run[channel] = 0;
                end else begin
                    model_bdi_run[channel]++;
                end
                if (value[2:0] != model_stat_last[channel]) begin
                    model_stat_run[channel] = 0;
                end else if (model_stat_run[channel] != 0) begin
                    model_stat_run[channel] = 2;
                    model_stat[channel] = value[2:0];
                end else begin
                    model_stat_run[channel] = 1;
                end
                model_stat_last[channel] = value[2:0];
            end
        end

        col++;
        if (col == row_len) begin
            col = 0;
            row = (row + 1) % 4;
        end
        if (model_alignment[channel] == SEARCH) begin
            if (fas_seen) begin
                model_alignment[channel] = CONFIRM;
                row = 0;
                col = 6;
                hit_in_word = 1'b1;
                if (channel == FLEX && group_index >= 1 && group_index <= 6)
                    flex_hit_middle++;
            end
        end else if (model_row[channel] == 0 && model_col[channel] == 5) begin
            if (channel == FLEX && group_index >= 1 && group_index <= 6)
                flex_fas_middle++;
            if (fas_seen) begin
                model_miss[channel] = 0;
                if (model_alignment[channel] == CONFIRM) begin
                    model_alignment[channel] = IN_FRAME;
                    model_whole[channel] = 0;
                end
            end else if (model_alignment[channel] == CONFIRM || model_miss[channel] == 4) begin
                if (model_alignment[channel] == CONFIRM)
                    confirm_fail++;
                else
                    loss_count++;
                model_alignment[channel] = SEARCH;
                model_miss[channel] = 0;
            end else begin
                model_miss[channel]++;
            end
        end
        model_row[channel] = row;
        model_col[channel] = col;
        model_tail[channel] = {value, model_tail[channel][39:8]};
    endfunction

    function automatic logic [15:0] event_state(int channel, logic ecc);
        return {9'd0, ecc, 1'b0, model_stat[channel], model_bdi[channel], logic'(model_alignment[channel] != IN_FRAME)};
    endfunction

    // Memory check of an entry: an injected error counts only where the entry reads
    // the memory, that is when no entry of its channel is still in flight.
    function automatic logic model_check(int channel, logic is_clear);
        logic lost = 1'b0;
        logic fixed = 1'b0;
        if (!is_clear && cycle - model_last_entry[channel] > FWD_DEPTH) begin
            for (int r = 0; r < 3; r++) begin
                if (model_fault[channel][r] == 2)
                    lost = 1'b1;
                if (model_fault[channel][r] == 1)
                    fixed = 1'b1;
            end
        end
        if (cycle - model_last_entry[channel] == FWD_DEPTH)
            same_cycle_reads++;
        for (int r = 0; r < 3; r++)
            model_fault[channel][r] = 0;
        model_last_entry[channel] = cycle;
        if (lost) begin
            expect_uncorr++;
            model_clear(channel);
        end else if (fixed) begin
            expect_corr++;
        end
        return lost;
    endfunction

    function automatic void model_word(int channel, logic [127:0] data, logic [15:0] flag, int group_index);
        logic lost = model_check(channel, 1'b0);
        logic lof_was = (model_alignment[channel] != IN_FRAME);
        logic bdi_was = model_bdi[channel];
        logic [2:0] stat_was = model_stat[channel];
        logic [15:0] state;
        hit_in_word = 1'b0;
        for (int b = 0; b < byte_count; b++) begin
            if (flag[b])
                model_byte(channel, data[8 * b +: 8], group_index);
        end
        if (hit_in_word && model_row[channel] == 1)
            hit_row_wrap++;
        state = event_state(channel, lost);
        if (lost)
            expect_event.push_back('{chan: 7'(channel), code: 6'h05, state: state});
        else if (lof_was != state[0])
            expect_event.push_back('{chan: 7'(channel), code: 6'h01, state: state});
        else if (bdi_was != state[1])
            expect_event.push_back('{chan: 7'(channel), code: 6'h02, state: state});
        else if (stat_was != state[4:2])
            expect_event.push_back('{chan: 7'(channel), code: 6'h03, state: state});
        if (bdi_was != state[1])
            bdi_changes++;
        if (stat_was != state[4:2])
            stat_changes++;
    endfunction

    function automatic void model_op(int channel, int kind, int field);
        logic lost = model_check(channel, kind == 2);
        logic [31:0] result;
        if (lost)
            expect_event.push_back('{chan: 7'(channel), code: 6'h05, state: event_state(channel, 1'b1)});
        case (field)
            0: result = {22'd0, 2'(model_alignment[channel]), 3'd0, model_stat[channel], model_bdi[channel], logic'(model_alignment[channel] != IN_FRAME)};
            1: result = 32'(model_bip[channel]);
            2: result = 32'(model_bei[channel]);
            default: result = 32'(model_row[channel] * row_len + model_col[channel]);
        endcase
        if (kind == 2) begin
            result = 32'd0;
            model_clear(channel);
        end
        if (kind == 1 && field == 1)
            model_bip[channel] = 0;
        if (kind == 1 && field == 2)
            model_bei[channel] = 0;
        expect_result.push_back(result);
    endfunction

    // STREAM SOURCES
    // Each channel sends frames of 4 x row_len bytes with correct BIP-8 two frames
    // later, and overhead that changes with the frame number.
    int        source_pos [128];
    int        source_frame [128];
    reg [7:0]  source_parity [128];
    reg [7:0]  source_last [128];
    reg [7:0]  source_older [128];
    logic      source_bip_error [128];
    int        source_error_byte [128];

    function automatic logic fas_broken(int channel, int frame);
        if (channel == ODU1)
            return (frame >= 20 && frame <= 24) || frame == 26 || (frame >= 90 && frame <= 94);
        if (channel == FLEX)
            return (frame >= 300 && frame <= 304) || frame == 306;
        if (channel == SPARE)
            return (frame % 50) == 10;
        return 1'b0;
    endfunction

    function automatic logic [7:0] pm3_byte(int channel, int frame);
        logic [3:0] bei = 4'($urandom_range(0, 15));
        logic bdi;
        logic [2:0] stat;
        int phase = frame % 64;
        if (channel == SLOW) begin
            bei = 4'd0;
            bdi = 1'b0;
            stat = 3'd1;
        end else begin
            bdi = (phase >= 8 && phase < 16) || phase == 30 || (phase >= 40 && phase < 44);
            if (phase < 20)
                stat = 3'd1;
            else if (phase < 23)
                stat = 3'd5;
            else if (phase == 23)
                stat = 3'd3;
            else if (phase < 26)
                stat = 3'd6;
            else if (phase < 40)
                stat = 3'd6;
            else
                stat = 3'(phase % 3);
        end
        return {bei, bdi, stat};
    endfunction

    function automatic logic [7:0] source_byte(int channel);
        int pos = source_pos[channel];
        int row = pos / row_len;
        int col = pos % row_len;
        int frame = source_frame[channel];
        logic [7:0] value;

        if (pos == 0) begin
            source_older[channel] = source_last[channel];
            source_last[channel] = source_parity[channel];
            source_parity[channel] = 8'd0;
            source_bip_error[channel] = (channel != SLOW) && ($urandom_range(0, 3) == 0);
            source_error_byte[channel] = $urandom_range(14, row_len - 1);
        end

        if (row == 0 && col < 6) begin
            value = FAS[8 * col +: 8];
            if (col == 2 && fas_broken(channel, frame))
                value = 8'h00;
        end else if (row == 0 && col == 6) begin
            value = 8'(frame);
        end else if (row == 2 && col == 9) begin
            value = 8'(frame * 7 + channel);
        end else if (row == 2 && col == 10) begin
            value = source_older[channel];
        end else if (row == 2 && col == 11) begin
            value = pm3_byte(channel, frame);
        end else if (col < 14) begin
            value = 8'($urandom_range(0, 255));
        end else begin
            value = 8'($urandom_range(0, 255));
            source_parity[channel] ^= value;
            if (source_bip_error[channel] && row == 1 && col == source_error_byte[channel]) begin
                value ^= 8'(1 << (frame % 8));
            end
        end

        pos++;
        if (pos == 4 * row_len) begin
            pos = 0;
            source_frame[channel]++;
        end
        source_pos[channel] = pos;
        return value;
    endfunction

    // DRIVER
    // One process drives the inputs from a schedule, one item per cycle.
    typedef struct {
        int kind;           // 0 idle, 1 word, 2 operation, 3 arm an injection, 4 check it
        int channel;
        int group_index;    // word: index in its back-to-back group
        int op_kind;
        int op_field;
        int fault_row;      // operation: row that its write corrupts, or -1
        int fault_kind;
        logic [31:0] fields;
    } item_t;

    item_t schedule [$];

    function automatic void push(int kind, int channel, int group_index, int op_kind, int op_field);
        item_t item;
        item.kind = kind;
        item.channel = channel;
        item.group_index = group_index;
        item.op_kind = op_kind;
        item.op_field = op_field;
        item.fault_row = -1;
        item.fault_kind = 0;
        item.fields = 32'd0;
        schedule.push_back(item);
    endfunction

    function automatic void send_word(int channel, int group_index);
        push(1, channel, group_index, 0, 0);
    endfunction

    function automatic void send_op(int channel, int kind, int field);
        push(2, channel, -1, kind, field);
    endfunction

    function automatic void idle(int cycles);
        for (int i = 0; i < cycles; i++)
            push(0, 0, -1, 0, 0);
    endfunction

    // Arms an injection, then sends one read of the channel so that its write carries it.
    // A word right behind the read takes the context from the read and hides the error.
    function automatic void inject(int channel, int row, int kind, logic [31:0] fields, logic follow);
        item_t item;
        idle(FWD_DEPTH + 4);
        item.kind = 3;
        item.channel = channel;
        item.group_index = -1;
        item.op_kind = 0;
        item.op_field = 0;
        item.fault_row = row;
        item.fault_kind = kind;
        item.fields = fields | 32'h8000_0000 | (32'(row) << 24);
        schedule.push_back(item);
        item.kind = 2;
        schedule.push_back(item);
        if (follow)
            send_word(channel, -1);
        idle(FWD_DEPTH + 4);
        push(4, channel, -1, 0, 0);
    endfunction

    always @(negedge clk) begin
        item_t item;
        logic [127:0] data;
        logic [15:0] flag;
        cw_valid <= 1'b0;
        op_valid <= 1'b0;
        if (!rst && schedule.size() != 0) begin
            item = schedule.pop_front();
            case (item.kind)
                1: begin
                    for (int b = 0; b < byte_count; b++) begin
                        flag[b] = ($urandom_range(0, 15) != 0);
                        data[8 * b +: 8] = flag[b] ? source_byte(item.channel) : 8'($urandom_range(0, 255));
                    end
                    model_word(item.channel, data, flag, item.group_index);
                    cw_valid <= 1'b1;
                    cw_chan <= 7'(item.channel);
                    cw_data <= data;
                    cw_dflag <= flag;
                end
                2: begin
                    model_op(item.channel, item.op_kind, item.op_field);
                    if (item.fault_row >= 0)
                        model_fault[item.channel][item.fault_row] = item.fault_kind;
                    op_valid <= 1'b1;
                    op_kind <= 2'(item.op_kind);
                    op_chan <= 7'(item.channel);
                    op_field <= 2'(item.op_field);
                end
                3: begin
                    err_inj <= item.fields;
                end
                4: begin
                    if (err_inj[31]) begin
                        $display("ERROR cycle %0d: injection into channel %0d never applied", cycle, item.channel);
                        errors++;
                    end
                end
                default: begin
                end
            endcase
        end
        cycle++;
    end

    always @(posedge clk) begin
        if (op_valid && !op_ready) begin
            $display("ERROR cycle %0d: operation not taken", cycle);
            errors++;
        end
    end

    // MONITORS
    always @(posedge clk) begin
        if (!rst && $isunknown({cevt_valid, tti_valid, op_done, op_ready, ecc_corr_inc, ecc_uncorr_inc, err_inj_clr})) begin
            $display("ERROR cycle %0d: unknown control output", cycle);
            errors++;
        end
        if (err_inj_clr)
            err_inj[31] <= 1'b0;

        if (cevt_valid) begin
            if (expect_event.size() == 0) begin
                $display("ERROR cycle %0d: unexpected event chan %0d code %0h state %0h", cycle, cevt_chan, cevt_code, cevt_state);
                errors++;
            end else begin
                event_t e;
                e = expect_event.pop_front();
                if (e.chan !== cevt_chan || e.code !== cevt_code || e.state !== cevt_state) begin
                    $display("ERROR cycle %0d: event chan %0d code %0h state %0h, expected chan %0d code %0h state %0h",
                             cycle, cevt_chan, cevt_code, cevt_state, e.chan, e.code, e.state);
                    errors++;
                end
                events_checked++;
            end
        end

        if (tti_valid) begin
            if (expect_trace.size() == 0) begin
                $display("ERROR cycle %0d: unexpected trace byte chan %0d", cycle, tti_chan);
                errors++;
            end else begin
                trace_t t;
                t = expect_trace.pop_front();
                if (t.chan !== tti_chan || t.idx !== tti_idx || t.value !== tti_byte) begin
                    $display("ERROR cycle %0d: trace chan %0d idx %0d byte %0h, expected chan %0d idx %0d byte %0h",
                             cycle, tti_chan, tti_idx, tti_byte, t.chan, t.idx, t.value);
                    errors++;
                end
                traces_checked++;
            end
        end

        if (op_done) begin
            if (expect_result.size() == 0) begin
                $display("ERROR cycle %0d: unexpected operation result", cycle);
                errors++;
            end else begin
                logic [31:0] want;
                want = expect_result.pop_front();
                if (want !== op_rdata) begin
                    $display("ERROR cycle %0d: operation result %0h, expected %0h", cycle, op_rdata, want);
                    errors++;
                end
                results_checked++;
            end
        end

        if (ecc_corr_inc)
            seen_corr++;
        if (ecc_uncorr_inc)
            seen_uncorr++;
    end

    // SCHEDULES
    // Fixed period of twelve cycles: eight ODUflex words, the register slot right
    // behind them, two ODU1 words and one ODU0 word.
    function automatic void fixed_period(int period);
        int op_index = period % 8;
        for (int w = 0; w < 8; w++)
            send_word(FLEX, w);
        case (op_index)
            0: send_op(FLEX, 1, 1);
            1: send_op(FLEX, 1, 2);
            2: send_op(FLEX, 0, 0);
            3: send_op(FLEX, 0, 3);
            4: send_op(ODU1, 1, 1);
            5: send_op(ODU1, 1, 2);
            6: send_op(SLOW, 0, 1);
            default: send_op(SPARE, 0, 0);
        endcase
        if (op_index <= 3)
            clear_behind++;
        send_word(ODU1, 0);
        send_word(ODU1, 1);
        send_word((period % 2 == 0) ? SLOW : SPARE, 0);
    endfunction

    // Random bursts of one channel, with register operations in the gaps.
    function automatic void random_cycles(int cycles);
        int channels [4] = '{FLEX, ODU1, SLOW, SPARE};
        int done = 0;
        while (done < cycles) begin
            int pick = $urandom_range(0, 11);
            if (pick == 0) begin
                int channel = channels[$urandom_range(0, 3)];
                int roll = $urandom_range(0, 19);
                if (roll == 0)
                    send_op(channel, 2, 0);
                else
                    send_op(channel, (roll < 8) ? 1 : 0, $urandom_range(0, 3));
                done++;
            end else if (pick == 1) begin
                idle(1);
                done++;
            end else begin
                int channel = channels[$urandom_range(0, 3)];
                int run = $urandom_range(1, 8);
                for (int w = 0; w < run; w++)
                    send_word(channel, -1);
                done += run;
            end
        end
    endfunction

    // RUN
    function automatic void start_sources();
        for (int channel = 0; channel < 128; channel++) begin
            model_clear(channel);
            for (int r = 0; r < 3; r++)
                model_fault[channel][r] = 0;
            source_pos[channel] = $urandom_range(0, 4 * row_len - 1);
            source_frame[channel] = 0;
            source_parity[channel] = 8'd0;
            source_last[channel] = 8'd0;
            source_older[channel] = 8'd0;
            source_bip_error[channel] = 1'b0;
            source_error_byte[channel] = 14;
        end
    endfunction

    task automatic run_pass();
        // Provisioning clears the contexts, which start out as random memory.
        start_sources();
        send_op(FLEX, 2, 0);
        send_op(ODU1, 2, 0);
        send_op(SLOW, 2, 0);
        send_op(SPARE, 2, 0);
        idle(8);

        for (int period = 0; period < 1500; period++)
            fixed_period(period);
        wait (schedule.size() == 0);

        if (model_alignment[FLEX] != IN_FRAME || model_alignment[ODU1] != IN_FRAME || model_alignment[SLOW] != IN_FRAME) begin
            $display("ERROR: row length %0d: channels not in frame after the fixed schedule", row_len);
            errors++;
        end
        if (model_bip[SLOW] != 0) begin
            $display("ERROR: row length %0d: BIP errors counted on a clean channel", row_len);
            errors++;
        end

        // SEC-DED single, double, check bit and address errors.
        inject(SLOW, 0, 1, 32'h0000_0043, 1'b0);
        for (int period = 0; period < 6; period++)
            fixed_period(period);
        inject(ODU1, 1, 2, 32'h0000_4543, 1'b0);
        for (int period = 0; period < 6; period++)
            fixed_period(period);
        inject(FLEX, 2, 2, 32'h0010_0000, 1'b0);
        for (int period = 0; period < 6; period++)
            fixed_period(period);
        inject(SPARE, 2, 1, 32'h0000_007C, 1'b0);
        for (int period = 0; period < 6; period++)
            fixed_period(period);
        inject(SLOW, 0, 2, 32'h0000_4140, 1'b1);
        for (int period = 0; period < 6; period++)
            fixed_period(period);

        random_cycles(12000);

        for (int period = 0; period < 200; period++)
            fixed_period(period);
        send_op(FLEX, 0, 1);
        send_op(FLEX, 0, 2);
        send_op(ODU1, 0, 0);
        send_op(SLOW, 0, 3);
        idle(20);
        wait (schedule.size() == 0);
        repeat (2) @(negedge clk);
    endtask

    initial begin
        for (int channel = 0; channel < 128; channel++)
            model_last_entry[channel] = -100;

        repeat (4) @(negedge clk);
        rst <= 1'b0;
        idle(2);

        run_pass();
        row_len = 16;
        run_pass();

        // RESULTS
        if (expect_event.size() != 0 || expect_trace.size() != 0 || expect_result.size() != 0) begin
            $display("ERROR: outputs missing: %0d events, %0d trace bytes, %0d results",
                     expect_event.size(), expect_trace.size(), expect_result.size());
            errors++;
        end
        if (seen_corr != expect_corr || seen_uncorr != expect_uncorr) begin
            $display("ERROR: corrected %0d (expected %0d), uncorrectable %0d (expected %0d)",
                     seen_corr, expect_corr, seen_uncorr, expect_uncorr);
            errors++;
        end
        if (flex_hit_middle == 0 || clear_behind == 0 || loss_count == 0 || confirm_fail == 0
            || bdi_changes == 0 || stat_changes == 0 || bip_errors_seen == 0 || expect_uncorr < 4 || expect_corr < 4
            || hit_row_wrap == 0) begin
            $display("ERROR: a case was not reached");
            errors++;
        end

        $display("FWD_DEPTH %0d: %0d events, %0d trace bytes, %0d results checked", FWD_DEPTH, events_checked, traces_checked, results_checked);
        $display("FWD_DEPTH %0d: search hits in mid-group words %0d, frame FAS in mid-group words %0d, losses %0d, confirm failures %0d",
                 FWD_DEPTH, flex_hit_middle, flex_fas_middle, loss_count, confirm_fail);
        $display("FWD_DEPTH %0d: BDI changes %0d, STAT changes %0d, BIP mismatches %0d, corrected %0d, uncorrectable %0d, reads beside a write %0d, hits into row 1 %0d",
                 FWD_DEPTH, bdi_changes, stat_changes, bip_errors_seen, seen_corr, seen_uncorr, same_cycle_reads, hit_row_wrap);
        if (errors != 0) begin
            $display("FAIL FWD_DEPTH %0d: %0d errors", FWD_DEPTH, errors);
            $fatal(1);
        end
        $display("PASS FWD_DEPTH %0d", FWD_DEPTH);
        $finish;
    end

endmodule
