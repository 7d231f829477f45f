// Forwarding select over the context values held in later pipeline stages.
module oht_ctx_forward #(
    parameter WIDTH = 8,
    parameter COUNT = 2
) (
    input  wire [COUNT-1:0]       select,     // one-hot, registered
    input  wire [WIDTH*COUNT-1:0] candidate,
    output reg  [WIDTH-1:0]       value,
    output wire                   hit
);

    integer i;

    always @* begin
        value = {WIDTH{1'b0}};
        for (i = 0; i < COUNT; i = i + 1)
            value = value | (candidate[WIDTH * i +: WIDTH] & {WIDTH{select[i]}});
    end

    assign hit = |select;

endmodule
