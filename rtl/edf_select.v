// ============================================================================
// edf_select.v : plane selection, consistency filter and held reads
// ============================================================================

module edf_select (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [2:0]   frame_period,
    input  wire [1:0]   frame_turn,
    input  wire [2:0]   frame_iota,
    input  wire         frame_work,
    input  wire [15:0]  frame_number,
    input  wire         frame_last,

    input  wire [23:0]  strip_table_planes,
    input  wire [127:0] strip_table_rows,
    input  wire [7:0]   strip_table_rows_known,

    input  wire         fine_activity_valid,
    input  wire [15:0]  fine_activity,
    input  wire [1:0]   fine_plane,
    input  wire [5:0]   fine_position,
    input  wire         fine_row_last,

    input  wire         coarse_activity_valid,
    input  wire [15:0]  coarse_activity,
    input  wire [1:0]   coarse_plane,
    input  wire [4:0]   coarse_position,

    input  wire         lowpass_valid,
    input  wire [47:0]  lowpass_values,
    input  wire [1:0]   lowpass_plane,
    input  wire [4:0]   lowpass_position,

    input  wire [255:0] plane_read_data_a,
    input  wire [255:0] plane_read_data_b,
    output wire [3:0]   final_request,
    output wire         final_letter,
    output wire [8:0]   final_address,

    output wire         held_write,
    output wire         held_letter,
    output wire [8:0]   held_address,
    output wire [63:0]  held_data,

    input  wire         mean_take,
    output wire         mean_valid,
    output wire [2:0]   mean_group,
    output wire [191:0] mean_values,

    output reg          map_row_valid,
    output wire [47:0]  map_row
);

    genvar s;
    genvar q;
    genvar p;
    integer i;

    // ========================================================================
    // Strips of the fine rows
    // ========================================================================

    // Each path follows its own strip table entry, because the rows of two
    // strips with different plane counts can be in flight together.
    reg  [2:0] fine_entry;
    wire [2:0] fine_planes      = strip_table_planes[3*fine_entry +: 3];
    wire [1:0] fine_planes_last = fine_planes[1:0] - 2'd1;

    // ========================================================================
    // Fine running best
    // ========================================================================

    // The positions of a slice arrive in the same order for every plane, so
    // the bests wait in a short queue whose head is the next one compared.
    reg  [15:0] fine_best_value [0:3];
    reg  [1:0]  fine_best_plane [0:3];
    reg  [2:0]  fine_best_count;

    wire fine_wins;

    edf_magnitude_compare u_fine_compare (
        .candidate (fine_activity),
        .best      (fine_best_value[0]),
        .wins      (fine_wins)
    );

    wire        fine_first_plane = fine_plane == 2'd0;
    wire        fine_last_plane  = fine_plane == fine_planes_last;
    wire        fine_pop         = fine_activity_valid && !fine_first_plane;
    wire        fine_push        = fine_activity_valid && !fine_last_plane;
    wire        fine_replace     = fine_first_plane || fine_wins;
    wire [15:0] fine_next_value  = fine_replace ? fine_activity : fine_best_value[0];
    wire [1:0]  fine_next_plane  = fine_replace ? fine_plane : fine_best_plane[0];
    wire [2:0]  fine_push_index  = fine_best_count - {2'd0, fine_pop};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fine_best_count <= 3'd0;
        end else begin
            fine_best_count <= fine_push_index + {2'd0, fine_push};
        end
    end

    generate
        for (q = 0; q < 4; q = q + 1) begin : g_fine_best
            localparam [2:0] ENTRY = q;

            wire [15:0] behind_value = (q == 3) ? fine_best_value[q] : fine_best_value[(q+1)%4];
            wire [1:0]  behind_plane = (q == 3) ? fine_best_plane[q] : fine_best_plane[(q+1)%4];

            always @(posedge clk) begin
                if (fine_push && (fine_push_index == ENTRY)) begin
                    fine_best_value[q] <= fine_next_value;
                    fine_best_plane[q] <= fine_next_plane;
                end else if (fine_pop) begin
                    fine_best_value[q] <= behind_value;
                    fine_best_plane[q] <= behind_plane;
                end
            end
        end
    endgenerate

    // Raw plane of the arriving row
    reg       fine_raw_valid;
    reg [1:0] fine_raw_plane;
    reg [5:0] fine_raw_position;
    reg       fine_raw_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fine_raw_valid <= 1'b0;
        end else begin
            fine_raw_valid <= fine_activity_valid && fine_last_plane;
        end
    end

    always @(posedge clk) begin
        if (fine_activity_valid && fine_last_plane) begin
            fine_raw_plane    <= fine_next_plane;
            fine_raw_position <= fine_position;
            fine_raw_last     <= fine_row_last;
        end
    end

    wire fine_raw_end = fine_raw_valid && (fine_raw_position == 6'd47);

    // ========================================================================
    // Arriving rows
    // ========================================================================

    // Row 0 of a strip forms no decision. Row 1 forms row 0 with the row
    // above replicated, and the last row forms itself as well.
    reg arrival_first;
    reg arrival_second;
    reg arrival_parity;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            arrival_first  <= 1'b1;
            arrival_second <= 1'b0;
            arrival_parity <= 1'b0;
            fine_entry     <= 3'd0;
        end else if (fine_raw_end) begin
            arrival_first  <= fine_raw_last;
            arrival_second <= arrival_first;
            arrival_parity <= !arrival_parity;
            if (fine_raw_last) begin
                fine_entry <= fine_entry + 3'd1;
            end
        end
    end

    // ========================================================================
    // Raw rows and window
    // ========================================================================

    // Two 48-column lines give rows r-1 and r-2 at the column that arrives.
    reg [95:0] line_near;
    reg [95:0] line_far;

    always @(posedge clk) begin
        if (fine_raw_valid) begin
            line_near <= {fine_raw_plane, line_near[95:2]};
            line_far  <= {line_near[1:0], line_far[95:2]};
        end
    end

    // Window columns hold {row r-2, row r-1, row r}. Column 0 fills all three
    // so that the left edge is replicated, and a flush after column 47
    // repeats the right column.
    wire [5:0] window_new = {line_far[1:0], line_near[1:0], fine_raw_plane};

    reg [5:0] window_left;
    reg [5:0] window_centre;
    reg [5:0] window_right;
    reg       window_flush;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_flush <= 1'b0;
        end else begin
            window_flush <= fine_raw_end;
        end
    end

    always @(posedge clk) begin
        if (fine_raw_valid) begin
            if (fine_raw_position == 6'd0) begin
                window_left   <= window_new;
                window_centre <= window_new;
            end else begin
                window_left   <= window_centre;
                window_centre <= window_right;
            end
            window_right <= window_new;
        end else if (window_flush) begin
            window_left   <= window_centre;
            window_centre <= window_right;
        end
    end

    // Vote control, taken with the raw column and kept over the flush
    reg       vote_valid;
    reg [5:0] vote_position;
    reg       vote_form_upper;
    reg       vote_replicate;
    reg       vote_form_lower;
    reg       vote_parity;
    reg [2:0] form_slot;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            vote_valid <= 1'b0;
        end else begin
            vote_valid <= (fine_raw_valid && (fine_raw_position != 6'd0)) || window_flush;
        end
    end

    always @(posedge clk) begin
        if (window_flush) begin
            vote_position <= 6'd47;
        end else if (fine_raw_valid) begin
            vote_position   <= fine_raw_position - 6'd1;
            vote_form_upper <= !arrival_first;
            vote_replicate  <= arrival_second;
            vote_form_lower <= fine_raw_last;
            vote_parity     <= !arrival_parity;
        end
    end

    // ========================================================================
    // Majority filter
    // ========================================================================

    // The upper vote forms row r-1, the lower vote (last row only) row r.
    wire [1:0] upper_plane;
    wire [1:0] lower_plane;

    wire [1:0] above_left   = vote_replicate ? window_left[3:2] : window_left[5:4];
    wire [1:0] above_centre = vote_replicate ? window_centre[3:2] : window_centre[5:4];
    wire [1:0] above_right  = vote_replicate ? window_right[3:2] : window_right[5:4];

    edf_majority u_upper_majority (
        .upper_left    (above_left),
        .upper_centre  (above_centre),
        .upper_right   (above_right),
        .middle_left   (window_left[3:2]),
        .middle_centre (window_centre[3:2]),
        .middle_right  (window_right[3:2]),
        .lower_left    (window_left[1:0]),
        .lower_centre  (window_centre[1:0]),
        .lower_right   (window_right[1:0]),
        .plane         (upper_plane)
    );

    edf_majority u_lower_majority (
        .upper_left    (window_left[3:2]),
        .upper_centre  (window_centre[3:2]),
        .upper_right   (window_right[3:2]),
        .middle_left   (window_left[1:0]),
        .middle_centre (window_centre[1:0]),
        .middle_right  (window_right[1:0]),
        .lower_left    (window_left[1:0]),
        .lower_centre  (window_centre[1:0]),
        .lower_right   (window_right[1:0]),
        .plane         (lower_plane)
    );

    wire       upper_write = vote_valid && vote_form_upper;
    wire       lower_write = vote_valid && vote_form_lower;
    wire       upper_slot  = vote_parity;
    wire       lower_slot  = !vote_parity;
    wire [2:0] lower_form  = form_slot + 3'd1;
    wire       group_end   = vote_position[1:0] == 2'd3;
    wire [3:0] vote_group  = vote_position[5:2];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            form_slot <= 3'd0;
        end else if (vote_valid && (vote_position == 6'd47)) begin
            form_slot <= form_slot + {1'b0, vote_form_lower, vote_form_upper && !vote_form_lower};
        end
    end

    // ========================================================================
    // Fine decisions for the final reads
    // ========================================================================

    // Two rows by parity. A group becomes pending when its fourth position is
    // filtered and stays so until its final read.
    reg [191:0] fine_decision;
    reg [23:0]  fine_pending;

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_decision_row
            for (q = 0; q < 48; q = q + 1) begin : g_decision_position
                always @(posedge clk) begin
                    if (upper_write && (upper_slot == s) && (vote_position == q)) begin
                        fine_decision[96*s+2*q +: 2] <= upper_plane;
                    end else if (lower_write && (lower_slot == s) && (vote_position == q)) begin
                        fine_decision[96*s+2*q +: 2] <= lower_plane;
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Children of the coarse rows
    // ========================================================================

    // Eight filtered rows, each filled from its top in column order, so
    // column x ends at bits 2x+1:2x. Rows 2m and 2m+1 sit in slots 2c and
    // 2c+1 of coarse slot c.
    reg [95:0] child_row [0:7];

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_child_row
            always @(posedge clk) begin
                if (upper_write && (form_slot == s)) begin
                    child_row[s] <= {upper_plane, child_row[s][95:2]};
                end else if (lower_write && (lower_form == s)) begin
                    child_row[s] <= {lower_plane, child_row[s][95:2]};
                end
            end
        end
    endgenerate

    // ========================================================================
    // Strips of the coarse rows
    // ========================================================================

    reg  [2:0]  coarse_entry;
    reg  [13:0] coarse_row;
    reg  [1:0]  coarse_slot;
    wire [2:0]  coarse_planes      = strip_table_planes[3*coarse_entry +: 3];
    wire [1:0]  coarse_planes_last = coarse_planes[1:0] - 2'd1;
    wire [15:0] coarse_rows        = strip_table_rows[16*coarse_entry +: 16];
    wire        coarse_row_last    = strip_table_rows_known[coarse_entry] && (coarse_row == (coarse_rows[15:2] - 14'd1));

    // ========================================================================
    // Coarse running best
    // ========================================================================

    // Planes of neighbouring positions may interleave, so the bests are kept
    // by position and the compare takes both operands from registers.
    reg  [15:0] coarse_best_value [0:3];
    reg  [1:0]  coarse_best_plane [0:3];

    reg         candidate_valid;
    reg  [15:0] candidate_value;
    reg  [1:0]  candidate_plane;
    reg  [4:0]  candidate_position;
    reg  [15:0] coarse_best_operand;
    reg  [1:0]  coarse_best_operand_plane;
    reg  [7:0]  candidate_children;

    wire [95:0] child_even = child_row[{coarse_slot, 1'b0}];
    wire [95:0] child_odd  = child_row[{coarse_slot, 1'b1}];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= coarse_activity_valid;
        end
    end

    always @(posedge clk) begin
        if (coarse_activity_valid) begin
            candidate_value           <= coarse_activity;
            candidate_plane           <= coarse_plane;
            candidate_position        <= coarse_position;
            coarse_best_operand       <= coarse_best_value[coarse_position[1:0]];
            coarse_best_operand_plane <= coarse_best_plane[coarse_position[1:0]];
            candidate_children        <= {child_odd[4*coarse_position +: 4], child_even[4*coarse_position +: 4]};
        end
    end

    wire coarse_wins;

    edf_magnitude_compare u_coarse_compare (
        .candidate (candidate_value),
        .best      (coarse_best_operand),
        .wins      (coarse_wins)
    );

    wire       coarse_replace = (candidate_plane == 2'd0) || coarse_wins;
    wire [1:0] coarse_raw     = coarse_replace ? candidate_plane : coarse_best_operand_plane;
    wire       coarse_final   = candidate_valid && (candidate_plane == coarse_planes_last);
    wire       coarse_end     = coarse_final && (candidate_position == 5'd23);

    always @(posedge clk) begin
        if (candidate_valid) begin
            coarse_best_value[candidate_position[1:0]] <= coarse_replace ? candidate_value : coarse_best_operand;
            coarse_best_plane[candidate_position[1:0]] <= coarse_raw;
        end
    end

    // ========================================================================
    // Coarse agreement
    // ========================================================================

    // The vote counts depend on the children alone, so only the last
    // selection by the raw plane follows the compare.
    wire [11:0] children_votes;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_children
            localparam [1:0] PLANE = p;

            assign children_votes[3*p +: 3] = {2'd0, candidate_children[1:0] == PLANE}
                                            + {2'd0, candidate_children[3:2] == PLANE}
                                            + {2'd0, candidate_children[5:4] == PLANE}
                                            + {2'd0, candidate_children[7:6] == PLANE};
        end
    endgenerate

    wire [2:0] votes0 = children_votes[2:0];
    wire [2:0] votes1 = children_votes[5:3];
    wire [2:0] votes2 = children_votes[8:6];
    wire [2:0] votes3 = children_votes[11:9];

    // Most chosen plane, the lower index on a tie
    wire       low_pick    = votes1 > votes0;
    wire [2:0] low_count   = low_pick ? votes1 : votes0;
    wire       high_pick   = votes3 > votes2;
    wire [2:0] high_count  = high_pick ? votes3 : votes2;
    wire       high_wins   = high_count > low_count;
    wire [1:0] most_chosen = high_wins ? {1'b1, high_pick} : {1'b0, low_pick};

    wire [3:0] keep   = {votes3 >= 3'd2, votes2 >= 3'd2, votes1 >= 3'd2, votes0 >= 3'd2};
    wire [1:0] agreed = keep[coarse_raw] ? coarse_raw : most_chosen;

    reg [47:0] height_row;
    reg [5:0]  coarse_pending;

    generate
        for (q = 0; q < 24; q = q + 1) begin : g_height
            always @(posedge clk) begin
                if (coarse_final && (candidate_position == q)) begin
                    height_row[2*q +: 2] <= agreed;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            map_row_valid <= 1'b0;
            coarse_entry  <= 3'd0;
            coarse_row    <= 14'd0;
            coarse_slot   <= 2'd0;
        end else begin
            map_row_valid <= coarse_end;
            if (coarse_end) begin
                coarse_slot <= coarse_slot + 2'd1;
                if (coarse_row_last) begin
                    coarse_entry <= coarse_entry + 3'd1;
                    coarse_row   <= 14'd0;
                end else begin
                    coarse_row <= coarse_row + 14'd1;
                end
            end
        end
    end

    assign map_row = height_row;

    // ========================================================================
    // Lowpass sums
    // ========================================================================

    reg  [2:0]  lowpass_entry;
    reg  [13:0] lowpass_row;
    wire [2:0]  lowpass_planes      = strip_table_planes[3*lowpass_entry +: 3];
    wire [1:0]  lowpass_planes_last = lowpass_planes[1:0] - 2'd1;
    wire [15:0] lowpass_rows        = strip_table_rows[16*lowpass_entry +: 16];
    wire        lowpass_row_last    = strip_table_rows_known[lowpass_entry] && (lowpass_row == (lowpass_rows[15:2] - 14'd1));
    wire        lowpass_final       = lowpass_valid && (lowpass_plane == lowpass_planes_last);
    wire        lowpass_end         = lowpass_final && (lowpass_position == 5'd23);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lowpass_entry <= 3'd0;
            lowpass_row   <= 14'd0;
        end else if (lowpass_end) begin
            if (lowpass_row_last) begin
                lowpass_entry <= lowpass_entry + 3'd1;
                lowpass_row   <= 14'd0;
            end else begin
                lowpass_row <= lowpass_row + 14'd1;
            end
        end
    end

    // Sums of the four trees over the planes, by position modulo 4
    reg  [55:0] lowpass_sum      [0:3];
    reg  [4:0]  lowpass_sum_position [0:3];
    reg  [1:0]  lowpass_sum_planes   [0:3];
    reg  [3:0]  mean_pending;

    wire [1:0]  sum_entry = lowpass_position[1:0];
    wire [55:0] sum_next [0:3];

    // Every entry has its own adders, so that the position from level 2
    // only enables the entry and never selects an adder operand.
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_entry
            for (p = 0; p < 4; p = p + 1) begin : g_sum
                wire [13:0] value = {{2{lowpass_values[12*p+11]}}, lowpass_values[12*p +: 12]};
                wire [13:0] total = lowpass_sum[s][14*p +: 14] + value;

                // The first plane is selected after the adder, off the carry path
                assign sum_next[s][14*p +: 14] = (lowpass_plane == 2'd0) ? value : total;
            end
        end
    endgenerate

    always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (lowpass_valid && (sum_entry == i)) begin
                lowpass_sum[i] <= sum_next[i];
            end
        end
        if (lowpass_final) begin
            lowpass_sum_position[sum_entry] <= lowpass_position;
            lowpass_sum_planes[sum_entry]   <= lowpass_planes[1:0];
        end
    end

    // ========================================================================
    // Lowpass mean
    // ========================================================================

    // Finished positions are scaled one tree per cycle, in position order.
    // For three planes the factor 21845 is 5 x 17 x 257.
    reg       mean_busy;
    reg [1:0] mean_next;
    reg [1:0] mean_tree;
    reg [1:0] mean_slot_valid;

    // A group waits while its slot still holds the group before last. That
    // happens when the level 2 pipeline drains into an idle frame and the
    // pass takes its group in the last cycle of that frame.
    wire [4:0] mean_next_position = lowpass_sum_position[mean_next];
    wire       mean_slot_busy     = (mean_next_position[1:0] == 2'd0) && mean_slot_valid[mean_next_position[2]];
    wire       mean_start         = !mean_busy && mean_pending[mean_next] && !mean_slot_busy;
    wire       mean_done          = mean_busy && (mean_tree == 2'd3);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mean_busy    <= 1'b0;
            mean_next    <= 2'd0;
            mean_tree    <= 2'd0;
            mean_pending <= 4'd0;
        end else begin
            if (mean_start) begin
                mean_busy <= 1'b1;
                mean_tree <= 2'd0;
            end else if (mean_busy) begin
                mean_tree <= mean_tree + 2'd1;
                if (mean_done) begin
                    mean_busy <= 1'b0;
                    mean_next <= mean_next + 2'd1;
                end
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (lowpass_final && (sum_entry == i)) begin
                    mean_pending[i] <= 1'b1;
                end else if (mean_done && (mean_next == i)) begin
                    mean_pending[i] <= 1'b0;
                end
            end
        end
    end

    // Stage 1: operand
    reg [3:0]  scale_valid;
    reg [13:0] scale_sum;
    reg [1:0]  scale_planes [1:4];
    reg [4:0]  scale_position [1:4];
    reg [1:0]  scale_tree [1:4];

    wire [55:0] mean_sums = lowpass_sum[mean_next];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            scale_valid <= 4'd0;
        end else begin
            scale_valid <= {scale_valid[2:0], mean_busy};
        end
    end

    always @(posedge clk) begin
        if (mean_busy) begin
            scale_sum         <= mean_sums[14*mean_tree +: 14];
            scale_planes[1]   <= lowpass_sum_planes[mean_next];
            scale_position[1] <= lowpass_sum_position[mean_next];
            scale_tree[1]     <= mean_tree;
        end
        for (i = 2; i <= 4; i = i + 1) begin
            if (scale_valid[i-2]) begin
                scale_planes[i]   <= scale_planes[i-1];
                scale_position[i] <= scale_position[i-1];
                scale_tree[i]     <= scale_tree[i-1];
            end
        end
    end

    // Stage 2: times 5, and the two- and four-plane means
    wire signed [13:0] sum_signed = scale_sum;
    wire signed [16:0] sum_wide   = sum_signed;

    reg  signed [16:0] scale_five;
    reg         [11:0] scale_simple [2:4];

    wire signed [14:0] sum_half    = sum_wide[14:0] + 15'sd1;
    wire signed [14:0] sum_quarter = sum_wide[14:0] + 15'sd2;

    always @(posedge clk) begin
        if (scale_valid[0]) begin
            scale_five <= sum_wide + (sum_wide <<< 2);
            if (scale_planes[1] == 2'd2) begin
                scale_simple[2] <= sum_half[12:1];
            end else begin
                scale_simple[2] <= sum_quarter[13:2];
            end
        end
        for (i = 3; i <= 4; i = i + 1) begin
            if (scale_valid[i-2]) begin
                scale_simple[i] <= scale_simple[i-1];
            end
        end
    end

    // Stage 3: times 17
    wire signed [20:0] five_wide = scale_five;
    reg  signed [20:0] scale_85;

    always @(posedge clk) begin
        if (scale_valid[1]) begin
            scale_85 <= five_wide + (five_wide <<< 4);
        end
    end

    // Stage 4: rounding constant 2^15 folded in as 128 before the shift by 8
    reg signed [20:0] scale_85_kept;
    reg signed [21:0] scale_rounded;

    always @(posedge clk) begin
        if (scale_valid[2]) begin
            scale_85_kept <= scale_85;
            scale_rounded <= {scale_85[20], scale_85} + 22'sd128;
        end
    end

    // Stage 5: times 257 and shift by 16, written to the group
    wire signed [29:0] scale_product = {scale_rounded, 8'd0} + {{9{scale_85_kept[20]}}, scale_85_kept};
    wire        [11:0] mean_result   = (scale_planes[4] == 2'd3) ? scale_product[27:16] : scale_simple[4];

    // ========================================================================
    // Mean groups
    // ========================================================================

    // Two finished groups wait in order for the pass. Groups alternate
    // between the slots because every coarse row has six.
    reg [383:0] mean_slot;
    reg [2:0]   mean_slot_group [0:1];
    reg         mean_head;

    wire       mean_write    = scale_valid[3];
    wire [4:0] mean_position = scale_position[4];
    wire [1:0] mean_tree_out = scale_tree[4];
    wire       mean_slot_in  = mean_position[2];
    wire       mean_opening  = mean_write && (mean_position[1:0] == 2'd0) && (mean_tree_out == 2'd0);
    wire       mean_closing  = mean_write && (mean_position[1:0] == 2'd3) && (mean_tree_out == 2'd3);
    wire [4:0] mean_field    = {mean_slot_in, mean_position[1:0], mean_tree_out};

    // Fields are written by a decoded enable, not by a variable part-select,
    // because the shifted mask of the latter reads out of range in netlists.
    always @(posedge clk) begin
        for (i = 0; i < 32; i = i + 1) begin
            if (mean_write && (mean_field == i[4:0])) begin
                mean_slot[12*i +: 12] <= mean_result;
            end
        end
        if (mean_opening) begin
            mean_slot_group[mean_slot_in] <= mean_position[4:2];
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mean_slot_valid <= 2'b00;
            mean_head       <= 1'b0;
        end else begin
            for (i = 0; i < 2; i = i + 1) begin
                if (mean_closing && (mean_slot_in == i)) begin
                    mean_slot_valid[i] <= 1'b1;
                end else if (mean_take && (mean_head == i)) begin
                    mean_slot_valid[i] <= 1'b0;
                end
            end
            if (mean_take) begin
                mean_head <= !mean_head;
            end
        end
    end

    assign mean_valid  = mean_slot_valid[mean_head];
    assign mean_group  = mean_slot_group[mean_head];
    assign mean_values = mean_slot[192*mean_head +: 192];

    // ========================================================================
    // Local frame count
    // ========================================================================

    // A copy of the frame count one cycle ahead. The slot decodes of the
    // group and request logic are taken from it and registered, so that
    // they equal the decodes of the frame count in every cycle.
    wire [2:0] ahead_period;
    wire [1:0] ahead_turn;
    wire [2:0] ahead_iota;

    edf_frame_timer #(
        .LEAD (1)
    ) u_timer (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_cycle  (),
        .frame_period (ahead_period),
        .frame_turn   (ahead_turn),
        .frame_iota   (ahead_iota),
        .frame_last   ()
    );

    // ========================================================================
    // Group of the period
    // ========================================================================

    // Coarse window slot of the coarse row whose level 2 starts in this
    // 4-frame cycle, kept as a counter so that it survives the wrap of the
    // frame number.
    reg [2:0] cycle_window;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cycle_window <= 3'd1;
        end else if (frame_last && frame_work && (frame_number[1:0] == 2'd3)) begin
            cycle_window <= (cycle_window == 3'd4) ? 3'd0 : cycle_window + 3'd1;
        end
    end

    // The lookup is registered in every cycle and used only in cycle 1 of a
    // period. Frame number, work flag and window slot change only at the end
    // of cycle 191, so cycles 0 and 1 of a period see the same values.
    wire [4:0] ahead_cycle_period = {frame_number[1:0], ahead_period};

    wire       ahead_valid;
    wire       ahead_coarse;
    wire       ahead_half;
    wire [3:0] ahead_index;
    wire [5:0] ahead_offset;

    edf_group_table u_ahead_table (
        .cycle_period (ahead_cycle_period),
        .group_valid  (ahead_valid),
        .group_coarse (ahead_coarse),
        .group_half   (ahead_half),
        .group_index  (ahead_index),
        .group_offset (ahead_offset),
        .read_coarse  (1'b0),
        .read_half    (1'b0),
        .read_index   (4'd0),
        .read_parity  ()
    );

    // A group whose offset reaches past the start of this 4-frame cycle
    // belongs to the row of the previous cycle.
    wire       ahead_earlier     = ahead_offset > {1'b0, ahead_cycle_period};
    wire       ahead_parity      = frame_number[2] ^ ahead_earlier;
    wire [2:0] ahead_window      = !ahead_earlier ? cycle_window :
                                   (cycle_window == 3'd0) ? 3'd4 : cycle_window - 3'd1;
    wire       ahead_slot        = !ahead_half;
    wire [2:0] ahead_group       = ahead_index[2:0];
    wire [8:0] ahead_fine_base   = 9'd64 + (ahead_slot ? 9'd60 : 9'd0) + {3'd0, ahead_index, 2'd0} + {5'd0, ahead_index};
    wire [8:0] ahead_coarse_base = 9'd400 + (ahead_parity ? 9'd30 : 9'd0) + {4'd0, ahead_group, 2'd0} + {6'd0, ahead_group};
    wire [8:0] ahead_window_base = 9'd5 + {1'b0, ahead_window, 5'd0} + {4'd0, ahead_window, 2'd0} +
                                   {4'd0, ahead_group, 2'd0} + {5'd0, ahead_group, 1'b0};
    wire       ahead_load        = (ahead_turn == 2'd0) && (ahead_iota == 3'd1);
    wire       ahead_fine_take   = frame_work && ahead_valid && !ahead_coarse;
    wire       ahead_coarse_take = frame_work && ahead_valid && ahead_coarse;

    // One-hot selects of the group's pending flag and decisions, zero when
    // the period reads no group
    reg        group_load;
    reg [23:0] group_fine_select;
    reg [5:0]  group_coarse_select;
    reg [8:0]  group_read_base;
    reg [8:0]  group_held_base;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            group_load          <= 1'b0;
            group_fine_select   <= 24'd0;
            group_coarse_select <= 6'd0;
            group_read_base     <= 9'd0;
            group_held_base     <= 9'd0;
        end else begin
            group_load <= ahead_load;
            for (i = 0; i < 24; i = i + 1) begin
                group_fine_select[i] <= ahead_fine_take && (ahead_slot == (i >= 12)) && (ahead_index == i % 12);
            end
            for (i = 0; i < 6; i = i + 1) begin
                group_coarse_select[i] <= ahead_coarse_take && (ahead_group == i[2:0]);
            end
            group_read_base <= ahead_coarse ? ahead_coarse_base : ahead_fine_base;
            group_held_base <= ahead_coarse ? ahead_window_base : 9'd0;
        end
    end

    // The group is taken when its flag is pending
    reg [7:0] group_planes;

    wire group_taken = group_load && (((fine_pending & group_fine_select) != 24'd0) ||
                                      ((coarse_pending & group_coarse_select) != 6'd0));

    always @(*) begin
        group_planes = 8'd0;
        for (i = 0; i < 24; i = i + 1) begin
            if (group_fine_select[i]) begin
                group_planes = group_planes | fine_decision[96*(i/12)+8*(i%12) +: 8];
            end
        end
        for (i = 0; i < 6; i = i + 1) begin
            if (group_coarse_select[i]) begin
                group_planes = group_planes | height_row[8*i +: 8];
            end
        end
    end

    reg       read_active;
    reg [7:0] read_planes;
    reg [8:0] read_base;
    reg [8:0] held_base;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_active <= 1'b0;
        end else if (group_load) begin
            read_active <= group_taken;
        end
    end

    always @(posedge clk) begin
        if (group_taken) begin
            read_planes <= group_planes;
            read_base   <= group_read_base;
            held_base   <= group_held_base;
        end
    end

    // Pending flags. A fine flag set in the cycle of its group's read stays
    // set, so its clear depends on the flag as well.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fine_pending    <= 24'd0;
            coarse_pending  <= 6'd0;
        end else begin
            for (i = 0; i < 12; i = i + 1) begin
                if (upper_write && group_end && (vote_group == i)) begin
                    fine_pending[12*upper_slot+i] <= 1'b1;
                end
                if (lower_write && group_end && (vote_group == i)) begin
                    fine_pending[12*lower_slot+i] <= 1'b1;
                end
            end
            for (i = 0; i < 24; i = i + 1) begin
                if (group_load && group_fine_select[i] && fine_pending[i]) begin
                    fine_pending[i] <= 1'b0;
                end
            end
            for (i = 0; i < 6; i = i + 1) begin
                if (coarse_final && (candidate_position[1:0] == 2'd3) && (candidate_position[4:2] == i)) begin
                    coarse_pending[i] <= 1'b1;
                end else if (group_load && group_coarse_select[i]) begin
                    coarse_pending[i] <= 1'b0;
                end
            end
        end
    end

    // ========================================================================
    // Final read requests
    // ========================================================================

    // Word w is read in turn w div 3, cycle 3 + w mod 3, so its request is
    // presented in cycles 2 to 4 of turns 0 to 2. Each word has its index,
    // letter and the two positions that it covers.
    function [7:0] word_place;
        input [3:0] word;
        begin
            case (word)
                4'd0:    word_place = {3'd0, 1'b0, 2'd0, 2'd0};
                4'd1:    word_place = {3'd0, 1'b1, 2'd0, 2'd0};
                4'd2:    word_place = {3'd1, 1'b0, 2'd0, 2'd1};
                4'd3:    word_place = {3'd2, 1'b0, 2'd1, 2'd1};
                4'd4:    word_place = {3'd1, 1'b1, 2'd1, 2'd2};
                4'd5:    word_place = {3'd3, 1'b0, 2'd2, 2'd2};
                4'd6:    word_place = {3'd2, 1'b1, 2'd2, 2'd3};
                4'd7:    word_place = {3'd4, 1'b0, 2'd3, 2'd3};
                default: word_place = {3'd3, 1'b1, 2'd3, 2'd3};
            endcase
        end
    endfunction

    wire       ahead_request = (ahead_turn != 2'd3) && (ahead_iota >= 3'd2) && (ahead_iota <= 3'd4);
    wire [3:0] ahead_word    = {1'b0, ahead_turn, 1'b0} + {2'd0, ahead_turn} + {1'b0, ahead_iota} - 4'd2;
    wire [7:0] ahead_place   = word_place(ahead_word);

    // Reset values are those of cycle 0 of a frame
    reg       request_cycle;
    reg [3:0] request_word;
    reg [2:0] word_index;
    reg       word_letter;
    reg [1:0] word_first;
    reg [1:0] word_second;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_cycle <= 1'b0;
            request_word  <= 4'd14;
            word_index    <= 3'd3;
            word_letter   <= 1'b1;
            word_first    <= 2'd3;
            word_second   <= 2'd3;
        end else begin
            request_cycle <= ahead_request;
            request_word  <= ahead_word;
            word_index    <= ahead_place[7:5];
            word_letter   <= ahead_place[4] ^ ahead_period[0];
            word_first    <= ahead_place[3:2];
            word_second   <= ahead_place[1:0];
        end
    end

    wire request_word_valid = read_active && request_cycle;

    wire [1:0] first_plane  = read_planes[2*word_first +: 2];
    wire [1:0] second_plane = read_planes[2*word_second +: 2];
    wire [3:0] plane_reads;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_plane_read
            localparam [1:0] PLANE = p;

            assign plane_reads[p] = request_word_valid && ((first_plane == PLANE) || (second_plane == PLANE));
        end
    endgenerate

    assign final_request = plane_reads;
    assign final_letter  = word_letter;
    assign final_address = read_base + {6'd0, word_index};

    // ========================================================================
    // Held path
    // ========================================================================

    // Word pipeline from the request (t-1) to the select (t+3)
    reg [3:0] path_valid;
    reg [3:0] path_word    [0:3];
    reg       path_letter  [0:2];
    reg [3:0] path_planes  [0:2];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            path_valid <= 4'd0;
        end else begin
            path_valid <= {path_valid[2:0], request_word_valid};
        end
    end

    always @(posedge clk) begin
        if (request_word_valid) begin
            path_word[0]   <= request_word;
            path_letter[0] <= final_letter;
            path_planes[0] <= plane_reads;
        end
        for (i = 1; i < 4; i = i + 1) begin
            if (path_valid[i-1]) begin
                path_word[i] <= path_word[i-1];
            end
        end
        for (i = 1; i < 3; i = i + 1) begin
            if (path_valid[i-1]) begin
                path_letter[i] <= path_letter[i-1];
                path_planes[i] <= path_planes[i-1];
            end
        end
    end

    // Transport registers, loaded from the capture flops in t+2
    reg [63:0] transport [0:3];

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_transport
            always @(posedge clk) begin
                if (path_valid[2] && path_planes[2][p]) begin
                    transport[p] <= path_letter[2] ? plane_read_data_b[64*p +: 64] : plane_read_data_a[64*p +: 64];
                end
            end
        end
    endgenerate

    // Select in t+3. A word shared by two positions takes its low bits from
    // the first and the rest from the second.
    wire [3:0] select_word = path_word[3];

    reg [1:0]  select_first;
    reg [1:0]  select_second;
    reg [63:0] select_upper;

    always @(*) begin
        select_upper = 64'd0;
        case (select_word)
            4'd0, 4'd1: begin select_first = 2'd0; select_second = 2'd0; end
            4'd2: begin select_first = 2'd0; select_second = 2'd1; select_upper = {{48{1'b1}}, 16'd0}; end
            4'd3: begin select_first = 2'd1; select_second = 2'd1; end
            4'd4: begin select_first = 2'd1; select_second = 2'd2; select_upper = {{32{1'b1}}, 32'd0}; end
            4'd5: begin select_first = 2'd2; select_second = 2'd2; end
            4'd6: begin select_first = 2'd2; select_second = 2'd3; select_upper = {{16{1'b1}}, 48'd0}; end
            default: begin select_first = 2'd3; select_second = 2'd3; end
        endcase
    end

    wire [1:0] select_first_plane  = read_planes[2*select_first +: 2];
    wire [1:0] select_second_plane = read_planes[2*select_second +: 2];

    wire [63:0] first_word  = transport[select_first_plane];
    wire [63:0] second_word = transport[select_second_plane];

    assign held_write   = path_valid[3];
    assign held_letter  = select_word[0];
    assign held_address = held_base + {6'd0, select_word[3:1]};
    assign held_data    = (first_word & ~select_upper) | (second_word & select_upper);

    // ========================================================================
    // Assertions
    // ========================================================================

    // Request history for the 5-cycle held path
    reg [3:0] request_history;
    reg [5:0] formed_even;
    reg [5:0] formed_odd;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_history <= 4'd0;
            formed_even     <= 6'd0;
            formed_odd      <= 6'd0;
        end else begin
            request_history <= {request_history[2:0], final_request != 4'd0};
            if ((upper_write && !upper_slot) || (lower_write && !lower_slot)) begin
                formed_even <= (vote_position == 6'd47) ? 6'd0 : vote_position + 6'd1;
            end
            if ((upper_write && upper_slot) || (lower_write && lower_slot)) begin
                formed_odd <= (vote_position == 6'd47) ? 6'd0 : vote_position + 6'd1;
            end
        end
    end

    // Frame decodes of the group and request logic, against which their
    // registered copies are checked
    wire [4:0] cycle_period = {frame_number[1:0], frame_period};

    wire       group_valid;
    wire       group_coarse;
    wire       group_half;
    wire [3:0] group_index;
    wire [5:0] group_offset;

    edf_group_table u_group_table (
        .cycle_period (cycle_period),
        .group_valid  (group_valid),
        .group_coarse (group_coarse),
        .group_half   (group_half),
        .group_index  (group_index),
        .group_offset (group_offset),
        .read_coarse  (1'b0),
        .read_half    (1'b0),
        .read_index   (4'd0),
        .read_parity  ()
    );

    wire        group_earlier  = group_offset > {1'b0, cycle_period};
    wire        coarse_parity  = frame_number[2] ^ group_earlier;
    wire [2:0]  coarse_window  = !group_earlier ? cycle_window :
                                 (cycle_window == 3'd0) ? 3'd4 : cycle_window - 3'd1;
    wire        fine_slot      = !group_half;
    wire [2:0]  coarse_group   = group_index[2:0];
    wire        group_pending  = group_coarse ? coarse_pending[coarse_group] : fine_pending[12*fine_slot+group_index];
    wire [7:0]  frame_planes   = group_coarse ? height_row[8*coarse_group +: 8] : fine_decision[96*fine_slot+8*group_index +: 8];
    wire [8:0]  fine_base      = 9'd64 + (fine_slot ? 9'd60 : 9'd0) + {3'd0, group_index, 2'd0} + {5'd0, group_index};
    wire [8:0]  coarse_base    = 9'd400 + (coarse_parity ? 9'd30 : 9'd0) + {4'd0, coarse_group, 2'd0} + {6'd0, coarse_group};
    wire [8:0]  window_base    = 9'd5 + {1'b0, coarse_window, 5'd0} + {4'd0, coarse_window, 2'd0} +
                                 {4'd0, coarse_group, 2'd0} + {5'd0, coarse_group, 1'b0};
    wire        frame_load     = (frame_turn == 2'd0) && (frame_iota == 3'd1);
    wire        frame_taken    = frame_load && frame_work && group_valid && group_pending;
    wire [23:0] frame_fine     = (frame_work && group_valid && !group_coarse) ? 24'd1 << (12*fine_slot + group_index) : 24'd0;
    wire [5:0]  frame_coarse   = (frame_work && group_valid && group_coarse) ? 6'd1 << coarse_group : 6'd0;
    wire        frame_request  = (frame_turn != 2'd3) && (frame_iota >= 3'd2) && (frame_iota <= 3'd4);
    wire [3:0]  frame_word     = {1'b0, frame_turn, 1'b0} + {2'd0, frame_turn} + {1'b0, frame_iota} - 4'd2;
    wire [7:0]  frame_place    = word_place(frame_word);

    wire [5:0] formed_count = fine_slot ? formed_odd : formed_even;
    wire [4:0] held_cycle = {1'b0, frame_turn, 2'd0} + {2'd0, frame_turn, 1'b0} + {2'd0, frame_iota};

    always @(posedge clk) begin
        if (reset_n) begin
            // Registered slot decodes equal the frame decodes
            assert (group_load == frame_load);
            assert (group_taken == frame_taken);
            assert (!frame_load || (group_fine_select == frame_fine));
            assert (!frame_load || (group_coarse_select == frame_coarse));
            assert (!frame_taken || (group_planes == frame_planes));
            assert (!frame_taken || (group_read_base == (group_coarse ? coarse_base : fine_base)));
            assert (!frame_taken || (group_held_base == (group_coarse ? window_base : 9'd0)));
            assert (request_cycle == frame_request);
            assert (request_word == frame_word);
            assert ({word_index, word_first, word_second} == {frame_place[7:5], frame_place[3:0]});
            assert (word_letter == (frame_place[4] ^ frame_period[0]));
            // Queues of the running bests
            assert (!(fine_pop && (fine_best_count == 3'd0)));
            assert (!(fine_push && !fine_pop && (fine_best_count == 3'd4)));
            assert (!(fine_raw_valid && window_flush));
            // Held path: the write request follows its read request by four
            // cycles, so the write is five cycles after the read request
            // register, in a held slot of its macro.
            assert (held_write == request_history[3]);
            assert (!held_write || (held_letter ? ((held_cycle == 5'd7) || (held_cycle == 5'd12) ||
                                                    (held_cycle == 5'd14) || (held_cycle == 5'd19))
                                                 : ((held_cycle == 5'd6) || (held_cycle == 5'd8) ||
                                                    (held_cycle == 5'd13) || (held_cycle == 5'd18) ||
                                                    (held_cycle == 5'd20))));
            // Decisions in place before the first request of their group: a
            // group still being filtered at its read is late, and a late group
            // left pending is caught when its row slot is formed again.
            assert (!(frame_load && frame_work && group_valid && !group_coarse && !group_pending &&
                      (formed_count > {group_index, 2'd0}) && (formed_count < {group_index, 2'd0} + 6'd4)));
            // Fine ring overwrite window: row r-2 of a group has been read
            // when level 1 of row r writes the group.
            assert (!(fine_activity_valid && fine_first_plane && fine_pending[12*arrival_parity+fine_position[5:2]]));
            // Decision rows are free before they are formed again
            assert (!(upper_write && (vote_position[1:0] == 2'd0) && fine_pending[12*upper_slot+vote_group]));
            assert (!(lower_write && (vote_position[1:0] == 2'd0) && fine_pending[12*lower_slot+vote_group]));
            assert (!(coarse_final && (candidate_position[1:0] == 2'd0) && coarse_pending[candidate_position[4:2]]));
            // Mean slots
            assert (!(mean_opening && mean_slot_valid[mean_slot_in]));
            assert (!(mean_take && !mean_valid));
            assert (!(lowpass_final && mean_pending[sum_entry]));
        end
    end

endmodule
