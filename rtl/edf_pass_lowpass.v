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
    // rows of two trees. Stage 1 keeps both versions of those trees and the
    // flag picks one after the tree sum, so that a late flag with a wide
    // fanout never meets the adders.
    wire edge_flag = (row_type == 2'd0) ? row_bottom : (row_type == 2'd1) ? row_top : 1'b0;
    reg  edge_late;

    always @(posedge clk) begin
        edge_late <= edge_flag;
    end

    // ========================================================================
    // Stage 1: column and row synthesis per tree
    // ========================================================================

    reg signed [13:0] row_value [0:23];
    reg signed [13:0] edge_value [0:23];

    genvar t;
    genvar k;

    generate
        for (t = 0; t < 4; t = t + 1) begin : g_tree
            localparam COLUMN_TREE = t / 2;
            localparam ROW_TREE    = t % 2;

            wire signed [12:0] vertical [0:4];
            wire signed [12:0] edge_vertical [0:4];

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

                assign vertical[k]      = {first[11], first} + {second[11], second};
                assign edge_vertical[k] = {edge_first[11], edge_first} + {edge_second[11], edge_second};
            end

            for (k = 0; k < 6; k = k + 1) begin : g_pixel
                localparam CENTER = k / 2 + 1;
                localparam RIGHT  = (CENTER + 1 > 4) ? 4 : CENTER + 1;
                localparam EVEN   = (k % 2) == 0;

                wire signed [13:0] center = {vertical[CENTER][12], vertical[CENTER]};
                wire signed [13:0] right  = {vertical[RIGHT][12], vertical[RIGHT]};
                wire signed [13:0] left   = {vertical[CENTER-1][12], vertical[CENTER-1]};

                wire signed [13:0] edge_center = {edge_vertical[CENTER][12], edge_vertical[CENTER]};
                wire signed [13:0] edge_right  = {edge_vertical[RIGHT][12], edge_vertical[RIGHT]};
                wire signed [13:0] edge_left   = {edge_vertical[CENTER-1][12], edge_vertical[CENTER-1]};

                always @(posedge clk) begin
                    if ((ROW_TREE == 0) == EVEN) begin
                        row_value[6*t+k]  <= center <<< 1;
                        edge_value[6*t+k] <= edge_center <<< 1;
                    end else if (ROW_TREE == 0) begin
                        row_value[6*t+k]  <= center + right;
                        edge_value[6*t+k] <= edge_center + edge_right;
                    end else begin
                        row_value[6*t+k]  <= left + center;
                        edge_value[6*t+k] <= edge_left + edge_center;
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Stage 2: sum over the trees and rounding
    // ========================================================================

    // Trees 0 and 1 take the edge version for row type 0, trees 2 and 3
    // for row type 1. The pick is an AND-OR rather than a mux, because
    // synthesis shares the adders of the two inputs of a mux and so puts
    // the flag in front of them.
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_sum
            wire signed [16:0] pair_a = {{3{row_value[k][13]}}, row_value[k]}
                                      + {{3{row_value[6+k][13]}}, row_value[6+k]};
            wire signed [16:0] pair_b = {{3{row_value[12+k][13]}}, row_value[12+k]}
                                      + {{3{row_value[18+k][13]}}, row_value[18+k]} + 17'sd8;
            wire signed [16:0] edge_a = {{3{edge_value[k][13]}}, edge_value[k]}
                                      + {{3{edge_value[6+k][13]}}, edge_value[6+k]};
            wire signed [16:0] edge_b = {{3{edge_value[12+k][13]}}, edge_value[12+k]}
                                      + {{3{edge_value[18+k][13]}}, edge_value[18+k]} + 17'sd8;
            wire signed [16:0] total      = pair_a + pair_b;
            wire signed [16:0] edge_total = (row_type == 2'd0) ? edge_a + pair_b : pair_a + edge_b;

            always @(posedge clk) begin
                lowpass[12*k +: 12] <= ({12{edge_late}} & edge_total[15:4]) | ({12{!edge_late}} & total[15:4]);
            end
        end
    endgenerate

endmodule
