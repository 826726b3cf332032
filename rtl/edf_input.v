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

    // ========================================================================
    // Head entry
    // ========================================================================

    // The head entry is copied into registers, with its two words already
    // in macro order, so that the pair ports come straight from flip-flops.
    // The copy follows the pop and takes a beat that is written into the
    // next head entry in the same cycle.
    reg [1:0]  head_following;
    reg [59:0] head_data_a;
    reg [59:0] head_data_b;
    reg [1:0]  head_plane;
    reg [2:0]  head_pair;
    reg [2:0]  head_ring;

    wire       pop;

    wire [59:0] head_even  = head_ring[0] ? head_data_b : head_data_a;
    wire [59:0] head_odd   = head_ring[0] ? head_data_a : head_data_b;
    wire [39:0] head_beat0 = head_even[39:0];
    wire [39:0] head_beat1 = {head_odd[19:0], head_even[59:40]};
    wire [39:0] head_beat2 = head_odd[59:20];

    wire fill_at_head      = fill_pointer == head_pointer;
    wire fill_at_following = fill_pointer == head_following;
    wire head_fill         = accept && (pop ? fill_at_following : fill_at_head);
    wire head_fill0        = head_fill && (receive_sub == 2'd0);
    wire head_fill1        = head_fill && (receive_sub == 2'd1);
    wire head_fill2        = head_fill && (receive_sub == LAST_SUB);

    wire [39:0] beat0_next = head_fill0 ? in_data : (pop ? store_beat0[head_following] : head_beat0);
    wire [39:0] beat1_next = head_fill1 ? in_data : (pop ? store_beat1[head_following] : head_beat1);
    wire [39:0] beat2_next = head_fill2 ? in_data : (pop ? store_beat2[head_following] : head_beat2);

    wire [1:0]  head_plane_next = head_fill0 ? receive_plane : (pop ? store_plane[head_following] : head_plane);
    wire [2:0]  head_pair_next  = head_fill0 ? receive_pair : (pop ? store_pair[head_following] : head_pair);
    wire [2:0]  head_ring_next  = head_fill0 ? ring_now : (pop ? store_ring[head_following] : head_ring);

    // Word 2j goes to macro (R + 2j) mod 2, that is the parity of the row.
    wire [59:0] even_next   = {beat1_next[19:0], beat0_next};
    wire [59:0] odd_next    = {beat2_next, beat1_next[39:20]};
    wire [59:0] data_a_next = head_ring_next[0] ? odd_next : even_next;
    wire [59:0] data_b_next = head_ring_next[0] ? even_next : odd_next;

    // The copy loads entry 0 while the head pointer is held in reset, because
    // the entries are kept through a reset and the ports show entry 0.
    always @(posedge clk) begin
        if (!reset_n) begin
            head_data_a <= store_ring[0][0] ? {store_beat2[0], store_beat1[0][39:20]} : {store_beat1[0][19:0], store_beat0[0]};
            head_data_b <= store_ring[0][0] ? {store_beat1[0][19:0], store_beat0[0]} : {store_beat2[0], store_beat1[0][39:20]};
            head_plane  <= store_plane[0];
            head_pair   <= store_pair[0];
            head_ring   <= store_ring[0];
        end else begin
            head_data_a <= data_a_next;
            head_data_b <= data_b_next;
            head_plane  <= head_plane_next;
            head_pair   <= head_pair_next;
            head_ring   <= head_ring_next;
        end
    end

    // ========================================================================
    // Pair slot
    // ========================================================================

    // A copy of the frame count two cycles ahead, from which the decodes of
    // the next cycle's slot are registered. Pair slots are cycles 0 and 2 of
    // the turns with d = 1 and 3, in every period.
    wire [2:0] ahead_period;
    wire [1:0] ahead_turn;
    wire [2:0] ahead_iota;
    wire       ahead_last;

    edf_frame_timer #(
        .LEAD (2)
    ) u_timer (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_cycle  (),
        .frame_period (ahead_period),
        .frame_turn   (ahead_turn),
        .frame_iota   (ahead_iota),
        .frame_last   (ahead_last)
    );

    wire ahead_pair_cycle = (ahead_iota == 3'd0) || (ahead_iota == 3'd2);

    // Reset values are those of the slot in cycle 1 of a frame
    reg       slot_even_turn;
    reg       slot_odd_turn;
    reg [2:0] window_slot;
    reg [1:0] window_plane;
    reg       next_last;
    reg [2:0] slot_number;

    wire       even_turn_next    = ahead_pair_cycle && !ahead_turn[0];
    wire       odd_turn_next     = ahead_pair_cycle && ahead_turn[0];
    wire [2:0] window_slot_next  = {ahead_period[0], ahead_turn[1], ahead_iota[1]};
    wire [1:0] window_plane_next = ahead_period[2:1];
    wire [2:0] slot_number_next  = (next_last && frame_work_next) ? slot_number + 3'd1 : slot_number;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_even_turn <= 1'b0;
            slot_odd_turn  <= 1'b0;
            window_slot    <= 3'd0;
            window_plane   <= 2'd0;
            next_last      <= 1'b0;
            slot_number    <= 3'd0;
        end else begin
            slot_even_turn <= even_turn_next;
            slot_odd_turn  <= odd_turn_next;
            window_slot    <= window_slot_next;
            window_plane   <= window_plane_next;
            next_last      <= ahead_last;
            slot_number    <= slot_number_next;
        end
    end

    // Rows are at most four frames ahead of the frame count and at most one
    // behind, so the low three bits order them. A slot in cycle 0 belongs to
    // the next frame. The slot's frame number is counted here, and its work
    // flag is frame_work_next, which differs from frame_work only in cycle
    // 191, where it gives the next frame's flag.
    wire slot_work = frame_work_next;

    // The pop is decided a cycle ahead from the next head entry, the next
    // slot and the pair count after this cycle. Its work flag is not known
    // a cycle ahead, because the flag of the slot in cycle 0 is decided in
    // cycle 190 from other units' state. Pops that need an idle slot are
    // therefore registered apart and gated by the flag in their own cycle.
    wire       pair_done     = accept && pair_end;
    wire [2:0] complete_next = complete_pairs + {2'd0, pair_done} - {2'd0, pop};

    wire       pair_slot_next = head_plane_next[0] ? even_turn_next : odd_turn_next;
    wire [2:0] lead_next      = slot_number_next - head_ring_next;
    wire       now_next       = lead_next == 3'd0;
    wire       late_next      = !lead_next[2] && !now_next;

    // In the row's working frame pair j takes the j-th slot of the plane's
    // window or a later slot.
    wire window_now_next  = window_plane_next == head_plane_next;
    wire window_past_next = window_plane_next > head_plane_next;
    wire reached_next     = window_past_next || (window_now_next && (head_pair_next <= window_slot_next));

    wire       due_next       = (complete_next != 3'd0) && pair_slot_next;
    wire       pop_work_next  = due_next && (late_next || (now_next && reached_next));
    wire       pop_idle_next  = due_next && now_next && !reached_next;
    wire [3:0] plane_select   = 4'b0001 << head_plane_next;

    reg        pop_work;
    reg        pop_idle;
    reg  [3:0] write_work;
    reg  [3:0] write_idle;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pop_work   <= 1'b0;
            pop_idle   <= 1'b0;
            write_work <= 4'd0;
            write_idle <= 4'd0;
        end else begin
            pop_work   <= pop_work_next;
            pop_idle   <= pop_idle_next;
            write_work <= {4{pop_work_next}} & plane_select;
            write_idle <= {4{pop_idle_next}} & plane_select;
        end
    end

    assign pop = pop_work || (pop_idle && !slot_work);

    assign pair_write   = write_work | (write_idle & {4{!slot_work}});
    assign pair_address = {3'b000, head_ring, head_pair};
    assign pair_data_a  = {4'd0, head_data_a};
    assign pair_data_b  = {4'd0, head_data_b};

    // ========================================================================
    // Buffer state and ready
    // ========================================================================

    wire [3:0] held_after = held_beats + {3'd0, accept} - (pop ? 4'd3 : 4'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fill_pointer   <= 2'd0;
            head_pointer   <= 2'd0;
            head_following <= 2'd1;
            complete_pairs <= 3'd0;
            held_beats     <= 4'd0;
            in_ready       <= 1'b0;
        end else begin
            if (accept && pair_end) begin
                fill_pointer <= fill_pointer + 2'd1;
            end
            if (pop) begin
                head_pointer   <= head_following;
                head_following <= head_following + 2'd1;
            end
            complete_pairs <= complete_next;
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

    // Slot of the next cycle from the frame count
    wire       iota_wrap   = frame_iota == 3'd5;
    wire       turn_wrap   = iota_wrap && (frame_turn == 2'd3);
    wire [2:0] next_iota   = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn   = iota_wrap ? frame_turn + 2'd1 : frame_turn;
    wire [2:0] next_period = turn_wrap ? frame_period + 3'd1 : frame_period;
    wire       next_pair   = !next_iota[0] && (next_iota < 3'd3);
    wire [2:0] next_number = frame_last ? frame_number + {2'd0, frame_work} : frame_number;
    wire       next_work   = frame_last ? frame_work_next : frame_work;

    // Pair decision from the head entry and the slot of this cycle
    wire [1:0]  entry_plane    = store_plane[head_pointer];
    wire [2:0]  entry_pair     = store_pair[head_pointer];
    wire [2:0]  entry_ring     = store_ring[head_pointer];
    wire [63:0] entry_even     = {4'd0, store_beat1[head_pointer][19:0], store_beat0[head_pointer]};
    wire [63:0] entry_odd      = {4'd0, store_beat2[head_pointer], store_beat1[head_pointer][39:20]};
    wire        entry_slot     = entry_plane[0] ? slot_even_turn : slot_odd_turn;
    wire [2:0]  entry_lead     = slot_number - entry_ring;
    wire        entry_now      = entry_lead == 3'd0;
    wire        entry_late     = !entry_lead[2] && !entry_now;
    wire        entry_reached  = (window_plane > entry_plane) || ((window_plane == entry_plane) && (entry_pair <= window_slot));
    wire        entry_allowed  = entry_late || (entry_now && (!slot_work || entry_reached));
    wire        entry_pop      = (complete_pairs != 3'd0) && entry_slot && entry_allowed;

    always @(posedge clk) begin
        if (reset_n) begin
            // Registered slot decodes equal those of the frame count
            assert (slot_even_turn == (next_pair && !next_turn[0]));
            assert (slot_odd_turn == (next_pair && next_turn[0]));
            assert (window_slot == {next_period[0], next_turn[1], next_iota[1]});
            assert (window_plane == next_period[2:1]);
            assert (slot_number == next_number);
            assert (slot_work == next_work);
            assert (held_beats <= BUFFER_BEATS);
            assert (complete_pairs <= BUFFER_PAIRS);
            assert (!accept || (held_beats < BUFFER_BEATS));
            assert (!row_waiting || (oldest_lead != 3'd2 && oldest_lead != 3'd3));

            // Registered pop and head copy equal the decision on the entry
            assert (pop == entry_pop);
            assert (!(pop_work && pop_idle));
            assert (write_work == ({4{pop_work}} & (4'b0001 << head_plane)));
            assert (write_idle == ({4{pop_idle}} & (4'b0001 << head_plane)));
            assert (pair_write == ({4{entry_pop}} & (4'b0001 << entry_plane)));
            assert (head_following == head_pointer + 2'd1);
            assert (head_plane === entry_plane);
            assert (pair_address === {3'b000, entry_ring, entry_pair});
            assert (pair_data_a === (entry_ring[0] ? entry_odd : entry_even));
            assert (pair_data_b === (entry_ring[0] ? entry_even : entry_odd));
        end
    end

endmodule
