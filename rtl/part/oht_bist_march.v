// March C- sequence and read compare for the macros of one type.
module oht_bist_march #(
    parameter ADDR_BITS = 8,
    parameter WIDTH     = 128,
    parameter COUNT     = 4
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   run,
    input  wire                   start,

    // BIST BUS
    output reg                    bist_sel,
    output reg                    bist_wen,
    output wire [7:0]             bist_waddr,
    output wire [127:0]           bist_wdata,
    output reg                    bist_ren,
    output wire [7:0]             bist_raddr,
    input  wire [COUNT*WIDTH-1:0] rdata,

    output reg                    done,
    output reg  [COUNT-1:0]       fail
);

    localparam [ADDR_BITS-1:0] TOP_ADDR = {ADDR_BITS{1'b1}};

    // SEQUENCE STATE
    reg                  active;
    reg  [2:0]           element;
    reg                  phase;
    reg  [ADDR_BITS-1:0] addr;

    // ISSUED OPERATION
    reg  [ADDR_BITS-1:0] bus_addr;
    reg                  bus_value;
    reg                  bus_last;

    // READ COMPARE
    reg                  check;
    reg                  check_value;
    reg                  check_last;

    wire                 two_ops;
    wire                 down;
    wire                 op_read;
    wire                 op_value;
    wire                 addr_end;
    wire                 step_addr;
    wire                 last_op;
    wire [2:0]           next_element;
    wire                 next_down;
    wire                 clear;

    // ELEMENTS
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    assign two_ops      = (element != 3'd0) & (element != 3'd5);
    assign down         = (element == 3'd3) | (element == 3'd4);
    assign op_read      = two_ops ? ~phase : (element == 3'd5);
    assign op_value     = two_ops & (~element[0] ^ phase);
    assign addr_end     = down ? (addr == {ADDR_BITS{1'b0}}) : (addr == TOP_ADDR);
    assign step_addr    = ~two_ops | phase;
    assign last_op      = step_addr & addr_end & (element == 3'd5);
    assign next_element = element + 3'd1;
    assign next_down    = (next_element == 3'd3) | (next_element == 3'd4);
    assign clear        = rst | ~run;

    always @(posedge clk) begin
        if (clear) begin
            active  <= 1'b0;
            element <= 3'd0;
            phase   <= 1'b0;
            addr    <= {ADDR_BITS{1'b0}};
        end else if (start) begin
            active  <= 1'b1;
            element <= 3'd0;
            phase   <= 1'b0;
            addr    <= {ADDR_BITS{1'b0}};
        end else if (active) begin
            phase <= ~step_addr;
            if (step_addr & addr_end) begin
                element <= next_element;
                addr    <= next_down ? TOP_ADDR : {ADDR_BITS{1'b0}};
                if (element == 3'd5)
                    active <= 1'b0;
            end else if (step_addr) begin
                addr <= down ? addr - 1'b1 : addr + 1'b1;
            end
        end
    end

    // BUS REGISTERS
    always @(posedge clk) begin
        if (clear) begin
            bist_sel  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_ren  <= 1'b0;
            bus_addr  <= {ADDR_BITS{1'b0}};
            bus_value <= 1'b0;
            bus_last  <= 1'b0;
        end else begin
            bist_sel  <= 1'b1;
            bist_wen  <= active & ~op_read;
            bist_ren  <= active & op_read;
            bus_addr  <= addr;
            bus_value <= op_value;
            bus_last  <= active & last_op;
        end
    end

    generate
        if (ADDR_BITS < 8) begin : g_pad
            assign bist_waddr = {{(8-ADDR_BITS){1'b0}}, bus_addr};
        end else begin : g_full
            assign bist_waddr = bus_addr;
        end
    endgenerate

    assign bist_raddr = bist_waddr;
    assign bist_wdata = {128{bus_value}};

    // COMPARE
    // Read data arrives the cycle after the read, so expected value and
    // compare enable follow the bus by one stage.
    always @(posedge clk) begin
        if (clear) begin
            check       <= 1'b0;
            check_value <= 1'b0;
            check_last  <= 1'b0;
        end else begin
            check       <= bist_ren;
            check_value <= bus_value;
            check_last  <= bus_last;
        end
    end

    genvar macro;
    generate
        for (macro = 0; macro < COUNT; macro = macro + 1) begin : g_compare
            always @(posedge clk) begin
                if (clear)
                    fail[macro] <= 1'b0;
                else if (check & (rdata[WIDTH*macro +: WIDTH] != {WIDTH{check_value}}))
                    fail[macro] <= 1'b1;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (clear)
            done <= 1'b0;
        else if (check_last)
            done <= 1'b1;
    end

endmodule
