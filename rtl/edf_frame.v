// ============================================================================
// edf_frame.v : frame counters, work decision and strip table
// ============================================================================

module edf_frame (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         config_valid,

    input  wire         input_row_open,
    input  wire         input_row_done,
    input  wire         output_room,
    input  wire         map_room,
    input  wire         map_due,

    input  wire         strip_first,
    input  wire [2:0]   strip_planes,
    input  wire         strip_last,
    input  wire [15:0]  strip_rows,
    input  wire         strip_marker_error,
    input  wire         strip_done,

    output wire [7:0]   frame_cycle,
    output wire [2:0]   frame_period,
    output wire [1:0]   frame_turn,
    output wire [2:0]   frame_iota,
    output reg          frame_work,
    output reg          frame_work_next,
    output reg          frame_work_next_input,
    output reg          frame_work_next_level1,
    output reg          frame_work_next_level2,
    output reg          frame_work_next_pass,
    output reg  [15:0]  frame_number,
    output wire         frame_last,

    output wire [7:0]   strip_table_valid,
    output wire [23:0]  strip_table_planes,
    output wire [127:0] strip_table_start_frame,
    output wire [127:0] strip_table_rows,
    output wire [7:0]   strip_table_rows_known,
    output wire [7:0]   strip_table_marker_error,
    output wire [15:0]  strip_start_frame
);

    localparam [7:0] LAST_CYCLE   = 8'd191;
    localparam [7:0] LAST_BUT_ONE = 8'd190;

    // ========================================================================
    // Frame counters
    // ========================================================================

    edf_frame_timer u_timer (
        .clk          (clk),
        .reset_n      (reset_n),
        .frame_cycle  (frame_cycle),
        .frame_period (frame_period),
        .frame_turn   (frame_turn),
        .frame_iota   (frame_iota),
        .frame_last   (frame_last)
    );

    // ========================================================================
    // Work decision
    // ========================================================================

    // The next frame is decided in cycle 190, so that requests for its first
    // slot can be gated in cycle 191. No input pair, output beat or map beat
    // is written in cycles 190 and 191, so the decision sees the whole frame.
    // Only working frames are numbered, so an idle frame shows the number
    // that the next working frame will carry.
    wire decide      = frame_cycle == LAST_BUT_ONE;
    wire input_clear = !input_row_open || input_row_done;
    wire map_clear   = !map_due || map_room;
    wire next_work   = config_valid && input_clear && output_room && map_clear;

    // The flag is kept once for this unit and once for each unit that
    // reads it, so that each copy can be placed beside its loads. The block
    // is marked keep, because synthesis merges the equal flops otherwise.
    (* keep *)
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_work_next        <= 1'b0;
            frame_work_next_input  <= 1'b0;
            frame_work_next_level1 <= 1'b0;
            frame_work_next_level2 <= 1'b0;
            frame_work_next_pass   <= 1'b0;
        end else if (decide) begin
            frame_work_next        <= next_work;
            frame_work_next_input  <= next_work;
            frame_work_next_level1 <= next_work;
            frame_work_next_level2 <= next_work;
            frame_work_next_pass   <= next_work;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_work   <= 1'b0;
            frame_number <= 16'd0;
        end else begin
            if (frame_last) begin
                frame_work <= frame_work_next;
                if (frame_work) begin
                    frame_number <= frame_number + 16'd1;
                end
            end
        end
    end

    // A strip whose first beat is accepted now starts in the first later
    // frame whose number is a multiple of 4.
    wire        start_carry   = frame_work || (frame_number[1:0] != 2'd0);
    wire [13:0] start_quarter = frame_number[15:2] + {13'd0, start_carry};

    assign strip_start_frame = {start_quarter, 2'b00};

    // ========================================================================
    // Strip table
    // ========================================================================

    reg        entry_valid        [0:7];
    reg [2:0]  entry_planes       [0:7];
    reg [15:0] entry_start_frame  [0:7];
    reg [15:0] entry_rows         [0:7];
    reg        entry_rows_known   [0:7];
    reg        entry_marker_error [0:7];

    reg [2:0]  table_write;
    reg [2:0]  table_receive;
    reg [2:0]  table_retire;
    integer    e;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            table_write   <= 3'd0;
            table_receive <= 3'd0;
            table_retire  <= 3'd0;
        end else begin
            if (strip_first) begin
                table_write   <= table_write + 3'd1;
                table_receive <= table_write;
            end
            if (strip_done) begin
                table_retire <= table_retire + 3'd1;
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (e = 0; e < 8; e = e + 1) begin
                entry_valid[e]        <= 1'b0;
                entry_planes[e]       <= 3'd0;
                entry_start_frame[e]  <= 16'd0;
                entry_rows[e]         <= 16'd0;
                entry_rows_known[e]   <= 1'b0;
                entry_marker_error[e] <= 1'b0;
            end
        end else begin
            for (e = 0; e < 8; e = e + 1) begin
                if (strip_first && (table_write == e[2:0])) begin
                    entry_valid[e]        <= 1'b1;
                    entry_planes[e]       <= strip_planes;
                    entry_start_frame[e]  <= strip_start_frame;
                    entry_rows_known[e]   <= 1'b0;
                    entry_marker_error[e] <= 1'b0;
                end else begin
                    if (strip_done && (table_retire == e[2:0])) begin
                        entry_valid[e] <= 1'b0;
                    end
                    if (strip_last && (table_receive == e[2:0])) begin
                        entry_rows[e]         <= strip_rows;
                        entry_rows_known[e]   <= 1'b1;
                        entry_marker_error[e] <= strip_marker_error;
                    end
                end
            end
        end
    end

    genvar x;

    generate
        for (x = 0; x < 8; x = x + 1) begin : g_table
            assign strip_table_valid[x]                 = entry_valid[x];
            assign strip_table_planes[3*x +: 3]         = entry_planes[x];
            assign strip_table_start_frame[16*x +: 16]  = entry_start_frame[x];
            assign strip_table_rows[16*x +: 16]         = entry_rows[x];
            assign strip_table_rows_known[x]            = entry_rows_known[x];
            assign strip_table_marker_error[x]          = entry_marker_error[x];
        end
    endgenerate

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (frame_last == (frame_cycle == LAST_CYCLE));
            assert (frame_work_next_input == frame_work_next);
            assert (frame_work_next_level1 == frame_work_next);
            assert (frame_work_next_level2 == frame_work_next);
            assert (frame_work_next_pass == frame_work_next);
            assert (!strip_first || !entry_valid[table_write]);
            assert (!strip_last || entry_valid[table_receive]);
            assert (!strip_done || entry_valid[table_retire]);
        end
    end

endmodule
