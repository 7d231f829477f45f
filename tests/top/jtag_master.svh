    // TMS and TDI change while TCK is low, and TDO is read just before the rising edge.
    task automatic step(input bit tms, input bit tdi, output bit tdo);
        jtag_tms = tms;
        jtag_tdi = tdi;
        #(TCK_HALF_PS - 100);
        tdo = jtag_tdo;
        #100;
        jtag_tck = 1'b1;
        #(TCK_HALF_PS);
        jtag_tck = 1'b0;
    endtask

    task automatic move(input bit tms);
        bit ignored;
        step(tms, 1'b0, ignored);
    endtask

    task automatic reset_by_tms();
        repeat (5) move(1'b1);
        move(1'b0);
    endtask

    // From Run-Test/Idle through Shift-IR and back.
    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        bit tdo;
        move(1'b1);
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < 4; i++) begin
            step(i == 3, value[i], tdo);
            captured[i] = tdo;
        end
        move(1'b1);
        move(1'b0);
    endtask

    // From Run-Test/Idle through Shift-DR and back, with an optional pause after
    // pause_after bits.
    task automatic shift_dr(input int length, input logic [127:0] value, input int pause_after, output logic [127:0] captured);
        bit tdo;
        captured = 128'd0;
        move(1'b1);
        move(1'b0);
        move(1'b0);
        for (int i = 0; i < length; i++) begin
            step((i == length - 1) || (i == pause_after - 1), value[i], tdo);
            captured[i] = tdo;
            if ((i == pause_after - 1) && (i != length - 1)) begin
                move(1'b0);
                move(1'b0);
                move(1'b1);
                move(1'b0);
            end
        end
        move(1'b1);
        move(1'b0);
    endtask

    task automatic load_instruction(input logic [3:0] value);
        logic [3:0] captured;
        shift_ir(value, captured);
        check(captured == 4'b0101, $sformatf("Capture-IR gave %b", captured));
    endtask

    task automatic read_result(output logic [127:0] result);
        load_instruction(4'h9);
        shift_dr(128, 128'd0, 0, result);
    endtask

    task automatic set_request(input bit value, output bit previous);
        logic [127:0] captured;
        load_instruction(4'h8);
        shift_dr(1, {127'd0, value}, 0, captured);
        previous = captured[0];
    endtask
