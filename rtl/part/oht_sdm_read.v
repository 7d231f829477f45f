// Read side of the slot demultiplexer: bank read, slot select and read rotator.
module oht_sdm_read (
    input  wire            clk,
    input  wire            rst,

    // SCHEDULE ENTRY
    input  wire            fire,
    input  wire            fire_first,   // entry 0 of the block
    input  wire [6:0]      fire_slot,
    input  wire [6:0]      fire_chan,
    input  wire [3:0]      fire_size,
    input  wire            fire_buf,
    input  wire            flush,

    // FLAG ARRAYS
    output reg             flag_valid,
    output reg  [6:0]      flag_slot,
    output reg             flag_buf,
    input  wire [15:0]     flag_data,

    // BANK READ PORTS
    output reg             bank_ren,
    output reg  [5:0]      bank_raddr,
    input  wire [8*64-1:0] bank_rdata,

    // SLOT WORD STREAM
    output reg             sw_valid,
    output reg  [127:0]    sw_data,
    output reg  [15:0]     sw_dflag,
    output reg  [6:0]      sw_chan,
    output reg  [2:0]      sw_idx,
    output reg  [3:0]      sw_n,
    output reg             sw_flush,

    output wire            busy
);

    // STAGE 1
    reg         first1;
    reg  [6:0]  chan1;
    reg  [3:0]  size1;
    reg         flush1;
    reg  [6:0]  last_chan;
    reg  [2:0]  last_index;
    wire [2:0]  index1;
    wire [5:0]  row1;

    // STAGE 2
    reg         valid2;
    reg         flush2;
    reg  [1:0]  pos2;        // slot within its quad
    reg  [2:0]  quad2;       // quad mod 8, the bank of byte pair 0
    reg  [6:0]  chan2;
    reg  [2:0]  index2;
    reg  [3:0]  size2;

    // STAGE 3
    reg         valid3;
    reg         flush3;
    reg  [1:0]  pos3;
    reg  [2:0]  quad3;
    reg  [6:0]  chan3;
    reg  [2:0]  index3;
    reg  [3:0]  size3;
    reg  [15:0] dflag3;

    // STAGE 4
    reg         valid4;
    reg         flush4;
    reg  [2:0]  quad4;
    reg  [6:0]  chan4;
    reg  [2:0]  index4;
    reg  [3:0]  size4;
    reg  [15:0] dflag4;
    reg  [8*16-1:0] field4;  // the slot's two bytes from every bank

    wire [127:0] rotated;

    // STAGE 1: SCHEDULE ENTRY
    always @(posedge clk) begin
        if (rst) begin
            flag_valid <= 1'b0;
            flush1     <= 1'b0;
        end else begin
            flag_valid <= fire;
            flush1     <= flush;
        end
    end

    always @(posedge clk) begin
        if (fire) begin
            first1    <= fire_first;
            flag_slot <= fire_slot;
            chan1     <= fire_chan;
            size1     <= fire_size;
            flag_buf  <= fire_buf;
        end
    end

    // Slot words of one channel follow each other in the schedule. The index
    // within the channel is counted here and not stored.
    assign index1 = (first1 | (chan1 != last_chan)) ? 3'd0 : last_index + 3'd1;
    assign row1   = (flag_buf ? 6'd20 : 6'd0) + {1'b0, flag_slot[6:2]};

    always @(posedge clk) begin
        if (flag_valid) begin
            last_chan  <= chan1;
            last_index <= index1;
        end
    end

    // STAGE 2: BANK ADDRESS
    always @(posedge clk) begin
        if (rst) begin
            bank_ren <= 1'b0;
            valid2   <= 1'b0;
            flush2   <= 1'b0;
        end else begin
            bank_ren <= flag_valid;
            valid2   <= flag_valid;
            flush2   <= flush1;
        end
    end

    always @(posedge clk) begin
        if (flag_valid) begin
            bank_raddr <= row1;
            pos2       <= flag_slot[1:0];
            quad2      <= flag_slot[4:2];
            chan2      <= chan1;
            index2     <= index1;
            size2      <= size1;
        end
    end

    // STAGE 3: BANK READ
    always @(posedge clk) begin
        if (rst) begin
            valid3 <= 1'b0;
            flush3 <= 1'b0;
        end else begin
            valid3 <= valid2;
            flush3 <= flush2;
        end
    end

    always @(posedge clk) begin
        if (valid2) begin
            pos3   <= pos2;
            quad3  <= quad2;
            chan3  <= chan2;
            index3 <= index2;
            size3  <= size2;
            dflag3 <= flag_data;
        end
    end

    // STAGE 4: SRAM OUTPUT REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            valid4 <= 1'b0;
            flush4 <= 1'b0;
        end else begin
            valid4 <= valid3;
            flush4 <= flush3;
        end
    end

    always @(posedge clk) begin
        if (valid3) begin
            quad4  <= quad3;
            chan4  <= chan3;
            index4 <= index3;
            size4  <= size3;
            dflag4 <= dflag3;
            for (integer bank = 0; bank < 8; bank = bank + 1) begin
                field4[16*bank +: 16] <= bank_rdata[64*bank + 16*pos3 +: 16];
            end
        end
    end

    // STAGE 5: READ ROTATOR
    // Byte pair p of the slot word sits in bank (quad + p) mod 8.
    genvar pair;
    generate
        for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
            wire [2:0] bank;
            assign bank = quad4 + pair[2:0];
            assign rotated[16*pair +: 16] = field4[16*bank +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            sw_valid <= 1'b0;
            sw_flush <= 1'b0;
        end else begin
            sw_valid <= valid4;
            sw_flush <= flush4;
        end
    end

    always @(posedge clk) begin
        if (valid4) begin
            sw_data  <= rotated;
            sw_dflag <= dflag4;
            sw_chan  <= chan4;
            sw_idx   <= index4;
            sw_n     <= size4;
        end
    end

    assign busy = flag_valid | flush1 | valid2 | flush2 | valid3 | flush3 | valid4 | flush4 | sw_valid | sw_flush;

endmodule
