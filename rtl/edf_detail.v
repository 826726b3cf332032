// ============================================================================
// edf_detail.v : detail synthesis of the fused fine rows
// ============================================================================

module edf_detail (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [2:0]   frame_period,
    input  wire [1:0]   frame_turn,
    input  wire [2:0]   frame_iota,
    input  wire         frame_work,
    input  wire [15:0]  frame_number,

    input  wire [7:0]   strip_table_valid,
    input  wire [127:0] strip_table_start_frame,
    input  wire [127:0] strip_table_rows,
    input  wire [7:0]   strip_table_rows_known,

    input  wire [63:0]  read_data_f0,
    input  wire [63:0]  read_data_f1,

    output wire         detail_read,
    output wire         detail_letter,
    output wire [8:0]   detail_address,

    output reg          detail_push,
    output reg          detail_push_letter,
    output reg  [8:0]   detail_push_address,
    output reg  [63:0]  detail_push_data
);

    localparam [8:0] RING_BASE  = 9'd185;
    localparam signed [18:0] FIELD_LOW  = -19'sd2048;
    localparam signed [18:0] FIELD_HIGH = 19'sd3071;
    localparam [3:0] PUSH_DELAY = 4'd15;

    // ========================================================================
    // Group of the period
    // ========================================================================

    wire       group_valid;
    wire       group_coarse;
    wire       group_half;
    wire [3:0] group_index;
    wire [5:0] group_offset;
    wire       unused_parity;

    edf_group_table u_group_table (
        .cycle_period (({frame_number[1:0], frame_period})),
        .group_valid  (group_valid),
        .group_coarse (group_coarse),
        .group_half   (group_half),
        .group_index  (group_index),
        .group_offset (group_offset),
        .read_coarse  (1'b0),
        .read_half    (1'b0),
        .read_index   (4'd0),
        .read_parity  (unused_parity)
    );

    // ========================================================================
    // Slot decodes
    // ========================================================================

    // Decodes are registered from the frame count of the next cycle, so that
    // they come straight from flip-flops. Their reset values are those of
    // cycle 0 of a frame.
    wire       iota_wrap      = frame_iota == 3'd5;
    wire       turn_wrap      = iota_wrap && (frame_turn == 2'd3);
    wire [2:0] next_iota      = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn      = iota_wrap ? frame_turn + 2'd1 : frame_turn;
    wire [2:0] next_period    = turn_wrap ? frame_period + 3'd1 : frame_period;
    wire [1:0] next_turn_less = next_turn - 2'd1;
    wire [1:0] next_iota_less = next_iota[1:0] - 2'd1;

    reg       period_start;
    reg       period_match;
    reg       period_check;
    reg       period_found;
    reg       period_end;
    reg       frame_end;
    reg       read_cycle;
    reg [3:0] read_word;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            period_start <= 1'b1;
            period_match <= 1'b0;
            period_check <= 1'b0;
            period_found <= 1'b0;
            period_end   <= 1'b0;
            frame_end    <= 1'b0;
            read_cycle   <= 1'b0;
            read_word    <= 4'd12;
        end else begin
            period_start <= (next_turn == 2'd0) && (next_iota == 3'd0);
            period_match <= (next_turn == 2'd0) && (next_iota == 3'd1);
            period_check <= (next_turn == 2'd0) && (next_iota == 3'd2);
            period_found <= (next_turn == 2'd0) && (next_iota == 3'd3);
            period_end   <= (next_turn == 2'd3) && (next_iota == 3'd5);
            frame_end    <= (next_period == 3'd7) && (next_turn == 2'd3) && (next_iota == 3'd5);
            read_cycle   <= (next_turn != 2'd0) && (next_iota != 3'd0) && (next_iota < 3'd4);
            read_word    <= {next_turn_less, 1'b0} + {2'd0, next_turn_less} + {2'd0, next_iota_less};
        end
    end

    // ========================================================================
    // Fine row of the step
    // ========================================================================

    // Global fine row K of the group: the reference period is 16 K + 48.
    // Rows K - 1, K + 1 and K + 2 are kept beside it, so that the strip
    // lookup compares against registers instead of adding to them.
    reg        step_fine;
    reg [3:0]  step_group;
    reg [15:0] step_row;
    reg [15:0] step_row_before;
    reg [15:0] step_row_after;
    reg [15:0] step_row_later;

    wire [19:0] global_period = {1'b0, frame_number, frame_period};
    wire [19:0] period_back   = global_period - {14'd0, group_offset};
    wire [15:0] period_row    = period_back[19:4];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step_fine       <= 1'b0;
            step_group      <= 4'd0;
            step_row        <= 16'd0;
            step_row_before <= 16'hffff;
            step_row_after  <= 16'd1;
            step_row_later  <= 16'd2;
        end else if (period_start) begin
            step_fine       <= group_valid && !group_coarse;
            step_group      <= group_index;
            step_row        <= period_row - 16'd3;
            step_row_before <= period_row - 16'd4;
            step_row_after  <= period_row - 16'd2;
            step_row_later  <= period_row - 16'd1;
        end
    end

    wire step_negative = step_row[15];

    // ========================================================================
    // Strip of the row
    // ========================================================================

    // Row K is read when it is a fine row of a strip, and rows 2K-2 and 2K-1
    // are written when K-1 is one.
    wire [7:0] entry_row;
    wire [7:0] entry_emit;
    wire [7:0] entry_top;
    wire [7:0] entry_second;
    wire [7:0] entry_last_but_one;
    wire [7:0] entry_last;

    genvar e;

    // Every use of a row flag requires the row to lie at or after the
    // strip's start, where the row count of the strip is a plain difference
    // from its end row. Rows before the start wrap the 16-bit relative row
    // into its upper half.
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire [15:0] start     = {1'b0, strip_table_start_frame[16*e+1 +: 15]};
            wire [15:0] half_rows = {1'b0, strip_table_rows[16*e+1 +: 15]};
            wire [15:0] end_row   = start + half_rows;
            wire        known     = strip_table_rows_known[e];
            wire [15:0] relative  = step_row - start;
            wire        reached   = strip_table_valid[e] && !relative[15];

            assign entry_row[e]          = reached && (!known || (step_row < end_row));
            assign entry_emit[e]         = reached && (step_row != start) && (!known || (step_row <= end_row));
            assign entry_top[e]          = step_row == start;
            assign entry_second[e]       = step_row_before == start;
            assign entry_last_but_one[e] = known && (end_row == step_row_later);
            assign entry_last[e]         = known && (end_row == step_row_after);
        end
    endgenerate

    // The strip table is sampled in cycle 1 of the period as the row of the
    // step relative to each strip's start, together with the strip's height.
    // The flags follow from the rows left in cycle 2 and are reduced in
    // cycle 3, since the step flags are first read in turn 1. Only one adder
    // then lies behind the table registers of the frame unit.
    reg [15:0] match_relative [0:7];
    reg [14:0] match_rows [0:7];
    reg [7:0]  match_valid;
    reg [7:0]  match_known;
    integer    k;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (k = 0; k < 8; k = k + 1) begin
                match_relative[k] <= 16'd0;
                match_rows[k]     <= 15'd0;
            end
            match_valid <= 8'd0;
            match_known <= 8'd0;
        end else if (period_match) begin
            for (k = 0; k < 8; k = k + 1) begin
                match_relative[k] <= step_row - {1'b0, strip_table_start_frame[16*k+1 +: 15]};
                match_rows[k]     <= strip_table_rows[16*k+1 +: 15];
            end
            match_valid <= strip_table_valid;
            match_known <= strip_table_rows_known;
        end
    end

    wire [7:0] left_row;
    wire [7:0] left_emit;
    wire [7:0] left_top;
    wire [7:0] left_second;
    wire [7:0] left_last_but_one;
    wire [7:0] left_last;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_left
            wire [15:0] relative  = match_relative[e];
            wire [16:0] rows_left = {2'b00, match_rows[e]} - {1'b0, relative};
            wire        known     = match_known[e];
            wire        reached   = match_valid[e] && !relative[15];
            wire        in_strip    = reached && (!known || (!rows_left[16] && (rows_left != 17'd0)));

            assign left_row[e]          = in_strip;
            assign left_emit[e]         = reached && (relative != 16'd0) && (!known || !rows_left[16]);
            assign left_top[e]          = in_strip && (relative == 16'd0);
            assign left_second[e]       = in_strip && (relative == 16'd1);
            assign left_last_but_one[e] = in_strip && known && (rows_left[15:0] == 16'd2);
            assign left_last[e]         = in_strip && known && (rows_left[15:0] == 16'd1);
        end
    endgenerate

    reg [7:0] found_row;
    reg [7:0] found_emit;
    reg [7:0] found_top;
    reg [7:0] found_second;
    reg [7:0] found_last_but_one;
    reg [7:0] found_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            found_row          <= 8'd0;
            found_emit         <= 8'd0;
            found_top          <= 8'd0;
            found_second       <= 8'd0;
            found_last_but_one <= 8'd0;
            found_last         <= 8'd0;
        end else if (period_check) begin
            found_row          <= left_row;
            found_emit         <= left_emit;
            found_top          <= left_top;
            found_second       <= left_second;
            found_last_but_one <= left_last_but_one;
            found_last         <= left_last;
        end
    end

    reg step_real;
    reg step_emit;
    reg step_top;
    reg step_second;
    reg step_last_but_one;
    reg step_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            step_real         <= 1'b0;
            step_emit         <= 1'b0;
            step_top          <= 1'b0;
            step_second       <= 1'b0;
            step_last_but_one <= 1'b0;
            step_last         <= 1'b0;
        end else if (period_found) begin
            step_real         <= step_fine && !step_negative && (found_row != 8'd0);
            step_emit         <= step_fine && !step_negative && (found_emit != 8'd0);
            step_top          <= found_top != 8'd0;
            step_second       <= found_second != 8'd0;
            step_last_but_one <= found_last_but_one != 8'd0;
            step_last         <= found_last != 8'd0;
        end
    end

    wire step_on = frame_work && (step_real || step_emit);

    // ========================================================================
    // Detail ring row
    // ========================================================================

    // Rows 2K-2 and 2K-1 belong to the frame of the group's reference
    // period less 8. The ring slot counts working frames from reset, as
    // the pass does, so that it stays continuous when frame_number wraps.
    reg [4:0] frame_mod21;
    reg [4:0] step_ring_row;
    reg [4:0] push_ring_row;

    wire [5:0] reference_back = group_offset - {3'd0, frame_period};
    wire [5:0] ring_sum       = {1'b0, frame_mod21} + 6'd13 - {3'd0, reference_back[5:3]};
    wire [4:0] ring_row       = (ring_sum >= 6'd21) ? ring_sum[4:0] - 5'd21 : ring_sum[4:0];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_mod21   <= 5'd0;
            step_ring_row <= 5'd0;
            push_ring_row <= 5'd0;
        end else begin
            if (frame_end && frame_work) begin
                frame_mod21 <= (frame_mod21 == 5'd20) ? 5'd0 : frame_mod21 + 5'd1;
            end
            if (period_start) begin
                step_ring_row <= ring_row;
            end
            if (period_end && step_on) begin
                push_ring_row <= step_ring_row;
            end
        end
    end

    // ========================================================================
    // Reads
    // ========================================================================

    // Word w of the group is read one cycle after its held write, in slot
    // 6 (w div 3) + 8 + w mod 3 of the period.
    wire read_slot = step_on && read_cycle;

    assign detail_read    = read_slot && step_real;
    assign detail_letter  = read_word[0];
    assign detail_address = {6'd0, read_word[3:1]};

    // Read data is in the capture flop three cycles after the request
    reg       arrive_valid [0:2];
    reg [3:0] arrive_word [0:2];
    reg       arrive_real [0:2];
    integer   a;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (a = 0; a < 3; a = a + 1) begin
                arrive_valid[a] <= 1'b0;
                arrive_word[a]  <= 4'd0;
                arrive_real[a]  <= 1'b0;
            end
        end else begin
            arrive_valid[0] <= read_slot;
            arrive_word[0]  <= read_word;
            arrive_real[0]  <= step_real;
            for (a = 1; a < 3; a = a + 1) begin
                arrive_valid[a] <= arrive_valid[a-1];
                arrive_word[a]  <= arrive_word[a-1];
                arrive_real[a]  <= arrive_real[a-1];
            end
        end
    end

    wire        word_valid = arrive_valid[2];
    wire [3:0]  word_index = arrive_word[2];
    wire [63:0] word_read  = word_index[0] ? read_data_f1 : read_data_f0;
    wire [63:0] word_data  = arrive_real[2] ? word_read : 64'd0;

    // ========================================================================
    // Step state for the column pipeline
    // ========================================================================

    // Taken at the first word of a step, so that the next period's lookup
    // does not disturb columns still in flight.
    reg [3:0] column_group;
    reg       column_top;
    reg       column_second;
    reg       column_last_but_one;
    reg       column_last;
    reg       column_emit;

    wire step_first_word = read_slot && (read_word == 4'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_group        <= 4'd0;
            column_top          <= 1'b0;
            column_second       <= 1'b0;
            column_last_but_one <= 1'b0;
            column_last         <= 1'b0;
            column_emit         <= 1'b0;
        end else if (step_first_word) begin
            column_group        <= step_group;
            column_top          <= step_top;
            column_second       <= step_second;
            column_last_but_one <= step_last_but_one;
            column_last         <= step_last;
            column_emit         <= step_emit;
        end
    end

    // ========================================================================
    // Position window
    // ========================================================================

    // Positions complete with words 2, 4, 6 and 8. The window holds
    // positions m-1, m and m+1 of the column pair m being synthesised.
    reg [63:0]  word_before;
    reg [63:0]  word_last;
    reg [143:0] window_low;
    reg [143:0] window_center;
    reg [143:0] window_high;

    reg [143:0] position_new;

    always @(*) begin
        case (word_index[3:1])
            3'd1:    position_new = {word_data[15:0], word_last, word_before};
            3'd2:    position_new = {word_data[31:0], word_last, word_before[63:16]};
            3'd3:    position_new = {word_data[47:0], word_last, word_before[63:32]};
            default: position_new = {word_data, word_last, word_before[63:48]};
        endcase
    end

    wire position_done = word_valid && !word_index[0] && (word_index != 4'd0);

    // Pair m = 4g + w/2 - 2 follows the position of word w. Group 0 has no
    // pair -1, and group 11 adds pair 47 after pair 46.
    reg       pair_go;
    reg [5:0] pair_index;
    reg       pair_second;

    wire [5:0] pair_from_word = {column_group, 2'b00} + {3'd0, word_index[3:1]} - 6'd2;
    wire       pair_needed    = !((column_group == 4'd0) && (word_index == 4'd2));
    wire       pair_last      = (pair_index == 6'd46) && pair_second;

    // At the strip's left and right columns the window takes the mirrored
    // neighbours in place of positions -1 and 48, so that stage 1 adds
    // registers without an edge select. Both shifts are known a cycle ahead
    // from the word in the last capture stage.
    reg shift_left;
    reg shift_right;

    wire       ahead_done = arrive_valid[1] && !arrive_word[1][0] && (arrive_word[1] != 4'd0);
    wire [5:0] pair_next  = position_done ? pair_from_word : pair_last ? 6'd47 : pair_index;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            shift_left  <= 1'b0;
            shift_right <= 1'b0;
        end else begin
            shift_left  <= ahead_done && (arrive_word[1] == 4'd4) && (column_group == 4'd0);
            shift_right <= !ahead_done && pair_go && (pair_next == 6'd46);
        end
    end

    // At the left edge row tree a takes position 0 for LH and HH and
    // position 1 for HL, and row tree b the reverse. At the right edge row
    // tree a takes position 46 for LH and HH and 47 for HL, and row tree b
    // the reverse.
    wire [143:0] left_mirror;
    wire [143:0] right_mirror;

    genvar m;

    generate
        for (m = 0; m < 4; m = m + 1) begin : g_mirror
            if (m % 2 == 0) begin : g_row_tree_a
                assign left_mirror[36*m +: 36]  = {window_high[36*m+24 +: 12], position_new[36*m+12 +: 12],
                                                   window_high[36*m +: 12]};
                assign right_mirror[36*m +: 36] = {window_center[36*m+24 +: 12], window_high[36*m+12 +: 12],
                                                   window_center[36*m +: 12]};
            end else begin : g_row_tree_b
                assign left_mirror[36*m +: 36]  = {position_new[36*m+24 +: 12], window_high[36*m+12 +: 12],
                                                   position_new[36*m +: 12]};
                assign right_mirror[36*m +: 36] = {window_high[36*m+24 +: 12], window_center[36*m+12 +: 12],
                                                   window_high[36*m +: 12]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (word_valid) begin
            word_before <= word_last;
            word_last   <= word_data;
        end
        if (position_done || pair_last) begin
            window_low    <= shift_left ? left_mirror : window_center;
            window_center <= window_high;
            window_high   <= shift_right ? right_mirror : position_new;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_go     <= 1'b0;
            pair_index  <= 6'd0;
            pair_second <= 1'b0;
        end else begin
            pair_go     <= (position_done && pair_needed) || pair_last;
            pair_index  <= pair_next;
            pair_second <= pair_go;
        end
    end

    // ========================================================================
    // Row synthesis, stage 1: sums of neighbours
    // ========================================================================

    // Column 2m + upper. Per tree the row synthesis takes either the centre
    // form (-1, 6, -1 on LH and HH, 4, 4 on a pair of HL) or the pair form
    // (-2, -2 on a pair of LH and HH, 8 on HL), by row tree and column
    // parity. Positions -1 and 48 are mirrored per row tree and band.
    wire column_valid = pair_go || pair_second;
    wire column_upper = pair_second;
    wire [6:0] column_number = {pair_index, column_upper};

    reg [12:0] lh_outer    [0:3];
    reg [12:0] lh_pair     [0:3];
    reg [12:0] hl_pair     [0:3];
    reg [12:0] hh_outer    [0:3];
    reg [12:0] hh_pair     [0:3];
    reg [14:0] lh_six      [0:3];
    reg [11:0] hl_middle   [0:3];
    reg [11:0] hh_middle   [0:3];
    reg [3:0]  centre_form;

    genvar t;

    generate
        for (t = 0; t < 4; t = t + 1) begin : g_row_tree
            localparam ROW_TREE = t % 2;

            wire [11:0] lh_before = window_low[36*t +: 12];
            wire [11:0] hl_before = window_low[36*t+12 +: 12];
            wire [11:0] hh_before = window_low[36*t+24 +: 12];
            wire [11:0] lh_center = window_center[36*t +: 12];
            wire [11:0] hl_center = window_center[36*t+12 +: 12];
            wire [11:0] hh_center = window_center[36*t+24 +: 12];
            wire [11:0] lh_after  = window_high[36*t +: 12];
            wire [11:0] hl_after  = window_high[36*t+12 +: 12];
            wire [11:0] hh_after  = window_high[36*t+24 +: 12];

            wire [14:0] lh_center_wide = {{3{lh_center[11]}}, lh_center};

            // Own copy of the column parity for the 36 selects of the tree
            reg upper;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    upper <= 1'b0;
                end else begin
                    upper <= pair_go;
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (upper == column_upper);
                end
            end

            // Both pairs are added and the parity selects the sums, so that
            // the copy's fanout tree runs beside the adders.
            wire [12:0] lh_with_after  = {lh_center[11], lh_center} + {lh_after[11], lh_after};
            wire [12:0] lh_with_before = {lh_center[11], lh_center} + {lh_before[11], lh_before};
            wire [12:0] hl_with_after  = {hl_center[11], hl_center} + {hl_after[11], hl_after};
            wire [12:0] hl_with_before = {hl_center[11], hl_center} + {hl_before[11], hl_before};
            wire [12:0] hh_with_after  = {hh_center[11], hh_center} + {hh_after[11], hh_after};
            wire [12:0] hh_with_before = {hh_center[11], hh_center} + {hh_before[11], hh_before};

            always @(posedge clk) begin
                lh_outer[t]    <= {lh_before[11], lh_before} + {lh_after[11], lh_after};
                hh_outer[t]    <= {hh_before[11], hh_before} + {hh_after[11], hh_after};
                lh_pair[t]     <= upper ? lh_with_after : lh_with_before;
                hl_pair[t]     <= upper ? hl_with_after : hl_with_before;
                hh_pair[t]     <= upper ? hh_with_after : hh_with_before;
                lh_six[t]      <= (lh_center_wide <<< 2) + (lh_center_wide <<< 1);
                hl_middle[t]   <= hl_center;
                hh_middle[t]   <= hh_center;
                centre_form[t] <= (ROW_TREE == 1) ^ column_upper;
            end
        end
    endgenerate

    // Column tag along the pipeline: valid, column, edge rows, emit
    localparam TAG_BITS = 13;

    wire [TAG_BITS-1:0] tag_column = {column_valid, column_number, column_top, column_second,
                                      column_last_but_one, column_last, column_emit};

    reg [TAG_BITS-1:0] tag_stage [1:9];
    integer            s;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (s = 1; s < 10; s = s + 1) begin
                tag_stage[s] <= {TAG_BITS{1'b0}};
            end
        end else begin
            tag_stage[1] <= tag_column;
            for (s = 2; s < 10; s = s + 1) begin
                tag_stage[s] <= tag_stage[s-1];
            end
        end
    end

    // ========================================================================
    // Row synthesis, stages 2 and 3: band sums and rounding
    // ========================================================================

    reg signed [15:0] low_band  [0:3];
    reg signed [16:0] high_part [0:3];
    reg signed [16:0] high_rest [0:3];

    generate
        for (t = 0; t < 4; t = t + 1) begin : g_band
            wire signed [15:0] lh_six_wide    = {lh_six[t][14], lh_six[t]};
            wire signed [16:0] hl_middle_wide = {{5{hl_middle[t][11]}}, hl_middle[t]};
            wire signed [16:0] hh_middle_wide = {{5{hh_middle[t][11]}}, hh_middle[t]};
            wire signed [15:0] lh_outer_wide  = {{3{lh_outer[t][12]}}, lh_outer[t]};
            wire signed [15:0] lh_pair_wide   = {{3{lh_pair[t][12]}}, lh_pair[t]};
            wire signed [16:0] hl_pair_wide   = {{4{hl_pair[t][12]}}, hl_pair[t]};
            wire signed [16:0] hh_outer_wide  = {{4{hh_outer[t][12]}}, hh_outer[t]};
            wire signed [16:0] hh_pair_wide   = {{4{hh_pair[t][12]}}, hh_pair[t]};

            always @(posedge clk) begin
                if (centre_form[t]) begin
                    low_band[t]  <= lh_six_wide - lh_outer_wide;
                    high_part[t] <= (hl_pair_wide <<< 2) + (hh_middle_wide <<< 2);
                    high_rest[t] <= (hh_middle_wide <<< 1) - hh_outer_wide;
                end else begin
                    low_band[t]  <= -(lh_pair_wide <<< 1);
                    high_part[t] <= hl_middle_wide <<< 3;
                    high_rest[t] <= -(hh_pair_wide <<< 1);
                end
            end
        end
    endgenerate

    // The sums over the row trees are split between stages 3 and 4, so that
    // neither stage holds a whole carry chain and either can take the wire
    // from the band logic to the row logic, which are placed far apart.
    // Stage 3 reduces the four highpass parts to two vectors in carry-save
    // form and adds their low seven bits, and stage 4 adds the upper bits
    // with that carry. The lowpass sum is split at bit 5 in the same way.
    // Each tree's rounding becomes a carry bit: (p + r + 4) >>> 3 equals
    // (p >>> 3) + (r >>> 3) + ((p mod 8 + r mod 8 + 4) >> 3), which is at
    // most 1 because p is a multiple of 4, and (b + 4) >>> 3 equals
    // (b >>> 3) + b[2], since |b| stays below 2^14.
    reg [6:0] high_lower [0:1];
    reg       high_carry [0:1];
    reg [7:0] high_upper [0:1];
    reg [7:0] high_upper_carry [0:1];
    reg [4:0] low_lower  [0:1];
    reg [1:0] low_carry  [0:1];
    reg [8:0] low_upper  [0:1];

    generate
        for (t = 0; t < 2; t = t + 1) begin : g_tree_sum
            wire [14:0] part_first   = {high_part[2*t][16], high_part[2*t][16:3]};
            wire [14:0] rest_first   = {high_rest[2*t][16], high_rest[2*t][16:3]};
            wire [14:0] part_second  = {high_part[2*t+1][16], high_part[2*t+1][16:3]};
            wire [14:0] rest_second  = {high_rest[2*t+1][16], high_rest[2*t+1][16:3]};
            wire [3:0]  round_first  = {1'b0, high_part[2*t][2:0]} + {1'b0, high_rest[2*t][2:0]} + 4'd4;
            wire [3:0]  round_second = {1'b0, high_part[2*t+1][2:0]} + {1'b0, high_rest[2*t+1][2:0]} + 4'd4;

            // Carry-save reduction, rounding carries in the free low bits
            wire [14:0] save_sum    = part_first ^ rest_first ^ part_second;
            wire [14:0] save_carry  = {(part_first[13:0] & rest_first[13:0]) | (part_first[13:0] & part_second[13:0]) |
                                       (rest_first[13:0] & part_second[13:0]), round_first[3]};
            wire [14:0] final_sum   = save_sum ^ save_carry ^ rest_second;
            wire [14:0] final_carry = {(save_sum[13:0] & save_carry[13:0]) | (save_sum[13:0] & rest_second[13:0]) |
                                       (save_carry[13:0] & rest_second[13:0]), round_second[3]};
            wire [7:0]  high_bottom = {1'b0, final_sum[6:0]} + {1'b0, final_carry[6:0]};

            wire [13:0] band_first  = {low_band[2*t][15], low_band[2*t][15:3]};
            wire [13:0] band_second = {low_band[2*t+1][15], low_band[2*t+1][15:3]};
            wire [6:0]  low_bottom  = {2'd0, band_first[4:0]} + {2'd0, band_second[4:0]} +
                                      {6'd0, low_band[2*t][2]} + {6'd0, low_band[2*t+1][2]};

            always @(posedge clk) begin
                high_lower[t]       <= high_bottom[6:0];
                high_carry[t]       <= high_bottom[7];
                high_upper[t]       <= final_sum[14:7];
                high_upper_carry[t] <= final_carry[14:7];
                low_lower[t]        <= low_bottom[4:0];
                low_carry[t]        <= low_bottom[6:5];
                low_upper[t]        <= band_first[13:5] + band_second[13:5];
            end
        end
    endgenerate

    // ========================================================================
    // Stage 4: sums over the row trees
    // ========================================================================

    // Trees 0 to 3 are aa, ab, ba and bb, so column tree a is trees 0 and 1.
    reg signed [13:0] low_a;
    reg signed [13:0] low_b;
    reg signed [14:0] high_a;
    reg signed [14:0] high_b;

    always @(posedge clk) begin
        low_a  <= {low_upper[0] + {7'd0, low_carry[0]}, low_lower[0]};
        low_b  <= {low_upper[1] + {7'd0, low_carry[1]}, low_lower[1]};
        high_a <= {high_upper[0] + high_upper_carry[0] + {7'd0, high_carry[0]}, high_lower[0]};
        high_b <= {high_upper[1] + high_upper_carry[1] + {7'd0, high_carry[1]}, high_lower[1]};
    end

    // ========================================================================
    // Stages 5 and 6: column synthesis into rows 2k-2 to 2k+3
    // ========================================================================

    // Column tree a has its lowpass on row 2k and highpass on 2k+1, tree b
    // the reverse. Rows 0, 1, H-2 and H-1 take the mirrored taps.
    wire tag5_top          = tag_stage[4][4];
    wire tag5_second       = tag_stage[4][3];
    wire tag5_last_but_one = tag_stage[4][2];
    wire tag5_last         = tag_stage[4][1];

    wire signed [18:0] al = {{5{low_a[13]}}, low_a};
    wire signed [18:0] bl = {{5{low_b[13]}}, low_b};
    wire signed [18:0] ah = {{4{high_a[14]}}, high_a};
    wire signed [18:0] bh = {{4{high_b[14]}}, high_b};

    reg signed [18:0] row0_part;
    reg signed [18:0] row1_part;
    reg signed [18:0] row1_rest;
    reg signed [18:0] row2_part;
    reg signed [18:0] row2_rest;
    reg signed [18:0] row2_last;
    reg signed [18:0] row3_part;
    reg signed [18:0] row3_rest;
    reg signed [18:0] row3_top;
    reg signed [18:0] row4_part;
    reg signed [18:0] row4_rest;
    reg signed [18:0] row5_part;

    // The third terms of rows 2 and 3 are added in stage 6, which has no
    // select in front of its adder.
    always @(posedge clk) begin
        row0_part <= tag5_top ? 19'sd0 : tag5_second ? -(bh <<< 1) : -bh;
        row1_part <= tag5_top ? 19'sd0 : (al <<< 2) - ah;
        row1_rest <= tag5_top ? 19'sd0 : -(bh <<< 1);
        row2_part <= (al <<< 3) - (tag5_top ? (ah <<< 2) : (ah <<< 1));
        row2_rest <= (tag5_top ? (bl <<< 3) : (bl <<< 2)) + (bh <<< 2);
        row2_last <= tag5_last ? bh : (bh <<< 1);
        row3_part <= (tag5_last ? (al <<< 3) : (al <<< 2)) + (ah <<< 2);
        row3_top  <= tag5_top ? ah : (ah <<< 1);
        row3_rest <= (bl <<< 3) - (tag5_last ? (bh <<< 2) : (bh <<< 1));
        row4_part <= tag5_last ? 19'sd0 : (bl <<< 2) - (ah <<< 1);
        row4_rest <= tag5_last ? 19'sd0 : -bh;
        row5_part <= tag5_last ? 19'sd0 : tag5_last_but_one ? -(ah <<< 1) : -ah;
    end

    reg signed [18:0] contribution [0:5];

    always @(posedge clk) begin
        contribution[0] <= row0_part;
        contribution[1] <= row1_part + row1_rest;
        contribution[2] <= row2_part + row2_rest + row2_last;
        contribution[3] <= row3_part + row3_rest + row3_top;
        contribution[4] <= row4_part + row4_rest;
        contribution[5] <= row5_part;
    end

    // ========================================================================
    // Stage 7: partial pixel rows
    // ========================================================================

    // Four rings of 96 sums turn once per fine row, so the head is always
    // the column in stage 7. Rings 0 and 1 hold rows 2k-2 and 2k-1, which
    // leave, and rings 2 and 3 rows 2k and 2k+1, which move down. The top
    // row of a strip starts from zero, because the rings may still hold
    // the end of the previous strip. Rings 2 and 3 take one contribution
    // each (row 2k below 2^17, row 2k+1 below 2^16 in magnitude), so they
    // keep 18 and 17 bits a column.
    localparam RING_BITS = 96 * 19;
    localparam EVEN_BITS = 96 * 18;
    localparam ODD_BITS  = 96 * 17;

    reg [RING_BITS-1:0] ring [0:1];
    reg [EVEN_BITS-1:0] ring_even;
    reg [ODD_BITS-1:0]  ring_odd;

    wire               tag7_valid = tag_stage[6][12];
    wire               tag7_top   = tag_stage[6][4];
    wire signed [18:0] head0 = ring[0][18:0];
    wire signed [18:0] head1 = ring[1][18:0];
    // Copies of the top-row flag for the two rings that move down
    reg top_even;
    reg top_odd;

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            top_even <= 1'b0;
        end else begin
            top_even <= tag_stage[5][4];
        end
    end

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            top_odd <= 1'b0;
        end else begin
            top_odd <= tag_stage[5][4];
        end
    end

    wire signed [18:0] head2 = top_even ? 19'sd0 : {ring_even[17], ring_even[17:0]};
    wire signed [18:0] head3 = top_odd ? 19'sd0 : {{2{ring_odd[16]}}, ring_odd[16:0]};

    reg signed [18:0] finished0;
    reg signed [18:0] finished1;

    always @(posedge clk) begin
        if (tag7_valid) begin
            ring[0]   <= {head2 + contribution[2], ring[0][RING_BITS-1:19]};
            ring[1]   <= {head3 + contribution[3], ring[1][RING_BITS-1:19]};
            ring_even <= {contribution[4][17:0], ring_even[EVEN_BITS-1:18]};
            ring_odd  <= {contribution[5][16:0], ring_odd[ODD_BITS-1:17]};
            finished0 <= head0 + contribution[0];
            finished1 <= head1 + contribution[1];
        end
    end

    // ========================================================================
    // Stage 8: detail part
    // ========================================================================

    // (A + 16) >> 5 of a 19-bit sum always fits 14 bits, so its saturation
    // is contained in the limit to -2048 .. 3071 of the stored field.
    function [12:0] detail_field;
        input signed [18:0] sum;
        reg   signed [18:0] rounded;
        reg   signed [18:0] scaled;
        begin
            rounded = sum + 19'sd16;
            scaled  = rounded >>> 5;
            if (scaled < FIELD_LOW) begin
                detail_field = 13'h1800;
            end else if (scaled > FIELD_HIGH) begin
                detail_field = 13'h0BFF;
            end else begin
                detail_field = scaled[12:0];
            end
        end
    endfunction

    reg [12:0] field0;
    reg [12:0] field1;

    always @(posedge clk) begin
        field0 <= detail_field(finished0);
        field1 <= detail_field(finished1);
    end

    // ========================================================================
    // Stage 9: packing into detail-ring words
    // ========================================================================

    // Column x takes bits 13x to 13x+12 of the row. A word leaves with the
    // column that ends in it, or with column 95.
    wire       tag8_valid  = tag_stage[7][12];
    wire [6:0] tag8_column = tag_stage[7][11:5];
    wire       tag9_valid  = tag_stage[8][12];
    wire [6:0] tag9_column = tag_stage[8][11:5];
    wire       tag9_emit   = tag_stage[8][0];

    reg  [5:0]   pack_position;
    reg  [4:0]   pack_word;
    reg  [127:0] pack_words;

    wire [63:0] pack_low  = pack_words[63:0];
    wire [63:0] pack_high = pack_words[127:64];

    // Up to three words per row and step wait for the push, row 2k-2 in
    // entries 0 to 2 and row 2k-1 in entries 3 to 5
    reg [63:0] hold_data [0:5];
    reg [4:0]  hold_word [0:5];
    reg [5:0]  hold_valid;
    reg [1:0]  hold_fill;

    wire [2:0] hold_low  = {1'b0, hold_fill};
    wire [2:0] hold_high = {1'b0, hold_fill} + 3'd3;

    reg [3:0] push_timer;
    reg [2:0] push_entry;
    reg       push_active;
    reg [4:0] push_ring_next;

    wire step_last_word = read_slot && (read_word == 4'd8);
    wire push_start     = push_timer == 4'd1;
    wire push_second    = push_entry >= 3'd3;
    wire push_last      = push_active && (push_entry == 3'd5);

    // The stage 9 decodes are registered in stage 8 from the tag entering
    // stage 9 and the pack state after this cycle. The shift, the clear and
    // the load of the packed words have one copy for every 32 bits that
    // they steer, and every hold entry has its own load per 32 bits, so
    // that the words are steered from flip-flops placed beside them.
    reg [5:0] pack_bit;
    reg       pack_full;
    reg [4:0] pack_index;
    reg       pack_put;

    wire [6:0] pack_end       = {1'b0, pack_bit} + 7'd13;
    wire [5:0] position_after = tag9_valid ? pack_end[5:0] : pack_position;
    wire [4:0] word_after     = !tag9_valid ? pack_word : (pack_full ? pack_index + 5'd1 : pack_index);
    wire [1:0] fill_after     = push_last ? 2'd0 : (pack_put ? hold_fill + 2'd1 : hold_fill);

    wire       first_ahead = tag8_column == 7'd0;
    wire [5:0] bit_ahead   = first_ahead ? 6'd0 : position_after;
    wire [6:0] end_ahead   = {1'b0, bit_ahead} + 7'd13;
    wire       full_ahead  = end_ahead[6] || (tag8_column == 7'd95);
    wire       put_ahead   = tag8_valid && full_ahead;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pack_bit   <= 6'd0;
            pack_full  <= 1'b0;
            pack_index <= 5'd0;
            pack_put   <= 1'b0;
        end else begin
            pack_bit   <= bit_ahead;
            pack_full  <= full_ahead;
            pack_index <= first_ahead ? 5'd0 : word_after;
            pack_put   <= put_ahead;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pack_position <= 6'd0;
            pack_word     <= 5'd0;
        end else if (tag9_valid) begin
            pack_position <= pack_end[5:0];
            pack_word     <= word_after;
        end
    end

    // Packing per 32 bits, low word in groups 0 and 1
    wire [127:0] group_packed;
    wire [127:0] group_spill;
    wire [3:0]   group_step;
    wire [3:0]   group_full;
    wire [11:0]  hold_load;

    genvar c;

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_pack_copy
            reg [5:0] shift;
            reg       clear;
            reg       full;
            reg       step;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    shift <= 6'd0;
                    clear <= 1'b1;
                    full  <= 1'b0;
                    step  <= 1'b0;
                end else begin
                    shift <= bit_ahead;
                    clear <= first_ahead;
                    full  <= full_ahead;
                    step  <= tag8_valid;
                end
            end

            wire [12:0] field   = (c < 2) ? field0 : field1;
            wire [76:0] shifted = {64'd0, field} << shift;
            wire [31:0] base    = clear ? 32'd0 : pack_words[32*c +: 32];

            assign group_packed[32*c +: 32] = base | shifted[32*(c%2) +: 32];
            assign group_spill[32*c +: 32]  = (c % 2 == 0) ? {19'd0, shifted[76:64]} : 32'd0;
            assign group_step[c]            = step;
            assign group_full[c]            = full;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (shift == pack_bit);
                    assert (clear == (tag9_column == 7'd0));
                    assert (full == pack_full);
                    assert (step == tag9_valid);
                end
            end
        end

        for (c = 0; c < 12; c = c + 1) begin : g_hold_copy
            localparam [2:0] ENTRY = c / 2;
            localparam [1:0] FILL  = (c < 6) ? c / 2 : c / 2 - 3;

            reg load;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    load <= 1'b0;
                end else begin
                    load <= put_ahead && (fill_after == FILL);
                end
            end

            assign hold_load[c] = load;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (load == (tag9_valid && pack_full && ((hold_low == ENTRY) || (hold_high == ENTRY))));
                end
            end
        end
    endgenerate

    integer g;
    integer h;
    integer v;

    always @(posedge clk) begin
        for (g = 0; g < 4; g = g + 1) begin
            if (group_step[g]) begin
                pack_words[32*g +: 32] <= group_full[g] ? group_spill[32*g +: 32] : group_packed[32*g +: 32];
            end
        end
        for (h = 0; h < 12; h = h + 1) begin
            if (hold_load[h]) begin
                hold_data[h/2][32*(h%2) +: 32] <= group_packed[64*(h/6) + 32*(h%2) +: 32];
            end
        end
        for (h = 0; h < 6; h = h + 1) begin
            if (hold_load[2*h]) begin
                hold_word[h] <= pack_index;
            end
        end
    end

    // ========================================================================
    // Pushes
    // ========================================================================

    // The words of a step are pushed from the cycle at which the schedule
    // makes them ready, row 2k-2 first, so the queue writes them in the
    // slots it reserves for them.
    always @(*) begin
        push_ring_next = push_ring_row + 5'd1;
        if (push_second && (push_ring_row == 5'd20)) begin
            push_ring_next = 5'd0;
        end else if (!push_second) begin
            push_ring_next = push_ring_row;
        end
    end

    wire [8:0] push_row_base = {1'b0, push_ring_next, 3'b000} + {3'd0, push_ring_next, 1'b0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            push_timer          <= 4'd0;
            push_entry          <= 3'd0;
            push_active         <= 1'b0;
            hold_valid          <= 6'd0;
            hold_fill           <= 2'd0;
            detail_push         <= 1'b0;
            detail_push_letter  <= 1'b0;
            detail_push_address <= 9'd0;
            detail_push_data    <= 64'd0;
        end else begin
            if (step_last_word) begin
                push_timer <= PUSH_DELAY;
            end else if (push_timer != 4'd0) begin
                push_timer <= push_timer - 4'd1;
            end

            if (push_last) begin
                hold_fill <= 2'd0;
            end else if (pack_put) begin
                hold_fill <= hold_fill + 2'd1;
            end

            detail_push <= 1'b0;
            if (push_start) begin
                push_active <= 1'b1;
                push_entry  <= 3'd0;
            end else if (push_active) begin
                push_entry <= push_entry + 3'd1;
                if (push_last) begin
                    push_active <= 1'b0;
                end
                if (hold_valid[push_entry]) begin
                    detail_push         <= 1'b1;
                    detail_push_letter  <= hold_word[push_entry][0];
                    detail_push_address <= RING_BASE + push_row_base + {5'd0, hold_word[push_entry][4:1]};
                    detail_push_data    <= hold_data[push_entry];
                end
            end

            if (push_last) begin
                hold_valid <= 6'd0;
            end else if (tag9_emit) begin
                for (v = 0; v < 6; v = v + 1) begin
                    if (hold_load[2*v]) begin
                        hold_valid[v] <= 1'b1;
                    end
                end
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Frame decodes and strip lookup as first written, against which the
    // registered decodes and the lookup are checked. The first cycle after
    // reset is left out, since a frame bus that was not reset with the unit
    // may start in any cycle of the frame.
    reg checks_armed;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            checks_armed <= 1'b0;
        end else begin
            checks_armed <= 1'b1;
        end
    end

    wire       frame_start     = (frame_turn == 2'd0) && (frame_iota == 3'd0);
    wire       frame_match     = (frame_turn == 2'd0) && (frame_iota == 3'd1);
    wire       frame_close     = (frame_turn == 2'd3) && (frame_iota == 3'd5);
    wire       frame_turn_read = frame_turn != 2'd0;
    wire       frame_iota_read = (frame_iota != 3'd0) && (frame_iota < 3'd4);
    wire [1:0] turn_less       = frame_turn - 2'd1;
    wire [1:0] iota_less       = frame_iota[1:0] - 2'd1;
    wire [3:0] frame_word      = {turn_less, 1'b0} + {2'd0, turn_less} + {2'd0, iota_less};

    wire [19:0] frame_reference = global_period - {14'd0, group_offset} - 20'd48;

    wire [7:0] first_row;
    wire [7:0] first_emit;
    wire [7:0] first_top;
    wire [7:0] first_second;
    wire [7:0] first_last_but_one;
    wire [7:0] first_last;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_first_entry
            wire [15:0] relative  = step_row - {1'b0, strip_table_start_frame[16*e+1 +: 15]};
            wire [15:0] half_rows = {1'b0, strip_table_rows[16*e+1 +: 15]};
            wire        known     = strip_table_rows_known[e];
            wire [16:0] rows_left = {1'b0, half_rows} - {1'b0, relative};

            assign first_row[e]          = strip_table_valid[e] && !relative[15]
                                           && (!known || (!rows_left[16] && (rows_left != 17'd0)));
            assign first_emit[e]         = strip_table_valid[e] && !relative[15] && (relative != 16'd0)
                                           && (!known || !rows_left[16]);
            assign first_top[e]          = relative == 16'd0;
            assign first_second[e]       = relative == 16'd1;
            assign first_last_but_one[e] = known && (rows_left[15:0] == 16'd2);
            assign first_last[e]         = known && (rows_left[15:0] == 16'd1);
        end
    endgenerate

    // Lookup of cycle 1 in the form first written, held for cycle 2
    reg [7:0] entry_row_seen;
    reg [7:0] entry_emit_seen;
    reg [7:0] entry_top_seen;
    reg [7:0] entry_second_seen;
    reg [7:0] entry_last_but_one_seen;
    reg [7:0] entry_last_seen;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_row_seen          <= 8'd0;
            entry_emit_seen         <= 8'd0;
            entry_top_seen          <= 8'd0;
            entry_second_seen       <= 8'd0;
            entry_last_but_one_seen <= 8'd0;
            entry_last_seen         <= 8'd0;
        end else if (period_match) begin
            entry_row_seen          <= entry_row;
            entry_emit_seen         <= entry_emit;
            entry_top_seen          <= entry_top;
            entry_second_seen       <= entry_second;
            entry_last_but_one_seen <= entry_last_but_one;
            entry_last_seen         <= entry_last;
        end
    end

    // Rounded band sums of stage 3 as first written
    reg signed [15:0] low_round [0:3];
    reg signed [16:0] high_round [0:3];
    integer           r;

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            low_round[r]  <= low_band[r] + 16'sd4;
            high_round[r] <= high_part[r] + high_rest[r] + 17'sd4;
        end
    end

    always @(posedge clk) begin
        if (reset_n && checks_armed) begin
            assert ({high_upper[0] + high_upper_carry[0] + {7'd0, high_carry[0]}, high_lower[0]}
                    === ({high_round[0][16], high_round[0][16:3]} + {high_round[1][16], high_round[1][16:3]}));
            assert ({high_upper[1] + high_upper_carry[1] + {7'd0, high_carry[1]}, high_lower[1]}
                    === ({high_round[2][16], high_round[2][16:3]} + {high_round[3][16], high_round[3][16:3]}));
            assert ({low_upper[0] + {7'd0, low_carry[0]}, low_lower[0]}
                    === ({low_round[0][15], low_round[0][15:3]} + {low_round[1][15], low_round[1][15:3]}));
            assert ({low_upper[1] + {7'd0, low_carry[1]}, low_lower[1]}
                    === ({low_round[2][15], low_round[2][15:3]} + {low_round[3][15], low_round[3][15:3]}));
            assert (period_start == frame_start);
            assert (period_match == frame_match);
            assert (period_check == ((frame_turn == 2'd0) && (frame_iota == 3'd2)));
            assert (period_found == ((frame_turn == 2'd0) && (frame_iota == 3'd3)));
            assert (period_end == frame_close);
            assert (frame_end == ((frame_period == 3'd7) && frame_close));
            assert (read_cycle == (frame_turn_read && frame_iota_read));
            assert (read_word == frame_word);
        end
        if (reset_n) begin
            assert (shift_left == (position_done && (pair_from_word == 6'd0)));
            assert (shift_right == (pair_last && !position_done));
            assert (!period_start || ((period_row - 16'd3) == frame_reference[19:4]));
            assert (!period_match || ((step_row_before == step_row - 16'd1) && (step_row_after == step_row + 16'd1)
                                      && (step_row_later == step_row + 16'd2)));
            assert (!period_check || (left_row == entry_row_seen));
            assert (!period_check || (left_emit == entry_emit_seen));
            assert (!period_check || (left_top == (entry_row_seen & entry_top_seen)));
            assert (!period_check || (left_second == (entry_row_seen & entry_second_seen)));
            assert (!period_check || (left_last_but_one == (entry_row_seen & entry_last_but_one_seen)));
            assert (!period_check || (left_last == (entry_row_seen & entry_last_seen)));
            assert (!period_match || (entry_row == first_row));
            assert (!period_match || (entry_emit == first_emit));
            assert (!period_match || (entry_top == first_top));
            assert (!period_match || (entry_second == first_second));
            assert (!period_match || (entry_last_but_one == first_last_but_one));
            assert (!period_match || (entry_last == first_last));
            assert (pack_bit == ((tag9_column == 7'd0) ? 6'd0 : pack_position));
            assert (pack_index == ((tag9_column == 7'd0) ? 5'd0 : pack_word));
            assert (pack_full == (pack_end[6] || (tag9_column == 7'd95)));
            assert (pack_put == (tag9_valid && pack_full));
            assert (!(tag9_valid && pack_full && push_active));
            assert (!(tag9_valid && pack_full && (hold_fill == 2'd3)));
            assert (top_even == tag7_top);
            assert (top_odd == tag7_top);
            assert (!tag7_valid || (contribution[4][18] == contribution[4][17]));
            assert (!tag7_valid || (contribution[5][18:16] == {3{contribution[5][16]}}));
        end
    end

endmodule
