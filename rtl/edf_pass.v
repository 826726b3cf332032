// ============================================================================
// edf_pass.v : level 2 synthesis, lowpass synthesis and fused pixels
// ============================================================================

module edf_pass (
    input  wire         clk,
    input  wire         reset_n,

    input  wire [2:0]   frame_period,
    input  wire [1:0]   frame_turn,
    input  wire [2:0]   frame_iota,
    input  wire         frame_work,
    input  wire         frame_work_next,
    input  wire [15:0]  frame_number,

    input  wire [7:0]   strip_table_valid,
    input  wire [127:0] strip_table_start_frame,
    input  wire [127:0] strip_table_rows,
    input  wire [7:0]   strip_table_rows_known,

    input  wire [63:0]  read_data_f0,
    input  wire [63:0]  read_data_f1,

    input  wire         mean_valid,
    input  wire [2:0]   mean_group,
    input  wire [191:0] mean_values,
    output wire         mean_take,

    output wire         window_read_a,
    output wire         window_read_b,
    output wire [8:0]   window_address_a,
    output wire [8:0]   window_address_b,

    output wire         pass_detail_read_a,
    output wire         pass_detail_read_b,
    output wire [8:0]   pass_detail_address_a,
    output wire [8:0]   pass_detail_address_b,

    output reg          pass_push_a,
    output reg  [8:0]   pass_push_address_a,
    output reg  [63:0]  pass_push_data_a,
    output reg          pass_push_b,
    output reg  [8:0]   pass_push_address_b,
    output reg  [63:0]  pass_push_data_b,

    output reg  [7:0]   strip_clip
);

    localparam [8:0] WINDOW_BASE = 9'd5;
    localparam [8:0] DETAIL_BASE = 9'd185;
    localparam [8:0] PIXEL_BASE  = 9'd395;

    integer i;
    integer g2;
    genvar  g;

    // ========================================================================
    // Time in the pass
    // ========================================================================

    // A pass takes 32 periods from period 16 of the 4-frame cycle: steps 0
    // to 5 of five periods and a tail (step 6) of two. The request for slot
    // t is presented in cycle t-1, so the read side works on the next cycle.
    function [2:0] step_of;
        input [4:0] relative;
        begin
            if (relative < 5'd5) begin
                step_of = 3'd0;
            end else if (relative < 5'd10) begin
                step_of = 3'd1;
            end else if (relative < 5'd15) begin
                step_of = 3'd2;
            end else if (relative < 5'd20) begin
                step_of = 3'd3;
            end else if (relative < 5'd25) begin
                step_of = 3'd4;
            end else if (relative < 5'd30) begin
                step_of = 3'd5;
            end else begin
                step_of = 3'd6;
            end
        end
    endfunction

    function [6:0] step_cycle;
        input [4:0] relative;
        input [2:0] step;
        input [4:0] cycle;
        reg   [4:0] into;
        begin
            into       = relative - {step, 2'b00} - {2'b00, step};
            step_cycle = {into[2:0], 4'b0000} + {1'b0, into[2:0], 3'b000} + {2'b00, cycle};
        end
    endfunction

    wire [4:0] cycle_now  = {frame_turn, 2'b00} + {1'b0, frame_turn, 1'b0} + {2'b00, frame_iota};
    wire [4:0] period_now = {frame_number[1:0], frame_period} + 5'd16;
    wire [2:0] step_now   = step_of(period_now);
    wire [6:0] time_now   = step_cycle(period_now, step_now, cycle_now);

    wire       period_end  = cycle_now == 5'd23;
    wire       frame_end   = period_end && (frame_period == 3'd7);
    wire [4:0] cycle_next  = period_end ? 5'd0 : cycle_now + 5'd1;
    wire [2:0] frame_next  = period_end ? frame_period + 3'd1 : frame_period;
    wire [1:0] number_next = frame_number[1:0] + {1'b0, frame_end && frame_work};
    wire       work_next   = frame_end ? frame_work_next : frame_work;
    wire [4:0] period_next = {number_next, frame_next} + 5'd16;
    wire [2:0] step_next   = step_of(period_next);
    wire [6:0] time_next   = step_cycle(period_next, step_next, cycle_next);

    wire step_begin_next = work_next && (time_next == 7'd0);
    wire pass_begin_next = step_begin_next && (step_next == 3'd0);
    wire step_begin      = frame_work && (time_now == 7'd0);
    wire pass_begin      = step_begin && (step_now == 3'd0);

    // Free-running time stamp for the order of the pushes
    reg [7:0] tick;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tick <= 8'd0;
        end else begin
            tick <= tick + 8'd1;
        end
    end

    // Ring slots count working frames from reset, as the other units do
    reg [2:0] frame_mod7;
    reg [4:0] frame_mod21;
    reg [2:0] cycle_mod5;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_mod7  <= 3'd0;
            frame_mod21 <= 5'd0;
            cycle_mod5  <= 3'd0;
        end else if (frame_end && frame_work) begin
            frame_mod7  <= (frame_mod7 == 3'd6) ? 3'd0 : frame_mod7 + 3'd1;
            frame_mod21 <= (frame_mod21 == 5'd20) ? 5'd0 : frame_mod21 + 5'd1;
            if (frame_number[1:0] == 2'd3) begin
                cycle_mod5 <= (cycle_mod5 == 3'd4) ? 3'd0 : cycle_mod5 + 3'd1;
            end
        end
    end

    // ========================================================================
    // Pass configuration
    // ========================================================================

    // The next pass is set up in period 31 of the current one, into the bank
    // that the current pass does not use. Pass j of a strip starting in
    // frame F is the one of 4-frame cycle F/4 + j + 6.
    wire plan_time = frame_work && (period_now == 5'd31) && (cycle_now == 5'd0);
    wire plan_take = frame_work && (period_now == 5'd31) && (cycle_now == 5'd1);

    wire [13:0] plan_cycle = frame_number[15:2];

    reg [7:0]  plan_active;
    reg [7:0]  plan_raw;
    reg [7:0]  plan_synth;
    reg [7:0]  plan_first;
    reg [7:0]  plan_last;
    reg [13:0] plan_pass [0:7];
    reg [13:0] plan_quarter [0:7];
    reg [7:0]  plan_known;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_plan
            wire [13:0] start_quarter = strip_table_start_frame[16*g+2 +: 14];
            wire [13:0] quarter       = strip_table_rows[16*g+2 +: 14];
            wire        known         = strip_table_rows_known[g];
            wire [13:0] pass_index    = plan_cycle - start_quarter - 14'd6;
            wire signed [13:0] j      = pass_index;
            wire signed [14:0] j_wide = {j[13], j};
            wire signed [14:0] q_wide = {1'b0, quarter};
            wire signed [15:0] passes_left = {q_wide[14], q_wide} - {j_wide[14], j_wide};

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    plan_active[g] <= 1'b0;
                    plan_raw[g]    <= 1'b0;
                    plan_synth[g]  <= 1'b0;
                    plan_first[g]  <= 1'b0;
                    plan_last[g]   <= 1'b0;
                    plan_known[g]  <= 1'b0;
                    plan_pass[g]   <= 14'd0;
                    plan_quarter[g] <= 14'd0;
                end else if (plan_time) begin
                    plan_active[g]  <= strip_table_valid[g] && (j_wide >= -15'sd2) && (!known || (passes_left >= 16'sd0));
                    plan_raw[g]     <= !known || (passes_left >= 16'sd3);
                    plan_synth[g]   <= (j_wide >= 15'sd0) && (!known || (passes_left >= 16'sd1));
                    plan_first[g]   <= j_wide == -15'sd2;
                    plan_last[g]    <= known && (passes_left == 16'sd0);
                    plan_known[g]   <= known;
                    plan_pass[g]    <= pass_index;
                    plan_quarter[g] <= quarter;
                end
            end
        end
    endgenerate

    // Roles of the (at most two) strips in a pass
    reg       role_raw;
    reg       role_synth;
    reg [2:0] role_synth_entry;
    reg       role_kept_only;
    reg [2:0] role_kept_entry;
    reg       role_synth_has_raw;

    always @(*) begin
        role_raw           = 1'b0;
        role_synth         = 1'b0;
        role_synth_entry   = 3'd0;
        role_kept_only     = 1'b0;
        role_kept_entry    = 3'd0;
        role_synth_has_raw = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (plan_active[i] && plan_raw[i]) begin
                role_raw = 1'b1;
            end
            if (plan_active[i] && plan_synth[i]) begin
                role_synth         = 1'b1;
                role_synth_entry   = i[2:0];
                role_synth_has_raw = plan_raw[i];
            end
            if (plan_active[i] && plan_last[i]) begin
                role_kept_only  = 1'b1;
                role_kept_entry = i[2:0];
            end
        end
    end

    wire [13:0] synth_j       = plan_pass[role_synth_entry];
    wire [13:0] synth_quarter = plan_quarter[role_synth_entry];
    wire        synth_known   = plan_known[role_synth_entry];
    wire        synth_j_small = synth_j < 14'd2;
    wire [13:0] synth_low     = synth_j_small ? 14'd0 : synth_j - 14'd2;
    wire [13:0] synth_high    = (synth_known && (synth_j + 14'd1 > synth_quarter - 14'd1))
                                ? synth_quarter - 14'd1 : synth_j + 14'd1;
    wire [13:0] synth_count   = synth_high - synth_low + 14'd1;

    // Row r of the column synthesis is coarse row j-2+r, replicated
    function [2:0] row_source;
        input [13:0] j;
        input [13:0] low;
        input [13:0] high;
        input [2:0]  r;
        reg   [14:0] row;
        begin
            row = {1'b0, j} + {12'd0, r} ;
            if (row < 15'd2) begin
                row_source = 3'd0;
            end else if (row - 15'd2 > {1'b0, high}) begin
                row_source = high[2:0] - low[2:0];
            end else begin
                row_source = row[2:0] - 3'd2 - low[2:0];
            end
        end
    endfunction

    // Coarse window slot of raw row G-4 is (4-frame cycles + 1) mod 5, and
    // synthesised row lo+r sits (2 + min(j, 2) - r) slots before it.
    wire [2:0] plan_raw_slot = (cycle_mod5 == 3'd4) ? 3'd0 : cycle_mod5 + 3'd1;
    wire [2:0] synth_back    = synth_j_small ? synth_j[2:0] + 3'd2 : 3'd4;

    function [2:0] slot_back;
        input [2:0] slot;
        input [2:0] back;
        reg   [3:0] sum;
        begin
            sum = {1'b0, slot} + 4'd5 - {1'b0, back};
            slot_back = (sum >= 4'd5) ? sum[2:0] - 3'd5 : sum[2:0];
        end
    endfunction

    function [4:0] add_mod21;
        input [4:0] value;
        input [4:0] add;
        reg   [5:0] sum;
        begin
            sum = {1'b0, value} + {1'b0, add};
            add_mod21 = (sum >= 6'd21) ? sum[4:0] - 5'd21 : sum[4:0];
        end
    endfunction

    function [2:0] add_mod7;
        input [2:0] value;
        input [2:0] add;
        reg   [3:0] sum;
        begin
            sum = {1'b0, value} + {1'b0, add};
            add_mod7 = (sum >= 4'd7) ? sum[2:0] - 3'd7 : sum[2:0];
        end
    endfunction

    // Banked configuration
    reg        config_raw [0:1];
    reg        config_synth [0:1];
    reg        config_paced [0:1];
    reg        config_kept_only [0:1];
    reg [2:0]  config_count [0:1];
    reg [2:0]  config_raw_slot [0:1];
    reg [11:0] config_synth_slot [0:1];
    reg [14:0] config_source [0:1];
    reg [3:0]  config_slot_valid [0:1];
    reg [11:0] config_slot_entry [0:1];
    reg        config_top [0:1];
    reg        config_slot0_last [0:1];
    reg        config_kept_pop [0:1];
    reg [11:0] config_ring7 [0:1];
    reg [19:0] config_ring21 [0:1];

    reg issue_bank;
    reg event_bank;

    wire plan_bank = !issue_bank;

    wire        plan_slot0     = role_kept_only || (role_synth && !synth_j_small) || (role_synth && (synth_j == 14'd1));
    wire [2:0]  plan_slot0_entry = role_kept_only ? role_kept_entry : role_synth_entry;
    wire        plan_top       = role_synth && (synth_j == 14'd0);
    wire [2:0]  plan_ring7     = add_mod7(frame_mod7, 3'd2);
    wire [4:0]  plan_ring21    = add_mod21(frame_mod21, 5'd16);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 2; i = i + 1) begin
                config_raw[i]        <= 1'b0;
                config_synth[i]      <= 1'b0;
                config_paced[i]      <= 1'b0;
                config_kept_only[i]  <= 1'b0;
                config_count[i]      <= 3'd0;
                config_raw_slot[i]   <= 3'd0;
                config_synth_slot[i] <= 12'd0;
                config_source[i]     <= 15'd0;
                config_slot_valid[i] <= 4'd0;
                config_slot_entry[i] <= 12'd0;
                config_top[i]        <= 1'b0;
                config_slot0_last[i] <= 1'b0;
                config_kept_pop[i]   <= 1'b0;
                config_ring7[i]      <= 12'd0;
                config_ring21[i]     <= 20'd0;
            end
        end else if (plan_take) begin
            config_raw[plan_bank]        <= role_raw;
            config_synth[plan_bank]      <= role_synth;
            config_paced[plan_bank]      <= role_synth && role_synth_has_raw;
            config_kept_only[plan_bank]  <= role_kept_only;
            config_count[plan_bank]      <= role_synth ? synth_count[2:0] : 3'd0;
            config_raw_slot[plan_bank]   <= plan_raw_slot;
            config_synth_slot[plan_bank] <= {slot_back(plan_raw_slot, synth_back - 3'd3),
                                             slot_back(plan_raw_slot, synth_back - 3'd2),
                                             slot_back(plan_raw_slot, synth_back - 3'd1),
                                             slot_back(plan_raw_slot, synth_back)};
            config_source[plan_bank]     <= {row_source(synth_j, synth_low, synth_high, 3'd4),
                                             row_source(synth_j, synth_low, synth_high, 3'd3),
                                             row_source(synth_j, synth_low, synth_high, 3'd2),
                                             row_source(synth_j, synth_low, synth_high, 3'd1),
                                             row_source(synth_j, synth_low, synth_high, 3'd0)};
            config_slot_valid[plan_bank] <= {{3{role_synth}}, plan_slot0};
            config_slot_entry[plan_bank] <= {role_synth_entry, role_synth_entry, role_synth_entry, plan_slot0_entry};
            config_top[plan_bank]        <= plan_top;
            config_slot0_last[plan_bank] <= role_kept_only && role_synth && role_synth_has_raw;
            config_kept_pop[plan_bank]   <= plan_slot0;
            config_ring7[plan_bank]      <= {add_mod7(plan_ring7, 3'd3), add_mod7(plan_ring7, 3'd2),
                                             add_mod7(plan_ring7, 3'd1), plan_ring7};
            config_ring21[plan_bank]     <= {add_mod21(plan_ring21, 5'd3), add_mod21(plan_ring21, 5'd2),
                                             add_mod21(plan_ring21, 5'd1), plan_ring21};
        end
    end

    // Clip bits per strip-table entry, cleared at the first pass of a strip
    wire       clip_set;
    wire [2:0] clip_entry;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strip_clip <= 8'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                if (plan_take && plan_active[i] && plan_first[i]) begin
                    strip_clip[i] <= 1'b0;
                end else if (clip_set && (clip_entry == i[2:0])) begin
                    strip_clip[i] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_bank <= 1'b0;
            event_bank <= 1'b0;
        end else begin
            if (pass_begin_next) begin
                issue_bank <= !issue_bank;
            end
            if (pass_begin) begin
                event_bank <= !event_bank;
            end
        end
    end

    // ========================================================================
    // Step configuration, read side
    // ========================================================================

    reg       issue_raw;
    reg [2:0] issue_step;
    reg [2:0] issue_count;
    reg [5:0] issue_raw_half;
    reg [5:0] issue_word_half;
    reg [2:0] issue_words;
    reg [4:0] issue_detail_first;
    reg [4:0] issue_detail_last;

    wire next_bank = pass_begin_next ? !issue_bank : issue_bank;

    function [5:0] word_half_of;
        input [2:0] step;
        begin
            if (step == 3'd0) begin
                word_half_of = 6'd0;
            end else if (step == 3'd6) begin
                word_half_of = 6'd33;
            end else begin
                word_half_of = {step, 2'b00} + {1'b0, step, 1'b0} - 6'd3;
            end
        end
    endfunction

    function [4:0] detail_first;
        input [2:0] step;
        begin
            case (step)
                3'd0:    detail_first = 5'd0;
                3'd1:    detail_first = 5'd2;
                3'd2:    detail_first = 5'd5;
                3'd3:    detail_first = 5'd8;
                3'd4:    detail_first = 5'd11;
                3'd5:    detail_first = 5'd15;
                default: detail_first = 5'd18;
            endcase
        end
    endfunction

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_raw          <= 1'b0;
            issue_step         <= 3'd0;
            issue_count        <= 3'd0;
            issue_raw_half     <= 6'd0;
            issue_word_half    <= 6'd0;
            issue_words        <= 3'd0;
            issue_detail_first <= 5'd0;
            issue_detail_last  <= 5'd0;
        end else if (step_begin_next) begin
            issue_raw          <= config_raw[next_bank] && (step_next != 3'd6);
            issue_step         <= step_next;
            issue_count        <= config_count[next_bank];
            issue_raw_half     <= {step_next, 2'b00} + {1'b0, step_next, 1'b0};
            issue_word_half    <= word_half_of(step_next);
            issue_words        <= ((step_next == 3'd0) || (step_next == 3'd6)) ? 3'd3 : 3'd6;
            issue_detail_first <= detail_first(step_next);
            issue_detail_last  <= (step_next == 3'd6) ? 5'd19 : detail_first(step_next + 3'd1) - 5'd1;
        end
    end

    // ========================================================================
    // Window reads
    // ========================================================================

    // Per macro: the raw group's words first (5 on F0, 4 on F1), then word
    // by word the synthesised rows. Requests go out in order at the window
    // slots 0, 2, 4, 6, 12 and 18 of each period.
    wire window_slot = work_next && ((cycle_next == 5'd0) || (cycle_next == 5'd2) || (cycle_next == 5'd4)
                                  || (cycle_next == 5'd6) || (cycle_next == 5'd12) || (cycle_next == 5'd18));

    reg  [4:0]  read_count [0:1];
    wire [2:0]  read_word_now [0:1];
    reg  [2:0]  read_word [0:1];
    reg  [1:0]  read_row [0:1];
    wire        read_issue [0:1];
    wire        read_raw [0:1];
    wire [8:0]  read_address [0:1];
    wire        read_word_done [0:1];

    wire        raw_take_next = step_begin_next && config_raw[next_bank] && (step_next != 3'd6);
    wire [2:0]  issue_raw_slot   = config_raw_slot[issue_bank];
    wire [11:0] issue_synth_slot = config_synth_slot[issue_bank];

    function [8:0] window_row;
        input [2:0] slot;
        begin
            window_row = WINDOW_BASE + {slot, 5'd0} + {4'd0, slot, 2'd0};
        end
    endfunction

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_window
            wire [4:0] count      = step_begin_next ? 5'd0 : read_count[g];
            wire [2:0] word       = step_begin_next ? 3'd0 : read_word[g];
            wire [1:0] row        = step_begin_next ? 2'd0 : read_row[g];
            wire       raw_now    = step_begin_next ? raw_take_next : issue_raw;
            wire [2:0] rows       = step_begin_next ? config_count[next_bank] : issue_count;
            wire [2:0] words      = step_begin_next ? (((step_next == 3'd0) || (step_next == 3'd6)) ? 3'd3 : 3'd6)
                                                    : issue_words;
            wire [5:0] raw_half   = step_begin_next ? {step_next, 2'b00} + {1'b0, step_next, 1'b0} : issue_raw_half;
            wire [5:0] word_half  = step_begin_next ? word_half_of(step_next) : issue_word_half;
            wire [2:0] raw_slot   = step_begin_next ? config_raw_slot[next_bank] : issue_raw_slot;
            wire [11:0] row_slots = step_begin_next ? config_synth_slot[next_bank] : issue_synth_slot;
            wire [4:0] raw_words  = raw_now ? ((g == 0) ? 5'd5 : 5'd4) : 5'd0;
            wire       synth_part = count >= raw_words;
            wire       more_rows  = {2'b00, word} < words;
            wire [2:0] row_slot   = row_slots[3*row +: 3];

            assign read_word_now[g]  = word;
            assign read_raw[g]       = !synth_part;
            assign read_issue[g]     = window_slot && (!synth_part || ((rows != 3'd0) && more_rows));
            assign read_address[g]   = !synth_part ? window_row(raw_slot) + {3'd0, raw_half} + {4'd0, count}
                                                   : window_row(row_slot) + {3'd0, word_half} + {6'd0, word};
            assign read_word_done[g] = read_issue[g] && synth_part && ({1'b0, row} == rows - 3'd1);

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    read_count[g] <= 5'd0;
                    read_word[g]  <= 3'd0;
                    read_row[g]   <= 2'd0;
                end else if (work_next && (step_begin_next || read_issue[g])) begin
                    read_count[g] <= count + {4'd0, read_issue[g]};
                    read_word[g]  <= word;
                    read_row[g]   <= row;
                    if (read_issue[g] && synth_part) begin
                        if ({1'b0, row} == rows - 3'd1) begin
                            read_row[g]  <= 2'd0;
                            read_word[g] <= word + 3'd1;
                        end else begin
                            read_row[g] <= row + 2'd1;
                        end
                    end
                end
            end
        end
    endgenerate

    assign window_read_a    = read_issue[0];
    assign window_read_b    = read_issue[1];
    assign window_address_a = read_address[0];
    assign window_address_b = read_address[1];

    // The means of the raw group are taken with its first read
    assign mean_take = read_issue[0] && read_raw[0] && (step_begin_next ? 1'b1 : (read_count[0] == 5'd0));

    reg [191:0] group_means;

    always @(posedge clk) begin
        if (mean_take) begin
            group_means <= mean_values;
        end
    end

    // Read data is in the capture flop three cycles after the request
    reg        arrive_valid [0:1][0:2];
    reg        arrive_raw [0:1][0:2];
    reg [2:0]  arrive_index [0:1][0:2];
    reg [1:0]  arrive_row [0:1][0:2];
    reg        arrive_last [0:1][0:2];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_arrive
            wire [4:0] count = step_begin_next ? 5'd0 : read_count[g];
            wire [2:0] word  = step_begin_next ? 3'd0 : read_word[g];
            wire [1:0] row   = step_begin_next ? 2'd0 : read_row[g];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    for (i = 0; i < 3; i = i + 1) begin
                        arrive_valid[g][i] <= 1'b0;
                        arrive_raw[g][i]   <= 1'b0;
                        arrive_index[g][i] <= 3'd0;
                        arrive_row[g][i]   <= 2'd0;
                        arrive_last[g][i]  <= 1'b0;
                    end
                end else begin
                    arrive_valid[g][0] <= read_issue[g];
                    arrive_raw[g][0]   <= read_raw[g];
                    arrive_index[g][0] <= read_raw[g] ? count[2:0] : word;
                    arrive_row[g][0]   <= row;
                    arrive_last[g][0]  <= read_word_done[g];
                    for (i = 1; i < 3; i = i + 1) begin
                        arrive_valid[g][i] <= arrive_valid[g][i-1];
                        arrive_raw[g][i]   <= arrive_raw[g][i-1];
                        arrive_index[g][i] <= arrive_index[g][i-1];
                        arrive_row[g][i]   <= arrive_row[g][i-1];
                        arrive_last[g][i]  <= arrive_last[g][i-1];
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Step configuration, event side
    // ========================================================================

    reg       event_raw;
    reg       event_paced;
    reg       event_synth;
    reg [2:0] event_step;
    reg [3:0] event_columns;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            event_raw       <= 1'b0;
            event_paced     <= 1'b0;
            event_synth     <= 1'b0;
            event_step      <= 3'd0;
            event_columns   <= 4'd0;
        end else if (step_begin_next) begin
            event_raw       <= config_raw[next_bank];
            event_paced     <= config_paced[next_bank];
            event_synth     <= config_synth[next_bank];
            event_step      <= step_next;
            event_columns   <= ((step_next == 3'd0) || (step_next == 3'd6)) ? 4'd4 : 4'd8;
        end
    end

    // ========================================================================
    // Word completion of the synthesised rows
    // ========================================================================

    // A word of the step is read when its last row is read (its slot), and
    // in the capture flop two cycles later.
    reg [11:0] word_read;
    reg [11:0] word_read_late [0:1];
    wire [11:0] word_read_next;

    assign word_read_next = (step_begin_next ? 12'd0 : word_read)
                          | ({11'd0, read_word_done[0]} << {read_word_now[0], 1'b0})
                          | ({11'd0, read_word_done[1]} << {read_word_now[1], 1'b1});

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_read         <= 12'd0;
            word_read_late[0] <= 12'd0;
            word_read_late[1] <= 12'd0;
        end else begin
            if (work_next) begin
                word_read <= word_read_next;
            end
            if (step_begin_next) begin
                word_read_late[0] <= 12'd0;
                word_read_late[1] <= 12'd0;
            end else if (frame_work) begin
                word_read_late[0] <= word_read;
                word_read_late[1] <= word_read_late[0];
            end
        end
    end

    // Words (a, b) of column i: (0,1) (1,2) (3,4) (4,5) (6,7) (7,8) (9,10) (10,11)
    function [1:0] column_words;
        input [11:0] flags;
        input [2:0]  column;
        reg   [3:0]  first;
        begin
            first = {1'b0, column[2:1], 1'b0} + {2'b00, column[2:1]} + {3'd0, column[0]};
            column_words = {flags[first + 4'd1], flags[first]};
        end
    endfunction

    // ========================================================================
    // Synthesis of the raw row: ready, in-place writes, column release
    // ========================================================================

    // Column i of the raw row is ready at max(22 + 2i, spacing i + 10, last
    // read of its words) (the words only when the raw strip also reads
    // synthesised rows); its words are pushed then. Column i of the strip
    // with synthesised rows is released for the column synthesis at
    // max(raw ready, last read of its words + 2), and is out 7 cycles later.
    reg [7:0] raw_ready_done;
    reg [7:0] release_done;
    reg [7:0] release_now;
    wire [7:0] raw_ready_set;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_column_event
            localparam [6:0] SPACED_STEP = 15 * g + 10;
            localparam [6:0] SPACED_FIRST = 30 * g + 10;
            localparam [6:0] SPACED_TAIL = 12 * g + 10;
            localparam [6:0] ORIGIN = 22 + 2 * g;
            localparam [3:0] COLUMN = g;

            wire [6:0] spaced    = (event_step == 3'd0) ? SPACED_FIRST : (event_step == 3'd6) ? SPACED_TAIL : SPACED_STEP;
            wire [6:0] origin    = ORIGIN;
            wire       in_step   = COLUMN < event_columns;
            wire [6:0] time_soon = time_now + 7'd1;
            wire       soon_ok   = ((event_step == 3'd6) || (time_soon >= origin)) && (time_soon >= spaced);
            wire [1:0] words_soon = column_words(word_read_next, g[2:0]);
            wire [1:0] words_late = column_words(word_read_late[1], g[2:0]);
            wire       paced_soon = !event_paced || (words_soon == 2'b11);
            wire       last_cycle = (event_step == 3'd6) ? (time_now == 7'd47) : (time_now == 7'd119);

            assign raw_ready_set[g] = frame_work && event_raw && in_step && !raw_ready_done[g]
                                      && !last_cycle && soon_ok && paced_soon;

            always @(*) begin
                release_now[g]   = frame_work && event_synth && in_step && !release_done[g]
                                   && (!event_paced || raw_ready_done[g]) && (words_late == 2'b11);
            end
        end
    endgenerate

    // The clear is not gated by frame_work, because a step that follows an
    // idle frame begins in that frame's last cycle.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            raw_ready_done <= 8'd0;
            release_done   <= 8'd0;
        end else if (step_begin_next) begin
            raw_ready_done <= 8'd0;
            release_done   <= 8'd0;
        end else if (frame_work) begin
            raw_ready_done <= raw_ready_done | raw_ready_set;
            release_done   <= release_done | release_now;
        end
    end

    // Raw words pushed with column i: rw with last column i
    // (0: 0; 1: 1, 2; 2: 3; 3: 4, 5; 4: 6; 5: 7, 8; 6: 9; 7: 10, 11)
    reg [11:0] inplace_words;

    always @(*) begin
        inplace_words = 12'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (raw_ready_set[i] && (i % 2 == 0)) begin
                inplace_words[3*(i/2)] = 1'b1;
            end
            if (raw_ready_set[i] && (i % 2 == 1)) begin
                inplace_words[3*(i/2)+1] = 1'b1;
                inplace_words[3*(i/2)+2] = 1'b1;
            end
        end
    end

    // ========================================================================
    // Raw group and its positions
    // ========================================================================

    // Words of the raw group arrive in pairs at cycles 2, 4, 6 and 8 and the
    // last at 14; position k is complete with word 2k+2.
    reg [575:0] raw_group;
    reg [3:0]   position_count;

    wire raw_arrive_a = arrive_valid[0][2] && arrive_raw[0][2];
    wire raw_arrive_b = arrive_valid[1][2] && arrive_raw[1][2];

    // The group as it is after this cycle's words, so that a position can
    // enter the synthesis window in the cycle its last word arrives
    reg [575:0] raw_group_next;

    always @(*) begin
        raw_group_next = raw_group;
        for (i = 0; i < 5; i = i + 1) begin
            if (raw_arrive_a && (arrive_index[0][2] == i[2:0])) begin
                raw_group_next[128*i +: 64] = read_data_f0;
            end
            if (raw_arrive_b && (arrive_index[1][2] == i[2:0]) && (i < 4)) begin
                raw_group_next[128*i+64 +: 64] = read_data_f1;
            end
        end
    end

    always @(posedge clk) begin
        raw_group <= raw_group_next;
    end

    wire position_arrive = raw_arrive_a && (arrive_index[0][2] != 3'd0);

    wire [3:0] position_count_next = (raw_arrive_a && (arrive_index[0][2] == 3'd0)) ? 4'd0
                                   : position_arrive ? {1'b0, arrive_index[0][2]} : position_count;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            position_count <= 4'd0;
        end else begin
            position_count <= position_count_next;
        end
    end

    function [191:0] position_values;
        input [575:0] group;
        input [191:0] means;
        input [1:0]   position;
        reg   [143:0] details;
        reg   [47:0]  lows;
        integer       t;
        begin
            details = group[144*position +: 144];
            lows    = means[48*position +: 48];
            for (t = 0; t < 4; t = t + 1) begin
                position_values[48*t +: 48] = {details[36*t +: 36], lows[12*t +: 12]};
            end
        end
    endfunction

    // ========================================================================
    // Raw row synthesis
    // ========================================================================

    // The window holds positions p-2 .. p+2 of pair p (fine columns 2p and
    // 2p+1), replicated at both ends. Each new position runs one pair of
    // eight syntheses: trees 0 to 3, each low (LL, LH) then high (HL, HH).
    // Step 0 first fills the window with position 0, and step 5 adds two
    // replicated positions for the tail's pairs 22 and 23.
    reg [959:0] row_window;
    reg [2:0]   row_step;
    reg [2:0]   row_taken;
    reg [1:0]   row_extra;
    reg         row_busy;
    reg [2:0]   row_phase;
    reg [4:0]   row_pair;

    wire         raw_group_start  = raw_arrive_a && (arrive_index[0][2] == 3'd0);
    wire [191:0] row_new_position = position_values(raw_group_next, group_means, row_taken[1:0]);
    wire         row_new_ready    = (row_taken < 3'd4) && ({1'b0, row_taken} < position_count_next) && !raw_group_start;
    wire         row_extra_ready  = (row_taken == 3'd4) && (row_step == 3'd5) && (row_extra != 2'd2);
    wire         row_shift        = !row_busy && (row_new_ready || row_extra_ready);
    wire         row_fill         = row_new_ready && (row_step == 3'd0) && (row_taken == 3'd0);
    wire         row_pair_runs    = row_shift && !(row_new_ready && (row_step == 3'd0) && (row_taken < 3'd2));
    wire [4:0]   row_pair_new     = row_new_ready
                                    ? ({row_step[2:0], 2'b00} + {3'd0, row_taken[1:0]} - 5'd2)
                                    : (5'd22 + {3'd0, row_extra});

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            row_step  <= 3'd0;
            row_taken <= 3'd4;
            row_extra <= 2'd2;
            row_busy  <= 1'b0;
            row_phase <= 3'd0;
            row_pair  <= 5'd0;
        end else begin
            if (raw_group_start) begin
                row_step  <= event_step;
                row_taken <= 3'd0;
                row_extra <= 2'd0;
            end else if (row_shift) begin
                if (row_new_ready) begin
                    row_taken <= row_taken + 3'd1;
                end else begin
                    row_extra <= row_extra + 2'd1;
                end
            end
            if (row_pair_runs) begin
                row_busy  <= 1'b1;
                row_phase <= 3'd0;
                row_pair  <= row_pair_new;
            end else if (row_busy) begin
                row_phase <= row_phase + 3'd1;
                if (row_phase == 3'd7) begin
                    row_busy <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (row_shift && row_fill) begin
            row_window <= {5{row_new_position}};
        end else if (row_shift) begin
            row_window <= {(row_new_ready ? row_new_position : row_window[959:768]), row_window[959:192]};
        end
    end

    // Synthesis inputs: tree row_phase[2:1], low band then high band
    wire [1:0]  row_tree = row_phase[2:1];
    wire        row_band = row_phase[0];
    reg  [59:0] row_low_window;
    reg  [59:0] row_high_window;
    integer     phase;

    always @(*) begin
        row_low_window  = 60'd0;
        row_high_window = 60'd0;
        for (i = 0; i < 5; i = i + 1) begin
            for (phase = 0; phase < 8; phase = phase + 1) begin
                if (row_phase == phase[2:0]) begin
                    row_low_window[12*i +: 12]  = row_window[192*i+24*phase +: 12];
                    row_high_window[12*i +: 12] = row_window[192*i+24*phase+12 +: 12];
                end
            end
        end
    end

    wire [11:0] row_even;
    wire [11:0] row_odd;

    edf_qshift_synthesis u_row_synthesis (
        .clk         (clk),
        .tree        (row_tree[0]),
        .low_window  (row_low_window),
        .high_window (row_high_window),
        .even        (row_even),
        .odd         (row_odd)
    );

    // Output tag (valid, pair, tree, band), six cycles after the inputs
    reg [8:0] row_tag [0:5];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 6; i = i + 1) begin
                row_tag[i] <= 9'd0;
            end
        end else begin
            row_tag[0] <= {row_busy, row_pair, row_tree, row_band};
            for (i = 1; i < 6; i = i + 1) begin
                row_tag[i] <= row_tag[i-1];
            end
        end
    end

    // Synthesised raw columns: the step's columns in entries 0 to 7, the
    // tail's columns 44 to 47 in entries 8 to 11. A pair starts at an even
    // entry, so even entries take the even output and odd ones the odd.
    reg  [95:0] raw_column [0:11];
    reg  [11:0] raw_column_done;
    wire        row_out_valid = row_tag[5][8];
    wire [4:0]  row_out_pair  = row_tag[5][7:3];
    wire [1:0]  row_out_tree  = row_tag[5][2:1];
    wire        row_out_band  = row_tag[5][0];
    wire [5:0]  row_out_first = {row_out_pair, 1'b0};
    wire [5:0]  row_step_base = (row_step == 3'd0) ? 6'd0 : {row_step, 3'b000} - 6'd4;
    wire [5:0]  row_out_index = (row_out_pair >= 5'd22) ? row_out_first - 6'd36 : row_out_first - row_step_base;
    wire [3:0]  row_out_entry = row_out_index[3:0];
    wire [3:0]  row_out_after = row_out_entry + 4'd1;
    wire [2:0]  row_out_field = {row_out_tree, row_out_band};
    integer     raw_entry;
    integer     field;

    always @(posedge clk) begin
        for (raw_entry = 0; raw_entry < 12; raw_entry = raw_entry + 1) begin
            for (field = 0; field < 8; field = field + 1) begin
                if ((raw_entry % 2 == 0) && row_out_valid && (row_out_field == field[2:0]) && (row_out_entry == raw_entry[3:0])) begin
                    raw_column[raw_entry][12*field +: 12] <= row_even;
                end
                if ((raw_entry % 2 == 1) && row_out_valid && (row_out_field == field[2:0]) && (row_out_after == raw_entry[3:0])) begin
                    raw_column[raw_entry][12*field +: 12] <= row_odd;
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            raw_column_done <= 12'd0;
        end else if (raw_group_start) begin
            raw_column_done <= (event_step == 3'd5) ? 12'd0 : {raw_column_done[11:8], 8'd0};
        end else if (row_out_valid && (row_out_tree == 2'd3) && row_out_band) begin
            raw_column_done[row_out_entry]      <= 1'b1;
            raw_column_done[row_out_entry+4'd1] <= 1'b1;
        end
    end

    // Word rw of the step is bits 64 rw of the step's columns
    wire [767:0] raw_step_vector = (event_step == 3'd6)
        ? {384'd0, raw_column[11], raw_column[10], raw_column[9], raw_column[8]}
        : {raw_column[7], raw_column[6], raw_column[5], raw_column[4],
           raw_column[3], raw_column[2], raw_column[1], raw_column[0]};
    wire [8:0] raw_word_base = window_row(config_raw_slot[event_bank]) + {3'd0, word_half_of(event_step)};

    // ========================================================================
    // Synthesised rows: word staging
    // ========================================================================

    // Word rw of synthesised row r stays in entry rw mod 6 until both
    // columns that use it have gone to the column synthesis. Even entries
    // come from F0 and odd ones from F1.
    reg [63:0] stage_word [0:3][0:5];
    reg [11:0] stage_arrived;
    integer    r;
    integer    e;

    function [2:0] mod6;
        input [3:0] value;
        begin
            mod6 = (value >= 4'd6) ? value[2:0] - 3'd6 : value[2:0];
        end
    endfunction

    wire       synth_arrive_a = arrive_valid[0][2] && !arrive_raw[0][2];
    wire       synth_arrive_b = arrive_valid[1][2] && !arrive_raw[1][2];
    wire [3:0] synth_word_a   = {arrive_index[0][2], 1'b0};
    wire [3:0] synth_word_b   = {arrive_index[1][2], 1'b1};
    wire [2:0] synth_entry_a  = mod6(synth_word_a);
    wire [2:0] synth_entry_b  = mod6(synth_word_b);

    reg [63:0] stage_next [0:3][0:5];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 6; e = e + 1) begin
                stage_next[r][e] = stage_word[r][e];
                if ((e % 2 == 0) && synth_arrive_a && (arrive_row[0][2] == r[1:0]) && (synth_entry_a == e[2:0])) begin
                    stage_next[r][e] = read_data_f0;
                end
                if ((e % 2 == 1) && synth_arrive_b && (arrive_row[1][2] == r[1:0]) && (synth_entry_b == e[2:0])) begin
                    stage_next[r][e] = read_data_f1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 6; e = e + 1) begin
                stage_word[r][e] <= stage_next[r][e];
            end
        end
    end

    wire [11:0] stage_arrived_next = (step_begin ? 12'd0 : stage_arrived)
        | ({11'd0, synth_arrive_a && arrive_last[0][2]} << synth_word_a)
        | ({11'd0, synth_arrive_b && arrive_last[1][2]} << synth_word_b);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_arrived <= 12'd0;
        end else if (frame_work) begin
            stage_arrived <= stage_arrived_next;
        end
    end

    // ========================================================================
    // Column synthesis
    // ========================================================================

    // Columns go in order as soon as their rows are there: both words of
    // every synthesised row and, for the strip that also has the raw row,
    // the raw column. One synthesis per tree, so a column a cycle; rows 2j
    // and 2j+1 of all trees are out six cycles later.
    reg [3:0] column_next;

    wire [3:0] column_raw_entry = (event_step == 3'd6) ? column_next + 4'd8 : column_next;
    wire [1:0] column_have      = column_words(stage_arrived_next, column_next[2:0]);
    wire       column_raw       = !event_paced || raw_column_done[column_raw_entry];
    wire       column_start     = frame_work && event_synth && (column_next < event_columns)
                                  && (column_have == 2'b11) && column_raw && !step_begin;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            column_next <= 4'd0;
        end else if (step_begin) begin
            column_next <= 4'd0;
        end else if (column_start) begin
            column_next <= column_next + 4'd1;
        end
    end

    // Column k of the step from synthesised row r: 96 bits from word a_k
    reg [95:0] synth_column [0:3];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            case (column_next[1:0])
                2'd0:    synth_column[r] = {stage_next[r][1][31:0], stage_next[r][0]};
                2'd1:    synth_column[r] = {stage_next[r][2], stage_next[r][1][63:32]};
                2'd2:    synth_column[r] = {stage_next[r][4][31:0], stage_next[r][3]};
                default: synth_column[r] = {stage_next[r][5], stage_next[r][4][63:32]};
            endcase
        end
    end

    wire [95:0] raw_use_column = raw_column[column_raw_entry];
    wire [14:0] source_now     = config_source[event_bank];

    reg [95:0] column_row [0:4];

    always @(*) begin
        for (r = 0; r < 5; r = r + 1) begin
            if ((r == 4) && event_paced) begin
                column_row[r] = raw_use_column;
            end else begin
                column_row[r] = synth_column[source_now[3*r +: 2]];
            end
        end
    end

    wire [11:0] column_even [0:3];
    wire [11:0] column_odd [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_column_synthesis
            reg [59:0] low_window;
            reg [59:0] high_window;

            always @(*) begin
                for (i = 0; i < 5; i = i + 1) begin
                    low_window[12*i +: 12]  = column_row[i][24*g +: 12];
                    high_window[12*i +: 12] = column_row[i][24*g+12 +: 12];
                end
            end

            edf_qshift_synthesis u_column_synthesis (
                .clk         (clk),
                .tree        (g >= 2),
                .low_window  (low_window),
                .high_window (high_window),
                .even        (column_even[g]),
                .odd         (column_odd[g])
            );
        end
    endgenerate

    reg [7:0] column_tag [0:5];

    wire [5:0] step_first_column = (event_step == 3'd0) ? 6'd0 : (event_step == 3'd6) ? 6'd44
                                   : {event_step, 3'b000} - 6'd4;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 6; i = i + 1) begin
                column_tag[i] <= 8'd0;
            end
        end else begin
            column_tag[0] <= {column_start, event_bank, step_first_column + {2'd0, column_next}};
            for (i = 1; i < 6; i = i + 1) begin
                column_tag[i] <= column_tag[i-1];
            end
        end
    end

    wire        column_out        = column_tag[5][7];
    wire        column_out_bank   = column_tag[5][6];
    wire [5:0]  column_out_number = column_tag[5][5:0];
    wire [47:0] column_out_even   = {column_even[3], column_even[2], column_even[1], column_even[0]};
    wire [47:0] column_out_odd    = {column_odd[3], column_odd[2], column_odd[1], column_odd[0]};

    // ========================================================================
    // Model ready times of the lowpass of pixel words
    // ========================================================================

    // Word w is ready with column min(3w+3, 47): seven cycles after that
    // column's release, or seven cycles into its step for the strip that
    // only has its kept row. Counts are kept per row slot, modulo 32.
    function trigger_column;
        input [5:0] column;
        begin
            trigger_column = (column == 6'd47) || ((column != 6'd0) && (column % 6'd3 == 6'd0));
        end
    endfunction

    reg level_release_trigger;

    always @(*) begin
        level_release_trigger = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (release_now[i] && trigger_column(step_first_column + i[5:0])) begin
                level_release_trigger = 1'b1;
            end
        end
    end

    function [1:0] words_in_step;
        input [2:0] step;
        begin
            case (step)
                3'd0:    words_in_step = 2'd1;
                3'd1:    words_in_step = 2'd2;
                3'd4:    words_in_step = 2'd2;
                3'd6:    words_in_step = 2'd2;
                default: words_in_step = 2'd3;
            endcase
        end
    endfunction

    reg [1:0] level_new [0:6];
    reg [2:0] level_kept [0:6];
    reg [4:0] level_count [0:3];

    wire step_bank = (step_now == 3'd0) ? !event_bank : event_bank;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 7; i = i + 1) begin
                level_new[i]  <= 2'd0;
                level_kept[i] <= 3'd0;
            end
            for (i = 0; i < 4; i = i + 1) begin
                level_count[i] <= 5'd0;
            end
        end else begin
            level_new[0]  <= {level_release_trigger, event_bank};
            level_kept[0] <= {step_begin && config_kept_only[step_bank], words_in_step(step_now)};
            for (i = 1; i < 7; i = i + 1) begin
                level_new[i]  <= level_new[i-1];
                level_kept[i] <= level_kept[i-1];
            end
            for (i = 0; i < 4; i = i + 1) begin
                if ((i == 0) && level_kept[5][2]) begin
                    level_count[i] <= level_count[i] + {3'd0, level_kept[5][1:0]};
                end else if (level_new[5][1] && config_slot_valid[level_new[5][0]][i]
                             && !((i == 0) && config_kept_only[level_new[5][0]])) begin
                    level_count[i] <= level_count[i] + 5'd1;
                end
            end
        end
    end

    // ========================================================================
    // Kept row and new-row window
    // ========================================================================

    // Both hold columns in the order c0, c0, c1, ..., c47, c47, so that word
    // w reads entries 0 to 4 (columns 3w-1 .. 3w+3, mirrored at the ends).
    // The kept row takes row 2j+1 of every new column for the next pass.
    localparam KEPT_DEPTH  = 62;
    localparam FRESH_DEPTH = 16;

    reg [47:0] kept [0:KEPT_DEPTH-1];
    reg [5:0]  kept_count;
    reg [96:0] fresh [0:FRESH_DEPTH-1];
    reg [3:0]  fresh_count;
    wire       kept_pop;
    wire       fresh_pop;

    wire       column_twice = (column_out_number == 6'd0) || (column_out_number == 6'd47);
    wire [5:0] kept_base    = kept_count - {5'd0, kept_pop};
    wire [3:0] fresh_base   = fresh_count - {3'd0, fresh_pop};

    always @(posedge clk) begin
        for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
            if (column_out && ((kept_base == i[5:0]) || (column_twice && (kept_base + 6'd1 == i[5:0])))) begin
                kept[i] <= column_out_odd;
            end else if (kept_pop && (i < KEPT_DEPTH - 1)) begin
                kept[i] <= kept[(i < KEPT_DEPTH - 1) ? i + 1 : i];
            end
        end
        for (i = 0; i < FRESH_DEPTH; i = i + 1) begin
            if (column_out && ((fresh_base == i[3:0]) || (column_twice && (fresh_base + 4'd1 == i[3:0])))) begin
                fresh[i] <= {column_out_bank, column_out_odd, column_out_even};
            end else if (fresh_pop && (i < FRESH_DEPTH - 1)) begin
                fresh[i] <= fresh[(i < FRESH_DEPTH - 1) ? i + 1 : i];
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_count  <= 6'd0;
            fresh_count <= 4'd0;
        end else begin
            kept_count  <= kept_base + (column_out ? (column_twice ? 6'd2 : 6'd1) : 6'd0);
            fresh_count <= fresh_base + (column_out ? (column_twice ? 4'd2 : 4'd1) : 4'd0);
        end
    end

    // ========================================================================
    // Lowpass of pixel words
    // ========================================================================

    // A word is computed as soon as its five columns are in the windows and
    // each of its rows has room, all rows in one cycle; then the windows
    // drop three columns (five after word 15), one per cycle. The strip
    // with only its kept row runs slot 0 on its own and may go in the same
    // cycle as the strip with new rows, which then owns slots 1 to 3.
    reg [3:0] fresh_word;
    reg [3:0] kept_word;
    reg [2:0] fresh_drop;
    reg [2:0] kept_drop;
    reg       kept_bank;
    reg [4:0] kept_word_left;
    wire [3:0] low_room;

    wire fresh_bank      = (fresh_count != 4'd0) ? fresh[0][96] : event_bank;
    wire fresh_kept_pop  = config_kept_pop[fresh_bank] && !config_kept_only[fresh_bank];
    wire [3:0] fresh_slots = config_slot_valid[fresh_bank] & {3'b111, !config_kept_only[fresh_bank]};

    wire fresh_go = (fresh_count >= 4'd5) && (fresh_drop == 3'd0)
                    && (!fresh_kept_pop || ((kept_count >= 6'd5) && (kept_drop == 3'd0)))
                    && ((low_room & fresh_slots) == fresh_slots);
    wire kept_go  = (kept_word_left != 5'd0) && (kept_count >= 6'd5) && (kept_drop == 3'd0)
                    && !fresh_kept_pop && low_room[0];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_word_left <= 5'd0;
            kept_bank      <= 1'b0;
        end else if (pass_begin && config_kept_only[!event_bank]) begin
            kept_word_left <= 5'd16;
            kept_bank      <= !event_bank;
        end else if (kept_go) begin
            kept_word_left <= kept_word_left - 5'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fresh_word <= 4'd0;
            kept_word  <= 4'd0;
            fresh_drop <= 3'd0;
            kept_drop  <= 3'd0;
        end else begin
            if (fresh_go) begin
                fresh_drop <= (fresh_word == 4'd15) ? 3'd5 : 3'd3;
                fresh_word <= fresh_word + 4'd1;
            end else if (fresh_drop != 3'd0) begin
                fresh_drop <= fresh_drop - 3'd1;
            end
            if ((fresh_go && fresh_kept_pop) || kept_go) begin
                kept_drop <= (kept_word == 4'd15) ? 3'd5 : 3'd3;
                kept_word <= kept_word + 4'd1;
            end else if (kept_drop != 3'd0) begin
                kept_drop <= kept_drop - 3'd1;
            end
        end
    end

    assign fresh_pop = fresh_drop != 3'd0;
    assign kept_pop  = kept_drop != 3'd0;

    wire [239:0] window_kept;
    wire [239:0] window_even;
    wire [239:0] window_odd;

    generate
        for (g = 0; g < 5; g = g + 1) begin : g_window_columns
            assign window_kept[48*g +: 48] = kept[g];
            assign window_even[48*g +: 48] = fresh[g][47:0];
            assign window_odd[48*g +: 48]  = fresh[g][95:48];
        end
    endgenerate

    // One datapath per row slot; values are out two cycles after the go
    wire [71:0] low_value [0:3];
    reg  [3:0]  low_write [0:1];
    reg  [3:0]  low_write_word [0:1][0:3];
    reg         low_write_bank [0:1][0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lowpass
            edf_pass_lowpass u_lowpass (
                .clk          (clk),
                .row_type     (g[1:0]),
                .row_top      ((g == 1) && config_top[fresh_bank]),
                .row_bottom   ((g == 0) && kept_go),
                .kept_columns (window_kept),
                .even_columns (window_even),
                .odd_columns  (window_odd),
                .lowpass      (low_value[g])
            );

            wire go   = (g == 0) ? (kept_go || (fresh_go && fresh_slots[0])) : (fresh_go && fresh_slots[g]);
            wire kept_only = (g == 0) && kept_go;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    low_write[0][g]         <= 1'b0;
                    low_write[1][g]         <= 1'b0;
                    low_write_word[0][g]    <= 4'd0;
                    low_write_word[1][g]    <= 4'd0;
                    low_write_bank[0][g]    <= 1'b0;
                    low_write_bank[1][g]    <= 1'b0;
                end else begin
                    low_write[0][g]      <= go;
                    low_write_word[0][g] <= kept_only ? kept_word : fresh_word;
                    low_write_bank[0][g] <= kept_only ? kept_bank : fresh_bank;
                    low_write[1][g]      <= low_write[0][g];
                    low_write_word[1][g] <= low_write_word[0][g];
                    low_write_bank[1][g] <= low_write_bank[0][g];
                end
            end
        end
    endgenerate

    // Per slot up to three words with word number (and pass parity) and
    // bank, taken in any order. The parity flips when the word number
    // falls back to 0. A go needs at most two words held or in flight, so
    // a write always finds one of the three entries free.
    reg [71:0] low_store [0:3][0:2];
    reg [4:0]  low_store_word [0:3][0:2];
    reg        low_store_bank [0:3][0:2];
    reg [2:0]  low_store_valid [0:3];
    reg [2:0]  low_take [0:3];
    reg        low_parity [0:3];
    reg [3:0]  low_last_word [0:3];
    wire [4:0] low_new_word [0:3];
    wire       low_write_taken [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_low_store
            wire       write = low_write[1][g] && !low_write_taken[g];
            reg  [1:0] free;
            reg  [2:0] held;
            wire       parity = low_parity[g] ^ (low_write_word[1][g] < low_last_word[g]);

            assign low_new_word[g] = {parity, low_write_word[1][g]};

            always @(*) begin
                free = 2'd0;
                held = {2'd0, low_write[0][g]} + {2'd0, low_write[1][g]};
                for (e = 2; e >= 0; e = e - 1) begin
                    if (!low_store_valid[g][e]) begin
                        free = e[1:0];
                    end
                    held = held + {2'd0, low_store_valid[g][e]};
                end
            end

            assign low_room[g] = held <= 3'd2;

            always @(posedge clk) begin
                if (write) begin
                    low_store[g][free]      <= low_value[g];
                    low_store_word[g][free] <= low_new_word[g];
                    low_store_bank[g][free] <= low_write_bank[1][g];
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    low_store_valid[g] <= 3'd0;
                    low_parity[g]      <= 1'b0;
                    low_last_word[g]   <= 4'd0;
                end else begin
                    for (e = 0; e < 3; e = e + 1) begin
                        if (write && (free == e[1:0])) begin
                            low_store_valid[g][e] <= 1'b1;
                        end else if (low_take[g][e]) begin
                            low_store_valid[g][e] <= 1'b0;
                        end
                    end
                    if (low_write[1][g]) begin
                        low_parity[g]    <= parity;
                        low_last_word[g] <= low_write_word[1][g];
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (!write || (low_store_valid[g] != 3'b111));
                end
            end
        end
    endgenerate
    // ========================================================================
    // Detail reads
    // ========================================================================

    // Per macro, rows in slot order (slot 0 last when the strip with only
    // its kept row shares the pass with a strip that has its raw row), each
    // row's words of the step, at the pass detail slots (F0: 3 and 16, F1: 3
    // and 10). A tag of word number and pass parity marks each stored word.
    reg  [1:0] detail_order [0:1];
    reg  [4:0] detail_word [0:1];
    reg        detail_done [0:1];
    reg  [3:0] detail_parity [0:1];
    wire       detail_issue [0:1];
    wire [8:0] detail_address [0:1];
    wire [1:0] detail_slot [0:1];
    wire [4:0] detail_number [0:1];

    wire [3:0]  issue_slot_valid = config_slot_valid[issue_bank];
    wire        issue_slot0_last = config_slot0_last[issue_bank];
    wire [19:0] issue_ring21     = config_ring21[issue_bank];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_detail
            wire       slot_time  = work_next && ((cycle_next == 5'd3) || ((g == 0) ? (cycle_next == 5'd16)
                                                                                   : (cycle_next == 5'd10)));
            wire [4:0] first_word = issue_detail_first + {4'd0, issue_detail_first[0] ^ g[0]};
            wire [1:0] slot       = issue_slot0_last ? detail_order[g] + 2'd1 : detail_order[g];
            wire [4:0] word_now   = (detail_word[g] == 5'd0) ? first_word : detail_word[g];
            wire       in_range   = word_now <= issue_detail_last;
            wire       live       = !detail_done[g] && !step_begin_next;
            wire       skip       = live && (!issue_slot_valid[slot] || !in_range);
            wire [4:0] ring       = issue_ring21[5*slot +: 5];

            assign detail_slot[g]    = slot;
            assign detail_number[g]  = word_now;
            assign detail_issue[g]   = slot_time && live && issue_slot_valid[slot] && in_range;
            assign detail_address[g] = DETAIL_BASE + {1'b0, ring, 3'b000} + {3'd0, ring, 1'b0} + {5'd0, word_now[4:1]};

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    detail_order[g] <= 2'd0;
                    detail_word[g]  <= 5'd0;
                    detail_done[g]  <= 1'b1;
                end else if (work_next) begin
                    if (step_begin_next) begin
                        detail_order[g] <= 2'd0;
                        detail_word[g]  <= 5'd0;
                        detail_done[g]  <= 1'b0;
                    end else if (detail_issue[g]) begin
                        detail_word[g] <= word_now + 5'd2;
                    end else if (skip) begin
                        detail_word[g] <= 5'd0;
                        if (detail_order[g] == 2'd3) begin
                            detail_done[g] <= 1'b1;
                        end else begin
                            detail_order[g] <= detail_order[g] + 2'd1;
                        end
                    end
                end
            end
        end
    endgenerate

    assign pass_detail_read_a    = detail_issue[0];
    assign pass_detail_read_b    = detail_issue[1];
    assign pass_detail_address_a = detail_address[0];
    assign pass_detail_address_b = detail_address[1];

    // The pass parity of a row flips with its first word on each macro
    wire [3:0] parity_flip [0:1];
    wire [3:0] parity_new [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_parity
            assign parity_flip[g] = {4{detail_issue[g] && (detail_number[g][4:1] == 4'd0)}} & (4'd1 << detail_slot[g]);
            assign parity_new[g]  = detail_parity[g] ^ parity_flip[g];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    detail_parity[g] <= 4'b1111;
                end else begin
                    detail_parity[g] <= parity_new[g];
                end
            end
        end
    endgenerate

    // Detail words arrive three cycles after the request; each row keeps
    // eight, because the reads of a step run up to six words ahead of the
    // row's oldest waiting pixel word.
    reg [63:0] detail_store [0:3][0:7];
    reg [5:0]  detail_tag [0:3][0:7];
    reg        arrive_detail [0:1][0:2];
    reg [1:0]  arrive_detail_slot [0:1][0:2];
    reg [5:0]  arrive_detail_tag [0:1][0:2];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_detail_arrive
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    for (i = 0; i < 3; i = i + 1) begin
                        arrive_detail[g][i]      <= 1'b0;
                        arrive_detail_slot[g][i] <= 2'd0;
                        arrive_detail_tag[g][i]  <= 6'd0;
                    end
                end else begin
                    arrive_detail[g][0]      <= detail_issue[g];
                    arrive_detail_slot[g][0] <= detail_slot[g];
                    arrive_detail_tag[g][0]  <= {parity_new[g][detail_slot[g]], detail_number[g]};
                    for (i = 1; i < 3; i = i + 1) begin
                        arrive_detail[g][i]      <= arrive_detail[g][i-1];
                        arrive_detail_slot[g][i] <= arrive_detail_slot[g][i-1];
                        arrive_detail_tag[g][i]  <= arrive_detail_tag[g][i-1];
                    end
                end
            end
        end
    endgenerate

    // F0 reads the even words and F1 the odd ones, so entry e of a row
    // only takes words from macro e mod 2.
    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 8; e = e + 1) begin
                if (arrive_detail[e%2][2] && (arrive_detail_slot[e%2][2] == r[1:0])
                    && (arrive_detail_tag[e%2][2][2:0] == e[2:0])) begin
                    detail_store[r][e] <= (e % 2 == 1) ? read_data_f1 : read_data_f0;
                end
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (r = 0; r < 4; r = r + 1) begin
                for (e = 0; e < 8; e = e + 1) begin
                    detail_tag[r][e] <= 6'h3F;
                end
            end
        end else begin
            for (r = 0; r < 4; r = r + 1) begin
                for (e = 0; e < 8; e = e + 1) begin
                    if (arrive_detail[e%2][2] && (arrive_detail_slot[e%2][2] == r[1:0])
                        && (arrive_detail_tag[e%2][2][2:0] == e[2:0])) begin
                        detail_tag[r][e] <= arrive_detail_tag[e%2][2];
                    end
                end
            end
        end
    end

    // ========================================================================
    // Pixel words: ready time
    // ========================================================================

    // Word w of a row is ready when its lowpass is (model time) and the
    // detail words holding columns 6w .. 6w+5 are in the capture flop or
    // stored; it is pushed five cycles later. F0 takes the even words and
    // F1 the odd ones. Per macro, rows that get ready in one cycle go in
    // slot order.
    reg [4:0] final_word [0:3][0:1];
    reg [3:0] ready_mask [0:1];

    function [4:0] detail_low;
        input [3:0] word;
        reg   [10:0] first_bit;
        begin
            first_bit  = {7'd0, word} * 11'd78;
            detail_low = first_bit[10:6];
        end
    endfunction

    function [4:0] detail_high;
        input [3:0] word;
        reg   [10:0] last_bit;
        begin
            last_bit    = {7'd0, word} * 11'd78 + 11'd77;
            detail_high = last_bit[10:6];
        end
    endfunction

    // Tags as they are with this cycle's arrivals
    reg [5:0] tag_view [0:3][0:7];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 8; e = e + 1) begin
                tag_view[r][e] = detail_tag[r][e];
                if (arrive_detail[e%2][2] && (arrive_detail_slot[e%2][2] == r[1:0])
                    && (arrive_detail_tag[e%2][2][2:0] == e[2:0])) begin
                    tag_view[r][e] = arrive_detail_tag[e%2][2];
                end
            end
        end
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_ready
            genvar n;
            for (n = 0; n < 4; n = n + 1) begin : g_slot
                wire [4:0] word      = final_word[n][g];
                wire [4:0] level_gap = level_count[n] - word;
                wire       level_ok  = (level_gap != 5'd0) && (level_gap <= 5'd16);
                wire [4:0] low_dw    = detail_low(word[3:0]);
                wire [4:0] high_dw   = detail_high(word[3:0]);
                wire [4:0] next_dw   = low_dw + 5'd1;
                wire [4:0] last_dw   = low_dw + 5'd2;
                wire       tag0_ok   = tag_view[n][low_dw[2:0]] == {word[4], low_dw};
                wire       tag1_ok   = tag_view[n][next_dw[2:0]] == {word[4], next_dw};
                wire       tag2_ok   = (high_dw == next_dw) || (tag_view[n][last_dw[2:0]] == {word[4], last_dw});

                always @(*) begin
                    ready_mask[g][n] = level_ok && tag0_ok && tag1_ok && tag2_ok;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                final_word[i][0] <= 5'd0;
                final_word[i][1] <= 5'd1;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (ready_mask[0][i]) begin
                    final_word[i][0] <= final_word[i][0] + 5'd2;
                end
                if (ready_mask[1][i]) begin
                    final_word[i][1] <= final_word[i][1] + 5'd2;
                end
            end
        end
    end

    // Two cycles of delay, then per macro a queue in slot order
    reg [3:0]  ready_line_mask [0:1][0:1];
    reg [19:0] ready_line_word [0:1][0:1];
    reg        ready_line_last [0:1][0:1];
    reg [7:0]  ready_line_stamp [0:1][0:1];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
                for (i = 0; i < 2; i = i + 1) begin
                    ready_line_mask[g2][i] <= 4'd0;
                    ready_line_word[g2][i] <= 20'd0;
                    ready_line_last[g2][i] <= 1'b0;
                end
            end
        end else begin
            for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
                ready_line_mask[g2][0] <= ready_mask[g2];
                ready_line_word[g2][0] <= {final_word[3][g2], final_word[2][g2], final_word[1][g2], final_word[0][g2]};
                ready_line_last[g2][0] <= config_slot0_last[event_bank];
                ready_line_stamp[g2][0] <= tick + 8'd6;
                ready_line_stamp[g2][1] <= ready_line_stamp[g2][0];
                ready_line_mask[g2][1] <= ready_line_mask[g2][0];
                ready_line_word[g2][1] <= ready_line_word[g2][0];
                ready_line_last[g2][1] <= ready_line_last[g2][0];
            end
        end
    end

    localparam WAIT_DEPTH = 6;

    reg [14:0] wait_entry [0:1][0:WAIT_DEPTH-1];
    reg [2:0]  wait_count [0:1];
    reg [14:0] wait_in [0:1][0:3];
    reg [2:0] wait_in_count [0:1];
    integer   slot_index;

    always @(*) begin
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            wait_in_count[g2] = 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                wait_in[g2][i] = 15'd0;
            end
            for (i = 0; i < 4; i = i + 1) begin
                slot_index = ready_line_last[g2][1] ? ((i + 1) % 4) : i;
                if (ready_line_mask[g2][1][slot_index]) begin
                    wait_in[g2][wait_in_count[g2]] = {ready_line_stamp[g2][1], slot_index[1:0], ready_line_word[g2][1][5*slot_index +: 5]};
                    wait_in_count[g2] = wait_in_count[g2] + 3'd1;
                end
            end
        end
    end

    // The head of the queue (or the first new entry) goes on
    wire        final_valid [0:1];
    wire [14:0] final_entry [0:1];
    wire [7:0]  final_ready_stamp [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_wait
            assign final_valid[g] = (wait_count[g] != 3'd0) || (wait_in_count[g] != 3'd0);
            assign final_entry[g] = (wait_count[g] != 3'd0) ? wait_entry[g][0] : wait_in[g][0];
            assign final_ready_stamp[g] = final_entry[g][14:7];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    wait_count[g] <= 3'd0;
                end else begin
                    wait_count[g] <= wait_count[g] + wait_in_count[g] - {2'd0, final_valid[g]};
                end
            end

            always @(posedge clk) begin
                for (i = 0; i < WAIT_DEPTH; i = i + 1) begin
                    if (i + 1 < wait_count[g]) begin
                        wait_entry[g][i] <= wait_entry[g][(i + 1 < WAIT_DEPTH) ? i + 1 : i];
                    end else begin
                        for (e = 0; e < 4; e = e + 1) begin
                            if ((i[3:0] + 4'd1 == {1'b0, wait_count[g]} + e[3:0]) && (e[2:0] < wait_in_count[g])) begin
                                wait_entry[g][i] <= wait_in[g][e];
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // ========================================================================
    // Pixel words: detail fields
    // ========================================================================

    reg        extract_valid [0:1];
    reg [7:0]  extract_ready_stamp [0:1];
    reg [1:0]  extract_slot [0:1];
    reg [4:0]  extract_word [0:1];
    reg [77:0] extract_detail [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_extract
            // Word w of this macro has w[0] = g, and its fields start at
            // bit 78w of the row's stored words, which wrap every 512 bits.
            wire [1:0]   slot = final_entry[g][6:5];
            wire [4:0]   word = final_entry[g][4:0];
            wire [511:0] row  = {detail_store[slot][7], detail_store[slot][6],
                                 detail_store[slot][5], detail_store[slot][4],
                                 detail_store[slot][3], detail_store[slot][2],
                                 detail_store[slot][1], detail_store[slot][0]};
            wire [1023:0] row_twice = {row, row};
            reg  [77:0]  fields;

            always @(*) begin
                case (word[3:1])
                    3'd0:    fields = row_twice[(78 * (0 + g)) % 512 +: 78];
                    3'd1:    fields = row_twice[(78 * (2 + g)) % 512 +: 78];
                    3'd2:    fields = row_twice[(78 * (4 + g)) % 512 +: 78];
                    3'd3:    fields = row_twice[(78 * (6 + g)) % 512 +: 78];
                    3'd4:    fields = row_twice[(78 * (8 + g)) % 512 +: 78];
                    3'd5:    fields = row_twice[(78 * (10 + g)) % 512 +: 78];
                    3'd6:    fields = row_twice[(78 * (12 + g)) % 512 +: 78];
                    default: fields = row_twice[(78 * (14 + g)) % 512 +: 78];
                endcase
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    extract_valid[g] <= 1'b0;
                end else begin
                    extract_valid[g] <= final_valid[g];
                end
            end

            always @(posedge clk) begin
                extract_slot[g]   <= slot;
                extract_ready_stamp[g] <= final_ready_stamp[g];
                extract_word[g]   <= word;
                extract_detail[g] <= fields;
            end
        end
    endgenerate

    // ========================================================================
    // Pixel words: lowpass, add, clip and pack
    // ========================================================================

    // The lowpass comes from the slot's store or, in the cycle it is
    // written, straight from the datapath.
    reg [71:0] take_value [0:1];
    reg        take_bank [0:1];
    reg        take_found [0:1];
    reg        take_direct [0:1];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            low_take[r] = 3'd0;
        end
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            take_value[g2]  = low_value[extract_slot[g2]];
            take_bank[g2]   = low_write_bank[1][extract_slot[g2]];
            take_found[g2]  = 1'b0;
            take_direct[g2] = 1'b0;
            if (low_write[1][extract_slot[g2]] && (low_new_word[extract_slot[g2]] == extract_word[g2])) begin
                take_found[g2]  = 1'b1;
                take_direct[g2] = 1'b1;
            end
            for (e = 0; e < 3; e = e + 1) begin
                if (low_store_valid[extract_slot[g2]][e] && (low_store_word[extract_slot[g2]][e] == extract_word[g2])) begin
                    take_value[g2] = low_store[extract_slot[g2]][e];
                    take_bank[g2]  = low_store_bank[extract_slot[g2]][e];
                    take_found[g2] = 1'b1;
                    if (extract_valid[g2]) begin
                        low_take[extract_slot[g2]][e] = 1'b1;
                    end
                end
            end
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_taken
            assign low_write_taken[g] = (extract_valid[0] && take_direct[0] && (extract_slot[0] == g))
                                        || (extract_valid[1] && take_direct[1] && (extract_slot[1] == g));
        end
    endgenerate

    reg        pixel_valid [0:1];
    reg [7:0]  pixel_ready_stamp [0:1];
    reg [8:0]  pixel_address [0:1];
    reg [63:0] pixel_data [0:1];
    reg        pixel_clipped [0:1];
    reg [2:0]  pixel_entry [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_pixel
            reg  [59:0] pixels_packed;
            reg  [5:0]  clipped;
            wire [11:0] ring7 = config_ring7[take_bank[g]];
            wire [2:0]  row7  = ring7[3*extract_slot[g] +: 3];

            always @(*) begin
                for (i = 0; i < 6; i = i + 1) begin : pixel
                    reg signed [13:0] sum;
                    sum = {{2{take_value[g][12*i+11]}}, take_value[g][12*i +: 12]}
                        + {extract_detail[g][13*i+12], extract_detail[g][13*i +: 13]};
                    if (sum < 14'sd0) begin
                        pixels_packed[10*i +: 10] = 10'd0;
                        clipped[i]                = 1'b1;
                    end else if (sum > 14'sd1023) begin
                        pixels_packed[10*i +: 10] = 10'd1023;
                        clipped[i]                = 1'b1;
                    end else begin
                        pixels_packed[10*i +: 10] = sum[9:0];
                        clipped[i]                = 1'b0;
                    end
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    pixel_valid[g] <= 1'b0;
                end else begin
                    pixel_valid[g] <= extract_valid[g];
                end
            end

            always @(posedge clk) begin
                pixel_ready_stamp[g] <= extract_ready_stamp[g];
                pixel_address[g] <= PIXEL_BASE + {3'd0, row7, 3'b000} + {6'd0, extract_word[g][3:1]};
                pixel_data[g]    <= {4'd0, pixels_packed};
                pixel_clipped[g] <= clipped != 6'd0;
                pixel_entry[g]   <= config_slot_entry[take_bank[g]][3*extract_slot[g] +: 3];
            end
        end
    endgenerate

    assign clip_set   = (pixel_valid[0] && pixel_clipped[0]) || (pixel_valid[1] && pixel_clipped[1]);
    assign clip_entry = (pixel_valid[0] && pixel_clipped[0]) ? pixel_entry[0] : pixel_entry[1];

    // ========================================================================
    // Pushes
    // ========================================================================

    // Words leave per macro in the order of the cycle in which the schedule
    // has them ready, in-place words first on a tie: a pixel word that waits
    // behind other pixel words of its macro still goes ahead of a later
    // in-place word. Ready cycles are kept as 8-bit time stamps.
    function later;
        input [7:0] first;
        input [7:0] second;
        reg   [7:0] gap;
        begin
            gap   = first - second;
            later = !gap[7] && (gap != 8'd0);
        end
    endfunction

    localparam QUEUE_DEPTH = 4;

    reg [72:0] place_entry [0:1][0:QUEUE_DEPTH-1];
    reg [7:0]  place_ready [0:1][0:QUEUE_DEPTH-1];
    reg [2:0]  place_count [0:1];
    reg [72:0] finished_entry [0:1][0:QUEUE_DEPTH-1];
    reg [7:0]  finished_ready [0:1][0:QUEUE_DEPTH-1];
    reg [2:0]  finished_count [0:1];

    // New in-place words of a macro, their order among this cycle's words
    // and the first of them
    reg [72:0] place_word [0:1][0:5];
    reg [2:0]  place_rank [0:1][0:5];
    reg [2:0]  place_in_count [0:1];
    reg [72:0] place_first [0:1];

    always @(*) begin
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            place_in_count[g2] = 3'd0;
            place_first[g2]    = 73'd0;
            for (i = 0; i < 6; i = i + 1) begin
                place_word[g2][i]  = {raw_word_base + i[8:0], raw_step_vector[64*(2*i+g2) +: 64]};
                place_rank[g2][i]  = place_in_count[g2];
                place_in_count[g2] = place_in_count[g2] + {2'd0, inplace_words[2*i+g2]};
            end
            for (i = 5; i >= 0; i = i - 1) begin
                if (inplace_words[2*i+g2]) begin
                    place_first[g2] = place_word[g2][i];
                end
            end
        end
    end

    wire        push_valid [0:1];
    wire [72:0] push_word [0:1];
    wire        take_place [0:1];
    wire        take_pixel [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_push
            // Oldest pixel word still in the pipeline
            wire       pending_valid = extract_valid[g] || final_valid[g];
            wire [7:0] pending_ready = extract_valid[g] ? extract_ready_stamp[g] : final_ready_stamp[g];

            wire       place_head_valid = (place_count[g] != 3'd0) || (place_in_count[g] != 3'd0);
            wire [72:0] place_head      = (place_count[g] != 3'd0) ? place_entry[g][0] : place_first[g];
            wire [7:0] place_head_ready = (place_count[g] != 3'd0) ? place_ready[g][0] : tick + 8'd2;
            wire        pixel_stored     = finished_count[g] != 3'd0;
            wire        pixel_head_valid = pixel_stored || pixel_valid[g];
            wire [72:0] pixel_head       = pixel_stored ? finished_entry[g][0] : {pixel_address[g], pixel_data[g]};
            wire [7:0]  pixel_head_ready = pixel_stored ? finished_ready[g][0] : pixel_ready_stamp[g];

            assign take_place[g] = place_head_valid
                                   && (!pixel_head_valid || !later(place_head_ready, pixel_head_ready))
                                   && (!pending_valid || !later(place_head_ready, pending_ready));
            assign take_pixel[g] = !take_place[g] && pixel_head_valid;
            assign push_valid[g] = take_place[g] || take_pixel[g];
            assign push_word[g]  = take_place[g] ? place_head : pixel_head;

            // In-place queue: entries after the pop, then this cycle's words
            wire [2:0] place_kept = place_count[g] - {2'd0, take_place[g] && (place_count[g] != 3'd0)};
            wire [2:0] place_skip = {2'd0, take_place[g] && (place_count[g] == 3'd0)};
            wire       place_pop  = take_place[g] && (place_count[g] != 3'd0);

            // New word e goes to entry place_rank + place_kept - place_skip
            // (15 for the one that leaves at once). At most one word hits
            // an entry, so the words are simply ORed.
            reg [3:0]             place_slot [0:5];
            reg                   place_hit;
            reg [QUEUE_DEPTH-1:0] place_load;
            reg [72:0]            place_load_word [0:QUEUE_DEPTH-1];

            always @(*) begin
                for (e = 0; e < 6; e = e + 1) begin
                    place_slot[e] = {1'b0, place_rank[g][e]} + {1'b0, place_kept} - {1'b0, place_skip};
                end
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    place_load[i]      = 1'b0;
                    place_load_word[i] = 73'd0;
                    for (e = 0; e < 6; e = e + 1) begin
                        place_hit          = inplace_words[2*e+g] && (place_slot[e] == i[3:0]);
                        place_load[i]      = place_load[i] || place_hit;
                        place_load_word[i] = place_load_word[i] | ({73{place_hit}} & place_word[g][e]);
                    end
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    place_count[g] <= 3'd0;
                    finished_count[g] <= 3'd0;
                end else begin
                    place_count[g] <= place_kept + place_in_count[g] - place_skip;
                    finished_count[g] <= finished_count[g] + {2'd0, pixel_valid[g]} - {2'd0, take_pixel[g]};
                end
            end

            always @(posedge clk) begin
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    if (i < place_kept) begin
                        if (place_pop) begin
                            place_entry[g][i] <= place_entry[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                            place_ready[g][i] <= place_ready[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                        end
                    end else if (place_load[i]) begin
                        place_entry[g][i] <= place_load_word[i];
                        place_ready[g][i] <= tick + 8'd2;
                    end
                end
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    if (take_pixel[g] && (i + 1 < finished_count[g])) begin
                        finished_entry[g][i] <= finished_entry[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                        finished_ready[g][i] <= finished_ready[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                    end else if (pixel_valid[g] && (i == finished_count[g] - {2'd0, take_pixel[g]})) begin
                        finished_entry[g][i] <= {pixel_address[g], pixel_data[g]};
                        finished_ready[g][i] <= pixel_ready_stamp[g];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            pass_push_a         <= 1'b0;
            pass_push_address_a <= 9'd0;
            pass_push_data_a    <= 64'd0;
            pass_push_b         <= 1'b0;
            pass_push_address_b <= 9'd0;
            pass_push_data_b    <= 64'd0;
        end else begin
            pass_push_a         <= push_valid[0];
            pass_push_address_a <= push_word[0][72:64];
            pass_push_data_a    <= push_word[0][63:0];
            pass_push_b         <= push_valid[1];
            pass_push_address_b <= push_word[1][72:64];
            pass_push_data_b    <= push_word[1][63:0];
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!mean_take || (mean_valid && (mean_group == (step_begin_next ? step_next : issue_step))));
            assert ({1'b0, place_count[0]} + {1'b0, place_in_count[0]} <= QUEUE_DEPTH + 1);
            assert ({1'b0, place_count[1]} + {1'b0, place_in_count[1]} <= QUEUE_DEPTH + 1);
            assert (finished_count[0] <= QUEUE_DEPTH - 1);
            assert (finished_count[1] <= QUEUE_DEPTH - 1);
            assert ({1'b0, wait_count[0]} + {1'b0, wait_in_count[0]} <= WAIT_DEPTH + 1);
            assert ({1'b0, wait_count[1]} + {1'b0, wait_in_count[1]} <= WAIT_DEPTH + 1);
            assert (!extract_valid[0] || take_found[0]);
            assert (!extract_valid[1] || take_found[1]);
            assert (kept_count <= KEPT_DEPTH - 2);
            assert (fresh_count <= FRESH_DEPTH - 2);
            assert (!(raw_ready_set != 8'd0) || event_raw);
            assert (!row_out_valid || !row_out_entry[0]);
            assert (!arrive_detail[0][2] || !arrive_detail_tag[0][2][0]);
            assert (!arrive_detail[1][2] || arrive_detail_tag[1][2][0]);
        end
    end

endmodule
