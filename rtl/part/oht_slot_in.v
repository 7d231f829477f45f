// Partition input registers for the deframer word and the HO frame length check.
module oht_slot_in (
    input  wire         clk,
    input  wire         rst,

    // DEFRAMER WORD
    input  wire         slot_valid,
    input  wire         slot_sof,
    input  wire [127:0] slot_data,
    input  wire [15:0]  slot_dflag,
    input  wire [7:0]   slot_mfas,
    input  wire [7:0]   slot_omfi,
    input  wire [7:0]   slot_psi,

    input  wire [11:0]  frame_len,
    input  wire [15:0]  next_mask,

    // REGISTERED WORD
    output reg          in_valid,
    output reg          in_sof,
    output reg  [127:0] in_data,
    output reg  [15:0]  in_dflag,
    output reg  [7:0]   in_mfas,
    output reg  [7:0]   in_omfi,
    output reg  [7:0]   in_psi,

    output reg          ferr_inc
);

    reg         counting;     // a slot_sof has been seen since reset
    reg  [11:0] word_count;   // words of the current frame, including the word with slot_sof
    wire        frame_full;

    // INPUT REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_sof   <= 1'b0;
        end else begin
            in_valid <= slot_valid;
            in_sof   <= slot_valid & slot_sof;
        end
    end

    // Bytes of slots that are not provisioned are zeroed ahead of the
    // registers, and a word with none is not loaded, so that neither the
    // registers nor the hold buffers on their inputs follow the unused
    // payload. Their flags are set instead, the usual value of a GMP data
    // flag, because a zero there toggled the flag arrays' data inputs on
    // every other word. A slot_sof can restart the block count at group 0,
    // so its word is kept whole.
    wire [15:0]  keep;
    wire         wanted;
    wire [127:0] kept_data;
    wire [15:0]  kept_flags;

    assign keep       = next_mask | {16{slot_sof}};
    assign wanted     = |keep;
    assign kept_flags = slot_dflag | ~keep;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_keep
            assign kept_data[8*b +: 8] = slot_data[8*b +: 8] & {8{keep[b]}};
        end
    endgenerate

    always @(posedge clk) begin
        if (slot_valid & wanted) begin
            in_data  <= kept_data;
            in_dflag <= kept_flags;
        end
    end

    always @(posedge clk) begin
        if (slot_valid & slot_sof) begin
            in_mfas <= slot_mfas;
            in_omfi <= slot_omfi;
            in_psi  <= slot_psi;
        end
    end

    // FRAME LENGTH CHECK
    // A frame that runs past frame_len counts one error and the count restarts
    // there, so a single missing slot_sof costs one error and not two.
    assign frame_full = (word_count == frame_len);

    always @(posedge clk) begin
        if (rst) begin
            counting   <= 1'b0;
            word_count <= 12'd0;
            ferr_inc   <= 1'b0;
        end else begin
            ferr_inc <= 1'b0;
            if (in_valid & in_sof) begin
                counting   <= 1'b1;
                word_count <= 12'd1;
                ferr_inc   <= counting & ~frame_full;
            end else if (in_valid & counting) begin
                if (frame_full) begin
                    word_count <= 12'd1;
                    ferr_inc   <= 1'b1;
                end else begin
                    word_count <= word_count + 12'd1;
                end
            end
        end
    end

endmodule
