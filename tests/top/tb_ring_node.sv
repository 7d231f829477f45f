// Bench model of a partition ring node: 64 words of memory, answer after a set delay.
module tb_ring_node (
    input  logic        clk,
    input  logic        rst,
    input  logic [2:0]  part_id,
    input  logic [7:0]  latency,
    input  logic [56:0] ring_in,
    output logic [56:0] ring_out,
    input  logic [5:0]  peek_addr,
    output logic [31:0] peek_data
);

    // RING WORD FIELDS
    localparam int VALID = 56;
    localparam int WRITE = 55;
    localparam int DONE  = 54;
    localparam int ERROR = 53;

    logic [31:0] memory [0:63];
    logic [56:0] held;
    logic        holding;
    logic [7:0]  wait_count;
    int          performed;

    wire [2:0] in_part = ring_in[52:50];
    wire       take    = ring_in[VALID] & ~ring_in[DONE] & (in_part == part_id);

    assign peek_data = memory[peek_addr];

    function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] be);
        logic [31:0] result;
        for (int i = 0; i < 4; i++)
            result[8*i+:8] = be[i] ? new_value[8*i+:8] : old_value[8*i+:8];
        return result;
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            ring_out   <= '0;
            holding    <= 1'b0;
            wait_count <= '0;
        end else if (holding) begin
            ring_out <= '0;
            if (wait_count != 0) begin
                wait_count <= wait_count - 1;
            end else begin
                holding  <= 1'b0;
                ring_out <= held;
                ring_out[DONE] <= 1'b1;
                if (held[49:36] >= 14'd64) begin
                    ring_out[ERROR] <= 1'b1;
                end else if (held[WRITE]) begin
                    memory[held[41:36]] <= merge(memory[held[41:36]], held[31:0], held[35:32]);
                    performed <= performed + 1;
                end else begin
                    ring_out[31:0] <= memory[held[41:36]];
                    performed <= performed + 1;
                end
            end
        end else if (take) begin
            ring_out   <= '0;
            held       <= ring_in;
            holding    <= 1'b1;
            wait_count <= latency;
        end else begin
            ring_out <= ring_in;
        end
    end

    initial begin
        performed = 0;
        for (int a = 0; a < 64; a++)
            memory[a] = {8'hA0 | {5'd0, part_id}, 8'(a), 16'h5A5A ^ 16'(a * 97)};
    end

endmodule
