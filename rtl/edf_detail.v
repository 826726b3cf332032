// ============================================================================
// edf_detail.v : detail part of two fused pixel rows
// ============================================================================

module edf_detail (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [15:0] pair,
    input  wire [15:0] strip_rows,
    output reg         done,

    output reg         mem_request,
    output reg         mem_write,
    output reg  [3:0]  mem_macro,
    output reg  [8:0]  mem_address,
    output reg  [63:0] mem_write_data,
    input  wire        mem_read_valid,
    input  wire [63:0] mem_read_data,

    output reg  [15:0] fine_query_row,
    output reg  [5:0]  fine_query_column,
    input  wire [1:0]  fine_query_plane
);

    localparam [5:0] LAST_COLUMN = 6'd47;
    localparam [5:0] LAST_STEP   = 6'd48;
    localparam [5:0] WRITES      = 6'd48;

    // ========================================================================
    // Task parameters
    // ========================================================================
    // Fine rows i-1, i and i+1 are slots 0, 1 and 2. Each step reads one
    // position of the three slots in a fixed order. At the top edge the order
    // is 1, 2, 0 and at the bottom edge 0, 1, 2, and the mirrored slot (0 or
    // 2), which is always read last, is not read at all but taken from the
    // other two slots, value by value.

    reg        running;
    reg        warmup;
    reg        top_edge;
    reg        bottom_edge;
    reg [15:0] first_row;

    wire [15:0] half_rows   = {1'b0, strip_rows[15:1]};
    wire        start_top   = (pair == 16'd0);
    wire [15:0] pair_before = pair - 16'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            top_edge    <= 1'b0;
            bottom_edge <= 1'b0;
            first_row   <= 16'd0;
        end else if (start) begin
            top_edge    <= start_top;
            bottom_edge <= (pair_before == half_rows - 16'd2);
            first_row   <= start_top ? 16'd0 : pair_before;
        end
    end

    wire any_edge = top_edge | bottom_edge;

    // ========================================================================
    // Detail ring slot of row 2i
    // ========================================================================
    // 2i mod 21 by restoring division over 12 cycles, finished long before
    // the first write.

    reg [15:0] ring_remainder;
    reg [3:0]  remainder_count;
    reg [15:0] ring_modulus;

    always @(*) begin
        case (remainder_count)
            4'd12:   ring_modulus = 16'd43008;
            4'd11:   ring_modulus = 16'd21504;
            4'd10:   ring_modulus = 16'd10752;
            4'd9:    ring_modulus = 16'd5376;
            4'd8:    ring_modulus = 16'd2688;
            4'd7:    ring_modulus = 16'd1344;
            4'd6:    ring_modulus = 16'd672;
            4'd5:    ring_modulus = 16'd336;
            4'd4:    ring_modulus = 16'd168;
            4'd3:    ring_modulus = 16'd84;
            4'd2:    ring_modulus = 16'd42;
            default: ring_modulus = 16'd21;
        endcase
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ring_remainder  <= 16'd0;
            remainder_count <= 4'd0;
        end else if (start) begin
            ring_remainder  <= {pair[14:0], 1'b0};
            remainder_count <= 4'd12;
        end else if (remainder_count != 4'd0) begin
            if (ring_remainder >= ring_modulus) begin
                ring_remainder <= ring_remainder - ring_modulus;
            end
            remainder_count <= remainder_count - 4'd1;
        end
    end

    wire [4:0] upper_slot = ring_remainder[4:0];
    wire [4:0] lower_slot = (upper_slot == 5'd20) ? 5'd0 : upper_slot + 5'd1;

    // ========================================================================
    // Step counters
    // ========================================================================
    // A step has ten cycles: order 0 to 2 with three words each, then one
    // spare cycle (order 3) for a detail write. Steps 0 to 47 read position
    // step, step 48 only closes the windows at the right edge.

    reg [5:0] step;
    reg [1:0] order;
    reg [1:0] word;
    reg [8:0] position_address;
    reg       stepping;
    reg       reading;

    wire step_active = stepping & (order != 2'd3);
    wire read_cycle  = step_active & reading & ~(any_edge & (order == 2'd2));

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            running          <= 1'b0;
            warmup           <= 1'b0;
            stepping         <= 1'b0;
            reading          <= 1'b0;
            step             <= 6'd0;
            order            <= 2'd0;
            word             <= 2'd0;
            position_address <= 9'd0;
        end else if (start) begin
            running          <= 1'b1;
            warmup           <= 1'b1;
            stepping         <= 1'b0;
            reading          <= 1'b0;
            step             <= 6'd0;
            order            <= 2'd0;
            word             <= 2'd0;
            position_address <= 9'd0;
        end else if (done) begin
            running <= 1'b0;
        end else if (warmup) begin
            warmup   <= 1'b0;
            stepping <= 1'b1;
            reading  <= 1'b1;
        end else if (stepping) begin
            if (order == 2'd3) begin
                order    <= 2'd0;
                step     <= step + 6'd1;
                stepping <= (step != LAST_STEP);
                reading  <= (step < LAST_STEP - 6'd1);
                if (step[1:0] == 2'd3) begin
                    position_address <= position_address + 9'd3;
                end else begin
                    position_address <= position_address + 9'd2;
                end
            end else if (word == 2'd2) begin
                word  <= 2'd0;
                order <= order + 2'd1;
            end else begin
                word <= word + 2'd1;
            end
        end
    end

    // ========================================================================
    // Fine map queries
    // ========================================================================
    // The plane of an order is asked two cycles before its first read, so
    // the answer arrives in the cycle that loads that read.

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fine_query_row    <= 16'd0;
            fine_query_column <= 6'd0;
        end else if (start) begin
            fine_query_row    <= start_top ? 16'd0 : pair_before;
            fine_query_column <= 6'd0;
        end else if (step_active & reading & (order == 2'd0) & (word == 2'd1)) begin
            fine_query_row    <= first_row + 16'd1;
            fine_query_column <= step;
        end else if (step_active & reading & (order == 2'd1) & (word == 2'd1) & ~any_edge) begin
            fine_query_row    <= first_row + 16'd2;
            fine_query_column <= step;
        end else if (step_active & (order == 2'd2) & (word == 2'd2) & (step < LAST_COLUMN)) begin
            fine_query_row    <= first_row;
            fine_query_column <= step + 6'd1;
        end
    end

    // ========================================================================
    // Memory requests
    // ========================================================================

    reg  [1:0] plane_hold;
    reg  [8:0] ring_base;
    wire [1:0] ring_slot  = first_row[1:0] + order;
    wire [1:0] read_plane = (word == 2'd0) ? fine_query_plane : plane_hold;

    always @(*) begin
        case (ring_slot)
            2'd0:    ring_base = 9'd0;
            2'd1:    ring_base = 9'd108;
            2'd2:    ring_base = 9'd216;
            default: ring_base = 9'd324;
        endcase
    end

    always @(posedge clk) begin
        if (read_cycle & (word == 2'd0)) begin
            plane_hold <= fine_query_plane;
        end
    end

    reg        upper_valid;
    reg        lower_valid;
    reg [63:0] upper_word;
    reg [63:0] lower_word;
    reg [4:0]  pending_index;
    reg [5:0]  write_count;
    reg        final_write;

    wire       write_cycle   = running & ~read_cycle & (upper_valid | lower_valid);
    wire [4:0] write_slot    = upper_valid ? upper_slot : lower_slot;
    wire [8:0] write_address = {write_slot, 4'd0} + {1'b0, write_slot, 3'd0} + {4'd0, pending_index};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_macro      <= 4'd0;
            mem_address    <= 9'd0;
            mem_write_data <= 64'd0;
        end else if (read_cycle) begin
            mem_request    <= 1'b1;
            mem_write      <= 1'b0;
            mem_macro      <= {1'b0, read_plane, 1'b0};
            mem_address    <= ring_base + position_address + {7'd0, word};
            mem_write_data <= 64'd0;
        end else if (write_cycle) begin
            mem_request    <= 1'b1;
            mem_write      <= 1'b1;
            mem_macro      <= 4'd9;
            mem_address    <= write_address;
            mem_write_data <= upper_valid ? upper_word : lower_word;
        end else begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_macro      <= 4'd0;
            mem_address    <= 9'd0;
            mem_write_data <= 64'd0;
        end
    end

    // ========================================================================
    // Read tags
    // ========================================================================
    // Every step cycle of orders 0 to 2 carries a tag to the cycle of its
    // read data, also when the mirrored slot or step 48 reads nothing, so
    // the windows move on a fixed schedule.

    reg [4:0]  tag_valid;
    reg [4:0]  tag_real;
    reg [9:0]  tag_order;
    reg [9:0]  tag_word;
    reg [29:0] tag_step;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tag_valid <= 5'd0;
            tag_real  <= 5'd0;
        end else begin
            tag_valid <= {tag_valid[3:0], step_active};
            tag_real  <= {tag_real[3:0], read_cycle};
        end
    end

    always @(posedge clk) begin
        tag_order <= {tag_order[7:0], order};
        tag_word  <= {tag_word[7:0], word};
        tag_step  <= {tag_step[23:0], step};
    end

    wire       arrival_valid = tag_valid[4];
    wire       arrival_real  = tag_real[4];
    wire [1:0] arrival_order = tag_order[9:8];
    wire [1:0] arrival_word  = tag_word[9:8];
    wire [5:0] arrival_step  = tag_step[29:24];
    wire       arrival_last  = arrival_valid & (arrival_word == 2'd2);

    // ========================================================================
    // Position windows
    // ========================================================================
    // Each slot keeps positions q-1, q and q+1 (left, centre, right) of its
    // fine row, 144 bits each, and moves by one position per step.

    reg [63:0]  assembly0;
    reg [63:0]  assembly1;
    reg [143:0] position_bits;

    wire [191:0] arrival_bits = {mem_read_data, assembly1, assembly0};

    always @(*) begin
        case (arrival_step[1:0])
            2'd0:    position_bits = arrival_bits[143:0];
            2'd1:    position_bits = arrival_bits[159:16];
            2'd2:    position_bits = arrival_bits[175:32];
            default: position_bits = arrival_bits[191:48];
        endcase
    end

    always @(posedge clk) begin
        if (mem_read_valid & (arrival_word == 2'd0)) begin
            assembly0 <= mem_read_data;
        end
        if (mem_read_valid & (arrival_word == 2'd1)) begin
            assembly1 <= mem_read_data;
        end
    end

    function [1:0] slot_of_order;
        input       top;
        input [1:0] order_index;
        begin
            if (top & (order_index == 2'd0)) begin
                slot_of_order = 2'd1;
            end else if (top & (order_index == 2'd1)) begin
                slot_of_order = 2'd2;
            end else if (top) begin
                slot_of_order = 2'd0;
            end else begin
                slot_of_order = order_index;
            end
        end
    endfunction

    // Window enables are decoded one cycle ahead, from the tag before arrival.
    wire [1:0] ahead_slot = slot_of_order(top_edge, tag_order[7:6]);
    wire       ahead_last = tag_valid[3] & (tag_word[7:6] == 2'd2);

    reg [2:0] window_shift;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            window_shift <= 3'd0;
        end else begin
            window_shift[0] <= ahead_last & (ahead_slot == 2'd0);
            window_shift[1] <= ahead_last & (ahead_slot == 2'd1);
            window_shift[2] <= ahead_last & (ahead_slot == 2'd2);
        end
    end

    reg [143:0] slot0_left;
    reg [143:0] slot0_centre;
    reg [143:0] slot0_right;
    reg [143:0] slot1_left;
    reg [143:0] slot1_centre;
    reg [143:0] slot1_right;
    reg [143:0] slot2_left;
    reg [143:0] slot2_centre;
    reg [143:0] slot2_right;

    always @(posedge clk) begin
        if (window_shift[0]) begin
            slot0_left   <= slot0_centre;
            slot0_centre <= slot0_right;
            slot0_right  <= position_bits;
        end
        if (window_shift[1]) begin
            slot1_left   <= slot1_centre;
            slot1_centre <= slot1_right;
            slot1_right  <= position_bits;
        end
        if (window_shift[2]) begin
            slot2_left   <= slot2_centre;
            slot2_centre <= slot2_right;
            slot2_right  <= position_bits;
        end
    end

    // ========================================================================
    // Launch
    // ========================================================================
    // Once a slot holds position q+1, column q of that slot is filtered in
    // two cycles, pixel column 2q first, while the window stands still.

    reg       launch_valid;
    reg       launch_phase;
    reg [1:0] launch_slot;
    reg       launch_first;
    reg       launch_last;
    reg [5:0] launch_column;
    reg       left_edge;
    reg       right_edge;
    reg [2:0] source_a;
    reg [2:0] source_b;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            launch_valid <= 1'b0;
            launch_phase <= 1'b0;
        end else if (arrival_last & (arrival_step != 6'd0)) begin
            launch_valid <= 1'b1;
            launch_phase <= 1'b0;
        end else if (launch_valid & ~launch_phase) begin
            launch_phase <= 1'b1;
        end else begin
            launch_valid <= 1'b0;
            launch_phase <= 1'b0;
        end
    end

    // The mirrored row takes LH of column tree a and HL, HH of column tree b
    // from source A, the other bands from source B. Sources are one-hot.
    wire [1:0] arrival_slot = slot_of_order(top_edge, arrival_order);
    wire       mirrored     = any_edge & (arrival_order == 2'd2);
    wire [1:0] slot_a       = !mirrored ? arrival_slot : (top_edge ? 2'd2 : 2'd1);
    wire [1:0] slot_b       = !mirrored ? arrival_slot : (top_edge ? 2'd1 : 2'd0);

    always @(posedge clk) begin
        if (arrival_last) begin
            launch_slot   <= arrival_slot;
            launch_first  <= (arrival_order == 2'd0);
            launch_last   <= (arrival_order == 2'd2);
            launch_column <= arrival_step - 6'd1;
            left_edge     <= (arrival_step == 6'd1);
            right_edge    <= (arrival_step == LAST_STEP);
            source_a[0]   <= (slot_a == 2'd0);
            source_a[1]   <= (slot_a == 2'd1);
            source_a[2]   <= (slot_a == 2'd2);
            source_b[0]   <= (slot_b == 2'd0);
            source_b[1]   <= (slot_b == 2'd1);
            source_b[2]   <= (slot_b == 2'd2);
        end
    end

    function [11:0] select_value;
        input [2:0]  source;
        input [11:0] slot0_value;
        input [11:0] slot1_value;
        input [11:0] slot2_value;
        begin
            select_value = (slot0_value & {12{source[0]}}) | (slot1_value & {12{source[1]}}) | (slot2_value & {12{source[2]}});
        end
    endfunction

    // ========================================================================
    // Pipeline control
    // ========================================================================

    reg [5:1]  stage_valid;
    reg [1:0]  stage1_slot;
    reg        stage1_phase;
    reg        stage1_first;
    reg        stage1_last;
    reg [5:0]  stage1_column;
    reg [10:0] stage2_control;
    reg [10:0] stage3_control;
    reg [10:0] stage4_control;
    reg [8:0]  stage5_control;
    reg [5:0]  stage6_control;
    reg [3:0]  result_field;

    always @(posedge clk) begin
        stage1_slot    <= launch_slot;
        stage1_phase   <= launch_phase;
        stage1_first   <= launch_first;
        stage1_last    <= launch_last;
        stage1_column  <= launch_column;
        stage2_control <= {stage1_slot, stage1_phase, stage1_first, stage1_last, stage1_column};
        stage3_control <= stage2_control;
        stage4_control <= stage3_control;
        stage5_control <= stage4_control[8:0];
        stage6_control <= {stage5_control[8], stage5_control[5:1]};
    end

    wire [1:0] stage4_slot        = stage4_control[10:9];
    wire       stage5_phase       = stage5_control[8];
    wire       stage5_first       = stage5_control[7];
    wire       stage5_result      = stage_valid[5] & stage5_control[6];
    wire       stage5_odd_column  = stage5_control[0];
    wire       stage6_phase       = stage6_control[5];
    wire [4:0] stage6_word        = stage6_control[4:0];

    // Result fields of a detail word, one-hot
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid  <= 5'd0;
            result_field <= 4'd0;
        end else begin
            stage_valid     <= {stage_valid[4:1], launch_valid};
            result_field[0] <= stage5_result & ~stage5_odd_column & ~stage5_phase;
            result_field[1] <= stage5_result & ~stage5_odd_column & stage5_phase;
            result_field[2] <= stage5_result & stage5_odd_column & ~stage5_phase;
            result_field[3] <= stage5_result & stage5_odd_column & stage5_phase;
        end
    end

    // ========================================================================
    // Row synthesis per tree
    // ========================================================================
    // Stage 1 forms the tap sums of each band, stage 2 the LeGall synthesis
    // of LH and HH with the rounding constant, stage 3 adds HL and rounds.

    wire [4*17-1:0] lh_filter_bus;
    wire [4*15-1:0] high_round_bus;

    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : tree
            localparam integer ROW_TREE = t % 2;
            localparam integer LH_BIT   = 36 * t;
            localparam integer HL_BIT   = 36 * t + 12;
            localparam integer HH_BIT   = 36 * t + 24;

            // Sources
            wire [2:0] lh_source = (t < 2) ? source_a : source_b;
            wire [2:0] hd_source = (t < 2) ? source_b : source_a;

            wire signed [11:0] lh_left_raw  = select_value(lh_source, slot0_left[LH_BIT +: 12], slot1_left[LH_BIT +: 12], slot2_left[LH_BIT +: 12]);
            wire signed [11:0] lh_centre    = select_value(lh_source, slot0_centre[LH_BIT +: 12], slot1_centre[LH_BIT +: 12], slot2_centre[LH_BIT +: 12]);
            wire signed [11:0] lh_right_raw = select_value(lh_source, slot0_right[LH_BIT +: 12], slot1_right[LH_BIT +: 12], slot2_right[LH_BIT +: 12]);
            wire signed [11:0] hl_left_raw  = select_value(hd_source, slot0_left[HL_BIT +: 12], slot1_left[HL_BIT +: 12], slot2_left[HL_BIT +: 12]);
            wire signed [11:0] hl_centre    = select_value(hd_source, slot0_centre[HL_BIT +: 12], slot1_centre[HL_BIT +: 12], slot2_centre[HL_BIT +: 12]);
            wire signed [11:0] hl_right_raw = select_value(hd_source, slot0_right[HL_BIT +: 12], slot1_right[HL_BIT +: 12], slot2_right[HL_BIT +: 12]);
            wire signed [11:0] hh_left_raw  = select_value(hd_source, slot0_left[HH_BIT +: 12], slot1_left[HH_BIT +: 12], slot2_left[HH_BIT +: 12]);
            wire signed [11:0] hh_centre    = select_value(hd_source, slot0_centre[HH_BIT +: 12], slot1_centre[HH_BIT +: 12], slot2_centre[HH_BIT +: 12]);
            wire signed [11:0] hh_right_raw = select_value(hd_source, slot0_right[HH_BIT +: 12], slot1_right[HH_BIT +: 12], slot2_right[HH_BIT +: 12]);

            // Mirror at columns 0 and 47
            // Row tree a holds LH, HH at odd and HL at even pixel columns,
            // row tree b the opposite, so the mirrored neighbour differs by band.
            wire signed [11:0] lh_left;
            wire signed [11:0] lh_right;
            wire signed [11:0] hl_left;
            wire signed [11:0] hl_right;
            wire signed [11:0] hh_left;
            wire signed [11:0] hh_right;

            if (ROW_TREE == 0) begin : row_tree_a
                assign hl_left  = left_edge  ? hl_right_raw : hl_left_raw;
                assign lh_left  = left_edge  ? lh_centre    : lh_left_raw;
                assign hh_left  = left_edge  ? hh_centre    : hh_left_raw;
                assign hl_right = right_edge ? hl_centre    : hl_right_raw;
                assign lh_right = right_edge ? lh_left_raw  : lh_right_raw;
                assign hh_right = right_edge ? hh_left_raw  : hh_right_raw;
            end else begin : row_tree_b
                assign hl_left  = left_edge  ? hl_centre    : hl_left_raw;
                assign lh_left  = left_edge  ? lh_right_raw : lh_left_raw;
                assign hh_left  = left_edge  ? hh_right_raw : hh_left_raw;
                assign hl_right = right_edge ? hl_left_raw  : hl_right_raw;
                assign lh_right = right_edge ? lh_centre    : lh_right_raw;
                assign hh_right = right_edge ? hh_centre    : hh_right_raw;
            end

            // Tap sums
            // On a pair column the high filter is -2 (centre + neighbour),
            // otherwise 6 centre - (left + right).
            wire               launch_pair   = (ROW_TREE == 0) ? ~launch_phase : launch_phase;
            wire signed [11:0] lh_first      = launch_pair ? lh_centre : lh_left;
            wire signed [11:0] hh_first      = launch_pair ? hh_centre : hh_left;
            wire signed [11:0] lh_second     = (ROW_TREE == 0 && launch_pair) ? lh_left : lh_right;
            wire signed [11:0] hh_second     = (ROW_TREE == 0 && launch_pair) ? hh_left : hh_right;
            wire signed [11:0] hl_neighbour  = (ROW_TREE == 0) ? hl_right : hl_left;
            wire signed [11:0] hl_second     = launch_pair ? hl_centre : hl_neighbour;

            reg signed [12:0] lh_sum;
            reg signed [12:0] hh_sum;
            reg signed [12:0] hl_sum;
            reg signed [11:0] lh_middle;
            reg signed [11:0] hh_middle;

            always @(posedge clk) begin
                lh_sum    <= lh_first + lh_second;
                hh_sum    <= hh_first + hh_second;
                hl_sum    <= hl_centre + hl_second;
                lh_middle <= lh_centre;
                hh_middle <= hh_centre;
            end

            // LeGall synthesis of LH and HH
            wire               stage1_pair      = (ROW_TREE == 0) ? ~stage1_phase : stage1_phase;
            wire signed [16:0] lh_sum_wide      = {{4{lh_sum[12]}}, lh_sum};
            wire signed [16:0] hh_sum_wide      = {{4{hh_sum[12]}}, hh_sum};
            wire signed [16:0] lh_middle_wide   = {{5{lh_middle[11]}}, lh_middle};
            wire signed [16:0] hh_middle_wide   = {{5{hh_middle[11]}}, hh_middle};
            wire signed [16:0] lh_pair_filter   = 17'sd4 - (lh_sum_wide <<< 1);
            wire signed [16:0] hh_pair_filter   = 17'sd4 - (hh_sum_wide <<< 1);
            wire signed [16:0] lh_triple_filter = (lh_middle_wide <<< 2) + (lh_middle_wide <<< 1) - lh_sum_wide + 17'sd4;
            wire signed [16:0] hh_triple_filter = (hh_middle_wide <<< 2) + (hh_middle_wide <<< 1) - hh_sum_wide + 17'sd4;

            reg signed [16:0] lh_filter;
            reg signed [16:0] hh_filter;
            reg signed [12:0] hl_delayed;

            always @(posedge clk) begin
                lh_filter  <= stage1_pair ? lh_pair_filter : lh_triple_filter;
                hh_filter  <= stage1_pair ? hh_pair_filter : hh_triple_filter;
                hl_delayed <= hl_sum;
            end

            // HL and HH rounded
            wire signed [17:0] hl_wide    = {{5{hl_delayed[12]}}, hl_delayed};
            wire signed [17:0] hh_wide    = {hh_filter[16], hh_filter};
            wire signed [17:0] high_total = (hl_wide <<< 2) + hh_wide;

            reg signed [14:0] high_round;

            always @(posedge clk) begin
                high_round <= high_total[17:3];
            end

            assign lh_filter_bus[17 * t +: 17]  = lh_filter;
            assign high_round_bus[15 * t +: 15] = high_round;
        end
    endgenerate

    // ========================================================================
    // Row tree sums
    // ========================================================================

    wire signed [13:0] lh_round0 = lh_filter_bus[16:3];
    wire signed [13:0] lh_round1 = lh_filter_bus[33:20];
    wire signed [13:0] lh_round2 = lh_filter_bus[50:37];
    wire signed [13:0] lh_round3 = lh_filter_bus[67:54];
    wire signed [14:0] high_round0 = high_round_bus[14:0];
    wire signed [14:0] high_round1 = high_round_bus[29:15];
    wire signed [14:0] high_round2 = high_round_bus[44:30];
    wire signed [14:0] high_round3 = high_round_bus[59:45];

    reg signed [14:0] low_sum0;
    reg signed [14:0] low_sum1;
    reg signed [14:0] low_delayed0;
    reg signed [14:0] low_delayed1;
    reg signed [15:0] high_sum0;
    reg signed [15:0] high_sum1;

    always @(posedge clk) begin
        low_sum0     <= lh_round0 + lh_round1;
        low_sum1     <= lh_round2 + lh_round3;
        low_delayed0 <= low_sum0;
        low_delayed1 <= low_sum1;
        high_sum0    <= high_round0 + high_round1;
        high_sum1    <= high_round2 + high_round3;
    end

    // ========================================================================
    // Column synthesis weights
    // ========================================================================
    // Weights of (low a, high a, low b, high b) for pixel row 2i and 2i+1,
    // by slot: slot 0 (0, -2, 4, -1) and (0, -1, 0, 0), slot 1 (8, -2, 4, 6)
    // and (4, 6, 8, -2), slot 2 (0, 0, 0, -1) and (4, -1, 0, -2).

    wire signed [20:0] low0  = {{6{low_delayed0[14]}}, low_delayed0};
    wire signed [20:0] low1  = {{6{low_delayed1[14]}}, low_delayed1};
    wire signed [20:0] high0 = {{5{high_sum0[15]}}, high_sum0};
    wire signed [20:0] high1 = {{5{high_sum1[15]}}, high_sum1};

    reg signed [20:0] upper_low_term0;
    reg signed [20:0] upper_low_term1;
    reg signed [20:0] upper_high_term0;
    reg signed [20:0] upper_high_term1;
    reg signed [20:0] upper_high_term2;
    reg signed [20:0] lower_low_term0;
    reg signed [20:0] lower_low_term1;
    reg signed [20:0] lower_high_term0;
    reg signed [20:0] lower_high_term1;
    reg signed [20:0] lower_high_term2;

    always @(*) begin
        upper_low_term0  = 21'sd0;
        upper_low_term1  = 21'sd0;
        upper_high_term0 = 21'sd0;
        upper_high_term1 = 21'sd0;
        upper_high_term2 = 21'sd0;
        lower_low_term0  = 21'sd0;
        lower_low_term1  = 21'sd0;
        lower_high_term0 = 21'sd0;
        lower_high_term1 = 21'sd0;
        lower_high_term2 = 21'sd0;
        case (stage4_slot)
            2'd0: begin
                upper_low_term1  = low1 <<< 2;
                upper_high_term0 = -(high0 <<< 1);
                upper_high_term1 = -high1;
                lower_high_term0 = -high0;
            end
            2'd1: begin
                upper_low_term0  = low0 <<< 3;
                upper_low_term1  = low1 <<< 2;
                upper_high_term0 = -(high0 <<< 1);
                upper_high_term1 = high1 <<< 2;
                upper_high_term2 = high1 <<< 1;
                lower_low_term0  = low0 <<< 2;
                lower_low_term1  = low1 <<< 3;
                lower_high_term0 = high0 <<< 2;
                lower_high_term1 = high0 <<< 1;
                lower_high_term2 = -(high1 <<< 1);
            end
            default: begin
                upper_high_term1 = -high1;
                lower_low_term0  = low0 <<< 2;
                lower_high_term0 = -high0;
                lower_high_term2 = -(high1 <<< 1);
            end
        endcase
    end

    reg signed [20:0] upper_low_weighted;
    reg signed [20:0] upper_high_weighted;
    reg signed [20:0] lower_low_weighted;
    reg signed [20:0] lower_high_weighted;

    always @(posedge clk) begin
        upper_low_weighted  <= upper_low_term0 + upper_low_term1;
        upper_high_weighted <= upper_high_term0 + upper_high_term1 + upper_high_term2;
        lower_low_weighted  <= lower_low_term0 + lower_low_term1;
        lower_high_weighted <= lower_high_term0 + lower_high_term1 + lower_high_term2;
    end

    // ========================================================================
    // Column accumulation
    // ========================================================================
    // One accumulator per pixel row and column parity. Order 0 starts it
    // with the rounding constant 16.

    reg signed [21:0] upper_even_total;
    reg signed [21:0] upper_odd_total;
    reg signed [21:0] lower_even_total;
    reg signed [21:0] lower_odd_total;

    wire signed [21:0] upper_base = stage5_first ? 22'sd16 : (stage5_phase ? upper_odd_total : upper_even_total);
    wire signed [21:0] lower_base = stage5_first ? 22'sd16 : (stage5_phase ? lower_odd_total : lower_even_total);
    wire signed [21:0] upper_next = upper_base + upper_low_weighted + upper_high_weighted;
    wire signed [21:0] lower_next = lower_base + lower_low_weighted + lower_high_weighted;

    always @(posedge clk) begin
        if (stage_valid[5] & ~stage5_phase) begin
            upper_even_total <= upper_next;
            lower_even_total <= lower_next;
        end
        if (stage_valid[5] & stage5_phase) begin
            upper_odd_total <= upper_next;
            lower_odd_total <= lower_next;
        end
    end

    // ========================================================================
    // Rounding and saturation
    // ========================================================================

    function [15:0] saturate_detail;
        input signed [21:0] total;
        reg   signed [16:0] scaled;
        begin
            scaled = total[21:5];
            if (scaled > 17'sd8191) begin
                saturate_detail = 16'sd8191;
            end else if (scaled < -17'sd8192) begin
                saturate_detail = -16'sd8192;
            end else begin
                saturate_detail = scaled[15:0];
            end
        end
    endfunction

    wire [15:0] upper_detail = saturate_detail(stage6_phase ? upper_odd_total : upper_even_total);
    wire [15:0] lower_detail = saturate_detail(stage6_phase ? lower_odd_total : lower_even_total);

    // ========================================================================
    // Detail words
    // ========================================================================

    reg [47:0] upper_collect;
    reg [47:0] lower_collect;

    always @(posedge clk) begin
        if (result_field[0]) begin
            upper_collect[15:0] <= upper_detail;
            lower_collect[15:0] <= lower_detail;
        end
        if (result_field[1]) begin
            upper_collect[31:16] <= upper_detail;
            lower_collect[31:16] <= lower_detail;
        end
        if (result_field[2]) begin
            upper_collect[47:32] <= upper_detail;
            lower_collect[47:32] <= lower_detail;
        end
        if (result_field[3]) begin
            upper_word    <= {upper_detail, upper_collect};
            lower_word    <= {lower_detail, lower_collect};
            pending_index <= stage6_word;
        end
    end

    // Row 2i is written first, in the next cycle without a read.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            upper_valid <= 1'b0;
            lower_valid <= 1'b0;
            write_count <= 6'd0;
            final_write <= 1'b0;
            done        <= 1'b0;
        end else begin
            done        <= final_write;
            final_write <= 1'b0;
            if (start) begin
                write_count <= 6'd0;
            end else if (write_cycle) begin
                write_count <= write_count + 6'd1;
                final_write <= (write_count == WRITES - 6'd1);
            end
            if (result_field[3]) begin
                upper_valid <= 1'b1;
                lower_valid <= 1'b1;
            end else if (write_cycle & upper_valid) begin
                upper_valid <= 1'b0;
            end else if (write_cycle) begin
                lower_valid <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(start & running));
            assert (!running | warmup | (mem_read_valid == (arrival_valid & arrival_real)));
            assert (!result_field[3] | !(upper_valid | lower_valid));
            assert (!write_cycle | (remainder_count == 4'd0));
        end
    end

endmodule
