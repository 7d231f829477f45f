// Bench of the event relay: order, throughput, capacity and reset under random valid and ready.
`timescale 1ps/1ps

module tb_relay;

    // CLOCK AND DUT
    logic clk = 1'b0;

    initial begin
        forever begin
            #555 clk = 1'b1;
            #556 clk = 1'b0;
        end
    end

    logic        rst       = 1'b1;
    logic        in_valid  = 1'b0;
    logic [31:0] in_data   = 32'd0;
    wire         in_ready;
    wire         out_valid;
    wire  [31:0] out_data;
    logic        out_ready = 1'b0;

    oht_top_event_relay u_relay (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .in_ready  (in_ready),
        .out_valid (out_valid),
        .out_data  (out_data),
        .out_ready (out_ready)
    );

    // CHECKING
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors < 20)
                $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    // SCOREBOARD
    // Every word taken from the partition is queued here and must leave once, in order.
    logic [31:0] expected [$];
    int          sent;
    int          received;
    int          valid_percent;
    int          ready_percent;
    int          ready_pattern;
    bit          stalled;
    logic [31:0] stalled_data;
    int          taken_in;
    int          taken_out;
    int          clock_count;

    task automatic tick();
        @(posedge clk);
        #200;
    endtask

    // A word's upper half is a random tag, its lower half the sequence number, so a
    // word lost, repeated or taken from the wrong register shows up.
    task automatic present();
        in_valid = 1'b1;
        in_data  = {16'($urandom), 16'(sent)};
    endtask

    function automatic bit ready_draw();
        case (ready_pattern)
            1:       return (clock_count % 2) == 0;
            2:       return (clock_count % 7) < 3;
            default: return $urandom_range(99) < ready_percent;
        endcase
    endfunction

    // One cycle. Outputs are read 200 ps after an edge, and what they show is what
    // the next edge takes.
    task automatic cycle();
        bit take_in;
        bit take_out;

        check(!$isunknown(in_ready) && !$isunknown(out_valid), "unknown valid or ready");
        if (stalled) begin
            check(out_valid, "out_valid fell before it was taken");
            check(out_data == stalled_data, "out_data changed before it was taken");
        end

        take_in  = in_valid & in_ready;
        take_out = out_valid & out_ready;

        if (take_out) begin
            if (expected.size() == 0) begin
                check(1'b0, $sformatf("word 0x%08x left with none pending", out_data));
            end else begin
                check(out_data == expected[0], $sformatf("word 0x%08x left, expected 0x%08x", out_data, expected[0]));
                void'(expected.pop_front());
            end
            received++;
            taken_out++;
        end
        if (take_in) begin
            expected.push_back(in_data);
            sent++;
            taken_in++;
        end
        check(expected.size() <= 2, $sformatf("%0d words held, the relay has two registers", expected.size()));
        stalled      = out_valid & ~out_ready;
        stalled_data = out_data;

        tick();
        clock_count++;

        if (take_in)
            in_valid = 1'b0;
        if (!in_valid && ($urandom_range(99) < valid_percent))
            present();
        out_ready = ready_draw();
    endtask

    task automatic drain();
        valid_percent = 0;
        ready_pattern = 0;
        ready_percent = 100;
        for (int i = 0; i < 20; i++)
            cycle();
        check(!in_valid, "the partition still waits");
        check(!out_valid, "output not empty after drain");
        check(in_ready, "not ready after drain");
        check(expected.size() == 0, $sformatf("%0d words never left", expected.size()));
        check(received == sent, $sformatf("%0d words taken, %0d left", sent, received));
        drained = 1'b1;
        @(negedge clk);
        drained = 1'b0;
    endtask

    // TESTS
    // With both sides always willing, one word passes every cycle and ready never falls.
    task automatic test_throughput();
        $display("full throughput");
        valid_percent = 100;
        ready_pattern = 0;
        ready_percent = 100;
        for (int i = 0; i < 5; i++)
            cycle();
        taken_in  = 0;
        taken_out = 0;
        for (int i = 0; i < 500; i++) begin
            check(in_ready, "in_ready fell with out_ready high");
            cycle();
        end
        check(taken_in == 500, $sformatf("%0d words taken in 500 cycles", taken_in));
        check(taken_out == 500, $sformatf("%0d words left in 500 cycles", taken_out));
        drain();
    endtask

    // With out_ready low the relay takes exactly two words and then holds ready low.
    task automatic test_capacity();
        $display("capacity");
        valid_percent = 100;
        ready_pattern = 0;
        ready_percent = 0;
        out_ready     = 1'b0;
        taken_in      = 0;
        for (int i = 0; i < 50; i++)
            cycle();
        check(taken_in == 2, $sformatf("%0d words taken with out_ready low, expected 2", taken_in));
        check(!in_ready, "still ready with both registers full");
        check(out_valid, "no word offered");

        // One cycle of ready frees one register, and ready returns one cycle later.
        for (int round = 0; round < 20; round++) begin
            taken_in  = 0;
            taken_out = 0;
            ready_percent = 100;
            cycle();
            ready_percent = 0;
            for (int i = 0; i < 10; i++)
                cycle();
            check(taken_out == 1, $sformatf("%0d words left on one ready cycle", taken_out));
            check(taken_in == 1, $sformatf("%0d words taken after one ready cycle", taken_in));
        end
        drain();
    endtask

    // Fixed ready patterns, so the skid register fills and empties back to back.
    task automatic test_patterns();
        $display("ready patterns");
        for (int pattern = 1; pattern <= 2; pattern++) begin
            valid_percent = 100;
            ready_pattern = pattern;
            for (int i = 0; i < 1000; i++)
                cycle();
            drain();
        end
    endtask

    task automatic test_random();
        $display("random valid and ready");
        for (int phase = 0; phase < 40; phase++) begin
            valid_percent = $urandom_range(100);
            ready_pattern = 0;
            ready_percent = $urandom_range(100);
            for (int i = 0; i < 1000; i++)
                cycle();
        end
        drain();
    endtask

    // A reset in mid-traffic empties the relay, and the scoreboard starts again. A
    // word is already offered when reset falls, and must wait for ready.
    task automatic test_reset();
        $display("reset in mid-traffic");
        valid_percent = 70;
        ready_pattern = 0;
        ready_percent = 40;
        for (int i = 0; i < 300; i++)
            cycle();
        rst = 1'b1;
        for (int i = 0; i < 5; i++) begin
            tick();
            check(!out_valid, "out_valid high in reset");
            check(!in_ready, "ready in reset");
        end
        expected.delete();
        sent     = 0;
        received = 0;
        stalled  = 1'b0;
        present();
        rst      = 1'b0;
        check(!out_valid, "out_valid high in the first cycle after reset");
        check(!in_ready, "ready in the first cycle after reset");
        for (int i = 0; i < 2000; i++)
            cycle();
        drain();
    endtask

    // LOSS AND DUPLICATION
    // Counted from the ports alone, apart from the scoreboard: no word leaves that
    // was not taken, at most two are held, and none is held once drained.
    int  port_in  = 0;
    int  port_out = 0;
    bit  drained  = 1'b0;

    always @(negedge clk) begin
        if (rst) begin
            port_in  = 0;
            port_out = 0;
        end else begin
            if (in_valid && in_ready)
                port_in++;
            if (out_valid && out_ready)
                port_out++;
            assert (port_out <= port_in && port_in - port_out <= 2)
                else $error("tb_relay: %0d words in and %0d out", port_in, port_out);
            assert (!drained || port_in == port_out)
                else $error("tb_relay: %0d words in and %0d out after a drain", port_in, port_out);
        end
    end

    // SEQUENCE
    initial begin
        void'($urandom(2741));
        sent          = 0;
        received      = 0;
        stalled       = 1'b0;
        clock_count   = 0;
        valid_percent = 0;
        ready_pattern = 0;
        ready_percent = 100;
        repeat (4) tick();
        check(!out_valid, "out_valid high in reset");
        check(!in_ready, "ready in reset");
        rst = 1'b0;
        tick();

        test_throughput();
        test_capacity();
        test_patterns();
        test_random();
        test_reset();

        if (errors != 0)
            $fatal(1, "tb_relay FAIL with %0d errors", errors);
        $display("tb_relay PASS");
        $finish;
    end

endmodule
