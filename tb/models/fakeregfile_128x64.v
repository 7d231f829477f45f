// Behavioural model of the 128x64 two-port register file macro, with the LEF's pins.
module fakeregfile_128x64 (
    input  wire                 wclk,
    input  wire                 wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire                 rclk,
    input  wire                 ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] mem [0:127];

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

    function [63:0] faulty;
        input [63:0]  word;
        input [6:0]   addr;
        begin
            faulty = word;
            if (fault_on && (fault_addr < 0 || fault_addr == addr))
                faulty[fault_bit] = fault_value[0];
        end
    endfunction

    // A read of the row written in the same cycle returns the old data, because
    // both ports sample on their own rising edge and the read takes the array first.
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= faulty(mem[raddr_in], raddr_in);
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end

endmodule
