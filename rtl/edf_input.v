// ============================================================================
// edf_input.v : pixel input, marker checks and input pair writes
// ============================================================================

module edf_input (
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

    input  wire [2:0]  frame_period,
    input  wire [1:0]  frame_turn,
    input  wire [2:0]  frame_iota,
    input  wire        frame_work,
    input  wire        frame_work_next,
    input  wire        frame_last,
    input  wire [2:0]  frame_number,
    input  wire [2:0]  strip_start_frame,

    output wire [3:0]  pair_write,
    output wire [8:0]  pair_address,
    output wire [63:0] pair_data_a,
    output wire [63:0] pair_data_b,

    output wire        input_row_open,
    output wire        input_row_done,

    output wire        strip_first,
    output wire [2:0]  strip_planes,
    output wire        strip_last,
    output wire [15:0] strip_rows,
    output wire        strip_marker_error
);

    localparam [3:0] BUFFER_BEATS = 4'd12;
    localparam [2:0] BUFFER_PAIRS = 3'd4;
    localparam [2:0] LAST_PAIR    = 3'd7;
    localparam [1:0] LAST_SUB     = 2'd2;

    // ========================================================================
    // Beat count and marker checks
    // ========================================================================

    // A row is 8 pairs of 3 beats. Pair j holds pixel words 2j and 2j+1.
    reg        receiving;
    reg [1:0]  receive_sub;
    reg [2:0]  receive_pair;
    reg [1:0]  receive_plane;
    reg [15:0] receive_row;
    reg [2:0]  receive_ring;
    reg [2:0]  receive_planes;
    reg        marker_fault;

    wire       accept      = in_valid && in_ready;
    wire       first_beat  = !receiving;
    wire       beat_first  = (receive_pair == 3'd0) && (receive_sub == 2'd0);
    wire       beat_last   = (receive_pair == LAST_PAIR) && (receive_sub == LAST_SUB);
    wire       pair_end    = receive_sub == LAST_SUB;
    wire [2:0] planes_now  = first_beat ? config_planes : receive_planes;
    wire [2:0] plane_count = {1'b0, receive_plane} + 3'd1;
    wire       plane_last  = plane_count == planes_now;
    wire       row_end     = beat_last && plane_last;

    // The strip may end after row counts 8, 12, 16 and so on.
    wire height_allowed = (receive_row[1:0] == 2'b11) && (receive_row[15:2] != 14'd0);
    wire eos_allowed    = row_end && height_allowed;
    wire strip_end      = in_eos && eos_allowed;

    wire plane_fault = in_plane != receive_plane;
    wire sol_fault   = in_sol != beat_first;
    wire eol_fault   = in_eol != beat_last;
    wire sos_fault   = in_sos != first_beat;
    wire eos_fault   = in_eos && !eos_allowed;
    wire beat_fault  = plane_fault || sol_fault || eol_fault || sos_fault || eos_fault;

    // The first beat of a strip takes its ring slot from the start frame.
    wire [2:0] ring_now = first_beat ? strip_start_frame : receive_ring;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            receiving      <= 1'b0;
            receive_sub    <= 2'd0;
            receive_pair   <= 3'd0;
            receive_plane  <= 2'd0;
            receive_row    <= 16'd0;
            receive_ring   <= 3'd0;
            receive_planes <= 3'd4;
            marker_fault   <= 1'b0;
        end else if (accept) begin
            receiving <= !strip_end;
            if (first_beat) begin
                receive_planes <= config_planes;
            end
            if (pair_end) begin
                receive_sub <= 2'd0;
            end else begin
                receive_sub <= receive_sub + 2'd1;
            end
            if (strip_end) begin
                receive_pair  <= 3'd0;
                receive_plane <= 2'd0;
                receive_row   <= 16'd0;
            end else begin
                if (pair_end) begin
                    receive_pair <= receive_pair + 3'd1;
                end
                if (row_end) begin
                    receive_plane <= 2'd0;
                end else if (beat_last) begin
                    receive_plane <= receive_plane + 2'd1;
                end
                if (row_end) begin
                    receive_row <= receive_row + 16'd1;
                end
            end
            if (row_end) begin
                receive_ring <= ring_now + 3'd1;
            end else begin
                receive_ring <= ring_now;
            end
            marker_fault <= (marker_fault && !first_beat) || beat_fault;
        end
    end

    assign strip_first        = accept && first_beat;
    assign strip_planes       = config_planes;
    assign strip_last         = accept && strip_end;
    assign strip_rows         = receive_row + 16'd1;
    assign strip_marker_error = (marker_fault && !first_beat) || beat_fault;

    // ========================================================================
    // Beat buffer
    // ========================================================================

    // Four pairs of three beats. Each pair keeps its plane, its index in the
    // row and the ring slot of its row.
    reg [39:0] store_beat0 [0:3];
    reg [39:0] store_beat1 [0:3];
    reg [39:0] store_beat2 [0:3];
    reg [1:0]  store_plane [0:3];
    reg [2:0]  store_pair  [0:3];
    reg [2:0]  store_ring  [0:3];

    reg [1:0]  fill_pointer;
    reg [1:0]  head_pointer;
    reg [2:0]  complete_pairs;
    reg [3:0]  held_beats;

    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (accept && (fill_pointer == e[1:0])) begin
                if (receive_sub == 2'd0) begin
                    store_beat0[e] <= in_data;
                    store_plane[e] <= receive_plane;
                    store_pair[e]  <= receive_pair;
                    store_ring[e]  <= ring_now;
                end
                if (receive_sub == 2'd1) begin
                    store_beat1[e] <= in_data;
                end
                if (receive_sub == LAST_SUB) begin
                    store_beat2[e] <= in_data;
                end
            end
        end
    end

    wire [39:0] head_beat0 = store_beat0[head_pointer];
    wire [39:0] head_beat1 = store_beat1[head_pointer];
    wire [39:0] head_beat2 = store_beat2[head_pointer];
    wire [1:0]  head_plane = store_plane[head_pointer];
    wire [2:0]  head_pair  = store_pair[head_pointer];
    wire [2:0]  head_ring  = store_ring[head_pointer];

    // ========================================================================
    // Pair slot
    // ========================================================================

    // Slot of the next cycle. Pair slots are cycles 0 and 2 of the turns
    // with d = 1 and 3, in every period.
    wire       iota_wrap   = frame_iota == 3'd5;
    wire       turn_wrap   = iota_wrap && (frame_turn == 2'd3);
    wire [2:0] next_iota   = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn   = iota_wrap ? frame_turn + 2'd1 : frame_turn;
    wire [2:0] next_period = turn_wrap ? frame_period + 3'd1 : frame_period;

    wire       turn_odd  = next_turn[0] ^ head_plane[0];
    wire       pair_slot = turn_odd && !next_iota[0] && (next_iota < 3'd3);

    // Rows are at most four frames ahead of the frame count and at most one
    // behind, so the low three bits order them. A slot in cycle 0 belongs to
    // the next frame, whose number and work flag are already known.
    wire [2:0] slot_number = frame_last ? frame_number + {2'd0, frame_work} : frame_number;
    wire       slot_work   = frame_last ? frame_work_next : frame_work;
    wire [2:0] head_lead   = slot_number - head_ring;
    wire       head_early  = head_lead[2];
    wire       head_now    = head_lead == 3'd0;
    wire       head_late   = !head_early && !head_now;

    // In the row's working frame pair j takes the j-th slot of the plane's
    // window or a later slot.
    wire [2:0] window_slot   = {next_period[0], next_turn[1], next_iota[1]};
    wire       window_now    = next_period[2:1] == head_plane;
    wire       window_past   = next_period[2:1] > head_plane;
    wire       slot_reached  = window_past || (window_now && (head_pair <= window_slot));
    wire       row_allowed   = head_late || (head_now && (!slot_work || slot_reached));

    wire head_complete = complete_pairs != 3'd0;
    wire pop           = head_complete && pair_slot && row_allowed;

    // Word 2j goes to macro (R + 2j) mod 2, that is the parity of the row.
    wire [63:0] word_even = {4'd0, head_beat1[19:0], head_beat0};
    wire [63:0] word_odd  = {4'd0, head_beat2, head_beat1[39:20]};

    assign pair_write   = {4{pop}} & (4'b0001 << head_plane);
    assign pair_address = {3'b000, head_ring, head_pair};
    assign pair_data_a  = head_ring[0] ? word_odd : word_even;
    assign pair_data_b  = head_ring[0] ? word_even : word_odd;

    // ========================================================================
    // Buffer state and ready
    // ========================================================================

    wire [3:0] held_after = held_beats + {3'd0, accept} - (pop ? 4'd3 : 4'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_pointer   <= 2'd0;
            head_pointer   <= 2'd0;
            complete_pairs <= 3'd0;
            held_beats     <= 4'd0;
            in_ready       <= 1'b0;
        end else begin
            if (accept && pair_end) begin
                fill_pointer <= fill_pointer + 2'd1;
            end
            if (pop) begin
                head_pointer <= head_pointer + 2'd1;
            end
            if ((accept && pair_end) && !pop) begin
                complete_pairs <= complete_pairs + 3'd1;
            end else if (pop && !(accept && pair_end)) begin
                complete_pairs <= complete_pairs - 3'd1;
            end
            held_beats <= held_after;
            in_ready   <= config_valid && (held_after < BUFFER_BEATS);
        end
    end

    // ========================================================================
    // Row state for the frame decision
    // ========================================================================

    // The oldest row not yet written is the head pair's row, or with an
    // empty buffer the row that the next beat of a strip belongs to. The
    // next frame works only when the row of the last working frame is
    // written.
    wire       row_waiting = (held_beats != 4'd0) || receiving;
    wire [2:0] oldest_ring = (held_beats != 4'd0) ? head_ring : receive_ring;
    wire [2:0] oldest_lead = frame_number - oldest_ring;
    wire       oldest_due  = frame_work ? !oldest_lead[2] : (!oldest_lead[2] && (oldest_lead != 3'd0));

    assign input_row_open = row_waiting && oldest_due;
    assign input_row_done = !input_row_open;

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (held_beats <= BUFFER_BEATS);
            assert (complete_pairs <= BUFFER_PAIRS);
            assert (!accept || (held_beats < BUFFER_BEATS));
            assert (!row_waiting || (oldest_lead != 3'd2 && oldest_lead != 3'd3));
        end
    end

endmodule
