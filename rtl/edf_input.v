// ============================================================================
// edf_input.v : pixel input, marker checks and pixel ring writes
// ============================================================================

module edf_input #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        config_valid,
    input  wire [2:0]  config_planes,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [39:0] in_data,
    input  wire [1:0]  in_plane,
    input  wire        in_sol,
    input  wire        in_eol,
    input  wire        in_sos,
    input  wire        in_eos,

    output wire        pixel_request,
    output wire [3:0]  pixel_macro,
    output wire [8:0]  pixel_address,
    output wire [63:0] pixel_write_data,
    input  wire        pixel_grant,

    input  wire [23:0] pixel_row_limit,

    output wire        strip_valid,
    output wire [2:0]  strip_planes,
    output wire [2:0]  strip_pixel_base,
    output wire [15:0] strip_rows_complete,
    output wire        strip_complete,
    output wire        strip_marker_error,
    input  wire        strip_release
);

    // ========================================================================
    // Sizes
    // ========================================================================

    localparam BEAT_PIXELS        = 4;
    localparam WORD_PIXELS        = 6;
    localparam LANE_BITS          = 10 * LANES;
    localparam ACCUMULATOR_PIXELS = WORD_PIXELS + LANES - 1;
    localparam ACCUMULATOR_BITS   = 10 * ACCUMULATOR_PIXELS;
    localparam BUFFER_DEPTH       = 2;

    localparam [4:0] LAST_BEAT  = 5'd23;
    localparam [2:0] LAST_SLOT  = 3'd6;
    localparam [2:0] BEAT_FULL  = BEAT_PIXELS;
    localparam [2:0] LANE_STEP  = LANES;
    localparam [3:0] FILL_STEP  = LANES;
    localparam [3:0] WORD_LIMIT = WORD_PIXELS;

    // ========================================================================
    // Beat decode
    // ========================================================================

    reg        receiving;
    reg [4:0]  receive_beat;
    reg [1:0]  receive_plane;
    reg [15:0] receive_row;
    reg [2:0]  receive_planes;
    reg [2:0]  receive_slot;
    reg [23:0] receive_global_row;
    reg        receive_entry;

    wire       accept      = in_valid & in_ready;
    wire       first_beat  = ~receiving;
    wire       beat_first  = receive_beat == 5'd0;
    wire       beat_last   = receive_beat == LAST_BEAT;
    wire [2:0] plane_count = {1'b0, receive_plane} + 3'd1;
    wire       plane_last  = receiving & (plane_count == receive_planes);
    wire       row_end     = beat_last & plane_last;

    // The strip may end after row counts 8, 12, 16 and so on.
    wire       height_allowed = (receive_row[1:0] == 2'b11) & (receive_row[15:2] != 14'd0);
    wire       eos_allowed    = row_end & height_allowed;
    wire       strip_end      = in_eos & eos_allowed;

    // Marker checks
    wire plane_fault = in_plane != receive_plane;
    wire sol_fault   = in_sol != beat_first;
    wire eol_fault   = in_eol != beat_last;
    wire sos_fault   = in_sos != first_beat;
    wire eos_fault   = in_eos & ~eos_allowed;
    wire beat_fault  = plane_fault | sol_fault | eol_fault | sos_fault | eos_fault;

    // Beat, plane and row counts
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            receiving          <= 1'b0;
            receive_beat       <= 5'd0;
            receive_plane      <= 2'd0;
            receive_row        <= 16'd0;
            receive_planes     <= 3'd4;
            receive_slot       <= 3'd0;
            receive_global_row <= 24'd0;
            receive_entry      <= 1'b1;
        end else if (accept) begin
            receiving <= ~strip_end;
            if (first_beat) begin
                receive_planes <= config_planes;
                receive_entry  <= ~receive_entry;
            end
            if (beat_last) begin
                receive_beat <= 5'd0;
            end else begin
                receive_beat <= receive_beat + 5'd1;
            end
            if (beat_last & plane_last) begin
                receive_plane <= 2'd0;
            end else if (beat_last) begin
                receive_plane <= receive_plane + 2'd1;
            end
            if (strip_end) begin
                receive_row <= 16'd0;
            end else if (row_end) begin
                receive_row <= receive_row + 16'd1;
            end
            if (row_end) begin
                receive_global_row <= receive_global_row + 24'd1;
            end
            if (row_end & (receive_slot == LAST_SLOT)) begin
                receive_slot <= 3'd0;
            end else if (row_end) begin
                receive_slot <= receive_slot + 3'd1;
            end
        end
    end

    // Marker error of the strip that the beat belongs to
    reg marker_fault;
    reg marker_fault_entry;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            marker_fault       <= 1'b0;
            marker_fault_entry <= 1'b0;
        end else begin
            marker_fault       <= accept & beat_fault;
            marker_fault_entry <= receive_entry ^ first_beat;
        end
    end

    // ========================================================================
    // Beat register and word assembler
    // ========================================================================

    reg [39:0] beat_data;
    reg [2:0]  beat_remaining;
    reg [1:0]  beat_plane;
    reg [2:0]  beat_slot;
    reg        beat_row_end;
    reg        beat_strip_end;

    reg [ACCUMULATOR_BITS-1:0] word_pixels;
    reg [3:0]                  word_fill;
    reg [3:0]                  word_index;

    reg [1:0] buffer_count;

    wire [LANE_BITS-1:0] lane_pixels = beat_data[LANE_BITS-1:0];

    wire [3:0] fill_sum     = word_fill + FILL_STEP;
    wire       word_full    = fill_sum >= WORD_LIMIT;
    wire       buffer_full  = buffer_count == BUFFER_DEPTH;
    wire       beat_pending = beat_remaining != 3'd0;
    wire       beat_final   = beat_remaining == LANE_STEP;
    wire       lanes_move   = beat_pending & ~(word_full & buffer_full);
    wire       word_push    = lanes_move & word_full;

    // Lanes placed behind the pixels already held
    reg [ACCUMULATOR_BITS-1:0] lane_placed;
    integer                    fill;

    always @(*) begin
        lane_placed = {ACCUMULATOR_BITS{1'b0}};
        for (fill = 0; fill < WORD_PIXELS; fill = fill + 1) begin
            if (word_fill == fill[3:0]) begin
                lane_placed = {{(ACCUMULATOR_BITS - LANE_BITS){1'b0}}, lane_pixels} << (10 * fill);
            end
        end
    end

    wire [ACCUMULATOR_BITS-1:0] word_merged = word_pixels | lane_placed;

    // Beat register
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_remaining <= 3'd0;
        end else if (accept) begin
            beat_remaining <= BEAT_FULL;
        end else if (lanes_move) begin
            beat_remaining <= beat_remaining - LANE_STEP;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat_data      <= in_data;
            beat_plane     <= receive_plane;
            beat_slot      <= receive_slot;
            beat_row_end   <= row_end;
            beat_strip_end <= strip_end;
        end else if (lanes_move) begin
            beat_data <= beat_data >> LANE_BITS;
        end
    end

    // Word assembly
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_pixels <= {ACCUMULATOR_BITS{1'b0}};
            word_fill   <= 4'd0;
            word_index  <= 4'd0;
        end else if (word_push) begin
            word_pixels <= word_merged >> (10 * WORD_PIXELS);
            word_fill   <= fill_sum - WORD_LIMIT;
            word_index  <= word_index + 4'd1;
        end else if (lanes_move) begin
            word_pixels <= word_merged;
            word_fill   <= fill_sum;
        end
    end

    // ========================================================================
    // Write buffer
    // ========================================================================

    reg [1:0]  buffer_plane     [0:BUFFER_DEPTH-1];
    reg [8:0]  buffer_address   [0:BUFFER_DEPTH-1];
    reg [59:0] buffer_data      [0:BUFFER_DEPTH-1];
    reg        buffer_row_end   [0:BUFFER_DEPTH-1];
    reg        buffer_strip_end [0:BUFFER_DEPTH-1];
    reg        buffer_write_pointer;
    reg        buffer_read_pointer;

    wire buffer_pop = pixel_grant;

    always @(posedge clk) begin
        if (word_push) begin
            buffer_plane[buffer_write_pointer]     <= beat_plane;
            buffer_address[buffer_write_pointer]   <= {2'b00, beat_slot, word_index};
            buffer_data[buffer_write_pointer]      <= word_merged[59:0];
            buffer_row_end[buffer_write_pointer]   <= beat_row_end & beat_final;
            buffer_strip_end[buffer_write_pointer] <= beat_strip_end & beat_final;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            buffer_write_pointer <= 1'b0;
            buffer_read_pointer  <= 1'b0;
            buffer_count         <= 2'd0;
        end else begin
            if (word_push) begin
                buffer_write_pointer <= ~buffer_write_pointer;
            end
            if (buffer_pop) begin
                buffer_read_pointer <= ~buffer_read_pointer;
            end
            if (word_push & ~buffer_pop) begin
                buffer_count <= buffer_count + 2'd1;
            end else if (buffer_pop & ~word_push) begin
                buffer_count <= buffer_count - 2'd1;
            end
        end
    end

    // Plane B of the word's plane
    assign pixel_request    = buffer_count != 2'd0;
    assign pixel_macro      = {1'b0, buffer_plane[buffer_read_pointer], 1'b1};
    assign pixel_address    = buffer_address[buffer_read_pointer];
    assign pixel_write_data = {4'd0, buffer_data[buffer_read_pointer]};

    wire word_row_end   = buffer_pop & buffer_row_end[buffer_read_pointer];
    wire word_strip_end = buffer_pop & buffer_strip_end[buffer_read_pointer];

    // ========================================================================
    // Strip descriptors
    // ========================================================================

    // Two descriptors let the input start the next strip while the sequencer
    // still finishes the previous one.
    reg        entry_valid          [0:1];
    reg [2:0]  entry_planes         [0:1];
    reg [2:0]  entry_pixel_base     [0:1];
    reg [15:0] entry_rows_complete  [0:1];
    reg        entry_complete       [0:1];
    reg        entry_marker_error   [0:1];
    reg        head_entry;
    reg        complete_entry;

    wire       strip_open = accept & first_beat;
    wire [1:0] opening    = {2{strip_open}} & (receive_entry ? 2'b01 : 2'b10);
    wire [1:0] releasing  = {2{strip_release}} & (head_entry ? 2'b10 : 2'b01);
    wire [1:0] filling    = complete_entry ? 2'b10 : 2'b01;
    wire [1:0] faulting   = {2{marker_fault}} & (marker_fault_entry ? 2'b10 : 2'b01);
    integer    e;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (e = 0; e < 2; e = e + 1) begin
                entry_valid[e]         <= 1'b0;
                entry_planes[e]        <= 3'd4;
                entry_pixel_base[e]    <= 3'd0;
                entry_rows_complete[e] <= 16'd0;
                entry_complete[e]      <= 1'b0;
                entry_marker_error[e]  <= 1'b0;
            end
        end else begin
            for (e = 0; e < 2; e = e + 1) begin
                if (opening[e]) begin
                    entry_valid[e]         <= 1'b1;
                    entry_planes[e]        <= config_planes;
                    entry_pixel_base[e]    <= receive_slot;
                    entry_rows_complete[e] <= 16'd0;
                    entry_complete[e]      <= 1'b0;
                    entry_marker_error[e]  <= 1'b0;
                end else begin
                    if (releasing[e]) begin
                        entry_valid[e] <= 1'b0;
                    end
                    if (filling[e] & word_row_end) begin
                        entry_rows_complete[e] <= entry_rows_complete[e] + 16'd1;
                    end
                    if (filling[e] & word_strip_end) begin
                        entry_complete[e] <= 1'b1;
                    end
                    if (faulting[e]) begin
                        entry_marker_error[e] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_entry     <= 1'b0;
            complete_entry <= 1'b0;
        end else begin
            if (strip_release) begin
                head_entry <= ~head_entry;
            end
            if (word_strip_end) begin
                complete_entry <= ~complete_entry;
            end
        end
    end

    assign strip_valid         = entry_valid[head_entry];
    assign strip_planes        = entry_planes[head_entry];
    assign strip_pixel_base    = entry_pixel_base[head_entry];
    assign strip_rows_complete = entry_rows_complete[head_entry];
    assign strip_complete      = entry_complete[head_entry];
    assign strip_marker_error  = entry_marker_error[head_entry];

    // ========================================================================
    // Ready
    // ========================================================================

    // The buffer test leaves out this cycle's grant, so that in_ready does
    // not depend on the task request buses.
    wire [2:0] remaining_next = accept     ? BEAT_FULL :
                                lanes_move ? beat_remaining - LANE_STEP :
                                             beat_remaining;
    wire [1:0] buffer_bound   = buffer_count + {1'b0, word_push};

    wire pace_ready   = remaining_next <= LANE_STEP;
    wire buffer_ready = buffer_bound < BUFFER_DEPTH;
    wire row_ready    = receive_global_row != pixel_row_limit;
    wire strip_ready  = receiving | ~entry_valid[~receive_entry];
    wire count_change = accept & row_end;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= config_valid & pace_ready & buffer_ready & row_ready & strip_ready & ~count_change;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    wire [23:0] rows_ahead = pixel_row_limit - receive_global_row;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!accept || !beat_pending || (beat_final && lanes_move));
            assert (!word_push || !buffer_full);
            assert (!buffer_pop || pixel_request);
            assert (rows_ahead < 24'h800000);
            assert (BEAT_PIXELS % LANES == 0);
            assert (!strip_release || strip_valid);
        end
    end

endmodule
