// Multiframe unit: MFAS and OMFI tracking, MSI acceptance and mismatch against the slot map.
module oht_mfu (
    input  wire           clk,
    input  wire           rst,
    input  wire           scan_en,

    input  wire           in_valid,
    input  wire           in_sof,
    input  wire [7:0]     in_mfas,
    input  wire [7:0]     in_omfi,
    input  wire [7:0]     in_psi,

    input  wire [8:0]     mf_len,
    input  wire [80*7-1:0] map_chan,
    input  wire [79:0]    map_valid,

    output reg            dloomfi,
    output reg            dmsim,
    output wire [79:0]    msim,
    output reg  [80*8-1:0] msi_acc,
    output reg            pevt_loomfi,
    output reg            pevt_msim
);

    wire         gclk;
    wire         frame;
    wire         frame_good;
    wire [8:0]   mfas_next;
    wire [7:0]   omfi_next;
    wire         msi_frame;
    wire [6:0]   msi_slot;

    reg          have_last;
    reg  [7:0]   last_mfas;
    reg  [7:0]   last_omfi;
    reg  [1:0]   bad_run;
    reg  [1:0]   good_run;
    reg          dloomfi_next;

    reg          msi_valid;    // stage 1 holds an MSI byte of a good frame
    reg  [6:0]   msi_index;
    reg  [7:0]   msi_byte;
    reg          msi_first;
    reg          msi_last;
    reg          frame_seen;   // stage 1 holds any frame
    reg  [80*8-1:0] candidate;
    reg          tracking;     // every MSI frame of this multiframe so far was good
    reg          changed;
    reg          candidate_full;
    reg  [1:0]   persist;
    reg          accept;
    reg          accepted;

    reg  [7:0]   candidate_byte;
    wire         byte_differs;
    wire         msi_use;
    wire         multiframe_done;
    wire         dmsim_next;

    // BRANCH GATE
    // The mismatch term keeps the unit clocked while a map or MSI change is
    // still to reach dmsim.
    oht_icg u_branch_gate (
        .clk     (clk),
        .en      (rst | frame | frame_seen | accept | pevt_loomfi | pevt_msim | (dmsim_next ^ dmsim)),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // FRAME CHECK
    assign frame     = in_valid & in_sof;
    assign mfas_next = ({1'b0, last_mfas} + 9'd1 == mf_len) ? 9'd0 : {1'b0, last_mfas} + 9'd1;
    assign omfi_next = (last_omfi == 8'd79) ? 8'd0 : last_omfi + 8'd1;
    assign frame_good = have_last & ({1'b0, in_mfas} == mfas_next) & (in_omfi == omfi_next);

    always @(*) begin
        dloomfi_next = dloomfi;
        if (frame_good & (good_run != 2'd0))
            dloomfi_next = 1'b0;
        if (~frame_good & (bad_run == 2'd2))
            dloomfi_next = 1'b1;
    end

    always @(posedge gclk) begin
        if (rst) begin
            have_last   <= 1'b0;
            bad_run     <= 2'd0;
            good_run    <= 2'd0;
            dloomfi     <= 1'b1;
            pevt_loomfi <= 1'b0;
        end else begin
            pevt_loomfi <= 1'b0;
            if (frame) begin
                have_last   <= 1'b1;
                dloomfi     <= dloomfi_next;
                pevt_loomfi <= dloomfi_next ^ dloomfi;
                if (frame_good) begin
                    bad_run  <= 2'd0;
                    good_run <= (good_run == 2'd2) ? 2'd2 : good_run + 2'd1;
                end else begin
                    good_run <= 2'd0;
                    bad_run  <= (bad_run == 2'd3) ? 2'd3 : bad_run + 2'd1;
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (frame) begin
            last_mfas <= in_mfas;
            last_omfi <= in_omfi;
        end
    end

    // MSI BYTE STAGE
    // PSI[2] to PSI[81] carry the MSI of slots 0 to 79.
    assign msi_slot  = in_mfas[6:0] - 7'd2;
    assign msi_frame = (in_mfas >= 8'd2) & (in_mfas <= 8'd81);

    always @(posedge gclk) begin
        if (rst) begin
            frame_seen <= 1'b0;
            msi_valid  <= 1'b0;
        end else begin
            frame_seen <= frame;
            msi_valid  <= frame & frame_good & msi_frame;
        end
    end

    always @(posedge gclk) begin
        if (frame) begin
            msi_index <= msi_slot;
            msi_byte  <= in_psi;
            msi_first <= (in_mfas == 8'd2);
            msi_last  <= (in_mfas == 8'd81);
        end
    end

    // CANDIDATE TABLE
    always @(*) begin
        candidate_byte = 8'd0;
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            candidate_byte = candidate_byte | ({8{msi_index == slot[6:0]}} & candidate[8*slot +: 8]);
        end
    end

    assign byte_differs    = (candidate_byte != msi_byte);
    assign msi_use         = msi_valid & ~dloomfi;
    assign multiframe_done = msi_use & msi_last & tracking;

    always @(posedge gclk) begin
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            if (msi_use & (msi_index == slot[6:0]))
                candidate[8*slot +: 8] <= msi_byte;
        end
    end

    // PERSISTENCE
    // The first complete multiframe after reset counts as a change. Three
    // identical multiframes are then needed, whatever the table held.
    always @(posedge gclk) begin
        if (rst) begin
            tracking       <= 1'b0;
            changed        <= 1'b0;
            candidate_full <= 1'b0;
            persist        <= 2'd0;
            accept         <= 1'b0;
        end else begin
            accept <= 1'b0;
            if (msi_use) begin
                if (msi_first) begin
                    tracking <= 1'b1;
                    changed  <= byte_differs;
                end else begin
                    changed  <= changed | byte_differs;
                end
                if (byte_differs)
                    persist <= 2'd0;
            end else if (frame_seen) begin
                tracking <= 1'b0;
            end
            if (multiframe_done) begin
                tracking       <= 1'b0;
                candidate_full <= 1'b1;
                if (changed | byte_differs | ~candidate_full) begin
                    persist <= 2'd0;
                end else if (persist == 2'd0) begin
                    persist <= 2'd1;
                end else begin
                    persist <= 2'd2;
                    accept  <= 1'b1;
                end
            end
        end
    end

    // ACCEPTED TABLE
    always @(posedge gclk) begin
        if (rst) begin
            accepted <= 1'b0;
            msi_acc  <= {80*8{1'b0}};
        end else if (accept) begin
            accepted <= 1'b1;
            msi_acc  <= candidate;
        end
    end

    // MISMATCH
    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 80; slot_index = slot_index + 1) begin : g_msim
            wire [7:0] expected;
            assign expected = map_valid[slot_index] ? {1'b1, map_chan[7*slot_index +: 7]} : 8'h00;
            assign msim[slot_index] = accepted & (msi_acc[8*slot_index +: 8] != expected);
        end
    endgenerate

    assign dmsim_next = |msim;

    always @(posedge gclk) begin
        if (rst) begin
            dmsim     <= 1'b0;
            pevt_msim <= 1'b0;
        end else begin
            dmsim     <= dmsim_next;
            pevt_msim <= dmsim_next ^ dmsim;
        end
    end

endmodule
