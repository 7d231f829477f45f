// Single-port 256x128 RAM with one clock gate and a BIST port.
module sram_1p256x128 (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         test_mode,

    // FUNCTIONAL PORT
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,

    // BIST PORT
    input  wire         bist_sel,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire [127:0] bist_wdata,

    output wire [127:0] rdata
);

    wire         mux_ce;
    wire         mux_we;
    wire [7:0]   mux_addr;
    wire [127:0] mux_wdata;
    wire         mclk;

    // PORT SELECT
    // Accesses are held off in test mode so that scan shift never writes the array.
    assign mux_ce    = ~test_mode & (bist_sel ? bist_ce : ce);
    assign mux_we    = bist_sel ? bist_we : we;
    assign mux_addr  = bist_sel ? bist_addr : addr;
    assign mux_wdata = bist_sel ? bist_wdata : wdata;

    // CLOCK GATE
    oht_icg u_clk_gate (
        .clk     (clk),
        .en      (mux_ce),
        .test_en (scan_en),
        .gclk    (mclk)
    );

    // MACRO
    fakeram_256x128 u_macro (
        .clk     (mclk),
        .ce_in   (mux_ce),
        .we_in   (mux_we),
        .addr_in (mux_addr),
        .wd_in   (mux_wdata),
        .rd_out  (rdata)
    );

endmodule
