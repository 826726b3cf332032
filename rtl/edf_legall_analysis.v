// ============================================================================
// edf_legall_analysis.v : LeGall 5/3 lifting of both trees
// ============================================================================

module edf_legall_analysis #(
    parameter WIDTH = 12,
    parameter DELAY = 2
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] sample0,
    input  wire [WIDTH-1:0] sample1,
    input  wire [WIDTH-1:0] sample2,
    input  wire [WIDTH-1:0] sample3,
    input  wire [WIDTH-1:0] sample4,
    input  wire [WIDTH-1:0] sample5,
    output reg  [WIDTH:0]   low_a,
    output reg  [WIDTH:0]   high_a,
    output reg  [WIDTH:0]   low_b,
    output reg  [WIDTH:0]   high_b
);

    // Samples are two's complement positions 2n-2 to 2n+3 of output n. Tree a
    // takes its lowpass at 2n and its highpass at 2n+1, tree b the reverse.
    // Each lifting step is one three-operand add, split at bit LOW into a
    // low part with its carry and a high part one stage later, so that no
    // stage holds a carry chain longer than about eight bits. The results
    // are complete after three stages, and DELAY 2 adds one more.
    localparam LOW  = WIDTH / 2 + 2;
    localparam HIGH = WIDTH + 2 - LOW;

    // ========================================================================
    // Predict, low part
    // ========================================================================

    // x1 - ((x0 + x2) >> 1) is taken as (2 x1 - x0 - x2 + lsb) / 2, where lsb
    // is the low bit of x0 + x2. The sum is even and is formed as
    // 2 x1 + ~x0 + ~x2 + 2 + lsb, whose low LOW bits leave a carry of 0 to 2.
    function [LOW+1:0] predict_low;
        input [WIDTH-1:0] left;
        input [WIDTH-1:0] middle;
        input [WIDTH-1:0] right;
        begin
            predict_low = {2'b00, middle[LOW-2:0], 1'b0} + {2'b00, ~left[LOW-1:0]} + {2'b00, ~right[LOW-1:0]}
                          + {{LOW{1'b0}}, 2'b10} + {{(LOW+1){1'b0}}, left[0] ^ right[0]};
        end
    endfunction

    reg [LOW+1:0]     predict_sum [1:4];
    reg [WIDTH-1:0]   sample_held [0:5];

    always @(posedge clk) begin
        predict_sum[1] <= predict_low(sample0, sample1, sample2);
        predict_sum[2] <= predict_low(sample1, sample2, sample3);
        predict_sum[3] <= predict_low(sample2, sample3, sample4);
        predict_sum[4] <= predict_low(sample3, sample4, sample5);
        sample_held[0] <= sample0;
        sample_held[1] <= sample1;
        sample_held[2] <= sample2;
        sample_held[3] <= sample3;
        sample_held[4] <= sample4;
        sample_held[5] <= sample5;
    end

    // ========================================================================
    // Predict, high part, and update, low part
    // ========================================================================

    // High bits of the predict sum from the sign-extended samples
    function [HIGH-1:0] predict_high;
        input [WIDTH-1:0] left;
        input [WIDTH-1:0] middle;
        input [WIDTH-1:0] right;
        input [1:0]       carry;
        begin
            predict_high = {middle[WIDTH-1], middle[WIDTH-1:LOW-1]} + ~{{2{left[WIDTH-1]}}, left[WIDTH-1:LOW]}
                           + ~{{2{right[WIDTH-1]}}, right[WIDTH-1:LOW]} + {{(HIGH-2){1'b0}}, carry};
        end
    endfunction

    wire [HIGH-1:0] detail_high_next [1:4];

    assign detail_high_next[1] = predict_high(sample_held[0], sample_held[1], sample_held[2], predict_sum[1][LOW+1:LOW]);
    assign detail_high_next[2] = predict_high(sample_held[1], sample_held[2], sample_held[3], predict_sum[2][LOW+1:LOW]);
    assign detail_high_next[3] = predict_high(sample_held[2], sample_held[3], sample_held[4], predict_sum[3][LOW+1:LOW]);
    assign detail_high_next[4] = predict_high(sample_held[3], sample_held[4], sample_held[5], predict_sum[4][LOW+1:LOW]);

    // x + ((d + d' + 2) >> 2) is summed as 4x + 2 + d + d'. The rounding
    // constant rides in the two low bits of 4x, and the low LOW-1 bits leave
    // a carry of 0 to 2.
    function [LOW:0] update_low;
        input [WIDTH-1:0] sample;
        input [LOW-2:0]   left;
        input [LOW-2:0]   right;
        begin
            update_low = {2'b00, sample[LOW-4:0], 2'b10} + {2'b00, left} + {2'b00, right};
        end
    endfunction

    reg [HIGH-1:0]  detail_high [1:4];
    reg [LOW-2:0]   detail_low  [1:4];
    reg [LOW:0]     update_sum_a;
    reg [LOW:0]     update_sum_b;
    reg [WIDTH-1:0] update_sample2;
    reg [WIDTH-1:0] update_sample3;

    integer tap;

    always @(posedge clk) begin
        for (tap = 1; tap < 5; tap = tap + 1) begin
            detail_high[tap] <= detail_high_next[tap];
            detail_low[tap]  <= predict_sum[tap][LOW-1:1];
        end
        update_sum_a   <= update_low(sample_held[2], predict_sum[1][LOW-1:1], predict_sum[3][LOW-1:1]);
        update_sum_b   <= update_low(sample_held[3], predict_sum[2][LOW-1:1], predict_sum[4][LOW-1:1]);
        update_sample2 <= sample_held[2];
        update_sample3 <= sample_held[3];
    end

    // ========================================================================
    // Update, high part
    // ========================================================================

    function [WIDTH-LOW+3:0] update_high;
        input [WIDTH-1:0] sample;
        input [HIGH-1:0]  left;
        input [HIGH-1:0]  right;
        input [1:0]       carry;
        begin
            update_high = {sample[WIDTH-1], sample[WIDTH-1:LOW-3]} + {{2{left[HIGH-1]}}, left}
                          + {{2{right[HIGH-1]}}, right} + {{(WIDTH-LOW+2){1'b0}}, carry};
        end
    endfunction

    wire [WIDTH:0] result_low_a  = {update_high(update_sample2, detail_high[1], detail_high[3], update_sum_a[LOW:LOW-1]),
                                    update_sum_a[LOW-2:2]};
    wire [WIDTH:0] result_low_b  = {update_high(update_sample3, detail_high[2], detail_high[4], update_sum_b[LOW:LOW-1]),
                                    update_sum_b[LOW-2:2]};
    wire [WIDTH:0] result_high_a = {detail_high[3], detail_low[3]};
    wire [WIDTH:0] result_high_b = {detail_high[2], detail_low[2]};

    // ========================================================================
    // Output
    // ========================================================================

    generate
        if (DELAY == 2) begin : twice
            reg [WIDTH:0] delay_low_a;
            reg [WIDTH:0] delay_high_a;
            reg [WIDTH:0] delay_low_b;
            reg [WIDTH:0] delay_high_b;

            always @(posedge clk) begin
                delay_low_a  <= result_low_a;
                delay_high_a <= result_high_a;
                delay_low_b  <= result_low_b;
                delay_high_b <= result_high_b;
                low_a        <= delay_low_a;
                high_a       <= delay_high_a;
                low_b        <= delay_low_b;
                high_b       <= delay_high_b;
            end
        end else begin : once
            always @(posedge clk) begin
                low_a  <= result_low_a;
                high_a <= result_high_a;
                low_b  <= result_low_b;
                high_b <= result_high_b;
            end
        end
    endgenerate

    // ========================================================================
    // Checks
    // ========================================================================

    // Whole-width lifting steps against the split sums. The unit has no
    // reset, so a stage is checked only once its registers have been loaded
    // together, and only from known samples.
    function [WIDTH:0] predict;
        input [WIDTH-1:0] left;
        input [WIDTH-1:0] middle;
        input [WIDTH-1:0] right;
        reg   [WIDTH+1:0] total;
        begin
            total   = {middle[WIDTH-1], middle, 1'b0} - {{2{left[WIDTH-1]}}, left} - {{2{right[WIDTH-1]}}, right}
                      + {{(WIDTH+1){1'b0}}, left[0] ^ right[0]};
            predict = total[WIDTH+1:1];
        end
    endfunction

    function [WIDTH:0] update;
        input [WIDTH-1:0] sample;
        input [WIDTH:0]   left;
        input [WIDTH:0]   right;
        reg   [WIDTH+2:0] total;
        begin
            total  = {sample[WIDTH-1], sample, 2'b10} + {{2{left[WIDTH]}}, left} + {{2{right[WIDTH]}}, right};
            update = total[WIDTH+2:2];
        end
    endfunction

    reg [1:0] check_loaded;

    always @(posedge clk) begin
        check_loaded <= {check_loaded[0], 1'b1};
    end

    integer checked;

    always @(posedge clk) begin
        for (checked = 1; checked < 5; checked = checked + 1) begin
            if (check_loaded[0] && (^{sample_held[checked-1], sample_held[checked], sample_held[checked+1]} !== 1'bx)) begin
                assert ({detail_high_next[checked], predict_sum[checked][LOW-1:1]}
                        == predict(sample_held[checked-1], sample_held[checked], sample_held[checked+1]));
                assert (predict_sum[checked][0] == 1'b0);
            end
        end
        if (check_loaded[1] && (^{update_sample2, detail_high[1], detail_low[1], detail_high[3], detail_low[3]} !== 1'bx)) begin
            assert (result_low_a == update(update_sample2, {detail_high[1], detail_low[1]}, {detail_high[3], detail_low[3]}));
        end
        if (check_loaded[1] && (^{update_sample3, detail_high[2], detail_low[2], detail_high[4], detail_low[4]} !== 1'bx)) begin
            assert (result_low_b == update(update_sample3, {detail_high[2], detail_low[2]}, {detail_high[4], detail_low[4]}));
        end
    end

endmodule
