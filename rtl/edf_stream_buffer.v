// ============================================================================
// edf_stream_buffer.v : stream output FIFO with registered port
// ============================================================================

module edf_stream_buffer #(
    parameter WIDTH = 44,
    parameter DEPTH = 24
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             write,
    input  wire [WIDTH-1:0] write_data,
    output wire             empty,
    output wire             valid,
    input  wire             ready,
    output wire [WIDTH-1:0] data
);

    // ========================================================================
    // Sizes
    // ========================================================================

    // The output register holds one beat, so the store needs DEPTH - 1.
    localparam STORE = DEPTH - 1;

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

    localparam POINTER_BITS = index_bits(STORE);
    localparam COUNT_BITS   = index_bits(STORE + 1);

    localparam [31:0] STORE_LAST = STORE - 1;
    localparam [31:0] STORE_SIZE = STORE;

    localparam [POINTER_BITS-1:0] POINTER_LAST = STORE_LAST[POINTER_BITS-1:0];
    localparam [COUNT_BITS-1:0]   COUNT_FULL   = STORE_SIZE[COUNT_BITS-1:0];

    // ========================================================================
    // Store and output register
    // ========================================================================

    reg [WIDTH-1:0]        store [0:STORE-1];
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [COUNT_BITS-1:0]   count;
    reg                    output_valid;
    reg [WIDTH-1:0]        output_data;

    wire held       = (count != {COUNT_BITS{1'b0}});
    wire load       = !output_valid || ready;
    wire store_read = load && held;
    wire bypass     = load && !held && write;
    wire store_put  = write && !bypass;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer  <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count         <= {COUNT_BITS{1'b0}};
            output_valid  <= 1'b0;
        end else begin
            if (store_read) begin
                if (read_pointer == POINTER_LAST) begin
                    read_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    read_pointer <= read_pointer + 1'b1;
                end
            end
            if (store_put) begin
                if (write_pointer == POINTER_LAST) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                end else begin
                    write_pointer <= write_pointer + 1'b1;
                end
            end
            if (store_put && !store_read) begin
                count <= count + 1'b1;
            end else if (store_read && !store_put) begin
                count <= count - 1'b1;
            end
            if (load) begin
                output_valid <= held || write;
            end
        end
    end

    always @(posedge clk) begin
        if (store_put) begin
            store[write_pointer] <= write_data;
        end
    end

    // The port data is reset so that the stream pins are never unknown.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            output_data <= {WIDTH{1'b0}};
        end else if (store_read) begin
            output_data <= store[read_pointer];
        end else if (bypass) begin
            output_data <= write_data;
        end
    end

    assign empty = !output_valid && !held;
    assign valid = output_valid;
    assign data  = output_data;

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(store_put && !store_read && (count == COUNT_FULL)));
        end
    end

endmodule
