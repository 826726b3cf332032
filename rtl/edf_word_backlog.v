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

    wire [1:0] added = push ? push_count : 2'd0;

    assign pop  = (count != 3'd0);
    assign head = store[read_pointer];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER{1'b0}};
            write_pointer <= {POINTER{1'b0}};
            count         <= 3'd0;
        end else begin
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            write_pointer <= write_pointer + added[POINTER-1:0];
            count         <= count + {1'b0, added} - {2'd0, pop};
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
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (count + {1'b0, added} <= DEPTH + {2'd0, pop});
        end
    end

endmodule
