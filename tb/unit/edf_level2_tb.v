// ============================================================================
// edf_level2_tb.v : unit testbench of the level 2 analysis
// ============================================================================

`timescale 1ns / 1ps

module edf_level2_tb;

    // ========================================================================
    // Vectors
    // ========================================================================

    reg [119:0] lowpass_writes [0:65535];
    reg [55:0]  reads        [0:131071];
    reg [143:0] words        [0:262143];
    reg [31:0]  word_offsets [0:8];
    reg [63:0]  activities   [0:65535];
    reg [95:0]  values       [0:65535];
    reg [7:0]   free_slots   [0:191];
    reg [39:0]  strips       [0:15];
    reg [31:0]  counts       [0:6];
    reg [55:0]  other_pushes [0:65535];

    initial begin
        $readmemh("lowpass_writes.hex", lowpass_writes);
        $readmemh("values.hex", values);
        $readmemh("reads.hex", reads);
        $readmemh("words.hex", words);
        $readmemh("word_offsets.hex", word_offsets);
        $readmemh("activities.hex", activities);
        $readmemh("free.hex", free_slots);
        $readmemh("strips.hex", strips);
        $readmemh("counts.hex", counts);
        $readmemh("other_pushes.hex", other_pushes);
    end

    // ========================================================================
    // Clock, reset and frame bus
    // ========================================================================

    reg clk = 1'b0;
    reg reset_n = 1'b0;

    always #4 clk = ~clk;

    reg  [7:0]  frame_cycle = 8'd0;
    reg  [15:0] frame_number = 16'd0;
    reg         frame_idle = 1'b0;
    integer     idle_every = 0;
    wire [31:0] now = 192 * frame_number + frame_cycle;
    wire [31:0] slot_next;

    // With +idle=N an idle frame follows every working frame f with
    // f mod N = N - 1. The frame number of an idle frame is that of the next
    // working frame, so cycles are counted in working-frame time.
    initial begin
        if (!$value$plusargs("idle=%d", idle_every)) begin
            idle_every = 0;
        end
    end

    wire [2:0] frame_period    = frame_cycle / 24;
    wire [1:0] frame_turn      = (frame_cycle % 24) / 6;
    wire [2:0] frame_iota      = frame_cycle % 6;
    wire       frame_last      = (frame_cycle == 8'd191);
    wire       frame_work      = !frame_idle;
    wire       next_idle       = !frame_idle && (idle_every != 0) && (frame_number % idle_every == idle_every - 1);
    wire       frame_work_next = !next_idle;

    // Working-frame time of the next cycle, whose slot a request names
    assign slot_next = frame_last ? 192 * (frame_number + {15'd0, frame_work}) : now + 1;

    always @(posedge clk) begin
        if (reset_n) begin
            if (frame_last) begin
                frame_cycle <= 8'd0;
                frame_idle  <= next_idle;
                if (frame_work) begin
                    frame_number <= frame_number + 16'd1;
                end
            end else begin
                frame_cycle <= frame_cycle + 8'd1;
            end
        end
    end

    // ========================================================================
    // Strip table
    // ========================================================================

    reg [7:0]   strip_table_valid;
    reg [23:0]  strip_table_planes;
    reg [127:0] strip_table_start_frame;
    reg [127:0] strip_table_rows;
    reg [7:0]   strip_table_rows_known;

    integer entry;
    integer strip;

    // Strip i sits in entry i mod 8 from the frame before its start, and its
    // height becomes known in the frame of its last row
    always @(*) begin
        strip_table_valid       = 8'd0;
        strip_table_planes      = 24'd0;
        strip_table_start_frame = 128'd0;
        strip_table_rows        = 128'd0;
        strip_table_rows_known  = 8'd0;
        for (strip = 0; strip < 16; strip = strip + 1) begin
            entry = strip % 8;
            if (strip < counts[4] && now + 192 >= 192 * strips[strip][39:24]) begin
                strip_table_valid[entry]                = 1'b1;
                strip_table_planes[3*entry +: 3]        = strips[strip][2:0];
                strip_table_start_frame[16*entry +: 16] = strips[strip][39:24];
                strip_table_rows[16*entry +: 16]        = 16'd0;
                strip_table_rows_known[entry]           = 1'b0;
                if (now >= 192 * (strips[strip][39:24] + strips[strip][23:8] - 1) + 150) begin
                    strip_table_rows[16*entry +: 16] = strips[strip][23:8];
                    strip_table_rows_known[entry]    = 1'b1;
                end
            end
        end
    end

    // ========================================================================
    // Unit
    // ========================================================================

    reg  [63:0]  capture [0:7];
    wire [255:0] read_data_a = {capture[6], capture[4], capture[2], capture[0]};
    wire [255:0] read_data_b = {capture[7], capture[5], capture[3], capture[1]};
    wire [3:0]   l2_request_a;
    wire [3:0]   l2_request_b;
    wire [35:0]  l2_address_a;
    wire [35:0]  l2_address_b;
    wire [7:0]   word_push_l2;
    wire [71:0]  word_address_l2;
    wire [511:0] word_data_l2;
    wire         coarse_activity_valid;
    wire [15:0]  coarse_activity;
    wire [1:0]   coarse_plane;
    wire [4:0]   coarse_position;
    wire         lowpass_valid;
    wire [47:0]  lowpass_values;
    wire [1:0]   lowpass_plane;
    wire [4:0]   lowpass_position;

    edf_level2 u_level2 (
        .clk                     (clk),
        .reset_n                 (reset_n),
        .frame_period            (frame_period),
        .frame_turn              (frame_turn),
        .frame_iota              (frame_iota),
        .frame_work              (frame_work),
        .frame_work_next         (frame_work_next),
        .frame_number            (frame_number),
        .frame_last              (frame_last),
        .strip_table_valid       (strip_table_valid),
        .strip_table_planes      (strip_table_planes),
        .strip_table_start_frame (strip_table_start_frame),
        .strip_table_rows        (strip_table_rows),
        .strip_table_rows_known  (strip_table_rows_known),
        .read_data_a             (read_data_a),
        .read_data_b             (read_data_b),
        .l2_request_a            (l2_request_a),
        .l2_request_b            (l2_request_b),
        .l2_address_a            (l2_address_a),
        .l2_address_b            (l2_address_b),
        .word_push_l2            (word_push_l2),
        .word_address_l2         (word_address_l2),
        .word_data_l2            (word_data_l2),
        .coarse_activity_valid   (coarse_activity_valid),
        .coarse_activity         (coarse_activity),
        .coarse_plane            (coarse_plane),
        .coarse_position         (coarse_position),
        .lowpass_valid           (lowpass_valid),
        .lowpass_values          (lowpass_values),
        .lowpass_plane           (lowpass_plane),
        .lowpass_position        (lowpass_position)
    );

    wire [7:0] macro_request = {l2_request_b[3], l2_request_a[3], l2_request_b[2], l2_request_a[2],
                                l2_request_b[1], l2_request_a[1], l2_request_b[0], l2_request_a[0]};

    // ========================================================================
    // Plane macros
    // ========================================================================

    // Request register in slot t, macro read at its end, capture flop in t+2.
    // The macro output is scrambled in cycles without a read.
    reg [63:0] memory [0:4095];
    reg [7:0]  request_enable;
    reg [8:0]  request_address [0:7];
    reg [63:0] macro_out [0:7];

    integer errors = 0;
    integer pixel_index = 0;
    integer read_index = 0;
    integer macro;

    always @(posedge clk) begin
        while (pixel_index < counts[0] && lowpass_writes[pixel_index][119:88] == now) begin
            memory[512 * lowpass_writes[pixel_index][87:80] + lowpass_writes[pixel_index][72:64]] <= lowpass_writes[pixel_index][63:0];
            pixel_index = pixel_index + 1;
        end
        for (macro = 0; macro < 8; macro = macro + 1) begin
            if (request_enable[macro]) begin
                macro_out[macro] <= memory[512 * macro + request_address[macro]];
            end else begin
                macro_out[macro] <= {$random, $random};
            end
            capture[macro] <= macro_out[macro];
        end
        for (macro = 0; macro < 8; macro = macro + 1) begin
            request_enable[macro] <= reset_n && macro_request[macro];
            request_address[macro] <= request_address_of(macro);
            if (reset_n && macro_request[macro]) begin
                if (read_index >= counts[1] || reads[read_index][55:24] != slot_next || reads[read_index][23:16] != macro
                        || reads[read_index][8:0] != request_address_of(macro)) begin
                    if (errors < 10) begin
                        $display("read mismatch at %0d: macro %0d address %0d, expected cycle %0d macro %0d address %0d",
                                 slot_next, macro, request_address_of(macro), reads[read_index][55:24],
                                 reads[read_index][23:16], reads[read_index][8:0]);
                    end
                    errors = errors + 1;
                end
                read_index = read_index + 1;
            end
        end
    end

    function [8:0] request_address_of;
        input integer which;
        begin
            request_address_of = (which % 2 == 0) ? l2_address_a[9*(which/2) +: 9] : l2_address_b[9*(which/2) +: 9];
        end
    endfunction

    // A read expected before the unit asked for it is a missed request
    always @(posedge clk) begin
        if (reset_n && frame_work && read_index < counts[1] && reads[read_index][55:24] < now) begin
            if (errors < 10) begin
                $display("missed read at %0d macro %0d", reads[read_index][55:24], reads[read_index][23:16]);
            end
            errors = errors + 1;
            read_index = read_index + 1;
        end
    end

    // ========================================================================
    // Write queues
    // ========================================================================

    // Words must arrive per macro in the schedule's order with the model's
    // content. The queue model takes level 1's words at the schedule's
    // ready cycle less one, writes a word pushed in cycle x from slot x+1 in
    // the free slots, and compares the write cycles with the schedule.
    integer word_next [0:7];
    integer queue_word [0:7][0:63];
    integer queue_push [0:7][0:63];
    integer queue_head [0:7];
    integer queue_tail [0:7];
    integer queue_most [0:7];
    integer other_index = 0;
    integer late_most = 0;
    integer late_count = 0;
    integer slot_same = 0;
    integer slot_other = 0;
    integer slot_late = 0;
    integer word_count = 0;
    integer plane;
    integer target;
    integer expected;

    initial begin
        for (macro = 0; macro < 8; macro = macro + 1) begin
            queue_head[macro] = 0;
            queue_tail[macro] = 0;
            queue_most[macro] = 0;
        end
        #1;
        for (macro = 0; macro < 8; macro = macro + 1) begin
            word_next[macro] = word_offsets[macro];
        end
    end

    always @(posedge clk) begin
        for (target = 0; target < 8; target = target + 1) begin
            if (reset_n && word_push_l2[target]) begin
                expected = word_next[target];
                if (expected >= word_offsets[target + 1]
                        || words[expected][72:64] != word_address_l2[9*target +: 9]
                        || words[expected][63:0] != word_data_l2[64*target +: 64]) begin
                    if (errors < 10) begin
                        $display("word mismatch at %0d macro %0d: address %0d data %h, expected address %0d data %h",
                                 now, target, word_address_l2[9*target +: 9], word_data_l2[64*target +: 64],
                                 words[expected][72:64], words[expected][63:0]);
                    end
                    errors = errors + 1;
                end else if (now + 1 > words[expected][143:112]) begin
                    late_count = late_count + 1;
                    if (now + 1 - words[expected][143:112] > late_most) begin
                        late_most = now + 1 - words[expected][143:112];
                    end
                end
                queue_word[target][queue_tail[target] % 64] = expected;
                queue_push[target][queue_tail[target] % 64] = now;
                queue_tail[target] = queue_tail[target] + 1;
                word_next[target] = word_next[target] + 1;
                word_count = word_count + 1;
            end
        end
        while (other_index < counts[6] && other_pushes[other_index][55:24] == now) begin
            target = other_pushes[other_index][23:16];
            queue_word[target][queue_tail[target] % 64] = -1;
            queue_push[target][queue_tail[target] % 64] = now;
            queue_tail[target] = queue_tail[target] + 1;
            other_index = other_index + 1;
        end
        for (macro = 0; macro < 8; macro = macro + 1) begin
            if (queue_tail[macro] - queue_head[macro] > queue_most[macro]) begin
                queue_most[macro] = queue_tail[macro] - queue_head[macro];
            end
        end
    end

    // After the edge, the queue head enters the request register of the new
    // cycle when that cycle is a free slot of its macro
    always @(posedge clk) begin
        #1;
        for (macro = 0; macro < 8; macro = macro + 1) begin
            if (queue_head[macro] != queue_tail[macro] && free_slots[frame_cycle][macro]) begin
                expected = queue_word[macro][queue_head[macro] % 64];
                if (expected >= 0) begin
                    if (words[expected][111:80] == now) begin
                        slot_same = slot_same + 1;
                    end else begin
                        slot_other = slot_other + 1;
                        if (now > words[expected][111:80]) begin
                            slot_late = slot_late + 1;
                        end
                    end
                end
                queue_head[macro] = queue_head[macro] + 1;
            end
        end
    end

    // ========================================================================
    // Activities and lowpass values
    // ========================================================================

    // Outputs are matched by plane and position among the next expected
    // ones, and their cycle is compared with the schedule's. A position that
    // the next plane's position 20 moves comes one cycle early in an idle
    // frame, because that plane then reads in the next working frame.
    reg     activity_used [0:65535];
    reg     value_used    [0:65535];
    integer activity_index = 0;
    integer activity_base = 0;
    integer value_index = 0;
    integer value_base = 0;
    integer timing_exact = 0;
    integer timing_late = 0;
    integer timing_most = 0;
    integer timing_early = 0;
    integer timing_idle = 0;
    integer search;
    integer found;

    integer clear;

    initial begin
        for (clear = 0; clear < 65536; clear = clear + 1) begin
            activity_used[clear] = 1'b0;
            value_used[clear]    = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset_n && coarse_activity_valid) begin
            found = -1;
            for (search = activity_base; search < activity_base + 24 && search < counts[3]; search = search + 1) begin
                if (found < 0 && !activity_used[search] && activities[search][31:24] == coarse_plane
                        && activities[search][20:16] == coarse_position) begin
                    found = search;
                end
            end
            if (found >= 0) begin
                activity_used[found] = 1'b1;
            end
            if (found < 0 || activities[found][15:0] != coarse_activity) begin
                if (errors < 10) begin
                    $display("activity mismatch at %0d: plane %0d position %0d value %0d", now, coarse_plane,
                             coarse_position, coarse_activity);
                end
                errors = errors + 1;
            end else begin
                if (activities[found][63:32] == now) begin
                    timing_exact = timing_exact + 1;
                end else if (activities[found][23] && frame_idle && (activities[found][63:32] == now + 1)) begin
                    timing_idle = timing_idle + 1;
                end else if (activities[found][63:32] < now) begin
                    timing_late = timing_late + 1;
                    if (now - activities[found][63:32] > timing_most) begin
                        timing_most = now - activities[found][63:32];
                    end
                end else begin
                    timing_early = timing_early + 1;
                end
            end
            activity_index = activity_index + 1;
            while (activity_base < counts[3] && activity_used[activity_base]) begin
                activity_base = activity_base + 1;
            end
        end
        if (reset_n && lowpass_valid) begin
            found = -1;
            for (search = value_base; search < value_base + 24 && search < counts[3]; search = search + 1) begin
                if (found < 0 && !value_used[search] && values[search][63:56] == lowpass_plane
                        && values[search][55:48] == lowpass_position) begin
                    found = search;
                end
            end
            if (found >= 0) begin
                value_used[found] = 1'b1;
            end
            if (found < 0 || values[found][47:0] != lowpass_values) begin
                if (errors < 10) begin
                    $display("lowpass mismatch at %0d: plane %0d position %0d values %h", now, lowpass_plane,
                             lowpass_position, lowpass_values);
                end
                errors = errors + 1;
            end
            value_index = value_index + 1;
            while (value_base < counts[3] && value_used[value_base]) begin
                value_base = value_base + 1;
            end
        end
    end

    // ========================================================================
    // Run
    // ========================================================================

    integer missing;

    initial begin
        repeat (3) @(posedge clk);
        reset_n = 1'b1;
        while (frame_number < counts[5]) begin
            @(posedge clk);
        end
        missing = 0;
        for (macro = 0; macro < 8; macro = macro + 1) begin
            missing = missing + word_offsets[macro + 1] - word_next[macro];
        end
        $display("reads %0d of %0d, words %0d of %0d, activities %0d of %0d, lowpass values %0d",
                 read_index, counts[1], word_count, counts[2], activity_index, counts[3], value_index);
        $display("positions at the schedule's cycle: %0d, later: %0d (at most %0d cycles), earlier: %0d",
                 timing_exact, timing_late, timing_most, timing_early);
        $display("positions one cycle early in an idle frame, not moved by the next plane: %0d", timing_idle);
        $display("words pushed later than the schedule's ready cycle: %0d, at most %0d cycles",
                 late_count, late_most);
        $display("queue model write cycles equal to the schedule: %0d, different: %0d (later: %0d)",
                 slot_same, slot_other, slot_late);
        $display("queue model most words per macro: %0d %0d %0d %0d %0d %0d %0d %0d", queue_most[0], queue_most[1],
                 queue_most[2], queue_most[3], queue_most[4], queue_most[5], queue_most[6], queue_most[7]);
        if (errors == 0 && timing_early == 0 && timing_late == 0 && read_index == counts[1] && missing == 0
                && activity_index == counts[3] && value_index == counts[3]) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL (%0d errors, %0d words missing)", errors, missing);
        end
        $finish;
    end

endmodule
