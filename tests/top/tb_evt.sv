// Bench of the event merger: round robin, backpressure, order and reset.
`timescale 1ps/1ps

module tb_evt;

    // CLOCK AND DUT
    logic core_clk = 1'b0;

    initial begin
        forever begin
            #555 core_clk = 1'b1;
            #556 core_clk = 1'b0;
        end
    end

    logic         rst = 1'b1;
    logic [7:0]   source_valid = 8'd0;
    logic [255:0] source_data  = 256'd0;
    wire  [7:0]   source_ready;
    wire          evt_valid;
    wire  [31:0]  evt_data;
    logic         evt_ready = 1'b0;

    oht_evt_merge u_evt_merge (
        .clk        (core_clk),
        .rst        (rst),
        .part_valid (source_valid),
        .part_data  (source_data),
        .part_ready (source_ready),
        .evt_valid  (evt_valid),
        .evt_data   (evt_data),
        .evt_ready  (evt_ready)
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

    // An event word carries its partition in bits 31:29 and a sequence number below.
    int          sent     [0:7];
    int          received [0:7];
    int          source_percent [0:7];
    int          ready_percent;
    int          last_part;
    bit          check_rotation;
    int          rotation_count;
    bit          stalled;
    logic [31:0] stalled_data;
    int          taken_in;
    int          taken_out;

    task automatic tick();
        @(posedge core_clk);
        #200;
    endtask

    task automatic present(input int part);
        source_valid[part] = 1'b1;
        source_data[32*part+:32] = {3'(part), 29'(sent[part])};
    endtask

    // One cycle. Outputs are read 200 ps after an edge, and what they show is what
    // the next edge takes.
    task automatic cycle();
        bit [7:0] take_in;
        bit       take_out;

        check(!$isunknown(evt_valid) && !$isunknown(source_ready), "unknown valid or ready");
        if (stalled) begin
            check(evt_valid, "evt_valid fell before it was taken");
            check(evt_data == stalled_data, "evt_data changed before it was taken");
        end

        for (int p = 0; p < 8; p++)
            take_in[p] = source_valid[p] & source_ready[p];
        take_out = evt_valid & evt_ready;

        if (take_out) begin
            int part;
            int number;
            part     = int'(evt_data[31:29]);
            number = int'(evt_data[28:0]);
            check(number == received[part], $sformatf("partition %0d event %0d arrived, expected %0d", part, number, received[part]));
            received[part] = number + 1;
            if (check_rotation && (last_part >= 0)) begin
                int expected_part;
                expected_part = (last_part + 1) % 8;
                while (source_percent[expected_part] == 0)
                    expected_part = (expected_part + 1) % 8;
                check(part == expected_part, $sformatf("partition %0d served after %0d, expected %0d", part, last_part, expected_part));
                rotation_count++;
            end
            last_part = part;
            taken_out++;
        end
        stalled      = evt_valid & ~evt_ready;
        stalled_data = evt_data;

        tick();

        for (int p = 0; p < 8; p++) begin
            if (take_in[p]) begin
                sent[p]++;
                taken_in++;
                source_valid[p] = 1'b0;
            end
            if (!source_valid[p] && ($urandom_range(99) < source_percent[p]))
                present(p);
        end
        evt_ready = $urandom_range(99) < ready_percent;
    endtask

    task automatic set_sources(input int percent, input bit [7:0] active);
        for (int p = 0; p < 8; p++)
            source_percent[p] = active[p] ? percent : 0;
    endtask

    task automatic drain();
        set_sources(0, 8'd0);
        ready_percent = 100;
        for (int i = 0; i < 200; i++)
            cycle();
        for (int p = 0; p < 8; p++) begin
            check(!source_valid[p], $sformatf("partition %0d still waits", p));
            check(received[p] == sent[p], $sformatf("partition %0d sent %0d events, %0d arrived", p, sent[p], received[p]));
        end
        check(!evt_valid, "output not empty after drain");
    endtask

    // TESTS
    task automatic test_rotation(input bit [7:0] active);
        $display("round robin over %b", active);
        set_sources(100, active);
        ready_percent  = 100;
        for (int i = 0; i < 20; i++)
            cycle();
        check_rotation = 1'b1;
        rotation_count = 0;
        taken_out      = 0;
        for (int i = 0; i < 400; i++)
            cycle();
        check_rotation = 1'b0;
        check(taken_out == 400, $sformatf("%0d events in 400 cycles", taken_out));
        drain();
    endtask

    // With evt_ready low the output FIFO takes 16 events and each input buffer two.
    task automatic test_backpressure();
        $display("backpressure");
        set_sources(100, 8'hFF);
        ready_percent = 0;
        taken_in      = 0;
        for (int i = 0; i < 300; i++)
            cycle();
        check(taken_in == 16 + 8 * 2, $sformatf("%0d events taken with evt_ready low, expected 32", taken_in));
        check(source_ready == 8'd0, "a partition is still ready with the queue full");
        check(evt_valid, "no event offered");
        for (int i = 0; i < 2000; i++) begin
            ready_percent = (i % 50) < 25 ? 0 : 100;
            cycle();
        end
        drain();
    endtask

    task automatic test_random();
        $display("random traffic and backpressure");
        for (int phase = 0; phase < 20; phase++) begin
            for (int p = 0; p < 8; p++)
                source_percent[p] = $urandom_range(100);
            ready_percent = $urandom_range(100);
            for (int i = 0; i < 1000; i++)
                cycle();
        end
        drain();
    endtask

    // A reset in mid-traffic empties the merger. The partitions are reset with it,
    // so the sources start their numbering again.
    task automatic test_reset();
        $display("reset in mid-traffic");
        set_sources(60, 8'hFF);
        ready_percent = 30;
        for (int i = 0; i < 300; i++)
            cycle();
        rst = 1'b1;
        for (int i = 0; i < 5; i++) begin
            tick();
            check(!evt_valid, "evt_valid high in reset");
            check(source_ready == 8'd0, "a partition is ready in reset");
        end
        source_valid = 8'd0;
        for (int p = 0; p < 8; p++) begin
            sent[p]     = 0;
            received[p] = 0;
        end
        stalled   = 1'b0;
        last_part = -1;
        rst       = 1'b0;
        check(!evt_valid, "evt_valid high in the first cycle after reset");
        for (int i = 0; i < 2000; i++)
            cycle();
        drain();
    endtask

    // SEQUENCE
    initial begin
        void'($urandom(4411));
        for (int p = 0; p < 8; p++) begin
            sent[p]     = 0;
            received[p] = 0;
        end
        last_part      = -1;
        check_rotation = 1'b0;
        stalled        = 1'b0;
        ready_percent  = 100;
        set_sources(0, 8'd0);
        repeat (4) tick();
        rst = 1'b0;
        tick();

        test_rotation(8'hFF);
        test_rotation(8'b0101_0010);
        test_rotation(8'b1000_0001);
        test_backpressure();
        test_random();
        test_reset();

        if (errors != 0)
            $fatal(1, "tb_evt FAIL with %0d errors", errors);
        $display("tb_evt PASS");
        $finish;
    end

endmodule
