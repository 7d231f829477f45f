// Two-port 128x64 register file with a clock gate on each port and a BIST port.
module sram_2p128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        test_mode,

    // FUNCTIONAL PORT
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    input  wire        ren,
    input  wire [6:0]  raddr,

    // BIST PORT
    input  wire        bist_sel,
    input  wire        bist_wen,
    input  wire [6:0]  bist_waddr,
    input  wire [63:0] bist_wdata,
    input  wire        bist_ren,
    input  wire [6:0]  bist_raddr,

    output wire [63:0] rdata
);

    wire        mux_wen;
    wire [6:0]  mux_waddr;
    wire [63:0] mux_wdata;
    wire [63:0] mux_wmask;
    wire        mux_ren;
    wire [6:0]  mux_raddr;
    wire        wclk;
    wire        rclk;

    // PORT SELECT
    // Accesses are held off in test mode so that scan shift never writes the array.
    assign mux_wen   = ~test_mode & (bist_sel ? bist_wen : wen);
    assign mux_waddr = bist_sel ? bist_waddr : waddr;
    assign mux_wdata = bist_sel ? bist_wdata : wdata;
    assign mux_wmask = bist_sel ? {64{1'b1}} : wmask;
    assign mux_ren   = ~test_mode & (bist_sel ? bist_ren : ren);
    assign mux_raddr = bist_sel ? bist_raddr : raddr;

    // CLOCK GATES
    oht_icg u_wclk_gate (
        .clk     (clk),
        .en      (mux_wen),
        .test_en (scan_en),
        .gclk    (wclk)
    );

    oht_icg u_rclk_gate (
        .clk     (clk),
        .en      (mux_ren),
        .test_en (scan_en),
        .gclk    (rclk)
    );

    // MACRO
    fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .wen_in    (mux_wen),
        .waddr_in  (mux_waddr),
        .wdata_in  (mux_wdata),
        .wmask_in  (mux_wmask),
        .rclk      (rclk),
        .ren_in    (mux_ren),
        .raddr_in  (mux_raddr),
        .rdata_out (rdata)
    );

endmodule
