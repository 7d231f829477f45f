// Update loop logic: tail bytes, frame position and frame alignment of one pipeline entry.
module oht_ctx_align (
    input  wire [39:0]  tail_in,      // newest byte in [39:32]
    input  wire [4:0]   prefix_in,
    input  wire [1:0]   row_in,
    input  wire [11:0]  col_in,
    input  wire [1:0]   state_in,     // 0 SEARCH, 1 CONFIRM, 2 IN_FRAME
    input  wire [2:0]   miss_in,
    input  wire [127:0] stream,
    input  wire [4:0]   count,
    input  wire [15:5]  body_hit,
    input  wire [4:0]   head_hit,
    input  wire [11:0]  row_len,
    output wire [39:0]  tail_out,
    output wire [4:0]   prefix_out,
    output reg  [1:0]   row_out,
    output reg  [11:0]  col_out,
    output reg  [1:0]   state_out,
    output reg  [2:0]   miss_out,
    output reg          enter         // CONFIRM to IN_FRAME in this entry
);

    localparam [1:0] SEARCH   = 2'd0;
    localparam [1:0] CONFIRM  = 2'd1;
    localparam [1:0] IN_FRAME = 2'd2;

    // TAIL LOOP
    wire [167:0] history = {stream, tail_in};

    assign tail_out = history[8 * count +: 40];

    oht_ctx_prefix u_prefix (
        .tail   (tail_out),
        .prefix (prefix_out)
    );

    // FAS HITS
    // A hit at byte j below 5 needs the last 5 - j tail bytes to open the FAS.
    wire [15:0] hit = {body_hit,
                       head_hit[4] & prefix_in[0],
                       head_hit[3] & prefix_in[1],
                       head_hit[2] & prefix_in[2],
                       head_hit[1] & prefix_in[3],
                       head_hit[0] & prefix_in[4]};

    // POSITION ADD
    // Both the plain and the wrapped column are formed, and the borrow picks one.
    wire [12:0] col_sum = {1'b0, col_in} + {8'd0, count};
    wire [12:0] col_wrap = col_sum - {1'b0, row_len};
    wire        row_cross = ~col_wrap[12];
    wire [11:0] col_next = row_cross ? col_wrap[11:0] : col_sum[11:0];
    wire [1:0]  row_next = row_in + {1'b0, row_cross};

    // FAS POSITION
    // Byte 5 of row 0 lies in this entry either near the start of row 0 or just after
    // the end of row 3, at row_len - col_in + 5.
    wire [12:0] to_row_end = {1'b0, row_len} - {1'b0, col_in};
    wire        near_start = (row_in == 2'd0) & (col_in <= 12'd5) & ({2'd0, 3'd5 - col_in[2:0]} < count);
    wire [4:0]  end_offset = {1'b0, to_row_end[3:0]} + 5'd5;
    wire        near_end = (row_in == 2'd3) & (to_row_end[12:4] == 9'd0) & (end_offset < count);
    wire        at_fas = near_start | near_end;
    wire [3:0]  fas_index = near_start ? {1'b0, 3'd5 - col_in[2:0]} : end_offset[3:0];
    wire        fas_match = hit[fas_index];

    // SEARCH RESTART
    // A channel that drops to SEARCH at the FAS goes on searching in the same entry.
    wire [15:0] after_fas = hit & (16'hFFFE << fas_index);
    reg  [3:0]  first_any;
    reg  [3:0]  first_after;
    integer j;

    always @* begin
        first_any = 4'd0;
        first_after = 4'd0;
        for (j = 15; j >= 0; j = j - 1) begin
            if (hit[j])
                first_any = j[3:0];
            if (after_fas[j])
                first_after = j[3:0];
        end
    end

    wire       searching = (state_in == SEARCH);
    wire       in_frame = (state_in == IN_FRAME);
    wire       lost = at_fas & ~fas_match & (state_in[0] | (in_frame & (miss_in == 3'd4)));
    wire [3:0] first_hit = searching ? first_any : first_after;
    wire [4:0] hit_col = (count + 5'd5) - {1'b0, first_hit};

    // The byte after a FAS is column 6 of row 0, so the next entry starts at most at
    // column 21, which is in row 1 for rows shorter than 22 bytes.
    wire [5:0] hit_wrap = {1'b0, hit_col} - {1'b0, row_len[4:0]};
    wire       hit_next_row = (row_len[11:5] == 7'd0) & ~hit_wrap[5];
    wire       found = searching ? (hit != 16'd0) : (lost & (after_fas != 16'd0));

    // ALIGNMENT STATE
    always @* begin
        row_out = row_next;
        col_out = col_next;
        state_out = state_in;
        miss_out = miss_in;
        enter = 1'b0;
        if (found) begin
            row_out = {1'b0, hit_next_row};
            col_out = hit_next_row ? {7'd0, hit_wrap[4:0]} : {7'd0, hit_col};
            state_out = CONFIRM;
            miss_out = 3'd0;
        end else if (lost) begin
            state_out = SEARCH;
            miss_out = 3'd0;
        end else if (at_fas & ~searching) begin
            if (fas_match) begin
                miss_out = 3'd0;
                if (state_in[0]) begin
                    state_out = IN_FRAME;
                    enter = 1'b1;
                end
            end else begin
                miss_out = miss_in + 3'd1;
            end
        end
    end

endmodule
