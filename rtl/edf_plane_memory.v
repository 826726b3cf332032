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
    // Slot of the next cycle
    // ========================================================================

    // Requests arrive one cycle ahead of their slot, so the decode looks at
    // the frame position of the next cycle.
    wire       iota_wrap   = frame_iota == 3'd5;
    wire       turn_wrap   = iota_wrap && (frame_turn == 2'd3);
    wire [2:0] next_iota   = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn   = iota_wrap ? frame_turn + 2'd1 : frame_turn;
    wire [2:0] next_period = turn_wrap ? frame_period + 3'd1 : frame_period;

    wire [1:0] relative    = next_turn - PLANE_TURN;
    wire       early_cycle = next_iota < 3'd3;

    // Final reads use b, a, b in cycles 3 to 5 when the level 2 slice of the
    // turn is even and a, b, a when it is odd.
    wire slice_even   = next_turn[1] ? !next_period[0] : next_period[0];
    wire final_turn   = next_turn != 2'd3;
    wire final_macro  = slice_even ^ (next_iota == 3'd4);

    wire slot_level1  = (relative == 2'd0) && early_cycle;
    wire slot_level2  = (relative == 2'd2) && early_cycle;
    wire slot_single  = (relative == 2'd2) && !early_cycle;
    wire slot_final   = final_turn && !early_cycle;
    wire slot_pair    = relative[0] && !next_iota[0] && early_cycle;
    wire slot_window  = slot_pair && (next_period[2:1] == WINDOW);

    // Classes per macro: level 1, level 2, final read, input pair. A late
    // pair may also take a pair slot outside its window, ahead of the queue.
    wire       pair_late    = slot_pair && !slot_window && pair_write;
    wire [1:0] class_level1 = {2{slot_level1}};
    wire [1:0] class_level2 = {2{slot_level2}} | ({2{slot_single}} & {!final_macro, final_macro});
    wire [1:0] class_final  = {2{slot_final}} & {final_macro, !final_macro};
    wire [1:0] class_input  = {2{slot_window || pair_late}};
    wire [1:0] class_queue  = ~(class_level1 | class_level2 | class_final | class_input);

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
    wire [1:0] input_select  = class_input & {2{pair_write}};

    wire [1:0] enable_next = level1_select | level2_select | final_select | input_select | queue_pop;
    wire [1:0] write_next  = input_select | queue_pop;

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

    wire [63:0] data_next_a = class_input[0] ? pair_data_a : queue_head_a[63:0];
    wire [63:0] data_next_b = class_input[1] ? pair_data_b : queue_head_b[63:0];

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
