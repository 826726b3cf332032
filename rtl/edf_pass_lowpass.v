// ============================================================================
// edf_pass_lowpass.v : lowpass part of six pixels of one row
// ============================================================================

module edf_pass_lowpass (
    input  wire         clk,
    input  wire [1:0]   row_type,
    input  wire         row_top,
    input  wire         row_bottom,
    input  wire [239:0] kept_columns,
    input  wire [239:0] even_columns,
    input  wire [239:0] odd_columns,
    output reg  [71:0]  lowpass
);

    // Column k of the windows is fine column 3w-1+k of pixel word w, tree t
    // at bit 48k+12t. Row type 0 to 3 is pixel row 4j-1 to 4j+2, built from
    // the kept fine row 2j-1 and the new rows 2j (even) and 2j+1 (odd). Both
    // syntheses have the taps (4, 8, 4), so the sum below is A / 16.

    // The edge flag (row_bottom for type 0, row_top for type 1) changes the
    // rows of two trees. Stage 1 keeps the sums for both versions of those
    // trees and the flag picks one after the carry propagation, so that a
    // late flag with a wide fanout never meets the adders.
    wire edge_flag = (row_type == 2'd0) ? row_bottom : (row_type == 2'd1) ? row_top : 1'b0;
    reg  edge_late;

    always @(posedge clk) begin
        edge_late <= edge_flag;
    end

    // ========================================================================
    // Column rows per tree
    // ========================================================================

    wire [239:0] first_columns;
    wire [239:0] second_columns;
    wire [239:0] edge_first_columns;
    wire [239:0] edge_second_columns;

    genvar t;
    genvar k;

    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tree
            localparam COLUMN_TREE = t / 2;

            for (k = 0; k < 5; k = k + 1) begin : g_column
                wire signed [11:0] kept = kept_columns[48*k+12*t +: 12];
                wire signed [11:0] even = even_columns[48*k+12*t +: 12];
                wire signed [11:0] odd  = odd_columns[48*k+12*t +: 12];

                reg signed [11:0] first;
                reg signed [11:0] second;
                reg signed [11:0] edge_first;
                reg signed [11:0] edge_second;

                always @(*) begin
                    case (row_type)
                        2'd0: begin
                            first       = kept;
                            second      = (COLUMN_TREE == 0) ? even : kept;
                            edge_first  = kept;
                            edge_second = kept;
                        end
                        2'd1: begin
                            first       = (COLUMN_TREE == 1) ? kept : even;
                            second      = even;
                            edge_first  = even;
                            edge_second = even;
                        end
                        2'd2: begin
                            first       = even;
                            second      = (COLUMN_TREE == 0) ? odd : even;
                            edge_first  = first;
                            edge_second = second;
                        end
                        default: begin
                            first       = (COLUMN_TREE == 0) ? odd : even;
                            second      = odd;
                            edge_first  = first;
                            edge_second = second;
                        end
                    endcase
                end

                assign first_columns[48*k+12*t +: 12]       = first;
                assign second_columns[48*k+12*t +: 12]      = second;
                assign edge_first_columns[48*k+12*t +: 12]  = edge_first;
                assign edge_second_columns[48*k+12*t +: 12] = edge_second;
            end
        end
    endgenerate

    // ========================================================================
    // Stage 1: carry-save sums per pixel
    // ========================================================================

    // Pixel k takes from each tree the two rows of its centre column, twice
    // over, or the two rows of the centre column and of one neighbour, which
    // gives 12 terms and the rounding of 8. The sums are taken modulo 2^16,
    // which leaves bits 15 to 4 exact. Three sums are kept: all trees plain,
    // the edge version of trees 0 and 1, and that of trees 2 and 3.
    localparam TERMS = 13;

    function automatic [15:0] widen;
        input [11:0] value;
        input        double;
        reg   [15:0] wide;
        begin
            wide  = {{4{value[11]}}, value};
            widen = double ? {wide[14:0], 1'b0} : wide;
        end
    endfunction

    function automatic [31:0] add3;
        input [15:0] first;
        input [15:0] second;
        input [15:0] third;
        reg   [15:0] carry;
        begin
            carry = (first & second) | (first & third) | (second & third);
            add3  = {carry[14:0], 1'b0, first ^ second ^ third};
        end
    endfunction

    // A carry vector's bit 0 is always 0 and is not stored.
    reg [15:0] plain_sum [0:5];
    reg [15:1] plain_carry [0:5];
    reg [15:0] low_sum [0:5];
    reg [15:1] low_carry [0:5];
    reg [15:0] high_sum [0:5];
    reg [15:1] high_carry [0:5];

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_pixel
            localparam CENTER = k / 2 + 1;
            localparam RIGHT  = (CENTER + 1 > 4) ? 4 : CENTER + 1;
            localparam EVEN   = (k % 2) == 0;

            wire [16*TERMS-1:0] plain_terms;
            wire [16*TERMS-1:0] low_terms;
            wire [16*TERMS-1:0] high_terms;

            for (t = 0; t < 4; t = t + 1) begin : g_terms
                localparam ROW_TREE = t % 2;
                localparam DOUBLE   = (ROW_TREE == 0) == EVEN;
                localparam OTHER    = (ROW_TREE == 0) ? RIGHT : CENTER - 1;
                localparam START    = EVEN ? (t / 2) * 6 + ROW_TREE * 2 : (t / 2) * 6 + ROW_TREE * 4;

                wire [15:0] first_center       = widen(first_columns[48*CENTER+12*t +: 12], DOUBLE);
                wire [15:0] second_center      = widen(second_columns[48*CENTER+12*t +: 12], DOUBLE);
                wire [15:0] edge_first_center  = widen(edge_first_columns[48*CENTER+12*t +: 12], DOUBLE);
                wire [15:0] edge_second_center = widen(edge_second_columns[48*CENTER+12*t +: 12], DOUBLE);

                assign plain_terms[16*START +: 32] = {second_center, first_center};
                assign low_terms[16*START +: 32]   = (t < 2) ? {edge_second_center, edge_first_center}
                                                             : {second_center, first_center};
                assign high_terms[16*START +: 32]  = (t >= 2) ? {edge_second_center, edge_first_center}
                                                              : {second_center, first_center};

                if (!DOUBLE) begin : g_other
                    wire [15:0] first_other       = widen(first_columns[48*OTHER+12*t +: 12], 1'b0);
                    wire [15:0] second_other      = widen(second_columns[48*OTHER+12*t +: 12], 1'b0);
                    wire [15:0] edge_first_other  = widen(edge_first_columns[48*OTHER+12*t +: 12], 1'b0);
                    wire [15:0] edge_second_other = widen(edge_second_columns[48*OTHER+12*t +: 12], 1'b0);

                    assign plain_terms[16*START+32 +: 32] = {second_other, first_other};
                    assign low_terms[16*START+32 +: 32]   = (t < 2) ? {edge_second_other, edge_first_other}
                                                                    : {second_other, first_other};
                    assign high_terms[16*START+32 +: 32]  = (t >= 2) ? {edge_second_other, edge_first_other}
                                                                     : {second_other, first_other};
                end
            end

            assign plain_terms[16*TERMS-1 -: 16] = 16'd8;
            assign low_terms[16*TERMS-1 -: 16]   = 16'd8;
            assign high_terms[16*TERMS-1 -: 16]  = 16'd8;

            // Five levels of three-to-two reduction, 13 vectors to 2
            reg [15:0] plain_level1 [0:8];
            reg [15:0] plain_level2 [0:5];
            reg [15:0] plain_level3 [0:3];
            reg [15:0] plain_level4 [0:2];
            reg [15:0] low_level1 [0:8];
            reg [15:0] low_level2 [0:5];
            reg [15:0] low_level3 [0:3];
            reg [15:0] low_level4 [0:2];
            reg [15:0] high_level1 [0:8];
            reg [15:0] high_level2 [0:5];
            reg [15:0] high_level3 [0:3];
            reg [15:0] high_level4 [0:2];
            integer    group;

            always @(*) begin
                for (group = 0; group < 4; group = group + 1) begin
                    {plain_level1[2*group+1], plain_level1[2*group]} = add3(plain_terms[16*(3*group) +: 16], plain_terms[16*(3*group+1) +: 16], plain_terms[16*(3*group+2) +: 16]);
                    {low_level1[2*group+1], low_level1[2*group]}     = add3(low_terms[16*(3*group) +: 16], low_terms[16*(3*group+1) +: 16], low_terms[16*(3*group+2) +: 16]);
                    {high_level1[2*group+1], high_level1[2*group]}   = add3(high_terms[16*(3*group) +: 16], high_terms[16*(3*group+1) +: 16], high_terms[16*(3*group+2) +: 16]);
                end
                plain_level1[8] = plain_terms[16*12 +: 16];
                low_level1[8]   = low_terms[16*12 +: 16];
                high_level1[8]  = high_terms[16*12 +: 16];

                for (group = 0; group < 3; group = group + 1) begin
                    {plain_level2[2*group+1], plain_level2[2*group]} = add3(plain_level1[3*group], plain_level1[3*group+1], plain_level1[3*group+2]);
                    {low_level2[2*group+1], low_level2[2*group]}     = add3(low_level1[3*group], low_level1[3*group+1], low_level1[3*group+2]);
                    {high_level2[2*group+1], high_level2[2*group]}   = add3(high_level1[3*group], high_level1[3*group+1], high_level1[3*group+2]);
                end

                for (group = 0; group < 2; group = group + 1) begin
                    {plain_level3[2*group+1], plain_level3[2*group]} = add3(plain_level2[3*group], plain_level2[3*group+1], plain_level2[3*group+2]);
                    {low_level3[2*group+1], low_level3[2*group]}     = add3(low_level2[3*group], low_level2[3*group+1], low_level2[3*group+2]);
                    {high_level3[2*group+1], high_level3[2*group]}   = add3(high_level2[3*group], high_level2[3*group+1], high_level2[3*group+2]);
                end

                {plain_level4[1], plain_level4[0]} = add3(plain_level3[0], plain_level3[1], plain_level3[2]);
                {low_level4[1], low_level4[0]}     = add3(low_level3[0], low_level3[1], low_level3[2]);
                {high_level4[1], high_level4[0]}   = add3(high_level3[0], high_level3[1], high_level3[2]);
                plain_level4[2] = plain_level3[3];
                low_level4[2]   = low_level3[3];
                high_level4[2]  = high_level3[3];
            end

            wire [31:0] plain_next = add3(plain_level4[0], plain_level4[1], plain_level4[2]);
            wire [31:0] low_next   = add3(low_level4[0], low_level4[1], low_level4[2]);
            wire [31:0] high_next  = add3(high_level4[0], high_level4[1], high_level4[2]);

            always @(posedge clk) begin
                {plain_carry[k], plain_sum[k]} <= {plain_next[31:17], plain_next[15:0]};
                {low_carry[k], low_sum[k]}     <= {low_next[31:17], low_next[15:0]};
                {high_carry[k], high_sum[k]}   <= {high_next[31:17], high_next[15:0]};
            end
        end
    endgenerate

    // ========================================================================
    // Stage 2: carry propagation and rounding
    // ========================================================================

    // Bits 15 to 8 are added for both carries in and picked by the carry
    // out of bits 7 to 0, which halves the carry chain.
    function automatic [11:0] scaled;
        input [15:0] sum;
        input [15:0] carry;
        reg   [8:0]  bottom;
        reg   [7:0]  top_plain;
        reg   [7:0]  top_carry;
        begin
            bottom    = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};
            top_plain = sum[15:8] + carry[15:8];
            top_carry = sum[15:8] + carry[15:8] + 8'd1;
            scaled    = {bottom[8] ? top_carry : top_plain, bottom[7:4]};
        end
    endfunction

    // Trees 0 and 1 take the edge version for row type 0, trees 2 and 3
    // for row type 1. The pick is an AND-OR rather than a mux, because
    // synthesis shares the adders of the two inputs of a mux and so puts
    // the flag in front of them.
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_sum
            wire [11:0] total      = scaled(plain_sum[k], {plain_carry[k], 1'b0});
            wire [11:0] edge_total = (row_type == 2'd0) ? scaled(low_sum[k], {low_carry[k], 1'b0})
                                                         : scaled(high_sum[k], {high_carry[k], 1'b0});

            always @(posedge clk) begin
                lowpass[12*k +: 12] <= ({12{edge_late}} & edge_total) | ({12{!edge_late}} & total);
            end
        end
    endgenerate

endmodule
