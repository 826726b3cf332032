// ============================================================================
// edf_level1.v : level 1 LeGall analysis of every plane
// ============================================================================

module edf_level1 (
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

    output wire [3:0]   l1_request,
    output wire [35:0]  l1_address_a,
    output wire [35:0]  l1_address_b,

    output wire [7:0]   word_push_l1,
    output wire [71:0]  word_address_l1,
    output wire [511:0] word_data_l1,

    output wire         fine_activity_valid,
    output wire [15:0]  fine_activity,
    output wire [1:0]   fine_plane,
    output wire [5:0]   fine_position,
    output wire         fine_row_last
);

    localparam [8:0] FINE_BASE = 9'd64;

    // ========================================================================
    // Slot decodes
    // ========================================================================

    // Frame count a given number of cycles on, within the 192-cycle frame
    function [7:0] count_after;
        input [2:0] period;
        input [1:0] turn;
        input [2:0] iota;
        input [2:0] steps;
        reg   [3:0] sum;
        reg         carry;
        reg         roll;
        begin
            sum         = {1'b0, iota} + {1'b0, steps};
            carry       = (sum >= 4'd6);
            roll        = carry && (turn == 2'd3);
            count_after = {period + {2'b00, roll}, turn + {1'b0, carry}, carry ? sum[2:0] - 3'd6 : sum[2:0]};
        end
    endfunction

    // Column of the slice word that enters the column lifting
    function [2:0] column_of;
        input [2:0] iota;
        begin
            column_of = (iota >= 3'd4) ? iota - 3'd4 : iota + 3'd2;
        end
    endfunction

    // Position leaving the row lifting, by plane and order in the slice
    function position_event;
        input [2:0] iota;
        begin
            position_event = (iota == 3'd1) || (iota == 3'd3) || (iota == 3'd5) || (iota == 3'd0);
        end
    endfunction

    function [1:0] position_plane;
        input [1:0] turn;
        input [2:0] iota;
        begin
            position_plane = (iota == 3'd0) ? turn - 2'd3 : turn - 2'd2;
        end
    endfunction

    function [1:0] position_order;
        input [2:0] iota;
        begin
            position_order = (iota == 3'd0) ? 2'd3 : iota[2:1];
        end
    endfunction

    function [5:0] position_of;
        input [3:0] slice;
        input [1:0] order;
        reg   [5:0] triple;
        begin
            triple      = {slice, 1'b0} + {2'b00, slice};
            position_of = (order == 2'd3) ? 6'd47 : triple + {4'd0, order} - 6'd1;
        end
    endfunction

    function position_valid;
        input       leaving;
        input       token;
        input [3:0] slice;
        input [1:0] order;
        begin
            position_valid = leaving && token
                             && !((order == 2'd0) && (slice == 4'd0))
                             && !((order == 2'd3) && (slice != 4'd15));
        end
    endfunction

    // Word j of a group: index 0 0 1 2 1 3 2 4 3 in its macro
    function [2:0] group_word_index;
        input [3:0] word;
        begin
            case (word)
                4'd0:    group_word_index = 3'd0;
                4'd1:    group_word_index = 3'd0;
                4'd2:    group_word_index = 3'd1;
                4'd3:    group_word_index = 3'd2;
                4'd4:    group_word_index = 3'd1;
                4'd5:    group_word_index = 3'd3;
                4'd6:    group_word_index = 3'd2;
                4'd7:    group_word_index = 3'd4;
                default: group_word_index = 3'd3;
            endcase
        end
    endfunction

    // Address of word slot w completed by a position: slots 0 to 2 hold
    // detail words and slot 3 the lowpass word w = 3 (q div 4) + (q mod 4) - 1,
    // which lies at 184 + 36 (slot of the row) + w.
    function [8:0] word_address_of;
        input [1:0] word;
        input       parity;
        input [5:0] position;
        input [2:0] slot;
        reg   [8:0] group_base;
        reg   [8:0] lowpass_base;
        reg   [5:0] lowpass_word;
        begin
            group_base   = FINE_BASE + (parity ? 9'd60 : 9'd0) + {3'b000, position[5:2], 2'b00} + {5'd0, position[5:2]};
            lowpass_word = {position[5:2], 1'b0} + {2'b00, position[5:2]} + {4'd0, position[1:0]} - 6'd1;
            case (slot)
                3'd0:    lowpass_base = 9'd184;
                3'd1:    lowpass_base = 9'd220;
                3'd2:    lowpass_base = 9'd256;
                3'd3:    lowpass_base = 9'd292;
                3'd4:    lowpass_base = 9'd328;
                default: lowpass_base = 9'd364;
            endcase
            case (word)
                2'd0:    word_address_of = group_base + {6'd0, group_word_index({1'b0, position[1:0], 1'b0})};
                2'd1:    word_address_of = group_base + {6'd0, group_word_index({1'b0, position[1:0], 1'b1})};
                2'd2:    word_address_of = group_base + {6'd0, group_word_index(4'd8)};
                default: word_address_of = lowpass_base + {3'b000, lowpass_word};
            endcase
        end
    endfunction

    // Word slots of one letter completed by a position of the given phase
    function [3:0] queue_take;
        input       letter;
        input [1:0] phase;
        input       group_parity;
        input       parity;
        reg   [3:0] valid;
        reg   [2:0] base;
        reg   [3:0] letters;
        begin
            case (phase)
                2'd0: begin
                    valid = 4'b0011;
                    base  = 3'b010;
                end
                2'd1: begin
                    valid = 4'b1011;
                    base  = 3'b000;
                end
                2'd2: begin
                    valid = 4'b1011;
                    base  = 3'b001;
                end
                default: begin
                    valid = 4'b1111;
                    base  = 3'b101;
                end
            endcase
            letters    = {parity, base ^ {3{group_parity}}};
            queue_take = valid & (letter ? letters : ~letters);
        end
    endfunction

    // First, second and third word taken, one-hot, slot 3 when absent
    function [11:0] queue_pick;
        input [3:0] take;
        reg   [1:0] count;
        integer     index;
        begin
            queue_pick = {4'b1000, 4'b1000, 4'b1000};
            count      = 2'd0;
            for (index = 0; index < 4; index = index + 1) begin
                if (take[index]) begin
                    if (count == 2'd0) begin
                        queue_pick[3:0] = 4'b0001 << index;
                    end else if (count == 2'd1) begin
                        queue_pick[7:4] = 4'b0001 << index;
                    end else begin
                        queue_pick[11:8] = 4'b0001 << index;
                    end
                    count = count + 2'd1;
                end
            end
        end
    endfunction

    function [1:0] queue_count;
        input [3:0] take;
        begin
            queue_count = {1'b0, take[0]} + {1'b0, take[1]} + {1'b0, take[2]} + {1'b0, take[3]};
        end
    endfunction

    // ========================================================================
    // Coming slot
    // ========================================================================

    // The count of the coming cycle is held in local registers, loaded from
    // the frame counter two steps on, so the frame counter's outputs drive
    // only this step. Slot decodes are formed from it and registered, so each
    // decode leaves a flip-flop in its own cycle. Level 2 keeps a register of
    // the same count, so this one is marked keep to stop synthesis merging
    // the two and driving this unit from the other across the die.
    wire [7:0] frame_ahead = count_after(frame_period, frame_turn, frame_iota, 3'd2);

    reg  [2:0] lead_period;
    reg  [1:0] lead_turn;
    reg  [2:0] lead_iota;

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lead_period <= 3'd0;
            lead_turn   <= 2'd0;
            lead_iota   <= 3'd1;
        end else begin
            lead_period <= frame_ahead[7:5];
            lead_turn   <= frame_ahead[4:3];
            lead_iota   <= frame_ahead[2:0];
        end
    end

    // ========================================================================
    // Fine row of the next working frame
    // ========================================================================

    // A fine row k of the strip starting in frame F runs in frames F+2k+4
    // (slices 0 to 7) and F+2k+5 (slices 8 to 15).

    reg  [2:0]  strip_pointer;
    reg  [4:0]  number_mod24;

    reg         job_valid;
    reg         job_half;
    reg         job_top;
    reg         job_bottom;
    reg  [2:0]  job_planes;
    reg  [2:0]  job_base;
    reg         job_parity;
    reg  [2:0]  job_slot;

    reg         next_valid;
    reg         next_half;
    reg         next_top;
    reg         next_bottom;
    reg  [2:0]  next_planes;
    reg  [2:0]  next_base;
    reg         next_parity;
    reg  [2:0]  next_slot;

    wire        strip_ends    = job_valid && job_bottom && job_half;
    wire [2:0]  next_pointer  = strip_pointer + {2'b00, strip_ends};
    wire [15:0] next_number   = frame_number + {15'd0, frame_work};

    // Global fine row K = (f - 4 - half) / 2, so K mod 12 comes from f mod 24
    wire [4:0]  next_mod24    = (frame_work && (number_mod24 == 5'd23)) ? 5'd0 : number_mod24 + {4'd0, frame_work};
    wire [4:0]  fine_mod24    = (next_mod24 >= 5'd4) ? next_mod24 - 5'd4 : next_mod24 + 5'd20;
    wire [3:0]  fine_mod12    = fine_mod24[4:1];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            number_mod24 <= 5'd0;
        end else if (frame_last && frame_work) begin
            number_mod24 <= next_mod24;
        end
    end

    // The next row is worked out in four register steps, one add each. Its
    // inputs hold for the whole frame and it is used in cycle 190 or later,
    // so the frame number is registered before its increment.
    reg  [15:0] number_held;
    reg         work_held;
    reg  [15:0] lookup_number;
    reg  [15:0] lookup_start;
    reg  [15:0] lookup_rows;
    reg         lookup_known;
    reg         lookup_valid;
    reg  [2:0]  lookup_planes;
    reg  [2:0]  lookup_slot;

    reg  [15:0] relative;
    reg  [15:0] relative_rows;
    reg         relative_known;
    reg         relative_valid;
    reg  [2:0]  relative_planes;
    reg  [2:0]  relative_slot;
    reg  [2:0]  relative_number;

    wire [16:0] relative_excess = {1'b0, relative} - {1'b0, relative_rows};

    // The strip pointer moves only at the end of a frame, so its registered
    // copy selects the table entry from cycle 1 on.
    reg  [2:0]  lookup_pointer;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_pointer <= 3'd0;
        end else begin
            lookup_pointer <= next_pointer;
        end
    end

    always @(posedge clk) begin
        number_held     <= frame_number;
        work_held       <= frame_work;
        lookup_number   <= number_held + {15'd0, work_held};
        lookup_start    <= strip_table_start_frame[16*lookup_pointer +: 16];
        lookup_rows     <= strip_table_rows[16*lookup_pointer +: 16];
        lookup_known    <= strip_table_rows_known[lookup_pointer];
        lookup_valid    <= strip_table_valid[lookup_pointer];
        lookup_planes   <= strip_table_planes[3*lookup_pointer +: 3];
        lookup_slot     <= fine_mod12[3:1];

        relative        <= lookup_number - lookup_start;
        relative_rows   <= lookup_rows;
        relative_known  <= lookup_known;
        relative_valid  <= lookup_valid;
        relative_planes <= lookup_planes;
        relative_slot   <= lookup_slot;
        relative_number <= lookup_number[2:0];
    end

    // Rows run to relative frame H+3; the last row k = H/2-1 in H+2 and H+3
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            next_valid  <= 1'b0;
            next_half   <= 1'b0;
            next_top    <= 1'b0;
            next_bottom <= 1'b0;
            next_planes <= 3'd0;
            next_base   <= 3'd0;
            next_parity <= 1'b0;
            next_slot   <= 3'd0;
        end else begin
            next_valid  <= relative_valid && !relative[15] && (relative >= 16'd4)
                           && !(relative_known && !relative_excess[16] && (relative_excess[15:0] > 16'd3));
            next_half   <= relative[0];
            next_top    <= (relative[15:1] == 15'd2);
            next_bottom <= relative_known && !relative_excess[16] && (relative_excess[15:1] == 15'd1);
            next_planes <= relative_planes;
            next_base   <= relative_number - 3'd6 - {2'b00, relative[0]};
            next_parity <= relative[1];
            next_slot   <= relative_slot;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strip_pointer <= 3'd0;
            job_valid     <= 1'b0;
            job_half      <= 1'b0;
            job_top       <= 1'b0;
            job_bottom    <= 1'b0;
            job_planes    <= 3'd0;
            job_base      <= 3'd0;
            job_parity    <= 1'b0;
            job_slot      <= 3'd0;
        end else if (frame_last && frame_work_next) begin
            strip_pointer <= next_pointer;
            job_valid     <= next_valid;
            job_half      <= next_half;
            job_top       <= next_top;
            job_bottom    <= next_bottom;
            job_planes    <= next_planes;
            job_base      <= next_base;
            job_parity    <= next_parity;
            job_slot      <= next_slot;
        end
    end

    // ========================================================================
    // Read requests
    // ========================================================================

    // The request register of slot t is loaded two cycles ahead, in t-2, and
    // presented in t-1. A slot of the next frame uses the next row and is
    // dropped in cycle 191 when the next frame idles.
    // The slot two cycles on is registered from the coming count. It lies in
    // the next frame in cycles 190 and 191.
    wire [7:0] ahead_count = count_after(lead_period, lead_turn, lead_iota, 3'd2);

    reg  [2:0] ahead_period;
    reg  [1:0] ahead_turn;
    reg  [2:0] ahead_iota;
    reg        ahead_next;

    // The position decode below keeps its own copy of this count, so both
    // are marked keep.
    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ahead_period <= 3'd0;
            ahead_turn   <= 2'd0;
            ahead_iota   <= 3'd2;
            ahead_next   <= 1'b0;
        end else begin
            ahead_period <= ahead_count[7:5];
            ahead_turn   <= ahead_count[4:3];
            ahead_iota   <= ahead_count[2:0];
            ahead_next   <= (lead_period == 3'd7) && (lead_turn == 2'd3) && (lead_iota >= 3'd4);
        end
    end

    wire       ahead_valid  = ahead_next ? next_valid : job_valid;
    wire       ahead_half   = ahead_next ? next_half : job_half;
    wire       ahead_top    = ahead_next ? next_top : job_top;
    wire       ahead_bottom = ahead_next ? next_bottom : job_bottom;
    wire [2:0] ahead_planes = ahead_next ? next_planes : job_planes;
    wire [2:0] ahead_base   = ahead_next ? next_base : job_base;
    wire       ahead_parity = ahead_next ? next_parity : job_parity;
    wire [2:0] ahead_slot   = ahead_next ? next_slot : job_slot;
    wire       ahead_last   = ahead_next ? next_bottom : job_bottom;

    wire [3:0] ahead_slice  = {ahead_half, ahead_period};
    wire       ahead_issue  = ahead_valid && (ahead_iota < 3'd3) && ({1'b0, ahead_turn} < ahead_planes);

    // Rows 2k-2+2i and 2k-1+2i, mirrored at the top and bottom of the strip
    reg  [2:0] offset_even;
    reg  [2:0] offset_odd;

    always @(*) begin
        offset_even = {ahead_iota[1:0], 1'b0};
        offset_odd  = {ahead_iota[1:0], 1'b1};
        if (ahead_top && (ahead_iota == 3'd0)) begin
            offset_even = 3'd4;
            offset_odd  = 3'd3;
        end
        if (ahead_bottom && (ahead_iota == 3'd2)) begin
            offset_even = 3'd2;
            offset_odd  = 3'd1;
        end
    end

    wire [2:0] ring_even = ahead_base + offset_even;
    wire [2:0] ring_odd  = ahead_base + offset_odd;
    wire       swap      = ahead_base[0] ^ ahead_slice[0];

    reg        request_valid;
    reg        request_first;
    reg  [1:0] request_plane;
    reg  [8:0] request_address_a;
    reg  [8:0] request_address_b;
    reg  [3:0] request_slice;
    reg        request_swap;
    reg        request_parity;
    reg  [2:0] request_slot;
    reg        request_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= ahead_issue;
        end
    end

    always @(posedge clk) begin
        request_first     <= (ahead_iota == 3'd0);
        request_plane     <= ahead_turn;
        request_address_a <= {3'b000, swap ? ring_odd : ring_even, ahead_slice[3:1]};
        request_address_b <= {3'b000, swap ? ring_even : ring_odd, ahead_slice[3:1]};
        request_slice     <= ahead_slice;
        request_swap      <= swap;
        request_parity    <= ahead_parity;
        request_slot      <= ahead_slot;
        request_last      <= ahead_last;
    end

    wire request_gate = frame_last ? frame_work_next : frame_work;
    wire request_live = request_valid && request_gate;

    // The plane requests leave from registers, one for a request inside a
    // working frame and one for a request in cycle 191. The decision on the
    // next frame arrives in cycle 191 itself, so it only gates the second at
    // the output.
    wire       coming_last = (lead_period == 3'd7) && (lead_turn == 2'd3) && (lead_iota == 3'd5);
    wire       coming_work = frame_last ? frame_work_next : frame_work;
    wire [3:0] ahead_plane = 4'b0001 << ahead_turn;

    reg  [3:0] request_work;
    reg  [3:0] request_turn;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_work <= 4'd0;
            request_turn <= 4'd0;
        end else begin
            request_work <= (ahead_issue && !coming_last && coming_work) ? ahead_plane : 4'd0;
            request_turn <= (ahead_issue && coming_last) ? ahead_plane : 4'd0;
        end
    end

    genvar plane;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : requests
            assign l1_request[plane]           = request_work[plane] || (request_turn[plane] && frame_work_next);
            assign l1_address_a[9*plane +: 9] = request_address_a;
            assign l1_address_b[9*plane +: 9] = request_address_b;
        end
    endgenerate

    // ========================================================================
    // Turn tokens
    // ========================================================================

    // Each plane's slice keeps its own token from its first read slot until
    // its last position leaves the row lifting, 18 cycles after the turn.
    reg [3:0] token_valid;
    reg [3:0] token_slice  [0:3];
    reg       token_swap   [0:3];
    reg       token_parity [0:3];
    reg [2:0] token_slot   [0:3];
    reg       token_last   [0:3];

    // The first request of a turn is presented in cycle 5 of the turn before
    reg [3:0] token_load;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_load <= 4'd0;
        end else begin
            token_load <= (lead_iota == 3'd5) ? 4'b0001 << (lead_turn + 2'd1) : 4'd0;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_valid <= 4'd0;
        end else begin
            token_valid <= (token_valid & ~token_load) | (token_load & {4{request_live}});
        end
    end

    wire token_take = request_live && request_first;

    always @(posedge clk) begin
        if (token_take) begin
            token_slice[request_plane]  <= request_slice;
            token_swap[request_plane]   <= request_swap;
            token_parity[request_plane] <= request_parity;
            token_slot[request_plane]   <= request_slot;
            token_last[request_plane]   <= request_last;
        end
    end

    // ========================================================================
    // Column buffer
    // ========================================================================

    // Rows 0 to 5 are pixel rows 2k-2 to 2k+3 of the slice word. The next
    // plane overwrites rows 0 and 1 before column 5 is lifted, so their
    // column 5 is kept aside for one cycle.
    reg  [7:0] even_select;
    reg  [7:0] odd_select;
    reg  [2:0] capture_write;
    reg        spare_load;
    reg  [5:0] column_select;

    // Rows of the turn's plane come from its macro a or b (selects 0 to 3 and
    // 4 to 7) by its swap. The swap is written in cycle 5 of the turn before,
    // so it is passed on directly when the coming turn is that plane's.
    wire       coming_swap = (token_take && (request_plane == lead_turn)) ? request_swap : token_swap[lead_turn];
    wire [3:0] coming_turn = 4'b0001 << lead_turn;

    // Row pairs 0, 1 and 2 are written in cycles 2, 3 and 4 of the turn
    wire       coming_capture = token_valid[lead_turn] && (lead_iota >= 3'd2) && (lead_iota <= 3'd4);
    wire [2:0] coming_column  = column_of(lead_iota);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            capture_write <= 3'd0;
            spare_load    <= 1'b0;
            column_select <= 6'b000100;
        end else begin
            capture_write <= coming_capture ? 3'b001 << (lead_iota - 3'd2) : 3'd0;
            spare_load    <= (lead_iota == 3'd2);
            column_select <= 6'b000001 << coming_column;
        end
    end

    // The swaps are not reset, and neither are these selects. The coming
    // turn is 0 in reset and in the first cycle after it.
    always @(posedge clk) begin
        even_select <= coming_swap ? {coming_turn, 4'd0} : {4'd0, coming_turn};
        odd_select  <= coming_swap ? {4'd0, coming_turn} : {coming_turn, 4'd0};
    end

    reg  [59:0] capture_even;
    reg  [59:0] capture_odd;

    integer source;

    always @(*) begin
        capture_even = 60'd0;
        capture_odd  = 60'd0;
        for (source = 0; source < 4; source = source + 1) begin
            if (even_select[source]) begin
                capture_even = capture_even | read_data_a[64*source +: 60];
            end
            if (even_select[4+source]) begin
                capture_even = capture_even | read_data_b[64*source +: 60];
            end
            if (odd_select[source]) begin
                capture_odd = capture_odd | read_data_a[64*source +: 60];
            end
            if (odd_select[4+source]) begin
                capture_odd = capture_odd | read_data_b[64*source +: 60];
            end
        end
    end

    reg  [59:0] column_buffer [0:5];
    reg  [19:0] column_spare;

    integer pair;

    always @(posedge clk) begin
        for (pair = 0; pair < 3; pair = pair + 1) begin
            if (capture_write[pair]) begin
                column_buffer[2*pair]   <= capture_even;
                column_buffer[2*pair+1] <= capture_odd;
            end
        end
        if (spare_load) begin
            column_spare <= {column_buffer[1][59:50], column_buffer[0][59:50]};
        end
    end

    // Column c of the word enters the lifting in cycle 4 + c of the turn
    reg  [9:0]  column_sample [0:5];

    integer row;
    integer column;

    always @(*) begin
        for (row = 0; row < 6; row = row + 1) begin
            column_sample[row] = 10'd0;
            for (column = 0; column < 6; column = column + 1) begin
                if (column_select[column]) begin
                    column_sample[row] = column_sample[row] | column_buffer[row][10*column +: 10];
                end
            end
        end
        if (column_select[0]) begin
            column_sample[4] = capture_even[9:0];
            column_sample[5] = capture_odd[9:0];
        end
        if (column_select[5]) begin
            column_sample[0] = column_spare[9:0];
            column_sample[1] = column_spare[19:10];
        end
    end

    // ========================================================================
    // Column lifting
    // ========================================================================

    // The samples are registered ahead of the column lifting, which keeps
    // one output delay instead of two, so its results leave in the same
    // cycle. Rows 4 and 5 of column 0 come straight from the macros.
    reg  [9:0]  column_held [0:5];

    integer held;

    always @(posedge clk) begin
        for (held = 0; held < 6; held = held + 1) begin
            column_held[held] <= column_sample[held];
        end
    end

    wire [11:0] vertical_low_a;
    wire [11:0] vertical_high_a;
    wire [11:0] vertical_low_b;
    wire [11:0] vertical_high_b;

    edf_legall_analysis #(
        .WIDTH (11),
        .DELAY (1)
    ) u_column (
        .clk     (clk),
        .sample0 ({1'b0, column_held[0]}),
        .sample1 ({1'b0, column_held[1]}),
        .sample2 ({1'b0, column_held[2]}),
        .sample3 ({1'b0, column_held[3]}),
        .sample4 ({1'b0, column_held[4]}),
        .sample5 ({1'b0, column_held[5]}),
        .low_a   (vertical_low_a),
        .high_a  (vertical_high_a),
        .low_b   (vertical_low_b),
        .high_b  (vertical_high_b)
    );

    // ========================================================================
    // Row windows
    // ========================================================================

    // The window holds the last five columns of the four column outputs.
    // When a plane's column 0 leaves the column lifting, its last four
    // columns of the previous slice come back from the context, and the
    // previous plane's last four go there.
    wire [47:0] live = {vertical_high_b, vertical_low_b, vertical_high_a, vertical_low_a};

    reg  [47:0]  window  [0:4];
    reg  [191:0] row_context [0:3];

    reg         context_swap;
    reg  [3:0]  context_read;
    reg  [3:0]  context_write;
    reg  [191:0] context_view;

    // The context of plane turn-1 is loaded and that of plane turn-2 stored
    wire [1:0] coming_store = lead_turn - 2'd2;
    wire       coming_context_swap = (lead_iota == 3'd2);

    integer fetch;
    integer keep;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            context_swap  <= 1'b0;
            context_read  <= 4'b1000;
            context_write <= 4'd0;
        end else begin
            context_swap  <= coming_context_swap;
            context_read  <= 4'b0001 << (lead_turn - 2'd1);
            context_write <= (coming_context_swap && token_valid[coming_store]) ? 4'b0001 << coming_store : 4'd0;
        end
    end

    always @(*) begin
        context_view = 192'd0;
        for (fetch = 0; fetch < 4; fetch = fetch + 1) begin
            if (context_read[fetch]) begin
                context_view = context_view | row_context[fetch];
            end
        end
    end

    always @(posedge clk) begin
        if (context_swap) begin
            window[0] <= context_view[47:0];
            window[1] <= context_view[95:48];
            window[2] <= context_view[143:96];
            window[3] <= context_view[191:144];
        end else begin
            window[0] <= window[1];
            window[1] <= window[2];
            window[2] <= window[3];
            window[3] <= window[4];
        end
        window[4] <= live;
        for (keep = 0; keep < 4; keep = keep + 1) begin
            if (context_write[keep]) begin
                row_context[keep] <= {window[4], window[3], window[2], window[1]};
            end
        end
    end

    // Position 3s-1 enters in cycle 9, 3s in 11, 3s+1 in 13 and 47 in 14
    reg lift_first;
    reg lift_last;

    // lift_last is decoded from the request slot so that synthesis keeps it
    // apart from context_swap, which decodes the same cycle.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lift_first <= 1'b0;
            lift_last  <= 1'b0;
        end else begin
            lift_first <= (lead_iota == 3'd5) && (token_slice[lead_turn - 2'd1] == 4'd0);
            lift_last  <= (ahead_iota == 3'd3);
        end
    end

    reg  [47:0] lift_sample [0:5];

    always @(*) begin
        lift_sample[0] = window[0];
        lift_sample[1] = window[1];
        lift_sample[2] = window[2];
        lift_sample[3] = window[3];
        lift_sample[4] = window[4];
        lift_sample[5] = live;
        if (lift_first) begin
            lift_sample[0] = window[4];
            lift_sample[1] = window[3];
            lift_sample[2] = window[2];
            lift_sample[3] = window[3];
            lift_sample[4] = window[4];
            lift_sample[5] = live;
        end
        if (lift_last) begin
            lift_sample[0] = window[1];
            lift_sample[1] = window[2];
            lift_sample[2] = window[3];
            lift_sample[3] = window[4];
            lift_sample[4] = window[3];
            lift_sample[5] = window[2];
        end
    end

    // ========================================================================
    // Row lifting
    // ========================================================================

    // The selected samples are registered ahead of the lifters, which then
    // keep one output delay instead of two. This takes the edge selects and
    // their fanout out of the adders' cycle at the same latency.
    reg  [47:0] lift_held [0:5];

    integer sample;

    always @(posedge clk) begin
        for (sample = 0; sample < 6; sample = sample + 1) begin
            lift_held[sample] <= lift_sample[sample];
        end
    end

    // Lifter 0 filters the column-a lowpass, 1 the column-a highpass, 2 the
    // column-b lowpass and 3 the column-b highpass. Each gives both row trees.
    wire [12:0] row_low_a  [0:3];
    wire [12:0] row_high_a [0:3];
    wire [12:0] row_low_b  [0:3];
    wire [12:0] row_high_b [0:3];

    genvar signal;

    generate
        for (signal = 0; signal < 4; signal = signal + 1) begin : rows
            edf_legall_analysis #(
                .WIDTH (12),
                .DELAY (1)
            ) u_row (
                .clk     (clk),
                .sample0 (lift_held[0][12*signal +: 12]),
                .sample1 (lift_held[1][12*signal +: 12]),
                .sample2 (lift_held[2][12*signal +: 12]),
                .sample3 (lift_held[3][12*signal +: 12]),
                .sample4 (lift_held[4][12*signal +: 12]),
                .sample5 (lift_held[5][12*signal +: 12]),
                .low_a   (row_low_a[signal]),
                .high_a  (row_high_a[signal]),
                .low_b   (row_low_b[signal]),
                .high_b  (row_high_b[signal])
            );
        end
    endgenerate

    // ========================================================================
    // Position out
    // ========================================================================

    // Positions leave the row lifting in cycles 13, 15, 17 and 18 of the turn.
    // The token fields of the coming position's plane are selected a cycle
    // earlier, from a count two cycles ahead, and registered. A token is
    // written only in cycle 5 of a turn, and never for the plane whose
    // position leaves in either of the two cycles after.
    reg  [1:0] place_turn;
    reg  [2:0] place_iota;

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            place_turn <= 2'd0;
            place_iota <= 3'd2;
        end else begin
            place_turn <= ahead_count[4:3];
            place_iota <= ahead_count[2:0];
        end
    end

    wire       place_event = position_event(place_iota);
    wire [1:0] place_plane = position_plane(place_turn, place_iota);
    wire [1:0] place_order = position_order(place_iota);
    wire [3:0] place_slice = token_slice[place_plane];

    reg        coming_valid;
    reg  [1:0] coming_plane;
    reg  [3:0] coming_slice;
    reg        coming_parity;
    reg  [2:0] coming_slot;

    // The plane of the count after reset is that of the first count, so the
    // selected fields match from reset on.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            coming_valid <= 1'b0;
            coming_plane <= 2'd2;
        end else begin
            coming_valid <= position_valid(place_event, token_valid[place_plane], place_slice, place_order);
            coming_plane <= place_plane;
        end
    end

    always @(posedge clk) begin
        coming_slice  <= place_slice;
        coming_parity <= token_parity[place_plane];
        coming_slot   <= token_slot[place_plane];
    end

    wire [1:0] coming_order    = position_order(lead_iota);
    wire [5:0] coming_position = position_of(coming_slice, coming_order);

    // The word addresses and picks start from the position registered a
    // cycle early. It differs from the coming position only in the first
    // cycle after reset, when no position is valid.
    reg  [5:0] coming_place;

    always @(posedge clk) begin
        coming_place <= position_of(place_slice, place_order);
    end

    reg        out_valid;
    reg  [1:0] out_plane;
    reg  [5:0] out_position;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_valid    <= 1'b0;
            out_plane    <= 2'd1;
            out_position <= 6'd47;
        end else begin
            out_valid    <= coming_valid;
            out_plane    <= coming_plane;
            out_position <= coming_position;
        end
    end

    wire [1:0] out_phase = out_position[1:0];

    // Detail values: tree t = 2 (column tree) + (row tree), band LH, HL, HH
    wire [143:0] detail = {
        row_high_b[3][11:0], row_low_b[3][11:0], row_high_b[2][11:0],
        row_high_a[3][11:0], row_low_a[3][11:0], row_high_a[2][11:0],
        row_high_b[1][11:0], row_low_b[1][11:0], row_high_b[0][11:0],
        row_high_a[1][11:0], row_low_a[1][11:0], row_high_a[0][11:0]
    };

    // Lowpass values saturated to 12 bits, tree t at 12t
    function [11:0] saturate;
        input [12:0] value;
        begin
            if (value[12] && !value[11]) begin
                saturate = 12'h800;
            end else if (!value[12] && value[11]) begin
                saturate = 12'h7ff;
            end else begin
                saturate = value[11:0];
            end
        end
    endfunction

    wire [47:0] lowpass = {
        saturate(row_low_b[2]), saturate(row_low_a[2]),
        saturate(row_low_b[0]), saturate(row_low_a[0])
    };

    // ========================================================================
    // Activity
    // ========================================================================

    wire [8:0] activity_tag;

    edf_position_activity #(
        .TAG (9)
    ) u_activity (
        .clk            (clk),
        .reset_n        (reset_n),
        .position_valid (out_valid),
        .position_tag   ({token_last[out_plane], out_plane, out_position}),
        .values         (detail),
        .activity_valid (fine_activity_valid),
        .activity_tag   (activity_tag),
        .activity       (fine_activity)
    );

    assign fine_position = activity_tag[5:0];
    assign fine_plane    = activity_tag[7:6];
    assign fine_row_last = activity_tag[8];

    // ========================================================================
    // Word packing
    // ========================================================================

    // Detail groups hold position q at bit 144 (q mod 4) of 9 words, and a
    // lowpass row holds column x at bit 48x. Each plane keeps the bits of its
    // unfinished detail and lowpass words between slices.
    reg  [47:0] detail_partial  [0:3];
    reg  [47:0] lowpass_partial [0:3];

    wire [47:0] detail_carry  = detail_partial[out_plane];
    wire [47:0] lowpass_carry = lowpass_partial[out_plane];

    reg  [63:0] word_data [0:3];
    reg  [47:0] detail_rest;
    reg  [47:0] lowpass_rest;

    always @(*) begin
        word_data[2] = detail[143:80];
        case (out_phase)
            2'd0: begin
                word_data[0] = detail[63:0];
                word_data[1] = detail[127:64];
                detail_rest  = {32'd0, detail[143:128]};
                word_data[3] = 64'd0;
                lowpass_rest = lowpass;
            end
            2'd1: begin
                word_data[0] = {detail[47:0], detail_carry[15:0]};
                word_data[1] = detail[111:48];
                detail_rest  = {16'd0, detail[143:112]};
                word_data[3] = {lowpass[15:0], lowpass_carry[47:0]};
                lowpass_rest = {16'd0, lowpass[47:16]};
            end
            2'd2: begin
                word_data[0] = {detail[31:0], detail_carry[31:0]};
                word_data[1] = detail[95:32];
                detail_rest  = detail[143:96];
                word_data[3] = {lowpass[31:0], lowpass_carry[31:0]};
                lowpass_rest = {32'd0, lowpass[47:32]};
            end
            default: begin
                word_data[0] = {detail[15:0], detail_carry[47:0]};
                word_data[1] = detail[79:16];
                detail_rest  = 48'd0;
                word_data[3] = {lowpass, lowpass_carry[15:0]};
                lowpass_rest = 48'd0;
            end
        endcase
    end

    // Placement of a group's words by the parity of its read period
    wire [3:0] coming_group = coming_place[5:2];
    wire       coming_group_parity;

    edf_group_table u_group_table (
        .cycle_period (5'd0),
        .group_valid  (),
        .group_coarse (),
        .group_half   (),
        .group_index  (),
        .group_offset (),
        .read_coarse  (1'b0),
        .read_half    (~coming_parity),
        .read_index   (coming_group),
        .read_parity  (coming_group_parity)
    );

    // Words of each queue letter
    reg  [15:0] coming_take;

    integer taker;

    always @(*) begin
        for (taker = 0; taker < 4; taker = taker + 1) begin
            coming_take[4*taker +: 4] = queue_take(taker[0], coming_place[1:0], coming_group_parity, coming_parity);
        end
    end

    // Addresses and partial writes of the coming position
    reg  [8:0] word_address [0:3];
    reg  [3:0] partial_write;

    integer word;

    always @(posedge clk) begin
        for (word = 0; word < 4; word = word + 1) begin
            word_address[word] <= word_address_of(word[1:0], coming_parity, coming_place, coming_slot);
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            partial_write <= 4'd0;
        end else begin
            partial_write <= coming_valid ? 4'b0001 << coming_plane : 4'd0;
        end
    end

    integer carry;

    always @(posedge clk) begin
        for (carry = 0; carry < 4; carry = carry + 1) begin
            if (partial_write[carry]) begin
                detail_partial[carry]  <= detail_rest;
                lowpass_partial[carry] <= lowpass_rest;
            end
        end
    end

    // ========================================================================
    // Word backlog
    // ========================================================================

    // A position completes up to three words for one macro, and each macro
    // takes one word a cycle. Each macro's words wait in a queue shared by
    // planes 0 and 2 or 1 and 3, whose bursts never overlap. The first word
    // leaves in the cycle after the position, one cycle before the slot in
    // which it can be written.
    wire [73:0] new_word [0:3];

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : words
            assign new_word[slot] = {out_plane[1], word_address[slot], word_data[slot]};
        end
    endgenerate

    wire [73:0] backlog_head [0:3];
    wire [3:0]  backlog_pop;

    // Queue q = 2 (plane mod 2) + letter takes the words of its letter. The
    // pushes, counts and one-hot word picks of the coming position are
    // registered, as each pick selects 74 bits.
    reg  [1:0]  bank_push;
    reg  [3:0]  pick_first  [0:3];
    reg  [3:0]  pick_second [0:3];
    reg  [3:0]  pick_third  [0:3];
    reg  [1:0]  pick_count  [0:3];

    integer queue;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_push <= 2'd0;
        end else begin
            bank_push <= coming_valid ? 2'b01 << coming_plane[0] : 2'd0;
        end
    end

    always @(posedge clk) begin
        for (queue = 0; queue < 4; queue = queue + 1) begin
            {pick_third[queue], pick_second[queue], pick_first[queue]} <= queue_pick(coming_take[4*queue +: 4]);
            pick_count[queue] <= queue_count(coming_take[4*queue +: 4]);
        end
    end

    genvar bank;
    genvar letter;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (letter = 0; letter < 2; letter = letter + 1) begin : letters
                localparam QUEUE = 2 * bank + letter;

                // Words of this macro in production order
                reg  [73:0] first;
                reg  [73:0] second;
                reg  [73:0] third;

                integer index;

                always @(*) begin
                    first  = 74'd0;
                    second = 74'd0;
                    third  = 74'd0;
                    for (index = 0; index < 4; index = index + 1) begin
                        if (pick_first[QUEUE][index]) begin
                            first = first | new_word[index];
                        end
                        if (pick_second[QUEUE][index]) begin
                            second = second | new_word[index];
                        end
                        if (pick_third[QUEUE][index]) begin
                            third = third | new_word[index];
                        end
                    end
                end

                edf_word_backlog u_backlog (
                    .clk        (clk),
                    .reset_n    (reset_n),
                    .push       (bank_push[bank]),
                    .push_count (pick_count[QUEUE]),
                    .word0      (first),
                    .word1      (second),
                    .word2      (third),
                    .pop        (backlog_pop[QUEUE]),
                    .head       (backlog_head[QUEUE])
                );
            end
        end
    endgenerate

    // Macro m = 2p + letter takes the head of queue 2 (p mod 2) + letter
    genvar target;

    generate
        for (target = 0; target < 8; target = target + 1) begin : pushes
            localparam QUEUE = 2 * ((target / 2) % 2) + (target % 2);

            assign word_push_l1[target]            = backlog_pop[QUEUE] && (backlog_head[QUEUE][73] == (target / 4));
            assign word_address_l1[9*target +: 9]  = backlog_head[QUEUE][72:64];
            assign word_data_l1[64*target +: 64]   = backlog_head[QUEUE][63:0];
        end
    endgenerate

    // ========================================================================
    // Assertions
    // ========================================================================

    // Every registered decode equals the decode of the frame inputs in the
    // same cycle. Token fields can be unknown before their first write, so
    // they compare with ===. Word fields count only when a position leaves.
    // The unit testbench releases reset at a clock edge, where a register
    // may or may not take its first step, so the checks start three cycles
    // later, once the coming count has been loaded twice.
    reg [2:0] check_armed;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            check_armed <= 3'd0;
        end else begin
            check_armed <= {check_armed[1:0], 1'b1};
        end
    end

    wire [7:0] check_lead   = count_after(frame_period, frame_turn, frame_iota, 3'd1);
    wire [3:0] check_turn_select = 4'b0001 << frame_turn;

    wire       check_carry  = (frame_iota >= 3'd4);
    wire [2:0] check_iota   = check_carry ? frame_iota - 3'd4 : frame_iota + 3'd2;
    wire [1:0] check_turn   = frame_turn + {1'b0, check_carry};
    wire       check_roll   = check_carry && (frame_turn == 2'd3);
    wire [2:0] check_period = frame_period + {2'b00, check_roll};
    wire       check_next   = check_roll && (frame_period == 3'd7);

    wire       check_capture = token_valid[frame_turn] && (frame_iota >= 3'd2) && (frame_iota <= 3'd4);
    wire [1:0] check_store   = frame_turn - 2'd2;
    wire [1:0] check_lift    = (frame_iota == 3'd3 || frame_iota == 3'd5) ? frame_turn - 2'd1 : frame_turn - 2'd2;

    wire [1:0] check_plane    = position_plane(frame_turn, frame_iota);
    wire [1:0] check_order    = position_order(frame_iota);
    wire [3:0] check_slice    = token_slice[check_plane];
    wire [5:0] check_position = position_of(check_slice, check_order);
    wire       check_valid    = position_valid(position_event(frame_iota), token_valid[check_plane], check_slice, check_order);
    wire       check_parity   = token_parity[check_plane];
    wire [2:0] check_slot     = token_slot[check_plane];
    wire       check_group_parity;

    edf_group_table u_group_check (
        .cycle_period (5'd0),
        .group_valid  (),
        .group_coarse (),
        .group_half   (),
        .group_index  (),
        .group_offset (),
        .read_coarse  (1'b0),
        .read_half    (~check_parity),
        .read_index   (check_position[5:2]),
        .read_parity  (check_group_parity)
    );

    // Fields of the coming position as decoded from the coming count
    wire [1:0] check_coming_plane = position_plane(lead_turn, lead_iota);
    wire [3:0] check_coming_slice = token_slice[check_coming_plane];
    wire       check_coming_valid = position_valid(position_event(lead_iota), token_valid[check_coming_plane],
                                                   check_coming_slice, coming_order);

    integer checked;

    always @(posedge clk) begin
        if (reset_n && check_armed[2]) begin
            // Coming count, table entry and request slot
            assert (lead_period == check_lead[7:5]);
            assert (lead_turn == check_lead[4:3]);
            assert (lead_iota == check_lead[2:0]);
            assert ((lookup_pointer == next_pointer) || ((frame_period == 3'd0) && (frame_turn == 2'd0) && (frame_iota == 3'd0)));
            assert (!frame_last || (lookup_number == next_number));
            assert (ahead_iota == check_iota);
            assert (ahead_turn == check_turn);
            assert (ahead_period == check_period);
            assert (ahead_next == check_next);
            assert (token_load == ((frame_iota == 3'd5) ? 4'b0001 << (frame_turn + 2'd1) : 4'd0));

            // Column buffer and windows
            assert (even_select === (token_swap[frame_turn] ? {check_turn_select, 4'd0} : {4'd0, check_turn_select}));
            assert (odd_select === (token_swap[frame_turn] ? {4'd0, check_turn_select} : {check_turn_select, 4'd0}));
            assert (capture_write == (check_capture ? 3'b001 << (frame_iota - 3'd2) : 3'd0));
            assert (spare_load == (frame_iota == 3'd2));
            assert (column_select == 6'b000001 << column_of(frame_iota));
            assert (context_swap == (frame_iota == 3'd2));
            assert (context_read == 4'b0001 << (frame_turn - 2'd1));
            assert (context_write == (((frame_iota == 3'd2) && token_valid[check_store]) ? 4'b0001 << check_store : 4'd0));
            assert (lift_first === ((frame_iota == 3'd5) && (token_slice[check_lift] == 4'd0)));
            assert (lift_last == (frame_iota == 3'd2));

            // Requests and coming position
            for (checked = 0; checked < 4; checked = checked + 1) begin
                assert (l1_request[checked] == (request_live && (request_plane == checked)));
            end
            assert (place_turn == check_turn);
            assert (place_iota == check_iota);
            assert (coming_valid == check_coming_valid);
            assert (coming_plane == check_coming_plane);
            assert (coming_slice === check_coming_slice);
            assert (coming_parity === token_parity[check_coming_plane]);
            assert (coming_slot === token_slot[check_coming_plane]);
            if (coming_valid) begin
                assert (coming_place == coming_position);
            end

            // Position out
            assert (out_valid == check_valid);
            assert (out_plane == check_plane);
            assert (out_position === check_position);
            assert (partial_write == (check_valid ? 4'b0001 << check_plane : 4'd0));
            assert (bank_push == (check_valid ? 2'b01 << check_plane[0] : 2'd0));
            if (out_valid) begin
                for (checked = 0; checked < 4; checked = checked + 1) begin
                    assert (word_address[checked] == word_address_of(checked[1:0], check_parity, check_position, check_slot));
                    assert ({pick_third[checked], pick_second[checked], pick_first[checked]}
                            == queue_pick(queue_take(checked[0], check_position[1:0], check_group_parity, check_parity)));
                    assert (pick_count[checked] == queue_count(queue_take(checked[0], check_position[1:0], check_group_parity, check_parity)));
                end
            end
        end
    end

endmodule
