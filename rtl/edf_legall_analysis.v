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

    // ========================================================================
    // Neighbour sums
    // ========================================================================

    reg [WIDTH:0]   sum02;
    reg [WIDTH:0]   sum13;
    reg [WIDTH:0]   sum24;
    reg [WIDTH:0]   sum35;
    reg [WIDTH-1:0] sum_sample1;
    reg [WIDTH-1:0] sum_sample2;
    reg [WIDTH-1:0] sum_sample3;
    reg [WIDTH-1:0] sum_sample4;

    always @(posedge clk) begin
        sum02       <= {sample0[WIDTH-1], sample0} + {sample2[WIDTH-1], sample2};
        sum13       <= {sample1[WIDTH-1], sample1} + {sample3[WIDTH-1], sample3};
        sum24       <= {sample2[WIDTH-1], sample2} + {sample4[WIDTH-1], sample4};
        sum35       <= {sample3[WIDTH-1], sample3} + {sample5[WIDTH-1], sample5};
        sum_sample1 <= sample1;
        sum_sample2 <= sample2;
        sum_sample3 <= sample3;
        sum_sample4 <= sample4;
    end

    // ========================================================================
    // Predict
    // ========================================================================

    reg [WIDTH:0]   detail1;
    reg [WIDTH:0]   detail2;
    reg [WIDTH:0]   detail3;
    reg [WIDTH:0]   detail4;
    reg [WIDTH-1:0] detail_sample2;
    reg [WIDTH-1:0] detail_sample3;

    always @(posedge clk) begin
        detail1        <= {sum_sample1[WIDTH-1], sum_sample1} - {sum02[WIDTH], sum02[WIDTH:1]};
        detail2        <= {sum_sample2[WIDTH-1], sum_sample2} - {sum13[WIDTH], sum13[WIDTH:1]};
        detail3        <= {sum_sample3[WIDTH-1], sum_sample3} - {sum24[WIDTH], sum24[WIDTH:1]};
        detail4        <= {sum_sample4[WIDTH-1], sum_sample4} - {sum35[WIDTH], sum35[WIDTH:1]};
        detail_sample2 <= sum_sample2;
        detail_sample3 <= sum_sample3;
    end

    // ========================================================================
    // Update
    // ========================================================================

    reg [WIDTH+1:0] update_sum_a;
    reg [WIDTH+1:0] update_sum_b;
    reg [WIDTH:0]   update_high_a;
    reg [WIDTH:0]   update_high_b;
    reg [WIDTH-1:0] update_sample2;
    reg [WIDTH-1:0] update_sample3;

    always @(posedge clk) begin
        update_sum_a   <= {detail1[WIDTH], detail1} + {detail3[WIDTH], detail3};
        update_sum_b   <= {detail2[WIDTH], detail2} + {detail4[WIDTH], detail4};
        update_high_a  <= detail3;
        update_high_b  <= detail2;
        update_sample2 <= detail_sample2;
        update_sample3 <= detail_sample3;
    end

    // The rounding constant 2 rides in the two low bits of 4x, so that
    // x + ((d + 2) >> 2) takes a single adder.
    wire [WIDTH+2:0] smooth_a = {update_sample2[WIDTH-1], update_sample2, 2'b10} + {update_sum_a[WIDTH+1], update_sum_a};
    wire [WIDTH+2:0] smooth_b = {update_sample3[WIDTH-1], update_sample3, 2'b10} + {update_sum_b[WIDTH+1], update_sum_b};

    always @(posedge clk) begin
        low_a  <= smooth_a[WIDTH+2:2];
        high_a <= update_high_a;
        low_b  <= smooth_b[WIDTH+2:2];
        high_b <= update_high_b;
    end

endmodule
