// AHB-Lite slave with the top registers and the AHB side of the partition crossing.
module oht_ahb_slave (
    input  wire        ahb_hclk,
    input  wire        ahb_hresetn,

    // AHB-LITE
    input  wire        ahb_hsel,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [19:0] ahb_haddr,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output reg         ahb_hreadyout,
    output reg         ahb_hresp,
    output reg  [31:0] ahb_hrdata,

    // CROSSING, REQUEST SIDE
    output reg         req,
    output reg         req_write,
    output reg  [2:0]  req_part,
    output reg  [13:0] req_addr,
    output reg  [3:0]  req_be,
    output reg  [31:0] req_wdata,

    // CROSSING, RESPONSE SIDE (core_clk domain)
    input  wire        core_busy,
    input  wire        core_ack,
    input  wire        resp_error,          // held while core_ack is high
    input  wire [31:0] resp_rdata,          // held while core_ack is high
    input  wire        core_rst_n           // top pin, asynchronous
);

    localparam [2:0] PHASE_IDLE      = 3'd0;
    localparam [2:0] PHASE_TOP_WRITE = 3'd1;
    localparam [2:0] PHASE_TOP_READ  = 3'd2;
    localparam [2:0] PHASE_PART      = 3'd3;
    localparam [2:0] PHASE_ERROR     = 3'd4;

    localparam [1:0] TOP_ID      = 2'd0;
    localparam [1:0] TOP_SCRATCH = 2'd1;
    localparam [1:0] TOP_STATUS  = 2'd2;

    localparam [31:0] TOP_ID_VALUE = 32'h0A700100;

    // A request dropped by an AHB reset or an abort can still be taken by the core
    // up to two core cycles later. Its busy level then needs two more ahb_hclk
    // edges to pass the synchronizer, so no request is raised for three cycles.
    localparam [1:0] HOLD_CYCLES = 2'd3;

    wire rst;

    assign rst = ~ahb_hresetn;

    // SYNCHRONIZERS
    wire busy_sync;
    wire ack_sync;
    wire core_running;
    wire core_in_reset;

    // Busy starts at 1 so that an AHB reset can't hide a request that the core holds.
    oht_sync2 #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk (ahb_hclk),
        .rst (rst),
        .d   (core_busy),
        .q   (busy_sync)
    );

    oht_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk (ahb_hclk),
        .rst (rst),
        .d   (core_ack),
        .q   (ack_sync)
    );

    oht_sync2 #(.RESET_VALUE(1'b1)) u_core_reset_sync (
        .clk (ahb_hclk),
        .rst (rst),
        .d   (core_rst_n),
        .q   (core_running)
    );

    assign core_in_reset = ~core_running;

    // ADDRESS PHASE DECODE
    wire       accept;
    wire       size_ok;
    wire       top_known;
    wire       decode_error;
    reg  [3:0] byte_enables;

    assign accept       = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign size_ok      = (ahb_hsize == 3'd0) | ((ahb_hsize == 3'd1) & ~ahb_haddr[0]) | ((ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00));
    assign top_known    = (ahb_haddr[18:4] == 15'd0) & (ahb_haddr[3:2] != 2'b11);
    assign decode_error = ~size_ok | (ahb_haddr[19] & ~top_known);

    always @(*) begin
        case (ahb_hsize[1:0])
            2'd0:    byte_enables = 4'b0001 << ahb_haddr[1:0];
            2'd1:    byte_enables = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default: byte_enables = 4'b1111;
        endcase
    end

    // ADDRESS PHASE REGISTERS
    reg        addr_write;
    reg [2:0]  addr_part;
    reg [13:0] addr_word;
    reg [3:0]  addr_be;

    always @(posedge ahb_hclk) begin
        if (accept) begin
            addr_write <= ahb_hwrite;
            addr_part  <= ahb_haddr[18:16];
            addr_word  <= ahb_haddr[15:2];
            addr_be    <= byte_enables;
        end
    end

    // TRANSFER SEQUENCE
    reg [2:0] phase;
    reg [2:0] phase_next;
    reg       ready_next;
    reg       error_next;
    reg       req_next;
    reg       raise;
    reg       abort;
    reg       read_done;
    reg [1:0] holdoff;
    reg [1:0] age;
    wire      settled;

    // The reset status seen in the first two cycles of a transfer may predate its
    // address phase, so a transfer is refused only on a later sample.
    assign settled = age[1];

    always @(*) begin
        phase_next = phase;
        ready_next = ahb_hreadyout;
        error_next = ahb_hresp;
        req_next   = req;
        raise      = 1'b0;
        abort      = 1'b0;
        read_done  = 1'b0;
        case (phase)
            PHASE_PART: begin
                if (req) begin
                    if (ack_sync) begin
                        req_next   = 1'b0;
                        phase_next = resp_error ? PHASE_ERROR : PHASE_IDLE;
                        ready_next = ~resp_error;
                        error_next = resp_error;
                        read_done  = ~resp_error & ~addr_write;
                    end else if (core_in_reset & settled) begin
                        req_next   = 1'b0;
                        abort      = 1'b1;
                        phase_next = PHASE_ERROR;
                        error_next = 1'b1;
                    end
                end else if (holdoff == 2'd0) begin
                    if (core_in_reset) begin
                        if (settled) begin
                            phase_next = PHASE_ERROR;
                            error_next = 1'b1;
                        end
                    end else if (~busy_sync & ~ack_sync) begin
                        req_next = 1'b1;
                        raise    = 1'b1;
                    end
                end
            end
            PHASE_ERROR: begin
                phase_next = PHASE_IDLE;
                ready_next = 1'b1;
            end
            PHASE_TOP_READ: begin
                phase_next = PHASE_IDLE;
                ready_next = 1'b1;
                read_done  = 1'b1;
            end
            default: begin
                phase_next = PHASE_IDLE;
                ready_next = 1'b1;
                error_next = 1'b0;
                if (accept) begin
                    if (decode_error) begin
                        phase_next = PHASE_ERROR;
                        ready_next = 1'b0;
                        error_next = 1'b1;
                    end else if (ahb_haddr[19] & ahb_hwrite) begin
                        phase_next = PHASE_TOP_WRITE;
                    end else if (ahb_haddr[19]) begin
                        phase_next = PHASE_TOP_READ;
                        ready_next = 1'b0;
                    end else begin
                        phase_next = PHASE_PART;
                        ready_next = 1'b0;
                    end
                end
            end
        endcase
    end

    always @(posedge ahb_hclk) begin
        if (rst) begin
            phase         <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            req           <= 1'b0;
        end else begin
            phase         <= phase_next;
            ahb_hreadyout <= ready_next;
            ahb_hresp     <= error_next;
            req           <= req_next;
        end
    end

    always @(posedge ahb_hclk) begin
        if (rst)
            holdoff <= HOLD_CYCLES;
        else if (abort)
            holdoff <= HOLD_CYCLES;
        else if (holdoff != 2'd0)
            holdoff <= holdoff - 2'd1;
    end

    always @(posedge ahb_hclk) begin
        if (rst)
            age <= 2'd0;
        else if (phase != PHASE_PART)
            age <= 2'd0;
        else if (~settled)
            age <= age + 2'd1;
    end

    // REQUEST PAYLOAD
    // No reset here: after an AHB reset the core may still take the old request and
    // must find its payload intact.
    always @(posedge ahb_hclk) begin
        if (raise) begin
            req_write <= addr_write;
            req_part  <= addr_part;
            req_addr  <= addr_word;
            req_be    <= addr_be;
        end
    end

    always @(posedge ahb_hclk) begin
        if (raise & addr_write)
            req_wdata <= ahb_hwdata;
    end

    // TOP REGISTERS
    reg  [31:0] scratch;
    reg  [31:0] top_rdata;
    wire        scratch_write;

    assign scratch_write = (phase == PHASE_TOP_WRITE) & (addr_word[1:0] == TOP_SCRATCH);

    always @(posedge ahb_hclk) begin
        if (rst) begin
            scratch <= 32'd0;
        end else if (scratch_write) begin
            if (addr_be[0])
                scratch[7:0] <= ahb_hwdata[7:0];
            if (addr_be[1])
                scratch[15:8] <= ahb_hwdata[15:8];
            if (addr_be[2])
                scratch[23:16] <= ahb_hwdata[23:16];
            if (addr_be[3])
                scratch[31:24] <= ahb_hwdata[31:24];
        end
    end

    always @(*) begin
        case (addr_word[1:0])
            TOP_ID:      top_rdata = TOP_ID_VALUE;
            TOP_SCRATCH: top_rdata = scratch;
            TOP_STATUS:  top_rdata = {31'd0, core_in_reset};
            default:     top_rdata = 32'd0;
        endcase
    end

    // READ DATA
    always @(posedge ahb_hclk) begin
        if (read_done)
            ahb_hrdata <= (phase == PHASE_TOP_READ) ? top_rdata : resp_rdata;
    end

endmodule
