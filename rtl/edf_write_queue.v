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
    // Pointers
    // ========================================================================

    reg [WIDTH-1:0]        store [0:DEPTH-1];
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [COUNT_BITS-1:0]   count;
    reg                    held;

    wire             push_any  = push_first || push_second;
    wire             push_both = push_first && push_second;
    wire [WIDTH-1:0] lead_word = push_first ? first_word : second_word;

    // An empty queue hands a word pushed in this cycle straight to the pop,
    // so a word can reach the macro in the slot after its push.
    wire [WIDTH-1:0] held_word;

    assign head_valid = held || push_any;
    assign head_word  = held ? held_word : lead_word;

    wire take = pop && head_valid;

    wire [POINTER_BITS-1:0] write_next  = (write_pointer == POINTER_LAST) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_BITS-1:0] write_after = (write_next == POINTER_LAST) ? {POINTER_BITS{1'b0}} : write_next + 1'b1;
    wire [POINTER_BITS-1:0] read_next   = (read_pointer == POINTER_LAST) ? {POINTER_BITS{1'b0}} : read_pointer + 1'b1;

    wire [COUNT_BITS-1:0] pushed     = {{(COUNT_BITS - 1){1'b0}}, push_first} + {{(COUNT_BITS - 1){1'b0}}, push_second};
    wire [COUNT_BITS-1:0] count_next = count + pushed - {{(COUNT_BITS - 1){1'b0}}, take};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= {COUNT_BITS{1'b0}};
            held          <= 1'b0;
        end else begin
            if (take) begin
                read_pointer <= read_next;
            end
            if (push_both) begin
                write_pointer <= write_after;
            end else if (push_any) begin
                write_pointer <= write_next;
            end
            count <= count_next;
            held  <= count_next != {COUNT_BITS{1'b0}};
        end
    end

    // ========================================================================
    // Store
    // ========================================================================

    // A pair lands in entries of opposite parity, so one select per parity
    // follows the write pointer. With an odd depth the pair can also wrap
    // from the last entry to entry 0, both even, and entry 0 then tells the
    // two cases apart by the top pointer bit, which is set only at the last.
    wire             first_odd = write_pointer[0];
    wire [WIDTH-1:0] even_word = first_odd ? second_word : lead_word;
    wire [WIDTH-1:0] odd_word  = first_odd ? lead_word : second_word;
    wire [WIDTH-1:0] wrap_word = write_pointer[POINTER_BITS-1] ? second_word : lead_word;

    // Every pushed word is written, even one that the pop takes in the same
    // cycle, so the store writes never wait for the slot decode behind the
    // pop. The read pointer then steps over the word taken.
    integer e;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if ((push_any && (write_pointer == e[POINTER_BITS-1:0])) ||
                (push_both && (write_next == e[POINTER_BITS-1:0]))) begin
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
    // Head
    // ========================================================================

    // The held word is store[read_pointer]. Each group of its bits is
    // selected by its own one-hot copy of the read pointer, so that no
    // pointer bit drives the whole word. The copies are marked keep, or
    // synthesis would merge them. The binary pointer remains as the
    // reference of the checks.
    localparam GROUP  = 25;
    localparam GROUPS = (WIDTH + GROUP - 1) / GROUP;

    localparam [DEPTH-1:0] FIRST_ENTRY = 1;

    genvar group;

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : groups
            localparam LOW  = GROUP * group;
            localparam HIGH = (GROUP * (group + 1) > WIDTH) ? WIDTH : GROUP * (group + 1);

            reg [DEPTH-1:0]    select;
            reg [HIGH-LOW-1:0] bits;

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    select <= FIRST_ENTRY;
                end else if (take) begin
                    select <= {select[DEPTH-2:0], select[DEPTH-1]};
                end
            end

            integer source;

            always @(*) begin
                bits = {(HIGH - LOW){1'b0}};
                for (source = 0; source < DEPTH; source = source + 1) begin
                    if (select[source]) begin
                        bits = bits | store[source][HIGH-1:LOW];
                    end
                end
            end

            assign held_word[HIGH-1:LOW] = bits;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (select == (FIRST_ENTRY << read_pointer));
                end
            end
        end
    endgenerate

    // ========================================================================
    // Assertions
    // ========================================================================

    wire [COUNT_BITS:0] count_after = {1'b0, count} + {1'b0, pushed} - {{COUNT_BITS{1'b0}}, take};

    always @(posedge clk) begin
        if (reset_n) begin
            assert (count_after <= {1'b0, COUNT_FULL});
            assert (held == (count != {COUNT_BITS{1'b0}}));
        end
    end

endmodule
