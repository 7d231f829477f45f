// Ring node that performs register, context and trace accesses addressed to this partition.
module oht_ring_node (
    input  wire        clk,
    input  wire        rst,
    input  wire [2:0]  part_id,
    input  wire        bist_en,

    // RING
    input  wire        ring_in_valid,
    input  wire        ring_in_write,
    input  wire        ring_in_done,
    input  wire        ring_in_error,
    input  wire [2:0]  ring_in_part,
    input  wire [13:0] ring_in_addr,
    input  wire [3:0]  ring_in_be,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg         ring_out_write,
    output reg         ring_out_done,
    output reg         ring_out_error,
    output reg  [2:0]  ring_out_part,
    output reg  [13:0] ring_out_addr,
    output reg  [3:0]  ring_out_be,
    output reg  [31:0] ring_out_data,

    // PARTITION REGISTERS
    output wire        reg_valid,
    output wire        reg_write,
    output wire [11:0] reg_addr,
    output wire [3:0]  reg_be,
    output wire [31:0] reg_wdata,
    input  wire [31:0] reg_rdata,
    input  wire        reg_error,
    input  wire        reg_clear,

    // CONTEXT OPERATIONS
    output wire        op_valid,
    output wire [1:0]  op_kind,
    output wire [6:0]  op_chan,
    output wire [1:0]  op_field,
    input  wire        op_ready,
    input  wire        op_done,
    input  wire [31:0] op_rdata,

    // TRACE ACCESSES
    output wire        tr_valid,
    output wire        tr_write,
    output wire [6:0]  tr_chan,
    output wire [4:0]  tr_word,
    output wire [3:0]  tr_be,
    output wire [31:0] tr_wdata,
    input  wire        tr_done,
    input  wire        tr_error,
    input  wire [31:0] tr_rdata,

    // CHANNEL CLEAR
    output wire        clear_req,
    output wire [6:0]  clear_chan,

    output wire        busy
);

    localparam [2:0] ST_IDLE       = 3'd0;
    localparam [2:0] ST_REG        = 3'd1;
    localparam [2:0] ST_CTX_REQ    = 3'd2;
    localparam [2:0] ST_CTX_WAIT   = 3'd3;
    localparam [2:0] ST_TRACE      = 3'd4;
    localparam [2:0] ST_CLEAR_REQ  = 3'd5;
    localparam [2:0] ST_CLEAR_WAIT = 3'd6;
    localparam [2:0] ST_CLEAR_DONE = 3'd7;

    localparam [1:0] OP_READ       = 2'd0;
    localparam [1:0] OP_READ_CLEAR = 2'd1;
    localparam [1:0] OP_CLEAR      = 2'd2;

    reg [2:0] state;
    reg [2:0] state_next;

    // INPUT REGISTER
    // The word is held here while the node works on it. A second request can't arrive
    // in that time because the ring master has only one request on the ring.
    reg        in_valid;
    reg        in_write;
    reg        in_done;
    reg        in_error;
    reg [2:0]  in_part;
    reg [13:0] in_addr;
    reg [3:0]  in_be;
    reg [31:0] in_data;

    wire take;
    wire answer;
    wire capture;

    assign capture = ((state == ST_IDLE) & ~take) | answer;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_write <= 1'b0;
            in_done  <= 1'b0;
            in_error <= 1'b0;
        end else if (capture) begin
            in_valid <= ring_in_valid;
            in_write <= ring_in_write;
            in_done  <= ring_in_done;
            in_error <= ring_in_error;
        end
    end

    always @(posedge clk) begin
        if (capture & ring_in_valid) begin
            in_part <= ring_in_part;
            in_addr <= ring_in_addr;
            in_be   <= ring_in_be;
            in_data <= ring_in_data;
        end
    end

    // DECODE
    wire [1:0] region;
    wire [6:0] ctx_chan;
    wire       ctx_ok;
    wire       trace_ok;
    wire       field_clears;

    assign take         = in_valid & ~in_done & (in_part == part_id);
    assign region       = in_addr[13:12];
    assign ctx_chan     = in_addr[9:3];
    assign ctx_ok       = ~in_write & ~bist_en & (in_addr[11:10] == 2'd0) & ~in_addr[2] & (ctx_chan < 7'd80);
    assign trace_ok     = ~bist_en;
    assign field_clears = in_addr[1] ^ in_addr[0];

    // SEQUENCE
    always @(*) begin
        state_next = state;
        case (state)
            ST_IDLE: begin
                if (take & (region == 2'd0))
                    state_next = ST_REG;
                if (take & (region == 2'd1) & ctx_ok)
                    state_next = ST_CTX_REQ;
                if (take & (region == 2'd2) & trace_ok)
                    state_next = ST_TRACE;
            end
            ST_REG: begin
                if (reg_clear)
                    state_next = ST_CLEAR_REQ;
                else
                    state_next = ST_IDLE;
            end
            ST_CTX_REQ: begin
                if (op_ready)
                    state_next = ST_CTX_WAIT;
            end
            ST_CTX_WAIT: begin
                if (op_done)
                    state_next = ST_IDLE;
            end
            ST_TRACE: begin
                if (tr_done)
                    state_next = ST_IDLE;
            end
            ST_CLEAR_REQ: begin
                if (op_ready)
                    state_next = ST_CLEAR_WAIT;
            end
            ST_CLEAR_WAIT: begin
                if (op_done)
                    state_next = ST_CLEAR_DONE;
            end
            default: begin
                state_next = ST_IDLE;
            end
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            state <= ST_IDLE;
        else
            state <= state_next;
    end

    // ANSWER
    wire        refuse;
    reg         answer_error;
    reg  [31:0] answer_data;

    assign refuse = take & (region == 2'd3 | (region == 2'd1 & ~ctx_ok) | (region == 2'd2 & ~trace_ok));

    assign answer = ((state == ST_IDLE) & refuse)
                  | ((state == ST_REG) & ~reg_clear)
                  | ((state == ST_CTX_WAIT) & op_done)
                  | ((state == ST_TRACE) & tr_done)
                  | (state == ST_CLEAR_DONE);

    always @(*) begin
        answer_error = 1'b0;
        answer_data  = in_data;
        case (state)
            ST_IDLE: begin
                answer_error = 1'b1;
            end
            ST_REG: begin
                answer_error = reg_error;
                if (~in_write & ~reg_error)
                    answer_data = reg_rdata;
            end
            ST_CTX_WAIT: begin
                answer_data = op_rdata;
            end
            ST_TRACE: begin
                answer_error = tr_error;
                if (~in_write & ~tr_error)
                    answer_data = tr_rdata;
            end
            default: begin
                answer_error = 1'b0;
            end
        endcase
    end

    // OUTPUT REGISTER
    wire pass;

    assign pass = (state == ST_IDLE) & ~take;

    always @(posedge clk) begin
        if (rst) begin
            ring_out_valid <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_done  <= 1'b0;
            ring_out_error <= 1'b0;
        end else if (answer) begin
            ring_out_valid <= 1'b1;
            ring_out_write <= in_write;
            ring_out_done  <= 1'b1;
            ring_out_error <= answer_error;
        end else if (pass) begin
            ring_out_valid <= in_valid;
            ring_out_write <= in_write;
            ring_out_done  <= in_done;
            ring_out_error <= in_error;
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (answer) begin
            ring_out_part <= in_part;
            ring_out_addr <= in_addr;
            ring_out_be   <= in_be;
            ring_out_data <= answer_data;
        end else if (pass & in_valid) begin
            ring_out_part <= in_part;
            ring_out_addr <= in_addr;
            ring_out_be   <= in_be;
            ring_out_data <= in_data;
        end
    end

    // UNIT REQUESTS
    assign reg_valid  = state == ST_REG;
    assign reg_write  = in_write;
    assign reg_addr   = in_addr[11:0];
    assign reg_be     = in_be;
    assign reg_wdata  = in_data;

    assign op_valid   = (state == ST_CTX_REQ) | (state == ST_CLEAR_REQ);
    assign op_kind    = (state == ST_CLEAR_REQ) ? OP_CLEAR : (field_clears ? OP_READ_CLEAR : OP_READ);
    assign op_chan    = (state == ST_CLEAR_REQ) ? in_data[6:0] : ctx_chan;
    assign op_field   = in_addr[1:0];

    assign tr_valid   = state == ST_TRACE;
    assign tr_write   = in_write;
    assign tr_chan    = in_addr[11:5];
    assign tr_word    = in_addr[4:0];
    assign tr_be      = in_be;
    assign tr_wdata   = in_data;

    assign clear_req  = state == ST_CLEAR_DONE;
    assign clear_chan = in_data[6:0];

    assign busy       = state != ST_IDLE;

endmodule
