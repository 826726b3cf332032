// ============================================================================
// edf_input.v : pixel input, marker checks and input pair writes
// ============================================================================

module edf_input (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        config_valid,
    input  wire [2:0]  config_planes,

    input  wire        in_valid,
    output wire        in_ready,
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
    wire        receiving;
    wire [1:0]  receive_sub;
    wire [2:0]  receive_pair;
    wire [1:0]  receive_plane;
    wire [15:0] receive_row;
    wire [2:0]  receive_ring;
    wire [2:0]  receive_planes;
    wire        marker_fault;
    wire [1:0]  fill_pointer;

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

    // Count state after an accepted beat
    wire [1:0]  sub_taken    = pair_end ? 2'd0 : receive_sub + 2'd1;
    wire [2:0]  pair_taken   = strip_end ? 3'd0 : (pair_end ? receive_pair + 3'd1 : receive_pair);
    wire [1:0]  plane_taken  = (strip_end || row_end) ? 2'd0 : (beat_last ? receive_plane + 2'd1 : receive_plane);
    wire [15:0] row_taken    = strip_end ? 16'd0 : (row_end ? receive_row + 16'd1 : receive_row);
    wire [2:0]  ring_taken   = row_end ? ring_now + 3'd1 : ring_now;
    wire        fault_taken  = (marker_fault && !first_beat) || beat_fault;
    wire [1:0]  fill_taken   = pair_end ? fill_pointer + 2'd1 : fill_pointer;

    // The count state is kept both as it was and as it becomes with a beat,
    // and the accept of the previous cycle picks one after the flip-flops.
    // An enable in front of the flip-flops would be merged into the count
    // logic by the synthesis, and in_valid would then pass the whole of it.
    localparam RECEIVE_BITS = 33;

    localparam [RECEIVE_BITS-1:0] RECEIVE_RESET = {1'b0, 2'd0, 3'd0, 2'd0, 16'd0, 3'd0, 3'd4, 1'b0, 2'd0};

    reg                     accept_seen;
    reg  [RECEIVE_BITS-1:0] receive_held;
    reg  [RECEIVE_BITS-1:0] receive_taken;
    wire [RECEIVE_BITS-1:0] receive_state = accept_seen ? receive_taken : receive_held;

    assign {receiving, receive_sub, receive_pair, receive_plane, receive_row, receive_ring, receive_planes,
            marker_fault, fill_pointer} = receive_state;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            accept_seen   <= 1'b0;
            receive_held  <= RECEIVE_RESET;
            receive_taken <= RECEIVE_RESET;
        end else begin
            accept_seen   <= accept;
            receive_held  <= receive_state;
            receive_taken <= {!strip_end, sub_taken, pair_taken, plane_taken, row_taken, ring_taken, planes_now,
                              fault_taken, fill_taken};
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

    reg [1:0]  head_pointer;
    wire [2:0] complete_pairs;
    wire [3:0] held_beats;

    // The port beat lands in a register and is written into the store a
    // cycle later, so that in_valid and in_data reach one flip-flop each
    // instead of the store. Reads of the store take the landed beat in
    // place of its slot. The landing flags have no reset, because a beat
    // accepted just before a reset must still reach the store.
    reg        land_write;
    reg [1:0]  land_entry;
    reg [1:0]  land_sub;
    reg [39:0] land_data;
    reg [1:0]  land_plane;
    reg [2:0]  land_pair;
    reg [2:0]  land_ring;

    always @(posedge clk) begin
        land_write <= accept;
        land_entry <= fill_pointer;
        land_sub   <= receive_sub;
        land_data  <= in_data;
        land_plane <= receive_plane;
        land_pair  <= receive_pair;
        land_ring  <= ring_now;
    end

    integer e;

    always @(posedge clk) begin
        for (e = 0; e < 4; e = e + 1) begin
            if (land_write && (land_entry == e[1:0])) begin
                if (land_sub == 2'd0) begin
                    store_beat0[e] <= land_data;
                    store_plane[e] <= land_plane;
                    store_pair[e]  <= land_pair;
                    store_ring[e]  <= land_ring;
                end
                if (land_sub == 2'd1) begin
                    store_beat1[e] <= land_data;
                end
                if (land_sub == LAST_SUB) begin
                    store_beat2[e] <= land_data;
                end
            end
        end
    end

    // Store entries as seen after the landed write
    wire [39:0] view_beat0 [0:3];
    wire [39:0] view_beat1 [0:3];
    wire [39:0] view_beat2 [0:3];
    wire [1:0]  view_plane [0:3];
    wire [2:0]  view_pair  [0:3];
    wire [2:0]  view_ring  [0:3];

    genvar v;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_view
            wire landed = land_write && (land_entry == v);
            wire first  = landed && (land_sub == 2'd0);

            assign view_beat0[v] = first ? land_data : store_beat0[v];
            assign view_beat1[v] = (landed && (land_sub == 2'd1)) ? land_data : store_beat1[v];
            assign view_beat2[v] = (landed && (land_sub == LAST_SUB)) ? land_data : store_beat2[v];
            assign view_plane[v] = first ? land_plane : store_plane[v];
            assign view_pair[v]  = first ? land_pair : store_pair[v];
            assign view_ring[v]  = first ? land_ring : store_ring[v];
        end
    endgenerate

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
    reg       work_held;

    // The slot number moves on in cycle 190, where frame_work_next still
    // holds the flag of the running frame. Its registered copy gives the
    // same value there and keeps the count off the frame decision's path.
    wire       even_turn_next    = ahead_pair_cycle && !ahead_turn[0];
    wire       odd_turn_next     = ahead_pair_cycle && ahead_turn[0];
    wire [2:0] window_slot_next  = {ahead_period[0], ahead_turn[1], ahead_iota[1]};
    wire [1:0] window_plane_next = ahead_period[2:1];
    wire [2:0] slot_number_next  = (next_last && work_held) ? slot_number + 3'd1 : slot_number;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_even_turn <= 1'b0;
            slot_odd_turn  <= 1'b0;
            window_slot    <= 3'd0;
            window_plane   <= 2'd0;
            next_last      <= 1'b0;
            slot_number    <= 3'd0;
            work_held      <= 1'b0;
        end else begin
            slot_even_turn <= even_turn_next;
            slot_odd_turn  <= odd_turn_next;
            window_slot    <= window_slot_next;
            window_plane   <= window_plane_next;
            next_last      <= ahead_last;
            slot_number    <= slot_number_next;
            work_held      <= frame_work_next;
        end
    end

    // Rows are at most four frames ahead of the frame count and at most one
    // behind, so the low three bits order them. A slot in cycle 0 belongs to
    // the next frame. The slot's frame number is counted here, and its work
    // flag is frame_work_next, which differs from frame_work only in cycle
    // 191, where it gives the next frame's flag.
    wire slot_work = frame_work_next;

    // ========================================================================
    // Head entry and pop decision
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

    wire       pop_work;
    wire       pop_idle;
    wire [3:0] write_work;
    wire [3:0] write_idle;

    wire pop = pop_work || (pop_idle && !slot_work);

    wire [59:0] head_even  = head_ring[0] ? head_data_b : head_data_a;
    wire [59:0] head_odd   = head_ring[0] ? head_data_a : head_data_b;
    wire [39:0] head_beat0 = head_even[39:0];
    wire [39:0] head_beat1 = {head_odd[19:0], head_even[59:40]};
    wire [39:0] head_beat2 = head_odd[59:20];

    wire fill_at_head      = fill_pointer == head_pointer;
    wire fill_at_following = fill_pointer == head_following;

    // Pop decision of the next cycle for each entry that can then be at the
    // head: the head entry (0), the following entry after a pop (1) and the
    // entry that a beat starts (2). In the row's working frame pair j takes
    // the j-th slot of the plane's window or a later slot.
    genvar k;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_entry
            wire [1:0] plane = (k == 0) ? head_plane : (k == 1) ? view_plane[head_following] : receive_plane;
            wire [2:0] pair  = (k == 0) ? head_pair : (k == 1) ? view_pair[head_following] : receive_pair;
            wire [2:0] ring  = (k == 0) ? head_ring : (k == 1) ? view_ring[head_following] : ring_now;

            wire       pair_slot  = plane[0] ? even_turn_next : odd_turn_next;
            wire [2:0] lead       = slot_number_next - ring;
            wire       now        = lead == 3'd0;
            wire       late       = !lead[2] && !now;
            wire       window_now = window_plane_next == plane;
            wire       reached    = (window_plane_next > plane) || (window_now && (pair <= window_slot_next));
            wire       work       = pair_slot && (late || (now && reached));
            wire       idle       = pair_slot && now && !reached;
            wire [3:0] select     = 4'b0001 << plane;
        end
    endgenerate

    // Next state is computed twice from registers, for a cycle without a
    // beat (outcome 0) and one with a beat (outcome 1), so that in_valid
    // only selects between them at the flip-flops. Each is also worked out
    // for both values of the pop, which waits on the frame decision of cycle
    // 190, so that the pop too only selects at the flip-flops.
    genvar o;
    genvar q;

    generate
        for (o = 0; o < 2; o = o + 1) begin : g_outcome
            for (q = 0; q < 2; q = q + 1) begin : g_pop
                localparam POPPED = (q == 1);

                // Head entry without a beat
                wire [39:0] kept_beat0 = POPPED ? view_beat0[head_following] : head_beat0;
                wire [39:0] kept_beat1 = POPPED ? view_beat1[head_following] : head_beat1;
                wire [39:0] kept_beat2 = POPPED ? view_beat2[head_following] : head_beat2;

                wire taken      = (o == 1) && in_ready;
                wire head_fill  = taken && (POPPED ? fill_at_following : fill_at_head);
                wire head_fill0 = head_fill && (receive_sub == 2'd0);
                wire head_fill1 = head_fill && (receive_sub == 2'd1);
                wire head_fill2 = head_fill && (receive_sub == LAST_SUB);

                wire [39:0] beat0_next = head_fill0 ? in_data : kept_beat0;
                wire [39:0] beat1_next = head_fill1 ? in_data : kept_beat1;
                wire [39:0] beat2_next = head_fill2 ? in_data : kept_beat2;

                wire [1:0] plane_next = head_fill0 ? g_entry[2].plane : g_entry[q].plane;
                wire [2:0] pair_next  = head_fill0 ? g_entry[2].pair : g_entry[q].pair;
                wire [2:0] ring_next  = head_fill0 ? g_entry[2].ring : g_entry[q].ring;

                // Word 2j goes to macro (R + 2j) mod 2, that is the parity of the row.
                wire [59:0] even_next   = {beat1_next[19:0], beat0_next};
                wire [59:0] odd_next    = {beat2_next, beat1_next[39:20]};
                wire [59:0] data_a_next = ring_next[0] ? odd_next : even_next;
                wire [59:0] data_b_next = ring_next[0] ? even_next : odd_next;

                // The pop is decided a cycle ahead from the next head entry,
                // the next slot and the pair count after this cycle. Its work
                // flag is not known a cycle ahead, so pops that need an idle
                // slot are registered apart and gated by the flag in their
                // own cycle.
                wire       pair_done     = taken && pair_end;
                wire [2:0] complete_next = complete_pairs + {2'd0, pair_done} - {2'd0, POPPED};

                wire       entry_work    = head_fill0 ? g_entry[2].work : g_entry[q].work;
                wire       entry_idle    = head_fill0 ? g_entry[2].idle : g_entry[q].idle;
                wire [3:0] entry_select  = head_fill0 ? g_entry[2].select : g_entry[q].select;
                wire       due_next      = complete_next != 3'd0;
                wire       pop_work_next = due_next && entry_work;
                wire       pop_idle_next = due_next && entry_idle;
                wire [3:0] work_next     = {4{pop_work_next}} & entry_select;
                wire [3:0] idle_next     = {4{pop_idle_next}} & entry_select;

                wire [3:0] held_next  = held_beats + {3'd0, taken} - (POPPED ? 4'd3 : 4'd0);
                wire       ready_next = config_valid && (held_next < BUFFER_BEATS);
            end

            wire [59:0] data_a_next   = pop ? g_pop[1].data_a_next : g_pop[0].data_a_next;
            wire [59:0] data_b_next   = pop ? g_pop[1].data_b_next : g_pop[0].data_b_next;
            wire [1:0]  plane_next    = pop ? g_pop[1].plane_next : g_pop[0].plane_next;
            wire [2:0]  pair_next     = pop ? g_pop[1].pair_next : g_pop[0].pair_next;
            wire [2:0]  ring_next     = pop ? g_pop[1].ring_next : g_pop[0].ring_next;
            wire [2:0]  complete_next = pop ? g_pop[1].complete_next : g_pop[0].complete_next;
            wire        pop_work_next = pop ? g_pop[1].pop_work_next : g_pop[0].pop_work_next;
            wire        pop_idle_next = pop ? g_pop[1].pop_idle_next : g_pop[0].pop_idle_next;
            wire [3:0]  work_next     = pop ? g_pop[1].work_next : g_pop[0].work_next;
            wire [3:0]  idle_next     = pop ? g_pop[1].idle_next : g_pop[0].idle_next;
            wire [3:0]  held_next     = pop ? g_pop[1].held_next : g_pop[0].held_next;
            wire        ready_next    = pop ? g_pop[1].ready_next : g_pop[0].ready_next;
        end
    endgenerate

    // The copy loads entry 0 while the head pointer is held in reset, because
    // the entries are kept through a reset and the ports show entry 0.
    always @(posedge clk) begin
        if (!reset_n) begin
            head_data_a <= view_ring[0][0] ? {view_beat2[0], view_beat1[0][39:20]} : {view_beat1[0][19:0], view_beat0[0]};
            head_data_b <= view_ring[0][0] ? {view_beat1[0][19:0], view_beat0[0]} : {view_beat2[0], view_beat1[0][39:20]};
            head_plane  <= view_plane[0];
            head_pair   <= view_pair[0];
            head_ring   <= view_ring[0];
        end else if (in_valid) begin
            head_data_a <= g_outcome[1].data_a_next;
            head_data_b <= g_outcome[1].data_b_next;
            head_plane  <= g_outcome[1].plane_next;
            head_pair   <= g_outcome[1].pair_next;
            head_ring   <= g_outcome[1].ring_next;
        end else begin
            head_data_a <= g_outcome[0].data_a_next;
            head_data_b <= g_outcome[0].data_b_next;
            head_plane  <= g_outcome[0].plane_next;
            head_pair   <= g_outcome[0].pair_next;
            head_ring   <= g_outcome[0].ring_next;
        end
    end

    // The pop flags and buffer counts keep both outcomes, and in_valid of
    // the previous cycle picks one after the flip-flops. A mux in front of
    // these flip-flops would be merged into the decision logic by the
    // synthesis, and in_valid would then pass the whole decision.
    reg        beat_seen;
    reg  [1:0] pop_work_outcome;
    reg  [1:0] pop_idle_outcome;
    reg  [3:0] write_work_outcome [0:1];
    reg  [3:0] write_idle_outcome [0:1];
    reg  [2:0] complete_outcome [0:1];
    reg  [3:0] held_outcome [0:1];
    reg  [1:0] ready_outcome;
    integer    c;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (c = 0; c < 2; c = c + 1) begin
                pop_work_outcome[c]   <= 1'b0;
                pop_idle_outcome[c]   <= 1'b0;
                write_work_outcome[c] <= 4'd0;
                write_idle_outcome[c] <= 4'd0;
                complete_outcome[c]   <= 3'd0;
                held_outcome[c]       <= 4'd0;
                ready_outcome[c]      <= 1'b0;
            end
        end else begin
            pop_work_outcome[0]   <= g_outcome[0].pop_work_next;
            pop_work_outcome[1]   <= g_outcome[1].pop_work_next;
            pop_idle_outcome[0]   <= g_outcome[0].pop_idle_next;
            pop_idle_outcome[1]   <= g_outcome[1].pop_idle_next;
            write_work_outcome[0] <= g_outcome[0].work_next;
            write_work_outcome[1] <= g_outcome[1].work_next;
            write_idle_outcome[0] <= g_outcome[0].idle_next;
            write_idle_outcome[1] <= g_outcome[1].idle_next;
            complete_outcome[0]   <= g_outcome[0].complete_next;
            complete_outcome[1]   <= g_outcome[1].complete_next;
            held_outcome[0]       <= g_outcome[0].held_next;
            held_outcome[1]       <= g_outcome[1].held_next;
            ready_outcome[0]      <= g_outcome[0].ready_next;
            ready_outcome[1]      <= g_outcome[1].ready_next;
        end
    end

    // pair_write leaves for the plane memories across the die, so its write
    // flags are picked by a copy of beat_seen of their own. The block is
    // marked keep, because synthesis merges the two equal flops otherwise.
    reg write_seen;

    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_seen  <= 1'b0;
            write_seen <= 1'b0;
        end else begin
            beat_seen  <= in_valid;
            write_seen <= in_valid;
        end
    end

    assign pop_work       = pop_work_outcome[beat_seen];
    assign pop_idle       = pop_idle_outcome[beat_seen];
    assign write_work     = write_work_outcome[write_seen];
    assign write_idle     = write_idle_outcome[write_seen];
    assign complete_pairs = complete_outcome[beat_seen];
    assign held_beats     = held_outcome[beat_seen];
    assign in_ready       = ready_outcome[beat_seen];

    assign pair_write   = write_work | (write_idle & {4{!slot_work}});
    assign pair_address = {3'b000, head_ring, head_pair};
    assign pair_data_a  = {4'd0, head_data_a};
    assign pair_data_b  = {4'd0, head_data_b};

    // ========================================================================
    // Buffer state and ready
    // ========================================================================

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            head_pointer   <= 2'd0;
            head_following <= 2'd1;
        end else begin
            if (pop) begin
                head_pointer   <= head_following;
                head_following <= head_following + 2'd1;
            end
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
    wire [1:0]  entry_plane    = view_plane[head_pointer];
    wire [2:0]  entry_pair     = view_pair[head_pointer];
    wire [2:0]  entry_ring     = view_ring[head_pointer];
    wire [63:0] entry_even     = {4'd0, view_beat1[head_pointer][19:0], view_beat0[head_pointer]};
    wire [63:0] entry_odd      = {4'd0, view_beat2[head_pointer], view_beat1[head_pointer][39:20]};
    wire        entry_slot     = entry_plane[0] ? slot_even_turn : slot_odd_turn;
    wire [2:0]  entry_lead     = slot_number - entry_ring;
    wire        entry_now      = entry_lead == 3'd0;
    wire        entry_late     = !entry_lead[2] && !entry_now;
    wire        entry_reached  = (window_plane > entry_plane) || ((window_plane == entry_plane) && (entry_pair <= window_slot));
    wire        entry_allowed  = entry_late || (entry_now && (!slot_work || entry_reached));
    wire        entry_pop      = (complete_pairs != 3'd0) && entry_slot && entry_allowed;

    // Buffer counts as first written, from the accept of this cycle
    wire [3:0] held_after    = held_beats + {3'd0, accept} - (pop ? 4'd3 : 4'd0);
    wire [2:0] complete_after = complete_pairs + {2'd0, accept && pair_end} - {2'd0, pop};

    reg [3:0] held_check;
    reg [2:0] complete_check;
    reg       ready_check;

    reg [RECEIVE_BITS-1:0] receive_check;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            receive_check <= RECEIVE_RESET;
        end else if (accept) begin
            receive_check <= {!strip_end, sub_taken, pair_taken, plane_taken, row_taken, ring_taken, planes_now,
                              fault_taken, fill_taken};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held_check     <= 4'd0;
            complete_check <= 3'd0;
            ready_check    <= 1'b0;
        end else begin
            held_check     <= held_after;
            complete_check <= complete_after;
            ready_check    <= config_valid && (held_after < BUFFER_BEATS);
        end
    end

    // Landed beat of the previous cycle, which the store holds from this one
    reg        landed_check;
    reg [1:0]  landed_entry;
    reg [1:0]  landed_sub;
    reg [39:0] landed_data;

    always @(posedge clk) begin
        landed_check <= reset_n && land_write;
        landed_entry <= land_entry;
        landed_sub   <= land_sub;
        landed_data  <= land_data;
    end

    wire [39:0] landed_beat = (landed_sub == 2'd0) ? store_beat0[landed_entry] :
                              (landed_sub == 2'd1) ? store_beat1[landed_entry] : store_beat2[landed_entry];

    always @(posedge clk) begin
        if (reset_n) begin
            // Registered slot decodes equal those of the frame count
            assert (slot_even_turn == (next_pair && !next_turn[0]));
            assert (slot_odd_turn == (next_pair && next_turn[0]));
            assert (window_slot == {next_period[0], next_turn[1], next_iota[1]});
            assert (window_plane == next_period[2:1]);
            assert (slot_number == next_number);
            assert (slot_work == next_work);
            assert (!next_last || (work_held == frame_work_next));
            assert (write_seen == beat_seen);
            assert (held_beats <= BUFFER_BEATS);
            assert (receive_state == receive_check);
            assert (held_beats == held_check);
            assert (complete_pairs == complete_check);
            assert (in_ready == ready_check);
            assert (!land_write || (land_sub != 2'd3));
            assert (!landed_check || (landed_beat === landed_data));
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
