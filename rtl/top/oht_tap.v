// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST instructions.
module oht_tap (
    input  wire         jtag_tck,
    input  wire         jtag_trst_n,
    input  wire         jtag_tms,
    input  wire         jtag_tdi,
    output wire         jtag_tdo,

    // MEMORY BIST
    output wire         bist_req,
    input  wire [7:0]   bist_done,          // core_clk domain
    input  wire [119:0] bist_fail           // core_clk domain, static once done
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] IDCODE       = 4'h1;
    localparam [3:0] MBIST_START  = 4'h8;
    localparam [3:0] MBIST_RESULT = 4'h9;

    localparam [31:0] IDCODE_VALUE = 32'h10A70001;

    // CONTROLLER
    wire [3:0] state;
    reg  [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // INSTRUCTION REGISTER
    wire [3:0] instruction;
    reg  [3:0] instruction_next;
    reg  [3:0] instruction_shift;

    always @(*) begin
        if (state == TEST_LOGIC_RESET)
            instruction_next = IDCODE;
        else if (state == UPDATE_IR)
            instruction_next = instruction_shift;
        else
            instruction_next = instruction;
    end

    always @(posedge jtag_tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= 4'b0101;
        else if (state == SHIFT_IR)
            instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end

    // BIST REQUEST
    reg  start_shift;
    wire request_next;
    wire select_idcode;
    wire select_start;
    wire select_result;
    wire select_bypass;

    assign select_idcode = (instruction == IDCODE);
    assign select_start  = (instruction == MBIST_START);
    assign select_result = (instruction == MBIST_RESULT);
    assign select_bypass = ~select_idcode & ~select_start & ~select_result;

    assign request_next = (state == TEST_LOGIC_RESET) ? 1'b0 : (((state == UPDATE_DR) & select_start) ? start_shift : bist_req);

    // ASYNCHRONOUS-RESET FLOPS
    // TRST* must reach these with jtag_tck stopped, so they use the wrapper and stay
    // out of the scan chains. The instruction and the BIST request are updated on the
    // falling edge in Update-IR and Update-DR, as IEEE 1149.1 places the update.
    wire tck_inverted;

    assign tck_inverted = ~jtag_tck;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_state
            oht_areg #(.RESET_VALUE(TEST_LOGIC_RESET[bit_index])) u_flop (
                .clk    (jtag_tck),
                .arst_n (jtag_trst_n),
                .d      (state_next[bit_index]),
                .q      (state[bit_index])
            );
        end
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_instruction
            oht_areg #(.RESET_VALUE(IDCODE[bit_index])) u_flop (
                .clk    (tck_inverted),
                .arst_n (jtag_trst_n),
                .d      (instruction_next[bit_index]),
                .q      (instruction[bit_index])
            );
        end
    endgenerate

    oht_areg #(.RESET_VALUE(1'b0)) u_request (
        .clk    (tck_inverted),
        .arst_n (jtag_trst_n),
        .d      (request_next),
        .q      (bist_req)
    );

    // DONE SYNCHRONIZERS
    wire [7:0] done_sync;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_done
            oht_sync2 #(.RESET_VALUE(1'b0)) u_sync (
                .clk (jtag_tck),
                .rst (1'b0),
                .d   (bist_done[bit_index]),
                .q   (done_sync[bit_index])
            );
        end
    endgenerate

    // Fail bits are taken only behind a synchronized done, which holds them static.
    reg [127:0] result_capture;
    integer     part;

    always @(*) begin
        for (part = 0; part < 8; part = part + 1) begin
            result_capture[16*part+15]   = done_sync[part];
            result_capture[16*part+:15] = done_sync[part] ? bist_fail[15*part+:15] : 15'd0;
        end
    end

    // DATA REGISTERS
    reg         bypass_bit;
    reg [31:0]  idcode_shift;
    reg [127:0] result_shift;

    always @(posedge jtag_tck) begin
        if ((state == CAPTURE_DR) & select_bypass)
            bypass_bit <= 1'b0;
        else if ((state == SHIFT_DR) & select_bypass)
            bypass_bit <= jtag_tdi;
    end

    always @(posedge jtag_tck) begin
        if ((state == CAPTURE_DR) & select_start)
            start_shift <= bist_req;
        else if ((state == SHIFT_DR) & select_start)
            start_shift <= jtag_tdi;
    end

    always @(posedge jtag_tck) begin
        if ((state == CAPTURE_DR) & select_idcode)
            idcode_shift <= IDCODE_VALUE;
        else if ((state == SHIFT_DR) & select_idcode)
            idcode_shift <= {jtag_tdi, idcode_shift[31:1]};
    end

    always @(posedge jtag_tck) begin
        if ((state == CAPTURE_DR) & select_result)
            result_shift <= result_capture;
        else if ((state == SHIFT_DR) & select_result)
            result_shift <= {jtag_tdi, result_shift[127:1]};
    end

    // TEST DATA OUT
    reg  data_out;
    wire tdo_next;

    always @(*) begin
        if (select_idcode)
            data_out = idcode_shift[0];
        else if (select_start)
            data_out = start_shift;
        else if (select_result)
            data_out = result_shift[0];
        else
            data_out = bypass_bit;
    end

    assign tdo_next = (state == SHIFT_IR) ? instruction_shift[0] : ((state == SHIFT_DR) & data_out);

    // TDO changes on the falling edge of TCK. The flop is reset by TRST* so that the
    // pin is defined while TCK is parked.
    oht_areg #(.RESET_VALUE(1'b0)) u_tdo (
        .clk    (tck_inverted),
        .arst_n (jtag_trst_n),
        .d      (tdo_next),
        .q      (jtag_tdo)
    );

endmodule
