// Round-robin merger of the eight partition event streams into the event output FIFO.
module oht_evt_merge (
    input  wire         clk,
    input  wire         rst,

    // PARTITION STREAMS
    input  wire [7:0]   part_valid,
    input  wire [255:0] part_data,          // partition p in bits 32p+31:32p
    output wire [7:0]   part_ready,

    // EVENT OUTPUT
    output reg          evt_valid,
    output reg  [31:0]  evt_data,
    input  wire         evt_ready
);

    // INPUT BUFFERS
    wire [7:0]   head_valid;
    wire [255:0] head_data;
    wire [7:0]   grant;

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_input
            oht_top_event_buffer u_buffer (
                .clk       (clk),
                .rst       (rst),
                .in_valid  (part_valid[part]),
                .in_data   (part_data[32*part+31:32*part]),
                .in_ready  (part_ready[part]),
                .out_valid (head_valid[part]),
                .out_data  (head_data[32*part+31:32*part]),
                .out_pop   (grant[part])
            );
        end
    endgenerate

    // ROUND ROBIN
    // Partitions above the last one served come first. Both candidates are found in
    // parallel and the upper one wins if there is one.
    reg  [7:0]  above_last;
    wire [7:0]  upper;
    wire [7:0]  upper_first;
    wire [7:0]  any_first;
    wire [7:0]  choice;
    reg  [31:0] winner_data;
    wire        found;
    wire        push;
    wire        full;
    integer     part_index;

    assign upper       = head_valid & above_last;
    assign upper_first = upper & (~upper + 8'd1);
    assign any_first   = head_valid & (~head_valid + 8'd1);
    assign choice      = (upper != 8'd0) ? upper_first : any_first;
    assign found       = head_valid != 8'd0;
    assign push        = found & ~full;
    assign grant       = push ? choice : 8'd0;

    always @(*) begin
        winner_data = 32'd0;
        for (part_index = 0; part_index < 8; part_index = part_index + 1) begin
            if (choice[part_index])
                winner_data = winner_data | head_data[32*part_index+:32];
        end
    end

    always @(posedge clk) begin
        if (rst)
            above_last <= 8'hFF;
        else if (push)
            above_last <= ~((choice << 1) - 8'd1);
    end

    // OUTPUT FIFO
    // Sixteen entries. evt_data is a registered copy of the oldest one.
    reg  [31:0] entry [0:15];
    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [4:0]  count;
    wire [3:0]  read_next;
    wire [4:0]  count_kept;
    wire [4:0]  count_popped;
    wire        pop;

    assign full         = count[4];
    assign pop          = evt_valid & evt_ready;
    assign read_next    = read_ptr + 4'd1;
    assign count_kept   = count + {4'd0, push};
    assign count_popped = count_kept - 5'd1;

    always @(posedge clk) begin
        if (push)
            entry[write_ptr] <= winner_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 5'd0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_next;
            count <= pop ? count_popped : count_kept;
        end
    end

    // OUTPUT REGISTER
    // The next output is formed from flops alone: with an event on offer it can only
    // change by a pop, and with none only by a push. evt_ready, which arrives late,
    // then drives just the load enable.
    wire        more;
    wire [31:0] data_next;
    wire        load;

    assign more      = count > 5'd1;
    assign data_next = ~evt_valid ? winner_data : (more ? entry[read_next] : winner_data);
    assign load      = evt_valid ? evt_ready : push;

    always @(posedge clk) begin
        if (rst)
            evt_valid <= 1'b0;
        else if (pop)
            evt_valid <= more | push;
        else
            evt_valid <= evt_valid | push;
    end

    always @(posedge clk) begin
        if (load)
            evt_data <= data_next;
    end

endmodule
