// ============================================================================
// edf_select.v : plane selection and consistency filter of the maps
// ============================================================================

module edf_select (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        fine_activity_valid,
    input  wire [1:0]  fine_activity_plane,
    input  wire [15:0] fine_activity_row,
    input  wire [5:0]  fine_activity_column,
    input  wire [15:0] fine_activity_value,

    input  wire        filter_start,
    input  wire [15:0] filter_row,
    input  wire [15:0] filter_last_row,
    output reg         filter_done,

    input  wire [15:0] fine_query_row,
    input  wire [5:0]  fine_query_column,
    output reg  [1:0]  fine_query_plane,

    input  wire        coarse_activity_valid,
    input  wire [1:0]  coarse_activity_plane,
    input  wire [4:0]  coarse_activity_column,
    input  wire [15:0] coarse_activity_value,

    input  wire        coarse_start,
    input  wire [15:0] coarse_row,
    output reg         coarse_done,
    output reg  [47:0] coarse_map
);

    localparam [5:0] LAST_FINE_COLUMN   = 6'd47;
    localparam [5:0] LAST_COARSE_COLUMN = 6'd23;

    // ========================================================================
    // Running best
    // ========================================================================

    // Fine and coarse activities share one best bank. A coarse row is
    // selected only between the last plane of one fine row and the first
    // plane of the next, and the fine planes already sit in the raw ring.

    reg         candidate_valid;
    reg         candidate_coarse;
    reg  [1:0]  candidate_plane;
    reg  [2:0]  candidate_slot;
    reg  [5:0]  candidate_column;
    reg  [15:0] candidate_value;
    reg  [15:0] best_value;

    reg  [767:0] best_bank;
    reg  [767:0] raw_ring;
    reg  [47:0]  coarse_raw;

    // Input stage
    wire        activity_valid  = fine_activity_valid | coarse_activity_valid;
    wire [5:0]  activity_column = fine_activity_valid ? fine_activity_column : {1'b0, coarse_activity_column};
    wire [1:0]  activity_plane  = fine_activity_valid ? fine_activity_plane : coarse_activity_plane;
    wire [15:0] activity_value  = fine_activity_valid ? fine_activity_value : coarse_activity_value;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            candidate_valid <= 1'b0;
        end else begin
            candidate_valid <= activity_valid;
        end
    end

    always @(posedge clk) begin
        if (activity_valid) begin
            candidate_coarse <= ~fine_activity_valid;
            candidate_plane  <= activity_plane;
            candidate_slot   <= fine_activity_row[2:0];
            candidate_column <= activity_column;
            candidate_value  <= activity_value;
            best_value       <= best_bank[16*activity_column +: 16];
        end
    end

    // Compare
    // The decision is registered before it fans out to the bank and ring
    // enables, which keeps the compare on a short path of its own.
    wire compare_wins;

    edf_magnitude_compare u_compare (
        .candidate (candidate_value),
        .best      (best_value),
        .wins      (compare_wins)
    );

    reg         decision_wins;
    reg         decision_coarse;
    reg  [1:0]  decision_plane;
    reg  [2:0]  decision_slot;
    reg  [5:0]  decision_column;
    reg  [15:0] decision_value;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            decision_wins <= 1'b0;
        end else begin
            decision_wins <= candidate_valid & ((candidate_plane == 2'd0) | compare_wins);
        end
    end

    always @(posedge clk) begin
        if (candidate_valid) begin
            decision_coarse <= candidate_coarse;
            decision_plane  <= candidate_plane;
            decision_slot   <= candidate_slot;
            decision_column <= candidate_column;
            decision_value  <= candidate_value;
        end
    end

    // Update
    wire fine_wins   = decision_wins & ~decision_coarse;
    wire coarse_wins = decision_wins & decision_coarse;

    genvar s;
    genvar c;

    generate
        for (c = 0; c < 48; c = c + 1) begin : g_best
            localparam [5:0] COLUMN = c;

            always @(posedge clk) begin
                if (decision_wins & (decision_column == COLUMN)) begin
                    best_bank[16*c +: 16] <= decision_value;
                end
            end
        end
    endgenerate

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_raw_slot
            for (c = 0; c < 48; c = c + 1) begin : g_raw_column
                localparam [2:0] SLOT   = s;
                localparam [5:0] COLUMN = c;

                always @(posedge clk) begin
                    if (fine_wins & (decision_slot == SLOT) & (decision_column == COLUMN)) begin
                        raw_ring[96*s+2*c +: 2] <= decision_plane;
                    end
                end
            end
        end
    endgenerate

    generate
        for (c = 0; c < 24; c = c + 1) begin : g_coarse_raw
            localparam [5:0] COLUMN = c;

            always @(posedge clk) begin
                if (coarse_wins & (decision_column == COLUMN)) begin
                    coarse_raw[2*c +: 2] <= decision_plane;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Sequencing of the filter and the coarse decision
    // ========================================================================

    reg        filter_loading;
    reg        filter_running;
    reg        coarse_loading;
    reg        coarse_running;
    reg  [5:0] step;

    wire filter_load_end   = filter_loading & (step == 6'd2);
    wire filter_run_end    = filter_running & (step == LAST_FINE_COLUMN);
    wire coarse_load_end   = coarse_loading & (step == 6'd1);
    wire coarse_run_end    = coarse_running & (step == LAST_COARSE_COLUMN);
    wire sequence_busy     = filter_loading | filter_running | coarse_loading | coarse_running;
    wire sequence_restart  = filter_start | filter_load_end | filter_run_end | coarse_start | coarse_load_end | coarse_run_end;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            filter_loading <= 1'b0;
            filter_running <= 1'b0;
            coarse_loading <= 1'b0;
            coarse_running <= 1'b0;
            step           <= 6'd0;
        end else begin
            filter_loading <= filter_start | (filter_loading & ~filter_load_end);
            filter_running <= filter_load_end | (filter_running & ~filter_run_end);
            coarse_loading <= coarse_start | (coarse_loading & ~coarse_load_end);
            coarse_running <= coarse_load_end | (coarse_running & ~coarse_run_end);
            if (sequence_restart) begin
                step <= 6'd0;
            end else if (sequence_busy) begin
                step <= step + 6'd1;
            end
        end
    end

    // Row slots
    // The three raw rows of the filter are loaded above, centre, below, so
    // their slots leave a shift register in that order.
    wire       at_top    = filter_row == 16'd0;
    wire       at_bottom = filter_row >= filter_last_row;
    wire [2:0] centre    = filter_row[2:0];
    wire [2:0] above     = at_top ? centre : centre - 3'd1;
    wire [2:0] below     = at_bottom ? centre : centre + 3'd1;

    reg  [8:0] load_slots;
    reg  [2:0] filter_slot;
    reg  [1:0] coarse_pair;

    always @(posedge clk) begin
        if (filter_start) begin
            load_slots  <= {below, centre, above};
            filter_slot <= centre;
        end else if (filter_loading) begin
            load_slots  <= {3'd0, load_slots[8:3]};
        end
    end

    always @(posedge clk) begin
        if (coarse_start) begin
            coarse_pair <= coarse_row[1:0];
        end
    end

    // ========================================================================
    // Row selection
    // ========================================================================

    reg  [767:0] filtered_ring;
    reg  [95:0]  raw_selected;
    reg  [95:0]  filtered_selected;

    // The coarse decision loads its rows through the lookup multiplexer,
    // which is free because no lookup falls in a decision.
    wire [2:0] raw_slot      = load_slots[2:0];
    wire [2:0] filtered_slot = coarse_loading ? {coarse_pair, step[0]} : fine_query_row[2:0];

    always @(*) begin
        case (raw_slot)
            3'd0:    raw_selected = raw_ring[95:0];
            3'd1:    raw_selected = raw_ring[191:96];
            3'd2:    raw_selected = raw_ring[287:192];
            3'd3:    raw_selected = raw_ring[383:288];
            3'd4:    raw_selected = raw_ring[479:384];
            3'd5:    raw_selected = raw_ring[575:480];
            3'd6:    raw_selected = raw_ring[671:576];
            default: raw_selected = raw_ring[767:672];
        endcase
    end

    always @(*) begin
        case (filtered_slot)
            3'd0:    filtered_selected = filtered_ring[95:0];
            3'd1:    filtered_selected = filtered_ring[191:96];
            3'd2:    filtered_selected = filtered_ring[287:192];
            3'd3:    filtered_selected = filtered_ring[383:288];
            3'd4:    filtered_selected = filtered_ring[479:384];
            3'd5:    filtered_selected = filtered_ring[575:480];
            3'd6:    filtered_selected = filtered_ring[671:576];
            default: filtered_selected = filtered_ring[767:672];
        endcase
    end

    // Filtered map lookup
    always @(posedge clk) begin
        fine_query_plane <= filtered_selected[2*fine_query_column +: 2];
    end

    // ========================================================================
    // Window
    // ========================================================================

    // The filter holds raw rows above, centre and below in the upper, middle
    // and lower window rows. The coarse decision holds filtered rows 2m and
    // 2m+1 in the upper and middle rows and the raw coarse row in the lower.

    reg [95:0] window_upper;
    reg [95:0] window_middle;
    reg [95:0] window_lower;

    wire load_upper  = (filter_loading | coarse_loading) & (step == 6'd0);
    wire load_middle = (filter_loading | coarse_loading) & (step == 6'd1);
    wire load_lower  = filter_loading & (step == 6'd2);
    wire load_raw    = coarse_loading & (step == 6'd0);

    wire [95:0] loaded_row = filter_loading ? raw_selected : filtered_selected;

    always @(posedge clk) begin
        if (load_upper) begin
            window_upper <= loaded_row;
        end else if (filter_running) begin
            window_upper <= {2'd0, window_upper[95:2]};
        end else if (coarse_running) begin
            window_upper <= {4'd0, window_upper[95:4]};
        end
    end

    always @(posedge clk) begin
        if (load_middle) begin
            window_middle <= loaded_row;
        end else if (filter_running) begin
            window_middle <= {2'd0, window_middle[95:2]};
        end else if (coarse_running) begin
            window_middle <= {4'd0, window_middle[95:4]};
        end
    end

    always @(posedge clk) begin
        if (load_lower) begin
            window_lower <= loaded_row;
        end else if (load_raw) begin
            window_lower <= {48'd0, coarse_raw};
        end else if (filter_running | coarse_running) begin
            window_lower <= {2'd0, window_lower[95:2]};
        end
    end

    // ========================================================================
    // Majority filter
    // ========================================================================

    reg [1:0] previous_upper;
    reg [1:0] previous_middle;
    reg [1:0] previous_lower;

    always @(posedge clk) begin
        if (filter_running) begin
            previous_upper  <= window_upper[1:0];
            previous_middle <= window_middle[1:0];
            previous_lower  <= window_lower[1:0];
        end
    end

    // Neighbours, columns replicated at 0 and 47
    wire first_column = step == 6'd0;
    wire last_column  = step == LAST_FINE_COLUMN;

    wire [1:0] upper_left   = first_column ? window_upper[1:0] : previous_upper;
    wire [1:0] middle_left  = first_column ? window_middle[1:0] : previous_middle;
    wire [1:0] lower_left   = first_column ? window_lower[1:0] : previous_lower;
    wire [1:0] upper_right  = last_column ? window_upper[1:0] : window_upper[3:2];
    wire [1:0] middle_right = last_column ? window_middle[1:0] : window_middle[3:2];
    wire [1:0] lower_right  = last_column ? window_lower[1:0] : window_lower[3:2];

    // Votes
    wire [3:0] majority;

    genvar p;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_majority
            localparam [1:0] PLANE = p;

            wire [3:0] votes = {3'd0, upper_left == PLANE}
                             + {3'd0, window_upper[1:0] == PLANE}
                             + {3'd0, upper_right == PLANE}
                             + {3'd0, middle_left == PLANE}
                             + {3'd0, window_middle[1:0] == PLANE}
                             + {3'd0, middle_right == PLANE}
                             + {3'd0, lower_left == PLANE}
                             + {3'd0, window_lower[1:0] == PLANE}
                             + {3'd0, lower_right == PLANE};

            assign majority[p] = votes >= 4'd5;
        end
    endgenerate

    // Two planes never both reach five of nine votes.
    wire [1:0] filter_choice = (majority == 4'd0) ? window_middle[1:0] : {majority[2] | majority[3], majority[1] | majority[3]};

    // Result and ring write
    reg       result_valid;
    reg       result_last;
    reg [1:0] result_plane;
    reg [5:0] result_column;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_last  <= 1'b0;
            filter_done  <= 1'b0;
        end else begin
            result_valid <= filter_running;
            result_last  <= filter_run_end;
            filter_done  <= result_valid & result_last;
        end
    end

    always @(posedge clk) begin
        if (filter_running) begin
            result_plane  <= filter_choice;
            result_column <= step;
        end
    end

    generate
        for (s = 0; s < 8; s = s + 1) begin : g_filtered_slot
            for (c = 0; c < 48; c = c + 1) begin : g_filtered_column
                localparam [2:0] SLOT   = s;
                localparam [5:0] COLUMN = c;

                always @(posedge clk) begin
                    if (result_valid & (filter_slot == SLOT) & (result_column == COLUMN)) begin
                        filtered_ring[96*s+2*c +: 2] <= result_plane;
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Coarse agreement
    // ========================================================================

    wire [1:0] child0 = window_upper[1:0];
    wire [1:0] child1 = window_upper[3:2];
    wire [1:0] child2 = window_middle[1:0];
    wire [1:0] child3 = window_middle[3:2];
    wire [1:0] own    = window_lower[1:0];

    wire [11:0] children;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_children
            localparam [1:0] PLANE = p;

            assign children[3*p +: 3] = {2'd0, child0 == PLANE}
                                      + {2'd0, child1 == PLANE}
                                      + {2'd0, child2 == PLANE}
                                      + {2'd0, child3 == PLANE};
        end
    endgenerate

    wire [2:0] children0 = children[2:0];
    wire [2:0] children1 = children[5:3];
    wire [2:0] children2 = children[8:6];
    wire [2:0] children3 = children[11:9];

    // Most chosen plane, the lower index on a tie
    wire       low_pick    = children1 > children0;
    wire [2:0] low_count   = low_pick ? children1 : children0;
    wire       high_pick   = children3 > children2;
    wire [2:0] high_count  = high_pick ? children3 : children2;
    wire       high_wins   = high_count > low_count;
    wire [1:0] most_chosen = high_wins ? {1'b1, high_pick} : {1'b0, low_pick};

    wire [2:0] own_count = children[3*own +: 3];
    wire [1:0] agreed    = (own_count >= 3'd2) ? own : most_chosen;

    always @(posedge clk) begin
        if (coarse_running) begin
            coarse_map <= {agreed, coarse_map[47:2]};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coarse_done <= 1'b0;
        end else begin
            coarse_done <= coarse_run_end;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    // A column may return only three cycles after its last activity,
    // because the bank is read before the previous write has landed.
    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(fine_activity_valid && coarse_activity_valid));
            assert (!(activity_valid && candidate_valid && (activity_column == candidate_column)));
            assert (!(activity_valid && decision_wins && (activity_column == decision_column)));
            assert (!(filter_start && (sequence_busy || coarse_start)));
            assert (!(coarse_start && sequence_busy));
        end
    end

endmodule
