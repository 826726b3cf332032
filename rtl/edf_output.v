// ============================================================================
// edf_output.v : fused pixel row from coarse window and detail ring
// ============================================================================

module edf_output (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [15:0] pixel_row,
    input  wire [15:0] strip_rows,
    output reg         done,

    output reg         mem_request,
    output wire        mem_write,
    output reg  [3:0]  mem_macro,
    output reg  [8:0]  mem_address,
    output wire [63:0] mem_write_data,
    input  wire        mem_read_valid,
    input  wire [63:0] mem_read_data,

    output reg         out_write,
    output reg  [43:0] out_beat
);

    // ========================================================================
    // Constants
    // ========================================================================

    localparam [1:0] STATE_IDLE  = 2'd0;
    localparam [1:0] STATE_SETUP = 2'd1;
    localparam [1:0] STATE_READ  = 2'd2;
    localparam [1:0] STATE_DRAIN = 2'd3;

    localparam [3:0] MACRO_WINDOW = 4'd8;
    localparam [3:0] MACRO_DETAIL = 4'd9;

    // Detail reads sit at these positions of every word period. Their beats
    // leave after the window holds the previous word and before the first
    // lowpass value of the current word reaches it.
    localparam [5:0] GAP_FIRST = 6'd5;
    localparam [5:0] GAP_LAST  = 6'd7;

    localparam [3:0] WORD_LAST = 4'd10;

    // Read tag fields
    localparam TAG_WIDTH      = 10;
    localparam TAG_SLOT       = 0;
    localparam TAG_FLIP       = 3;
    localparam TAG_ROW_TREE   = 4;
    localparam TAG_DOUBLE     = 5;
    localparam TAG_WORD_START = 6;
    localparam TAG_WORD_END   = 7;
    localparam TAG_DETAIL     = 8;
    localparam TAG_VALID      = 9;

    // The task never writes.
    assign mem_write      = 1'b0;
    assign mem_write_data = 64'd0;

    // ========================================================================
    // Task state
    // ========================================================================

    reg  [1:0]  state;
    reg  [3:0]  setup_count;
    reg  [15:0] row;
    reg  [15:0] rows;
    reg  [4:0]  row_mod21;
    reg  [2:0]  coarse_mod6;

    wire        row_bit     = row[4'd15 - setup_count];
    wire [5:0]  mod21_shift = {row_mod21, row_bit};
    wire [3:0]  mod6_shift  = {coarse_mod6, row_bit};
    wire        setup_end   = (state == STATE_SETUP) && (setup_count == 4'd15);
    wire        read_end;
    wire        beat_end;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state       <= STATE_IDLE;
            setup_count <= 4'd0;
            row         <= 16'd0;
            rows        <= 16'd0;
            row_mod21   <= 5'd0;
            coarse_mod6 <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state       <= STATE_SETUP;
                        setup_count <= 4'd0;
                        row         <= pixel_row;
                        rows        <= strip_rows;
                        row_mod21   <= 5'd0;
                        coarse_mod6 <= 3'd0;
                    end
                end
                STATE_SETUP: begin
                    setup_count <= setup_count + 4'd1;
                    if (mod21_shift >= 6'd21) begin
                        row_mod21 <= mod21_shift[4:0] - 5'd21;
                    end else begin
                        row_mod21 <= mod21_shift[4:0];
                    end
                    // The coarse row drops the two low bits, so its remainder
                    // stops two bits early.
                    if (setup_count < 4'd14) begin
                        if (mod6_shift >= 4'd6) begin
                            coarse_mod6 <= mod6_shift[2:0] - 3'd6;
                        end else begin
                            coarse_mod6 <= mod6_shift[2:0];
                        end
                    end
                    if (setup_end) begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    if (read_end) begin
                        state <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (beat_end) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Row geometry
    // ========================================================================

    // The lowpass rows of column tree a and b are taken relative to fine row
    // 2q (q = coarse row of the pixel row), from fine_offset (-1 to 2), one
    // row or a pair. The coarse rows they reach are clamped to
    // [q + low_limit, q + high_limit].
    wire [13:0] coarse_row  = row[15:2];
    wire [13:0] coarse_room = rows[15:2] - 14'd1 - coarse_row;

    reg               row_first;
    reg               row_last;
    reg signed [2:0]  low_limit;
    reg signed [2:0]  high_limit;
    reg signed [2:0]  fine_offset_a;
    reg signed [2:0]  fine_offset_b;
    reg               fine_pair_a;
    reg               fine_pair_b;
    reg        [8:0]  detail_base;

    always @(posedge clk) begin
        row_first <= (row == 16'd0);
        row_last  <= (row == rows - 16'd1);

        if (coarse_row >= 14'd3) begin
            low_limit <= -3'sd3;
        end else begin
            low_limit <= -$signed({1'b0, coarse_row[1:0]});
        end

        if (coarse_room >= 14'd3) begin
            high_limit <= 3'sd3;
        end else begin
            high_limit <= $signed({1'b0, coarse_room[1:0]});
        end

        fine_offset_a <= $signed({2'b00, row[1]});
        fine_pair_a   <= row[0] & ~row_last;

        if (row[0] || row_first) begin
            fine_offset_b <= $signed({2'b00, row[1]});
        end else begin
            fine_offset_b <= $signed({2'b00, row[1]}) - 3'sd1;
        end
        fine_pair_b <= ~row[0] & ~row_first;

        detail_base <= {row_mod21, 4'b0000} + {1'b0, row_mod21, 3'b000};
    end

    // ========================================================================
    // Read sequence
    // ========================================================================

    // Each word period reads word w of the six tap arrays of every lowpass
    // row that is needed (four or six rows), with the detail reads of the
    // previous word's beats in the gap. Period 10 holds only detail reads.
    reg  [3:0] word;
    reg  [5:0] position;
    reg  [1:0] tree;
    reg        entry;
    reg  [2:0] slot;
    reg  [4:0] beat_request;

    wire       in_gap        = (position >= GAP_FIRST) && (position <= GAP_LAST);
    wire       third_beat    = word[0] && (word >= 4'd3);
    wire       reading       = (state == STATE_READ);
    wire       issue_window  = reading && !in_gap && (word != WORD_LAST);
    wire       issue_detail  = reading && in_gap && (word != 4'd0) && ((position != GAP_LAST) || third_beat);
    wire       column_tree   = tree[1];
    wire       fine_pair     = column_tree ? fine_pair_b : fine_pair_a;
    wire       entry_last    = (entry == fine_pair);
    wire       item_end      = (slot == 3'd5);
    wire       word_start    = issue_window && item_end && (tree == 2'd0) && !entry;
    wire       word_end      = issue_window && item_end && (tree == 2'd3) && entry_last;

    assign read_end = reading && (word == WORD_LAST) && (position == GAP_FIRST + 6'd1);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word         <= 4'd0;
            position     <= 6'd0;
            tree         <= 2'd0;
            entry        <= 1'b0;
            slot         <= 3'd0;
            beat_request <= 5'd0;
        end else if (setup_end) begin
            word         <= 4'd0;
            position     <= 6'd0;
            tree         <= 2'd0;
            entry        <= 1'b0;
            slot         <= 3'd0;
            beat_request <= 5'd0;
        end else if (reading) begin
            if (word_end) begin
                word     <= word + 4'd1;
                position <= 6'd0;
                tree     <= 2'd0;
                entry    <= 1'b0;
                slot     <= 3'd0;
            end else begin
                position <= position + 6'd1;
                if (issue_window) begin
                    if (!item_end) begin
                        slot <= slot + 3'd1;
                    end else begin
                        slot <= 3'd0;
                        if (entry_last) begin
                            entry <= 1'b0;
                            tree  <= tree + 2'd1;
                        end else begin
                            entry <= 1'b1;
                        end
                    end
                end
            end
            if (issue_detail) begin
                beat_request <= beat_request + 5'd1;
            end
        end
    end

    // ========================================================================
    // Tap position
    // ========================================================================

    // Slot s holds tap magnitude 25, 64, 551, 83, 426, 169 in this order.
    // Slots 0 to 2 read one array of the pair and slots 3 to 5 the other,
    // at coarse offsets 2, 1, 0, 1, 0, -1 from the base, negated for odd
    // lowpass rows.
    wire signed [2:0] fine_offset  = (column_tree ? fine_offset_b : fine_offset_a) + $signed({2'b00, entry});
    wire              fine_odd     = fine_offset[0];
    wire signed [3:0] base_offset  = {fine_offset[2], fine_offset[2], fine_offset[2:1]};
    wire              flip         = column_tree ^ fine_odd;
    wire              array_high   = (slot < 3'd3) ? flip : ~flip;

    reg signed [3:0]  tap_offset;

    always @(*) begin
        case (slot)
            3'd0:    tap_offset = 4'sd2;
            3'd1:    tap_offset = 4'sd1;
            3'd3:    tap_offset = 4'sd1;
            3'd5:    tap_offset = -4'sd1;
            default: tap_offset = 4'sd0;
        endcase
    end

    wire signed [3:0] coarse_offset = fine_odd ? base_offset - tap_offset : base_offset + tap_offset;
    wire signed [3:0] low_wide      = {low_limit[2], low_limit};
    wire signed [3:0] high_wide     = {high_limit[2], high_limit};

    reg signed [3:0]  clamped_offset;
    reg signed [4:0]  ring_sum;
    reg        [2:0]  ring_slot;

    always @(*) begin
        if (coarse_offset < low_wide) begin
            clamped_offset = low_wide;
        end else if (coarse_offset > high_wide) begin
            clamped_offset = high_wide;
        end else begin
            clamped_offset = coarse_offset;
        end

        ring_sum = $signed({2'b00, coarse_mod6}) + {clamped_offset[3], clamped_offset};

        if (ring_sum < 5'sd0) begin
            ring_slot = ring_sum[2:0] + 3'd6;
        end else if (ring_sum >= 5'sd6) begin
            ring_slot = ring_sum[2:0] - 3'd6;
        end else begin
            ring_slot = ring_sum[2:0];
        end
    end

    // ========================================================================
    // Request registers
    // ========================================================================

    reg        next_window;
    reg        next_detail;
    reg  [2:0] next_ring;
    reg  [2:0] next_array;
    reg  [3:0] next_word;
    reg  [4:0] next_beat;
    reg  [7:0] next_tag;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            next_window <= 1'b0;
            next_detail <= 1'b0;
        end else begin
            next_window <= issue_window;
            next_detail <= issue_detail;
        end
    end

    always @(posedge clk) begin
        next_ring  <= ring_slot;
        next_array <= {tree, array_high};
        next_word  <= word;
        next_beat  <= beat_request;
        next_tag   <= {word_end, word_start, ~fine_pair, tree[0], flip, slot};
    end

    reg [8:0] ring_base;

    always @(*) begin
        case (next_ring)
            3'd0:    ring_base = 9'd0;
            3'd1:    ring_base = 9'd80;
            3'd2:    ring_base = 9'd160;
            3'd3:    ring_base = 9'd240;
            3'd4:    ring_base = 9'd320;
            default: ring_base = 9'd400;
        endcase
    end

    wire [8:0] array_base = {3'b000, next_array, 3'b000} + {5'b00000, next_array, 1'b0};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mem_request <= 1'b0;
            mem_macro   <= 4'd0;
            mem_address <= 9'd0;
        end else begin
            mem_request <= next_window | next_detail;
            if (next_detail) begin
                mem_macro   <= MACRO_DETAIL;
                mem_address <= detail_base + {4'd0, next_beat};
            end else if (next_window) begin
                mem_macro   <= MACRO_WINDOW;
                mem_address <= ring_base + array_base + {5'd0, next_word};
            end else begin
                mem_macro   <= 4'd0;
                mem_address <= 9'd0;
            end
        end
    end

    // ========================================================================
    // Read tags
    // ========================================================================

    // One tag per request, delayed to the cycle its data returns
    reg  [5*TAG_WIDTH-1:0] tag_line;

    wire [TAG_WIDTH-1:0] tag_new    = {next_window | next_detail, next_detail, next_tag};
    wire [TAG_WIDTH-1:0] tag_arrive = tag_line[5*TAG_WIDTH-1:4*TAG_WIDTH];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_line <= {5*TAG_WIDTH{1'b0}};
        end else begin
            tag_line <= {tag_line[4*TAG_WIDTH-1:0], tag_new};
        end
    end

    // Read data of other tasks share the bus, so only tagged returns count
    wire window_arrive = mem_read_valid & tag_arrive[TAG_VALID] & ~tag_arrive[TAG_DETAIL];
    wire detail_arrive = mem_read_valid & tag_arrive[TAG_VALID] & tag_arrive[TAG_DETAIL];

    // ========================================================================
    // Column synthesis control
    // ========================================================================

    // Slot signs are +, -, +, -, +, +, and the first three flip with the
    // column tree and the lowpass row parity.
    wire [2:0] arrive_slot   = tag_arrive[TAG_SLOT+2:TAG_SLOT];
    wire       arrive_negate = (arrive_slot < 3'd3) ? ((arrive_slot == 3'd1) ^ tag_arrive[TAG_FLIP]) : (arrive_slot == 3'd3);

    reg       product_valid;
    reg [5:0] product_select;
    reg [4:0] product_carry;

    reg       sum_valid;
    reg       sum_first;
    reg       sum_final;
    reg [4:0] sum_carry;

    reg       round_valid;
    reg [4:0] round_carry;

    reg       collect_valid;
    reg       collect_row_tree;
    reg       collect_double;
    reg       collect_word_start;
    reg       collect_word_end;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            sum_final     <= 1'b0;
            round_valid   <= 1'b0;
            collect_valid <= 1'b0;
        end else begin
            product_valid <= window_arrive;
            sum_valid     <= product_valid;
            sum_final     <= product_valid && product_select[5];
            round_valid   <= sum_final;
            collect_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        product_select <= 6'd1 << arrive_slot;
        product_carry  <= {tag_arrive[TAG_FLIP], tag_arrive[TAG_WORD_END], tag_arrive[TAG_WORD_START], tag_arrive[TAG_DOUBLE], tag_arrive[TAG_ROW_TREE]};

        sum_first <= product_select[0];
        sum_carry <= product_carry;

        round_carry <= sum_carry;

        collect_row_tree   <= round_carry[0];
        collect_double     <= round_carry[1];
        collect_word_start <= round_carry[2];
        collect_word_end   <= round_carry[3];
    end

    // ========================================================================
    // Lanes and lowpass window
    // ========================================================================

    // The window gathers the column-synthesised lowpass rows, summed per row
    // tree (a and b), of the five columns of the current word in entries 3
    // to 7, and keeps the last three columns of the word before in entries
    // 0 to 2. The first value of a word shifts the window. Row tree a never
    // reads entry 0, so its window holds entries 1 to 7 only.
    reg  [97:0]  window_a;
    reg  [111:0] window_b;
    reg  [3:0]   words_started;
    reg  [3:0]   words_finished;

    wire [59:0]  lane_lowpass;
    wire [69:0]  add_a;
    wire [69:0]  add_b;
    wire [69:0]  window_next_a;
    wire [69:0]  window_next_b;

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : lanes
            edf_synthesis_lane u_lane (
                .clk            (clk),
                .capture            (window_arrive),
                .capture_negate     (arrive_negate),
                .value              (mem_read_data[12*lane+11:12*lane]),
                .product_enable     (product_valid),
                .product_select     (product_select),
                .sum_enable         (sum_valid),
                .sum_first          (sum_first),
                .round              (round_valid),
                .round_flip         (round_carry[4]),
                .lowpass            (lane_lowpass[12*lane+11:12*lane])
            );

            wire signed [11:0] lowpass  = lane_lowpass[12*lane+11:12*lane];
            wire signed [13:0] single   = {{2{lowpass[11]}}, lowpass};
            wire signed [13:0] weighted = collect_double ? (single <<< 1) : single;

            assign add_a[14*lane+13:14*lane] = collect_row_tree ? 14'sd0 : weighted;
            assign add_b[14*lane+13:14*lane] = collect_row_tree ? weighted : 14'sd0;

            assign window_next_a[14*lane+13:14*lane] = window_a[14*lane+41:14*lane+28] + add_a[14*lane+13:14*lane];
            assign window_next_b[14*lane+13:14*lane] = window_b[14*lane+55:14*lane+42] + add_b[14*lane+13:14*lane];
        end
    endgenerate

    always @(posedge clk) begin
        if (collect_valid && collect_word_start) begin
            window_a <= {add_a, window_a[97:70]};
            window_b <= {add_b, window_b[111:70]};
        end else if (collect_valid) begin
            window_a[97:28]  <= window_next_a;
            window_b[111:42] <= window_next_b;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            words_started  <= 4'd0;
            words_finished <= 4'd0;
        end else if (state == STATE_SETUP) begin
            words_started  <= 4'd0;
            words_finished <= 4'd0;
        end else if (collect_valid) begin
            if (collect_word_start) begin
                words_started <= words_started + 4'd1;
            end
            if (collect_word_end) begin
                words_finished <= words_finished + 4'd1;
            end
        end
    end

    // ========================================================================
    // Beat columns
    // ========================================================================

    // Beat b needs sums of columns 2b-1 to 2b+2, at window entries slice to
    // slice+3. The slice steps by 2 per beat and by -5 per word.
    reg  [4:0] beat_count;
    reg  [2:0] beat_slice;
    reg  [3:0] beat_word;

    wire [2:0] slice_step = beat_slice + 3'd2;
    wire       beat_first = (beat_count == 5'd0);
    wire       beat_last  = (beat_count == 5'd23);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_count <= 5'd0;
            beat_slice <= 3'd2;
            beat_word  <= 4'd0;
        end else if (state == STATE_SETUP) begin
            beat_count <= 5'd0;
            beat_slice <= 3'd2;
            beat_word  <= 4'd0;
        end else if (detail_arrive) begin
            beat_count <= beat_count + 5'd1;
            if (slice_step > 3'd4) begin
                beat_slice <= slice_step - 3'd5;
                beat_word  <= beat_word + 4'd1;
            end else begin
                beat_slice <= slice_step;
            end
        end
    end

    // Row tree a uses entries slice+1 to slice+3, row tree b slice to slice+2.
    reg [41:0] slice_a;
    reg [41:0] slice_b;

    always @(*) begin
        case (beat_slice)
            3'd0:    slice_a = window_a[41:0];
            3'd1:    slice_a = window_a[55:14];
            3'd2:    slice_a = window_a[69:28];
            3'd3:    slice_a = window_a[83:42];
            default: slice_a = window_a[97:56];
        endcase
        case (beat_slice)
            3'd0:    slice_b = window_b[41:0];
            3'd1:    slice_b = window_b[55:14];
            3'd2:    slice_b = window_b[69:28];
            3'd3:    slice_b = window_b[83:42];
            default: slice_b = window_b[97:56];
        endcase
    end

    // ========================================================================
    // Lowpass part
    // ========================================================================

    // Mirror at the row ends: column -1 is column 1 and column 96 is 94, so
    // the missing sums repeat their neighbours.
    wire [13:0] column_a1 = slice_a[13:0];
    wire [13:0] column_a2 = slice_a[27:14];
    wire [13:0] column_a3 = beat_last ? slice_a[27:14] : slice_a[41:28];
    wire [13:0] column_b0 = beat_first ? slice_b[27:14] : slice_b[13:0];
    wire [13:0] column_b1 = slice_b[27:14];
    wire [13:0] column_b2 = slice_b[41:28];

    wire signed [16:0] a1 = {{3{column_a1[13]}}, column_a1};
    wire signed [16:0] a2 = {{3{column_a2[13]}}, column_a2};
    wire signed [16:0] a3 = {{3{column_a3[13]}}, column_a3};
    wire signed [16:0] b0 = {{3{column_b0[13]}}, column_b0};
    wire signed [16:0] b1 = {{3{column_b1[13]}}, column_b1};
    wire signed [16:0] b2 = {{3{column_b2[13]}}, column_b2};

    reg               beat_valid;
    reg        [3:0]  beat_marks;
    reg signed [16:0] beat_lowpass0;
    reg signed [16:0] beat_lowpass1;
    reg signed [16:0] beat_lowpass2;
    reg signed [16:0] beat_lowpass3;
    reg        [55:0] beat_detail;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= detail_arrive;
        end
    end

    always @(posedge clk) begin
        if (detail_arrive) begin
            beat_marks    <= {beat_last & row_last, beat_first & row_first, beat_last, beat_first};
            beat_lowpass0 <= (a1 <<< 1) + b0 + b1;
            beat_lowpass1 <= a1 + a2 + (b1 <<< 1);
            beat_lowpass2 <= (a2 <<< 1) + b1 + b2;
            beat_lowpass3 <= a2 + a3 + (b2 <<< 1);
            beat_detail   <= {mem_read_data[61:48], mem_read_data[45:32], mem_read_data[29:16], mem_read_data[13:0]};
        end
    end

    // ========================================================================
    // Pixel sums
    // ========================================================================

    // Lowpass part (X + 8) >> 4 plus detail D, summed as (X + 16D + 8) >> 4
    wire signed [18:0] lowpass0 = {{2{beat_lowpass0[16]}}, beat_lowpass0};
    wire signed [18:0] lowpass1 = {{2{beat_lowpass1[16]}}, beat_lowpass1};
    wire signed [18:0] lowpass2 = {{2{beat_lowpass2[16]}}, beat_lowpass2};
    wire signed [18:0] lowpass3 = {{2{beat_lowpass3[16]}}, beat_lowpass3};

    wire signed [18:0] detail0 = {beat_detail[13], beat_detail[13:0], 4'b1000};
    wire signed [18:0] detail1 = {beat_detail[27], beat_detail[27:14], 4'b1000};
    wire signed [18:0] detail2 = {beat_detail[41], beat_detail[41:28], 4'b1000};
    wire signed [18:0] detail3 = {beat_detail[55], beat_detail[55:42], 4'b1000};

    wire signed [18:0] total0 = lowpass0 + detail0;
    wire signed [18:0] total1 = lowpass1 + detail1;
    wire signed [18:0] total2 = lowpass2 + detail2;
    wire signed [18:0] total3 = lowpass3 + detail3;

    // ========================================================================
    // Clip and output
    // ========================================================================

    function [9:0] clip;
        input [14:0] pixel;
        begin
            if (pixel[14]) begin
                clip = 10'd0;
            end else if (pixel[13:10] != 4'd0) begin
                clip = 10'd1023;
            end else begin
                clip = pixel[9:0];
            end
        end
    endfunction

    assign beat_end = out_write && out_beat[41];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_write <= 1'b0;
            out_beat  <= 44'd0;
            done      <= 1'b0;
        end else begin
            out_write <= beat_valid;
            if (beat_valid) begin
                out_beat <= {beat_marks, clip(total3[18:4]), clip(total2[18:4]), clip(total1[18:4]), clip(total0[18:4])};
            end
            done <= beat_end;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!start || (state == STATE_IDLE));
            assert (!tag_arrive[TAG_VALID] || mem_read_valid);
            assert (!detail_arrive || (words_started == words_finished));
            assert (!detail_arrive || (beat_word + 4'd1 == words_finished));
        end
    end

endmodule
