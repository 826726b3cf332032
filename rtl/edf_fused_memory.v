// ============================================================================
// edf_fused_memory.v : fused macro pair F0 and F1 and their slots
// ============================================================================

module edf_fused_memory #(
    parameter DETAIL_DEPTH_F0 = 3,
    parameter DETAIL_DEPTH_F1 = 5,
    parameter PASS_DEPTH_F0   = 6,
    parameter PASS_DEPTH_F1   = 6
) (
    input  wire        clk,
    input  wire        reset_n,

    input  wire [1:0]  frame_turn,
    input  wire [2:0]  frame_iota,

    input  wire        held_write,
    input  wire        held_letter,
    input  wire [8:0]  held_address,
    input  wire [63:0] held_data,

    input  wire        detail_read,
    input  wire        detail_letter,
    input  wire [8:0]  detail_address,

    input  wire        detail_push,
    input  wire        detail_push_letter,
    input  wire [8:0]  detail_push_address,
    input  wire [63:0] detail_push_data,

    input  wire        window_read_a,
    input  wire        window_read_b,
    input  wire [8:0]  window_address_a,
    input  wire [8:0]  window_address_b,

    input  wire        pass_push_a,
    input  wire [8:0]  pass_push_address_a,
    input  wire [63:0] pass_push_data_a,
    input  wire        pass_push_b,
    input  wire [8:0]  pass_push_address_b,
    input  wire [63:0] pass_push_data_b,

    input  wire        pass_detail_read_a,
    input  wire        pass_detail_read_b,
    input  wire [8:0]  pass_detail_address_a,
    input  wire [8:0]  pass_detail_address_b,

    input  wire        output_read,
    input  wire [8:0]  output_address,

    output wire [63:0] read_data_f0,
    output wire [63:0] read_data_f1
);

    // ========================================================================
    // Slot decode
    // ========================================================================

    // Requests arrive one cycle ahead of their slot, so the classes of a
    // cycle describe the slot of the next cycle. They are decoded from a
    // frame count two cycles ahead and registered, so no select below waits
    // on the frame counter.

    // Class bits
    localparam CLASS_WINDOW       = 0;
    localparam CLASS_PASS_WRITE   = 2;
    localparam CLASS_PASS_DETAIL  = 4;
    localparam CLASS_OUTPUT       = 6;
    localparam CLASS_DETAIL_WRITE = 8;
    localparam CLASS_HELD         = 10;
    localparam CLASS_DETAIL_READ  = 12;
    localparam CLASS_BITS         = 14;

    // Classes per macro, bit 0 for F0 and bit 1 for F1
    function [CLASS_BITS-1:0] slot_classes;
        input [1:0] turn;
        input [2:0] iota;
        reg   [1:0] window_slot;
        reg   [1:0] pass_write_slot;
        reg   [1:0] pass_detail_slot;
        reg   [1:0] output_slot;
        reg   [1:0] detail_write_slot;
        reg   [1:0] held_slot;
        reg   [1:0] detail_read_slot;
        begin
            window_slot       = 2'b00;
            pass_write_slot   = 2'b00;
            pass_detail_slot  = 2'b00;
            output_slot       = 2'b00;
            detail_write_slot = 2'b00;
            held_slot         = 2'b00;
            detail_read_slot  = 2'b00;
            case ({turn, iota})
                {2'd0, 3'd0}: window_slot       = 2'b11;
                {2'd0, 3'd1}: pass_write_slot   = 2'b11;
                {2'd0, 3'd2}: window_slot       = 2'b11;
                {2'd0, 3'd3}: pass_detail_slot  = 2'b11;
                {2'd0, 3'd4}: window_slot       = 2'b11;
                {2'd0, 3'd5}: pass_write_slot   = 2'b11;
                {2'd1, 3'd0}: window_slot       = 2'b11;
                {2'd1, 3'd1}: begin
                    held_slot       = 2'b01;
                    pass_write_slot = 2'b10;
                end
                {2'd1, 3'd2}: begin
                    detail_read_slot = 2'b01;
                    held_slot        = 2'b10;
                end
                {2'd1, 3'd3}: begin
                    held_slot        = 2'b01;
                    detail_read_slot = 2'b10;
                end
                {2'd1, 3'd4}: begin
                    detail_read_slot = 2'b01;
                    pass_detail_slot = 2'b10;
                end
                {2'd1, 3'd5}: output_slot       = 2'b11;
                {2'd2, 3'd0}: window_slot       = 2'b11;
                {2'd2, 3'd1}: begin
                    pass_write_slot = 2'b01;
                    held_slot       = 2'b10;
                end
                {2'd2, 3'd2}: begin
                    held_slot        = 2'b01;
                    detail_read_slot = 2'b10;
                end
                {2'd2, 3'd3}: begin
                    detail_read_slot = 2'b01;
                    held_slot        = 2'b10;
                end
                {2'd2, 3'd4}: begin
                    pass_detail_slot = 2'b01;
                    detail_read_slot = 2'b10;
                end
                {2'd2, 3'd5}: detail_write_slot = 2'b11;
                {2'd3, 3'd0}: window_slot       = 2'b11;
                {2'd3, 3'd1}: begin
                    held_slot       = 2'b01;
                    pass_write_slot = 2'b10;
                end
                {2'd3, 3'd2}: begin
                    detail_read_slot = 2'b01;
                    held_slot        = 2'b10;
                end
                {2'd3, 3'd3}: begin
                    held_slot        = 2'b01;
                    detail_read_slot = 2'b10;
                end
                {2'd3, 3'd4}: begin
                    detail_read_slot = 2'b01;
                    pass_write_slot  = 2'b10;
                end
                {2'd3, 3'd5}: detail_write_slot = 2'b11;
            endcase
            slot_classes = {detail_read_slot, held_slot, detail_write_slot, output_slot,
                            pass_detail_slot, pass_write_slot, window_slot};
        end
    endfunction

    localparam [CLASS_BITS-1:0] FIRST_CLASSES = slot_classes(2'd0, 3'd1);

    wire [1:0] ahead_turn;
    wire [2:0] ahead_iota;

    edf_frame_timer #(
        .LEAD (2)
    ) u_timer (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_cycle  (),
        .frame_period (),
        .frame_turn   (ahead_turn),
        .frame_iota   (ahead_iota),
        .frame_last   ()
    );

    wire [CLASS_BITS-1:0] ahead_classes = slot_classes(ahead_turn, ahead_iota);
    reg  [CLASS_BITS-1:0] classes;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            classes <= FIRST_CLASSES;
        end else begin
            classes <= ahead_classes;
        end
    end

    wire [1:0] class_window       = classes[CLASS_WINDOW +: 2];
    wire [1:0] class_pass_write   = classes[CLASS_PASS_WRITE +: 2];
    wire [1:0] class_pass_detail  = classes[CLASS_PASS_DETAIL +: 2];
    wire [1:0] class_output       = classes[CLASS_OUTPUT +: 2];
    wire [1:0] class_detail_write = classes[CLASS_DETAIL_WRITE +: 2];
    wire [1:0] class_held         = classes[CLASS_HELD +: 2];
    wire [1:0] class_detail_read  = classes[CLASS_DETAIL_READ +: 2];

    // ========================================================================
    // Write queues
    // ========================================================================

    wire [72:0] detail_word = {detail_push_address, detail_push_data};
    wire [72:0] pass_word_f0 = {pass_push_address_a, pass_push_data_a};
    wire [72:0] pass_word_f1 = {pass_push_address_b, pass_push_data_b};

    wire [1:0]  detail_valid;
    wire [1:0]  pass_valid;
    wire [72:0] detail_head_f0;
    wire [72:0] detail_head_f1;
    wire [72:0] pass_head_f0;
    wire [72:0] pass_head_f1;

    wire [1:0]  detail_pop = class_detail_write & detail_valid;
    wire [1:0]  pass_pop   = class_pass_write & pass_valid;

    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (DETAIL_DEPTH_F0)
    ) u_detail_queue_f0 (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (detail_push && !detail_push_letter),
        .first_word  (detail_word),
        .push_second (1'b0),
        .second_word (detail_word),
        .pop         (detail_pop[0]),
        .head_valid  (detail_valid[0]),
        .head_word   (detail_head_f0)
    );

    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (DETAIL_DEPTH_F1)
    ) u_detail_queue_f1 (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (detail_push && detail_push_letter),
        .first_word  (detail_word),
        .push_second (1'b0),
        .second_word (detail_word),
        .pop         (detail_pop[1]),
        .head_valid  (detail_valid[1]),
        .head_word   (detail_head_f1)
    );

    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (PASS_DEPTH_F0)
    ) u_pass_queue_f0 (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (pass_push_a),
        .first_word  (pass_word_f0),
        .push_second (1'b0),
        .second_word (pass_word_f0),
        .pop         (pass_pop[0]),
        .head_valid  (pass_valid[0]),
        .head_word   (pass_head_f0)
    );

    edf_write_queue #(
        .WIDTH (73),
        .DEPTH (PASS_DEPTH_F1)
    ) u_pass_queue_f1 (
        .clk         (clk),
        .reset_n     (reset_n),
        .push_first  (pass_push_b),
        .first_word  (pass_word_f1),
        .push_second (1'b0),
        .second_word (pass_word_f1),
        .pop         (pass_pop[1]),
        .head_valid  (pass_valid[1]),
        .head_word   (pass_head_f1)
    );

    // ========================================================================
    // Request registers
    // ========================================================================

    wire [1:0] held_select   = class_held & {2{held_write}} & {held_letter, !held_letter};
    wire [1:0] detail_select = class_detail_read & {2{detail_read}} & {detail_letter, !detail_letter};
    wire [1:0] window_select = class_window & {window_read_b, window_read_a};
    wire [1:0] pass_select   = class_pass_detail & {pass_detail_read_b, pass_detail_read_a};
    wire [1:0] output_select = class_output & {2{output_read}};

    wire [1:0] write_next  = held_select | detail_pop | pass_pop;
    wire [1:0] enable_next = write_next | detail_select | window_select | pass_select | output_select;

    wire [8:0] address_next_f0 = class_held[0]         ? held_address :
                                 class_detail_read[0]  ? detail_address :
                                 class_window[0]       ? window_address_a :
                                 class_pass_detail[0]  ? pass_detail_address_a :
                                 class_output[0]       ? output_address :
                                 class_detail_write[0] ? detail_head_f0[72:64] :
                                                         pass_head_f0[72:64];
    wire [8:0] address_next_f1 = class_held[1]         ? held_address :
                                 class_detail_read[1]  ? detail_address :
                                 class_window[1]       ? window_address_b :
                                 class_pass_detail[1]  ? pass_detail_address_b :
                                 class_output[1]       ? output_address :
                                 class_detail_write[1] ? detail_head_f1[72:64] :
                                                         pass_head_f1[72:64];

    wire [63:0] data_next_f0 = class_held[0]         ? held_data :
                               class_detail_write[0] ? detail_head_f0[63:0] :
                                                       pass_head_f0[63:0];
    wire [63:0] data_next_f1 = class_held[1]         ? held_data :
                               class_detail_write[1] ? detail_head_f1[63:0] :
                                                       pass_head_f1[63:0];

    reg  [1:0]  request_enable;
    reg  [1:0]  request_write;
    reg  [8:0]  request_address_f0;
    reg  [8:0]  request_address_f1;
    reg  [63:0] request_data_f0;
    reg  [63:0] request_data_f1;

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
            request_address_f0 <= address_next_f0;
        end
        if (enable_next[1]) begin
            request_address_f1 <= address_next_f1;
        end
        if (write_next[0]) begin
            request_data_f0 <= data_next_f0;
        end
        if (write_next[1]) begin
            request_data_f1 <= data_next_f1;
        end
    end

    // ========================================================================
    // Macros
    // ========================================================================

    edf_sram u_mem_f0 (
        .clk        (clk),
        .enable     (request_enable[0]),
        .write      (request_write[0]),
        .address    (request_address_f0),
        .write_data (request_data_f0),
        .read_data  (read_data_f0)
    );

    edf_sram u_mem_f1 (
        .clk        (clk),
        .enable     (request_enable[1]),
        .write      (request_write[1]),
        .address    (request_address_f1),
        .write_data (request_data_f1),
        .read_data  (read_data_f1)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // Reference decode from the frame counter
    wire       iota_wrap = frame_iota == 3'd5;
    wire [2:0] next_iota = iota_wrap ? 3'd0 : frame_iota + 3'd1;
    wire [1:0] next_turn = iota_wrap ? frame_turn + 2'd1 : frame_turn;

    reg [1:0] check_window;
    reg [1:0] check_pass_write;
    reg [1:0] check_pass_detail;
    reg [1:0] check_output;
    reg [1:0] check_detail_write;
    reg [1:0] check_held;
    reg [1:0] check_detail_read;

    always @(*) begin
        check_window       = 2'b00;
        check_pass_write   = 2'b00;
        check_pass_detail  = 2'b00;
        check_output       = 2'b00;
        check_detail_write = 2'b00;
        check_held         = 2'b00;
        check_detail_read  = 2'b00;
        case ({next_turn, next_iota})
            {2'd0, 3'd0}: check_window       = 2'b11;
            {2'd0, 3'd1}: check_pass_write   = 2'b11;
            {2'd0, 3'd2}: check_window       = 2'b11;
            {2'd0, 3'd3}: check_pass_detail  = 2'b11;
            {2'd0, 3'd4}: check_window       = 2'b11;
            {2'd0, 3'd5}: check_pass_write   = 2'b11;
            {2'd1, 3'd0}: check_window       = 2'b11;
            {2'd1, 3'd1}: begin
                check_held       = 2'b01;
                check_pass_write = 2'b10;
            end
            {2'd1, 3'd2}: begin
                check_detail_read = 2'b01;
                check_held        = 2'b10;
            end
            {2'd1, 3'd3}: begin
                check_held        = 2'b01;
                check_detail_read = 2'b10;
            end
            {2'd1, 3'd4}: begin
                check_detail_read = 2'b01;
                check_pass_detail = 2'b10;
            end
            {2'd1, 3'd5}: check_output       = 2'b11;
            {2'd2, 3'd0}: check_window       = 2'b11;
            {2'd2, 3'd1}: begin
                check_pass_write = 2'b01;
                check_held       = 2'b10;
            end
            {2'd2, 3'd2}: begin
                check_held        = 2'b01;
                check_detail_read = 2'b10;
            end
            {2'd2, 3'd3}: begin
                check_detail_read = 2'b01;
                check_held        = 2'b10;
            end
            {2'd2, 3'd4}: begin
                check_pass_detail = 2'b01;
                check_detail_read = 2'b10;
            end
            {2'd2, 3'd5}: check_detail_write = 2'b11;
            {2'd3, 3'd0}: check_window       = 2'b11;
            {2'd3, 3'd1}: begin
                check_held       = 2'b01;
                check_pass_write = 2'b10;
            end
            {2'd3, 3'd2}: begin
                check_detail_read = 2'b01;
                check_held        = 2'b10;
            end
            {2'd3, 3'd3}: begin
                check_held        = 2'b01;
                check_detail_read = 2'b10;
            end
            {2'd3, 3'd4}: begin
                check_detail_read = 2'b01;
                check_pass_write  = 2'b10;
            end
            {2'd3, 3'd5}: check_detail_write = 2'b11;
            default: begin
                check_window = 2'b00;
            end
        endcase
    end

    // The registered classes must match the frame counter in every cycle.
    always @(posedge clk) begin
        if (reset_n) begin
            assert (class_window == check_window);
            assert (class_pass_write == check_pass_write);
            assert (class_pass_detail == check_pass_detail);
            assert (class_output == check_output);
            assert (class_detail_write == check_detail_write);
            assert (class_held == check_held);
            assert (class_detail_read == check_detail_read);
        end
    end

    wire [1:0] held_requests   = {2{held_write}} & {held_letter, !held_letter};
    wire [1:0] detail_requests = {2{detail_read}} & {detail_letter, !detail_letter};
    wire [1:0] window_requests = {window_read_b, window_read_a};
    wire [1:0] pass_requests   = {pass_detail_read_b, pass_detail_read_a};
    wire [1:0] output_requests = {2{output_read}};

    wire [2:0] requests_f0 = {2'b00, held_requests[0]} + {2'b00, detail_requests[0]} + {2'b00, window_requests[0]} +
                             {2'b00, pass_requests[0]} + {2'b00, output_requests[0]};
    wire [2:0] requests_f1 = {2'b00, held_requests[1]} + {2'b00, detail_requests[1]} + {2'b00, window_requests[1]} +
                             {2'b00, pass_requests[1]} + {2'b00, output_requests[1]};

    always @(posedge clk) begin
        if (reset_n) begin
            assert ((held_requests & ~class_held) == 2'b00);
            assert ((detail_requests & ~class_detail_read) == 2'b00);
            assert ((window_requests & ~class_window) == 2'b00);
            assert ((pass_requests & ~class_pass_detail) == 2'b00);
            assert ((output_requests & ~class_output) == 2'b00);
            assert (requests_f0 <= 3'd1);
            assert (requests_f1 <= 3'd1);
        end
    end

endmodule
