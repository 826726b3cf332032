// ============================================================================
// edf_coarse_fuse.v : fused coarse row, row synthesis and map row
// ============================================================================

module edf_coarse_fuse (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [15:0] coarse_row,
    input  wire [15:0] strip_rows,
    input  wire [2:0]  planes,
    input  wire [47:0] coarse_map,
    output reg         done,

    output reg         mem_request,
    output reg         mem_write,
    output reg  [3:0]  mem_macro,
    output reg  [8:0]  mem_address,
    output reg  [63:0] mem_write_data,
    input  wire        mem_read_valid,
    input  wire [63:0] mem_read_data,

    output reg         map_write,
    output reg  [11:0] map_beat
);

    localparam [8:0]  DETAIL_BASE  = 9'd432;
    localparam [8:0]  LOWPASS_BASE = 9'd486;
    localparam [1:0]  STEP_LOWPASS = 2'd0;
    localparam [1:0]  STEP_FIRST   = 2'd1;
    localparam [1:0]  STEP_SECOND  = 2'd2;
    localparam [1:0]  READ_GAP     = 2'd2;
    localparam [3:0]  DRAIN_WAIT   = 4'd9;

    // ========================================================================
    // Task parameters
    // ========================================================================

    reg        busy;
    reg [15:0] task_row;
    reg [15:0] task_rows;
    reg [2:0]  task_planes;
    reg [47:0] task_map;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            task_row    <= 16'd0;
            task_rows   <= 16'd0;
            task_planes <= 3'd2;
            task_map    <= 48'd0;
        end else if (start & ~busy) begin
            task_row    <= coarse_row;
            task_rows   <= strip_rows;
            task_planes <= planes;
            task_map    <= coarse_map;
        end
    end

    // Coarse window slot m mod 6 = 2 * ((m >> 1) mod 3) + m[0], with 16 = 1 mod 3
    wire [14:0] row_half      = task_row[15:1];
    wire [5:0]  row_digit_sum = {2'd0, row_half[3:0]} + {2'd0, row_half[7:4]}
                              + {2'd0, row_half[11:8]} + {3'd0, row_half[14:12]};

    reg [5:0] window_digit_sum;
    reg [8:0] window_base;

    wire [4:0] window_fold = {3'd0, window_digit_sum[5:4]} + {1'b0, window_digit_sum[3:0]};

    always @(posedge clk) begin
        window_digit_sum <= row_digit_sum;
        case (window_fold)
            5'd0, 5'd3, 5'd6, 5'd9, 5'd12, 5'd15, 5'd18: window_base <= task_row[0] ? 9'd80 : 9'd0;
            5'd1, 5'd4, 5'd7, 5'd10, 5'd13, 5'd16:       window_base <= task_row[0] ? 9'd240 : 9'd160;
            default:                                     window_base <= task_row[0] ? 9'd400 : 9'd320;
        endcase
    end

    // ========================================================================
    // Map row
    // ========================================================================

    reg [2:0] map_count;

    wire [15:0] last_coarse_row = {2'd0, task_rows[15:2]} - 16'd1;
    wire        map_first       = map_count == 3'd0;
    wire        map_last        = map_count == 3'd5;

    reg [7:0] map_data;

    always @(*) begin
        case (map_count)
            3'd0:    map_data = task_map[7:0];
            3'd1:    map_data = task_map[15:8];
            3'd2:    map_data = task_map[23:16];
            3'd3:    map_data = task_map[31:24];
            3'd4:    map_data = task_map[39:32];
            default: map_data = task_map[47:40];
        endcase
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            map_count <= 3'd6;
            map_write <= 1'b0;
            map_beat  <= 12'd0;
        end else begin
            map_write <= 1'b0;
            map_beat  <= 12'd0;
            if (start & ~busy) begin
                map_count <= 3'd0;
            end else if (map_count != 3'd6) begin
                map_count <= map_count + 3'd1;
                map_write <= 1'b1;
                map_beat  <= {map_last & (task_row == last_coarse_row), map_first & (task_row == 16'd0),
                              map_last, map_first, map_data};
            end
        end
    end

    // ========================================================================
    // Position of a tree's values in the coarse details
    // ========================================================================

    // Position q of a group and tree t start at bit 144q + 36t of the group's
    // nine words: word offset and bit offset below.
    function [3:0] detail_word_offset;
        input [1:0] q;
        input [1:0] t;
        begin
            case ({q, t})
                4'd0, 4'd1:   detail_word_offset = 4'd0;
                4'd2, 4'd3:   detail_word_offset = 4'd1;
                4'd4, 4'd5:   detail_word_offset = 4'd2;
                4'd6, 4'd7:   detail_word_offset = 4'd3;
                4'd8:         detail_word_offset = 4'd4;
                4'd9, 4'd10:  detail_word_offset = 4'd5;
                4'd11, 4'd12: detail_word_offset = 4'd6;
                4'd13, 4'd14: detail_word_offset = 4'd7;
                default:      detail_word_offset = 4'd8;
            endcase
        end
    endfunction

    // ========================================================================
    // Read sequence
    // ========================================================================

    // Per tree and position: the lowpass words of every plane when the
    // position starts a lowpass word, then the two detail words that hold
    // the tree's three values.
    reg       read_active;
    reg [1:0] read_tree;
    reg [4:0] read_position;
    reg [2:0] read_field;
    reg [2:0] read_word;
    reg [1:0] read_step;
    reg [1:0] read_plane;
    reg [1:0] read_gap;

    wire write_pending;
    wire read_issue = read_active & (read_gap == 2'd0) & ~write_pending;

    wire [1:0] read_map_plane = task_map[{read_position, 1'b0} +: 2];
    wire [2:0] read_group     = read_position[4:2];
    wire [5:0] read_group_word = {read_group, 3'd0} + {3'd0, read_group};
    wire [8:0] read_detail_address = DETAIL_BASE + {3'd0, read_group_word}
                                   + {5'd0, detail_word_offset(read_position[1:0], read_tree)}
                                   + {8'd0, read_step == STEP_SECOND};
    wire [8:0] read_lowpass_address = LOWPASS_BASE + {5'd0, read_tree, 2'd0} + {7'd0, read_tree}
                                    + {6'd0, read_word};
    wire [1:0] last_plane = task_planes[1:0] - 2'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_active   <= 1'b0;
            read_tree     <= 2'd0;
            read_position <= 5'd0;
            read_field    <= 3'd0;
            read_word     <= 3'd0;
            read_step     <= STEP_LOWPASS;
            read_plane    <= 2'd0;
            read_gap      <= 2'd0;
        end else if (start & ~busy) begin
            read_active   <= 1'b1;
            read_tree     <= 2'd0;
            read_position <= 5'd0;
            read_field    <= 3'd0;
            read_word     <= 3'd0;
            read_step     <= STEP_LOWPASS;
            read_plane    <= 2'd0;
            read_gap      <= 2'd0;
        end else if (read_gap != 2'd0) begin
            read_gap <= read_gap - 2'd1;
        end else if (read_issue) begin
            case (read_step)
                STEP_LOWPASS: begin
                    read_plane <= read_plane + 2'd1;
                    if (read_plane == last_plane) begin
                        read_plane <= 2'd0;
                        read_step  <= STEP_FIRST;
                    end
                end

                STEP_FIRST: begin
                    read_step <= STEP_SECOND;
                end

                default: begin
                    read_position <= read_position + 5'd1;
                    read_field    <= (read_field == 3'd4) ? 3'd0 : read_field + 3'd1;
                    read_step     <= (read_field == 3'd4) ? STEP_LOWPASS : STEP_FIRST;
                    if (read_field == 3'd4) begin
                        read_word <= read_word + 3'd1;
                    end
                    if (read_position == 5'd23) begin
                        read_position <= 5'd0;
                        read_field    <= 3'd0;
                        read_word     <= 3'd0;
                        read_step     <= STEP_LOWPASS;
                        read_tree     <= read_tree + 2'd1;
                        read_gap      <= READ_GAP;
                        if (read_tree == 2'd3) begin
                            read_active <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Returned words
    // ========================================================================

    reg [1:0]  return_tree;
    reg [4:0]  return_position;
    reg [2:0]  return_field;
    reg [1:0]  return_step;
    reg [1:0]  return_plane;
    reg [63:0] first_word;
    reg [69:0] lowpass_sum;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            return_tree     <= 2'd0;
            return_position <= 5'd0;
            return_field    <= 3'd0;
            return_step     <= STEP_LOWPASS;
            return_plane    <= 2'd0;
        end else if (start & ~busy) begin
            return_tree     <= 2'd0;
            return_position <= 5'd0;
            return_field    <= 3'd0;
            return_step     <= STEP_LOWPASS;
            return_plane    <= 2'd0;
        end else if (mem_read_valid) begin
            case (return_step)
                STEP_LOWPASS: begin
                    return_plane <= return_plane + 2'd1;
                    if (return_plane == last_plane) begin
                        return_plane <= 2'd0;
                        return_step  <= STEP_FIRST;
                    end
                end

                STEP_FIRST: begin
                    return_step <= STEP_SECOND;
                end

                default: begin
                    return_position <= return_position + 5'd1;
                    return_field    <= (return_field == 3'd4) ? 3'd0 : return_field + 3'd1;
                    return_step     <= (return_field == 3'd4) ? STEP_LOWPASS : STEP_FIRST;
                    if (return_position == 5'd23) begin
                        return_position <= 5'd0;
                        return_field    <= 3'd0;
                        return_step     <= STEP_LOWPASS;
                        return_tree     <= return_tree + 2'd1;
                    end
                end
            endcase
        end
    end

    // Lowpass sums of five positions over the planes
    genvar f;

    generate
        for (f = 0; f < 5; f = f + 1) begin : g_lowpass_sum
            wire [11:0] value = mem_read_data[12 * f +: 12];
            wire [13:0] base  = (return_plane == 2'd0) ? 14'd0 : lowpass_sum[14 * f +: 14];

            always @(posedge clk) begin
                if (mem_read_valid & (return_step == STEP_LOWPASS)) begin
                    lowpass_sum[14 * f +: 14] <= base + {{2{value[11]}}, value};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (mem_read_valid & (return_step == STEP_FIRST)) begin
            first_word <= mem_read_data;
        end
    end

    // ========================================================================
    // Fused position values
    // ========================================================================

    wire        position_return = mem_read_valid & (return_step == STEP_SECOND);
    wire [127:0] detail_pair    = {mem_read_data, first_word};

    reg [35:0] tree_details;

    always @(*) begin
        case ({return_position[1:0], return_tree})
            4'd0:    tree_details = detail_pair[35:0];
            4'd1:    tree_details = detail_pair[71:36];
            4'd2:    tree_details = detail_pair[43:8];
            4'd3:    tree_details = detail_pair[79:44];
            4'd4:    tree_details = detail_pair[51:16];
            4'd5:    tree_details = detail_pair[87:52];
            4'd6:    tree_details = detail_pair[59:24];
            4'd7:    tree_details = detail_pair[95:60];
            4'd8:    tree_details = detail_pair[67:32];
            4'd9:    tree_details = detail_pair[39:4];
            4'd10:   tree_details = detail_pair[75:40];
            4'd11:   tree_details = detail_pair[47:12];
            4'd12:   tree_details = detail_pair[83:48];
            4'd13:   tree_details = detail_pair[55:20];
            4'd14:   tree_details = detail_pair[91:56];
            default: tree_details = detail_pair[63:28];
        endcase
    end

    reg [13:0] position_sum;

    always @(*) begin
        case (return_field)
            3'd0:    position_sum = lowpass_sum[13:0];
            3'd1:    position_sum = lowpass_sum[27:14];
            3'd2:    position_sum = lowpass_sum[41:28];
            3'd3:    position_sum = lowpass_sum[55:42];
            default: position_sum = lowpass_sum[69:56];
        endcase
    end

    // Mean over the planes: (sum * K + 2**15) >> 16, K = 32768, 21845, 16384.
    // 21845 is 85 * 257.
    reg        mean1_valid;
    reg        mean2_valid;
    reg        mean3_valid;
    reg [1:0]  mean1_tree;
    reg [1:0]  mean2_tree;
    reg [1:0]  mean3_tree;
    reg [4:0]  mean1_position;
    reg [4:0]  mean2_position;
    reg [4:0]  mean3_position;
    reg [35:0] mean1_details;
    reg [35:0] mean2_details;
    reg [35:0] mean3_details;
    reg [31:0] mean1_sum;
    reg [31:0] mean1_times80;
    reg [31:0] mean1_times5;
    reg [31:0] mean2_sum;
    reg [31:0] mean2_times85;
    reg [11:0] mean3_value;

    wire [31:0] position_sum_wide = {{18{position_sum[13]}}, position_sum};
    wire [31:0] mean_three        = (mean2_times85 << 8) + mean2_times85 + 32'd32768;
    wire [31:0] mean_two          = mean2_sum + 32'd1;
    wire [31:0] mean_four         = mean2_sum + 32'd2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mean1_valid <= 1'b0;
            mean2_valid <= 1'b0;
            mean3_valid <= 1'b0;
        end else begin
            mean1_valid <= position_return;
            mean2_valid <= mean1_valid;
            mean3_valid <= mean2_valid;
        end
    end

    always @(posedge clk) begin
        mean1_tree     <= return_tree;
        mean1_position <= return_position;
        mean1_details  <= tree_details;
        mean1_sum      <= position_sum_wide;
        mean1_times80  <= (position_sum_wide << 6) + (position_sum_wide << 4);
        mean1_times5   <= (position_sum_wide << 2) + position_sum_wide;

        mean2_tree     <= mean1_tree;
        mean2_position <= mean1_position;
        mean2_details  <= mean1_details;
        mean2_sum      <= mean1_sum;
        mean2_times85  <= mean1_times80 + mean1_times5;

        mean3_tree     <= mean2_tree;
        mean3_position <= mean2_position;
        mean3_details  <= mean2_details;
        case (task_planes)
            3'd2:    mean3_value <= mean_two[12:1];
            3'd3:    mean3_value <= mean_three[27:16];
            default: mean3_value <= mean_four[13:2];
        endcase
    end

    // ========================================================================
    // Synthesis windows
    // ========================================================================

    // Entry 4 (bits 59:48) is the newest coefficient. Position 0 fills the
    // window and two padding steps repeat position 23, which replicates the
    // coefficients at both edges.
    reg [59:0] window_ll;
    reg [59:0] window_lh;
    reg [59:0] window_hl;
    reg [59:0] window_hh;
    reg [2:0]  pad_timer;
    reg [1:0]  pad_tree;

    wire pad_step   = (pad_timer == 3'd2) | (pad_timer == 3'd4);
    wire fill_step  = mean3_valid & (mean3_position == 5'd0);
    wire shift_step = (mean3_valid & (mean3_position != 5'd0)) | pad_step;

    wire [11:0] new_ll = pad_step ? window_ll[59:48] : mean3_value;
    wire [11:0] new_lh = pad_step ? window_lh[59:48] : mean3_details[11:0];
    wire [11:0] new_hl = pad_step ? window_hl[59:48] : mean3_details[23:12];
    wire [11:0] new_hh = pad_step ? window_hh[59:48] : mean3_details[35:24];

    always @(posedge clk) begin
        if (fill_step) begin
            window_ll <= {5{new_ll}};
            window_lh <= {5{new_lh}};
            window_hl <= {5{new_hl}};
            window_hh <= {5{new_hh}};
        end else if (shift_step) begin
            window_ll <= {new_ll, window_ll[59:12]};
            window_lh <= {new_lh, window_lh[59:12]};
            window_hl <= {new_hl, window_hl[59:12]};
            window_hh <= {new_hh, window_hh[59:12]};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pad_timer <= 3'd0;
            pad_tree  <= 2'd0;
        end else if (mean3_valid & (mean3_position == 5'd23)) begin
            pad_timer <= 3'd1;
            pad_tree  <= mean3_tree;
        end else if (pad_timer == 3'd4) begin
            pad_timer <= 3'd0;
        end else if (pad_timer != 3'd0) begin
            pad_timer <= pad_timer + 3'd1;
        end
    end

    // ========================================================================
    // Synthesis issue
    // ========================================================================

    reg        issue_low;
    reg        issue_high;
    reg [1:0]  issue_tree;
    reg [4:0]  issue_pair;
    reg [4:0]  high_pair;
    reg [1:0]  high_tree;
    reg [119:0] high_hold;

    wire [4:0] step_pair = pad_step ? ((pad_timer == 3'd2) ? 5'd22 : 5'd23) : mean3_position - 5'd2;
    wire [1:0] step_tree = pad_step ? pad_tree : mean3_tree;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_low  <= 1'b0;
            issue_high <= 1'b0;
        end else begin
            issue_low  <= shift_step & (pad_step | (mean3_position >= 5'd2));
            issue_high <= issue_low;
        end
    end

    always @(posedge clk) begin
        if (shift_step) begin
            issue_tree <= step_tree;
            issue_pair <= step_pair;
        end
        if (issue_low) begin
            high_hold <= {window_hh, window_hl};
            high_pair <= issue_pair;
            high_tree <= issue_tree;
        end
    end

    wire [59:0] synthesis_low  = issue_high ? high_hold[59:0] : window_ll;
    wire [59:0] synthesis_high = issue_high ? high_hold[119:60] : window_lh;
    wire        synthesis_tree = issue_high ? high_tree[0] : issue_tree[0];

    wire [11:0] output_even;
    wire [11:0] output_odd;

    edf_qshift_synthesis u_synthesis (
        .clk         (clk),
        .tree        (synthesis_tree),
        .low_window  (synthesis_low),
        .high_window (synthesis_high),
        .even        (output_even),
        .odd         (output_odd)
    );

    // Tag {valid, array half, tree, pair}, six deep to match the filter
    reg [53:0] output_tags;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            output_tags <= 54'd0;
        end else begin
            output_tags <= {output_tags[44:0], issue_low | issue_high, issue_high,
                            issue_high ? high_tree : issue_tree,
                            issue_high ? high_pair : issue_pair};
        end
    end

    wire [8:0] tag        = output_tags[53:45];
    wire       tag_valid  = tag[8];
    wire       tag_half   = tag[7];
    wire [1:0] tag_tree   = tag[6:5];
    wire       tag_last   = tag[4:0] == 5'd23;

    // ========================================================================
    // Output words
    // ========================================================================

    // Two outputs per pair fill five-value words. Each half (vertical low,
    // vertical high) has its own word under assembly and its own write holder.
    reg [59:0] word_buffer [0:1];
    reg [2:0]  word_fill [0:1];
    reg [3:0]  word_index [0:1];
    reg        hold_valid [0:1];
    reg [59:0] hold_data [0:1];
    reg [8:0]  hold_address [0:1];

    wire [8:0] array_base = window_base + {3'd0, tag_tree, 4'd0} + {5'd0, tag_tree, 2'd0};

    genvar h;

    generate
        for (h = 0; h < 2; h = h + 1) begin : g_output_word
            wire        result    = tag_valid & (tag_half == h);
            wire [2:0]  fill      = word_fill[h];
            wire [59:0] buffer    = word_buffer[h];
            wire        full      = (fill == 3'd3) | (fill == 3'd4) | tag_last;
            wire        write_out = hold_valid[h] & ((h == 0) | ~hold_valid[0]);

            reg [59:0] merged;

            always @(*) begin
                case (fill)
                    3'd0:    merged = {36'd0, output_odd, output_even};
                    3'd1:    merged = {24'd0, output_odd, output_even, buffer[11:0]};
                    3'd2:    merged = {12'd0, output_odd, output_even, buffer[23:0]};
                    3'd3:    merged = {output_odd, output_even, buffer[35:0]};
                    default: merged = {output_even, buffer[47:0]};
                endcase
            end

            always @(posedge clk) begin
                if (result) begin
                    word_buffer[h] <= (fill == 3'd4) ? {48'd0, output_odd} : merged;
                end
                if (result & full) begin
                    hold_data[h]    <= merged;
                    hold_address[h] <= array_base + (h ? 9'd10 : 9'd0) + {5'd0, word_index[h]};
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    word_fill[h]  <= 3'd0;
                    word_index[h] <= 4'd0;
                    hold_valid[h] <= 1'b0;
                end else begin
                    if (result) begin
                        if (tag_last) begin
                            word_fill[h]  <= 3'd0;
                            word_index[h] <= 4'd0;
                        end else begin
                            word_fill[h] <= (fill == 3'd4) ? 3'd1 : (fill == 3'd3) ? 3'd0 : fill + 3'd2;
                            if (full) begin
                                word_index[h] <= word_index[h] + 4'd1;
                            end
                        end
                    end
                    if (result & full) begin
                        hold_valid[h] <= 1'b1;
                    end else if (write_out) begin
                        hold_valid[h] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (~(result & full & hold_valid[h]));
                end
            end
        end
    endgenerate

    assign write_pending = hold_valid[0] | hold_valid[1];

    // ========================================================================
    // Memory requests
    // ========================================================================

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
            if (hold_valid[0]) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= 4'd8;
                mem_address    <= hold_address[0];
                mem_write_data <= {4'd0, hold_data[0]};
            end else if (hold_valid[1]) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= 4'd8;
                mem_address    <= hold_address[1];
                mem_write_data <= {4'd0, hold_data[1]};
            end else if (read_issue) begin
                mem_request <= 1'b1;
                mem_macro   <= (read_step == STEP_LOWPASS) ? {1'b0, read_plane, 1'b0}
                                                          : {1'b0, read_map_plane, 1'b0};
                mem_address <= (read_step == STEP_LOWPASS) ? read_lowpass_address : read_detail_address;
            end
        end
    end

    // ========================================================================
    // Completion
    // ========================================================================

    // The task ends once the last pair of tree 3 has left the filter and
    // both write holders are empty.
    reg       draining;
    reg [3:0] drain_count;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy        <= 1'b0;
            draining    <= 1'b0;
            drain_count <= 4'd0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start & ~busy) begin
                busy <= 1'b1;
            end
            if (issue_high & (high_tree == 2'd3) & (high_pair == 5'd23)) begin
                draining    <= 1'b1;
                drain_count <= 4'd0;
            end else if (draining) begin
                if (drain_count != DRAIN_WAIT) begin
                    drain_count <= drain_count + 4'd1;
                end else if (~write_pending) begin
                    draining <= 1'b0;
                    busy     <= 1'b0;
                    done     <= 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (~(start & busy));
            assert (~(fill_step & pad_step));
            assert (~(mean3_valid & pad_step));
        end
    end

endmodule
