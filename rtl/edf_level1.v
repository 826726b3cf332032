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

    // The next row is worked out in three register steps, one add each. Its
    // inputs hold for the whole frame and it is used in cycle 190 or later.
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

    always @(posedge clk) begin
        lookup_number   <= next_number;
        lookup_start    <= strip_table_start_frame[16*next_pointer +: 16];
        lookup_rows     <= strip_table_rows[16*next_pointer +: 16];
        lookup_known    <= strip_table_rows_known[next_pointer];
        lookup_valid    <= strip_table_valid[next_pointer];
        lookup_planes   <= strip_table_planes[3*next_pointer +: 3];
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
    wire       ahead_carry  = (frame_iota >= 3'd4);
    wire [2:0] ahead_iota   = ahead_carry ? frame_iota - 3'd4 : frame_iota + 3'd2;
    wire [1:0] ahead_turn   = frame_turn + {1'b0, ahead_carry};
    wire       ahead_roll   = ahead_carry && (frame_turn == 2'd3);
    wire [2:0] ahead_period = frame_period + {2'b00, ahead_roll};
    wire       ahead_next   = ahead_roll && (frame_period == 3'd7);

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

    genvar plane;

    generate
        for (plane = 0; plane < 4; plane = plane + 1) begin : requests
            assign l1_request[plane]           = request_live && (request_plane == plane);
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
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            token_valid <= 4'd0;
        end else if (frame_iota == 3'd5) begin
            token_valid[frame_turn + 2'd1] <= request_live;
        end
    end

    always @(posedge clk) begin
        if (request_live && request_first) begin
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
    wire [1:0]  capture_plane = frame_turn;
    wire        capture_swap  = token_swap[capture_plane];
    wire [63:0] capture_a     = read_data_a[64*capture_plane +: 64];
    wire [63:0] capture_b     = read_data_b[64*capture_plane +: 64];
    wire [59:0] capture_even  = capture_swap ? capture_b[59:0] : capture_a[59:0];
    wire [59:0] capture_odd   = capture_swap ? capture_a[59:0] : capture_b[59:0];
    wire        capture_write = token_valid[capture_plane] && (frame_iota >= 3'd2) && (frame_iota <= 3'd4);

    reg  [59:0] column_buffer [0:5];
    reg  [19:0] column_spare;

    always @(posedge clk) begin
        if (capture_write) begin
            column_buffer[{frame_iota[1:0] - 2'd2, 1'b0}] <= capture_even;
            column_buffer[{frame_iota[1:0] - 2'd2, 1'b1}] <= capture_odd;
        end
        if (frame_iota == 3'd2) begin
            column_spare <= {column_buffer[1][59:50], column_buffer[0][59:50]};
        end
    end

    // Column c of the word enters the lifting in cycle 4 + c of the turn
    wire [2:0]  column_index = (frame_iota >= 3'd4) ? frame_iota - 3'd4 : frame_iota + 3'd2;
    reg  [9:0]  column_sample [0:5];

    integer row;

    always @(*) begin
        for (row = 0; row < 6; row = row + 1) begin
            column_sample[row] = column_buffer[row][10*column_index +: 10];
        end
        if (column_index == 3'd0) begin
            column_sample[4] = capture_even[9:0];
            column_sample[5] = capture_odd[9:0];
        end
        if (column_index == 3'd5) begin
            column_sample[0] = column_spare[9:0];
            column_sample[1] = column_spare[19:10];
        end
    end

    // ========================================================================
    // Column lifting
    // ========================================================================

    wire [11:0] vertical_low_a;
    wire [11:0] vertical_high_a;
    wire [11:0] vertical_low_b;
    wire [11:0] vertical_high_b;

    edf_legall_analysis #(
        .WIDTH (11)
    ) u_column (
        .clk     (clk),
        .sample0 ({1'b0, column_sample[0]}),
        .sample1 ({1'b0, column_sample[1]}),
        .sample2 ({1'b0, column_sample[2]}),
        .sample3 ({1'b0, column_sample[3]}),
        .sample4 ({1'b0, column_sample[4]}),
        .sample5 ({1'b0, column_sample[5]}),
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

    wire [1:0] context_load  = frame_turn - 2'd1;
    wire [1:0] context_store = frame_turn - 2'd2;
    wire       context_swap  = (frame_iota == 3'd2);

    always @(posedge clk) begin
        if (context_swap) begin
            window[0] <= row_context[context_load][47:0];
            window[1] <= row_context[context_load][95:48];
            window[2] <= row_context[context_load][143:96];
            window[3] <= row_context[context_load][191:144];
        end else begin
            window[0] <= window[1];
            window[1] <= window[2];
            window[2] <= window[3];
            window[3] <= window[4];
        end
        window[4] <= live;
        if (context_swap && token_valid[context_store]) begin
            row_context[context_store] <= {window[4], window[3], window[2], window[1]};
        end
    end

    // Position 3s-1 enters in cycle 9, 3s in 11, 3s+1 in 13 and 47 in 14
    wire [1:0] lift_plane = (frame_iota == 3'd3 || frame_iota == 3'd5) ? frame_turn - 2'd1 : frame_turn - 2'd2;
    wire       lift_first = (frame_iota == 3'd5) && (token_slice[lift_plane] == 4'd0);
    wire       lift_last  = (frame_iota == 3'd2);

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
                .WIDTH (12)
            ) u_row (
                .clk     (clk),
                .sample0 (lift_sample[0][12*signal +: 12]),
                .sample1 (lift_sample[1][12*signal +: 12]),
                .sample2 (lift_sample[2][12*signal +: 12]),
                .sample3 (lift_sample[3][12*signal +: 12]),
                .sample4 (lift_sample[4][12*signal +: 12]),
                .sample5 (lift_sample[5][12*signal +: 12]),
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

    // Positions leave the row lifting in cycles 13, 15, 17 and 18 of the turn
    wire       out_event = (frame_iota == 3'd1) || (frame_iota == 3'd3) || (frame_iota == 3'd5) || (frame_iota == 3'd0);
    wire [1:0] out_plane = (frame_iota == 3'd0) ? frame_turn - 2'd3 : frame_turn - 2'd2;
    wire [1:0] out_order = (frame_iota == 3'd0) ? 2'd3 : frame_iota[2:1];
    wire [3:0] out_slice = token_slice[out_plane];
    wire [5:0] out_triple = {out_slice, 1'b0} + {2'b00, out_slice};
    wire [5:0] out_position = (out_order == 2'd3) ? 6'd47 : out_triple + {4'd0, out_order} - 6'd1;
    wire       out_valid = out_event && token_valid[out_plane]
                           && !((out_order == 2'd0) && (out_slice == 4'd0))
                           && !((out_order == 2'd3) && (out_slice != 4'd15));
    wire       out_parity = token_parity[out_plane];
    wire [2:0] out_slot   = token_slot[out_plane];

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

    wire [1:0]  out_phase         = out_position[1:0];
    wire [3:0]  out_group         = out_position[5:2];
    wire [47:0] detail_carry      = detail_partial[out_plane];
    wire [47:0] lowpass_carry     = lowpass_partial[out_plane];

    reg  [63:0] word_data  [0:3];
    reg  [3:0]  word_valid;
    reg  [3:0]  word_index [0:2];
    reg  [2:0]  word_base;
    reg  [47:0] detail_rest;
    reg  [47:0] lowpass_rest;

    always @(*) begin
        word_data[2]  = detail[143:80];
        word_valid    = 4'b0011;
        case (out_phase)
            2'd0: begin
                word_data[0]  = detail[63:0];
                word_data[1]  = detail[127:64];
                word_index[0] = 4'd0;
                word_index[1] = 4'd1;
                word_base     = 3'b010;
                detail_rest   = {32'd0, detail[143:128]};
                word_data[3]  = 64'd0;
                lowpass_rest  = lowpass;
            end
            2'd1: begin
                word_data[0]  = {detail[47:0], detail_carry[15:0]};
                word_data[1]  = detail[111:48];
                word_index[0] = 4'd2;
                word_index[1] = 4'd3;
                word_base     = 3'b000;
                detail_rest   = {16'd0, detail[143:112]};
                word_data[3]  = {lowpass[15:0], lowpass_carry[47:0]};
                lowpass_rest  = {16'd0, lowpass[47:16]};
                word_valid[3] = 1'b1;
            end
            2'd2: begin
                word_data[0]  = {detail[31:0], detail_carry[31:0]};
                word_data[1]  = detail[95:32];
                word_index[0] = 4'd4;
                word_index[1] = 4'd5;
                word_base     = 3'b001;
                detail_rest   = detail[143:96];
                word_data[3]  = {lowpass[31:0], lowpass_carry[31:0]};
                lowpass_rest  = {32'd0, lowpass[47:32]};
                word_valid[3] = 1'b1;
            end
            default: begin
                word_data[0]  = {detail[15:0], detail_carry[47:0]};
                word_data[1]  = detail[79:16];
                word_index[0] = 4'd6;
                word_index[1] = 4'd7;
                word_base     = 3'b101;
                detail_rest   = 48'd0;
                word_data[3]  = {lowpass, lowpass_carry[15:0]};
                lowpass_rest  = 48'd0;
                word_valid[2] = 1'b1;
                word_valid[3] = 1'b1;
            end
        endcase
        word_index[2] = 4'd8;
    end

    always @(posedge clk) begin
        if (out_valid) begin
            detail_partial[out_plane]  <= detail_rest;
            lowpass_partial[out_plane] <= lowpass_rest;
        end
    end

    // Placement of a group's words by the parity of its read period
    wire group_parity;

    edf_group_table u_group_table (
        .cycle_period (5'd0),
        .group_valid  (),
        .group_coarse (),
        .group_half   (),
        .group_index  (),
        .group_offset (),
        .read_coarse  (1'b0),
        .read_half    (~out_parity),
        .read_index   (out_group),
        .read_parity  (group_parity)
    );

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

    wire [8:0] group_base = FINE_BASE + (out_parity ? 9'd60 : 9'd0) + {3'b000, out_group, 2'b00} + {5'd0, out_group};

    reg  [8:0] word_address [0:3];
    reg  [3:0] word_letter;

    // Lowpass word w = 3 (q div 4) + (q mod 4) - 1 at 184 + 36 slot + w
    reg  [8:0] lowpass_base;

    always @(*) begin
        case (out_slot)
            3'd0:    lowpass_base = 9'd184;
            3'd1:    lowpass_base = 9'd220;
            3'd2:    lowpass_base = 9'd256;
            3'd3:    lowpass_base = 9'd292;
            3'd4:    lowpass_base = 9'd328;
            default: lowpass_base = 9'd364;
        endcase
    end

    wire [5:0] lowpass_word = {out_group, 1'b0} + {2'b00, out_group} + {4'd0, out_phase} - 6'd1;

    always @(*) begin
        word_address[0] = group_base + {6'd0, group_word_index(word_index[0])};
        word_address[1] = group_base + {6'd0, group_word_index(word_index[1])};
        word_address[2] = group_base + {6'd0, group_word_index(word_index[2])};
        word_address[3] = lowpass_base + {3'b000, lowpass_word};
        word_letter[0]  = word_base[0] ^ group_parity;
        word_letter[1]  = word_base[1] ^ group_parity;
        word_letter[2]  = word_base[2] ^ group_parity;
        word_letter[3]  = out_parity;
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

    genvar bank;
    genvar letter;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            for (letter = 0; letter < 2; letter = letter + 1) begin : letters
                wire [3:0] take = word_valid & (letter ? word_letter : ~word_letter);

                // Words of this macro in production order
                reg  [73:0] first;
                reg  [73:0] second;
                reg  [73:0] third;
                reg  [1:0]  count;

                integer index;

                always @(*) begin
                    first  = new_word[3];
                    second = new_word[3];
                    third  = new_word[3];
                    count  = 2'd0;
                    for (index = 0; index < 4; index = index + 1) begin
                        if (take[index]) begin
                            if (count == 2'd0) begin
                                first = new_word[index];
                            end else if (count == 2'd1) begin
                                second = new_word[index];
                            end else begin
                                third = new_word[index];
                            end
                            count = count + 2'd1;
                        end
                    end
                end

                edf_word_backlog u_backlog (
                    .clk        (clk),
                    .reset_n    (reset_n),
                    .push       (out_valid && (out_plane[0] == bank)),
                    .push_count (count),
                    .word0      (first),
                    .word1      (second),
                    .word2      (third),
                    .pop        (backlog_pop[2*bank+letter]),
                    .head       (backlog_head[2*bank+letter])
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

endmodule
