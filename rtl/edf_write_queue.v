// ============================================================================
// edf_write_queue.v : macro write queue with two push ports
// ============================================================================

module edf_write_queue #(
    parameter WIDTH = 73,
    parameter DEPTH = 8
) (
    input  wire             clk,
    input  wire             reset_n,

    input  wire             push_first,
    input  wire [WIDTH-1:0] first_word,
    input  wire             push_second,
    input  wire [WIDTH-1:0] second_word,

    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_word
);

    // ========================================================================
    // Sizes
    // ========================================================================

    function integer index_bits;
        input integer count;
        integer remaining;
        begin
            index_bits = 1;
            remaining  = (count - 1) >> 1;
            while (remaining > 0) begin
                index_bits = index_bits + 1;
                remaining  = remaining >> 1;
            end
        end
    endfunction

    localparam POINTER_BITS = index_bits(DEPTH);
    localparam COUNT_BITS   = index_bits(DEPTH + 1);

    localparam [31:0] DEPTH_LAST = DEPTH - 1;
    localparam [31:0] DEPTH_SIZE = DEPTH;

    localparam [POINTER_BITS-1:0] POINTER_LAST = DEPTH_LAST[POINTER_BITS-1:0];
    localparam [COUNT_BITS-1:0]   COUNT_FULL   = DEPTH_SIZE[COUNT_BITS-1:0];

    // ========================================================================
    // Store
    // ========================================================================

    reg [WIDTH-1:0]        store [0:DEPTH-1];
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [COUNT_BITS-1:0]   count;

    wire held = count != {COUNT_BITS{1'b0}};

    // An empty queue hands a word pushed in this cycle straight to the pop,
    // so a word can reach the macro in the slot after its push.
    wire bypass_pop = pop && !held;

    assign head_valid = held || push_first || push_second;
    assign head_word  = held       ? store[read_pointer] :
                        push_first ? first_word :
                                     second_word;

    // Words kept in this cycle, in order
    wire             keep_first       = bypass_pop ? (push_first && push_second) : (push_first || push_second);
    wire [WIDTH-1:0] keep_first_word  = (bypass_pop || !push_first) ? second_word : first_word;
    wire             keep_second      = !bypass_pop && push_first && push_second;

    wire [POINTER_BITS-1:0] write_next   = (write_pointer == POINTER_LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] write_after  = (write_next == POINTER_LAST) ? {POINTER_BITS{1'b0}} : write_next + 1'b1;
    wire [POINTER_BITS-1:0] read_next    = (read_pointer == POINTER_LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;
    wire                    store_pop    = pop && held;

    wire [COUNT_BITS-1:0] kept_count = {{(COUNT_BITS - 1){1'b0}}, keep_first} + {{(COUNT_BITS - 1){1'b0}}, keep_second};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= {COUNT_BITS{1'b0}};
        end else begin
            if (store_pop) begin
                read_pointer <= read_next;
            end
            if (keep_second) begin
                write_pointer <= write_after;
            end else if (keep_first) begin
                write_pointer <= write_next;
            end
            count <= count + kept_count - {{(COUNT_BITS - 1){1'b0}}, store_pop};
        end
    end

    // Two words kept in one cycle land in entries of opposite parity, so
    // each parity needs one data select rather than one per entry. With an
    // odd depth the pair can also wrap from the last entry to entry 0, both
    // even, so entry 0 then has a select of its own.
    wire             first_even = !write_pointer[0];
    wire [WIDTH-1:0] even_word  = first_even ? keep_first_word : second_word;
    wire [WIDTH-1:0] odd_word   = first_even ? second_word : keep_first_word;
    wire [WIDTH-1:0] wrap_word  = (write_pointer == POINTER_LAST) ? second_word : even_word;

    integer e;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if ((keep_first && (write_pointer == e[POINTER_BITS-1:0])) ||
                (keep_second && (write_next == e[POINTER_BITS-1:0]))) begin
                if (e % 2 == 1) begin
                    store[e] <= odd_word;
                end else if ((e == 0) && (DEPTH % 2 == 1)) begin
                    store[e] <= wrap_word;
                end else begin
                    store[e] <= even_word;
                end
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    wire [COUNT_BITS:0] count_after = {1'b0, count} + {1'b0, kept_count} - {{COUNT_BITS{1'b0}}, store_pop};

    always @(posedge clk) begin
        if (reset_n) begin
            assert (count_after <= {1'b0, COUNT_FULL});
        end
    end

endmodule
