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
    // Count ahead
    // ========================================================================

    // Slot decodes are registered a cycle before their use. They are made
    // from the count that the frame bus will show in the next cycle, and the
    // request plan from the slot that the next request names, three cycles
    // ahead of the bus.
    wire       early_wrap  = (frame_iota == 3'd5);
    wire [2:0] early_iota  = early_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] early_turn  = frame_turn + {1'b0, early_wrap};
    wire       early_last  = (frame_period == 3'd7) && (frame_turn == 2'd3) && (frame_iota == 3'd4);

    wire       slot_carry  = (frame_iota >= 3'd3);
    wire [2:0] slot_iota   = slot_carry ? frame_iota - 3'd3 : frame_iota + 3'd3;
    wire [1:0] slot_turn   = frame_turn + {1'b0, slot_carry};
    wire       slot_roll   = slot_carry && (frame_turn == 2'd3);
    wire [2:0] slot_period = frame_period + {2'b00, slot_roll};
    wire       slot_late   = slot_roll && (frame_period == 3'd7);

    reg local_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            local_last <= 1'b0;
        end else begin
            local_last <= early_last;
        end
    end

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
        end else if (local_last && frame_work) begin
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

    // The lookup pointer is registered. Its inputs change only at the frame
    // boundary, so it is worked out from the values that they take there.
    wire        group_start;
    wire [15:0] number_after  = local_last ? next_number : frame_number;
    wire        work_after    = local_last ? frame_work_next : frame_work;
    wire [1:0]  group_after   = number_after[1:0] + {1'b0, work_after};
    wire [2:0]  pointer_after = group_start ? next_pointer : strip_pointer;
    wire        valid_after   = group_start ? next_valid : job_valid;
    wire        last_after    = group_start ? next_last : job_last;
    wire        ends_after    = valid_after && last_after && (group_after == 2'd0);

    // One copy of the pointer reads the start frames, the other the rest
    wire [5:0]  lookup_pointer;

    genvar copy;

    generate
        for (copy = 0; copy < 2; copy = copy + 1) begin : lookup_copies
            reg [2:0] pointer;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    pointer <= 3'd0;
                end else begin
                    pointer <= pointer_after + {2'b00, ends_after};
                end
            end

            assign lookup_pointer[3*copy +: 3] = pointer;
        end
    endgenerate

    wire [2:0]  start_pointer = lookup_pointer[2:0];
    wire [2:0]  table_pointer = lookup_pointer[5:3];

    always @(posedge clk) begin
        lookup_number   <= next_number;
        lookup_start    <= strip_table_start_frame[16*start_pointer +: 16];
        lookup_rows     <= strip_table_rows[16*table_pointer +: 16];
        lookup_known    <= strip_table_rows_known[table_pointer];
        lookup_valid    <= strip_table_valid[table_pointer];
        lookup_planes   <= strip_table_planes[3*table_pointer +: 3];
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

    assign group_start = local_last && frame_work_next && (next_number[1:0] == 2'd0);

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

    // Entries k of the slice: 0 to 5 in pairs in cycles 0 to 2, then 6, 7, 8
    function [8:0] slice_entry;
        input [4:0] slice;
        input [2:0] iota;
        reg   [3:0] k;
        begin
            k           = (iota < 3'd3) ? {iota, 1'b0} : {1'b0, iota} + 4'd3;
            slice_entry = {slice, 3'b000} + {4'd0, slice} + {5'd0, k};
        end
    endfunction

    // Slot decode: old row, plane, first slot, macro a and b, slice, and the
    // row and word of the even and the odd entry
    function [28:0] request_plan;
        input [2:0] period;
        input [1:0] turn;
        input [2:0] iota;
        input [1:0] group;
        input       next;
        reg   [1:0] plane;
        reg         behind;
        reg   [4:0] slice;
        reg   [8:0] first;
        reg   [8:0] second;
        reg         pair;
        reg   [8:0] even;
        reg   [8:0] odd;
        begin
            plane        = turn - 2'd2;
            behind       = plane[1];
            slice        = {group, period} - {4'd0, behind};
            first        = slice_entry(slice, iota);
            second       = first + 9'd1;
            pair         = (iota < 3'd3);
            even         = first[0] ? second : first;
            odd          = first[0] ? first : second;
            request_plan = {
                behind && (group == 2'd0) && (period == 3'd0) && !next,
                plane,
                iota == 3'd0,
                pair || !first[0],
                pair || first[0],
                slice,
                even[2:0],
                even[8:3],
                odd[2:0],
                odd[8:3]
            };
        end
    endfunction

    // The frame number of the slot moves on in the last three cycles of a
    // frame. The slot is in the frame after that of the request in its
    // first two.
    wire [1:0]  slot_group = slot_late ? next_number[1:0] : group_frame;
    wire        slot_next  = slot_late && !early_wrap;

    reg  [28:0] plan;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            plan <= request_plan(3'd0, 2'd0, 3'd2, 2'd0, 1'b0);
        end else begin
            plan <= request_plan(slot_period, slot_turn, slot_iota, slot_group, slot_next);
        end
    end

    wire        plan_old       = plan[28];
    wire [1:0]  plan_plane     = plan[27:26];
    wire        plan_first     = plan[25];
    wire        plan_a         = plan[24];
    wire        plan_b         = plan[23];
    wire [4:0]  plan_slice     = plan[22:18];
    wire [2:0]  plan_even_row  = plan[17:15];
    wire [5:0]  plan_even_word = plan[14:9];
    wire [2:0]  plan_odd_row   = plan[8:6];
    wire [5:0]  plan_odd_word  = plan[5:0];

    wire        ahead_valid  = plan_old ? previous_valid : job_valid;
    wire [2:0]  ahead_planes = plan_old ? previous_planes : job_planes;
    wire        ahead_parity = plan_old ? previous_parity : job_parity;
    wire [23:0] ahead_slots  = plan_old ? previous_slots : job_slots;
    wire [2:0]  slot_even    = ahead_slots[3*plan_even_row +: 3];
    wire [2:0]  slot_odd     = ahead_slots[3*plan_odd_row +: 3];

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

    wire ahead_issue = ahead_valid && ({1'b0, plan_plane} < ahead_planes);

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
            request_a     <= ahead_issue && plan_a;
            request_b     <= ahead_issue && plan_b;
        end
    end

    always @(posedge clk) begin
        request_first     <= plan_first;
        request_plane     <= plan_plane;
        request_address_a <= lowpass_address(slot_even, plan_even_word);
        request_address_b <= lowpass_address(slot_odd, plan_odd_word);
        request_slice     <= plan_slice;
        request_parity    <= ahead_parity;
    end

    // Requests are registered per plane and macro with their work flag, so
    // that they leave through one gate. The flag of a request in cycle 191
    // is that of the next frame, which is decided in cycle 190, so such a
    // request is registered apart and gated by frame_work_next in its own
    // cycle.
    wire [3:0] plan_hot    = 4'b0001 << plan_plane;
    wire       ahead_work  = ahead_issue && !early_last && work_after;
    wire       ahead_edge  = ahead_issue && early_last;

    reg        request_work;
    reg        request_edge;
    reg  [3:0] work_a;
    reg  [3:0] work_b;
    reg  [3:0] edge_a;
    reg  [3:0] edge_b;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_work <= 1'b0;
            request_edge <= 1'b0;
            work_a       <= 4'd0;
            work_b       <= 4'd0;
            edge_a       <= 4'd0;
            edge_b       <= 4'd0;
        end else begin
            request_work <= ahead_work;
            request_edge <= ahead_edge;
            work_a       <= {4{ahead_work && plan_a}} & plan_hot;
            work_b       <= {4{ahead_work && plan_b}} & plan_hot;
            edge_a       <= {4{ahead_edge && plan_a}} & plan_hot;
            edge_b       <= {4{ahead_edge && plan_b}} & plan_hot;
        end
    end

    wire request_live = request_work || (request_edge && frame_work_next);

    assign l2_request_a = work_a | (edge_a & {4{frame_work_next}});
    assign l2_request_b = work_b | (edge_b & {4{frame_work_next}});

    genvar plane;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : requests
            assign l2_address_a[9*plane +: 9] = request_address_a;
            assign l2_address_b[9*plane +: 9] = request_address_b;
        end
    endgenerate

    // ========================================================================
    // Turn tokens
    // ========================================================================

    reg       token_write;
    reg [1:0] token_entry;
    reg [3:0] token_valid;
    reg [4:0] token_slice  [0:3];
    reg       token_parity [0:3];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_write <= 1'b0;
            token_entry <= 2'd3;
        end else begin
            token_write <= (early_iota == 3'd5);
            token_entry <= early_turn - 2'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_valid <= 4'd0;
        end else if (token_write) begin
            token_valid[token_entry] <= request_live;
        end
    end

    // Each token also keeps the row of its slice's first entry and the type
    // and group of the word that holds it and of the word after it, so that
    // a capture only picks them with the frame bus
    wire [8:0] request_start = slice_entry(request_slice, 3'd0);
    wire [5:0] request_word  = request_start[8:3];
    wire [5:0] request_after = request_word + 6'd1;
    wire [1:0] start_type    = request_word % 6'd3;
    wire [1:0] after_type    = request_after % 6'd3;
    wire [3:0] start_group   = request_word / 6'd3;
    wire [3:0] after_group   = request_after / 6'd3;

    reg  [2:0] token_row   [0:3];
    reg  [3:0] token_type  [0:3];
    reg  [7:0] token_group [0:3];

    always @(posedge clk) begin
        if (request_live && request_first) begin
            token_slice[request_plane]  <= request_slice;
            token_parity[request_plane] <= request_parity;
            token_row[request_plane]    <= request_start[2:0];
            token_type[request_plane]   <= {after_type, start_type};
            token_group[request_plane]  <= {after_group, start_group};
        end
    end

    // ========================================================================
    // Captured entries
    // ========================================================================

    // The entries of a turn's slots are captured two cycles later, so the
    // plane of a capture is that of the turn two cycles back. The capture of
    // the next cycle is decoded now and registered. Its tokens are written
    // only at the end of a turn, and never for the plane of that capture.
    wire       soon_early    = (early_iota < 3'd2);
    wire [1:0] soon_plane    = early_turn - {1'b0, soon_early} - 2'd2;

    // The rest of the decode starts from the frame bus registered two cycles
    // ahead. Its reset value is exact when the bus leaves reset together with
    // this unit. When the bus runs a cycle earlier, as in the unit
    // testbench, only the first decode after reset is off, and it is cleared
    // because no token is valid yet.
    function [4:0] frame_ahead;
        input [1:0] turn;
        input [2:0] iota;
        input [2:0] steps;
        reg   [3:0] sum;
        reg         carry;
        begin
            sum         = {1'b0, iota} + {1'b0, steps};
            carry       = (sum >= 4'd6);
            frame_ahead = {turn + {1'b0, carry}, carry ? sum[2:0] - 3'd6 : sum[2:0]};
        end
    endfunction

    reg  [1:0] ahead_turn;
    reg  [2:0] ahead_iota;

    // Level 1 holds the same count, and synthesis would drive both units
    // from one register without keep.
    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ahead_turn <= 2'd0;
            ahead_iota <= 3'd1;
        end else begin
            {ahead_turn, ahead_iota} <= frame_ahead(frame_turn, frame_iota, 3'd2);
        end
    end

    wire       ahead_early   = (ahead_iota < 3'd2);
    wire [2:0] soon_iota     = ahead_early ? ahead_iota + 3'd4 : ahead_iota - 3'd2;
    wire [1:0] ahead_plane   = ahead_turn - {1'b0, ahead_early} - 2'd2;
    wire       soon_valid    = token_valid[ahead_plane];
    wire       soon_pair     = soon_valid && (soon_iota < 3'd3);

    // Entry e sits in macro e mod 2 and is row e mod 8 of word e div 8. The
    // word is complete when its row 7 arrives, and a pair that completes it
    // brings row 6 as well.
    wire [3:0] soon_offset   = (soon_iota < 3'd3) ? {soon_iota, 1'b0} : {1'b0, soon_iota} + 4'd3;
    wire [3:0] soon_sum      = {1'b0, token_row[ahead_plane]} + soon_offset;
    wire       soon_carry    = soon_sum[3];
    wire [2:0] soon_row      = soon_sum[2:0];
    wire [2:0] soon_row_next = soon_row + 3'd1;
    wire       soon_second   = soon_pair && (soon_row == 3'd6);
    wire       soon_complete = (soon_valid && (soon_row == 3'd7)) || soon_second;
    wire [3:0] soon_types    = token_type[ahead_plane];
    wire [7:0] soon_groups   = token_group[ahead_plane];
    wire [1:0] soon_type     = soon_carry ? soon_types[3:2] : soon_types[1:0];
    wire [3:0] soon_group    = soon_carry ? soon_groups[7:4] : soon_groups[3:0];
    wire [7:0] soon_rows     = (soon_valid ? (8'd1 << soon_row) : 8'd0)
                             | (soon_pair ? (8'd1 << soon_row_next) : 8'd0);

    reg  [1:0]  capture_plane;
    reg  [27:0] row_load;
    reg         word_complete;
    reg  [1:0]  word_type;
    reg  [3:0]  word_group;
    reg         word_parity;

    integer load_plane;
    integer load_row;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_plane <= 2'd1;
            row_load      <= 28'd0;
            word_complete <= 1'b0;
        end else begin
            capture_plane <= soon_plane;
            for (load_plane = 0; load_plane < 4; load_plane = load_plane + 1) begin
                for (load_row = 0; load_row < 7; load_row = load_row + 1) begin
                    row_load[7*load_plane + load_row] <= (soon_plane == load_plane) && soon_rows[load_row];
                end
            end
            word_complete <= soon_complete;
        end
    end

    always @(posedge clk) begin
        word_type   <= soon_type;
        word_group  <= soon_group;
        word_parity <= token_parity[soon_plane];
    end

    // Copies of the selects, each in its own register so that synthesis
    // keeps them apart: the plane for every 32 bits of the selected data,
    // the straddle load for every 32 bits of each plane, and the direct row 6
    // for every 16 bits.
    localparam SELECTS = 20;

    wire [2*SELECTS-1:0] capture_select;
    wire [7:0]           straddle_load;
    wire [3:0]           row_six;

    generate
        for (copy = 0; copy < SELECTS; copy = copy + 1) begin : capture_copies
            reg [1:0] select;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    select <= 2'd1;
                end else begin
                    select <= soon_plane;
                end
            end

            assign capture_select[2*copy +: 2] = select;
        end

        for (copy = 0; copy < 8; copy = copy + 1) begin : straddle_copies
            reg load;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    load <= 1'b0;
                end else begin
                    load <= (soon_plane == copy / 2) && soon_complete;
                end
            end

            assign straddle_load[copy] = load;
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : row_six_copies
            reg direct;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    direct <= 1'b0;
                end else begin
                    direct <= soon_second;
                end
            end

            assign row_six[copy] = direct;
        end
    endgenerate

    // ========================================================================
    // Word staging
    // ========================================================================

    // Rows 0 to 6 of each plane's unfinished word, and the top byte of each
    // row of its previous word, where a field may start. Row r of a word is
    // entry r mod 8, so it always comes from macro r mod 2.
    wire [639:0] capture_source [0:3];
    wire [639:0] capture_data;
    wire [63:0]  data_a = capture_data[575:512];
    wire [63:0]  data_b = capture_data[639:576];
    reg  [63:0]  straddle_next;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : stages
            reg [63:0] rows [0:6];
            reg [63:0] straddle;

            integer index;

            always @(posedge clk) begin
                for (index = 0; index < 7; index = index + 1) begin
                    if (row_load[7*plane + index]) begin
                        rows[index] <= index[0] ? data_b : data_a;
                    end
                end
                if (straddle_load[2*plane]) begin
                    straddle[31:0] <= straddle_next[31:0];
                end
                if (straddle_load[2*plane+1]) begin
                    straddle[63:32] <= straddle_next[63:32];
                end
            end

            assign capture_source[plane] = {
                read_data_b[64*plane +: 64], read_data_a[64*plane +: 64], straddle,
                rows[6], rows[5], rows[4], rows[3], rows[2], rows[1], rows[0]
            };
        end
    endgenerate

    genvar part;

    generate
        for (part = 0; part < SELECTS; part = part + 1) begin : selects
            wire [1:0] select = capture_select[2*part +: 2];

            assign capture_data[32*part +: 32] = select[1]
                ? (select[0] ? capture_source[3][32*part +: 32] : capture_source[2][32*part +: 32])
                : (select[0] ? capture_source[1][32*part +: 32] : capture_source[0][32*part +: 32]);
        end
    endgenerate

    wire [447:0] plane_staging  = capture_data[447:0];
    wire [63:0]  plane_straddle = capture_data[511:448];

    reg [63:0] word_rows [0:7];

    integer row;

    always @(*) begin
        for (row = 0; row < 6; row = row + 1) begin
            word_rows[row] = plane_staging[64*row +: 64];
        end
        word_rows[6][15:0]  = row_six[0] ? data_a[15:0] : plane_staging[399:384];
        word_rows[6][31:16] = row_six[1] ? data_a[31:16] : plane_staging[415:400];
        word_rows[6][47:32] = row_six[2] ? data_a[47:32] : plane_staging[431:416];
        word_rows[6][63:48] = row_six[3] ? data_a[63:48] : plane_staging[447:432];
        word_rows[7]        = data_b;
        straddle_next       = {
            word_rows[7][63:56], word_rows[6][63:56], word_rows[5][63:56], word_rows[4][63:56],
            word_rows[3][63:56], word_rows[2][63:56], word_rows[1][63:56], word_rows[0][63:56]
        };
    end

    // ========================================================================
    // Column filter
    // ========================================================================

    // Words 3g, 3g+1 and 3g+2 complete fields 16g to 16g+4, 16g+5 to 16g+9
    // and 16g+10 to 16g+15. Field slot i of the word starts at bit
    // 8 - 4 (w mod 3) + 12i of the row with the previous top byte below it.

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

    // Taps go in lanes of 24 bits (two taps of a field slot), and every lane
    // has its own copy of the word type and of the hold and filter selects.
    localparam LANES = 12;

    wire [4*LANES-1:0] tap_type;

    generate
        for (copy = 0; copy < 2 * LANES; copy = copy + 1) begin : type_copies
            reg [1:0] word_type_copy;

            (* keep *)
            always @(posedge clk) begin
                word_type_copy <= soon_type;
            end

            assign tap_type[2*copy +: 2] = word_type_copy;
        end
    endgenerate

    integer slot;
    integer tap;
    integer lane;

    always @(*) begin
        for (row = 0; row < 8; row = row + 1) begin
            field_rows[row] = {8'd0, word_rows[row], plane_straddle[8*row +: 8]};
        end
        for (slot = 0; slot < 6; slot = slot + 1) begin
            for (tap = 0; tap < 8; tap = tap + 1) begin
                lane = 4 * slot + tap / 2;
                case (tap_type[2*lane +: 2])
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

    // Lane copies of the hold loads and of the dues. The first half is held
    // when a word completes with the second due in the next cycle.
    wire [LANES-1:0] hold_first_load;
    wire [LANES-1:0] hold_second_load;
    wire [LANES-1:0] held_first;
    wire [LANES-1:0] held_any;

    generate
        for (copy = 0; copy < LANES; copy = copy + 1) begin : lane_copies
            reg first_load;
            reg second_load;
            reg first;
            reg any;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    first_load  <= 1'b0;
                    second_load <= 1'b0;
                    first       <= 1'b0;
                    any         <= 1'b0;
                end else begin
                    first_load  <= soon_complete && (start_direct || first_due);
                    second_load <= soon_complete;
                    first       <= start_held;
                    any         <= first_due || word_complete;
                end
            end

            assign hold_first_load[copy]  = first_load;
            assign hold_second_load[copy] = second_load;
            assign held_first[copy]       = first;
            assign held_any[copy]         = any;
        end
    endgenerate

    // The held taps are chosen from registers, so a word that starts at once
    // passes a single multiplexer
    wire [287:0] filter_taps;

    generate
        for (part = 0; part < LANES; part = part + 1) begin : lanes
            always @(posedge clk) begin
                if (hold_first_load[part]) begin
                    hold_first[24*part +: 24] <= direct_first[24*part +: 24];
                end
                if (hold_second_load[part]) begin
                    hold_second[24*part +: 24] <= direct_second[24*part +: 24];
                end
            end

            assign filter_taps[24*part +: 24] = !held_any[part] ? direct_first[24*part +: 24]
                                              : held_first[part] ? hold_first[24*part +: 24]
                                              : hold_second[24*part +: 24];
        end
    endgenerate

    always @(posedge clk) begin
        if (word_complete) begin
            hold_late   <= start_held;
            hold_plane  <= capture_plane;
            hold_type   <= word_type;
            hold_group  <= word_group;
            hold_parity <= word_parity;
        end
    end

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
    wire        window_move  = window_event && (window_type != 2'd0);

    // Window controls are decoded from the tags of the stage before, each
    // copy in its own register: the type for every 26 bits of the new
    // columns, the plane for every 39 bits of the held ones, and the loads
    // and shifts of every plane for every 26 or 52 bits that they enable.
    localparam SHIFTS = 18;

    wire [7:0]          window_odd;
    wire [7:0]          window_select;
    wire [11:0]         first_load;
    wire [7:0]          second_load;
    wire [4*SHIFTS-1:0] window_shift;

    wire tag_first  = column_valid[3] && (column_type[3] == 2'd0);
    wire tag_second = column_valid[3] && (column_type[3] == 2'd1);
    wire tag_move   = column_valid[3] && (column_type[3] != 2'd0);

    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : odd_copies
            reg odd;

            (* keep *)
            always @(posedge clk) begin
                odd <= (column_type[3] == 2'd1);
            end

            assign window_odd[copy] = odd;
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : select_copies
            reg [1:0] select;

            (* keep *)
            always @(posedge clk) begin
                select <= column_plane[3];
            end

            assign window_select[2*copy +: 2] = select;
        end

        for (copy = 0; copy < 12; copy = copy + 1) begin : first_copies
            reg load;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    load <= 1'b0;
                end else begin
                    load <= tag_first && (column_plane[3] == copy / 3);
                end
            end

            assign first_load[copy] = load;
        end

        for (copy = 0; copy < 8; copy = copy + 1) begin : second_copies
            reg load;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    load <= 1'b0;
                end else begin
                    load <= tag_second && (column_plane[3] == copy / 2);
                end
            end

            assign second_load[copy] = load;
        end

        for (copy = 0; copy < 4 * SHIFTS; copy = copy + 1) begin : shift_copies
            reg shift;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    shift <= 1'b0;
                end else begin
                    shift <= tag_move && (column_plane[3] == copy / SHIFTS);
                end
            end

            assign window_shift[copy] = shift;
        end
    endgenerate

    // Pending columns of each plane, then the two halves of its partial one
    wire [155:0] held_columns [0:3];

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : holds
            reg [103:0] pending;
            reg [25:0]  partial_low;
            reg [25:0]  partial_high;

            always @(posedge clk) begin
                if (first_load[3*plane]) begin
                    pending[51:0] <= {field_out[1], field_out[0]};
                end
                if (first_load[3*plane+1]) begin
                    pending[103:52] <= {field_out[3], field_out[2]};
                end
                if (first_load[3*plane+2] || second_load[2*plane]) begin
                    partial_low <= second_load[2*plane] ? field_out[3] : field_out[4];
                end
                if (second_load[2*plane+1]) begin
                    partial_high <= field_out[4];
                end
            end

            assign held_columns[plane] = {partial_high, partial_low, pending};
        end
    endgenerate

    wire [155:0] plane_held;

    generate
        for (part = 0; part < 4; part = part + 1) begin : held
            wire [1:0] select = window_select[2*part +: 2];

            assign plane_held[39*part +: 39] = select[1]
                ? (select[0] ? held_columns[3][39*part +: 39] : held_columns[2][39*part +: 39])
                : (select[0] ? held_columns[1][39*part +: 39] : held_columns[0][39*part +: 39]);
        end
    endgenerate

    wire [103:0] plane_pending = plane_held[103:0];
    wire [25:0]  plane_low     = plane_held[129:104];
    wire [25:0]  plane_high    = plane_held[155:130];

    // A type 1 word brings one column and the pending one moves in behind
    // it. Types 0 and 2 bring two.
    wire [103:0] even_high = {field_out[5], field_out[4], field_out[3], field_out[2]};
    wire [103:0] odd_high  = {field_out[2], field_out[1], field_out[0], plane_low};
    wire [103:0] even_next = {field_out[1], field_out[0], plane_high, plane_low};

    wire [103:0] column_high;
    wire [103:0] column_next;

    generate
        for (part = 0; part < 4; part = part + 1) begin : new_columns
            assign column_high[26*part +: 26] = window_odd[part] ? odd_high[26*part +: 26] : even_high[26*part +: 26];
            assign column_next[26*part +: 26] = window_odd[part+4] ? plane_pending[26*part +: 26] : even_next[26*part +: 26];
        end
    endgenerate

    // Column 1 is never a tap, so it is not kept
    wire [1039:0] window [0:3];

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : windows
            reg  [1039:0] slots;
            wire [1039:0] shifted = {column_high, column_next, slots[1039:208]};

            for (part = 0; part < 20; part = part + 1) begin : groups
                if (part / 2 != 1) begin : kept
                    localparam SHIFT = (part < 2) ? part : part - 2;

                    always @(posedge clk) begin
                        if (window_shift[SHIFTS*plane + SHIFT]) begin
                            slots[52*part +: 52] <= shifted[52*part +: 52];
                        end
                    end
                end
            end

            assign window[plane] = {slots[1039:208], 104'd0, slots[103:0]};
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
    reg  [5:0] pick_hot;
    reg  [5:0] pick_below;
    integer    entry;

    // Entries fill the queue from entry 0 up, so taking out the picked one
    // moves each entry above it down by one. Every entry chooses between its
    // own and the next register in parallel, instead of a scan.
    reg  [5:0] kept_valid;
    reg  [1:0] kept_plane  [0:5];
    reg  [4:0] kept_n      [0:5];
    reg        kept_parity [0:5];
    reg        kept_urgent [0:5];
    reg  [2:0] kept_wait   [0:5];
    reg  [5:0] kept_ready;
    reg  [5:0] kept_first;
    reg  [2:0] kept_count;
    reg  [5:0] queue_ready;

    always @(*) begin
        kept_count = 3'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            queue_ready[entry] = queue_valid[entry] && (queue_wait[entry] <= 3'd1);
        end
        for (entry = 0; entry < 6; entry = entry + 1) begin
            kept_valid[entry]  = 1'b0;
            kept_ready[entry]  = 1'b0;
            kept_plane[entry]  = 2'd0;
            kept_n[entry]      = 5'd0;
            kept_parity[entry] = 1'b0;
            kept_urgent[entry] = 1'b0;
            kept_wait[entry]   = 3'd0;
            if (pick_below[entry]) begin
                if ((entry < 5) && queue_valid[(entry < 5) ? entry + 1 : 5]) begin
                    kept_valid[entry]  = 1'b1;
                    kept_ready[entry]  = queue_ready[(entry < 5) ? entry + 1 : 5];
                    kept_plane[entry]  = queue_plane[(entry < 5) ? entry + 1 : 5];
                    kept_n[entry]      = queue_n[(entry < 5) ? entry + 1 : 5];
                    kept_parity[entry] = queue_parity[(entry < 5) ? entry + 1 : 5];
                    kept_urgent[entry] = queue_urgent[(entry < 5) ? entry + 1 : 5];
                    kept_wait[entry]   = queue_wait[(entry < 5) ? entry + 1 : 5];
                end
            end else if (queue_valid[entry]) begin
                kept_valid[entry]  = 1'b1;
                kept_ready[entry]  = queue_ready[entry];
                kept_plane[entry]  = queue_plane[entry];
                kept_n[entry]      = queue_n[entry];
                kept_parity[entry] = queue_parity[entry];
                kept_urgent[entry] = queue_urgent[entry];
                kept_wait[entry]   = queue_wait[entry];
            end
            if (kept_wait[entry] != 3'd0) begin
                kept_wait[entry] = kept_wait[entry] - 3'd1;
            end
            kept_count = kept_count + {2'd0, kept_valid[entry]};
        end
        for (entry = 0; entry < 6; entry = entry + 1) begin
            kept_first[entry] = !kept_valid[entry] && ((entry == 0) || kept_valid[(entry > 0) ? entry - 1 : 0]);
        end
    end

    // Pick among the kept entries, against which the look-ahead below is
    // checked. Entries appended now wait at least four cycles and never
    // take part. Oldest entries sit lowest; an urgent entry that is due
    // goes first.
    reg  [5:0] pick_urgent;
    reg  [5:0] pick_among;
    reg  [5:0] pick_choice;
    reg  [2:0] pick_next;
    reg        pick_next_valid;
    reg  [1:0] pick_plane;
    reg  [4:0] pick_n;
    reg        pick_parity;

    always @(*) begin
        for (entry = 0; entry < 6; entry = entry + 1) begin
            pick_urgent[entry] = kept_ready[entry] && kept_urgent[entry];
        end
        pick_next_valid = (kept_ready != 6'd0);
        pick_among      = (pick_urgent != 6'd0) ? pick_urgent : kept_ready;
        pick_choice     = pick_next_valid ? (pick_among & (~pick_among + 6'd1)) : 6'd1;
        pick_next       = 3'd0;
        pick_plane      = 2'd0;
        pick_n          = 5'd0;
        pick_parity     = 1'b0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            if (pick_choice[entry]) begin
                pick_next   = pick_next | entry[2:0];
                pick_plane  = pick_plane | kept_plane[entry];
                pick_n      = pick_n | kept_n[entry];
                pick_parity = pick_parity | kept_parity[entry];
            end
        end
    end

    // The entry that the next pick reads is found a cycle ahead, among the
    // entries that are ready in the next cycle and taken by neither the
    // current nor the coming pick, so that its fields and tap codes leave
    // registers through one AND-OR level. With nothing ready the pick reads
    // kept entry 0, or zero fields when that is empty, as the window
    // selects must match in idle cycles too.
    reg  [5:0] chosen_entry;
    reg        chosen_found;
    reg        chosen_empty;

    reg  [5:0] soon_free;
    reg  [5:0] soon_urgent;
    reg  [5:0] soon_among;
    reg  [5:0] soon_choice;
    reg  [5:0] soon_entry;
    reg        soon_found;
    reg        soon_zero;
    reg  [5:0] soon_first;
    reg  [5:0] soon_next;
    reg  [5:0] hot_next;
    reg  [5:0] below_next;
    reg  [2:0] index_next;
    wire [5:0] queue_valid_next;

    always @(*) begin
        for (entry = 0; entry < 6; entry = entry + 1) begin
            soon_free[entry]   = queue_valid[entry] && (queue_wait[entry] <= 3'd2) && !pick_hot[entry] && !(chosen_found && chosen_entry[entry]);
            soon_urgent[entry] = soon_free[entry] && queue_urgent[entry];
        end
        soon_found  = (soon_free != 6'd0);
        soon_among  = (soon_urgent != 6'd0) ? soon_urgent : soon_free;
        soon_choice = soon_among & (~soon_among + 6'd1);

        // Queue order of the next cycle
        for (entry = 0; entry < 6; entry = entry + 1) begin
            soon_entry[entry] = pick_below[entry] ? ((entry < 5) && soon_choice[(entry < 5) ? entry + 1 : 5]) : soon_choice[entry];
            hot_next[entry]   = chosen_found && (pick_below[entry] ? ((entry < 5) && chosen_entry[(entry < 5) ? entry + 1 : 5]) : chosen_entry[entry]);
        end
        soon_zero  = hot_next[0];
        soon_first = {4'd0, soon_zero && queue_valid_next[1], !soon_zero && queue_valid_next[0]};
        soon_next  = soon_found ? soon_entry : soon_first;

        index_next = 3'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            below_next[entry] = (hot_next & ~(6'b111110 << entry)) != 6'd0;
            if (hot_next[entry]) begin
                index_next = index_next | entry[2:0];
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            chosen_entry <= 6'd0;
            chosen_found <= 1'b0;
            chosen_empty <= 1'b1;
            pick_valid   <= 1'b0;
            pick_hot     <= 6'd0;
            pick_below   <= 6'd0;
            pick         <= 3'd0;
        end else begin
            chosen_entry <= soon_next;
            chosen_found <= soon_found;
            chosen_empty <= (soon_next == 6'd0);
            pick_valid   <= chosen_found;
            pick_hot     <= hot_next;
            pick_below   <= below_next;
            pick         <= index_next;
        end
    end

    // Tap j of position n takes window slot tap_slot(j, tap_code(j, f)),
    // where f flags the positions at the edges of the row, 0, 1, 22 and 23
    // (from bit 0 up), that mirror some taps.
    function [3:0] edge_of;
        input [4:0] n;
        begin
            edge_of = {n == 5'd23, n == 5'd22, n == 5'd1, n == 5'd0};
        end
    endfunction

    function [1:0] tap_code;
        input [2:0] tap;
        input [3:0] flags;
        reg         zero;
        reg         one;
        reg         late;
        reg         last;
        begin
            zero = flags[0];
            one  = flags[1];
            late = flags[2];
            last = flags[3];
            case (tap)
                3'd0:    tap_code = zero ? 2'd1 : late ? 2'd2 : (one || last) ? 2'd3 : 2'd0;
                3'd1:    tap_code = (zero || last) ? 2'd1 : late ? 2'd2 : 2'd0;
                3'd2:    tap_code = (zero || late) ? 2'd1 : last ? 2'd2 : 2'd0;
                3'd5:    tap_code = (late || last) ? 2'd1 : 2'd0;
                3'd6:    tap_code = late ? 2'd1 : 2'd0;
                default: tap_code = late ? 2'd1 : last ? 2'd2 : 2'd0;
            endcase
        end
    endfunction

    // Fields of the chosen entry
    reg  [1:0] chosen_plane;
    reg  [4:0] chosen_n;
    reg        chosen_parity;
    reg  [3:0] chosen_edge;

    always @(*) begin
        chosen_plane  = 2'd0;
        chosen_n      = 5'd0;
        chosen_parity = 1'b0;
        chosen_edge   = {3'd0, chosen_empty};
        for (entry = 0; entry < 6; entry = entry + 1) begin
            if (chosen_entry[entry]) begin
                chosen_plane  = chosen_plane | queue_plane[entry];
                chosen_n      = chosen_n | queue_n[entry];
                chosen_parity = chosen_parity | queue_parity[entry];
                chosen_edge   = chosen_edge | edge_of(queue_n[entry]);
            end
        end
    end

    reg  [1:0] start_plane;
    reg  [4:0] start_n;
    reg        start_parity;

    always @(posedge clk) begin
        start_plane  <= chosen_plane;
        start_n      <= chosen_n;
        start_parity <= chosen_parity;
    end

    // Plane and tap selects of the next start, each copy in its own
    // register: the plane for every 52 bits of the window and the code of a
    // tap for every 26 bits of its column
    localparam STARTS = 18;

    wire [2*STARTS-1:0] start_select;
    wire [63:0]         tap_select;

    generate
        for (copy = 0; copy < STARTS; copy = copy + 1) begin : start_copies
            reg [1:0] select;

            (* keep *)
            always @(posedge clk) begin
                select <= chosen_plane;
            end

            assign start_select[2*copy +: 2] = select;
        end

        for (copy = 0; copy < 32; copy = copy + 1) begin : tap_copies
            reg [1:0] code;

            (* keep *)
            always @(posedge clk) begin
                code <= tap_code(copy / 4, chosen_edge);
            end

            assign tap_select[2*copy +: 2] = code;
        end
    endgenerate

    // New entries go to the first free places of the kept queue
    generate
        for (copy = 0; copy < 6; copy = copy + 1) begin : appends
            assign queue_valid_next[copy] = kept_valid[copy]
                                         || (head_due && kept_first[copy])
                                         || (head_due && head_end && (copy >= 1) && kept_first[(copy >= 1) ? copy - 1 : 0])
                                         || (head_due && head_end && (copy >= 2) && kept_first[(copy >= 2) ? copy - 2 : 0]);
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_valid <= 6'd0;
        end else begin
            queue_valid <= queue_valid_next;
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 6; entry = entry + 1) begin
            if (head_due && kept_first[entry]) begin
                queue_plane[entry]  <= window_plane;
                queue_n[entry]      <= head_n;
                queue_parity[entry] <= column_parity[4];
                queue_urgent[entry] <= head_urgent;
                queue_wait[entry]   <= window_late ? 3'd3 : 3'd4;
            end else if (head_due && head_end && (entry >= 1) && kept_first[(entry >= 1) ? entry - 1 : 0]) begin
                queue_plane[entry]  <= window_plane;
                queue_n[entry]      <= 5'd22;
                queue_parity[entry] <= column_parity[4];
                queue_urgent[entry] <= 1'b0;
                queue_wait[entry]   <= window_late ? 3'd4 : 3'd5;
            end else if (head_due && head_end && (entry >= 2) && kept_first[(entry >= 2) ? entry - 2 : 0]) begin
                queue_plane[entry]  <= window_plane;
                queue_n[entry]      <= 5'd23;
                queue_parity[entry] <= column_parity[4];
                queue_urgent[entry] <= 1'b0;
                queue_wait[entry]   <= window_late ? 3'd5 : 3'd6;
            end else begin
                queue_plane[entry]  <= kept_plane[entry];
                queue_n[entry]      <= kept_n[entry];
                queue_parity[entry] <= kept_parity[entry];
                queue_urgent[entry] <= kept_urgent[entry];
                queue_wait[entry]   <= kept_wait[entry];
            end
        end
    end

    // ========================================================================
    // Row filter
    // ========================================================================

    // Window slot of each tap: columns 2n-4, 2n-2 .. 2n+3, 2n+5 are slots
    // 0, 2 .. 7, 9, mirrored at both edges of the row
    function [3:0] tap_slot;
        input [2:0]  tap;
        input [1:0]  code;
        reg   [15:0] slots;
        begin
            // Slots of codes 3, 2, 1 and 0
            case (tap)
                3'd0:    slots = {4'd4, 4'd2, 4'd8, 4'd0};
                3'd1:    slots = {4'd4, 4'd4, 4'd6, 4'd2};
                3'd2:    slots = {4'd7, 4'd7, 4'd5, 4'd3};
                3'd3:    slots = {4'd8, 4'd8, 4'd6, 4'd4};
                3'd4:    slots = {4'd9, 4'd9, 4'd7, 4'd5};
                3'd5:    slots = {4'd8, 4'd6, 4'd8, 4'd6};
                3'd6:    slots = {4'd9, 4'd7, 4'd9, 4'd7};
                default: slots = {4'd5, 4'd5, 4'd7, 4'd9};
            endcase
            tap_slot = slots[4*code +: 4];
        end
    endfunction

    wire [1039:0] start_window;
    wire [831:0]  tap_columns;

    genvar quarter;

    generate
        for (part = 0; part < 20; part = part + 1) begin : starts
            if (part / 2 == 1) begin : unused
                assign start_window[52*part +: 52] = 52'd0;
            end else begin : used
                localparam COPY = (part < 2) ? part : part - 2;

                wire [1:0] select = start_select[2*COPY +: 2];

                assign start_window[52*part +: 52] = select[1]
                    ? (select[0] ? window[3][52*part +: 52] : window[2][52*part +: 52])
                    : (select[0] ? window[1][52*part +: 52] : window[0][52*part +: 52]);
            end
        end

        for (tap_index = 0; tap_index < 8; tap_index = tap_index + 1) begin : tap_columns_of
            localparam [3:0] SLOT0 = tap_slot(tap_index, 2'd0);
            localparam [3:0] SLOT1 = tap_slot(tap_index, 2'd1);
            localparam [3:0] SLOT2 = tap_slot(tap_index, 2'd2);
            localparam [3:0] SLOT3 = tap_slot(tap_index, 2'd3);

            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : quarters
                wire [1:0] code = tap_select[8*tap_index + 2*quarter +: 2];

                assign tap_columns[104*tap_index + 26*quarter +: 26] = code[1]
                    ? (code[0] ? start_window[104*SLOT3 + 26*quarter +: 26] : start_window[104*SLOT2 + 26*quarter +: 26])
                    : (code[0] ? start_window[104*SLOT1 + 26*quarter +: 26] : start_window[104*SLOT0 + 26*quarter +: 26]);
            end
        end
    endgenerate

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
                .sample0 (tap_columns[104*LAST + OFFSET +: 13]),
                .sample2 (tap_columns[104*(LAST ^ 1) + OFFSET +: 13]),
                .sample3 (tap_columns[104*(LAST ^ 2) + OFFSET +: 13]),
                .sample4 (tap_columns[104*(LAST ^ 3) + OFFSET +: 13]),
                .sample5 (tap_columns[104*(LAST ^ 4) + OFFSET +: 13]),
                .sample6 (tap_columns[104*(LAST ^ 5) + OFFSET +: 13]),
                .sample7 (tap_columns[104*(LAST ^ 6) + OFFSET +: 13]),
                .sample9 (tap_columns[104*(LAST ^ 7) + OFFSET +: 13]),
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

    // The lowpass port and the packing selects keep their own registers,
    // because the synthesis would otherwise merge the port into a packing
    // copy with its 44 loads.
    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= filter_valid[3];
        end
    end

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lowpass_valid <= 1'b0;
        end else begin
            lowpass_valid <= filter_valid[3];
        end
    end

    (* keep *)
    always @(posedge clk) begin
        lowpass_plane    <= filter_plane[3];
        lowpass_position <= filter_n[3];
    end

    (* keep *)
    always @(posedge clk) begin
        out_plane    <= filter_plane[3];
        out_position <= filter_n[3];
    end

    // Value v = 3t + b: LH, HL, HH of tree t
    always @(posedge clk) begin
        out_parity <= filter_parity[3];
        for (tree = 0; tree < 4; tree = tree + 1) begin
            detail[36*tree +: 12]      <= saturate(row_high[2*tree]);
            detail[36*tree + 12 +: 12] <= saturate(row_low[2*tree+1]);
            detail[36*tree + 24 +: 12] <= saturate(row_high[2*tree+1]);
            lowpass[12*tree +: 12]     <= saturate(row_low[2*tree]);
        end
    end

    always @(*) begin
        lowpass_values = lowpass;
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

    // Position n packs its 144 detail bits after the 48n bits before it, so
    // n mod 4 sets the words and the part left for the next position. The
    // selects and the queue choices are decoded a stage early, with a
    // register for every group of about 44 loads.
    wire [1:0] coming_phase  = filter_n[3][1:0];
    wire [2:0] coming_base   = (coming_phase == 2'd0) ? 3'b010
                             : (coming_phase == 2'd1) ? 3'b000
                             : (coming_phase == 2'd2) ? 3'b001 : 3'b101;
    wire [2:0] coming_valid  = (coming_phase == 2'd3) ? 3'b111 : 3'b011;
    wire       coming_parity;
    wire [2:0] coming_letter = coming_base ^ {3{coming_parity}};

    edf_group_table u_group_table (
        .cycle_period (5'd0),
        .group_valid  (),
        .group_coarse (),
        .group_half   (),
        .group_index  (),
        .group_offset (),
        .read_coarse  (1'b1),
        .read_half    (1'b0),
        .read_index   ({1'b0, filter_n[3][4:2]}),
        .read_parity  (coming_parity)
    );

    // Words that a queue takes from a position: the count, then the second
    // and the first as one-hot choices among words 0 to 2
    function [7:0] queue_take;
        input [2:0] take;
        reg   [1:0] count;
        reg   [2:0] first;
        reg   [2:0] second;
        integer     index;
        begin
            first  = 3'b100;
            second = 3'b100;
            count  = 2'd0;
            for (index = 0; index < 3; index = index + 1) begin
                if (take[index]) begin
                    if (count == 2'd0) begin
                        first = 3'b001 << index;
                    end else begin
                        second = 3'b001 << index;
                    end
                    count = count + 2'd1;
                end
            end
            queue_take = {count, second, first};
        end
    endfunction

    wire [7:0] coming_take [0:1];

    assign coming_take[0] = queue_take(coming_valid & ~coming_letter);
    assign coming_take[1] = queue_take(coming_valid & coming_letter);

    wire [7:0]  pack_phase;
    wire [3:0]  pack_plane;
    wire [23:0] take_first;
    wire [23:0] take_second;
    wire [7:0]  carry_load;
    reg  [3:0]  take_count;

    always @(posedge clk) begin
        take_count <= {coming_take[1][7:6], coming_take[0][7:6]};
    end

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : phase_copies
            reg [1:0] phase;

            (* keep *)
            always @(posedge clk) begin
                phase <= coming_phase;
            end

            assign pack_phase[2*copy +: 2] = phase;
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : plane_copies
            reg [1:0] select;

            (* keep *)
            always @(posedge clk) begin
                select <= filter_plane[3];
            end

            assign pack_plane[2*copy +: 2] = select;
        end

        for (copy = 0; copy < 8; copy = copy + 1) begin : take_copies
            reg [2:0] first;
            reg [2:0] second;

            (* keep *)
            always @(posedge clk) begin
                first  <= coming_take[copy / 4][2:0];
                second <= coming_take[copy / 4][5:3];
            end

            assign take_first[3*copy +: 3]  = first;
            assign take_second[3*copy +: 3] = second;
        end

        for (copy = 0; copy < 8; copy = copy + 1) begin : carry_copies
            reg load;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    load <= 1'b0;
                end else begin
                    load <= filter_valid[3] && (filter_plane[3] == copy / 2);
                end
            end

            assign carry_load[copy] = load;
        end
    endgenerate

    // Words 0 and 1 of a position and the detail left for the next one
    function [175:0] pack_words;
        input [1:0]   phase;
        input [143:0] values;
        input [47:0]  carry;
        begin
            case (phase)
                2'd0:    pack_words = {32'd0, values[143:128], values[127:64], values[63:0]};
                2'd1:    pack_words = {16'd0, values[143:112], values[111:48], values[47:0], carry[15:0]};
                2'd2:    pack_words = {values[143:96], values[95:32], values[31:0], carry[31:0]};
                default: pack_words = {48'd0, values[79:16], values[15:0], carry[47:0]};
            endcase
        end
    endfunction

    wire [47:0]  detail_partial [0:3];
    wire [47:0]  detail_carry;
    wire [175:0] pack_out;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : carries
            reg [47:0] rest;

            always @(posedge clk) begin
                if (carry_load[2*plane]) begin
                    rest[23:0] <= pack_out[151:128];
                end
                if (carry_load[2*plane+1]) begin
                    rest[47:24] <= pack_out[175:152];
                end
            end

            assign detail_partial[plane] = rest;
        end

        for (part = 0; part < 2; part = part + 1) begin : carry_parts
            wire [1:0] select = pack_plane[2*part +: 2];

            assign detail_carry[24*part +: 24] = select[1]
                ? (select[0] ? detail_partial[3][24*part +: 24] : detail_partial[2][24*part +: 24])
                : (select[0] ? detail_partial[1][24*part +: 24] : detail_partial[0][24*part +: 24]);
        end

        for (part = 0; part < 4; part = part + 1) begin : pack_parts
            wire [175:0] choice = pack_words(pack_phase[2*part +: 2], detail, detail_carry);

            assign pack_out[44*part +: 44] = choice[44*part +: 44];
        end
    endgenerate

    wire [1:0]  out_phase = out_position[1:0];
    wire [2:0]  out_group = out_position[4:2];

    wire [63:0] word_data  [0:2];
    wire [3:0]  pack_index [0:2];

    assign word_data[0]  = pack_out[63:0];
    assign word_data[1]  = pack_out[127:64];
    assign word_data[2]  = detail[143:80];
    assign pack_index[0] = {1'b0, out_phase, 1'b0};
    assign pack_index[1] = {1'b0, out_phase, 1'b1};
    assign pack_index[2] = 4'd8;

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

    always @(*) begin
        for (slot = 0; slot < 3; slot = slot + 1) begin
            word_address[slot] = group_base + {6'd0, group_pack_index(pack_index[slot])};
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
    genvar half;
    genvar slice;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (letter = 0; letter < 2; letter = letter + 1) begin : letters
                wire [73:0] first;
                wire [73:0] second;
                wire [73:0] head;
                wire [5:0]  pops;

                for (half = 0; half < 2; half = half + 1) begin : halves
                    localparam COPY = 12 * letter + 6 * bank + 3 * half;

                    wire [2:0] first_pick  = take_first[COPY +: 3];
                    wire [2:0] second_pick = take_second[COPY +: 3];

                    assign first[37*half +: 37] = ({37{first_pick[0]}} & new_word[0][37*half +: 37])
                                                | ({37{first_pick[1]}} & new_word[1][37*half +: 37])
                                                | ({37{first_pick[2]}} & new_word[2][37*half +: 37]);

                    assign second[37*half +: 37] = ({37{second_pick[0]}} & new_word[0][37*half +: 37])
                                                 | ({37{second_pick[1]}} & new_word[1][37*half +: 37])
                                                 | ({37{second_pick[2]}} & new_word[2][37*half +: 37]);
                end

                // Two entries are enough, because a queue takes at most two
                // words of a position and positions of its two planes leave
                // it room (seen in the unit testbench over every strip mix).
                // The queue is kept as six slices of the word, each with its
                // own pointers, so that a pointer selects about 50 bits.
                for (slice = 0; slice < 6; slice = slice + 1) begin : slices
                    localparam LOW  = 74 * slice / 6;
                    localparam HIGH = 74 * (slice + 1) / 6;

                    edf_word_backlog #(
                        .WIDTH (HIGH - LOW),
                        .DEPTH (2)
                    ) u_backlog (
                        .clk        (clk),
                        .reset_n    (reset_n),
                        .push       (out_valid && (out_plane[0] == bank)),
                        .push_count (take_count[2*letter +: 2]),
                        .word0      (first[HIGH-1:LOW]),
                        .word1      (second[HIGH-1:LOW]),
                        .word2      (second[HIGH-1:LOW]),
                        .pop        (pops[slice]),
                        .head       (head[HIGH-1:LOW])
                    );
                end

                assign backlog_pop[2*bank+letter]  = pops[0];
                assign backlog_head[2*bank+letter] = head;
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

    // Slot decodes from the frame bus, as the registered ones must be
    wire       bus_carry         = (frame_iota >= 3'd4);
    wire [2:0] bus_slot_iota     = bus_carry ? frame_iota - 3'd4 : frame_iota + 3'd2;
    wire [1:0] bus_slot_turn     = frame_turn + {1'b0, bus_carry};
    wire       bus_roll          = bus_carry && (frame_turn == 2'd3);
    wire [2:0] bus_slot_period   = frame_period + {2'b00, bus_roll};
    wire       bus_slot_next     = bus_roll && (frame_period == 3'd7);
    wire [1:0] bus_slot_group    = bus_slot_next ? next_number[1:0] : group_frame;
    wire [1:0] bus_slot_plane    = bus_slot_turn - 2'd2;
    wire       bus_slot_behind   = bus_slot_plane[1];
    wire       bus_slot_old      = bus_slot_behind && (bus_slot_group == 2'd0) && (bus_slot_period == 3'd0) && !bus_slot_next;
    wire [4:0] bus_slot_slice    = {bus_slot_group, bus_slot_period} - {4'd0, bus_slot_behind};
    wire [3:0] bus_entry_k       = (bus_slot_iota < 3'd3) ? {bus_slot_iota, 1'b0} : {1'b0, bus_slot_iota} + 4'd3;
    wire [8:0] bus_entry_first   = {bus_slot_slice, 3'b000} + {4'd0, bus_slot_slice} + {5'd0, bus_entry_k};
    wire [8:0] bus_entry_second  = bus_entry_first + 9'd1;
    wire       bus_entry_pair    = (bus_slot_iota < 3'd3);
    wire [8:0] bus_entry_even    = bus_entry_first[0] ? bus_entry_second : bus_entry_first;
    wire [8:0] bus_entry_odd     = bus_entry_first[0] ? bus_entry_first : bus_entry_second;

    wire       bus_early         = (frame_iota < 3'd2);
    wire [2:0] bus_iota          = bus_early ? frame_iota + 3'd4 : frame_iota - 3'd2;
    wire [1:0] bus_plane         = frame_turn - {1'b0, bus_early} - 2'd2;
    wire       bus_valid         = token_valid[bus_plane];
    wire [4:0] bus_slice         = token_slice[bus_plane];
    wire [3:0] bus_k             = (bus_iota < 3'd3) ? {bus_iota, 1'b0} : {1'b0, bus_iota} + 4'd3;
    wire [8:0] bus_first         = {bus_slice, 3'b000} + {4'd0, bus_slice} + {5'd0, bus_k};
    wire [8:0] bus_next          = bus_first + 9'd1;
    wire       bus_pair          = (bus_iota < 3'd3);
    wire       bus_second_live   = bus_valid && bus_pair;
    wire       bus_complete_one  = bus_valid && (bus_first[2:0] == 3'd7);
    wire       bus_complete_two  = bus_second_live && (bus_next[2:0] == 3'd7);
    wire       bus_complete      = bus_complete_one || bus_complete_two;
    wire [5:0] bus_index         = bus_complete_two ? bus_next[8:3] : bus_first[8:3];
    wire [7:0] bus_load_first    = bus_valid ? (8'd1 << bus_first[2:0]) : 8'd0;
    wire [7:0] bus_load_second   = bus_second_live ? (8'd1 << bus_next[2:0]) : 8'd0;
    wire [7:0] bus_rows          = bus_load_first | bus_load_second;
    wire [1:0] bus_type          = bus_index % 6'd3;

    // Former selects of the row filter and of the word queues
    wire [1039:0] bus_window     = window[start_plane];
    wire          bus_zero       = (start_n == 5'd0);
    wire          bus_one        = (start_n == 5'd1);
    wire          bus_late       = (start_n == 5'd22);
    wire          bus_last       = (start_n == 5'd23);
    reg  [103:0]  bus_tap [0:7];

    always @(*) begin
        bus_tap[0] = (bus_late || bus_one || bus_last) ? (bus_late ? bus_window[208 +: 104] : bus_window[416 +: 104])
                                                       : (bus_zero ? bus_window[832 +: 104] : bus_window[0 +: 104]);
        bus_tap[1] = bus_late ? bus_window[416 +: 104] : ((bus_zero || bus_last) ? bus_window[624 +: 104] : bus_window[208 +: 104]);
        bus_tap[2] = bus_last ? bus_window[728 +: 104] : ((bus_zero || bus_late) ? bus_window[520 +: 104] : bus_window[312 +: 104]);
        bus_tap[3] = bus_last ? bus_window[832 +: 104] : (bus_late ? bus_window[624 +: 104] : bus_window[416 +: 104]);
        bus_tap[4] = bus_last ? bus_window[936 +: 104] : (bus_late ? bus_window[728 +: 104] : bus_window[520 +: 104]);
        bus_tap[5] = (bus_late || bus_last) ? bus_window[832 +: 104] : bus_window[624 +: 104];
        bus_tap[6] = bus_late ? bus_window[936 +: 104] : bus_window[728 +: 104];
        bus_tap[7] = bus_last ? bus_window[520 +: 104] : (bus_late ? bus_window[728 +: 104] : bus_window[936 +: 104]);
    end

    wire group_parity;

    edf_group_table u_group_check (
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

    wire [2:0] bus_word_base   = (out_phase == 2'd0) ? 3'b010 : (out_phase == 2'd1) ? 3'b000
                               : (out_phase == 2'd2) ? 3'b001 : 3'b101;
    wire [2:0] bus_word_valid  = (out_phase == 2'd3) ? 3'b111 : 3'b011;
    wire [2:0] bus_word_letter = bus_word_base ^ {3{group_parity}};
    wire [7:0] bus_take [0:1];

    assign bus_take[0] = queue_take(bus_word_valid & ~bus_word_letter);
    assign bus_take[1] = queue_take(bus_word_valid & bus_word_letter);

    // Former serial compaction and pick of the position queue
    reg  [5:0] serial_valid;
    reg  [1:0] serial_plane  [0:5];
    reg  [4:0] serial_n      [0:5];
    reg        serial_parity [0:5];
    reg        serial_urgent [0:5];
    reg  [2:0] serial_wait   [0:5];
    reg  [2:0] serial_count;
    reg  [2:0] serial_pick;
    reg        serial_pick_valid;
    integer    serial_source;

    always @(*) begin
        serial_valid = 6'd0;
        serial_count = 3'd0;
        for (entry = 0; entry < 6; entry = entry + 1) begin
            serial_plane[entry]  = 2'd0;
            serial_n[entry]      = 5'd0;
            serial_parity[entry] = 1'b0;
            serial_urgent[entry] = 1'b0;
            serial_wait[entry]   = 3'd0;
        end
        for (serial_source = 0; serial_source < 6; serial_source = serial_source + 1) begin
            if (queue_valid[serial_source] && !(pick_valid && (pick == serial_source))) begin
                serial_valid[serial_count]  = 1'b1;
                serial_plane[serial_count]  = queue_plane[serial_source];
                serial_n[serial_count]      = queue_n[serial_source];
                serial_parity[serial_count] = queue_parity[serial_source];
                serial_urgent[serial_count] = queue_urgent[serial_source];
                serial_wait[serial_count]   = (queue_wait[serial_source] == 3'd0) ? 3'd0 : queue_wait[serial_source] - 3'd1;
                serial_count = serial_count + 3'd1;
            end
        end
        serial_pick_valid = 1'b0;
        serial_pick       = 3'd0;
        for (entry = 5; entry >= 0; entry = entry - 1) begin
            if (serial_valid[entry] && (serial_wait[entry] == 3'd0)) begin
                serial_pick_valid = 1'b1;
                serial_pick       = entry[2:0];
            end
        end
        for (entry = 5; entry >= 0; entry = entry - 1) begin
            if (serial_valid[entry] && (serial_wait[entry] == 3'd0) && serial_urgent[entry]) begin
                serial_pick = entry[2:0];
            end
        end
    end

    // The registered decodes hold their values for count 0 in the first
    // cycle after reset. The unit testbench starts its frame bus at that
    // edge, so they are compared from the second cycle on.
    reg checks_on;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            checks_on <= 1'b0;
        end else begin
            checks_on <= 1'b1;
        end
    end

    integer check;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(word_complete && first_due));
            assert (!(head_due && ({1'b0, kept_count} + (head_end ? 4'd3 : 4'd1) > 4'd6)));

            // Position queue filled from entry 0, picks a valid entry, and
            // compacts and picks as the serial form
            assert ((queue_valid & (queue_valid + 6'd1)) == 6'd0);
            assert (!pick_valid || queue_valid[pick]);
            assert (kept_valid == serial_valid);
            assert (kept_count == serial_count);
            assert (pick_next_valid == serial_pick_valid);
            assert (pick_next == serial_pick);
            for (entry = 0; entry < 6; entry = entry + 1) begin
                assert (kept_first[entry] == (entry == serial_count));
                assert (kept_plane[entry] == serial_plane[entry]);
                assert (kept_n[entry] == serial_n[entry]);
                assert (kept_parity[entry] == serial_parity[entry]);
                assert (kept_urgent[entry] == serial_urgent[entry]);
                assert (kept_wait[entry] == serial_wait[entry]);
            end
            assert (pick_plane == serial_plane[serial_pick]);
            assert (pick_n == serial_n[serial_pick]);
            assert (pick_parity == serial_parity[serial_pick]);

            // Pick found a cycle ahead
            assert (chosen_found == pick_next_valid);
            assert (chosen_empty == (chosen_entry == 6'd0));
            assert (chosen_plane == pick_plane);
            assert (chosen_n == pick_n);
            assert (chosen_parity == pick_parity);
            assert (chosen_edge == edge_of(pick_n));
            for (entry = 0; entry < 6; entry = entry + 1) begin
                assert (pick_hot[entry] == (pick_valid && (pick == entry)));
                assert (pick_below[entry] == (pick_valid && (pick <= entry)));
            end
            for (entry = 0; entry < 6; entry = entry + 1) begin
                assert (!(window_move && kept_valid[entry] && (kept_plane[entry] == window_plane)));
            end

        end
        if (reset_n && checks_on) begin
            // Frame count and lookup
            assert ({ahead_turn, ahead_iota} == frame_ahead(frame_turn, frame_iota, 3'd1));
            assert (local_last == frame_last);
            assert (lookup_pointer == {2{next_pointer}});

            // Requests and tokens
            assert (plan_old == bus_slot_old);
            assert (plan_plane == bus_slot_plane);
            assert (plan_first == (bus_slot_iota == 3'd0));
            assert (plan_a == (bus_entry_pair || !bus_entry_first[0]));
            assert (plan_b == (bus_entry_pair || bus_entry_first[0]));
            assert (plan_slice == bus_slot_slice);
            assert ({plan_even_word, plan_even_row} == bus_entry_even);
            assert ({plan_odd_word, plan_odd_row} == bus_entry_odd);
            assert (token_write == (frame_iota == 3'd5));
            assert (request_live == (request_valid && (local_last ? frame_work_next : frame_work)));
            for (check = 0; check < 4; check = check + 1) begin
                assert (l2_request_a[check] == (request_live && request_a && (request_plane == check)));
                assert (l2_request_b[check] == (request_live && request_b && (request_plane == check)));
            end
            assert (token_entry == frame_turn - 2'd1);

            // Captures
            assert (capture_plane == bus_plane);
            for (check = 0; check < SELECTS; check = check + 1) begin
                assert (capture_select[2*check +: 2] == bus_plane);
            end
            for (check = 0; check < 28; check = check + 1) begin
                assert (row_load[check] == ((bus_plane == check / 7) && bus_rows[check % 7]));
            end
            for (check = 0; check < 8; check = check + 1) begin
                assert (straddle_load[check] == ((bus_plane == check / 2) && bus_complete));
            end
            assert (word_complete == bus_complete);
            assert (row_six == {4{bus_complete_two && (bus_first[2:0] == 3'd6)}});
            if (bus_complete) begin
                assert (word_type == bus_type);
                assert (word_group == bus_index / 6'd3);
                assert (word_parity == token_parity[bus_plane]);
                assert (tap_type == {2*LANES{bus_type}});
            end

            // Column filter lanes
            assert (hold_first_load == {LANES{bus_complete && second_due}});
            assert (hold_second_load == {LANES{bus_complete}});
            assert (held_first == {LANES{first_due}});
            assert (held_any == {LANES{first_due || second_due}});

            // Window controls
            for (check = 0; check < 4; check = check + 1) begin
                assert (first_load[3*check +: 3] == {3{window_event && (window_type == 2'd0) && (window_plane == check)}});
                assert (second_load[2*check +: 2] == {2{window_event && (window_type == 2'd1) && (window_plane == check)}});
                assert (window_shift[SHIFTS*check +: SHIFTS] == {SHIFTS{window_move && (window_plane == check)}});
            end
            if (window_event) begin
                assert (window_odd == {8{window_type == 2'd1}});
                assert (window_select == {4{window_plane}});
            end

            // Row filter selects
            assert (start_select == {STARTS{start_plane}});
            for (check = 0; check < 32; check = check + 1) begin
                assert (tap_select[2*check +: 2] == tap_code(check / 4, edge_of(start_n)));
            end
            if (pick_valid) begin
                for (check = 0; check < 8; check = check + 1) begin
                    assert (tap_columns[104*check +: 104] === bus_tap[check]);
                end
            end

            // Lowpass port registers
            assert (lowpass_valid == out_valid);
            assert (lowpass_plane === out_plane);
            assert (lowpass_position === out_position);

            // Packing selects and queue choices
            for (check = 0; check < 8; check = check + 1) begin
                assert (carry_load[check] == (out_valid && (out_plane == check / 2)));
            end
            if (out_valid) begin
                assert (pack_phase == {4{out_phase}});
                assert (pack_plane == {2{out_plane}});
                assert (take_first == {{4{bus_take[1][2:0]}}, {4{bus_take[0][2:0]}}});
                assert (take_second == {{4{bus_take[1][5:3]}}, {4{bus_take[0][5:3]}}});
                assert (take_count == {bus_take[1][7:6], bus_take[0][7:6]});
            end
        end
    end

endmodule
