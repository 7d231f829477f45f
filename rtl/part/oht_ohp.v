// Decode loop logic: BIP-8, BEI, BDI, STAT and TTI of one pipeline entry.
module oht_ohp (
    // WORD
    input  wire        in_frame,      // alignment state at the start of the word
    input  wire        enter,
    input  wire        frame_cross,
    input  wire [7:0]  opu_before,
    input  wire [7:0]  opu_after,
    input  wire        mfas_found,
    input  wire [5:0]  mfas_value,
    input  wire        tti_found,
    input  wire        bip_found,
    input  wire [7:0]  bip_value,
    input  wire        pm3_found,
    input  wire [7:0]  pm3_value,
    input  wire        bip_clear,
    input  wire        bei_clear,

    // CONTEXT IN
    input  wire [7:0]  parity_in,     // running BIP-8 of the frame in progress
    input  wire [7:0]  last_in,       // BIP-8 of the last whole frame
    input  wire [7:0]  older_in,      // BIP-8 of the frame before it
    input  wire [1:0]  whole_in,      // whole frames since entering IN_FRAME, up to 2
    input  wire [5:0]  mfas_in,
    input  wire        bdi_in,
    input  wire [2:0]  bdi_run_in,
    input  wire [2:0]  stat_in,
    input  wire [2:0]  stat_last_in,
    input  wire [1:0]  stat_run_in,
    input  wire [15:0] bip_count_in,
    input  wire [15:0] bei_count_in,

    // CONTEXT OUT
    output wire [7:0]  parity_out,
    output wire [7:0]  last_out,
    output wire [7:0]  older_out,
    output reg  [1:0]  whole_out,
    output wire [5:0]  mfas_out,
    output reg         bdi_out,
    output reg  [2:0]  bdi_run_out,
    output reg  [2:0]  stat_out,
    output reg  [2:0]  stat_last_out,
    output reg  [1:0]  stat_run_out,
    output reg  [15:0] bip_count_out,
    output reg  [15:0] bei_count_out,

    output wire        tti_emit
);

    // BIP-8 ACCUMULATION
    wire [7:0] frame_parity = parity_in ^ opu_before;

    assign parity_out = frame_cross ? opu_after : frame_parity;
    assign last_out = frame_cross ? frame_parity : last_in;
    assign older_out = frame_cross ? last_in : older_in;

    always @* begin
        whole_out = whole_in;
        if (enter)
            whole_out = 2'd0;
        else if (frame_cross & in_frame & ~whole_in[1])
            whole_out = whole_in + 2'd1;
    end

    assign mfas_out = mfas_found ? mfas_value : mfas_in;

    // BIP-8 CHECK
    wire [7:0]  bip_diff = older_in ^ bip_value;
    wire [3:0]  bip_errors = {3'd0, bip_diff[0]} + {3'd0, bip_diff[1]} + {3'd0, bip_diff[2]} + {3'd0, bip_diff[3]}
                           + {3'd0, bip_diff[4]} + {3'd0, bip_diff[5]} + {3'd0, bip_diff[6]} + {3'd0, bip_diff[7]};
    wire [16:0] bip_sum = {1'b0, bip_count_in} + {13'd0, bip_errors};

    always @* begin
        bip_count_out = bip_count_in;
        if (bip_clear)
            bip_count_out = 16'd0;
        else if (in_frame & bip_found & whole_in[1])
            bip_count_out = bip_sum[16] ? 16'hFFFF : bip_sum[15:0];
    end

    // BEI
    wire [3:0]  bei = pm3_value[7:4];
    wire [3:0]  bei_errors = (bei <= 4'd8) ? bei : 4'd0;
    wire [16:0] bei_sum = {1'b0, bei_count_in} + {13'd0, bei_errors};

    always @* begin
        bei_count_out = bei_count_in;
        if (bei_clear)
            bei_count_out = 16'd0;
        else if (in_frame & pm3_found)
            bei_count_out = bei_sum[16] ? 16'hFFFF : bei_sum[15:0];
    end

    // BDI PERSISTENCE
    wire       bdi = pm3_value[3];
    wire [2:0] bdi_run_next = bdi_run_in + 3'd1;

    always @* begin
        bdi_out = bdi_in;
        bdi_run_out = bdi_run_in;
        if (in_frame & pm3_found) begin
            if (bdi == bdi_in) begin
                bdi_run_out = 3'd0;
            end else if (bdi_run_next == 3'd5) begin
                bdi_out = bdi;
                bdi_run_out = 3'd0;
            end else begin
                bdi_run_out = bdi_run_next;
            end
        end
    end

    // STAT PERSISTENCE
    wire [2:0] stat = pm3_value[2:0];

    always @* begin
        stat_out = stat_in;
        stat_last_out = stat_last_in;
        stat_run_out = stat_run_in;
        if (in_frame & pm3_found) begin
            stat_last_out = stat;
            if (stat != stat_last_in) begin
                stat_run_out = 2'd0;
            end else if (stat_run_in != 2'd0) begin
                stat_run_out = 2'd2;
                stat_out = stat;
            end else begin
                stat_run_out = 2'd1;
            end
        end
    end

    // TRACE BYTE
    assign tti_emit = in_frame & tti_found;

endmodule
