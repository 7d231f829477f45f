// Memory BIST engine running March C- on the 15 macros of a partition.
module oht_bist (
    input  wire         clk,            // ungated core clock
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bist_en,
    output reg          bist_start,

    // BANK BUS
    output wire         sdm_bist_sel,
    output wire         sdm_bist_wen,
    output wire [7:0]   sdm_bist_waddr,
    output wire [127:0] sdm_bist_wdata,
    output wire         sdm_bist_ren,
    output wire [7:0]   sdm_bist_raddr,
    input  wire [511:0] sdm_bist_rdata,

    // CONTEXT BUS
    output wire         ctx_bist_sel,
    output wire         ctx_bist_wen,
    output wire [7:0]   ctx_bist_waddr,
    output wire [127:0] ctx_bist_wdata,
    output wire         ctx_bist_ren,
    output wire [7:0]   ctx_bist_raddr,
    input  wire [191:0] ctx_bist_rdata,

    // TRACE BUS
    output wire         ttu_bist_sel,
    output wire         ttu_bist_wen,
    output wire [7:0]   ttu_bist_waddr,
    output wire [127:0] ttu_bist_wdata,
    output wire         ttu_bist_ren,
    output wire [7:0]   ttu_bist_raddr,
    input  wire [511:0] ttu_bist_rdata,

    output reg          bist_done,
    output wire [14:0]  bist_fail
);

    reg   run_last;
    wire  gclk;
    wire  sdm_done;
    wire  ctx_done;
    wire  ttu_done;
    wire  [7:0] sdm_fail;
    wire  [2:0] ctx_fail;
    wire  [3:0] ttu_fail;

    // START DETECT
    // This flop stays on the ungated clock so that the cycle in which
    // bist_en falls still clocks the engine and clears the results.
    always @(posedge clk) begin
        if (rst)
            run_last <= 1'b0;
        else
            run_last <= bist_en;
    end

    oht_icg u_clk_gate (
        .clk     (clk),
        .en      (rst | bist_en | run_last),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        if (rst)
            bist_start <= 1'b0;
        else
            bist_start <= bist_en & ~run_last;
    end

    // SEQUENCERS
    oht_bist_march #(
        .ADDR_BITS (6),
        .WIDTH     (64),
        .COUNT     (8)
    ) u_sdm_march (
        .clk        (gclk),
        .rst        (rst),
        .run        (bist_en),
        .start      (bist_start),
        .bist_sel   (sdm_bist_sel),
        .bist_wen   (sdm_bist_wen),
        .bist_waddr (sdm_bist_waddr),
        .bist_wdata (sdm_bist_wdata),
        .bist_ren   (sdm_bist_ren),
        .bist_raddr (sdm_bist_raddr),
        .rdata      (sdm_bist_rdata),
        .done       (sdm_done),
        .fail       (sdm_fail)
    );

    oht_bist_march #(
        .ADDR_BITS (7),
        .WIDTH     (64),
        .COUNT     (3)
    ) u_ctx_march (
        .clk        (gclk),
        .rst        (rst),
        .run        (bist_en),
        .start      (bist_start),
        .bist_sel   (ctx_bist_sel),
        .bist_wen   (ctx_bist_wen),
        .bist_waddr (ctx_bist_waddr),
        .bist_wdata (ctx_bist_wdata),
        .bist_ren   (ctx_bist_ren),
        .bist_raddr (ctx_bist_raddr),
        .rdata      (ctx_bist_rdata),
        .done       (ctx_done),
        .fail       (ctx_fail)
    );

    oht_bist_march #(
        .ADDR_BITS (8),
        .WIDTH     (128),
        .COUNT     (4)
    ) u_ttu_march (
        .clk        (gclk),
        .rst        (rst),
        .run        (bist_en),
        .start      (bist_start),
        .bist_sel   (ttu_bist_sel),
        .bist_wen   (ttu_bist_wen),
        .bist_waddr (ttu_bist_waddr),
        .bist_wdata (ttu_bist_wdata),
        .bist_ren   (ttu_bist_ren),
        .bist_raddr (ttu_bist_raddr),
        .rdata      (ttu_bist_rdata),
        .done       (ttu_done),
        .fail       (ttu_fail)
    );

    // RESULT
    always @(posedge gclk) begin
        if (rst | ~bist_en)
            bist_done <= 1'b0;
        else
            bist_done <= sdm_done & ctx_done & ttu_done;
    end

    assign bist_fail = {ttu_fail, ctx_fail, sdm_fail};

endmodule
