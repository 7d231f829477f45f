// GMP data flag arrays of the two corner-turn buffers, 80 slots of 16 flags each.
module oht_sdm_flags (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // WRITE FROM THE INPUT WORD
    input  wire        write_valid,
    input  wire [2:0]  write_group,    // k mod 5
    input  wire [3:0]  write_byte,     // k div 5
    input  wire        write_buf,
    input  wire [15:0] write_flags,

    // READ BESIDE THE SLOT WORD
    input  wire        read_valid,
    input  wire [6:0]  read_slot,
    input  wire        read_buf,
    output reg  [15:0] read_flags
);

    reg  [1279:0] flags_buf0;   // slot s, byte m at bit 16 s + m
    reg  [1279:0] flags_buf1;
    wire          write_buf0;
    wire          write_buf1;
    reg  [15:0]   slot_flags;

    wire          buf0_clk;
    wire          buf1_clk;

    // WRITE
    // A write clocks only the 16 flops of one buffer, group and byte, which
    // share an enable. Each buffer also has a gate of its own, so that the
    // buffer being read sees no clock at all.
    assign write_buf0 = write_valid & ~write_buf;
    assign write_buf1 = write_valid &  write_buf;

    oht_icg u_buf0_gate (
        .clk     (clk),
        .en      (rst | write_buf0),
        .test_en (scan_en),
        .gclk    (buf0_clk)
    );

    oht_icg u_buf1_gate (
        .clk     (clk),
        .en      (rst | write_buf1),
        .test_en (scan_en),
        .gclk    (buf1_clk)
    );

    always @(posedge buf0_clk) begin
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            for (integer index = 0; index < 16; index = index + 1) begin
                if (write_buf0 & (write_group == slot[6:4]) & (write_byte == index[3:0]))
                    flags_buf0[16*slot + index] <= write_flags[slot % 16];
            end
        end
    end

    always @(posedge buf1_clk) begin
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            for (integer index = 0; index < 16; index = index + 1) begin
                if (write_buf1 & (write_group == slot[6:4]) & (write_byte == index[3:0]))
                    flags_buf1[16*slot + index] <= write_flags[slot % 16];
            end
        end
    end

    // READ
    always @(*) begin
        slot_flags = 16'd0;
        for (integer slot = 0; slot < 80; slot = slot + 1) begin
            slot_flags = slot_flags | ({16{read_slot == slot[6:0]}} & (read_buf ? flags_buf1[16*slot +: 16] : flags_buf0[16*slot +: 16]));
        end
    end

    always @(posedge clk) begin
        if (read_valid)
            read_flags <= slot_flags;
    end

endmodule
