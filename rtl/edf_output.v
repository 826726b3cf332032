// ============================================================================
// edf_output.v : fused pixel and height-map output streams
// ============================================================================

module edf_output (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [7:0]   frame_cycle,
    input  wire [2:0]   frame_period,
    input  wire         frame_work,
    input  wire [15:0]  frame_number,
    input  wire         frame_last,

    input  wire [7:0]   strip_table_valid,
    input  wire [23:0]  strip_table_planes,
    input  wire [127:0] strip_table_start_frame,
    input  wire [127:0] strip_table_rows,
    input  wire [7:0]   strip_table_rows_known,
    input  wire [7:0]   strip_table_marker_error,
    input  wire [7:0]   strip_clip,

    output wire         output_read,
    output wire [8:0]   output_address,
    input  wire [63:0]  read_data_f0,
    input  wire [63:0]  read_data_f1,

    input  wire         map_row_valid,
    input  wire [47:0]  map_row,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [39:0]  out_data,
    output wire         out_sol,
    output wire         out_eol,
    output wire         out_sos,
    output wire         out_eos,

    output wire         map_valid,
    input  wire         map_ready,
    output wire [7:0]   map_data,
    output wire         map_sol,
    output wire         map_eol,
    output wire         map_sos,
    output wire         map_eos,

    output reg          output_room,
    output reg          map_room,
    output reg          map_due,

    output reg          strip_done,
    output reg  [15:0]  strip_done_rows,
    output reg  [2:0]   strip_done_planes,
    output reg          strip_done_marker_error,
    output reg          strip_done_clip
);

    localparam [15:0] LATENCY = 16'd31;

    // ========================================================================
    // Row of the next working frame
    // ========================================================================

    // Fused row n of a strip that starts in frame F leaves in frame F+n+31.
    // The row of the next working frame is planned during the current one
    // and taken over at its last cycle, so that map_due is ready in cycle 191.
    reg  [2:0]  output_entry;
    reg         output_active;
    reg  [15:0] output_row;

    wire [15:0] next_number = frame_number + {15'd0, frame_work};
    wire        entry_valid = strip_table_valid[output_entry];
    wire [15:0] entry_start = strip_table_start_frame[16*output_entry +: 16];
    wire [15:0] entry_rows  = strip_table_rows[16*output_entry +: 16];
    wire        entry_known = strip_table_rows_known[output_entry];
    wire        starting    = !output_active && entry_valid && (next_number == entry_start + LATENCY);
    wire [15:0] plan_row    = output_active ? output_row : 16'd0;

    reg         plan_emit;
    reg  [15:0] plan_row_number;
    reg         plan_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            plan_emit       <= 1'b0;
            plan_row_number <= 16'd0;
            plan_last       <= 1'b0;
            map_due         <= 1'b0;
        end else begin
            plan_emit       <= output_active || starting;
            plan_row_number <= plan_row;
            plan_last       <= entry_known && (plan_row == entry_rows - 16'd1);
            map_due         <= (output_active || starting) && (plan_row[1:0] == 2'd3);
        end
    end

    // Row of the current frame
    reg         row_emit;
    reg         row_first;
    reg         row_last;
    reg         row_map;
    reg         row_map_first;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_emit      <= 1'b0;
            row_first     <= 1'b0;
            row_last      <= 1'b0;
            row_map       <= 1'b0;
            row_map_first <= 1'b0;
        end else if (frame_last) begin
            row_emit      <= plan_emit;
            row_first     <= plan_row_number == 16'd0;
            row_last      <= plan_last;
            row_map       <= map_due;
            row_map_first <= plan_row_number[15:2] == 14'd0;
        end
    end

    // Advance in cycle 0 of a working frame that sends a row
    wire row_sent = frame_work && row_emit && (frame_cycle == 8'd0);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            output_entry  <= 3'd0;
            output_active <= 1'b0;
            output_row    <= 16'd0;
        end else if (row_sent) begin
            output_active <= !row_last;
            output_row    <= plan_row_number + 16'd1;
            if (row_last) begin
                output_entry <= output_entry + 3'd1;
            end
        end
    end

    // Pixel ring slot of the row sent in working frame f is (f - 31) mod 7.
    // A counter keeps it continuous when the frame number wraps.
    reg [2:0] ring_slot;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ring_slot <= 3'd4;
        end else if (frame_last && frame_work) begin
            ring_slot <= (ring_slot == 3'd6) ? 3'd0 : ring_slot + 3'd1;
        end
    end

    // ========================================================================
    // Output reads
    // ========================================================================

    // Words 2i and 2i+1 are read in cycle 11 of period i, requested in
    // cycle 10, and are in the capture flops in cycle 13.
    wire [4:0] period_cycle = frame_cycle[4:0] - {frame_period, 4'd0} - {1'b0, frame_period, 3'd0};
    wire       sending      = frame_work && row_emit;

    assign output_read    = sending && (period_cycle == 5'd10);
    assign output_address = 9'd395 + {3'd0, ring_slot, 3'd0} + {6'd0, frame_period};

    // Beat assembly: beat 3i from F0, beat 3i+1 from both, beat 3i+2 from F1
    reg [119:0] pixel_hold;
    reg [2:0]   beat_step;
    reg [4:0]   beat_index;

    wire capture = sending && (period_cycle == 5'd13);

    always @(posedge clk) begin
        if (capture) begin
            pixel_hold <= {read_data_f1[59:0], read_data_f0[59:0]};
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_step  <= 3'd0;
            beat_index <= 5'd0;
        end else begin
            beat_step <= {beat_step[1:0], capture};
            if (capture) begin
                beat_index <= {frame_period, 1'b0} + {2'd0, frame_period};
            end else if (beat_step[0] || beat_step[1]) begin
                beat_index <= beat_index + 5'd1;
            end
        end
    end

    wire        beat_write = beat_step != 3'd0;
    wire [39:0] beat_data  = beat_step[0] ? pixel_hold[39:0] :
                             beat_step[1] ? pixel_hold[79:40] :
                                            pixel_hold[119:80];
    wire        beat_sol   = beat_index == 5'd0;
    wire        beat_eol   = beat_index == 5'd23;

    wire [43:0] out_word;

    edf_stream_buffer #(
        .WIDTH (44),
        .DEPTH (48)
    ) u_out_buffer (
        .clk        (clk),
        .reset_n    (reset_n),
        .write      (beat_write),
        .write_data ({row_last && beat_eol, row_first && beat_sol, beat_eol, beat_sol, beat_data}),
        .empty      (),
        .valid      (out_valid),
        .ready      (out_ready),
        .data       (out_word)
    );

    assign out_data = out_word[39:0];
    assign out_sol  = out_word[40];
    assign out_eol  = out_word[41];
    assign out_sos  = out_word[42];
    assign out_eos  = out_word[43];

    // ========================================================================
    // Height-map rows
    // ========================================================================

    // Rows wait in a queue of four from their agreement to their frame.
    reg [47:0] map_store [0:3];
    reg [1:0]  map_write_pointer;
    reg [1:0]  map_read_pointer;
    reg [2:0]  map_rows;

    // Beat j of the row in cycle 96 + 8j of its frame
    wire [7:0] map_offset = frame_cycle - 8'd96;
    wire [2:0] map_beat   = map_offset[5:3];
    wire       map_write  = sending && row_map && (map_offset < 8'd48) && (map_offset[2:0] == 3'd0);
    wire       map_pop    = map_write && (map_beat == 3'd5);

    wire [47:0] map_head = map_store[map_read_pointer];

    always @(posedge clk) begin
        if (map_row_valid) begin
            map_store[map_write_pointer] <= map_row;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            map_write_pointer <= 2'd0;
            map_read_pointer  <= 2'd0;
            map_rows          <= 3'd0;
        end else begin
            if (map_row_valid) begin
                map_write_pointer <= map_write_pointer + 2'd1;
            end
            if (map_pop) begin
                map_read_pointer <= map_read_pointer + 2'd1;
            end
            map_rows <= map_rows + {2'd0, map_row_valid} - {2'd0, map_pop};
        end
    end

    wire [11:0] map_word;

    edf_stream_buffer #(
        .WIDTH (12),
        .DEPTH (8)
    ) u_map_buffer (
        .clk        (clk),
        .reset_n    (reset_n),
        .write      (map_write),
        .write_data ({row_last && (map_beat == 3'd5), row_map_first && (map_beat == 3'd0),
                      map_beat == 3'd5, map_beat == 3'd0, map_head[8*map_beat +: 8]}),
        .empty      (),
        .valid      (map_valid),
        .ready      (map_ready),
        .data       (map_word)
    );

    assign map_data = map_word[7:0];
    assign map_sol  = map_word[8];
    assign map_eol  = map_word[9];
    assign map_sos  = map_word[10];
    assign map_eos  = map_word[11];

    // ========================================================================
    // Room in the buffers
    // ========================================================================

    // A working frame writes at most 24 output and 6 map beats, all before
    // cycle 190. The room flags follow the counts after this cycle's beats,
    // so in cycle 190 they hold the state at its start.
    reg [5:0] out_count;
    reg [3:0] map_count;

    wire out_leaves = out_valid && out_ready;
    wire map_leaves = map_valid && map_ready;

    wire [5:0] out_count_next = out_count + {5'd0, beat_write} - {5'd0, out_leaves};
    wire [3:0] map_count_next = map_count + {3'd0, map_write} - {3'd0, map_leaves};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            out_count   <= 6'd0;
            map_count   <= 4'd0;
            output_room <= 1'b0;
            map_room    <= 1'b0;
        end else begin
            out_count   <= out_count_next;
            map_count   <= map_count_next;
            output_room <= out_count_next <= 6'd24;
            map_room    <= map_count_next <= 4'd2;
        end
    end

    // ========================================================================
    // Strip done
    // ========================================================================

    // A strip has left when its last fused beat and its last map beat have
    // both been taken. Strips leave in order, so the oldest table entry is
    // the one reported.
    reg [2:0] done_entry;
    reg       out_finished;
    reg       map_finished;

    wire out_end  = out_leaves && out_eos;
    wire map_end  = map_leaves && map_eos;
    wire strip_ok = (out_finished || out_end) && (map_finished || map_end);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            done_entry   <= 3'd0;
            out_finished <= 1'b0;
            map_finished <= 1'b0;
            strip_done   <= 1'b0;
        end else begin
            strip_done <= strip_ok;
            if (strip_ok) begin
                done_entry   <= done_entry + 3'd1;
                out_finished <= 1'b0;
                map_finished <= 1'b0;
            end else begin
                out_finished <= out_finished || out_end;
                map_finished <= map_finished || map_end;
            end
        end
    end

    always @(posedge clk) begin
        if (strip_ok) begin
            strip_done_rows         <= strip_table_rows[16*done_entry +: 16];
            strip_done_planes       <= strip_table_planes[3*done_entry +: 3];
            strip_done_marker_error <= strip_table_marker_error[done_entry];
            strip_done_clip         <= strip_clip[done_entry];
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!(beat_write && (out_count == 6'd48) && !out_leaves));
            assert (!(map_write && (map_count == 4'd8) && !map_leaves));
            assert (!(map_row_valid && (map_rows == 3'd4) && !map_pop));
            assert (!(map_write && (map_rows == 3'd0)));
            assert (!(out_end && out_finished));
            assert (!(map_end && map_finished));
            assert (!(strip_ok && !strip_table_valid[done_entry]));
        end
    end

endmodule
