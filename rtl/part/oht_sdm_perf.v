// Slot word throughput counters over whole 12-cycle periods, with a snapshot.
module oht_sdm_perf (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        word,
    input  wire        snap,

    output reg  [31:0] perf_words,
    output reg  [31:0] perf_periods
);

    wire        gclk;
    reg         running;
    reg  [3:0]  phase;
    reg  [3:0]  period_words;
    reg  [31:0] live_words;
    reg  [31:0] live_periods;
    wire [32:0] words_sum;
    wire [32:0] periods_sum;

    // BRANCH GATE
    // Periods count empty cycles too. The gate stays open once the first word
    // has left.
    oht_icg u_branch_gate (
        .clk     (clk),
        .en      (rst | running | word | snap),
        .test_en (scan_en),
        .gclk    (gclk)
    );

    // PERIOD COUNT
    assign words_sum   = {1'b0, live_words} + {29'd0, period_words} + {32'd0, word};
    assign periods_sum = {1'b0, live_periods} + 33'd1;

    always @(posedge gclk) begin
        if (rst) begin
            running      <= 1'b0;
            phase        <= 4'd0;
            period_words <= 4'd0;
            live_words   <= 32'd0;
            live_periods <= 32'd0;
        end else if (running) begin
            if (phase == 4'd11) begin
                phase        <= 4'd0;
                period_words <= 4'd0;
                live_words   <= words_sum[32] ? 32'hffff_ffff : words_sum[31:0];
                live_periods <= periods_sum[32] ? 32'hffff_ffff : periods_sum[31:0];
            end else begin
                phase        <= phase + 4'd1;
                period_words <= period_words + {3'd0, word};
            end
        end else if (word) begin
            running      <= 1'b1;
            phase        <= 4'd1;
            period_words <= 4'd1;
        end
    end

    // SNAPSHOT
    always @(posedge gclk) begin
        if (rst) begin
            perf_words   <= 32'd0;
            perf_periods <= 32'd0;
        end else if (snap) begin
            perf_words   <= live_words;
            perf_periods <= live_periods;
        end
    end

endmodule
