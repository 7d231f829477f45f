    task automatic tick();
        @(posedge hclk);
        #200;
    endtask

    task automatic idle_bus();
        hsel   = 1'b0;
        htrans = 2'b00;
    endtask

    // One transfer. Signals change 200 ps after an edge, and the values seen then
    // are those that the next edge samples. A transfer cut by ahb_hresetn returns
    // with aborted set.
    task automatic transfer(input bit write, input logic [19:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
        bit taken;
        bit error_seen;
        int cycles;

        error      = 1'b0;
        aborted    = 1'b0;
        rdata      = 32'hxxxxxxxx;
        error_seen = 1'b0;
        cycles     = 0;

        hsel   = 1'b1;
        htrans = 2'b10;
        hwrite = write;
        hsize  = size;
        haddr  = addr;
        do begin
            taken = hreadyout;
            tick();
            if (!hresetn) begin
                idle_bus();
                aborted = 1'b1;
                return;
            end
        end while (!taken);

        idle_bus();
        hwdata = wdata;
        forever begin
            if (hreadyout) begin
                error = hresp;
                rdata = hrdata;
                check(!hresp || error_seen, "ERROR response without its first cycle");
                check(hresp || !error_seen, "ERROR response dropped HRESP in its second cycle");
                tick();
                return;
            end
            if (hresp)
                error_seen = 1'b1;
            else
                check(!error_seen, "HRESP fell before HREADYOUT rose");
            tick();
            cycles++;
            if (!hresetn) begin
                aborted = 1'b1;
                return;
            end
            if (cycles > 3000)
                $fatal(1, "transfer to %h never completed", addr);
        end
    endtask
