// ============================================================================
// edf_qshift_synthesis.v : pipelined Q-shift synthesis of one output pair
// ============================================================================

module edf_qshift_synthesis (
    input  wire        clk,
    input  wire        tree,
    input  wire [59:0] low_window,
    input  wire [59:0] high_window,
    output reg  [11:0] even,
    output reg  [11:0] odd
);

    // Window entry i (bits 12i+11:12i) is coefficient j-2+i of output pair j.
    // With the tree a taps, output 2j is
    //   25 L[j+2] - 64 L[j+1] + 551 L[j] - 83 H[j+1] + 426 H[j] + 169 H[j-1]
    // and output 2j+1 is
    //   169 L[j+1] + 426 L[j] - 83 L[j-1] - 551 H[j] + 64 H[j-1] - 25 H[j-2].
    // Tree b reverses both filters, so it reverses the windows and swaps the
    // two outputs.

    // ========================================================================
    // Input coefficients
    // ========================================================================

    wire [11:0] low_entry0  = low_window[11:0];
    wire [11:0] low_entry1  = low_window[23:12];
    wire [11:0] low_entry3  = low_window[47:36];
    wire [11:0] low_entry4  = low_window[59:48];
    wire [11:0] high_entry0 = high_window[11:0];
    wire [11:0] high_entry1 = high_window[23:12];
    wire [11:0] high_entry3 = high_window[47:36];
    wire [11:0] high_entry4 = high_window[59:48];

    wire [11:0] low_after2   = tree ? low_entry0 : low_entry4;
    wire [11:0] low_after1   = tree ? low_entry1 : low_entry3;
    wire [11:0] low_center   = low_window[35:24];
    wire [11:0] low_before1  = tree ? low_entry3 : low_entry1;
    wire [11:0] high_after1  = tree ? high_entry1 : high_entry3;
    wire [11:0] high_center  = high_window[35:24];
    wire [11:0] high_before1 = tree ? high_entry3 : high_entry1;
    wire [11:0] high_before2 = tree ? high_entry4 : high_entry0;

    reg [11:0] l_after2;
    reg [11:0] l_after1;
    reg [11:0] l_center;
    reg [11:0] l_before1;
    reg [11:0] h_after1;
    reg [11:0] h_center;
    reg [11:0] h_before1;
    reg [11:0] h_before2;
    reg        tree_s0;

    always @(posedge clk) begin
        l_after2  <= low_after2;
        l_after1  <= low_after1;
        l_center  <= low_center;
        l_before1 <= low_before1;
        h_after1  <= high_after1;
        h_center  <= high_center;
        h_before1 <= high_before1;
        h_before2 <= high_before2;
        tree_s0   <= tree;
    end

    // ========================================================================
    // Partial products
    // ========================================================================

    // Both sums are taken modulo 2^23 in carry-save form, which is exact
    // because every sum fits in 23 signed bits. Each coefficient is split
    // into signed powers of two. A negative term is added as the inverted
    // value, and the ones that this leaves out go into the constant with
    // the rounding of 256.
    localparam TERMS = 21;

    localparam [22:0] EVEN_CONSTANT = 23'd532;
    localparam [22:0] ODD_CONSTANT  = 23'd1044;

    function automatic [22:0] term;
        input [11:0] value;
        input integer shift;
        input         negate;
        reg   [22:0]  wide;
        begin
            wide = {{11{value[11]}}, value};
            term = (negate ? ~wide : wide) << shift;
        end
    endfunction

    reg [22:0] even_term [0:TERMS];
    reg [22:0] odd_term [0:TERMS];

    always @(*) begin
        even_term[0]  = term(l_after2, 4, 1'b0);
        even_term[1]  = term(l_after2, 3, 1'b0);
        even_term[2]  = term(l_after2, 0, 1'b0);
        even_term[3]  = term(l_after1, 6, 1'b1);
        even_term[4]  = term(l_center, 9, 1'b0);
        even_term[5]  = term(l_center, 5, 1'b0);
        even_term[6]  = term(l_center, 3, 1'b0);
        even_term[7]  = term(l_center, 0, 1'b1);
        even_term[8]  = term(h_after1, 6, 1'b1);
        even_term[9]  = term(h_after1, 4, 1'b1);
        even_term[10] = term(h_after1, 1, 1'b1);
        even_term[11] = term(h_after1, 0, 1'b1);
        even_term[12] = term(h_center, 9, 1'b0);
        even_term[13] = term(h_center, 7, 1'b1);
        even_term[14] = term(h_center, 5, 1'b0);
        even_term[15] = term(h_center, 3, 1'b0);
        even_term[16] = term(h_center, 1, 1'b0);
        even_term[17] = term(h_before1, 7, 1'b0);
        even_term[18] = term(h_before1, 5, 1'b0);
        even_term[19] = term(h_before1, 3, 1'b0);
        even_term[20] = term(h_before1, 0, 1'b0);
        even_term[21] = EVEN_CONSTANT;

        odd_term[0]  = term(l_after1, 7, 1'b0);
        odd_term[1]  = term(l_after1, 5, 1'b0);
        odd_term[2]  = term(l_after1, 3, 1'b0);
        odd_term[3]  = term(l_after1, 0, 1'b0);
        odd_term[4]  = term(l_center, 9, 1'b0);
        odd_term[5]  = term(l_center, 7, 1'b1);
        odd_term[6]  = term(l_center, 5, 1'b0);
        odd_term[7]  = term(l_center, 3, 1'b0);
        odd_term[8]  = term(l_center, 1, 1'b0);
        odd_term[9]  = term(l_before1, 6, 1'b1);
        odd_term[10] = term(l_before1, 4, 1'b1);
        odd_term[11] = term(l_before1, 1, 1'b1);
        odd_term[12] = term(l_before1, 0, 1'b1);
        odd_term[13] = term(h_center, 9, 1'b1);
        odd_term[14] = term(h_center, 5, 1'b1);
        odd_term[15] = term(h_center, 3, 1'b1);
        odd_term[16] = term(h_center, 0, 1'b0);
        odd_term[17] = term(h_before1, 6, 1'b0);
        odd_term[18] = term(h_before2, 4, 1'b1);
        odd_term[19] = term(h_before2, 3, 1'b1);
        odd_term[20] = term(h_before2, 0, 1'b1);
        odd_term[21] = ODD_CONSTANT;
    end

    // ========================================================================
    // Carry-save reduction
    // ========================================================================

    // Every level adds groups of three vectors into a sum and a carry
    // vector. Stage 1 takes 22 vectors to 7 in three levels, stage 2 takes
    // the 7 to 2 in four.
    function automatic [45:0] add3;
        input [22:0] first;
        input [22:0] second;
        input [22:0] third;
        reg   [22:0] carry;
        begin
            carry = (first & second) | (first & third) | (second & third);
            add3  = {carry[21:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    reg [22:0] even_level1 [0:14];
    reg [22:0] even_level2 [0:9];
    reg [22:0] even_level3 [0:6];
    reg [22:0] odd_level1 [0:14];
    reg [22:0] odd_level2 [0:9];
    reg [22:0] odd_level3 [0:6];
    integer    k;

    always @(*) begin
        for (k = 0; k < 7; k = k + 1) begin
            {even_level1[2*k+1], even_level1[2*k]} = add3(even_term[3*k], even_term[3*k+1], even_term[3*k+2]);
            {odd_level1[2*k+1], odd_level1[2*k]}   = add3(odd_term[3*k], odd_term[3*k+1], odd_term[3*k+2]);
        end
        even_level1[14] = even_term[21];
        odd_level1[14]  = odd_term[21];

        for (k = 0; k < 5; k = k + 1) begin
            {even_level2[2*k+1], even_level2[2*k]} = add3(even_level1[3*k], even_level1[3*k+1], even_level1[3*k+2]);
            {odd_level2[2*k+1], odd_level2[2*k]}   = add3(odd_level1[3*k], odd_level1[3*k+1], odd_level1[3*k+2]);
        end

        for (k = 0; k < 3; k = k + 1) begin
            {even_level3[2*k+1], even_level3[2*k]} = add3(even_level2[3*k], even_level2[3*k+1], even_level2[3*k+2]);
            {odd_level3[2*k+1], odd_level3[2*k]}   = add3(odd_level2[3*k], odd_level2[3*k+1], odd_level2[3*k+2]);
        end
        even_level3[6] = even_level2[9];
        odd_level3[6]  = odd_level2[9];
    end

    reg [22:0] even_s1 [0:6];
    reg [22:0] odd_s1 [0:6];
    reg        tree_s1;

    always @(posedge clk) begin
        for (k = 0; k < 7; k = k + 1) begin
            even_s1[k] <= even_level3[k];
            odd_s1[k]  <= odd_level3[k];
        end
        tree_s1 <= tree_s0;
    end

    reg [22:0] even_level4 [0:4];
    reg [22:0] even_level5 [0:3];
    reg [22:0] even_level6 [0:2];
    reg [22:0] odd_level4 [0:4];
    reg [22:0] odd_level5 [0:3];
    reg [22:0] odd_level6 [0:2];
    reg [22:0] even_sum_part;
    reg [22:0] even_carry_part;
    reg [22:0] odd_sum_part;
    reg [22:0] odd_carry_part;

    always @(*) begin
        {even_level4[1], even_level4[0]} = add3(even_s1[0], even_s1[1], even_s1[2]);
        {even_level4[3], even_level4[2]} = add3(even_s1[3], even_s1[4], even_s1[5]);
        even_level4[4] = even_s1[6];
        {even_level5[1], even_level5[0]} = add3(even_level4[0], even_level4[1], even_level4[2]);
        even_level5[2] = even_level4[3];
        even_level5[3] = even_level4[4];
        {even_level6[1], even_level6[0]} = add3(even_level5[0], even_level5[1], even_level5[2]);
        even_level6[2] = even_level5[3];
        {even_carry_part, even_sum_part} = add3(even_level6[0], even_level6[1], even_level6[2]);

        {odd_level4[1], odd_level4[0]} = add3(odd_s1[0], odd_s1[1], odd_s1[2]);
        {odd_level4[3], odd_level4[2]} = add3(odd_s1[3], odd_s1[4], odd_s1[5]);
        odd_level4[4] = odd_s1[6];
        {odd_level5[1], odd_level5[0]} = add3(odd_level4[0], odd_level4[1], odd_level4[2]);
        odd_level5[2] = odd_level4[3];
        odd_level5[3] = odd_level4[4];
        {odd_level6[1], odd_level6[0]} = add3(odd_level5[0], odd_level5[1], odd_level5[2]);
        odd_level6[2] = odd_level5[3];
        {odd_carry_part, odd_sum_part} = add3(odd_level6[0], odd_level6[1], odd_level6[2]);
    end

    reg [22:0] even_s2_sum;
    reg [22:0] even_s2_carry;
    reg [22:0] odd_s2_sum;
    reg [22:0] odd_s2_carry;
    reg        tree_s2;

    always @(posedge clk) begin
        even_s2_sum   <= even_sum_part;
        even_s2_carry <= even_carry_part;
        odd_s2_sum    <= odd_sum_part;
        odd_s2_carry  <= odd_carry_part;
        tree_s2       <= tree_s1;
    end

    // ========================================================================
    // Carry propagation in three slices
    // ========================================================================

    // Bits 9 and up are kept. Stage 3 adds bits 0 to 9, stage 4 bits 10 to
    // 15 and the output stage bits 16 to 22, each with the carry of the
    // slice below.
    wire [10:0] even_low = {1'b0, even_s2_sum[9:0]} + {1'b0, even_s2_carry[9:0]};
    wire [10:0] odd_low  = {1'b0, odd_s2_sum[9:0]} + {1'b0, odd_s2_carry[9:0]};

    reg        even_s3_bit9;
    reg        even_s3_cin;
    reg [12:0] even_s3_sum;
    reg [12:0] even_s3_carry;
    reg        odd_s3_bit9;
    reg        odd_s3_cin;
    reg [12:0] odd_s3_sum;
    reg [12:0] odd_s3_carry;
    reg        tree_s3;

    always @(posedge clk) begin
        even_s3_bit9  <= even_low[9];
        even_s3_cin   <= even_low[10];
        even_s3_sum   <= even_s2_sum[22:10];
        even_s3_carry <= even_s2_carry[22:10];
        odd_s3_bit9   <= odd_low[9];
        odd_s3_cin    <= odd_low[10];
        odd_s3_sum    <= odd_s2_sum[22:10];
        odd_s3_carry  <= odd_s2_carry[22:10];
        tree_s3       <= tree_s2;
    end

    wire [6:0] even_middle = {1'b0, even_s3_sum[5:0]} + {1'b0, even_s3_carry[5:0]} + {6'd0, even_s3_cin};
    wire [6:0] odd_middle  = {1'b0, odd_s3_sum[5:0]} + {1'b0, odd_s3_carry[5:0]} + {6'd0, odd_s3_cin};

    reg [6:0] even_s4_low;
    reg       even_s4_cin;
    reg [6:0] even_s4_sum;
    reg [6:0] even_s4_carry;
    reg [6:0] odd_s4_low;
    reg       odd_s4_cin;
    reg [6:0] odd_s4_sum;
    reg [6:0] odd_s4_carry;
    reg       tree_s4;

    always @(posedge clk) begin
        even_s4_low   <= {even_middle[5:0], even_s3_bit9};
        even_s4_cin   <= even_middle[6];
        even_s4_sum   <= even_s3_sum[12:6];
        even_s4_carry <= even_s3_carry[12:6];
        odd_s4_low    <= {odd_middle[5:0], odd_s3_bit9};
        odd_s4_cin    <= odd_middle[6];
        odd_s4_sum    <= odd_s3_sum[12:6];
        odd_s4_carry  <= odd_s3_carry[12:6];
        tree_s4       <= tree_s3;
    end

    wire [6:0] even_high = even_s4_sum + even_s4_carry + {6'd0, even_s4_cin};
    wire [6:0] odd_high  = odd_s4_sum + odd_s4_carry + {6'd0, odd_s4_cin};

    // ========================================================================
    // Scaling and saturation
    // ========================================================================

    function [11:0] saturate;
        input [14:0] value;
        begin
            if (~value[14] & (value[13:11] != 3'b000)) begin
                saturate = 12'h7FF;
            end else if (value[14] & (value[13:11] != 3'b111)) begin
                saturate = 12'h800;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    wire [11:0] even_value = saturate({even_high[6], even_high, even_s4_low});
    wire [11:0] odd_value  = saturate({odd_high[6], odd_high, odd_s4_low});

    always @(posedge clk) begin
        even <= tree_s4 ? odd_value : even_value;
        odd  <= tree_s4 ? even_value : odd_value;
    end

endmodule
