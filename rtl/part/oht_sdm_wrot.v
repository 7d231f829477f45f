// Write rotator: spreads the four slot quads of an input word over four of the eight banks.
module oht_sdm_wrot (
    input  wire          clk,
    input  wire          rst,

    // INPUT WORD
    input  wire          word_valid,
    input  wire [127:0]  word_data,
    input  wire [2:0]    word_group,   // k mod 5
    input  wire [3:0]    word_byte,    // k div 5
    input  wire          word_buf,
    input  wire [15:0]   word_mask,    // provisioned slots among the word's 16

    // BANK WRITE PORTS
    output wire [7:0]    bank_wen,
    output wire [8*6-1:0]  bank_waddr,
    output wire [8*64-1:0] bank_wdata,
    output wire [8*64-1:0] bank_wmask
);

    wire [2:0] base;

    // Quad j of word k goes to bank (4 (k mod 5) + j + (k div 10)) mod 8.
    assign base = {word_group[0], 2'b00} + word_byte[3:1];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire [2:0] lane;
            wire [1:0] quad;
            wire [3:0] slots;
            wire       write;
            wire [5:0] row;
            wire [7:0] byte_mask;
            reg        wen_q;
            reg  [5:0] waddr_q;
            reg  [31:0] wdata_q;
            reg  [7:0] bmask_q;

            // LANE SELECT
            assign lane  = bank[2:0] - base;
            assign quad  = lane[1:0];
            assign slots = word_mask[4*quad +: 4];
            assign write = word_valid & ~lane[2] & (|slots);
            assign row   = (word_buf ? 6'd20 : 6'd0) + {1'b0, word_group, 2'b00} + {4'd0, quad};

            // Slot t of the quad owns row bytes 2t and 2t+1, and the byte
            // parity picks one of them.
            assign byte_mask = {slots[3] &  word_byte[0], slots[3] & ~word_byte[0],
                                slots[2] &  word_byte[0], slots[2] & ~word_byte[0],
                                slots[1] &  word_byte[0], slots[1] & ~word_byte[0],
                                slots[0] &  word_byte[0], slots[0] & ~word_byte[0]};

            // SRAM INPUT REGISTERS
            always @(posedge clk) begin
                if (rst)
                    wen_q <= 1'b0;
                else
                    wen_q <= write;
            end

            always @(posedge clk) begin
                if (write) begin
                    waddr_q <= row;
                    wdata_q <= word_data[32*quad +: 32];
                    bmask_q <= byte_mask;
                end
            end

            // Each data byte is driven onto both bytes of its slot and the mask
            // keeps one. No data mux depends on the byte parity.
            assign bank_wen[bank]          = wen_q;
            assign bank_waddr[6*bank +: 6] = waddr_q;
            for (genvar t = 0; t < 4; t = t + 1) begin : g_slot
                assign bank_wdata[64*bank + 16*t +: 16] = {2{wdata_q[8*t +: 8]}};
                assign bank_wmask[64*bank + 16*t +: 8]     = {8{bmask_q[2*t]}};
                assign bank_wmask[64*bank + 16*t + 8 +: 8] = {8{bmask_q[2*t+1]}};
            end
        end
    endgenerate

endmodule
