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
    reg  [2:0]  last;
    reg  [2:0]  winner;
    reg  [2:0]  candidate;
    reg         found;
    reg  [31:0] winner_data;
    wire        push;
    wire        full;
    integer     offset;

    always @(*) begin
        winner = last;
        found  = 1'b0;
        for (offset = 1; offset <= 8; offset = offset + 1) begin
            candidate = last + offset[2:0];
            if (~found & head_valid[candidate]) begin
                winner = candidate;
                found  = 1'b1;
            end
        end
    end

    always @(*) begin
        winner_data = head_data[32*winner+:32];
    end

    assign push  = found & ~full;
    assign grant = push ? (8'd1 << winner) : 8'd0;

    always @(posedge clk) begin
        if (rst)
            last <= 3'd7;
        else if (push)
            last <= winner;
    end

    // OUTPUT FIFO
    // Sixteen entries. evt_data is a registered copy of the oldest one, and the copy
    // of the next entry is chosen ahead, so evt_ready only selects.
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
    wire        more;
    wire [31:0] popped_data;

    assign more        = count > 5'd1;
    assign popped_data = more ? entry[read_next] : winner_data;

    always @(posedge clk) begin
        if (rst)
            evt_valid <= 1'b0;
        else if (pop)
            evt_valid <= more | push;
        else
            evt_valid <= evt_valid | push;
    end

    always @(posedge clk) begin
        if (pop)
            evt_data <= popped_data;
        else if (~evt_valid & push)
            evt_data <= winner_data;
    end

endmodule
