// ============================================================================
// edf_legall_analysis.v : LeGall 5/3 lifting of both trees
// ============================================================================

module edf_legall_analysis #(
    parameter WIDTH = 12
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
    // Each lifting step is two narrow adds in one stage, and the last two
    // stages only delay the results, where they are narrowest.

    // ========================================================================
    // Predict
    // ========================================================================

    wire signed [WIDTH:0] x0 = {sample0[WIDTH-1], sample0};
    wire signed [WIDTH:0] x1 = {sample1[WIDTH-1], sample1};
    wire signed [WIDTH:0] x2 = {sample2[WIDTH-1], sample2};
    wire signed [WIDTH:0] x3 = {sample3[WIDTH-1], sample3};
    wire signed [WIDTH:0] x4 = {sample4[WIDTH-1], sample4};
    wire signed [WIDTH:0] x5 = {sample5[WIDTH-1], sample5};

    wire signed [WIDTH:0] sum02 = x0 + x2;
    wire signed [WIDTH:0] sum13 = x1 + x3;
    wire signed [WIDTH:0] sum24 = x2 + x4;
    wire signed [WIDTH:0] sum35 = x3 + x5;

    reg [WIDTH:0]   detail1;
    reg [WIDTH:0]   detail2;
    reg [WIDTH:0]   detail3;
    reg [WIDTH:0]   detail4;
    reg [WIDTH-1:0] detail_sample2;
    reg [WIDTH-1:0] detail_sample3;

    always @(posedge clk) begin
        detail1        <= x1 - (sum02 >>> 1);
        detail2        <= x2 - (sum13 >>> 1);
        detail3        <= x3 - (sum24 >>> 1);
        detail4        <= x4 - (sum35 >>> 1);
        detail_sample2 <= sample2;
        detail_sample3 <= sample3;
    end

    // ========================================================================
    // Update
    // ========================================================================

    // The rounding constant 2 rides in the two low bits of 4x, so that
    // x + ((d + 2) >> 2) takes a single adder after the sum of details.
    wire [WIDTH+1:0] update_sum_a = {detail1[WIDTH], detail1} + {detail3[WIDTH], detail3};
    wire [WIDTH+1:0] update_sum_b = {detail2[WIDTH], detail2} + {detail4[WIDTH], detail4};
    wire [WIDTH+2:0] smooth_a     = {detail_sample2[WIDTH-1], detail_sample2, 2'b10} + {update_sum_a[WIDTH+1], update_sum_a};
    wire [WIDTH+2:0] smooth_b     = {detail_sample3[WIDTH-1], detail_sample3, 2'b10} + {update_sum_b[WIDTH+1], update_sum_b};

    reg [WIDTH:0] update_low_a;
    reg [WIDTH:0] update_high_a;
    reg [WIDTH:0] update_low_b;
    reg [WIDTH:0] update_high_b;

    always @(posedge clk) begin
        update_low_a  <= smooth_a[WIDTH+2:2];
        update_high_a <= detail3;
        update_low_b  <= smooth_b[WIDTH+2:2];
        update_high_b <= detail2;
    end

    // ========================================================================
    // Output delay
    // ========================================================================

    reg [WIDTH:0] delay_low_a;
    reg [WIDTH:0] delay_high_a;
    reg [WIDTH:0] delay_low_b;
    reg [WIDTH:0] delay_high_b;

    always @(posedge clk) begin
        delay_low_a  <= update_low_a;
        delay_high_a <= update_high_a;
        delay_low_b  <= update_low_b;
        delay_high_b <= update_high_b;
        low_a        <= delay_low_a;
        high_a       <= delay_high_a;
        low_b        <= delay_low_b;
        high_b       <= delay_high_b;
    end

endmodule
