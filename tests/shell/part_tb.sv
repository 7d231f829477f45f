// Partition shell bench: root clock gate, ring access from idle, provisioning and BIST start.
module part_tb;

    localparam logic [2:0] PART = 3'd4;

    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    always #1 core_clk = ~core_clk;

    logic         slot_valid = 1'b0;
    logic         slot_sof = 1'b0;
    logic [127:0] slot_data = '0;
    logic [15:0]  slot_dflag = '0;
    logic [7:0]   slot_mfas = '0;
    logic [7:0]   slot_omfi = '0;
    logic [7:0]   slot_psi = '0;
    logic         in_valid = 1'b0;
    logic         in_write = 1'b0;
    logic [2:0]   in_part = '0;
    logic [13:0]  in_addr = '0;
    logic [3:0]   in_be = '0;
    logic [31:0]  in_data = '0;
    logic         out_valid;
    logic         out_write;
    logic         out_done;
    logic         out_error;
    logic [2:0]   out_part;
    logic [13:0]  out_addr;
    logic [3:0]   out_be;
    logic [31:0]  out_data;
    logic         evt_valid;
    logic [31:0]  evt_data;
    logic         evt_ready = 1'b0;
    logic         bist_en = 1'b0;
    logic         bist_done;
    logic [14:0]  bist_fail;
    logic [7:0]   scan_out;

    oht_part dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .part_id        (PART),
        .slot_valid     (slot_valid),
        .slot_sof       (slot_sof),
        .slot_data      (slot_data),
        .slot_dflag     (slot_dflag),
        .slot_mfas      (slot_mfas),
        .slot_omfi      (slot_omfi),
        .slot_psi       (slot_psi),
        .ring_in_valid  (in_valid),
        .ring_in_write  (in_write),
        .ring_in_done   (1'b0),
        .ring_in_error  (1'b0),
        .ring_in_part   (in_part),
        .ring_in_addr   (in_addr),
        .ring_in_be     (in_be),
        .ring_in_data   (in_data),
        .ring_out_valid (out_valid),
        .ring_out_write (out_write),
        .ring_out_done  (out_done),
        .ring_out_error (out_error),
        .ring_out_part  (out_part),
        .ring_out_addr  (out_addr),
        .ring_out_be    (out_be),
        .ring_out_data  (out_data),
        .evt_valid      (evt_valid),
        .evt_data       (evt_data),
        .evt_ready      (evt_ready),
        .bist_en        (bist_en),
        .bist_done      (bist_done),
        .bist_fail      (bist_fail),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'hA5),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string text);
        $display("FAIL %0t %s", $time, text);
        errors++;
    endtask

    // GATED EDGES
    int gated_edges = 0;

    always @(posedge dut.clk)
        gated_edges++;

    task automatic expect_stopped(input int cycles, input string text);
        int start;
        start = gated_edges;
        repeat (cycles) @(negedge core_clk);
        if (gated_edges != start)
            fail($sformatf("%s: %0d gated edges in %0d idle cycles", text, gated_edges - start, cycles));
    endtask

    task automatic expect_running(input int cycles, input string text);
        int start;
        start = gated_edges;
        repeat (cycles) @(negedge core_clk);
        if (gated_edges != start + cycles)
            fail($sformatf("%s: %0d gated edges in %0d cycles", text, gated_edges - start, cycles));
    endtask

    // RING ACCESS
    logic        answer_error;
    logic [31:0] answer_data;

    task automatic access(input logic write, input logic [13:0] addr, input logic [3:0] be, input logic [31:0] data);
        int guard;
        @(negedge core_clk);
        in_valid = 1'b1;
        in_write = write;
        in_part  = PART;
        in_addr  = addr;
        in_be    = be;
        in_data  = data;
        @(negedge core_clk);
        in_valid = 1'b0;
        guard = 0;
        while (!(out_valid && out_done) && guard < 500) begin
            @(negedge core_clk);
            guard++;
        end
        if (guard >= 500)
            fail($sformatf("no answer for %04h", addr));
        answer_error = out_error;
        answer_data  = out_data;
    endtask

    initial begin
        repeat (5) @(negedge core_clk);
        core_rst_n = 1'b1;

        // GATE STAYS OPEN AFTER RESET, THEN STOPS
        expect_running(200, "after reset");
        repeat (100) @(negedge core_clk);
        expect_stopped(1000, "idle");
        if (scan_out != 8'd0)
            fail("scan_out not tied low");

        // REGISTER ACCESS FROM IDLE
        access(1'b0, 14'h0000, 4'hF, 32'h0);
        if (answer_error || answer_data != {16'h0A70, 13'd0, PART})
            fail($sformatf("ID read gave %08h", answer_data));
        access(1'b1, 14'h0004, 4'h3, 32'd1000);
        access(1'b0, 14'h0004, 4'hF, 32'h0);
        if (answer_error || answer_data != 32'd1000)
            fail($sformatf("ROW_LEN read back %08h", answer_data));
        access(1'b0, 14'h3000, 4'hF, 32'h0);
        if (!answer_error)
            fail("region 3 accepted");

        // PASS-THROUGH WITH THE GATE CLOSED
        repeat (300) @(negedge core_clk);
        @(negedge core_clk);
        in_valid = 1'b1;
        in_write = 1'b0;
        in_part  = PART ^ 3'd1;
        in_addr  = 14'h0123;
        in_data  = 32'h600D_F00D;
        @(negedge core_clk);
        in_valid = 1'b0;
        @(negedge core_clk);
        if (!out_valid || out_done || out_data != 32'h600D_F00D)
            fail("pass-through with the gate closed");
        expect_stopped(50, "after a pass-through word");

        // FIRST SLOT WORD AFTER IDLE IS CAPTURED
        @(negedge core_clk);
        slot_valid = 1'b1;
        slot_data  = 128'h1;
        @(negedge core_clk);
        slot_valid = 1'b0;
        if (!dut.in_valid)
            fail("first slot word after idle not captured");
        expect_running(250, "after a slot word");
        repeat (20) @(negedge core_clk);
        expect_stopped(200, "256 cycles after a slot word");

        // PROVISIONED SLOTS KEEP THE PARTITION RUNNING
        access(1'b1, 14'h0100 | 14'd17, 4'h1, 32'h0000_0083);
        if (answer_error)
            fail("SLOT_MAP write refused");
        repeat (300) @(negedge core_clk);
        expect_running(100, "one slot provisioned");
        access(1'b1, 14'h0100 | 14'd17, 4'h1, 32'h0000_0003);
        repeat (280) @(negedge core_clk);
        expect_stopped(200, "after unprovisioning");

        // UNCORRECTABLE CONTEXT ERROR REACHES THE EVENT PORT
        // A double flip is armed, the channel clear writes the row with it, and a
        // CH_STATUS read then finds the error.
        access(1'b1, 14'h000B, 4'hF, 32'h8000_4943);
        access(1'b1, 14'h0100 | 14'd3, 4'h1, 32'h0000_0085);
        access(1'b0, 14'h000B, 4'hF, 32'h0);
        if (answer_data[31])
            fail("error injection still armed after the clear");
        if (evt_valid)
            fail("event before the context read");
        access(1'b0, 14'h1000 | (14'd5 << 3), 4'hF, 32'h0);
        repeat (20) @(negedge core_clk);
        if (!evt_valid || evt_data[31:29] != PART || evt_data[28:22] != 7'd5 || evt_data[21:16] != 6'h05 || !evt_data[6] || !evt_data[0])
            fail($sformatf("ECC event missing or wrong: valid %b data %08h", evt_valid, evt_data));
        repeat (5) @(negedge core_clk);
        if (!evt_valid)
            fail("event dropped while evt_ready was low");
        evt_ready = 1'b1;
        @(negedge core_clk);
        evt_ready = 1'b0;
        if (evt_valid)
            fail("event not taken");
        access(1'b0, 14'h0007, 4'hF, 32'h0);
        if (answer_data != 32'd1)
            fail($sformatf("ECC_UNCORR_CNT read %0d", answer_data));
        access(1'b1, 14'h0100 | 14'd3, 4'h1, 32'h0000_0005);

        // BIST RUN CLEARS THE MAP AND ENDS CLEANLY
        access(1'b1, 14'h0100 | 14'd2, 4'h1, 32'h0000_0081);
        @(negedge core_clk);
        bist_en = 1'b1;
        begin
            int guard;
            guard = 0;
            while (!bist_done && guard < 200000) begin
                @(negedge core_clk);
                guard++;
            end
            if (!bist_done)
                fail("BIST never finished");
            else if (bist_fail != 15'd0)
                fail($sformatf("BIST failed macros %04h", bist_fail));
        end
        if (dut.map_valid != 80'd0)
            fail("BIST did not clear the map");
        access(1'b0, 14'h0005, 4'hF, 32'h0);
        if (answer_data[3] != 1'b1)
            fail("STATUS does not show BIST active");
        repeat (10) @(negedge core_clk);
        bist_en = 1'b0;
        repeat (10) @(negedge core_clk);
        if (bist_done || bist_fail != 15'd0)
            fail("BIST result not cleared after bist_en fell");
        repeat (300) @(negedge core_clk);
        expect_stopped(200, "after BIST");

        if (errors != 0) begin
            $display("PART FAIL (%0d errors)", errors);
            $fatal(1);
        end
        $display("PART PASS");
        $finish;
    end

    initial begin
        #2000000;
        $display("PART FAIL (watchdog)");
        $fatal(1);
    end

endmodule
