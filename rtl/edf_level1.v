// ============================================================================
// edf_level1.v : level 1 DT-CWT of one plane, one fine row
// ============================================================================

module edf_level1 (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        start,
    input  wire [1:0]  plane,
    input  wire [15:0] fine_row,
    input  wire [15:0] strip_rows,
    input  wire [2:0]  pixel_base,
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
    output reg  [15:0] activity_row,
    output reg  [5:0]  activity_column,
    output reg  [15:0] activity_value
);

    localparam [3:0] SETUP_LAST     = 4'd10;
    localparam [5:0] FRAME_LAST     = 6'd57;
    localparam [5:0] READ_LAST      = 6'd49;
    localparam [5:0] POSITION_FIRST = 6'd4;
    localparam [5:0] POSITION_LAST  = 6'd51;
    localparam [5:0] LOWPASS_FIRST  = 6'd8;
    localparam [5:0] LOWPASS_LAST   = 6'd56;

    // ========================================================================
    // Task control
    // ========================================================================

    // Frames of ten cycles follow the setup, one frame per column pair. A
    // frame reads the six pixel rows of its pair in phases 0 to 5, and phases
    // 6 to 9 carry the writes of the position finished in it. Pair f holds
    // columns 2f-2 and 2f-1 (mirrored), and position n is finished in frame
    // n+4.

    reg        setup_active;
    reg [3:0]  setup_count;
    reg        running;
    reg [5:0]  frame;
    reg [9:0]  phase;
    reg        frame_reading;
    reg        frame_position;
    reg        frame_lowpass;

    reg [1:0]  plane_q;
    reg [15:0] row_q;
    reg [15:0] rows_q;
    reg [2:0]  pixel_base_q;

    wire setup_end = setup_active & (setup_count == SETUP_LAST);
    wire task_end  = running & (frame == FRAME_LAST);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            setup_active <= 1'b0;
            setup_count  <= 4'd0;
            running      <= 1'b0;
            frame        <= 6'd0;
            phase        <= 10'd1;
            done         <= 1'b0;
        end else begin
            done <= task_end;
            if (start) begin
                setup_active <= 1'b1;
                setup_count  <= 4'd0;
            end else if (setup_active) begin
                setup_count <= setup_count + 4'd1;
                if (setup_end) begin
                    setup_active <= 1'b0;
                    running      <= 1'b1;
                    frame        <= 6'd0;
                    phase        <= 10'd1;
                end
            end else if (task_end) begin
                running <= 1'b0;
            end else if (running) begin
                phase <= {phase[8:0], phase[9]};
                if (phase[9]) begin
                    frame <= frame + 6'd1;
                end
            end
        end
    end

    // Frame flags
    // The flags are set for the coming frame, so that the wide selects start
    // from flip-flops.
    wire       frame_advance = setup_end | (running & phase[9]);
    wire [5:0] frame_next    = setup_end ? 6'd0 : frame + 6'd1;
    wire [2:0] lowpass_phase_next;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_reading  <= 1'b0;
            frame_position <= 1'b0;
            frame_lowpass  <= 1'b0;
        end else if (frame_advance) begin
            frame_reading  <= (frame_next <= READ_LAST);
            frame_position <= (frame_next >= POSITION_FIRST) & (frame_next <= POSITION_LAST);
            frame_lowpass  <= (frame_next >= LOWPASS_FIRST) & (frame_next <= LOWPASS_LAST) & (lowpass_phase_next != 3'd3);
        end
    end

    always @(posedge clk) begin
        if (start) begin
            plane_q      <= plane;
            row_q        <= fine_row;
            rows_q       <= strip_rows;
            pixel_base_q <= pixel_base;
        end
    end

    // ========================================================================
    // Pixel ring slots of the six rows
    // ========================================================================

    // Row j = 0..5 is strip row mirror(2k-2+j), kept in slot
    // (pixel_base + row) mod 7. Eight is 1 modulo 7, so the octal digits of
    // the row are summed twice before a last subtraction.

    reg [4:0]  slot_valid;
    reg [17:0] slot_index;
    reg [17:0] slot_mirror_once;
    reg [17:0] slot_mirror_twice;
    reg [5:0]  slot_digit_sum;
    reg [3:0]  slot_fold;
    reg [17:0] slot_list;

    wire slot_issue = setup_active & (setup_count <= 4'd5);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_valid <= 5'd0;
        end else begin
            slot_valid <= {slot_valid[3:0], slot_issue};
        end
    end

    wire [17:0] rows_double = {1'b0, rows_q, 1'b0};

    // First reflection
    wire        once_negative = slot_index[17];
    wire        once_beyond   = ~slot_index[17] & (slot_index[16:0] >= {1'b0, rows_q});
    wire [17:0] once_low      = 18'd0 - slot_index;
    wire [17:0] once_high     = rows_double - 18'd2 - slot_index;

    // Second reflection
    wire        twice_negative = slot_mirror_once[17];
    wire        twice_beyond   = ~slot_mirror_once[17] & (slot_mirror_once[16:0] >= {1'b0, rows_q});
    wire [17:0] twice_low      = 18'd0 - slot_mirror_once;
    wire [17:0] twice_high     = rows_double - 18'd2 - slot_mirror_once;

    wire [15:0] slot_row = slot_mirror_twice[15:0];

    always @(posedge clk) begin
        slot_index <= {1'b0, row_q, 1'b0} + {14'd0, setup_count} - 18'd2;

        if (once_negative) begin
            slot_mirror_once <= once_low;
        end else if (once_beyond) begin
            slot_mirror_once <= once_high;
        end else begin
            slot_mirror_once <= slot_index;
        end

        if (twice_negative) begin
            slot_mirror_twice <= twice_low;
        end else if (twice_beyond) begin
            slot_mirror_twice <= twice_high;
        end else begin
            slot_mirror_twice <= slot_mirror_once;
        end

        slot_digit_sum <= {3'd0, slot_row[2:0]} + {3'd0, slot_row[5:3]} + {3'd0, slot_row[8:6]}
                        + {3'd0, slot_row[11:9]} + {3'd0, slot_row[14:12]} + {5'd0, slot_row[15]}
                        + {3'd0, pixel_base_q};
        slot_fold      <= {1'b0, slot_digit_sum[5:3]} + {1'b0, slot_digit_sum[2:0]};

        if (slot_valid[4]) begin
            if (slot_fold >= 4'd7) begin
                slot_list <= {slot_fold[2:0] - 3'd7, slot_list[17:3]};
            end else begin
                slot_list <= {slot_fold[2:0], slot_list[17:3]};
            end
        end
    end

    // ========================================================================
    // Ring bases
    // ========================================================================

    // Lowpass slot k mod 10 from k mod 5 (sixteen is 1 modulo 5) and the
    // parity of k. These settle during the setup.

    reg [5:0] hex_sum;
    reg [4:0] hex_fold;
    reg [2:0] five_rest;
    reg [8:0] fine_base;
    reg [8:0] lowpass_base;

    wire [3:0] ten_rest = (five_rest[0] == row_q[0]) ? {1'b0, five_rest} : {1'b0, five_rest} + 4'd5;

    // The subtractions below wrap in three bits, hex_fold being at most 18.
    always @(posedge clk) begin
        hex_sum  <= {2'd0, row_q[3:0]} + {2'd0, row_q[7:4]} + {2'd0, row_q[11:8]} + {2'd0, row_q[15:12]};
        hex_fold <= {3'd0, hex_sum[5:4]} + {1'b0, hex_sum[3:0]};

        if (hex_fold >= 5'd15) begin
            five_rest <= hex_fold[2:0] - 3'd7;
        end else if (hex_fold >= 5'd10) begin
            five_rest <= hex_fold[2:0] - 3'd2;
        end else if (hex_fold >= 5'd5) begin
            five_rest <= hex_fold[2:0] - 3'd5;
        end else begin
            five_rest <= hex_fold[2:0];
        end

        case (row_q[1:0])
            2'd0:    fine_base <= 9'd0;
            2'd1:    fine_base <= 9'd108;
            2'd2:    fine_base <= 9'd216;
            default: fine_base <= 9'd324;
        endcase

        case (ten_rest)
            4'd0:    lowpass_base <= 9'd112;
            4'd1:    lowpass_base <= 9'd152;
            4'd2:    lowpass_base <= 9'd192;
            4'd3:    lowpass_base <= 9'd232;
            4'd4:    lowpass_base <= 9'd272;
            4'd5:    lowpass_base <= 9'd312;
            4'd6:    lowpass_base <= 9'd352;
            4'd7:    lowpass_base <= 9'd392;
            4'd8:    lowpass_base <= 9'd432;
            default: lowpass_base <= 9'd472;
        endcase
    end

    // ========================================================================
    // Column pairs
    // ========================================================================

    // From frame 1 on, pair f is word (f-1)/3, pixels 2e and 2e+1 with
    // e = (f-1) mod 3. The first column of a pair is pixel 2s of its select s
    // and the second pixel 2s+1, which also covers the mirrored pairs (2, 1)
    // of frame 0 and (94, 93) of frame 49.

    reg [3:0] pair_word;
    reg [1:0] pair_offset;
    reg [1:0] capture_first_select;
    reg [1:0] capture_second_select;
    reg [2:0] capture_row;

    wire       frame_start_pair = frame == 6'd0;
    wire       frame_end_pair   = frame == READ_LAST;
    wire [3:0] read_word        = frame_end_pair ? 4'd15 : pair_word;
    wire [1:0] first_select     = frame_start_pair ? 2'd1 : (frame_end_pair ? 2'd2 : pair_offset);
    wire [1:0] second_select    = frame_start_pair ? 2'd0 : (frame_end_pair ? 2'd1 : pair_offset);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pair_word             <= 4'd0;
            pair_offset           <= 2'd0;
            capture_first_select  <= 2'd0;
            capture_second_select <= 2'd0;
            capture_row           <= 3'd0;
        end else begin
            if (setup_end) begin
                pair_word   <= 4'd0;
                pair_offset <= 2'd0;
            end else if (running & phase[9] & ~frame_start_pair) begin
                if (pair_offset == 2'd2) begin
                    pair_offset <= 2'd0;
                    pair_word   <= pair_word + 4'd1;
                end else begin
                    pair_offset <= pair_offset + 2'd1;
                end
            end

            // Captures of a pair end in phase 0 of the next frame
            if (running & phase[4]) begin
                capture_first_select  <= first_select;
                capture_second_select <= second_select;
            end

            if (start) begin
                capture_row <= 3'd0;
            end else if (mem_read_valid) begin
                if (capture_row == 3'd5) begin
                    capture_row <= 3'd0;
                end else begin
                    capture_row <= capture_row + 3'd1;
                end
            end
        end
    end

    // ========================================================================
    // Pixel capture
    // ========================================================================

    reg [9:0] bank_first  [0:5];
    reg [9:0] bank_second [0:5];

    reg [9:0] read_first;
    reg [9:0] read_second;

    always @(*) begin
        case (capture_first_select)
            2'd0:    read_first = mem_read_data[9:0];
            2'd1:    read_first = mem_read_data[29:20];
            default: read_first = mem_read_data[49:40];
        endcase
        case (capture_second_select)
            2'd0:    read_second = mem_read_data[19:10];
            2'd1:    read_second = mem_read_data[39:30];
            default: read_second = mem_read_data[59:50];
        endcase
    end

    always @(posedge clk) begin
        if (mem_read_valid) begin
            bank_first[capture_row]  <= read_first;
            bank_second[capture_row] <= read_second;
        end
    end

    // ========================================================================
    // Column filter
    // ========================================================================

    // The pair's first column enters in phase 1 and its second in phase 2,
    // after the last row of the pair arrived in phase 0.

    wire        column_second = phase[2];
    wire [10:0] column_sample0 = {1'b0, column_second ? bank_second[0] : bank_first[0]};
    wire [10:0] column_sample1 = {1'b0, column_second ? bank_second[1] : bank_first[1]};
    wire [10:0] column_sample2 = {1'b0, column_second ? bank_second[2] : bank_first[2]};
    wire [10:0] column_sample3 = {1'b0, column_second ? bank_second[3] : bank_first[3]};
    wire [10:0] column_sample4 = {1'b0, column_second ? bank_second[4] : bank_first[4]};
    wire [10:0] column_sample5 = {1'b0, column_second ? bank_second[5] : bank_first[5]};

    wire [11:0] column_low_a;
    wire [11:0] column_high_a;
    wire [11:0] column_low_b;
    wire [11:0] column_high_b;

    edf_legall_analysis #(
        .WIDTH (11)
    ) u_column_filter (
        .clk     (clk),
        .sample0 (column_sample0),
        .sample1 (column_sample1),
        .sample2 (column_sample2),
        .sample3 (column_sample3),
        .sample4 (column_sample4),
        .sample5 (column_sample5),
        .low_a   (column_low_a),
        .high_a  (column_high_a),
        .low_b   (column_low_b),
        .high_b  (column_high_b)
    );

    // ========================================================================
    // Column window
    // ========================================================================

    // Six filtered columns 2n-2 to 2n+3, oldest first, shifted in phases 5
    // and 6 and read by the row filter from phase 7 to phase 0.

    reg [11:0] window_low_a  [0:5];
    reg [11:0] window_high_a [0:5];
    reg [11:0] window_low_b  [0:5];
    reg [11:0] window_high_b [0:5];

    wire window_shift = phase[5] | phase[6];

    integer shift_index;

    always @(posedge clk) begin
        if (window_shift) begin
            for (shift_index = 0; shift_index < 5; shift_index = shift_index + 1) begin
                window_low_a[shift_index]  <= window_low_a[shift_index+1];
                window_high_a[shift_index] <= window_high_a[shift_index+1];
                window_low_b[shift_index]  <= window_low_b[shift_index+1];
                window_high_b[shift_index] <= window_high_b[shift_index+1];
            end
            window_low_a[5]  <= column_low_a;
            window_high_a[5] <= column_high_a;
            window_low_b[5]  <= column_low_b;
            window_high_b[5] <= column_high_b;
        end
    end

    // ========================================================================
    // Row filter
    // ========================================================================

    // Phases 7, 8, 9 and 0 feed the column lowpass and highpass of column
    // tree a, then those of column tree b.

    reg [11:0] row_sample [0:5];

    integer sample_index;

    always @(*) begin
        for (sample_index = 0; sample_index < 6; sample_index = sample_index + 1) begin
            row_sample[sample_index] = ({12{phase[7]}} & window_low_a[sample_index])
                                     | ({12{phase[8]}} & window_high_a[sample_index])
                                     | ({12{phase[9]}} & window_low_b[sample_index])
                                     | ({12{phase[0]}} & window_high_b[sample_index]);
        end
    end

    wire [12:0] row_low_a;
    wire [12:0] row_high_a;
    wire [12:0] row_low_b;
    wire [12:0] row_high_b;

    edf_legall_analysis #(
        .WIDTH (12)
    ) u_row_filter (
        .clk     (clk),
        .sample0 (row_sample[0]),
        .sample1 (row_sample[1]),
        .sample2 (row_sample[2]),
        .sample3 (row_sample[3]),
        .sample4 (row_sample[4]),
        .sample5 (row_sample[5]),
        .low_a   (row_low_a),
        .high_a  (row_high_a),
        .low_b   (row_low_b),
        .high_b  (row_high_b)
    );

    // ========================================================================
    // Position record
    // ========================================================================

    // Phases 1 to 4 shift in the four row filter results. Entry 0 holds
    // LL and LH of trees aa and ab, entry 1 their HL and HH, entries 2 and 3
    // the same of trees ba and bb.

    reg [51:0] record_entry0;
    reg [51:0] record_entry1;
    reg [51:0] record_entry2;
    reg [51:0] record_entry3;

    wire record_shift = |phase[4:1];

    always @(posedge clk) begin
        if (record_shift) begin
            record_entry0 <= record_entry1;
            record_entry1 <= record_entry2;
            record_entry2 <= record_entry3;
            record_entry3 <= {row_high_b, row_low_b, row_high_a, row_low_a};
        end
    end

    // Entry fields
    wire [12:0] ll_aa = record_entry0[12:0];
    wire [12:0] lh_aa = record_entry0[25:13];
    wire [12:0] ll_ab = record_entry0[38:26];
    wire [12:0] lh_ab = record_entry0[51:39];
    wire [12:0] hl_aa = record_entry1[12:0];
    wire [12:0] hh_aa = record_entry1[25:13];
    wire [12:0] hl_ab = record_entry1[38:26];
    wire [12:0] hh_ab = record_entry1[51:39];
    wire [12:0] ll_ba = record_entry2[12:0];
    wire [12:0] lh_ba = record_entry2[25:13];
    wire [12:0] ll_bb = record_entry2[38:26];
    wire [12:0] lh_bb = record_entry2[51:39];
    wire [12:0] hl_ba = record_entry3[12:0];
    wire [12:0] hh_ba = record_entry3[25:13];
    wire [12:0] hl_bb = record_entry3[38:26];
    wire [12:0] hh_bb = record_entry3[51:39];

    // Level 1 details stay within 12 bits, so they are stored unsaturated.
    wire [143:0] record_details = {hh_bb[11:0], hl_bb[11:0], lh_bb[11:0],
                                   hh_ba[11:0], hl_ba[11:0], lh_ba[11:0],
                                   hh_ab[11:0], hl_ab[11:0], lh_ab[11:0],
                                   hh_aa[11:0], hl_aa[11:0], lh_aa[11:0]};

    wire details_fit = (lh_aa[12] == lh_aa[11]) & (hl_aa[12] == hl_aa[11]) & (hh_aa[12] == hh_aa[11])
                     & (lh_ab[12] == lh_ab[11]) & (hl_ab[12] == hl_ab[11]) & (hh_ab[12] == hh_ab[11])
                     & (lh_ba[12] == lh_ba[11]) & (hl_ba[12] == hl_ba[11]) & (hh_ba[12] == hh_ba[11])
                     & (lh_bb[12] == lh_bb[11]) & (hl_bb[12] == hl_bb[11]) & (hh_bb[12] == hh_bb[11]);

    wire position_end = frame_position & phase[5];

    // ========================================================================
    // Activity
    // ========================================================================

    // Bands LH, HL and HH enter in phases 5, 6 and 7.

    reg [11:0] band_aa;
    reg [11:0] band_ab;
    reg [11:0] band_ba;
    reg [11:0] band_bb;

    always @(*) begin
        band_aa = ({12{phase[5]}} & lh_aa[11:0]) | ({12{phase[6]}} & hl_aa[11:0]) | ({12{phase[7]}} & hh_aa[11:0]);
        band_ab = ({12{phase[5]}} & lh_ab[11:0]) | ({12{phase[6]}} & hl_ab[11:0]) | ({12{phase[7]}} & hh_ab[11:0]);
        band_ba = ({12{phase[5]}} & lh_ba[11:0]) | ({12{phase[6]}} & hl_ba[11:0]) | ({12{phase[7]}} & hh_ba[11:0]);
        band_bb = ({12{phase[5]}} & lh_bb[11:0]) | ({12{phase[6]}} & hl_bb[11:0]) | ({12{phase[7]}} & hh_bb[11:0]);
    end

    wire band_valid = frame_position & (|phase[7:5]);

    wire        activity_ready;
    wire [15:0] activity_sum;

    edf_band_activity u_activity (
        .clk            (clk),
        .reset_n        (reset_n),
        .band_valid     (band_valid),
        .band_first     (phase[5]),
        .band_last      (phase[7]),
        .tree_aa        (band_aa),
        .tree_ab        (band_ab),
        .tree_ba        (band_ba),
        .tree_bb        (band_bb),
        .activity_valid (activity_ready),
        .activity       (activity_sum)
    );

    reg [5:0] activity_position;

    always @(posedge clk) begin
        if (position_end) begin
            activity_position <= frame - POSITION_FIRST;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            activity_valid  <= 1'b0;
            activity_plane  <= 2'd0;
            activity_row    <= 16'd0;
            activity_column <= 6'd0;
            activity_value  <= 16'd0;
        end else begin
            activity_valid <= activity_ready;
            if (activity_ready) begin
                activity_plane  <= plane_q;
                activity_row    <= row_q;
                activity_column <= activity_position;
                activity_value  <= activity_sum;
            end
        end
    end

    // ========================================================================
    // Fine ring packing
    // ========================================================================

    // Positions are 144-bit fields of one continuous 6912-bit row, so the
    // 108 words go out in address order. The packer holds less than 64 bits
    // when a position enters and is emptied by the writes of phases 6 to 8.

    reg [191:0] pack;
    reg [3:0]   pack_fill;
    reg [8:0]   fine_address;

    wire fine_slot = (|phase[8:6]) & (pack_fill >= 4'd4);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pack_fill    <= 4'd0;
            fine_address <= 9'd0;
        end else begin
            if (start) begin
                pack_fill <= 4'd0;
            end else if (position_end) begin
                pack_fill <= pack_fill + 4'd9;
            end else if (fine_slot) begin
                pack_fill <= pack_fill - 4'd4;
            end

            if (setup_end) begin
                fine_address <= fine_base;
            end else if (fine_slot) begin
                fine_address <= fine_address + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (position_end) begin
            case (pack_fill[1:0])
                2'd0:    pack <= {48'd0, record_details};
                2'd1:    pack <= {32'd0, record_details, pack[15:0]};
                2'd2:    pack <= {16'd0, record_details, pack[31:0]};
                default: pack <= {record_details, pack[47:0]};
            endcase
        end else if (fine_slot) begin
            pack <= {64'd0, pack[191:64]};
        end
    end

    // ========================================================================
    // Lowpass ring packing
    // ========================================================================

    // Tree t takes position n in frame n+t+4, so the four trees fill their
    // words in successive frames and one word a frame leaves in phase 9.
    // Positions 48 and 49 enter as zero and fill the last word of each tree.

    reg [11:0] lowpass_delay1;
    reg [11:0] lowpass_delay2a;
    reg [11:0] lowpass_delay2b;
    reg [11:0] lowpass_delay3a;
    reg [11:0] lowpass_delay3b;
    reg [11:0] lowpass_delay3c;
    reg [59:0] lowpass_word0;
    reg [59:0] lowpass_word1;
    reg [59:0] lowpass_word2;
    reg [59:0] lowpass_word3;

    reg [2:0]  lowpass_phase;
    reg [1:0]  lowpass_tree;
    reg [8:0]  lowpass_address;
    reg [59:0] lowpass_word;

    // Saturation to 12 bits
    wire [11:0] saturated_aa = (ll_aa[12] == ll_aa[11]) ? ll_aa[11:0] : {ll_aa[12], {11{~ll_aa[12]}}};
    wire [11:0] saturated_ab = (ll_ab[12] == ll_ab[11]) ? ll_ab[11:0] : {ll_ab[12], {11{~ll_ab[12]}}};
    wire [11:0] saturated_ba = (ll_ba[12] == ll_ba[11]) ? ll_ba[11:0] : {ll_ba[12], {11{~ll_ba[12]}}};
    wire [11:0] saturated_bb = (ll_bb[12] == ll_bb[11]) ? ll_bb[11:0] : {ll_bb[12], {11{~ll_bb[12]}}};

    wire [11:0] lowpass_aa = frame_position ? saturated_aa : 12'd0;
    wire [11:0] lowpass_ab = frame_position ? saturated_ab : 12'd0;
    wire [11:0] lowpass_ba = frame_position ? saturated_ba : 12'd0;
    wire [11:0] lowpass_bb = frame_position ? saturated_bb : 12'd0;

    always @(posedge clk) begin
        if (phase[5]) begin
            lowpass_delay1  <= lowpass_ab;
            lowpass_delay2a <= lowpass_ba;
            lowpass_delay2b <= lowpass_delay2a;
            lowpass_delay3a <= lowpass_bb;
            lowpass_delay3b <= lowpass_delay3a;
            lowpass_delay3c <= lowpass_delay3b;
            lowpass_word0   <= {lowpass_aa, lowpass_word0[59:12]};
            lowpass_word1   <= {lowpass_delay1, lowpass_word1[59:12]};
            lowpass_word2   <= {lowpass_delay2b, lowpass_word2[59:12]};
            lowpass_word3   <= {lowpass_delay3c, lowpass_word3[59:12]};
        end
    end

    always @(*) begin
        case (lowpass_tree)
            2'd0:    lowpass_word = lowpass_word0;
            2'd1:    lowpass_word = lowpass_word1;
            2'd2:    lowpass_word = lowpass_word2;
            default: lowpass_word = lowpass_word3;
        endcase
    end

    // Frame 4 + n has lowpass phase n mod 5, and phase 3 carries no word
    wire lowpass_slot = frame_lowpass & phase[9];

    assign lowpass_phase_next = setup_end ? 3'd1 : ((lowpass_phase == 3'd4) ? 3'd0 : lowpass_phase + 3'd1);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lowpass_phase   <= 3'd0;
            lowpass_tree    <= 2'd0;
            lowpass_address <= 9'd0;
        end else begin
            if (frame_advance) begin
                lowpass_phase <= lowpass_phase_next;
            end

            if (setup_end) begin
                lowpass_tree    <= 2'd0;
                lowpass_address <= lowpass_base;
            end else if (lowpass_slot) begin
                lowpass_tree <= lowpass_tree + 2'd1;
                if (lowpass_tree == 2'd3) begin
                    lowpass_address <= lowpass_address - 9'd29;
                end else begin
                    lowpass_address <= lowpass_address + 9'd10;
                end
            end
        end
    end

    // ========================================================================
    // Memory requests
    // ========================================================================

    wire read_slot = frame_reading & (|phase[5:0]);

    wire [2:0] read_slot_index = ({3{phase[0]}} & slot_list[2:0])
                               | ({3{phase[1]}} & slot_list[5:3])
                               | ({3{phase[2]}} & slot_list[8:6])
                               | ({3{phase[3]}} & slot_list[11:9])
                               | ({3{phase[4]}} & slot_list[14:12])
                               | ({3{phase[5]}} & slot_list[17:15]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            mem_request    <= 1'b0;
            mem_write      <= 1'b0;
            mem_macro      <= 4'd0;
            mem_address    <= 9'd0;
            mem_write_data <= 64'd0;
        end else begin
            if (read_slot) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b0;
                mem_macro      <= {1'b0, plane_q, 1'b1};
                mem_address    <= {2'd0, read_slot_index, read_word};
                mem_write_data <= 64'd0;
            end else if (fine_slot) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= {1'b0, plane_q, 1'b0};
                mem_address    <= fine_address;
                mem_write_data <= pack[63:0];
            end else if (lowpass_slot) begin
                mem_request    <= 1'b1;
                mem_write      <= 1'b1;
                mem_macro      <= {1'b0, plane_q, 1'b1};
                mem_address    <= lowpass_address;
                mem_write_data <= {4'd0, lowpass_word};
            end else begin
                mem_request    <= 1'b0;
                mem_write      <= 1'b0;
                mem_macro      <= 4'd0;
                mem_address    <= 9'd0;
                mem_write_data <= 64'd0;
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(start & (setup_active | running)));
            assert (!position_end | (pack_fill < 4'd4));
            assert (!mem_read_valid | running);
            assert (!mem_read_valid | (|phase[9:5]) | phase[0]);
            assert (!position_end | details_fit);
        end
    end

endmodule
