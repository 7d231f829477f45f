// Bench of the AHB slave, the crossing and the ring master against eight ring node models.
`timescale 1ps/1ps

module tb_ahb;

    // CLOCKS
    logic hclk     = 1'b0;
    logic core_clk = 1'b0;

    always #1000 hclk = ~hclk;

    initial begin
        #333;
        forever begin
            #555 core_clk = 1'b1;
            #556 core_clk = 1'b0;
        end
    end

    // AHB MASTER SIGNALS
    logic        hresetn    = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        hsel       = 1'b0;
    logic [1:0]  htrans     = 2'b00;
    logic        hwrite     = 1'b0;
    logic [2:0]  hsize      = 3'd2;
    logic [19:0] haddr      = 20'd0;
    logic [31:0] hwdata     = 32'd0;
    wire         hreadyout;
    wire         hresp;
    wire  [31:0] hrdata;

    // DUT, WIRED AS IN OHT_TOP
    wire        core_reset_n;
    wire        core_rst;
    wire        req;
    wire        req_write;
    wire [2:0]  req_part;
    wire [13:0] req_addr;
    wire [3:0]  req_be;
    wire [31:0] req_wdata;
    wire        core_busy;
    wire        core_ack;
    wire        resp_error;
    wire [31:0] resp_rdata;
    wire        ring_start;
    wire        ring_done;
    wire [56:0] ring_segment [0:8];

    oht_rst_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (1'b0),
        .rst_n     (core_reset_n)
    );

    assign core_rst = ~core_reset_n;

    oht_ahb_slave u_ahb_slave (
        .ahb_hclk      (hclk),
        .ahb_hresetn   (hresetn),
        .ahb_hsel      (hsel),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_haddr     (haddr),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .ahb_hrdata    (hrdata),
        .req           (req),
        .req_write     (req_write),
        .req_part      (req_part),
        .req_addr      (req_addr),
        .req_be        (req_be),
        .req_wdata     (req_wdata),
        .core_busy     (core_busy),
        .core_ack      (core_ack),
        .resp_error    (resp_error),
        .resp_rdata    (resp_rdata),
        .core_rst_n    (core_rst_n)
    );

    oht_ahb_cdc u_ahb_cdc (
        .clk   (core_clk),
        .rst   (core_rst),
        .req   (req),
        .start (ring_start),
        .done  (ring_done),
        .busy  (core_busy),
        .ack   (core_ack)
    );

    oht_ring_master u_ring_master (
        .clk            (core_clk),
        .rst            (core_rst),
        .start          (ring_start),
        .start_write    (req_write),
        .start_part     (req_part),
        .start_addr     (req_addr),
        .start_be       (req_be),
        .start_wdata    (req_wdata),
        .done           (ring_done),
        .result_error   (resp_error),
        .result_rdata   (resp_rdata),
        .ring_out_valid (ring_segment[0][56]),
        .ring_out_write (ring_segment[0][55]),
        .ring_out_done  (ring_segment[0][54]),
        .ring_out_error (ring_segment[0][53]),
        .ring_out_part  (ring_segment[0][52:50]),
        .ring_out_addr  (ring_segment[0][49:36]),
        .ring_out_be    (ring_segment[0][35:32]),
        .ring_out_data  (ring_segment[0][31:0]),
        .ring_in_valid  (ring_segment[8][56]),
        .ring_in_done   (ring_segment[8][54]),
        .ring_in_error  (ring_segment[8][53]),
        .ring_in_data   (ring_segment[8][31:0])
    );

    // RING NODE MODELS
    logic [7:0]  latency   = 8'd4;
    logic [5:0]  peek_addr = 6'd0;
    wire  [31:0] peek_data [0:7];

    function automatic int ring_position_part(int position);
        int order [8] = '{3, 2, 1, 0, 4, 5, 6, 7};
        return order[position];
    endfunction

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_node
            tb_ring_node u_node (
                .clk       (core_clk),
                .rst       (core_rst),
                .part_id   (3'(ring_position_part(position))),
                .latency   (latency),
                .ring_in   (ring_segment[position]),
                .ring_out  (ring_segment[position+1]),
                .peek_addr (peek_addr),
                .peek_data (peek_data[ring_position_part(position)])
            );
        end
    endgenerate

    // CHECKING
    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR at %0t ps: %s", $time, message);
        end
    endtask

    logic [31:0] shadow [0:7][0:63];

    task automatic load_shadow();
        for (int a = 0; a < 64; a++) begin
            peek_addr = 6'(a);
            #1;
            for (int p = 0; p < 8; p++)
                shadow[p][a] = peek_data[p];
        end
    endtask

    // Every word must match the shadow, except one that an interrupted write may
    // or may not have reached.
    task automatic compare_memory(input bit loose, input int loose_part, input int loose_addr, input logic [31:0] loose_value, input string label);
        for (int a = 0; a < 64; a++) begin
            peek_addr = 6'(a);
            #1;
            for (int p = 0; p < 8; p++) begin
                if (loose && (p == loose_part) && (a == loose_addr) && (peek_data[p] == loose_value))
                    shadow[p][a] = loose_value;
                check(peek_data[p] == shadow[p][a], $sformatf("%s: partition %0d word %0d holds %h, expected %h", label, p, a, peek_data[p], shadow[p][a]));
                shadow[p][a] = peek_data[p];
            end
        end
    endtask

    function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] be);
        logic [31:0] result;
        for (int i = 0; i < 4; i++)
            result[8*i+:8] = be[i] ? new_value[8*i+:8] : old_value[8*i+:8];
        return result;
    endfunction

    function automatic logic [3:0] byte_enables(logic [2:0] size, logic [1:0] offset);
        case (size)
            3'd0:    return 4'b0001 << offset;
            3'd1:    return offset[1] ? 4'b1100 : 4'b0011;
            default: return 4'b1111;
        endcase
    endfunction

    function automatic logic [19:0] part_address(int part, int word, int offset);
        return {1'b0, 3'(part), 14'(word), 2'(offset)};
    endfunction

    // AHB MASTER
    `include "ahb_master.svh"

    task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected, input string label);
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        transfer(1'b0, addr, 3'd2, 32'd0, rdata, error, aborted);
        check(!error && !aborted, $sformatf("%s: read of %h gave ERROR", label, addr));
        check(rdata === expected, $sformatf("%s: read of %h gave %h, expected %h", label, addr, rdata, expected));
    endtask

    task automatic expect_write(input logic [19:0] addr, input logic [2:0] size, input logic [31:0] wdata, input string label);
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        transfer(1'b1, addr, size, wdata, rdata, error, aborted);
        check(!error && !aborted, $sformatf("%s: write of %h gave ERROR", label, addr));
        if (!addr[19] && !error)
            shadow[addr[18:16]][addr[7:2]] = merge(shadow[addr[18:16]][addr[7:2]], wdata, byte_enables(size, addr[1:0]));
    endtask

    task automatic expect_error(input bit write, input logic [19:0] addr, input logic [2:0] size, input string label);
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        transfer(write, addr, size, 32'hDEAD0000, rdata, error, aborted);
        check(error, $sformatf("%s: access to %h was not refused", label, addr));
    endtask

    // TESTS
    task automatic test_basic();
        logic [31:0] value;
        $display("basic accesses");
        expect_read(20'h80000, 32'h0A700100, "TOP_ID");
        expect_read(20'h80008, 32'h00000000, "TOP_STATUS out of reset");
        expect_read(20'h80004, 32'h00000000, "TOP_SCRATCH after reset");
        expect_write(20'h80004, 3'd2, 32'h12345678, "TOP_SCRATCH");
        expect_write(20'h80006, 3'd1, 32'hABCD0000, "TOP_SCRATCH halfword");
        expect_write(20'h80004, 3'd0, 32'h000000EE, "TOP_SCRATCH byte");
        expect_read(20'h80004, 32'hABCD56EE, "TOP_SCRATCH merged");
        expect_write(20'h80000, 3'd2, 32'hFFFFFFFF, "TOP_ID write ignored");
        expect_read(20'h80000, 32'h0A700100, "TOP_ID after write");

        for (int p = 0; p < 8; p++) begin
            for (int i = 0; i < 4; i++) begin
                int a;
                a = (p * 7 + i * 13) % 64;
                expect_read(part_address(p, a, 0), shadow[p][a], $sformatf("partition %0d read", p));
                value = $urandom;
                expect_write(part_address(p, a, 0), 3'd2, value, $sformatf("partition %0d write", p));
                expect_read(part_address(p, a, 0), value, $sformatf("partition %0d read back", p));
            end
        end

        expect_write(part_address(5, 9, 1), 3'd0, 32'h0000C300, "byte write");
        expect_write(part_address(5, 9, 2), 3'd1, 32'h77660000, "halfword write");
        expect_read(part_address(5, 9, 0), shadow[5][9], "byte and halfword merge");
        compare_memory(1'b0, 0, 0, 0, "after basic accesses");

        expect_error(1'b0, part_address(2, 64, 0), 3'd2, "word the node refuses");
        expect_error(1'b1, part_address(2, 100, 0), 3'd2, "write the node refuses");
        expect_error(1'b0, part_address(2, 3, 2), 3'd2, "misaligned word");
        expect_error(1'b1, part_address(2, 3, 1), 3'd1, "misaligned halfword");
        expect_error(1'b0, part_address(2, 3, 0), 3'd3, "doubleword");
        expect_error(1'b0, 20'h8000C, 3'd2, "unmapped top register");
        expect_error(1'b1, 20'h80100, 3'd2, "unmapped top register write");
        expect_read(part_address(2, 3, 0), shadow[2][3], "read after errors");
    endtask

    // A write to TOP_SCRATCH with the read of it in its data phase.
    task automatic test_pipelined();
        bit          taken;
        logic [31:0] rdata;
        $display("pipelined top register write and read");
        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = 1'b1;
        hsize  = 3'd2;
        haddr  = 20'h80004;
        tick();
        hwdata = 32'hCAFEF00D;
        hwrite = 1'b0;
        haddr  = 20'h80004;
        check(hreadyout, "top register write inserted a wait state");
        tick();
        idle_bus();
        taken = 1'b0;
        for (int cycle = 0; cycle < 10 && !taken; cycle++) begin
            if (hreadyout) begin
                taken = 1'b1;
                rdata = hrdata;
                check(!hresp, "pipelined read refused");
            end
            tick();
        end
        check(taken, "pipelined read never completed");
        check(rdata == 32'hCAFEF00D, $sformatf("pipelined read gave %h", rdata));
    endtask

    // Reset of the AHB domain alone, at every cycle of a transfer, followed by an
    // access in the first cycle after it. The counts show that the reset met both a
    // request not yet taken by the core and one that the core was working on.
    int reset_before_busy = 0;
    int reset_while_busy  = 0;

    task automatic test_ahb_reset(input int reset_cycles);
        logic [31:0] rdata;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit          error;
        bit          aborted;
        bit          old_write;
        bit          new_write;
        int          old_part;
        int          old_word;
        int          new_part;
        int          new_word;
        logic [31:0] loose_value;

        $display("AHB reset of %0d cycles in mid-transfer", reset_cycles);
        for (int iteration = 0; iteration < 240; iteration++) begin
            int k;
            k = (iteration < 48) ? iteration : $urandom_range(5);
            old_write = $urandom_range(1) == 1;
            new_write = (k % 3) == 0;
            old_part  = $urandom_range(7);
            old_word  = $urandom_range(31);
            new_part  = $urandom_range(7);
            new_word  = 32 + $urandom_range(31);
            old_value = $urandom;
            new_value = $urandom;
            latency   = 8'($urandom_range(40));

            fork
                begin
                    transfer(old_write, part_address(old_part, old_word, 0), 3'd2, old_value, rdata, error, aborted);
                    if (!aborted) begin
                        check(!error, "old transfer refused");
                        if (old_write)
                            shadow[old_part][old_word] = old_value;
                        else
                            check(rdata == shadow[old_part][old_word], $sformatf("old read gave %h, expected %h", rdata, shadow[old_part][old_word]));
                    end
                end
                begin
                    repeat (k) tick();
                    #100;
                    hresetn = 1'b0;
                    @(posedge hclk);
                    if (req && !core_busy)
                        reset_before_busy++;
                    if (core_busy)
                        reset_while_busy++;
                    repeat (reset_cycles - 1) @(posedge hclk);
                    #300;
                    hresetn = 1'b1;
                end
            join

            loose_value = shadow[old_part][old_word];
            if (old_write)
                loose_value = old_value;
            if (new_write) begin
                expect_write(part_address(new_part, new_word, 0), 3'd2, new_value, $sformatf("write in first cycle after AHB reset, k=%0d", k));
                expect_read(part_address(new_part, new_word, 0), new_value, $sformatf("read back after AHB reset, k=%0d", k));
            end else begin
                expect_read(part_address(new_part, new_word, 0), shadow[new_part][new_word], $sformatf("read in first cycle after AHB reset, k=%0d", k));
            end

            repeat (60) tick();
            compare_memory(old_write, old_part, old_word, loose_value, $sformatf("AHB reset k=%0d", k));
        end
        latency = 8'd4;
    endtask

    // Core reset held while the AHB side works, and released just before an access.
    task automatic test_core_reset_held();
        logic [31:0] rdata;
        bit          error;
        bit          aborted;
        $display("core reset held");
        core_rst_n = 1'b0;
        repeat (4) tick();
        expect_read(20'h80008, 32'h00000001, "TOP_STATUS in core reset");
        expect_error(1'b0, part_address(1, 5, 0), 3'd2, "read in core reset");
        expect_error(1'b1, part_address(6, 5, 0), 3'd2, "write in core reset");
        expect_write(20'h80004, 3'd2, 32'h0BADF00D, "TOP_SCRATCH in core reset");
        expect_read(20'h80004, 32'h0BADF00D, "TOP_SCRATCH read in core reset");

        for (int offset = 0; offset < 2000; offset += 125) begin
            core_rst_n = 1'b0;
            repeat (6) tick();
            #(offset);
            core_rst_n = 1'b1;
            transfer(1'b0, part_address(offset % 8, 11, 0), 3'd2, 32'd0, rdata, error, aborted);
            check(!error, $sformatf("read in first cycle after core reset refused, offset %0d ps", offset));
            check(rdata == shadow[offset % 8][11], $sformatf("read in first cycle after core reset gave %h, offset %0d ps", rdata, offset));
            repeat (2) tick();
        end
        compare_memory(1'b0, 0, 0, 0, "after held core reset");
    endtask

    // Core reset pulses at every cycle of a transfer.
    task automatic test_core_reset_pulse(input int pulse_ps);
        logic [31:0] rdata;
        logic [31:0] old_value;
        bit          error;
        bit          aborted;
        bit          old_write;
        int          old_part;
        int          old_word;
        logic [31:0] loose_value;

        $display("core reset pulse of %0d ps in mid-transfer", pulse_ps);
        for (int k = 0; k < 40; k++) begin
            old_write = (k % 2) == 0;
            old_part  = $urandom_range(7);
            old_word  = $urandom_range(63);
            old_value = $urandom;
            latency   = 8'($urandom_range(30));
            fork
                begin
                    transfer(old_write, part_address(old_part, old_word, 0), 3'd2, old_value, rdata, error, aborted);
                    if (!error && !old_write)
                        check(rdata == shadow[old_part][old_word], $sformatf("read across core reset gave %h, k=%0d", rdata, k));
                end
                begin
                    repeat (k) tick();
                    #(300 + 37 * k);
                    core_rst_n = 1'b0;
                    #(pulse_ps);
                    core_rst_n = 1'b1;
                end
            join
            loose_value = old_write ? old_value : shadow[old_part][old_word];
            expect_read(part_address((old_part + 3) % 8, (old_word + 1) % 64, 0), shadow[(old_part + 3) % 8][(old_word + 1) % 64], $sformatf("read after core reset pulse, k=%0d", k));
            repeat (60) tick();
            compare_memory(old_write, old_part, old_word, loose_value, $sformatf("core reset pulse k=%0d", k));
        end
        latency = 8'd4;
    endtask

    // SEQUENCE
    initial begin
        void'($urandom(20260));
        repeat (3) @(posedge hclk);
        #300;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        repeat (8) tick();
        load_shadow();

        test_basic();
        test_pipelined();
        test_ahb_reset(1);
        test_ahb_reset(2);
        test_core_reset_held();
        test_core_reset_pulse(2500);
        test_core_reset_pulse(30000);

        $display("AHB resets with a request not yet taken: %0d, with the core busy: %0d", reset_before_busy, reset_while_busy);
        check(reset_before_busy > 0 && reset_while_busy > 0, "AHB reset sweep missed a case");

        if (errors != 0)
            $fatal(1, "tb_ahb FAIL with %0d errors", errors);
        $display("tb_ahb PASS");
        $finish;
    end

endmodule
