// ============================================================================
// edf_plane_memory.v : one plane's two macros and their slots
// ============================================================================

module edf_plane_memory #(
    parameter PLANE         = 0,
    parameter QUEUE_DEPTH_A = 8,
    parameter QUEUE_DEPTH_B = 8
) (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [2:0]   frame_period,
    input  wire [1:0]   frame_turn,
    input  wire [2:0]   frame_iota,

    input  wire         l1_request,
    input  wire [8:0]   l1_address_a,
    input  wire [8:0]   l1_address_b,

    input  wire         l2_request_a,
    input  wire         l2_request_b,
    input  wire [8:0]   l2_address_a,
    input  wire [8:0]   l2_address_b,

    input  wire         final_request,
    input  wire         final_letter,
    input  wire [8:0]   final_address,

    input  wire         pair_write,
    input  wire [8:0]   pair_address,
    input  wire [63:0]  pair_data_a,
    input  wire [63:0]  pair_data_b,

    input  wire [1:0]   word_push_l1,
    input  wire [17:0]  word_address_l1,
    input  wire [127:0] word_data_l1,

    input  wire [1:0]   word_push_l2,
    input  wire [17:0]  word_address_l2,
    input  wire [127:0] word_data_l2,

    output wire [63:0]  read_data_a,
    output wire [63:0]  read_data_b
);

    localparam [1:0] PLANE_TURN = PLANE;
    localparam [1:0] WINDOW     = PLANE;

    // ========================================================================
    // Slot decode
    // ========================================================================

    // Requests arrive one cycle ahead of their slot, so the classes of a
    // cycle describe the slot of the next cycle. They are decoded from a
    // frame count two cycles ahead and registered, so no select below waits
    // on the frame counter.

    // Class bits
    localparam CLASS_LEVEL1 = 0;
    localparam CLASS_LEVEL2 = 1;
    localparam CLASS_FINAL  = 3;
    localparam CLASS_WINDOW = 5;
    localparam CLASS_PAIR   = 6;
    localparam CLASS_LATE   = 7;
    localparam CLASS_QUEUE  = 8;
    localparam CLASS_BITS   = 10;

    function [CLASS_BITS-1:0] slot_classes;
        input [2:0] period;
        input [1:0] turn;
        input [2:0] iota;
        reg   [1:0] offset;
        reg         early;
        reg         even_slice;
        reg         macro;
        reg         level1;
        reg   [1:0] level2;
        reg   [1:0] final_read;
        reg         pair;
        reg         window;
        begin
            offset     = turn - PLANE_TURN;
            early      = iota < 3'd3;

            // Final reads use b, a, b in cycles 3 to 5 when the level 2
            // slice of the turn is even and a, b, a when it is odd.
            even_slice = turn[1] ? !period[0] : period[0];
            macro      = even_slice ^ (iota == 3'd4);

            level1     = (offset == 2'd0) && early;
            level2     = {2{(offset == 2'd2) && early}} |
                         ({2{(offset == 2'd2) && !early}} & {!macro, macro});
            final_read = {2{(turn != 2'd3) && !early}} & {macro, !macro};
            pair       = offset[0] && !iota[0] && early;
            window     = pair && (period[2:1] == WINDOW);
            slot_classes = {~({2{level1}} | level2 | final_read | {2{window}}),
                            pair && !window, pair, window, final_read, level2, level1};
        end
    endfunction

    localparam [CLASS_BITS-1:0] FIRST_CLASSES = slot_classes(3'd0, 2'd0, 3'd1);

    wire [2:0] ahead_period;
    wire [1:0] ahead_turn;
    wire [2:0] ahead_iota;

    edf_frame_timer #(
        .LEAD (2)
    ) u_timer (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_cycle  (),
        .frame_period (ahead_period),
        .frame_turn   (ahead_turn),
        .frame_iota   (ahead_iota),
        .frame_last   ()
    );

    wire [CLASS_BITS-1:0] ahead_classes = slot_classes(ahead_period, ahead_turn, ahead_iota);
    reg  [CLASS_BITS-1:0] classes;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            classes <= FIRST_CLASSES;
        end else begin
            classes <= ahead_classes;
        end
    end

    wire       slot_level1  = classes[CLASS_LEVEL1];
    wire [1:0] class_level2 = classes[CLASS_LEVEL2 +: 2];
    wire [1:0] class_final  = classes[CLASS_FINAL +: 2];
    wire       slot_window  = classes[CLASS_WINDOW];
    wire       slot_pair    = classes[CLASS_PAIR];
    wire       slot_late    = classes[CLASS_LATE];
    wire [1:0] slot_queue   = classes[CLASS_QUEUE +: 2];

    // A late pair may also take a pair slot outside its window, ahead of the
    // queue.
    wire       pair_late    = slot_late && pair_write;
    wire [1:0] class_level1 = {2{slot_level1}};
    wire [1:0] class_input  = {2{slot_window || pair_late}};
    wire [1:0] class_queue  = slot_queue & {2{!pair_late}};

    // ========================================================================
    // Write queues
    // ========================================================================

    // Pushes per macro, a in the low half of each bus
    wire [72:0] word_l1_a = {word_address_l1[8:0], word_data_l1[63:0]};
    wire [72:0] word_l1_b = {word_address_l1[17:9], word_data_l1[127:64]};
    wire [72:0] word_l2_a = {word_address_l2[8:0], word_data_l2[63:0]};
    wire [72:0] word_l2_b = {word_address_l2[17:9], word_data_l2[127:64]};

    wire [1:0]  queue_valid;
    wire [72:0] queue_head_a;
    wire [72:0] queue_head_b;
    wire [1:0]  queue_pop = class_queue & queue_valid;

    // Level 1 words go ahead of level 2 words pushed in the same cycle.
    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (QUEUE_DEPTH_A)
    ) u_queue_a (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (word_push_l1[0]),
        .first_word  (word_l1_a),
        .push_second (word_push_l2[0]),
        .second_word (word_l2_a),
        .pop         (queue_pop[0]),
        .head_valid  (queue_valid[0]),
        .head_word   (queue_head_a)
    );

    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (QUEUE_DEPTH_B)
    ) u_queue_b (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (word_push_l1[1]),
        .first_word  (word_l1_b),
        .push_second (word_push_l2[1]),
        .second_word (word_l2_b),
        .pop         (queue_pop[1]),
        .head_valid  (queue_valid[1]),
        .head_word   (queue_head_b)
    );

    // ========================================================================
    // Request registers
    // ========================================================================

    wire [1:0] level1_select = class_level1 & {2{l1_request}};
    wire [1:0] level2_select = class_level2 & {l2_request_b, l2_request_a};
    wire [1:0] final_select  = class_final & {2{final_request}} & {final_letter, !final_letter};
    wire [1:0] queue_ready   = slot_queue & queue_valid;

    // pair_write arrives late, so it enters the enables through one gate. A
    // pair comes only in a pair slot, takes both macros, and keeps the queue
    // from popping in that slot.
    wire [1:0] enable_next = {2{pair_write}} | level1_select | level2_select | final_select | queue_ready;
    wire [1:0] write_next  = {2{pair_write}} | queue_ready;

    wire [8:0] address_next_a = class_level1[0] ? l1_address_a :
                                class_level2[0] ? l2_address_a :
                                class_final[0]  ? final_address :
                                class_input[0]  ? pair_address :
                                                  queue_head_a[72:64];
    wire [8:0] address_next_b = class_level1[1] ? l1_address_b :
                                class_level2[1] ? l2_address_b :
                                class_final[1]  ? final_address :
                                class_input[1]  ? pair_address :
                                                  queue_head_b[72:64];

    // Pairs come only in pair slots (see the checks below), and a window
    // slot without a pair writes nothing, so pair_write alone selects the
    // write data. This keeps the slot decode off the 64-bit select.
    wire [63:0] data_next_a = pair_write ? pair_data_a : queue_head_a[63:0];
    wire [63:0] data_next_b = pair_write ? pair_data_b : queue_head_b[63:0];

    reg  [1:0]  request_enable;
    reg  [1:0]  request_write;
    reg  [8:0]  request_address_a;
    reg  [8:0]  request_address_b;
    reg  [63:0] request_data_a;
    reg  [63:0] request_data_b;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_enable <= 2'b00;
            request_write  <= 2'b00;
        end else begin
            request_enable <= enable_next;
            request_write  <= write_next;
        end
    end

    always @(posedge clk) begin
        if (enable_next[0]) begin
            request_address_a <= address_next_a;
        end
        if (enable_next[1]) begin
            request_address_b <= address_next_b;
        end
        if (write_next[0]) begin
            request_data_a <= data_next_a;
        end
        if (write_next[1]) begin
            request_data_b <= data_next_b;
        end
    end

    // ========================================================================
    // Macros
    // ========================================================================

    edf_sram u_mem_a (
        .clk        (clk),
        .enable     (request_enable[0]),
        .write      (request_write[0]),
        .address    (request_address_a),
        .write_data (request_data_a),
        .read_data  (read_data_a)
    );

    edf_sram u_mem_b (
        .clk        (clk),
        .enable     (request_enable[1]),
        .write      (request_write[1]),
        .address    (request_address_b),
        .write_data (request_data_b),
        .read_data  (read_data_b)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // Reference decode from the frame counter
    wire       iota_wrap   = frame_iota == 3'd5;
    wire       turn_wrap   = iota_wrap && (frame_turn == 2'd3);
    wire [2:0] next_iota   = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn   = iota_wrap ? frame_turn + 2'd1 : frame_turn;
    wire [2:0] next_period = turn_wrap ? frame_period + 3'd1 : frame_period;

    wire [1:0] relative    = next_turn - PLANE_TURN;
    wire       early_cycle = next_iota < 3'd3;

    wire slice_even  = next_turn[1] ? !next_period[0] : next_period[0];
    wire final_turn  = next_turn != 2'd3;
    wire final_macro = slice_even ^ (next_iota == 3'd4);

    wire check_level1 = (relative == 2'd0) && early_cycle;
    wire check_level2 = (relative == 2'd2) && early_cycle;
    wire check_single = (relative == 2'd2) && !early_cycle;
    wire check_final  = final_turn && !early_cycle;
    wire check_pair   = relative[0] && !next_iota[0] && early_cycle;
    wire check_window = check_pair && (next_period[2:1] == WINDOW);

    wire       check_late         = check_pair && !check_window && pair_write;
    wire [1:0] check_class_level1 = {2{check_level1}};
    wire [1:0] check_class_level2 = {2{check_level2}} | ({2{check_single}} & {!final_macro, final_macro});
    wire [1:0] check_class_final  = {2{check_final}} & {final_macro, !final_macro};
    wire [1:0] check_class_input  = {2{check_window || check_late}};
    wire [1:0] check_class_queue  = ~(check_class_level1 | check_class_level2 | check_class_final | check_class_input);
    wire [1:0] check_input        = check_class_input & {2{pair_write}};

    // The registered classes must match the frame counter in every cycle.
    always @(posedge clk) begin
        if (reset_n) begin
            assert (slot_level1 == check_level1);
            assert (class_level2 == check_class_level2);
            assert (class_final == check_class_final);
            assert (slot_window == check_window);
            assert (slot_pair == check_pair);
            assert (class_input == check_class_input);
            assert (class_queue == check_class_queue);
            assert (enable_next == (level1_select | level2_select | final_select | check_input | queue_pop));
            assert (write_next == (check_input | queue_pop));
        end
    end

    // Every request must fall in a slot of its class, so no macro ever sees
    // two requests in one cycle.
    wire [1:0] level2_requests = {l2_request_b, l2_request_a};
    wire [1:0] final_requests  = {2{final_request}} & {final_letter, !final_letter};
    wire [2:0] requests_a      = {2'b00, l1_request} + {2'b00, level2_requests[0]} + {2'b00, final_requests[0]} + {2'b00, pair_write};
    wire [2:0] requests_b      = {2'b00, l1_request} + {2'b00, level2_requests[1]} + {2'b00, final_requests[1]} + {2'b00, pair_write};

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!l1_request || slot_level1);
            assert ((level2_requests & ~class_level2) == 2'b00);
            assert ((final_requests & ~class_final) == 2'b00);
            assert (!pair_write || slot_pair);
            assert (requests_a <= 3'd1);
            assert (requests_b <= 3'd1);
        end
    end

endmodule
