// ============================================================================
// edf_core_status.v : strip report sender in the core clock domain
// ============================================================================

module edf_core_status (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        strip_end,
    input  wire [15:0] strip_rows,
    input  wire [2:0]  strip_planes,
    input  wire        strip_marker_error,
    input  wire        strip_clip,

    output wire        report_request,
    input  wire        report_acknowledge,
    output wire [15:0] report_count,
    output wire        report_marker_error,
    output wire        report_clip,
    output wire [15:0] report_rows,
    output wire [2:0]  report_planes
);

    reg        gathered_any;
    reg [15:0] gathered_count;
    reg        gathered_marker_error;
    reg        gathered_clip;
    reg [15:0] gathered_rows;
    reg [2:0]  gathered_planes;

    reg [15:0] held_count;
    reg        held_marker_error;
    reg        held_clip;
    reg [15:0] held_rows;
    reg [2:0]  held_planes;

    reg        request;
    reg        request_pending;

    // Acknowledge synchroniser
    wire acknowledge_synced;

    edf_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_report_acknowledge_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (report_acknowledge),
        .data_out (acknowledge_synced)
    );

    // Four-phase sequence
    // The held report is loaded one cycle before the request rises and stays
    // unchanged until the acknowledge has fallen again.
    wire report_load = gathered_any & ~request & ~request_pending & ~acknowledge_synced;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= report_load;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else if (request_pending) begin
            request <= 1'b1;
        end else if (acknowledge_synced) begin
            request <= 1'b0;
        end
    end

    // Held report
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            held_count        <= 16'd0;
            held_marker_error <= 1'b0;
            held_clip         <= 1'b0;
            held_rows         <= 16'd0;
            held_planes       <= 3'd0;
        end else if (report_load) begin
            held_count        <= gathered_count;
            held_marker_error <= gathered_marker_error;
            held_clip         <= gathered_clip;
            held_rows         <= gathered_rows;
            held_planes       <= gathered_planes;
        end
    end

    // Gathering
    // A strip end in the cycle of a load starts the next report. The count
    // wraps with STRIPS, and gathered_any still sends a report when it has
    // wrapped to 0.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gathered_any   <= 1'b0;
            gathered_count <= 16'd0;
        end else if (report_load) begin
            gathered_any   <= strip_end;
            gathered_count <= {15'd0, strip_end};
        end else if (strip_end) begin
            gathered_any   <= 1'b1;
            gathered_count <= gathered_count + 16'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gathered_marker_error <= 1'b0;
            gathered_clip         <= 1'b0;
        end else if (report_load) begin
            gathered_marker_error <= strip_end & strip_marker_error;
            gathered_clip         <= strip_end & strip_clip;
        end else if (strip_end) begin
            gathered_marker_error <= gathered_marker_error | strip_marker_error;
            gathered_clip         <= gathered_clip | strip_clip;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            gathered_rows   <= 16'd0;
            gathered_planes <= 3'd0;
        end else if (strip_end) begin
            gathered_rows   <= strip_rows;
            gathered_planes <= strip_planes;
        end
    end

    assign report_request      = request;
    assign report_count        = held_count;
    assign report_marker_error = held_marker_error;
    assign report_clip         = held_clip;
    assign report_rows         = held_rows;
    assign report_planes       = held_planes;

endmodule
