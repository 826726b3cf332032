// ============================================================================
// edf_level2.v : level 2 Q-shift analysis of one coarse row
// ============================================================================

module edf_level2 (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [1:0]  plane,
    input  wire [15:0] coarse_row,
    input  wire [15:0] strip_rows,
    output reg         done,

    output reg         mem_request,
    output reg         mem_write,
    output reg  [3:0]  mem_macro,
    output reg  [8:0]  mem_address,
    output reg  [63:0] mem_write_data,
    input  wire        mem_read_valid,
    input  wire [63:0] mem_read_data,

    output reg         activity_valid,
    output reg  [1:0]  activity_plane,
    output reg  [4:0]  activity_column,
    output reg  [15:0] activity_value
);

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_SLOTS  = 3'd1;
    localparam [2:0] STATE_RUN    = 3'd2;
    localparam [2:0] STATE_STORE  = 3'd3;
    localparam [2:0] STATE_FINISH = 3'd4;

    localparam [8:0] DETAIL_BASE  = 9'd432;
    localparam [8:0] LOWPASS_BASE = 9'd486;
    localparam [3:0] LAST_WORD    = 4'd9;
    localparam [2:0] FINISH_WAIT  = 3'd7;

    // ========================================================================
    // Task state
    // ========================================================================

    reg [2:0]  state;
    reg [1:0]  task_plane;
    reg [15:0] task_row;
    reg [15:0] task_rows;

    reg [3:0]  slot_count;
    reg [4:0]  phase;
    reg        group_active;
    reg [3:0]  group_word;
    reg [1:0]  group_tree;
    reg [5:0]  group_column;
    reg [2:0]  finish_count;

    // ========================================================================
    // Lowpass row slots
    // ========================================================================

    // Row t of the filter window is mirror(2m + t - 4) at L = H/2. Only the
    // eight rows with a non-zero tap are read, t = 0, 2..7 and 9.
    reg [3:0] slot_tap;

    always @(*) begin
        case (slot_count[2:0])
            3'd0:    slot_tap = 4'd0;
            3'd1:    slot_tap = 4'd2;
            3'd2:    slot_tap = 4'd3;
            3'd3:    slot_tap = 4'd4;
            3'd4:    slot_tap = 4'd5;
            3'd5:    slot_tap = 4'd6;
            3'd6:    slot_tap = 4'd7;
            default: slot_tap = 4'd9;
        endcase
    end

    // Reflection about 0 and about L-1, whose far bound 2L-2 is H-2
    wire [17:0] half_rows   = {3'd0, task_rows[15:1]};
    wire [17:0] mirror_far  = {2'd0, task_rows} - 18'd2;
    wire [17:0] window_row  = {1'b0, task_row, 1'b0} + {14'd0, slot_tap} - 18'd4;

    reg [17:0] reflect_first;
    reg [17:0] reflect_second;

    always @(*) begin
        if (window_row[17]) begin
            reflect_first = 18'd0 - window_row;
        end else if (window_row >= half_rows) begin
            reflect_first = mirror_far - window_row;
        end else begin
            reflect_first = window_row;
        end
    end

    reg [17:0] slot_stage1_row;

    always @(*) begin
        if (slot_stage1_row[17]) begin
            reflect_second = 18'd0 - slot_stage1_row;
        end else if (slot_stage1_row >= half_rows) begin
            reflect_second = mirror_far - slot_stage1_row;
        end else begin
            reflect_second = slot_stage1_row;
        end
    end

    // Row mod 10 is 2 * ((row >> 1) mod 5) + row[0], and 16 = 1 mod 5
    reg [14:0] slot_stage2_row;
    reg [5:0]  slot_stage3_sum;
    reg        slot_stage3_odd;
    reg        slot_stage1_valid;
    reg        slot_stage2_valid;
    reg        slot_stage3_valid;
    reg [2:0]  slot_stage1_index;
    reg [2:0]  slot_stage2_index;
    reg [2:0]  slot_stage3_index;

    wire [13:0] slot_half      = slot_stage2_row[14:1];
    wire [5:0]  slot_digit_sum = {2'd0, slot_half[3:0]} + {2'd0, slot_half[7:4]}
                               + {2'd0, slot_half[11:8]} + {4'd0, slot_half[13:12]};
    wire [4:0]  slot_fold      = {3'd0, slot_stage3_sum[5:4]} + {1'b0, slot_stage3_sum[3:0]};

    reg [8:0] slot_base;

    always @(*) begin
        case (slot_fold)
            5'd0, 5'd5, 5'd10, 5'd15: slot_base = 9'd112;
            5'd1, 5'd6, 5'd11, 5'd16: slot_base = 9'd192;
            5'd2, 5'd7, 5'd12, 5'd17: slot_base = 9'd272;
            5'd3, 5'd8, 5'd13, 5'd18: slot_base = 9'd352;
            default:                  slot_base = 9'd432;
        endcase
    end

    always @(posedge clk) begin
        slot_stage1_row   <= reflect_first;
        slot_stage1_index <= slot_count[2:0];
        slot_stage2_row   <= reflect_second[14:0];
        slot_stage2_index <= slot_stage1_index;
        slot_stage3_sum   <= slot_digit_sum;
        slot_stage3_odd   <= slot_stage2_row[0];
        slot_stage3_index <= slot_stage2_index;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_stage1_valid <= 1'b0;
            slot_stage2_valid <= 1'b0;
            slot_stage3_valid <= 1'b0;
        end else begin
            slot_stage1_valid <= (state == STATE_SLOTS) & ~slot_count[3];
            slot_stage2_valid <= slot_stage1_valid;
            slot_stage3_valid <= slot_stage2_valid;
        end
    end

    // Word address of each window row in the lowpass ring
    reg [8:0] row_base [0:7];

    always @(posedge clk) begin
        if (slot_stage3_valid) begin
            row_base[slot_stage3_index] <= slot_base + (slot_stage3_odd ? 9'd40 : 9'd0);
        end
    end

    // ========================================================================
    // Group sequence
    // ========================================================================

    // A group is one lowpass word (five columns) of one tree. Its reads are
    // issued during the previous group, its five column filters start at
    // phase 0, the column results enter the tree's windows at phases 5 to 9,
    // and each odd column from 5 on starts the row filters of one position.
    // The last word adds four mirrored columns, so its group is one longer.
    wire        last_word     = group_word == LAST_WORD;
    wire [4:0]  rotate_phase  = last_word ? 5'd13 : 5'd12;
    wire [4:0]  group_end     = ~group_active ? 5'd12
                              : (group_tree != 2'd3) ? rotate_phase
                              : last_word ? 5'd18 : 5'd16;
    wire        phase_end     = (state == STATE_RUN) & (phase == group_end);

    wire        next_valid    = ~group_active | (group_tree != 2'd3) | ~last_word;
    wire [1:0]  next_tree     = group_active ? group_tree + 2'd1 : 2'd0;
    wire [3:0]  next_word     = ~group_active ? 4'd0
                              : (group_tree == 2'd3) ? group_word + 4'd1 : group_word;
    wire [5:0]  next_offset   = {next_tree, 3'd0} + {3'd0, next_tree, 1'b0} + {2'd0, next_word};

    wire        read_issue    = (state == STATE_RUN) & (phase <= 5'd7) & next_valid;
    wire        column_issue  = (state == STATE_RUN) & group_active & (phase <= 5'd4);
    wire [4:0]  shift_last    = last_word ? 5'd11 : 5'd9;
    wire        window_shift  = (state == STATE_RUN) & group_active & (phase >= 5'd5) & (phase <= shift_last);
    wire [2:0]  shift_step    = phase[2:0] - 3'd5;
    wire        shift_feed    = last_word & (phase >= 5'd8);
    wire [5:0]  shift_column  = group_column + {3'd0, shift_step};
    wire        window_rotate = (state == STATE_RUN) & group_active & (phase == rotate_phase);

    // ========================================================================
    // Store phase bookkeeping
    // ========================================================================

    // Positions, detail words and lowpass words complete after each word.
    // The store phase runs before the next word starts, because that word's
    // row filters reuse the position fields that the stores read.
    reg [4:0] store_positions;
    reg [5:0] store_words;
    reg       store_lowpass;

    always @(*) begin
        case (group_word)
            4'd0:    store_positions = 5'd0;
            4'd1:    store_positions = 5'd3;
            4'd2:    store_positions = 5'd5;
            4'd3:    store_positions = 5'd8;
            4'd4:    store_positions = 5'd10;
            4'd5:    store_positions = 5'd13;
            4'd6:    store_positions = 5'd15;
            4'd7:    store_positions = 5'd18;
            4'd8:    store_positions = 5'd20;
            default: store_positions = 5'd24;
        endcase
    end

    always @(*) begin
        case (group_word)
            4'd0:    store_words = 6'd0;
            4'd1:    store_words = 6'd6;
            4'd2:    store_words = 6'd11;
            4'd3:    store_words = 6'd18;
            4'd4:    store_words = 6'd22;
            4'd5:    store_words = 6'd29;
            4'd6:    store_words = 6'd33;
            4'd7:    store_words = 6'd40;
            4'd8:    store_words = 6'd45;
            default: store_words = 6'd54;
        endcase
    end

    always @(*) begin
        case (group_word)
            4'd2, 4'd4, 4'd6, 4'd8, 4'd9: store_lowpass = 1'b1;
            default:                      store_lowpass = 1'b0;
        endcase
    end

    reg [5:0] detail_count;
    reg [3:0] detail_field;
    reg       lowpass_pending;
    reg [1:0] lowpass_tree;
    reg [2:0] lowpass_word;
    reg [4:0] activity_position;
    reg [1:0] activity_band;

    wire detail_issue   = (state == STATE_STORE) & (detail_count != store_words);
    wire lowpass_issue  = (state == STATE_STORE) & ~detail_issue & lowpass_pending;
    wire activity_issue = (state == STATE_STORE) & (activity_position != store_positions);
    wire store_end      = (state == STATE_STORE) & ~detail_issue & ~lowpass_issue & ~activity_issue;

    // ========================================================================
    // Control
    // ========================================================================

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state        <= STATE_IDLE;
            task_plane   <= 2'd0;
            task_row     <= 16'd0;
            task_rows    <= 16'd0;
            slot_count   <= 4'd0;
            phase        <= 5'd0;
            group_active <= 1'b0;
            group_word   <= 4'd0;
            group_tree   <= 2'd0;
            group_column <= 6'd0;
            finish_count <= 3'd0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state        <= STATE_SLOTS;
                        task_plane   <= plane;
                        task_row     <= coarse_row;
                        task_rows    <= strip_rows;
                        slot_count   <= 4'd0;
                        phase        <= 5'd0;
                        group_active <= 1'b0;
                        group_word   <= 4'd0;
                        group_tree   <= 2'd0;
                        group_column <= 6'd0;
                    end
                end

                STATE_SLOTS: begin
                    slot_count <= slot_count + 4'd1;
                    if (slot_count == 4'd11) begin
                        state <= STATE_RUN;
                    end
                end

                STATE_RUN: begin
                    phase <= phase + 5'd1;
                    if (phase_end) begin
                        phase <= 5'd0;
                        if (~group_active) begin
                            group_active <= 1'b1;
                        end else if (group_tree != 2'd3) begin
                            group_tree <= group_tree + 2'd1;
                        end else begin
                            state <= STATE_STORE;
                        end
                    end
                end

                STATE_STORE: begin
                    if (store_end) begin
                        if (last_word) begin
                            state        <= STATE_FINISH;
                            finish_count <= 3'd0;
                        end else begin
                            state        <= STATE_RUN;
                            group_word   <= group_word + 4'd1;
                            group_tree   <= 2'd0;
                            group_column <= group_column + 6'd5;
                        end
                    end
                end

                STATE_FINISH: begin
                    finish_count <= finish_count + 3'd1;
                    if (finish_count == FINISH_WAIT) begin
                        state <= STATE_IDLE;
                        done  <= 1'b1;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Read words
    // ========================================================================

    // Word k of the group holds window row k; the column filters take the
    // lowest value and shift the words down by one value.
    reg [2:0]  return_count;
    reg [59:0] row_word [0:7];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            return_count <= 3'd0;
        end else if (start & (state == STATE_IDLE)) begin
            return_count <= 3'd0;
        end else if (mem_read_valid) begin
            return_count <= return_count + 3'd1;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_row_word
            always @(posedge clk) begin
                if (mem_read_valid & (return_count == k)) begin
                    row_word[k] <= mem_read_data[59:0];
                end else if (column_issue) begin
                    row_word[k] <= {12'd0, row_word[k][59:12]};
                end
            end
        end
    endgenerate


    // ========================================================================
    // Filter windows
    // ========================================================================

    // Four trees of ten columns, vertical low and vertical high. The running
    // tree is always in slot 0 (bits 129:0); the ring turns by one tree at the
    // end of each group. Entry 9 is the newest column.
    reg  [519:0] window_low;
    reg  [519:0] window_high;
    wire [13:0]  filter_low;
    wire [13:0]  filter_high;

    reg [12:0] feed_low;
    reg [12:0] feed_high;

    always @(*) begin
        case (phase[1:0])
            2'd0:    feed_low = window_low[8 * 13 +: 13];
            2'd1:    feed_low = window_low[6 * 13 +: 13];
            2'd2:    feed_low = window_low[4 * 13 +: 13];
            default: feed_low = window_low[2 * 13 +: 13];
        endcase
    end

    always @(*) begin
        case (phase[1:0])
            2'd0:    feed_high = window_high[8 * 13 +: 13];
            2'd1:    feed_high = window_high[6 * 13 +: 13];
            2'd2:    feed_high = window_high[4 * 13 +: 13];
            default: feed_high = window_high[2 * 13 +: 13];
        endcase
    end

    wire [12:0] shift_low  = shift_feed ? feed_low : filter_low[12:0];
    wire [12:0] shift_high = shift_feed ? feed_high : filter_high[12:0];

    always @(posedge clk) begin
        if (window_rotate) begin
            window_low  <= {window_low[129:0], window_low[519:130]};
            window_high <= {window_high[129:0], window_high[519:130]};
        end else if (window_shift) begin
            window_low[129:0]  <= {shift_low, window_low[129:13]};
            window_high[129:0] <= {shift_high, window_high[129:13]};
        end
    end

    // ========================================================================
    // Row filter issue
    // ========================================================================

    reg        row_pending;
    reg        row_high_issue;
    reg [4:0]  row_position;
    reg [4:0]  last_column;

    wire [4:0] pending_position = last_column - 5'd2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_pending    <= 1'b0;
            row_high_issue <= 1'b0;
        end else begin
            row_pending    <= window_shift & shift_column[0] & (shift_column >= 6'd5);
            row_high_issue <= row_pending;
        end
    end

    always @(posedge clk) begin
        if (window_shift) begin
            last_column <= shift_column[5:1];
        end
        if (row_pending) begin
            row_position <= pending_position;
        end
    end

    wire       left_first       = pending_position == 5'd0;
    wire       left_second      = pending_position == 5'd1;

    // Mirrored left edge: position 0 reads columns 4, 2, 1 for taps 0, 2, 3
    // and position 1 reads column 2 for tap 0.
    wire [12:0] low_tap0 = left_first ? window_low[8 * 13 +: 13]
                         : left_second ? window_low[4 * 13 +: 13]
                         : window_low[0 +: 13];
    wire [12:0] low_tap2 = left_first ? window_low[6 * 13 +: 13] : window_low[2 * 13 +: 13];
    wire [12:0] low_tap3 = left_first ? window_low[5 * 13 +: 13] : window_low[3 * 13 +: 13];

    wire [12:0] high_tap0 = left_first ? window_high[8 * 13 +: 13]
                          : left_second ? window_high[4 * 13 +: 13]
                          : window_high[0 +: 13];
    wire [12:0] high_tap2 = left_first ? window_high[6 * 13 +: 13] : window_high[2 * 13 +: 13];
    wire [12:0] high_tap3 = left_first ? window_high[5 * 13 +: 13] : window_high[3 * 13 +: 13];

    // The vertical high window is held for the second row filter
    reg [103:0] high_hold;

    always @(posedge clk) begin
        if (row_pending) begin
            high_hold <= {window_high[9 * 13 +: 13], window_high[7 * 13 +: 13],
                          window_high[6 * 13 +: 13], window_high[5 * 13 +: 13],
                          window_high[4 * 13 +: 13], high_tap3, high_tap2, high_tap0};
        end
    end

    // ========================================================================
    // Filter
    // ========================================================================

    reg [103:0] filter_input;
    reg         filter_tree;

    always @(*) begin
        if (row_pending) begin
            filter_input = {window_low[9 * 13 +: 13], window_low[7 * 13 +: 13],
                            window_low[6 * 13 +: 13], window_low[5 * 13 +: 13],
                            window_low[4 * 13 +: 13], low_tap3, low_tap2, low_tap0};
            filter_tree  = group_tree[0];
        end else if (row_high_issue) begin
            filter_input = high_hold;
            filter_tree  = group_tree[0];
        end else begin
            filter_input = {row_word[7][11], row_word[7][11:0], row_word[6][11], row_word[6][11:0],
                            row_word[5][11], row_word[5][11:0], row_word[4][11], row_word[4][11:0],
                            row_word[3][11], row_word[3][11:0], row_word[2][11], row_word[2][11:0],
                            row_word[1][11], row_word[1][11:0], row_word[0][11], row_word[0][11:0]};
            filter_tree  = group_tree[1];
        end
    end

    edf_qshift_analysis u_filter (
        .clk     (clk),
        .tree    (filter_tree),
        .sample0 (filter_input[0 +: 13]),
        .sample2 (filter_input[13 +: 13]),
        .sample3 (filter_input[26 +: 13]),
        .sample4 (filter_input[39 +: 13]),
        .sample5 (filter_input[52 +: 13]),
        .sample6 (filter_input[65 +: 13]),
        .sample7 (filter_input[78 +: 13]),
        .sample9 (filter_input[91 +: 13]),
        .low     (filter_low),
        .high    (filter_high)
    );

    // ========================================================================
    // Row filter results
    // ========================================================================

    // Tag of a row filter: {vertical high, vertical low, tree, position},
    // five deep to match the filter
    reg [44:0] result_tags;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            result_tags <= 45'd0;
        end else begin
            result_tags <= {result_tags[35:0], row_high_issue, row_pending, group_tree,
                            row_high_issue ? row_position : pending_position};
        end
    end

    wire [8:0] tag          = result_tags[44:36];
    wire       tag_high     = tag[8];
    wire       tag_low      = tag[7];
    wire [1:0] tag_tree     = tag[6:5];
    wire [4:0] tag_position = tag[4:0];

    function [11:0] saturate;
        input [13:0] value;
        begin
            if (~value[13] & (value[12:11] != 2'b00)) begin
                saturate = 12'h7FF;
            end else if (value[13] & (value[12:11] != 2'b11)) begin
                saturate = 12'h800;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    wire [11:0] result_low  = saturate(filter_low);
    wire [11:0] result_high = saturate(filter_high);

    reg [2:0] tag_field;

    always @(*) begin
        case (tag_position)
            5'd0, 5'd5, 5'd10, 5'd15, 5'd20: tag_field = 3'd0;
            5'd1, 5'd6, 5'd11, 5'd16, 5'd21: tag_field = 3'd1;
            5'd2, 5'd7, 5'd12, 5'd17, 5'd22: tag_field = 3'd2;
            5'd3, 5'd8, 5'd13, 5'd18, 5'd23: tag_field = 3'd3;
            default:                         tag_field = 3'd4;
        endcase
    end

    // Detail values of four positions, position q in bits 144q+143:144q, in
    // the word format of the coarse details. Lowpass values of five positions
    // per tree, tree t in bits 60t+59:60t.
    reg [575:0] detail_values;
    reg [239:0] lowpass_values;

    genvar field;

    generate
        for (field = 0; field < 48; field = field + 1) begin : g_detail_value
            // Field 12q + 3t + b: position q, tree t, band b
            localparam integer POSITION = field / 12;
            localparam integer TREE     = (field % 12) / 3;
            localparam integer BAND     = field % 3;

            wire hit   = (tag_position[1:0] == POSITION[1:0]) & (tag_tree == TREE[1:0]);
            wire write = hit & ((BAND == 0) ? tag_low : tag_high);

            always @(posedge clk) begin
                if (write) begin
                    detail_values[12 * field +: 12] <= (BAND == 1) ? result_low : result_high;
                end
            end
        end

        for (field = 0; field < 20; field = field + 1) begin : g_lowpass_value
            // Field 5t + f: tree t, position f mod 5
            localparam integer TREE = field / 5;
            localparam integer SLOT = field % 5;

            wire write = tag_low & (tag_tree == TREE[1:0]) & (tag_field == SLOT[2:0]);

            always @(posedge clk) begin
                if (write) begin
                    lowpass_values[12 * field +: 12] <= result_low;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Store counters
    // ========================================================================

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            detail_count      <= 6'd0;
            detail_field      <= 4'd0;
            lowpass_pending   <= 1'b0;
            lowpass_tree      <= 2'd0;
            lowpass_word      <= 3'd0;
            activity_position <= 5'd0;
            activity_band     <= 2'd0;
        end else if (start & (state == STATE_IDLE)) begin
            detail_count      <= 6'd0;
            detail_field      <= 4'd0;
            lowpass_pending   <= 1'b0;
            lowpass_tree      <= 2'd0;
            lowpass_word      <= 3'd0;
            activity_position <= 5'd0;
            activity_band     <= 2'd0;
        end else begin
            if (phase_end & group_active & (group_tree == 2'd3)) begin
                lowpass_pending <= store_lowpass;
            end

            if (detail_issue) begin
                detail_count <= detail_count + 6'd1;
                detail_field <= (detail_field == 4'd8) ? 4'd0 : detail_field + 4'd1;
            end

            if (lowpass_issue) begin
                lowpass_tree <= lowpass_tree + 2'd1;
                if (lowpass_tree == 2'd3) begin
                    lowpass_pending <= 1'b0;
                    lowpass_word    <= lowpass_word + 3'd1;
                end
            end

            if (activity_issue) begin
                activity_band <= (activity_band == 2'd2) ? 2'd0 : activity_band + 2'd1;
                if (activity_band == 2'd2) begin
                    activity_position <= activity_position + 5'd1;
                end
            end
        end
    end

    // ========================================================================
    // Memory requests
    // ========================================================================

    wire [8:0]  read_address     = row_base[phase[2:0]] + {3'd0, next_offset};
    wire [5:0]  lowpass_offset   = {2'd0, lowpass_tree, 2'd0} + {4'd0, lowpass_tree} + {3'd0, lowpass_word};
    reg  [59:0] lowpass_selected;

    always @(*) begin
        case (lowpass_tree)
            2'd0:    lowpass_selected = lowpass_values[59:0];
            2'd1:    lowpass_selected = lowpass_values[119:60];
            2'd2:    lowpass_selected = lowpass_values[179:120];
            default: lowpass_selected = lowpass_values[239:180];
        endcase
    end

    reg [63:0] detail_word;

    always @(*) begin
        case (detail_field)
            4'd0:    detail_word = detail_values[63:0];
            4'd1:    detail_word = detail_values[127:64];
            4'd2:    detail_word = detail_values[191:128];
            4'd3:    detail_word = detail_values[255:192];
            4'd4:    detail_word = detail_values[319:256];
            4'd5:    detail_word = detail_values[383:320];
            4'd6:    detail_word = detail_values[447:384];
            4'd7:    detail_word = detail_values[511:448];
            default: detail_word = detail_values[575:512];
        endcase
    end
    wire        lowpass_partial  = lowpass_word == 3'd4;
    wire [63:0] lowpass_word_data = {4'd0, lowpass_partial ? 12'd0 : lowpass_selected[59:48],
                                     lowpass_selected[47:0]};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_macro      <= 4'd0;
            mem_address    <= 9'd0;
            mem_write_data <= 64'd0;
        end else begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_macro      <= 4'd0;
            mem_address    <= 9'd0;
            mem_write_data <= 64'd0;
            if (read_issue) begin
                mem_request <= 1'b1;
                mem_macro   <= {1'b0, task_plane, 1'b1};
                mem_address <= read_address;
            end else if (detail_issue) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= {1'b0, task_plane, 1'b0};
                mem_address    <= DETAIL_BASE + {3'd0, detail_count};
                mem_write_data <= detail_word;
            end else if (lowpass_issue) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= {1'b0, task_plane, 1'b0};
                mem_address    <= LOWPASS_BASE + {3'd0, lowpass_offset};
                mem_write_data <= lowpass_word_data;
            end
        end
    end

    // ========================================================================
    // Activity
    // ========================================================================

    // One band per cycle: the pairs (aa - bb, ab + ba) and (aa + bb, ab - ba)
    reg [143:0] activity_values;
    reg [47:0]  activity_band_values;

    always @(*) begin
        case (activity_position[1:0])
            2'd0:    activity_values = detail_values[143:0];
            2'd1:    activity_values = detail_values[287:144];
            2'd2:    activity_values = detail_values[431:288];
            default: activity_values = detail_values[575:432];
        endcase
    end

    // Band b of the four trees: bits 36t+12b+11:36t+12b
    always @(*) begin
        case (activity_band)
            2'd0:    activity_band_values = {activity_values[119:108], activity_values[83:72],
                                             activity_values[47:36], activity_values[11:0]};
            2'd1:    activity_band_values = {activity_values[131:120], activity_values[95:84],
                                             activity_values[59:48], activity_values[23:12]};
            default: activity_band_values = {activity_values[143:132], activity_values[107:96],
                                             activity_values[71:60], activity_values[35:24]};
        endcase
    end

    reg        stage1_valid;
    reg        stage1_first;
    reg        stage1_last;
    reg [4:0]  stage1_position;
    reg [11:0] value_aa;
    reg [11:0] value_ab;
    reg [11:0] value_ba;
    reg [11:0] value_bb;

    reg        stage2_valid;
    reg        stage2_first;
    reg        stage2_last;
    reg [4:0]  stage2_position;
    reg [12:0] real_sum;
    reg [12:0] imaginary_sum;
    reg [12:0] real_difference;
    reg [12:0] imaginary_difference;

    reg        stage3_valid;
    reg        stage3_first;
    reg        stage3_last;
    reg [4:0]  stage3_position;
    reg [12:0] size_real_sum;
    reg [12:0] size_imaginary_sum;
    reg [12:0] size_real_difference;
    reg [12:0] size_imaginary_difference;

    reg        stage4_valid;
    reg        stage4_first;
    reg        stage4_last;
    reg [4:0]  stage4_position;
    reg [13:0] magnitude_sum;
    reg [13:0] magnitude_difference;

    reg        stage5_valid;
    reg        stage5_first;
    reg        stage5_last;
    reg [4:0]  stage5_position;
    reg [14:0] magnitude_pair;

    reg [15:0] activity_total;

    function [12:0] absolute;
        input [12:0] value;
        begin
            absolute = value[12] ? 13'd0 - value : value;
        end
    endfunction

    function [13:0] magnitude;
        input [12:0] first;
        input [12:0] second;
        begin
            if (first >= second) begin
                magnitude = {1'b0, first} + {2'd0, second[12:1]};
            end else begin
                magnitude = {1'b0, second} + {2'd0, first[12:1]};
            end
        end
    endfunction

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
        end else begin
            stage1_valid <= activity_issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
        end
    end

    always @(posedge clk) begin
        stage1_first    <= activity_band == 2'd0;
        stage1_last     <= activity_band == 2'd2;
        stage1_position <= activity_position;
        value_aa        <= activity_band_values[11:0];
        value_ab        <= activity_band_values[23:12];
        value_ba        <= activity_band_values[35:24];
        value_bb        <= activity_band_values[47:36];

        stage2_first         <= stage1_first;
        stage2_last          <= stage1_last;
        stage2_position      <= stage1_position;
        real_difference      <= {value_aa[11], value_aa} - {value_bb[11], value_bb};
        imaginary_sum        <= {value_ab[11], value_ab} + {value_ba[11], value_ba};
        real_sum             <= {value_aa[11], value_aa} + {value_bb[11], value_bb};
        imaginary_difference <= {value_ab[11], value_ab} - {value_ba[11], value_ba};

        stage3_first              <= stage2_first;
        stage3_last               <= stage2_last;
        stage3_position           <= stage2_position;
        size_real_difference      <= absolute(real_difference);
        size_imaginary_sum        <= absolute(imaginary_sum);
        size_real_sum             <= absolute(real_sum);
        size_imaginary_difference <= absolute(imaginary_difference);

        stage4_first         <= stage3_first;
        stage4_last          <= stage3_last;
        stage4_position      <= stage3_position;
        magnitude_difference <= magnitude(size_real_difference, size_imaginary_sum);
        magnitude_sum        <= magnitude(size_real_sum, size_imaginary_difference);

        stage5_first    <= stage4_first;
        stage5_last     <= stage4_last;
        stage5_position <= stage4_position;
        magnitude_pair  <= {1'b0, magnitude_difference} + {1'b0, magnitude_sum};

        if (stage5_valid) begin
            activity_total <= stage5_first ? {1'b0, magnitude_pair} : activity_total + {1'b0, magnitude_pair};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            activity_valid  <= 1'b0;
            activity_plane  <= 2'd0;
            activity_column <= 5'd0;
            activity_value  <= 16'd0;
        end else begin
            activity_valid <= stage5_valid & stage5_last;
            if (stage5_valid & stage5_last) begin
                activity_plane  <= task_plane;
                activity_column <= stage5_position;
                activity_value  <= activity_total + {1'b0, magnitude_pair};
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (~(start & (state != STATE_IDLE)));
            assert (~(read_issue & (detail_issue | lowpass_issue)));
        end
    end

endmodule
