// Behavioural model of the 256x128 single-port RAM macro, with the LEF's pins.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0] wd_in,
    output reg  [127:0] rd_out
);

    reg [127:0] mem [0:255];

    // FAULT INJECTION
    // +mbist_fault=PATH makes bit +mbist_fault_bit=N of the instance whose
    // hierarchical name ends in PATH read +mbist_fault_value=V, at address
    // +mbist_fault_addr=A or, without that plusarg, at every address.
    reg [8*256-1:0] fault_path;
    reg [8*256-1:0] own_path;
    reg             fault_on;
    integer         fault_bit;
    integer         fault_value;
    integer         fault_addr;
    integer         fault_chars;
    integer         k;

    initial begin
        fault_on    = 1'b0;
        fault_bit   = 0;
        fault_value = 0;
        fault_addr  = -1;
        if ($value$plusargs("mbist_fault=%s", fault_path)) begin
            $sformat(own_path, "%m");
            fault_chars = 0;
            for (k = 0; k < 256; k = k + 1)
                if (fault_path[8*k +: 8] != 8'd0)
                    fault_chars = k + 1;
            fault_on = 1'b1;
            for (k = 0; k < fault_chars; k = k + 1)
                if (fault_path[8*k +: 8] != own_path[8*k +: 8])
                    fault_on = 1'b0;
            if (own_path[8*fault_chars +: 8] != 8'd0 && own_path[8*fault_chars +: 8] != ".")
                fault_on = 1'b0;
            if (!$value$plusargs("mbist_fault_bit=%d", fault_bit))
                fault_bit = 0;
            if (!$value$plusargs("mbist_fault_value=%d", fault_value))
                fault_value = 0;
            if (!$value$plusargs("mbist_fault_addr=%d", fault_addr))
                fault_addr = -1;
        end
    end

    function [127:0] faulty;
        input [127:0] word;
        input [7:0]   addr;
        begin
            faulty = word;
            if (fault_on && (fault_addr < 0 || fault_addr == addr))
                faulty[fault_bit] = fault_value[0];
        end
    endfunction

    // rd_out keeps its value on a write and on an idle cycle
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            else
                rd_out <= faulty(mem[addr_in], addr_in);
        end
    end

endmodule
