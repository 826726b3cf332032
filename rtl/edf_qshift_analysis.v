// ============================================================================
// edf_qshift_analysis.v : pipelined Q-shift analysis filter pair
// ============================================================================

module edf_qshift_analysis (
    input  wire        clk,
    input  wire        tree,
    input  wire [12:0] sample0,
    input  wire [12:0] sample2,
    input  wire [12:0] sample3,
    input  wire [12:0] sample4,
    input  wire [12:0] sample5,
    input  wire [12:0] sample6,
    input  wire [12:0] sample7,
    input  wire [12:0] sample9,
    output wire [13:0] low,
    output wire [13:0] high
);

    // Tree a low is E_odd + E_even and its high is F_even - F_odd. Tree b
    // reverses both filters, so its low is F_even + F_odd and its high is
    // E_odd - E_even. The rounding constant 512 rides on E_odd and F_even.
    localparam [23:0] ROUNDING = 24'd512;

    // ========================================================================
    // Input samples
    // ========================================================================

    reg [23:0] x0;
    reg [23:0] x2;
    reg [23:0] x3;
    reg [23:0] x4;
    reg [23:0] x5;
    reg [23:0] x6;
    reg [23:0] x7;
    reg [23:0] x9;
    reg        tree_s0;

    always @(posedge clk) begin
        x0      <= {{11{sample0[12]}}, sample0};
        x2      <= {{11{sample2[12]}}, sample2};
        x3      <= {{11{sample3[12]}}, sample3};
        x4      <= {{11{sample4[12]}}, sample4};
        x5      <= {{11{sample5[12]}}, sample5};
        x6      <= {{11{sample6[12]}}, sample6};
        x7      <= {{11{sample7[12]}}, sample7};
        x9      <= {{11{sample9[12]}}, sample9};
        tree_s0 <= tree;
    end

    // ========================================================================
    // Stage 1: pairs of shifted terms
    // ========================================================================

    // 25 = 32 - 8 + 1, 551 = 512 + 32 + 8 - 1, 169 = 128 + 32 + 8 + 1,
    // 426 = 512 - 128 + 32 + 8 + 2, 83 = 64 + 16 + 4 - 1
    reg [23:0] x0_24;
    reg [23:0] x0_1;
    reg [23:0] x2_64;
    reg [23:0] x2_80;
    reg [23:0] x2_3;
    reg [23:0] x3_160;
    reg [23:0] x3_9;
    reg [23:0] x4_544;
    reg [23:0] x4_7;
    reg [23:0] x4_384;
    reg [23:0] x4_42;
    reg [23:0] x5_384;
    reg [23:0] x5_42;
    reg [23:0] x5_544;
    reg [23:0] x5_7;
    reg [23:0] x6_160;
    reg [23:0] x6_9;
    reg [23:0] x7_64;
    reg [23:0] x7_80;
    reg [23:0] x7_3;
    reg [23:0] x9_24;
    reg [23:0] x9_1;
    reg        tree_s1;

    always @(posedge clk) begin
        x0_24   <= (x0 << 5) - (x0 << 3);
        x0_1    <= x0;
        x2_64   <= x2 << 6;
        x2_80   <= (x2 << 6) + (x2 << 4);
        x2_3    <= (x2 << 2) - x2;
        x3_160  <= (x3 << 7) + (x3 << 5);
        x3_9    <= (x3 << 3) + x3;
        x4_544  <= (x4 << 9) + (x4 << 5);
        x4_7    <= (x4 << 3) - x4;
        x4_384  <= (x4 << 9) - (x4 << 7);
        x4_42   <= (x4 << 5) + (x4 << 3) + (x4 << 1);
        x5_384  <= (x5 << 9) - (x5 << 7);
        x5_42   <= (x5 << 5) + (x5 << 3) + (x5 << 1);
        x5_544  <= (x5 << 9) + (x5 << 5);
        x5_7    <= (x5 << 3) - x5;
        x6_160  <= (x6 << 7) + (x6 << 5);
        x6_9    <= (x6 << 3) + x6;
        x7_64   <= x7 << 6;
        x7_80   <= (x7 << 6) + (x7 << 4);
        x7_3    <= (x7 << 2) - x7;
        x9_24   <= (x9 << 5) - (x9 << 3);
        x9_1    <= x9;
        tree_s1 <= tree_s0;
    end

    // ========================================================================
    // Stage 2: products
    // ========================================================================

    reg [23:0] even_a;
    reg [23:0] even_b;
    reg [23:0] odd_a;
    reg [23:0] odd_b;
    reg [23:0] odd_c;
    reg [23:0] feven_a;
    reg [23:0] feven_b;
    reg [23:0] feven_c;
    reg [23:0] fodd_a;
    reg [23:0] fodd_b;
    reg        tree_s2;

    always @(posedge clk) begin
        even_a  <= x0_24 + x0_1 - x2_64;
        even_b  <= x4_544 + x4_7;
        odd_a   <= x3_160 + x3_9 + ROUNDING;
        odd_b   <= x5_384 + x5_42;
        odd_c   <= x7_80 + x7_3;
        feven_a <= x2_80 + x2_3;
        feven_b <= x4_384 + x4_42;
        feven_c <= x6_160 + x6_9 + ROUNDING;
        fodd_a  <= x5_544 + x5_7;
        fodd_b  <= x9_24 + x9_1 - x7_64;
        tree_s2 <= tree_s1;
    end

    // ========================================================================
    // Stage 3: polyphase sums
    // ========================================================================

    reg [23:0] e_even;
    reg [23:0] e_odd;
    reg [23:0] f_even;
    reg [23:0] f_odd;
    reg        tree_s3;

    always @(posedge clk) begin
        e_even  <= even_a + even_b;
        e_odd   <= odd_a + odd_b - odd_c;
        f_even  <= feven_b + feven_c - feven_a;
        f_odd   <= fodd_a + fodd_b;
        tree_s3 <= tree_s2;
    end

    // ========================================================================
    // Stage 4: filter outputs
    // ========================================================================

    wire [23:0] low_first   = tree_s3 ? f_even : e_odd;
    wire [23:0] low_second  = tree_s3 ? f_odd : e_even;
    wire [23:0] high_first  = tree_s3 ? e_odd : f_even;
    wire [23:0] high_second = tree_s3 ? e_even : f_odd;

    reg [23:0] low_sum;
    reg [23:0] high_sum;

    always @(posedge clk) begin
        low_sum  <= low_first + low_second;
        high_sum <= high_first - high_second;
    end

    assign low  = low_sum[23:10];
    assign high = high_sum[23:10];

endmodule
