// ============================================================================
// edf_sequencer.v : task order of each strip
// ============================================================================

module edf_sequencer (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        strip_valid,
    input  wire [2:0]  strip_planes,
    input  wire [15:0] strip_rows_complete,
    input  wire        strip_complete,
    input  wire        strip_marker_error,
    output reg         strip_release,
    output reg  [23:0] pixel_row_limit,

    output reg         level1_start,
    output reg         detail_start,
    output reg         level2_start,
    output reg         coarse_fuse_start,
    output reg         output_start,
    output reg         filter_start,
    output reg         coarse_start,
    output reg  [1:0]  task_plane,
    output reg  [15:0] task_row,
    output reg  [15:0] task_strip_rows,
    output reg  [15:0] filter_last_row,

    input  wire        level1_done,
    input  wire        detail_done,
    input  wire        level2_done,
    input  wire        coarse_fuse_done,
    input  wire        output_done,
    input  wire        filter_done,
    input  wire        coarse_done,

    input  wire        map_buffer_empty,
    input  wire        out_buffer_empty,

    output reg         report_end,
    output reg  [15:0] report_rows,
    output reg  [2:0]  report_planes,
    output reg         report_marker_error
);

    // ========================================================================
    // States
    // ========================================================================

    localparam [3:0] STATE_ROW_WAIT     = 4'd0;
    localparam [3:0] STATE_ROW_LIMITS   = 4'd1;
    localparam [3:0] STATE_FINE         = 4'd2;
    localparam [3:0] STATE_PAIR         = 4'd3;
    localparam [3:0] STATE_COARSE       = 4'd4;
    localparam [3:0] STATE_LEVEL2       = 4'd5;
    localparam [3:0] STATE_COARSE_FUSE  = 4'd6;
    localparam [3:0] STATE_OUTPUT       = 4'd7;
    localparam [3:0] STATE_RUN          = 4'd8;
    localparam [3:0] STATE_PASS_END     = 4'd9;
    localparam [3:0] STATE_STRIP_END    = 4'd10;
    localparam [3:0] STATE_RELEASE      = 4'd11;

    localparam [2:0] TASK_LEVEL1      = 3'd0;
    localparam [2:0] TASK_FILTER      = 3'd1;
    localparam [2:0] TASK_DETAIL      = 3'd2;
    localparam [2:0] TASK_LEVEL2      = 3'd3;
    localparam [2:0] TASK_COARSE      = 3'd4;
    localparam [2:0] TASK_COARSE_FUSE = 3'd5;
    localparam [2:0] TASK_OUTPUT      = 3'd6;

    localparam [15:0] UNKNOWN_ROWS = 16'hFFFC;

    reg [3:0]  state;
    reg [2:0]  running_task;
    reg        tail;
    reg [1:0]  plane;
    reg [1:0]  output_settle;
    reg        output_return_coarse;

    reg [15:0] row;
    reg [15:0] fine_count;
    reg [15:0] pair_count;
    reg [15:0] filter_count;
    reg [1:0]  filter_ahead;
    reg [15:0] coarse_count;
    reg [15:0] output_count;

    reg [15:0] fine_end;
    reg [15:0] pair_end;
    reg [15:0] coarse_end;

    // ========================================================================
    // Strip height
    // ========================================================================

    // Tasks get 16'hFFFC until the last row has arrived, which also disables
    // every clamp at the bottom edge below.
    reg [15:0] strip_rows;
    reg [15:0] half_rows;
    reg [15:0] last_row;
    reg [15:0] last_coarse_row;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strip_rows      <= UNKNOWN_ROWS;
            half_rows       <= UNKNOWN_ROWS >> 1;
            last_row        <= UNKNOWN_ROWS - 16'd1;
            last_coarse_row <= (UNKNOWN_ROWS >> 2) - 16'd1;
        end else begin
            strip_rows      <= strip_complete ? strip_rows_complete : UNKNOWN_ROWS;
            half_rows       <= strip_rows >> 1;
            last_row        <= strip_rows - 16'd1;
            last_coarse_row <= (strip_rows >> 2) - 16'd1;
        end
    end

    // ========================================================================
    // Output row readiness
    // ========================================================================

    // The last coarse row that output row n reads is found in two register
    // stages, so the output state waits two cycles after a counter change.
    reg  [15:0] lowpass_row;
    reg  [15:0] coarse_need;
    wire [15:0] output_next = output_count + 16'd1;
    wire [15:0] lowpass_top = (output_next < strip_rows) ? output_next : last_row;
    wire [15:0] coarse_top  = (lowpass_row + 16'd4) >> 1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lowpass_row <= 16'd0;
            coarse_need <= 16'd0;
        end else begin
            lowpass_row <= lowpass_top >> 1;
            coarse_need <= (coarse_top < last_coarse_row) ? coarse_top : last_coarse_row;
        end
    end

    wire output_ready = (output_count < strip_rows) & ((output_count >> 1) < pair_count) & (coarse_need < coarse_count);

    // ========================================================================
    // Pass limits
    // ========================================================================

    // Pixel row c (odd, at least 3) gives level 1 up to fine row (c-3)/2,
    // detail pairs up to (c-7)/2 and coarse rows up to (c-13)/4.
    wire [15:0] row_fine_end   = (row - 16'd1) >> 1;
    wire [15:0] row_pair_end   = (row >= 16'd5) ? ((row - 16'd5) >> 1) : 16'd0;
    wire [15:0] row_coarse_end = (row >= 16'd13) ? ((row - 16'd9) >> 2) : 16'd0;

    wire row_arrived = strip_valid & (row < strip_rows_complete);
    wire row_active  = row[0] & (row >= 16'd3);
    wire row_last    = strip_complete & ((row + 16'd1) == strip_rows_complete);

    // ========================================================================
    // Task order
    // ========================================================================

    wire task_done = level1_done | detail_done | level2_done | coarse_fuse_done | output_done | filter_done | coarse_done;

    wire [1:0] plane_last   = strip_planes[1:0] - 2'd1;
    wire       planes_done  = plane == plane_last;
    wire       fine_due     = fine_count < fine_end;
    wire       pair_due     = pair_count < pair_end;
    wire       filter_due   = (filter_ahead != 2'd2) & (filter_count < half_rows);
    wire       coarse_due   = coarse_count < coarse_end;

    // The pixel ring keeps rows from 2k-2 on while level 1 of fine row k
    // is still to come, and the whole strip once its level 1 is done.
    wire [23:0] limit_step = (fine_count == 16'd0) ? 24'd0 :
                             tail                  ? 24'd4 :
                                                     24'd2;

    wire start_any = level1_start | detail_start | level2_start | coarse_fuse_start | output_start | filter_start | coarse_start;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state                <= STATE_ROW_WAIT;
            running_task         <= TASK_LEVEL1;
            tail                 <= 1'b0;
            plane                <= 2'd0;
            output_settle        <= 2'd0;
            output_return_coarse <= 1'b0;
            row                  <= 16'd0;
            fine_count           <= 16'd0;
            pair_count           <= 16'd0;
            filter_count         <= 16'd0;
            filter_ahead         <= 2'd0;
            coarse_count         <= 16'd0;
            output_count         <= 16'd0;
            fine_end             <= 16'd0;
            pair_end             <= 16'd0;
            coarse_end           <= 16'd0;
            level1_start         <= 1'b0;
            detail_start         <= 1'b0;
            level2_start         <= 1'b0;
            coarse_fuse_start    <= 1'b0;
            output_start         <= 1'b0;
            filter_start         <= 1'b0;
            coarse_start         <= 1'b0;
            task_plane           <= 2'd0;
            task_row             <= 16'd0;
            task_strip_rows      <= UNKNOWN_ROWS;
            filter_last_row      <= 16'd0;
            pixel_row_limit      <= 24'd7;
            strip_release        <= 1'b0;
            report_end           <= 1'b0;
            report_rows          <= 16'd0;
            report_planes        <= 3'd0;
            report_marker_error  <= 1'b0;
        end else begin
            level1_start      <= 1'b0;
            detail_start      <= 1'b0;
            level2_start      <= 1'b0;
            coarse_fuse_start <= 1'b0;
            output_start      <= 1'b0;
            filter_start      <= 1'b0;
            coarse_start      <= 1'b0;
            strip_release     <= 1'b0;
            report_end        <= 1'b0;

            if (output_settle != 2'd0) begin
                output_settle <= output_settle - 2'd1;
            end

            case (state)

            // Next pixel row of the strip
            STATE_ROW_WAIT: begin
                if (row_arrived & row_active) begin
                    state <= STATE_ROW_LIMITS;
                end else if (row_arrived) begin
                    row <= row + 16'd1;
                end
            end

            STATE_ROW_LIMITS: begin
                fine_end   <= row_fine_end;
                pair_end   <= row_pair_end;
                coarse_end <= row_coarse_end;
                state      <= STATE_FINE;
            end

            // Level 1 of every plane
            STATE_FINE: begin
                if (fine_due) begin
                    level1_start    <= 1'b1;
                    task_plane      <= plane;
                    task_row        <= fine_count;
                    task_strip_rows <= strip_rows;
                    running_task    <= TASK_LEVEL1;
                    state           <= STATE_RUN;
                end else begin
                    state <= STATE_PAIR;
                end
            end

            // Filtered fine rows, then detail rows
            STATE_PAIR: begin
                if (pair_due & filter_due) begin
                    filter_start    <= 1'b1;
                    task_row        <= filter_count;
                    filter_last_row <= half_rows - 16'd1;
                    running_task    <= TASK_FILTER;
                    state           <= STATE_RUN;
                end else if (pair_due) begin
                    detail_start    <= 1'b1;
                    task_row        <= pair_count;
                    task_strip_rows <= strip_rows;
                    running_task    <= TASK_DETAIL;
                    state           <= STATE_RUN;
                end else begin
                    state <= STATE_COARSE;
                end
            end

            // Level 2 of every plane, coarse decision and fusion
            STATE_COARSE: begin
                if (coarse_due) begin
                    state <= STATE_LEVEL2;
                end else begin
                    output_settle        <= 2'd2;
                    output_return_coarse <= 1'b0;
                    state                <= STATE_OUTPUT;
                end
            end

            STATE_LEVEL2: begin
                level2_start    <= 1'b1;
                task_plane      <= plane;
                task_row        <= coarse_count;
                task_strip_rows <= strip_rows;
                running_task    <= TASK_LEVEL2;
                state           <= STATE_RUN;
            end

            STATE_COARSE_FUSE: begin
                if (map_buffer_empty) begin
                    coarse_fuse_start <= 1'b1;
                    task_row          <= coarse_count;
                    task_strip_rows   <= strip_rows;
                    running_task      <= TASK_COARSE_FUSE;
                    state             <= STATE_RUN;
                end
            end

            // Every output row that is ready, in order
            STATE_OUTPUT: begin
                if (output_settle != 2'd0) begin
                    state <= STATE_OUTPUT;
                end else if (output_ready & out_buffer_empty) begin
                    output_start    <= 1'b1;
                    task_row        <= output_count;
                    task_strip_rows <= strip_rows;
                    running_task    <= TASK_OUTPUT;
                    state           <= STATE_RUN;
                end else if (output_ready) begin
                    state <= STATE_OUTPUT;
                end else if (output_return_coarse) begin
                    state <= STATE_COARSE;
                end else begin
                    state <= STATE_PASS_END;
                end
            end

            // One task or selector step
            STATE_RUN: begin
                if (task_done) begin
                    case (running_task)
                    TASK_LEVEL1: begin
                        state <= STATE_FINE;
                        if (planes_done) begin
                            plane           <= 2'd0;
                            fine_count      <= fine_count + 16'd1;
                            pixel_row_limit <= pixel_row_limit + limit_step;
                        end else begin
                            plane <= plane + 2'd1;
                        end
                    end
                    TASK_FILTER: begin
                        state        <= STATE_PAIR;
                        filter_count <= filter_count + 16'd1;
                        filter_ahead <= filter_ahead + 2'd1;
                    end
                    TASK_DETAIL: begin
                        state        <= STATE_PAIR;
                        pair_count   <= pair_count + 16'd1;
                        filter_ahead <= filter_ahead - 2'd1;
                    end
                    TASK_LEVEL2: begin
                        if (planes_done) begin
                            plane        <= 2'd0;
                            coarse_start <= 1'b1;
                            task_row     <= coarse_count;
                            running_task <= TASK_COARSE;
                            state        <= STATE_RUN;
                        end else begin
                            plane <= plane + 2'd1;
                            state <= STATE_LEVEL2;
                        end
                    end
                    TASK_COARSE: begin
                        state <= STATE_COARSE_FUSE;
                    end
                    TASK_COARSE_FUSE: begin
                        coarse_count         <= coarse_count + 16'd1;
                        output_settle        <= 2'd2;
                        output_return_coarse <= 1'b1;
                        state                <= STATE_OUTPUT;
                    end
                    default: begin
                        output_count  <= output_count + 16'd1;
                        output_settle <= 2'd2;
                        if (tail & (output_count == last_row)) begin
                            state <= STATE_STRIP_END;
                        end else begin
                            state <= STATE_OUTPUT;
                        end
                    end
                    endcase
                end
            end

            // Tail of the strip after its last row
            STATE_PASS_END: begin
                if (tail) begin
                    state <= STATE_STRIP_END;
                end else if (row_last) begin
                    tail       <= 1'b1;
                    fine_end   <= strip_rows_complete >> 1;
                    pair_end   <= strip_rows_complete >> 1;
                    coarse_end <= strip_rows_complete >> 2;
                    state      <= STATE_FINE;
                end else begin
                    row   <= row + 16'd1;
                    state <= STATE_ROW_WAIT;
                end
            end

            // Strip end once both streams have sent their last beat
            // Output row H-1 is always the last task, so its end comes here
            // at once and the report follows the last beat within a few cycles.
            STATE_STRIP_END: begin
                if (map_buffer_empty & out_buffer_empty) begin
                    report_end          <= 1'b1;
                    report_rows         <= strip_rows_complete;
                    report_planes       <= strip_planes;
                    report_marker_error <= strip_marker_error;
                    strip_release       <= 1'b1;
                    tail                <= 1'b0;
                    row                 <= 16'd0;
                    fine_count          <= 16'd0;
                    pair_count          <= 16'd0;
                    filter_count        <= 16'd0;
                    filter_ahead        <= 2'd0;
                    coarse_count        <= 16'd0;
                    output_count        <= 16'd0;
                    state               <= STATE_RELEASE;
                end
            end

            // The descriptor of the next strip appears one cycle later.
            default: begin
                state <= STATE_ROW_WAIT;
            end

            endcase
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    reg busy;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
        end else if (start_any) begin
            busy <= 1'b1;
        end else if (task_done) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(start_any && busy));
            assert (!task_done || busy);
            assert (!(state == STATE_STRIP_END) || (output_count == strip_rows_complete));
            assert (!(state == STATE_STRIP_END) || (coarse_count == (strip_rows_complete >> 2)));
            assert (!(state == STATE_STRIP_END) || (pair_count == (strip_rows_complete >> 1)));
        end
    end

endmodule
