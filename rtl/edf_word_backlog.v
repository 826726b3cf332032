// ============================================================================
// edf_word_backlog.v : word queue taking up to three words a cycle
// ============================================================================

module edf_word_backlog #(
    parameter WIDTH = 74,
    parameter DEPTH = 4
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             push,
    input  wire [1:0]       push_count,
    input  wire [WIDTH-1:0] word0,
    input  wire [WIDTH-1:0] word1,
    input  wire [WIDTH-1:0] word2,
    output wire             pop,
    output wire [WIDTH-1:0] head
);

    // A word pushed in one cycle leaves from the next cycle on, one a cycle.
    // The entry that leaves in a cycle can take a new word at its end.
    // DEPTH is 2 or 4.
    localparam POINTER = (DEPTH > 2) ? 2 : 1;

    reg  [WIDTH-1:0]  store [0:DEPTH-1];
    reg [POINTER-1:0] read_pointer;
    reg [POINTER-1:0] write_pointer;
    reg [2:0]         count;
    reg               held;

    wire [1:0] added      = push ? push_count : 2'd0;
    wire [2:0] count_next = count + {1'b0, added} - {2'd0, held};

    // The pop leaves the unit as a push into the plane memories, so it comes
    // straight from a flag register rather than from a compare of count.
    assign pop = held;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER{1'b0}};
            write_pointer <= {POINTER{1'b0}};
            count         <= 3'd0;
            held          <= 1'b0;
        end else begin
            if (held) begin
                read_pointer <= read_pointer + 1'b1;
            end
            write_pointer <= write_pointer + added[POINTER-1:0];
            count         <= count_next;
            held          <= count_next != 3'd0;
        end
    end

    // Entry e takes word (e - write_pointer) mod DEPTH of the push
    integer           entry;
    reg [POINTER-1:0] offset;

    always @(posedge clk) begin
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin
            offset = entry[POINTER-1:0] - write_pointer;
            if (push && ({1'b0, offset} < push_count)) begin
                case (offset)
                    0:       store[entry] <= word0;
                    1:       store[entry] <= word1;
                    default: store[entry] <= word2;
                endcase
            end
        end
    end

    // ========================================================================
    // Head
    // ========================================================================

    // The head is store[read_pointer]. Each group of head bits is selected
    // by its own one-hot copy of the read pointer, so that the head crosses
    // to the plane memories from registers and a single AND-OR. The copies
    // are marked keep, or synthesis would merge them. The binary pointer
    // remains as the reference of the checks.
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
                end else if (held) begin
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

            assign head[HIGH-1:LOW] = bits;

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

    always @(posedge clk) begin
        if (reset_n) begin
            assert (count + {1'b0, added} <= DEPTH + {2'd0, pop});
            assert (held == (count != 3'd0));
        end
    end

endmodule
