    // SHIFT CHECK
    // After edge e a chain of n flops shows the bit that went in before edge
    // e - n + 1, inverted where the trace says so, because each SDFH passes
    // its data on from QN.
    localparam real SHIFT_HALF_NS = 5.0;
    localparam int  TAIL = 256;          // checked edges beyond the longest chain

    reg shift_clk = 1'b0;
    reg [CHAINS-1:0] chain_in;

    int chain_count;
    int chain_out    [CHAINS];
    int chain_length [CHAINS];
    int chain_invert [CHAINS];
    bit stimulus     [CHAINS][$];
    int failures;
    int checked;

    task automatic read_chains();
        if (!$value$plusargs("chains=%d", chain_count))
            $fatal(1, "no +chains from the trace");
        if (chain_count != CHAINS)
            $fatal(1, "the trace has %0d chains, the bench drives %0d", chain_count, CHAINS);
        for (int k = 0; k < CHAINS; k++) begin
            if (!$value$plusargs($sformatf("chain_out_%0d=%%d", k), chain_out[k])
                || !$value$plusargs($sformatf("chain_length_%0d=%%d", k), chain_length[k])
                || !$value$plusargs($sformatf("chain_invert_%0d=%%d", k), chain_invert[k]))
                $fatal(1, "chain %0d is missing from the trace", k);
            if (chain_length[k] < 1)
                $fatal(1, "chain %0d has no flops", k);
        end
    endtask

    function automatic int longest_chain();
        int longest = 0;
        for (int k = 0; k < CHAINS; k++)
            if (chain_length[k] > longest)
                longest = chain_length[k];
        return longest;
    endfunction

    task automatic shift(int edges);
        for (int e = 0; e < edges; e++) begin
            for (int k = 0; k < CHAINS; k++) begin
                chain_in[k] = 1'($urandom);
                stimulus[k].push_back(chain_in[k]);
            end
            #(SHIFT_HALF_NS);
            shift_clk = 1'b1;
            #(SHIFT_HALF_NS);
            shift_clk = 1'b0;
            #0.1;
            for (int k = 0; k < CHAINS; k++) begin
                int sent;
                logic seen;
                sent = e + 1 - chain_length[k];
                seen = chain_out_value(chain_out[k]);
                if (sent >= 0) begin
                    checked++;
                    if (seen !== (stimulus[k][sent] ^ chain_invert[k][0])) begin
                        failures++;
                        if (failures <= 20)
                            $display("chain %0d edge %0d: scan_out[%0d] is %b, expected %b",
                                k, e + 1, chain_out[k], seen, stimulus[k][sent] ^ chain_invert[k][0]);
                    end
                end
            end
        end
    endtask

    task automatic judge();
        $display("%0d chains, longest %0d flops, %0d output bits checked", CHAINS, longest_chain(), checked);
        if (checked < CHAINS * TAIL)
            $error("too few output bits checked");
        else if (failures != 0)
            $error("%0d output bits wrong", failures);
        else
            $display("SCAN PASS");
    endtask
