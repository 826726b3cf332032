// ============================================================================
// edf_level2.v : level 2 Q-shift analysis of every plane
// ============================================================================

module edf_level2 (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [2:0]   frame_period,
    input  wire [1:0]   frame_turn,
    input  wire [2:0]   frame_iota,
    input  wire         frame_work,
    input  wire         frame_work_next,
    input  wire [15:0]  frame_number,
    input  wire         frame_last,

    input  wire [7:0]   strip_table_valid,
    input  wire [23:0]  strip_table_planes,
    input  wire [127:0] strip_table_start_frame,
    input  wire [127:0] strip_table_rows,
    input  wire [7:0]   strip_table_rows_known,

    input  wire [255:0] read_data_a,
    input  wire [255:0] read_data_b,

    output wire [3:0]   l2_request_a,
    output wire [3:0]   l2_request_b,
    output wire [35:0]  l2_address_a,
    output wire [35:0]  l2_address_b,

    output wire [7:0]   word_push_l2,
    output wire [71:0]  word_address_l2,
    output wire [511:0] word_data_l2,

    output wire         coarse_activity_valid,
    output wire [15:0]  coarse_activity,
    output wire [1:0]   coarse_plane,
    output wire [4:0]   coarse_position,

    output reg          lowpass_valid,
    output reg  [47:0]  lowpass_values,
    output reg  [1:0]   lowpass_plane,
    output reg  [4:0]   lowpass_position
);

    localparam [8:0] COARSE_BASE = 9'd400;

    // ========================================================================
    // Coarse row of the next frame group
    // ========================================================================

    // Coarse row M (global) runs in the four working frames 4(M+4) to
    // 4(M+4)+3, and its slice 31 of planes 2 and 3 in period 0 of the frame
    // after them.

    reg  [2:0]  strip_pointer;
    reg  [4:0]  number_mod24;

    reg         job_valid;
    reg         job_last;
    reg  [2:0]  job_planes;
    reg         job_parity;
    reg  [23:0] job_slots;

    reg         previous_valid;
    reg  [2:0]  previous_planes;
    reg         previous_parity;
    reg  [23:0] previous_slots;

    reg         next_valid;
    reg         next_last;
    reg  [2:0]  next_planes;
    reg         next_parity;
    reg  [23:0] next_slots;

    wire [1:0]  group_frame   = frame_number[1:0];
    wire [15:0] next_number   = frame_number + {15'd0, frame_work};
    wire        strip_ends    = job_valid && job_last && (next_number[1:0] == 2'd0);
    wire [2:0]  next_pointer  = strip_pointer + {2'b00, strip_ends};

    // M mod 6 of the next group, from the frame number mod 24
    wire [4:0]  next_mod24    = (frame_work && (number_mod24 == 5'd23)) ? 5'd0 : number_mod24 + {4'd0, frame_work};
    wire [2:0]  group_mod6    = next_mod24[4:2];
    wire [2:0]  coarse_mod6   = (group_mod6 >= 3'd4) ? group_mod6 - 3'd4 : group_mod6 + 3'd2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            number_mod24 <= 5'd0;
        end else if (frame_last && frame_work) begin
            number_mod24 <= next_mod24;
        end
    end

    // The next row is worked out in five register steps, one add each. Its
    // inputs hold for the whole frame and it is used in cycle 190 or later.
    reg  [15:0] lookup_number;
    reg  [15:0] lookup_start;
    reg  [15:0] lookup_rows;
    reg         lookup_known;
    reg         lookup_valid;
    reg  [2:0]  lookup_planes;
    reg  [2:0]  lookup_mod6;

    reg  [15:0] relative;
    reg  [15:0] relative_rows;
    reg         relative_known;
    reg         relative_valid;
    reg  [2:0]  relative_planes;
    reg         relative_start;
    reg  [2:0]  relative_mod6;

    reg  [13:0] coarse_row;
    reg  [16:0] row_excess;
    reg  [15:0] coarse_rows;
    reg         coarse_known;
    reg         coarse_valid;
    reg  [2:0]  coarse_planes;
    reg         coarse_start;
    reg  [2:0]  coarse_mod;

    reg  [3:0]  edge_distance;
    reg  [1:0]  edge_row;
    reg         edge_known;
    reg         edge_valid;
    reg  [2:0]  edge_planes;
    reg         edge_parity;
    reg  [2:0]  edge_mod;

    wire [16:0] row_room = {1'b0, coarse_rows[15:1]} - {2'b00, coarse_row, 1'b0};

    always @(posedge clk) begin
        lookup_number   <= next_number;
        lookup_start    <= strip_table_start_frame[16*next_pointer +: 16];
        lookup_rows     <= strip_table_rows[16*next_pointer +: 16];
        lookup_known    <= strip_table_rows_known[next_pointer];
        lookup_valid    <= strip_table_valid[next_pointer];
        lookup_planes   <= strip_table_planes[3*next_pointer +: 3];
        lookup_mod6     <= coarse_mod6;

        relative        <= lookup_number - lookup_start;
        relative_rows   <= lookup_rows;
        relative_known  <= lookup_known;
        relative_valid  <= lookup_valid;
        relative_planes <= lookup_planes;
        relative_start  <= lookup_start[2];
        relative_mod6   <= lookup_mod6;

        coarse_row      <= relative[15:2] - 14'd4;
        row_excess      <= {1'b0, relative} - {1'b0, relative_rows} - 17'd16;
        coarse_rows     <= relative_rows;
        coarse_known    <= relative_known;
        coarse_valid    <= relative_valid && !relative[15] && (relative >= 16'd16);
        coarse_planes   <= relative_planes;
        coarse_start    <= relative_start;
        coarse_mod      <= relative_mod6;

        edge_distance   <= (row_room[16:4] != 13'd0) ? 4'd15 : row_room[3:0];
        edge_row        <= (coarse_row >= 14'd3) ? 2'd3 : coarse_row[1:0];
        edge_known      <= coarse_known;
        edge_valid      <= coarse_valid && !(coarse_known && !row_excess[16]);
        edge_planes     <= coarse_planes;
        edge_parity     <= coarse_row[0] ^ coarse_start;
        edge_mod        <= coarse_mod;
    end

    // Fine row 2m + d of entry r, mirrored over H/2, as the ring slot
    // (J mod 12) div 2 of its global fine row J = 2M + (j - 2m). The offset
    // x = j - 2m is mirrored at the top (x < -2m) and at the bottom
    // (x >= H/2 - 2m), at H = 8 twice. Rows m >= 3 are never at the top.
    function [2:0] row_slot;
        input [1:0] row;
        input [3:0] distance;
        input       known;
        input [2:0] mod6;
        input [3:0] offset;
        reg signed [6:0] shift;
        reg signed [6:0] twice;
        reg signed [6:0] room;
        reg signed [6:0] ring;
        begin
            shift = {{3{offset[3]}}, offset};
            twice = {4'd0, row, 1'b0};
            room  = {3'd0, distance};
            if ((row != 2'd3) && (shift < -twice)) begin
                shift = -shift - twice - twice;
            end
            if (known && (shift >= room)) begin
                shift = room + room - 7'sd2 - shift;
            end
            if ((row != 2'd3) && (shift < -twice)) begin
                shift = -shift - twice - twice;
            end
            ring = shift + {3'd0, mod6, 1'b0};
            if (ring < 0) begin
                ring = ring + 7'sd12;
            end else if (ring >= 7'sd12) begin
                ring = ring - 7'sd12;
            end
            row_slot = ring[3:1];
        end
    endfunction

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            next_valid  <= 1'b0;
            next_last   <= 1'b0;
            next_planes <= 3'd0;
            next_parity <= 1'b0;
            next_slots  <= 24'd0;
        end else begin
            next_valid  <= edge_valid;
            next_last   <= edge_known && (edge_distance == 4'd2);
            next_planes <= edge_planes;
            next_parity <= edge_parity;
            next_slots  <= {
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'd5),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'd2),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'd3),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'd0),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'd1),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'hE),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'hF),
                row_slot(edge_row, edge_distance, edge_known, edge_mod, 4'hC)
            };
        end
    end

    wire group_start = frame_last && frame_work_next && (next_number[1:0] == 2'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strip_pointer   <= 3'd0;
            job_valid       <= 1'b0;
            job_last        <= 1'b0;
            job_planes      <= 3'd0;
            job_parity      <= 1'b0;
            job_slots       <= 24'd0;
            previous_valid  <= 1'b0;
            previous_planes <= 3'd0;
            previous_parity <= 1'b0;
            previous_slots  <= 24'd0;
        end else if (group_start) begin
            strip_pointer   <= next_pointer;
            job_valid       <= next_valid;
            job_last        <= next_last;
            job_planes      <= next_planes;
            job_parity      <= next_parity;
            job_slots       <= next_slots;
            previous_valid  <= job_valid;
            previous_planes <= job_planes;
            previous_parity <= job_parity;
            previous_slots  <= job_slots;
        end
    end

    // ========================================================================
    // Read requests
    // ========================================================================

    // The request register of slot t is loaded in t-2 and presented in t-1.
    // Plane p reads in turn p+2. Planes 2 and 3 run one period behind, so in
    // period 0 of a group's first frame they finish the previous row.
    wire       ahead_carry  = (frame_iota >= 3'd4);
    wire [2:0] ahead_iota   = ahead_carry ? frame_iota - 3'd4 : frame_iota + 3'd2;
    wire [1:0] ahead_turn   = frame_turn + {1'b0, ahead_carry};
    wire       ahead_roll   = ahead_carry && (frame_turn == 2'd3);
    wire [2:0] ahead_period = frame_period + {2'b00, ahead_roll};
    wire       ahead_next   = ahead_roll && (frame_period == 3'd7);
    wire [1:0] ahead_group  = ahead_next ? next_number[1:0] : group_frame;
    wire [1:0] ahead_plane  = ahead_turn - 2'd2;
    wire       ahead_behind = ahead_plane[1];
    wire       ahead_old    = ahead_behind && (ahead_group == 2'd0) && (ahead_period == 3'd0) && !ahead_next;

    wire        ahead_valid  = ahead_old ? previous_valid : job_valid;
    wire [2:0]  ahead_planes = ahead_old ? previous_planes : job_planes;
    wire        ahead_parity = ahead_old ? previous_parity : job_parity;
    wire [23:0] ahead_slots  = ahead_old ? previous_slots : job_slots;
    wire [4:0]  ahead_slice  = {ahead_group, ahead_period} - {4'd0, ahead_behind};

    // Entries k of the slice: 0 to 5 in pairs in cycles 0 to 2, then 6, 7, 8
    wire [3:0]  entry_k      = (ahead_iota < 3'd3) ? {ahead_iota, 1'b0} : {1'b0, ahead_iota} + 4'd3;
    wire [8:0]  entry_first  = {ahead_slice, 3'b000} + {4'd0, ahead_slice} + {5'd0, entry_k};
    wire [8:0]  entry_second = entry_first + 9'd1;
    wire        entry_pair   = (ahead_iota < 3'd3);
    wire [8:0]  entry_even   = entry_first[0] ? entry_second : entry_first;
    wire [8:0]  entry_odd    = entry_first[0] ? entry_first : entry_second;
    wire [2:0]  slot_even    = ahead_slots[3*entry_even[2:0] +: 3];
    wire [2:0]  slot_odd     = ahead_slots[3*entry_odd[2:0] +: 3];

    function [8:0] lowpass_address;
        input [2:0] slot;
        input [5:0] word;
        reg   [8:0] base;
        begin
            case (slot)
                3'd0:    base = 9'd184;
                3'd1:    base = 9'd220;
                3'd2:    base = 9'd256;
                3'd3:    base = 9'd292;
                3'd4:    base = 9'd328;
                default: base = 9'd364;
            endcase
            lowpass_address = base + {3'b000, word};
        end
    endfunction

    wire ahead_issue = ahead_valid && ({1'b0, ahead_plane} < ahead_planes);

    reg        request_valid;
    reg        request_a;
    reg        request_b;
    reg        request_first;
    reg  [1:0] request_plane;
    reg  [8:0] request_address_a;
    reg  [8:0] request_address_b;
    reg  [4:0] request_slice;
    reg        request_parity;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
            request_a     <= 1'b0;
            request_b     <= 1'b0;
        end else begin
            request_valid <= ahead_issue;
            request_a     <= ahead_issue && (entry_pair || !entry_first[0]);
            request_b     <= ahead_issue && (entry_pair || entry_first[0]);
        end
    end

    always @(posedge clk) begin
        request_first     <= (ahead_iota == 3'd0);
        request_plane     <= ahead_plane;
        request_address_a <= lowpass_address(slot_even, entry_even[8:3]);
        request_address_b <= lowpass_address(slot_odd, entry_odd[8:3]);
        request_slice     <= ahead_slice;
        request_parity    <= ahead_parity;
    end

    wire request_gate = frame_last ? frame_work_next : frame_work;
    wire request_live = request_valid && request_gate;

    genvar plane;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : requests
            assign l2_request_a[plane]        = request_live && request_a && (request_plane == plane);
            assign l2_request_b[plane]        = request_live && request_b && (request_plane == plane);
            assign l2_address_a[9*plane +: 9] = request_address_a;
            assign l2_address_b[9*plane +: 9] = request_address_b;
        end
    endgenerate

    // ========================================================================
    // Turn tokens
    // ========================================================================

    reg [3:0] token_valid;
    reg [4:0] token_slice  [0:3];
    reg       token_parity [0:3];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_valid <= 4'd0;
        end else if (frame_iota == 3'd5) begin
            token_valid[frame_turn - 2'd1] <= request_live;
        end
    end

    always @(posedge clk) begin
        if (request_live && request_first) begin
            token_slice[request_plane]  <= request_slice;
            token_parity[request_plane] <= request_parity;
        end
    end

    // ========================================================================
    // Captured entries
    // ========================================================================

    // The entries of a turn's slots are captured two cycles later, so the
    // plane of a capture is that of the turn two cycles back.
    wire       capture_early = (frame_iota < 3'd2);
    wire [2:0] capture_iota  = capture_early ? frame_iota + 3'd4 : frame_iota - 3'd2;
    wire [1:0] capture_plane = frame_turn - {1'b0, capture_early} - 2'd2;
    wire       capture_valid = token_valid[capture_plane];
    wire [4:0] capture_slice = token_slice[capture_plane];

    wire [3:0] capture_k     = (capture_iota < 3'd3) ? {capture_iota, 1'b0} : {1'b0, capture_iota} + 4'd3;
    wire [8:0] capture_first = {capture_slice, 3'b000} + {4'd0, capture_slice} + {5'd0, capture_k};
    wire [8:0] capture_next  = capture_first + 9'd1;
    wire       capture_pair  = (capture_iota < 3'd3);

    wire [63:0] data_a = read_data_a[64*capture_plane +: 64];
    wire [63:0] data_b = read_data_b[64*capture_plane +: 64];

    // Entry e sits in macro e mod 2
    wire [2:0]  first_row   = capture_first[2:0];
    wire [2:0]  second_row  = capture_next[2:0];
    wire        second_live = capture_valid && capture_pair;

    // The word is complete when its row 7 arrives
    wire        complete_first  = capture_valid && (first_row == 3'd7);
    wire        complete_second = second_live && (second_row == 3'd7);
    wire        word_complete   = complete_first || complete_second;
    wire [5:0]  word_index      = complete_second ? capture_next[8:3] : capture_first[8:3];

    // ========================================================================
    // Word staging
    // ========================================================================

    // Rows 0 to 6 of each plane's unfinished word, and the top byte of each
    // row of its previous word, where a field may start. Row r of a word is
    // entry r mod 8, so it always comes from macro r mod 2.
    reg  [63:0]  straddle [0:3];
    wire [447:0] staging  [0:3];

    wire [7:0] load_first  = capture_valid ? (8'd1 << first_row) : 8'd0;
    wire [7:0] load_second = second_live ? (8'd1 << second_row) : 8'd0;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : stages
            reg [63:0] rows [0:6];

            integer index;

            always @(posedge clk) begin
                for (index = 0; index < 7; index = index + 1) begin
                    if ((capture_plane == plane) && (load_first[index] || load_second[index])) begin
                        rows[index] <= index[0] ? data_b : data_a;
                    end
                end
            end

            assign staging[plane] = {rows[6], rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]};
        end
    endgenerate

    wire [447:0] plane_staging  = staging[capture_plane];
    wire [63:0]  plane_straddle = straddle[capture_plane];

    reg [63:0] word_rows [0:7];

    integer row;

    always @(*) begin
        for (row = 0; row < 7; row = row + 1) begin
            word_rows[row] = plane_staging[64*row +: 64];
        end
        if (complete_second && (first_row == 3'd6)) begin
            word_rows[6] = data_a;
        end
        word_rows[7] = data_b;
    end

    always @(posedge clk) begin
        if (word_complete) begin
            straddle[capture_plane] <= {
                word_rows[7][63:56], word_rows[6][63:56], word_rows[5][63:56], word_rows[4][63:56],
                word_rows[3][63:56], word_rows[2][63:56], word_rows[1][63:56], word_rows[0][63:56]
            };
        end
    end

    // ========================================================================
    // Column filter
    // ========================================================================

    // Words 3g, 3g+1 and 3g+2 complete fields 16g to 16g+4, 16g+5 to 16g+9
    // and 16g+10 to 16g+15. Field slot i of the word starts at bit
    // 8 - 4 (w mod 3) + 12i of the row with the previous top byte below it.
    wire [3:0] word_group = word_index / 3;
    wire [1:0] word_type  = word_index % 3;


    // Rows 0 to 7 hold fine rows 2m-4, 2m-1, 2m-2, 2m+1, 2m, 2m+3, 2m+2,
    // 2m+5, the taps 0, 3, 2, 5, 4, 7, 6 and 9. Field 16g + i takes tree
    // bit 1 of i, and a tree b field gets its taps in reverse order.
    reg [79:0] field_rows [0:7];
    reg [11:0] field_tap  [0:5][0:7];
    reg [11:0] field_value;

    function [2:0] tap_row;
        input [1:0] index;
        input [2:0] tap;
        reg   [2:0] order;
        begin
            case (tap)
                3'd0:    order = 3'd0;
                3'd1:    order = 3'd2;
                3'd2:    order = 3'd1;
                3'd3:    order = 3'd4;
                3'd4:    order = 3'd3;
                3'd5:    order = 3'd6;
                3'd6:    order = 3'd5;
                default: order = 3'd7;
            endcase
            tap_row = index[1] ? 3'd7 - order : order;
        end
    endfunction

    integer slot;
    integer tap;

    always @(*) begin
        for (row = 0; row < 8; row = row + 1) begin
            field_rows[row] = {8'd0, word_rows[row], plane_straddle[8*row +: 8]};
        end
        for (slot = 0; slot < 6; slot = slot + 1) begin
            for (tap = 0; tap < 8; tap = tap + 1) begin
                case (word_type)
                    2'd0:    field_value = field_rows[tap_row(slot[1:0], tap[2:0])][12*slot+8 +: 12];
                    2'd1:    field_value = field_rows[tap_row(slot[1:0] + 2'd1, tap[2:0])][12*slot+4 +: 12];
                    default: field_value = field_rows[tap_row(slot[1:0] + 2'd2, tap[2:0])][12*slot +: 12];
                endcase
                field_tap[slot][tap] = field_value;
            end
        end
    end

    // Three filters take a word in two cycles, fields 0 to 2 and then 3 to
    // 5. A word that completes while the filters finish the previous one
    // starts a cycle later from the holding registers. At most two words
    // complete in any three cycles, so one waiting word is enough.
    reg  [287:0] hold_first;
    reg  [287:0] hold_second;
    reg          first_due;
    reg          second_due;
    reg          hold_late;
    reg  [1:0]   hold_plane;
    reg  [1:0]   hold_type;
    reg  [3:0]   hold_group;
    reg          hold_parity;

    wire [287:0] direct_first;
    wire [287:0] direct_second;

    genvar field;
    genvar tap_index;

    generate
        for (field = 0; field < 3; field = field + 1) begin : halves
            for (tap_index = 0; tap_index < 8; tap_index = tap_index + 1) begin : taps
                assign direct_first[96*field + 12*tap_index +: 12]  = field_tap[field][tap_index];
                assign direct_second[96*field + 12*tap_index +: 12] = field_tap[field+3][tap_index];
            end
        end
    endgenerate

    wire start_direct = word_complete && !first_due && !second_due;
    wire start_held   = word_complete && second_due;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_due  <= 1'b0;
            second_due <= 1'b0;
        end else begin
            first_due  <= start_held;
            second_due <= start_direct || first_due;
        end
    end

    always @(posedge clk) begin
        if (start_held) begin
            hold_first <= direct_first;
        end
        if (word_complete) begin
            hold_second <= direct_second;
            hold_late   <= start_held;
            hold_plane  <= capture_plane;
            hold_type   <= word_type;
            hold_group  <= word_group;
            hold_parity <= token_parity[capture_plane];
        end
    end

    // The held taps are chosen from registers, so a word that starts at once
    // passes a single multiplexer
    wire [287:0] held_taps   = first_due ? hold_first : hold_second;
    wire [287:0] filter_taps = (first_due || second_due) ? held_taps : direct_first;

    wire [25:0] filter_out [0:2];

    generate
        for (field = 0; field < 3; field = field + 1) begin : columns
            wire [13:0] low;
            wire [13:0] high;

            edf_qshift_analysis #(
                .WIDTH (12)
            ) u_column (
                .clk     (clk),
                .sample0 (filter_taps[96*field +: 12]),
                .sample2 (filter_taps[96*field + 12 +: 12]),
                .sample3 (filter_taps[96*field + 24 +: 12]),
                .sample4 (filter_taps[96*field + 36 +: 12]),
                .sample5 (filter_taps[96*field + 48 +: 12]),
                .sample6 (filter_taps[96*field + 60 +: 12]),
                .sample7 (filter_taps[96*field + 72 +: 12]),
                .sample9 (filter_taps[96*field + 84 +: 12]),
                .low     (low),
                .high    (high)
            );

            assign filter_out[field] = {high[12:0], low[12:0]};
        end
    endgenerate

    // Word tags ride along the five filter stages of the second half, and
    // the first half waits one cycle for it
    reg [4:0]  column_valid;
    reg [1:0]  column_plane  [0:4];
    reg [1:0]  column_type   [0:4];
    reg [3:0]  column_group  [0:4];
    reg        column_parity [0:4];
    reg        column_late   [0:4];
    reg [77:0] first_out;

    integer stage;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_valid <= 5'd0;
        end else begin
            column_valid <= {column_valid[3:0], second_due};
        end
    end

    always @(posedge clk) begin
        column_plane[0]  <= hold_plane;
        column_type[0]   <= hold_type;
        column_group[0]  <= hold_group;
        column_parity[0] <= hold_parity;
        column_late[0]   <= hold_late;
        for (stage = 1; stage < 5; stage = stage + 1) begin
            column_plane[stage]  <= column_plane[stage-1];
            column_type[stage]   <= column_type[stage-1];
            column_group[stage]  <= column_group[stage-1];
            column_parity[stage] <= column_parity[stage-1];
            column_late[stage]   <= column_late[stage-1];
        end
        first_out <= {filter_out[2], filter_out[1], filter_out[0]};
    end

    // ========================================================================
    // Row windows
    // ========================================================================

    // A column holds tree t at 26t, lowpass below highpass. Each plane keeps
    // columns h-9 to h, h the newest odd column. Word 3g's column 4g waits
    // until word 3g+1 completes column 4g+1, so the window always moves by
    // two columns, and position n = (h-5)/2 is due after each move.
    wire [25:0] field_out [0:5];

    assign field_out[0] = first_out[25:0];
    assign field_out[1] = first_out[51:26];
    assign field_out[2] = first_out[77:52];
    assign field_out[3] = filter_out[0];
    assign field_out[4] = filter_out[1];
    assign field_out[5] = filter_out[2];

    wire        window_event = column_valid[4];
    wire [1:0]  window_plane = column_plane[4];
    wire [1:0]  window_type  = column_type[4];
    wire [3:0]  window_group = column_group[4];
    wire        window_late  = column_late[4];

    reg  [103:0] pending [0:3];
    reg  [51:0]  partial [0:3];

    wire [103:0] plane_pending = pending[window_plane];
    wire [51:0]  plane_partial = partial[window_plane];

    wire [103:0] column_low  = (window_type == 2'd1)
                             ? {field_out[2], field_out[1], field_out[0], plane_partial[25:0]}
                             : {field_out[1], field_out[0], plane_partial};
    wire [103:0] column_high = (window_type == 2'd1) ? column_low : {field_out[5], field_out[4], field_out[3], field_out[2]};
    wire [103:0] column_next = (window_type == 2'd1) ? plane_pending : column_low;
    wire         window_move = window_event && (window_type != 2'd0);

    always @(posedge clk) begin
        if (window_event && (window_type == 2'd0)) begin
            pending[window_plane]       <= {field_out[3], field_out[2], field_out[1], field_out[0]};
            partial[window_plane][25:0] <= field_out[4];
        end
        if (window_event && (window_type == 2'd1)) begin
            partial[window_plane] <= {field_out[4], field_out[3]};
        end
    end

    // Column 1 is never a tap, so it is not kept
    wire [1039:0] window [0:3];

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : windows
            reg [103:0] slots [0:9];

            always @(posedge clk) begin
                if (window_move && (window_plane == plane)) begin
                    slots[0] <= slots[2];
                    slots[2] <= slots[4];
                    slots[3] <= slots[5];
                    slots[4] <= slots[6];
                    slots[5] <= slots[7];
                    slots[6] <= slots[8];
                    slots[7] <= slots[9];
                    slots[8] <= column_next;
                    slots[9] <= column_high;
                end
            end

            assign window[plane] = {
                slots[9], slots[8], slots[7], slots[6], slots[5],
                slots[4], slots[3], slots[2], 104'd0, slots[0]
            };
        end
    endgenerate

    // ========================================================================
    // Position queue
    // ========================================================================

    // Position n starts its row filter 13 cycles after the last read of the
    // word that completes column min(2n+5, 47), so that it is out in cycle
    // 18. Positions 2, 8, 14 and 20 must start then, before the next word of
    // their plane moves the window; the others wait when the filter is busy.
    // A word that waited for the column filters moves the window a cycle
    // later, so its positions wait a cycle less.
    wire [5:0] head_column = {window_group, 2'b00} + ((window_type == 2'd1) ? 6'd1 : 6'd3);
    wire       head_due    = window_move && (head_column >= 6'd5);
    wire [4:0] head_n      = head_column[5:1] - 5'd2;
    wire       head_urgent = (window_type == 2'd1) && ((window_group == 4'd2) || (window_group == 4'd5) || (window_group == 4'd8) || (window_group == 4'd11));
    wire       head_end    = (head_column == 6'd47);

    reg  [5:0] queue_valid;
    reg  [1:0] queue_plane  [0:5];
    reg  [4:0] queue_n      [0:5];
    reg        queue_parity [0:5];
    reg        queue_urgent [0:5];
    reg  [2:0] queue_wait   [0:5];

    reg  [2:0] pick;
    reg        pick_valid;
    integer    entry;

    // Compact the queue around the picked entry, then append new ones
    reg  [5:0] kept_valid;
    reg  [1:0] kept_plane  [0:5];
    reg  [4:0] kept_n      [0:5];
    reg        kept_parity [0:5];
    reg        kept_urgent [0:5];
    reg  [2:0] kept_wait   [0:5];
    reg  [2:0] kept_count;
    integer    source;

    always @(*) begin
        kept_valid = 6'd0;
        kept_count = 3'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            kept_plane[entry]  = 2'd0;
            kept_n[entry]      = 5'd0;
            kept_parity[entry] = 1'b0;
            kept_urgent[entry] = 1'b0;
            kept_wait[entry]   = 3'd0;
        end
        for (source = 0; source < 6; source = source + 1) begin
            if (queue_valid[source] && !(pick_valid && (pick == source))) begin
                kept_valid[kept_count]  = 1'b1;
                kept_plane[kept_count]  = queue_plane[source];
                kept_n[kept_count]      = queue_n[source];
                kept_parity[kept_count] = queue_parity[source];
                kept_urgent[kept_count] = queue_urgent[source];
                kept_wait[kept_count]   = (queue_wait[source] == 3'd0) ? 3'd0 : queue_wait[source] - 3'd1;
                kept_count = kept_count + 3'd1;
            end
        end
    end

    // The next cycle's pick is made from the compacted queue, so that the
    // window selects start from registers. Entries appended now wait at
    // least four cycles and never take part. Oldest entries sit lowest; an
    // urgent entry that is due goes first.
    reg  [2:0] pick_next;
    reg        pick_next_valid;

    always @(*) begin
        pick_next_valid = 1'b0;
        pick_next       = 3'd0;
        for (entry = 5; entry >= 0; entry = entry - 1) begin
            if (kept_valid[entry] && (kept_wait[entry] == 3'd0)) begin
                pick_next_valid = 1'b1;
                pick_next       = entry[2:0];
            end
        end
        for (entry = 5; entry >= 0; entry = entry - 1) begin
            if (kept_valid[entry] && (kept_wait[entry] == 3'd0) && kept_urgent[entry]) begin
                pick_next = entry[2:0];
            end
        end
    end

    reg  [1:0] start_plane;
    reg  [4:0] start_n;
    reg        start_parity;
    reg        edge_zero;
    reg        edge_one;
    reg        edge_late;
    reg        edge_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pick_valid <= 1'b0;
        end else begin
            pick_valid <= pick_next_valid;
        end
    end

    always @(posedge clk) begin
        pick         <= pick_next;
        start_plane  <= kept_plane[pick_next];
        start_n      <= kept_n[pick_next];
        start_parity <= kept_parity[pick_next];
        edge_zero    <= (kept_n[pick_next] == 5'd0);
        edge_one     <= (kept_n[pick_next] == 5'd1);
        edge_late    <= (kept_n[pick_next] == 5'd22);
        edge_last    <= (kept_n[pick_next] == 5'd23);
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_valid <= 6'd0;
        end else begin
            queue_valid <= kept_valid;
            if (head_due) begin
                queue_valid[kept_count] <= 1'b1;
                if (head_end) begin
                    queue_valid[kept_count + 3'd1] <= 1'b1;
                    queue_valid[kept_count + 3'd2] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 6; entry = entry + 1) begin
            queue_plane[entry]  <= kept_plane[entry];
            queue_n[entry]      <= kept_n[entry];
            queue_parity[entry] <= kept_parity[entry];
            queue_urgent[entry] <= kept_urgent[entry];
            queue_wait[entry]   <= kept_wait[entry];
        end
        if (head_due) begin
            queue_plane[kept_count]  <= window_plane;
            queue_n[kept_count]      <= head_n;
            queue_parity[kept_count] <= column_parity[4];
            queue_urgent[kept_count] <= head_urgent;
            queue_wait[kept_count]   <= window_late ? 3'd3 : 3'd4;
            if (head_end) begin
                queue_plane[kept_count + 3'd1]  <= window_plane;
                queue_n[kept_count + 3'd1]      <= 5'd22;
                queue_parity[kept_count + 3'd1] <= column_parity[4];
                queue_urgent[kept_count + 3'd1] <= 1'b0;
                queue_wait[kept_count + 3'd1]   <= window_late ? 3'd4 : 3'd5;
                queue_plane[kept_count + 3'd2]  <= window_plane;
                queue_n[kept_count + 3'd2]      <= 5'd23;
                queue_parity[kept_count + 3'd2] <= column_parity[4];
                queue_urgent[kept_count + 3'd2] <= 1'b0;
                queue_wait[kept_count + 3'd2]   <= window_late ? 3'd5 : 3'd6;
            end
        end
    end

    // ========================================================================
    // Row filter
    // ========================================================================

    // Window slot of each tap: columns 2n-4, 2n-2 .. 2n+3, 2n+5 are slots
    // 0, 2 .. 7, 9, mirrored at both edges of the row

    wire [1039:0] start_window = window[start_plane];

    reg [103:0] plane_window [0:9];
    reg [103:0] tap_column   [0:7];

    integer column;

    always @(*) begin
        for (column = 0; column < 10; column = column + 1) begin
            plane_window[column] = start_window[104*column +: 104];
        end
        tap_column[0] = (edge_late || edge_one || edge_last) ? (edge_late ? plane_window[2] : plane_window[4])
                                                             : (edge_zero ? plane_window[8] : plane_window[0]);
        tap_column[1] = edge_late ? plane_window[4] : ((edge_zero || edge_last) ? plane_window[6] : plane_window[2]);
        tap_column[2] = edge_last ? plane_window[7] : ((edge_zero || edge_late) ? plane_window[5] : plane_window[3]);
        tap_column[3] = edge_last ? plane_window[8] : (edge_late ? plane_window[6] : plane_window[4]);
        tap_column[4] = edge_last ? plane_window[9] : (edge_late ? plane_window[7] : plane_window[5]);
        tap_column[5] = (edge_late || edge_last) ? plane_window[8] : plane_window[6];
        tap_column[6] = edge_late ? plane_window[9] : plane_window[7];
        tap_column[7] = edge_last ? plane_window[5] : (edge_late ? plane_window[7] : plane_window[9]);
    end

    // Filter 2t + s takes tree t, lowpass (s = 0) or highpass (s = 1)
    wire [13:0] row_low  [0:7];
    wire [13:0] row_high [0:7];

    genvar filter;

    generate
        for (filter = 0; filter < 8; filter = filter + 1) begin : rows
            localparam OFFSET = 26 * (filter / 2) + 13 * (filter % 2);

            localparam LAST   = 7 * (filter / 2 % 2);

            edf_qshift_analysis #(
                .DELAY (1)
            ) u_row (
                .clk     (clk),
                .sample0 (tap_column[LAST][OFFSET +: 13]),
                .sample2 (tap_column[LAST ^ 1][OFFSET +: 13]),
                .sample3 (tap_column[LAST ^ 2][OFFSET +: 13]),
                .sample4 (tap_column[LAST ^ 3][OFFSET +: 13]),
                .sample5 (tap_column[LAST ^ 4][OFFSET +: 13]),
                .sample6 (tap_column[LAST ^ 5][OFFSET +: 13]),
                .sample7 (tap_column[LAST ^ 6][OFFSET +: 13]),
                .sample9 (tap_column[LAST ^ 7][OFFSET +: 13]),
                .low     (row_low[filter]),
                .high    (row_high[filter])
            );
        end
    endgenerate

    reg [3:0] filter_valid;
    reg [1:0] filter_plane  [0:3];
    reg [4:0] filter_n      [0:3];
    reg       filter_parity [0:3];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            filter_valid <= 4'd0;
        end else begin
            filter_valid <= {filter_valid[2:0], pick_valid};
        end
    end

    always @(posedge clk) begin
        filter_plane[0]  <= start_plane;
        filter_n[0]      <= start_n;
        filter_parity[0] <= start_parity;
        for (stage = 1; stage < 4; stage = stage + 1) begin
            filter_plane[stage]  <= filter_plane[stage-1];
            filter_n[stage]      <= filter_n[stage-1];
            filter_parity[stage] <= filter_parity[stage-1];
        end
    end

    // ========================================================================
    // Position out
    // ========================================================================

    function [11:0] saturate;
        input [13:0] value;
        begin
            if (value[13] && (value[12:11] != 2'b11)) begin
                saturate = 12'h800;
            end else if (!value[13] && (value[12:11] != 2'b00)) begin
                saturate = 12'h7ff;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    reg         out_valid;
    reg  [1:0]  out_plane;
    reg  [4:0]  out_position;
    reg         out_parity;
    reg  [143:0] detail;
    reg  [47:0]  lowpass;

    integer tree;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid     <= 1'b0;
            lowpass_valid <= 1'b0;
        end else begin
            out_valid     <= filter_valid[3];
            lowpass_valid <= filter_valid[3];
        end
    end

    // Value v = 3t + b: LH, HL, HH of tree t
    always @(posedge clk) begin
        out_plane    <= filter_plane[3];
        out_position <= filter_n[3];
        out_parity   <= filter_parity[3];
        for (tree = 0; tree < 4; tree = tree + 1) begin
            detail[36*tree +: 12]      <= saturate(row_high[2*tree]);
            detail[36*tree + 12 +: 12] <= saturate(row_low[2*tree+1]);
            detail[36*tree + 24 +: 12] <= saturate(row_high[2*tree+1]);
            lowpass[12*tree +: 12]     <= saturate(row_low[2*tree]);
        end
    end

    always @(*) begin
        lowpass_values   = lowpass;
        lowpass_plane    = out_plane;
        lowpass_position = out_position;
    end

    // ========================================================================
    // Activity
    // ========================================================================

    wire [6:0] activity_tag;

    edf_position_activity #(
        .TAG (7)
    ) u_activity (
        .clk            (clk),
        .reset_n        (reset_n),
        .position_valid (out_valid),
        .position_tag   ({out_plane, out_position}),
        .values         (detail),
        .activity_valid (coarse_activity_valid),
        .activity_tag   (activity_tag),
        .activity       (coarse_activity)
    );

    assign coarse_position = activity_tag[4:0];
    assign coarse_plane    = activity_tag[6:5];

    // ========================================================================
    // Word packing
    // ========================================================================

    reg  [47:0] detail_partial [0:3];

    wire [1:0]  out_phase    = out_position[1:0];
    wire [2:0]  out_group    = out_position[4:2];
    wire [47:0] detail_carry = detail_partial[out_plane];

    reg  [63:0] word_data  [0:2];
    reg  [2:0]  word_valid;
    reg  [3:0]  pack_index [0:2];
    reg  [2:0]  word_base;
    reg  [47:0] detail_rest;

    always @(*) begin
        word_data[2]  = detail[143:80];
        word_valid    = 3'b011;
        pack_index[2] = 4'd8;
        case (out_phase)
            2'd0: begin
                word_data[0]  = detail[63:0];
                word_data[1]  = detail[127:64];
                pack_index[0] = 4'd0;
                pack_index[1] = 4'd1;
                word_base     = 3'b010;
                detail_rest   = {32'd0, detail[143:128]};
            end
            2'd1: begin
                word_data[0]  = {detail[47:0], detail_carry[15:0]};
                word_data[1]  = detail[111:48];
                pack_index[0] = 4'd2;
                pack_index[1] = 4'd3;
                word_base     = 3'b000;
                detail_rest   = {16'd0, detail[143:112]};
            end
            2'd2: begin
                word_data[0]  = {detail[31:0], detail_carry[31:0]};
                word_data[1]  = detail[95:32];
                pack_index[0] = 4'd4;
                pack_index[1] = 4'd5;
                word_base     = 3'b001;
                detail_rest   = detail[143:96];
            end
            default: begin
                word_data[0]  = {detail[15:0], detail_carry[47:0]};
                word_data[1]  = detail[79:16];
                pack_index[0] = 4'd6;
                pack_index[1] = 4'd7;
                word_base     = 3'b101;
                detail_rest   = 48'd0;
                word_valid[2] = 1'b1;
            end
        endcase
    end

    always @(posedge clk) begin
        if (out_valid) begin
            detail_partial[out_plane] <= detail_rest;
        end
    end

    wire group_parity;

    edf_group_table u_group_table (
        .cycle_period (5'd0),
        .group_valid  (),
        .group_coarse (),
        .group_half   (),
        .group_index  (),
        .group_offset (),
        .read_coarse  (1'b1),
        .read_half    (1'b0),
        .read_index   ({1'b0, out_group}),
        .read_parity  (group_parity)
    );

    function [2:0] group_pack_index;
        input [3:0] word;
        begin
            case (word)
                4'd0:    group_pack_index = 3'd0;
                4'd1:    group_pack_index = 3'd0;
                4'd2:    group_pack_index = 3'd1;
                4'd3:    group_pack_index = 3'd2;
                4'd4:    group_pack_index = 3'd1;
                4'd5:    group_pack_index = 3'd3;
                4'd6:    group_pack_index = 3'd2;
                4'd7:    group_pack_index = 3'd4;
                default: group_pack_index = 3'd3;
            endcase
        end
    endfunction

    wire [8:0] group_base = COARSE_BASE + (out_parity ? 9'd30 : 9'd0) + {4'd0, out_group, 2'b00} + {6'd0, out_group};

    reg  [8:0] word_address [0:2];
    reg  [2:0] word_letter;

    always @(*) begin
        for (slot = 0; slot < 3; slot = slot + 1) begin
            word_address[slot] = group_base + {6'd0, group_pack_index(pack_index[slot])};
            word_letter[slot]  = word_base[slot] ^ group_parity;
        end
    end

    // ========================================================================
    // Word backlog
    // ========================================================================

    wire [73:0] new_word [0:2];

    generate
        for (field = 0; field < 3; field = field + 1) begin : words
            assign new_word[field] = {out_plane[1], word_address[field], word_data[field]};
        end
    endgenerate

    wire [73:0] backlog_head [0:3];
    wire [3:0]  backlog_pop;

    genvar bank;
    genvar letter;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (letter = 0; letter < 2; letter = letter + 1) begin : letters
                wire [2:0] take = word_valid & (letter ? word_letter : ~word_letter);

                reg  [73:0] first;
                reg  [73:0] second;
                reg  [1:0]  count;

                integer index;

                always @(*) begin
                    first  = new_word[2];
                    second = new_word[2];
                    count  = 2'd0;
                    for (index = 0; index < 3; index = index + 1) begin
                        if (take[index]) begin
                            if (count == 2'd0) begin
                                first = new_word[index];
                            end else begin
                                second = new_word[index];
                            end
                            count = count + 2'd1;
                        end
                    end
                end

                // Two entries are enough, because a queue takes at most two
                // words of a position and positions of its two planes leave
                // it room (seen in the unit testbench over every strip mix)
                edf_word_backlog #(
                    .DEPTH (2)
                ) u_backlog (
                    .clk        (clk),
                    .reset_n    (reset_n),
                    .push       (out_valid && (out_plane[0] == bank)),
                    .push_count (count),
                    .word0      (first),
                    .word1      (second),
                    .word2      (second),
                    .pop        (backlog_pop[2*bank+letter]),
                    .head       (backlog_head[2*bank+letter])
                );
            end
        end
    endgenerate

    genvar target;

    generate
        for (target = 0; target < 8; target = target + 1) begin : pushes
            localparam QUEUE = 2 * ((target / 2) % 2) + (target % 2);

            assign word_push_l2[target]           = backlog_pop[QUEUE] && (backlog_head[QUEUE][73] == (target / 4));
            assign word_address_l2[9*target +: 9] = backlog_head[QUEUE][72:64];
            assign word_data_l2[64*target +: 64]  = backlog_head[QUEUE][63:0];
        end
    endgenerate

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(word_complete && first_due));
            assert (!(head_due && ({1'b0, kept_count} + (head_end ? 4'd3 : 4'd1) > 4'd6)));
            for (entry = 0; entry < 6; entry = entry + 1) begin
                assert (!(window_move && kept_valid[entry] && (kept_plane[entry] == window_plane)));
            end
        end
    end

endmodule
