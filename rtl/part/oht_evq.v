// Event queue with the channel state table, pending bits and the 16-entry event FIFO.
module oht_evq (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [2:0]  part_id,
    input  wire        bist_en,

    // CHANNEL EVENTS
    input  wire        cevt_valid,
    input  wire [6:0]  cevt_chan,
    input  wire [5:0]  cevt_code,
    input  wire [15:0] cevt_state,
    input  wire        tevt_valid,
    input  wire [6:0]  tevt_chan,
    input  wire        tevt_dtim,

    // PARTITION EVENTS
    input  wire        pevt_loomfi,
    input  wire        pevt_msim,
    input  wire        slip,
    input  wire        dloomfi,
    input  wire        dmsim,

    input  wire        clear_req,
    input  wire [6:0]  clear_chan,

    // EVENT STREAM
    output reg         evt_valid,
    output wire [31:0] evt_data,
    input  wire        evt_ready,

    output reg  [2:0]  coal_inc,
    output wire        busy
);

    localparam [5:0] CODE_TIM    = 6'h04;
    localparam [5:0] CODE_ECC    = 6'h05;
    localparam [5:0] CODE_STATE  = 6'h06;
    localparam [5:0] CODE_MSIM   = 6'h10;
    localparam [5:0] CODE_SLIP   = 6'h11;
    localparam [5:0] CODE_LOOMFI = 6'h12;
    localparam [6:0] PART_CHAN   = 7'd127;

    integer chan;

    // BRANCH CLOCK GATE
    wire gclk;
    wire gate_en;

    assign gate_en = rst | cevt_valid | tevt_valid | pevt_loomfi | pevt_msim | slip | clear_req | busy;

    oht_icg u_gate (
        .clk     (clk),
        .en      (gate_en),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // INPUT STAGE
    // Channel and TIM events are dropped while bist_en is high, because every context
    // and trace read in that time returns BIST data.
    reg       in_cevt;
    reg [6:0] in_cevt_chan;
    reg [5:0] in_cevt_code;
    reg       in_cevt_ecc;
    reg [4:0] in_cevt_state;
    reg       in_tevt;
    reg [6:0] in_tevt_chan;
    reg       in_tevt_dtim;
    reg       in_loomfi;
    reg       in_msim;
    reg       in_slip;
    reg       in_dloomfi;
    reg       in_dmsim;
    reg       in_clear;
    reg [6:0] in_clear_chan;

    always @(posedge gclk) begin
        if (rst) begin
            in_cevt   <= 1'b0;
            in_tevt   <= 1'b0;
            in_loomfi <= 1'b0;
            in_msim   <= 1'b0;
            in_slip   <= 1'b0;
            in_clear  <= 1'b0;
        end else begin
            in_cevt   <= cevt_valid & ~bist_en;
            in_tevt   <= tevt_valid & ~bist_en;
            in_loomfi <= pevt_loomfi;
            in_msim   <= pevt_msim;
            in_slip   <= slip;
            in_clear  <= clear_req;
        end
    end

    always @(posedge gclk) begin
        if (cevt_valid) begin
            in_cevt_chan  <= cevt_chan;
            in_cevt_code  <= cevt_code;
            in_cevt_ecc   <= cevt_state[6] | (cevt_code == CODE_ECC);
            in_cevt_state <= cevt_state[4:0];
        end
        if (tevt_valid) begin
            in_tevt_chan <= tevt_chan;
            in_tevt_dtim <= tevt_dtim;
        end
        if (clear_req)
            in_clear_chan <= clear_chan;
    end

    // The levels are sampled beside their change pulses, so the partition state moves
    // only when the gate is open for the pulse.
    always @(posedge gclk) begin
        if (rst) begin
            in_dloomfi <= 1'b1;
            in_dmsim   <= 1'b0;
        end else begin
            in_dloomfi <= dloomfi;
            in_dmsim   <= dmsim;
        end
    end

    // STATE TABLE
    // A channel entry holds dLOF in bit 0, dBDI in bit 1, STAT in bits 4:2 and dTIM in
    // bit 5. The ECC sticky bits sit in their own vector.
    reg [5:0]  chan_state [0:79];
    reg [79:0] ecc_sticky;
    reg        slip_sticky;
    reg [80:0] pending;

    // CHANNEL DECODE
    // Table reads are AND-OR trees over one-hot selects, so that no read can index past
    // the 80 entries. The reset clears every channel as a clear does. It lasts at least
    // two cycles (the top's synchronizer), so an event registered before it is overwritten.
    wire [79:0] cevt_hit;
    wire [79:0] tevt_hit;
    wire [79:0] clear_hit;

    assign cevt_hit  = in_cevt ? (80'd1 << in_cevt_chan) : 80'd0;
    assign tevt_hit  = in_tevt ? (80'd1 << in_tevt_chan) : 80'd0;
    assign clear_hit = rst ? {80{1'b1}} : (in_clear ? (80'd1 << in_clear_chan) : 80'd0);

    // TABLE READS
    reg [5:0] cevt_old;
    reg       cevt_old_ecc;
    reg [5:0] tevt_old;
    reg       tevt_old_ecc;

    always @(*) begin
        cevt_old     = 6'd0;
        cevt_old_ecc = 1'b0;
        tevt_old     = 6'd0;
        tevt_old_ecc = 1'b0;
        for (chan = 0; chan < 80; chan = chan + 1) begin
            cevt_old     = cevt_old | ({6{cevt_hit[chan]}} & chan_state[chan]);
            cevt_old_ecc = cevt_old_ecc | (cevt_hit[chan] & ecc_sticky[chan]);
            tevt_old     = tevt_old | ({6{tevt_hit[chan]}} & chan_state[chan]);
            tevt_old_ecc = tevt_old_ecc | (tevt_hit[chan] & ecc_sticky[chan]);
        end
    end

    // MERGED VALUES
    wire       same_ct;
    wire       cevt_cleared;
    wire       tevt_cleared;
    wire       cevt_ecc_now;
    wire       cevt_dtim_now;
    wire [6:0] cevt_value;
    wire [6:0] tevt_value;
    wire       part_event;
    wire [5:0] part_code;
    wire [2:0] part_value;
    wire [1:0] part_count;

    assign same_ct      = in_cevt & in_tevt & (in_cevt_chan == in_tevt_chan);
    assign cevt_cleared = in_clear & (in_clear_chan == in_cevt_chan);
    assign tevt_cleared = in_clear & (in_clear_chan == in_tevt_chan);

    assign cevt_ecc_now  = (cevt_old_ecc & ~cevt_cleared) | in_cevt_ecc;
    assign cevt_dtim_now = same_ct ? in_tevt_dtim : (cevt_old[5] & ~cevt_cleared);
    assign cevt_value    = {cevt_ecc_now, cevt_dtim_now, in_cevt_state};

    reg       tevt_ecc_now;
    reg [4:0] tevt_low;

    always @(*) begin
        if (same_ct) begin
            tevt_ecc_now = cevt_ecc_now;
            tevt_low     = in_cevt_state;
        end else if (tevt_cleared) begin
            tevt_ecc_now = 1'b0;
            tevt_low     = 5'b00001;
        end else begin
            tevt_ecc_now = tevt_old_ecc;
            tevt_low     = tevt_old[4:0];
        end
    end

    assign tevt_value = {tevt_ecc_now, in_tevt_dtim, tevt_low};

    // Partition events of one cycle share one word with the lowest code.
    assign part_event = in_loomfi | in_msim | in_slip;
    assign part_code  = in_msim ? CODE_MSIM : (in_slip ? CODE_SLIP : CODE_LOOMFI);
    assign part_value = {slip_sticky | in_slip, in_dmsim, in_dloomfi};
    assign part_count = {1'b0, in_loomfi} + {1'b0, in_msim} + {1'b0, in_slip};

    // SERVICE CANDIDATE
    // The candidate is kept as the mask of entries at or above it, so the round-robin
    // loop starts from a register without decoding an index.
    reg  [80:0] serve_mask;
    reg  [6:0]  serve_index;
    reg         serve_valid;
    wire [80:0] serve_next;
    wire [6:0]  serve_grant;
    wire [80:0] serve_hot;
    wire        serve_live;
    reg  [6:0]  serve_value;

    oht_evq_rr u_rr (
        .request   (pending),
        .last_mask (serve_mask[79:0]),
        .next_mask (serve_next),
        .grant     (serve_grant)
    );

    always @(posedge gclk) begin
        if (rst) begin
            serve_mask  <= 81'd0;
            serve_index <= 7'd0;
            serve_valid <= 1'b0;
        end else begin
            serve_mask  <= serve_next;
            serve_index <= serve_grant;
            serve_valid <= |pending;
        end
    end

    assign serve_hot  = serve_mask & ~{serve_mask[79:0], 1'b0};
    assign serve_live = serve_valid & (|(pending & serve_hot));

    // A STATE word of a channel that is cleared in the same cycle carries the cleared state.
    wire serve_cleared;

    assign serve_cleared = in_clear & (in_clear_chan == serve_index);

    always @(*) begin
        serve_value = {4'd0, {3{serve_hot[80]}} & part_value};
        for (chan = 0; chan < 80; chan = chan + 1)
            serve_value = serve_value | ({7{serve_hot[chan]}} & {ecc_sticky[chan], chan_state[chan]});
    end

    // FIFO WRITE ARBITRATION
    reg  [4:0] count;
    wire       room;
    wire       write_cevt;
    wire       write_tevt;
    wire       write_part;
    wire       write_serve;
    wire       lost_cevt;
    wire       lost_tevt;
    wire       lost_part;
    wire       push;

    assign room        = ~count[4];
    assign write_cevt  = room & in_cevt;
    assign write_tevt  = room & in_tevt & ~in_cevt;
    assign write_part  = room & part_event & ~in_cevt & ~in_tevt;
    assign write_serve = room & serve_live & ~in_cevt & ~in_tevt & ~part_event;
    assign lost_cevt   = in_cevt & ~write_cevt;
    assign lost_tevt   = in_tevt & ~write_tevt;
    assign lost_part   = part_event & ~write_part;
    assign push        = write_cevt | write_tevt | write_part | write_serve;

    reg [6:0] push_chan;
    reg [5:0] push_code;
    reg [6:0] push_value;

    always @(*) begin
        if (in_cevt) begin
            push_chan  = in_cevt_chan;
            push_code  = in_cevt_code;
            push_value = cevt_value;
        end else if (in_tevt) begin
            push_chan  = in_tevt_chan;
            push_code  = CODE_TIM;
            push_value = tevt_value;
        end else if (part_event) begin
            push_chan  = PART_CHAN;
            push_code  = part_code;
            push_value = {4'd0, part_value};
        end else begin
            push_chan  = serve_hot[80] ? PART_CHAN : serve_index;
            push_code  = CODE_STATE;
            push_value = serve_cleared ? 7'd1 : serve_value;
        end
    end

    always @(posedge gclk) begin
        if (rst)
            coal_inc <= 3'd0;
        else
            coal_inc <= {2'd0, lost_cevt} + {2'd0, lost_tevt} + {1'b0, part_count} - {2'd0, write_part};
    end

    wire [80:0] serve_hit;

    assign serve_hit = {81{write_serve}} & serve_hot;

    // CHANNEL STATE UPDATE
    // A clear and an event of the same channel in one cycle apply the clear first,
    // because the event comes from a word behind the clear in the pipeline.
    always @(posedge gclk) begin
        for (chan = 0; chan < 80; chan = chan + 1) begin
            if (cevt_hit[chan])
                chan_state[chan][4:0] <= in_cevt_state;
            else if (clear_hit[chan])
                chan_state[chan][4:0] <= 5'b00001;
            if (tevt_hit[chan])
                chan_state[chan][5] <= in_tevt_dtim;
            else if (clear_hit[chan])
                chan_state[chan][5] <= 1'b0;
        end
    end

    // STICKY BITS AND PENDING BITS
    // Any event that enters the FIFO carries the sticky bit of its channel, so entry clears it.
    // A TIM event merged into its channel's word is counted as coalesced but sets no pending
    // bit, and when the merged word can't enter, the channel event's loss sets the same bit.
    wire [80:0] entered;
    wire [80:0] lost;
    wire [79:0] ecc_new;

    assign entered = {write_part, {80{write_cevt}} & cevt_hit} | {1'b0, {80{write_tevt}} & tevt_hit} | serve_hit;
    assign lost    = {lost_part, {80{lost_cevt}} & cevt_hit} | {1'b0, {80{lost_tevt & ~same_ct}} & tevt_hit};
    assign ecc_new = {80{in_cevt_ecc}} & cevt_hit;

    always @(posedge gclk) begin
        for (chan = 0; chan < 80; chan = chan + 1) begin
            if (entered[chan])
                ecc_sticky[chan] <= 1'b0;
            else if (clear_hit[chan] | ecc_new[chan])
                ecc_sticky[chan] <= ecc_new[chan];
        end
    end

    always @(posedge gclk) begin
        if (rst)
            slip_sticky <= 1'b0;
        else if (entered[80])
            slip_sticky <= 1'b0;
        else if (in_slip)
            slip_sticky <= 1'b1;
    end

    // A clear that changes a channel's state sets its pending bit, so that a STATE word
    // follows every word of the channel still queued here or in the top's merger. With the
    // pending bit clear, the channel's last word carries the state in the table.
    reg [79:0] clear_change;

    always @(*) begin
        for (chan = 0; chan < 80; chan = chan + 1)
            clear_change[chan] = clear_hit[chan] & (chan_state[chan] != 6'b000001);
    end

    always @(posedge gclk) begin
        if (rst)
            pending <= 81'd0;
        else
            pending <= lost | ((pending | {1'b0, clear_change}) & ~entered);
    end

    // FIFO
    reg [19:0] fifo [0:15];
    reg [3:0]  write_ptr;
    reg [3:0]  read_ptr;
    wire       pop;

    assign pop = (count != 5'd0) & (~evt_valid | evt_ready);

    always @(posedge gclk) begin
        if (push)
            fifo[write_ptr] <= {push_chan, push_code, push_value};
    end

    always @(posedge gclk) begin
        if (rst) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 5'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
            if (push & ~pop)
                count <= count + 5'd1;
            if (pop & ~push)
                count <= count - 5'd1;
        end
    end

    // OUTPUT REGISTER
    reg [2:0]  out_part;
    reg [19:0] out_word;

    always @(posedge gclk) begin
        if (rst)
            evt_valid <= 1'b0;
        else if (pop)
            evt_valid <= 1'b1;
        else if (evt_ready)
            evt_valid <= 1'b0;
    end

    always @(posedge gclk) begin
        if (pop) begin
            out_part <= part_id;
            out_word <= fifo[read_ptr];
        end
    end

    assign evt_data = {out_part, out_word[19:7], 9'd0, out_word[6:0]};

    assign busy = in_cevt | in_tevt | part_event | in_clear | (count != 5'd0) | evt_valid | (|pending);

endmodule
