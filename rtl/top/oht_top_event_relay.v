// Skid stage in front of one partition's event pins, with registered ready, valid and data.
module oht_top_event_relay (
    input  wire        clk,
    input  wire        rst,

    // PARTITION SIDE
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         in_ready,

    // BUFFER SIDE
    output reg         out_valid,
    output reg  [31:0] out_data,
    input  wire        out_ready
);

    // in_ready is one cycle old at the partition, so the skid register takes the
    // word that arrives in the cycle the output register stalls. out_ready comes
    // back across the die and only selects the load of the output register.
    reg  [31:0] skid_data;
    reg         skid_valid;
    wire        take;
    wire        advance;                    // output register free to load

    assign take    = in_valid & in_ready;
    assign advance = ~out_valid | out_ready;

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            in_ready   <= 1'b0;
            skid_valid <= 1'b0;
            out_valid  <= 1'b0;
        end else begin
            in_ready <= advance | ~(skid_valid | take);
            if (advance) begin
                out_valid  <= skid_valid | take;
                skid_valid <= 1'b0;
            end else if (take) begin
                skid_valid <= 1'b1;
            end
        end
    end

    // DATA
    always @(posedge clk) begin
        if (advance)
            out_data <= skid_valid ? skid_data : in_data;
    end

    always @(posedge clk) begin
        if (in_ready)
            skid_data <= in_data;
    end

endmodule
