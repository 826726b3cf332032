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
    genvar  outcome;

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

    // Frame position as the inputs show it
    wire [4:0] input_cycle       = {frame_turn, 2'b00} + {1'b0, frame_turn, 1'b0} + {2'b00, frame_iota};
    wire [4:0] input_period      = {frame_number[1:0], frame_period} + 5'd16;
    wire [2:0] input_step        = step_of(input_period);
    wire [6:0] input_time        = step_cycle(input_period, input_step, input_cycle);
    wire       input_period_end  = input_cycle == 5'd23;
    wire       input_frame_end   = input_period_end && (frame_period == 3'd7);
    wire [4:0] input_cycle_next  = input_period_end ? 5'd0 : input_cycle + 5'd1;
    wire [2:0] input_frame_next  = input_period_end ? frame_period + 3'd1 : frame_period;
    wire [15:0] input_number_next = frame_number + {15'd0, input_frame_end && frame_work};
    wire       input_work_next   = input_frame_end ? frame_work_next : frame_work;
    wire [4:0] input_period_next = {input_number_next[1:0], input_frame_next} + 5'd16;
    wire [2:0] input_step_next   = step_of(input_period_next);
    wire [6:0] input_time_next   = step_cycle(input_period_next, input_step_next, input_cycle_next);

    // Position two cycles ahead. Whether that cycle works is only known
    // from frame_work_next in the frame's last cycle, so it stays out.
    wire       ahead_frame_end   = (input_cycle == 5'd22) && (frame_period == 3'd7);
    wire       ahead_period_end  = input_cycle_next == 5'd23;
    wire [4:0] later_cycle       = ahead_period_end ? 5'd0 : input_cycle_next + 5'd1;
    wire [2:0] later_frame       = ahead_period_end ? input_frame_next + 3'd1 : input_frame_next;
    wire [1:0] later_number      = input_number_next[1:0] + {1'b0, ahead_frame_end && input_work_next};
    wire [4:0] later_period      = {later_number, later_frame} + 5'd16;
    wire [2:0] later_step        = step_of(later_period);
    wire [6:0] later_time        = step_cycle(later_period, later_step, later_cycle);

    // Relative period of a position a few cycles after the given one
    function automatic [4:0] period_after;
        input [1:0] number;
        input [2:0] period;
        input [1:0] turn;
        input [2:0] iota;
        input       work;
        input [2:0] cycles;
        reg   [5:0] cycle;
        reg         wrap;
        reg   [2:0] period_new;
        reg   [1:0] number_new;
        begin
            cycle        = {1'b0, turn, 2'b00} + {2'b00, turn, 1'b0} + {3'd0, iota} + {3'd0, cycles};
            wrap         = cycle >= 6'd24;
            period_new   = period + {2'd0, wrap};
            number_new   = number + {1'b0, wrap && (period == 3'd7) && work};
            period_after = {number_new, period_new} + 5'd16;
        end
    endfunction

    // The frame bus of the cycle before, copied next to the pass. The block
    // is marked keep, as the frame count copies of the other units are, so
    // that synthesis never merges it with a register of the same value.
    reg  [1:0] bus_number;
    reg  [2:0] bus_period;
    reg  [1:0] bus_turn;
    reg  [2:0] bus_iota;
    reg        bus_work;

    (* keep *)
    always @(posedge clk) begin
        bus_number <= frame_number[1:0];
        bus_period <= frame_period;
        bus_turn   <= frame_turn;
        bus_iota   <= frame_iota;
        bus_work   <= frame_work;
    end

    // Step, place in the step and plan period of the next and the later
    // cycle, registered from the copied bus. They change only with the
    // period, and through reset the frame counter stands at the start of a
    // period, so they are exact in every cycle.
    wire [4:0] coming_next_period  = period_after(bus_number, bus_period, bus_turn, bus_iota, bus_work, 3'd3);
    wire [4:0] coming_later_period = period_after(bus_number, bus_period, bus_turn, bus_iota, bus_work, 3'd4);
    wire [2:0] coming_next_step    = step_of(coming_next_period);
    wire [2:0] coming_later_step   = step_of(coming_later_period);
    wire [4:0] coming_next_into    = coming_next_period - {coming_next_step, 2'b00} - {2'b00, coming_next_step};
    wire [4:0] coming_later_into   = coming_later_period - {coming_later_step, 2'b00} - {2'b00, coming_later_step};

    reg  [2:0] lead_next_step;
    reg  [4:0] lead_next_place;
    reg        lead_next_pass;
    reg        lead_next_plan;
    reg  [2:0] lead_later_step;
    reg        lead_later_start;
    reg        lead_later_pass;

    always @(posedge clk) begin
        lead_next_step   <= coming_next_step;
        lead_next_place  <= 5'b00001 << coming_next_into[2:0];
        lead_next_pass   <= (coming_next_into == 5'd0) && (coming_next_step == 3'd0);
        lead_next_plan   <= coming_next_period == 5'd31;
        lead_later_step  <= coming_later_step;
        lead_later_start <= coming_later_into == 5'd0;
        lead_later_pass  <= (coming_later_into == 5'd0) && (coming_later_step == 3'd0);
    end

    wire [4:0] input_place_next = 5'b00001 << (input_period_next - {input_step_next, 2'b00} - {2'b00, input_step_next});

    always @(posedge clk) begin
        if (reset_n) begin
            assert (lead_next_step == input_step_next);
            assert (lead_next_place == input_place_next);
            assert (lead_next_pass == ((input_place_next == 5'd1) && (input_step_next == 3'd0)));
            assert (lead_next_plan == (input_period_next == 5'd31));
            assert (lead_later_step == later_step);
            assert (lead_later_start == (later_time < 7'd24));
            assert (lead_later_pass == ((later_time < 7'd24) && (later_step == 3'd0)));
        end
    end

    // Cycle in the period from the copied bus, so that the frame bus
    // drives flops rather than the decodes. It runs one ahead of the bus
    // only in the first cycle after a reset of the frame counter, when the
    // frame does not work and every queue and read state of the pass is
    // still in reset, so the decodes below are exact there too.
    wire [4:0] bus_cycle         = {bus_turn, 2'b00} + {1'b0, bus_turn, 1'b0} + {2'b00, bus_iota};
    wire [4:0] copy_cycle        = (bus_cycle == 5'd23) ? 5'd0 : bus_cycle + 5'd1;
    wire [4:0] copy_cycle_next   = (bus_cycle >= 5'd22) ? bus_cycle - 5'd22 : bus_cycle + 5'd2;

    always @(posedge clk) begin
        if (reset_n) begin
            assert ((copy_cycle == input_cycle) || (!frame_work && (input_cycle == 5'd0) && (copy_cycle == 5'd1)));
        end
    end

    wire       cycle_last        = copy_cycle == 5'd23;
    wire       cycle_before_last = copy_cycle == 5'd22;
    wire       step_soon_ahead   = cycle_before_last && lead_later_start;
    wire       pass_soon_ahead   = cycle_before_last && lead_later_pass;
    wire       window_soon_copy  = (copy_cycle == 5'd22) || (copy_cycle == 5'd0) || (copy_cycle == 5'd2)
                                   || (copy_cycle == 5'd4) || (copy_cycle == 5'd10) || (copy_cycle == 5'd16);
    wire       window_soon_ahead = (later_cycle == 5'd0) || (later_cycle == 5'd2) || (later_cycle == 5'd4)
                                   || (later_cycle == 5'd6) || (later_cycle == 5'd12) || (later_cycle == 5'd18);

    always @(posedge clk) begin
        if (reset_n) begin
            assert (step_soon_ahead == (later_time == 7'd0));
            assert (pass_soon_ahead == ((later_time == 7'd0) && (later_step == 3'd0)));
        end
    end

    // Slot decodes, registered a cycle ahead. These flops have no reset:
    // they load through reset, when the frame counter stands at its start,
    // so that they are right in the first cycle after it.
    reg        work_now;
    reg        frame_end_now;
    reg        frame_count;
    reg        quarter_count;
    reg  [2:0] step_now;
    reg        step_begin;
    reg        pass_begin;
    reg        plan_take;
    reg [13:0] plan_cycle_base;
    reg  [2:0] step_next;
    reg        step_soon;
    reg        pass_soon;
    reg        window_soon;
    reg  [1:0] detail_soon;

    wire       plan_time_ahead = input_work_next && cycle_last && lead_next_plan;

    always @(posedge clk) begin
        work_now      <= input_work_next;
        frame_end_now <= ahead_frame_end;
        frame_count   <= ahead_frame_end && input_work_next;
        quarter_count <= ahead_frame_end && input_work_next && (input_number_next[1:0] == 2'd3);
        step_now      <= lead_next_step;
        step_begin    <= input_work_next && cycle_last && lead_next_place[0];
        pass_begin    <= input_work_next && cycle_last && lead_next_pass;
        plan_take     <= input_work_next && (input_cycle == 5'd0) && lead_next_plan;
        plan_cycle_base <= input_number_next[15:2] - 14'd6;
        step_next     <= lead_later_step;
        step_soon     <= step_soon_ahead;
        pass_soon     <= pass_soon_ahead;
        window_soon   <= window_soon_ahead;
        detail_soon   <= {(later_cycle == 5'd3) || (later_cycle == 5'd10),
                          (later_cycle == 5'd3) || (later_cycle == 5'd16)};
    end

    wire work_next       = frame_end_now ? frame_work_next : work_now;

    // Step start for the read request ports only, from a flop of its own
    // so that the ports stay off the wide step_begin_next net
    reg  step_soon_working;

    always @(posedge clk) begin
        step_soon_working <= input_work_next && step_soon_ahead;
    end

    wire step_begin_read = frame_end_now ? (frame_work_next && step_soon) : step_soon_working;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (step_begin_read == (work_next && step_soon));
        end
    end

    wire step_begin_next = work_next && step_soon;
    wire pass_begin_next = work_next && pass_soon;

    // Free-running time stamp for the order of the pushes
    reg [7:0] tick;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tick <= 8'd0;
        end else begin
            tick <= tick + 8'd1;
        end
    end

    // Ready stamp of an in-place word that enters now, one copy per macro
    // that counts on its own
    reg [7:0] tick_place [0:1];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            tick_place[0] <= 8'd2;
            tick_place[1] <= 8'd2;
        end else begin
            tick_place[0] <= tick_place[0] + 8'd1;
            tick_place[1] <= tick_place[1] + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (tick_place[0] == tick + 8'd2);
            assert (tick_place[1] == tick + 8'd2);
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
        end else if (frame_count) begin
            frame_mod7  <= (frame_mod7 == 3'd6) ? 3'd0 : frame_mod7 + 3'd1;
            frame_mod21 <= (frame_mod21 == 5'd20) ? 5'd0 : frame_mod21 + 5'd1;
            if (quarter_count) begin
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
    reg [7:0]  plan_active;
    reg [7:0]  plan_raw;
    reg [7:0]  plan_synth;
    reg [7:0]  plan_first;
    reg [7:0]  plan_last;
    reg [13:0] plan_pass [0:7];
    reg [13:0] plan_quarter [0:7];
    reg [7:0]  plan_known;
    reg [7:0]  plan_start;
    reg [7:0]  plan_second;

    // Plan load strobes, one per entry so that no flop drives all eight
    // entries. Each copy clears itself, so that synthesis keeps them apart,
    // which is exact because the strobe is never set in two cycles in a row.
    reg [7:0]  plan_load;

    always @(posedge clk) begin
        for (i = 0; i < 8; i = i + 1) begin
            plan_load[i] <= plan_time_ahead && !plan_load[i];
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_plan
            wire [13:0] start_quarter = strip_table_start_frame[16*g+2 +: 14];
            wire [13:0] quarter       = strip_table_rows[16*g+2 +: 14];
            wire        known         = strip_table_rows_known[g];
            wire [13:0] pass_index    = plan_cycle_base - start_quarter;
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
                    plan_start[g]  <= 1'b1;
                    plan_second[g] <= 1'b0;
                    plan_pass[g]   <= 14'd0;
                    plan_quarter[g] <= 14'd0;
                end else if (plan_load[g]) begin
                    plan_active[g]  <= strip_table_valid[g] && (j_wide >= -15'sd2) && (!known || (passes_left >= 16'sd0));
                    plan_raw[g]     <= !known || (passes_left >= 16'sd3);
                    plan_synth[g]   <= (j_wide >= 15'sd0) && (!known || (passes_left >= 16'sd1));
                    plan_first[g]   <= j_wide == -15'sd2;
                    plan_last[g]    <= known && (passes_left == 16'sd0);
                    plan_known[g]   <= known;
                    plan_start[g]   <= pass_index == 14'd0;
                    plan_second[g]  <= pass_index == 14'd1;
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
    reg       role_synth_start;
    reg       role_synth_second;

    always @(*) begin
        role_synth_start   = plan_start[0];
        role_synth_second  = plan_second[0];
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
                role_synth_start   = plan_start[i];
                role_synth_second  = plan_second[i];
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

    always @(posedge clk) begin
        if (reset_n) begin
            assert (role_synth_start == (synth_j == 14'd0));
            assert (role_synth_second == (synth_j == 14'd1));
        end
    end

    // Row range of the synthesised strip, held a cycle, and its ends a cycle
    // later. The row count and row sources are written from these two
    // cycles after plan_take, when no read side or event side looks at the
    // plan bank.
    reg        plan_store;
    reg        plan_write;
    reg        held_synth;
    reg [13:0] held_j;
    reg [13:0] held_quarter;
    reg        held_known;
    reg        range_synth;
    reg [13:0] range_j;
    reg [13:0] range_low;
    reg [13:0] range_high;

    wire        held_j_small = held_j < 14'd2;
    wire [13:0] held_low     = held_j_small ? 14'd0 : held_j - 14'd2;
    wire [13:0] held_high    = (held_known && (held_j + 14'd1 > held_quarter - 14'd1))
                               ? held_quarter - 14'd1 : held_j + 14'd1;
    wire [13:0] range_count  = range_high - range_low + 14'd1;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            plan_store   <= 1'b0;
            plan_write   <= 1'b0;
            held_synth   <= 1'b0;
            held_j       <= 14'd0;
            held_quarter <= 14'd0;
            held_known   <= 1'b0;
            range_synth  <= 1'b0;
            range_j      <= 14'd0;
            range_low    <= 14'd0;
            range_high   <= 14'd1;
        end else begin
            plan_store   <= plan_take;
            plan_write   <= plan_store;
            held_synth   <= role_synth;
            held_j       <= synth_j;
            held_quarter <= synth_quarter;
            held_known   <= synth_known;
            range_synth  <= held_synth;
            range_j      <= held_j;
            range_low    <= held_low;
            range_high   <= held_high;
        end
    end

    always @(posedge clk) begin
        if (reset_n && !plan_store) begin
            assert ((range_synth == held_synth) && (range_j == held_j) && (range_low == held_low)
                    && (range_high == held_high));
        end
    end

    always @(posedge clk) begin
        if (reset_n && !plan_take) begin
            assert ((held_synth == role_synth) && (held_j == synth_j) && (held_quarter == synth_quarter)
                    && (held_known == synth_known));
        end
    end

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
    wire [2:0] synth_back    = role_synth_start ? 3'd2 : role_synth_second ? 3'd3 : 3'd4;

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

    wire        plan_slot0     = role_kept_only || (role_synth && !role_synth_start);
    wire [2:0]  plan_slot0_entry = role_kept_only ? role_kept_entry : role_synth_entry;
    wire        plan_top       = role_synth && role_synth_start;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (synth_back == ((synth_j < 14'd2) ? synth_j[2:0] + 3'd2 : 3'd4));
            assert (plan_slot0 == (role_kept_only || (role_synth && (synth_j >= 14'd2)) || (role_synth && (synth_j == 14'd1))));
        end
    end

    wire [2:0]  plan_ring7     = add_mod7(frame_mod7, 3'd2);
    wire [4:0]  plan_ring21    = add_mod21(frame_mod21, 5'd16);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 2; i = i + 1) begin
                config_raw[i]        <= 1'b0;
                config_synth[i]      <= 1'b0;
                config_paced[i]      <= 1'b0;
                config_kept_only[i]  <= 1'b0;
                config_raw_slot[i]   <= 3'd0;
                config_synth_slot[i] <= 12'd0;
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
            config_raw_slot[plan_bank]   <= plan_raw_slot;
            config_synth_slot[plan_bank] <= {slot_back(plan_raw_slot, synth_back - 3'd3),
                                             slot_back(plan_raw_slot, synth_back - 3'd2),
                                             slot_back(plan_raw_slot, synth_back - 3'd1),
                                             slot_back(plan_raw_slot, synth_back)};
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

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 2; i = i + 1) begin
                config_count[i]  <= 3'd0;
                config_source[i] <= 15'd0;
            end
        end else if (plan_write) begin
            config_count[plan_bank]  <= range_synth ? range_count[2:0] : 3'd0;
            config_source[plan_bank] <= {row_source(range_j, range_low, range_high, 3'd4),
                                         row_source(range_j, range_low, range_high, 3'd3),
                                         row_source(range_j, range_low, range_high, 3'd2),
                                         row_source(range_j, range_low, range_high, 3'd1),
                                         row_source(range_j, range_low, range_high, 3'd0)};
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

    // Settings of the issue bank, registered so that issue_bank drives no
    // wide select. The plan bank is never the next bank while it is
    // written, so these load from the settings as they stand.
    reg [2:0]  issue_raw_slot;
    reg [11:0] issue_synth_slot;
    reg [3:0]  issue_slot_valid;
    reg        issue_slot0_last;
    reg [19:0] issue_ring21;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            issue_raw_slot   <= 3'd0;
            issue_synth_slot <= 12'd0;
            issue_slot_valid <= 4'd0;
            issue_slot0_last <= 1'b0;
            issue_ring21     <= 20'd0;
        end else begin
            issue_raw_slot   <= config_raw_slot[next_bank];
            issue_synth_slot <= config_synth_slot[next_bank];
            issue_slot_valid <= config_slot_valid[next_bank];
            issue_slot0_last <= config_slot0_last[next_bank];
            issue_ring21     <= config_ring21[next_bank];
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert ((issue_raw_slot == config_raw_slot[issue_bank]) && (issue_synth_slot == config_synth_slot[issue_bank])
                    && (issue_slot_valid == config_slot_valid[issue_bank])
                    && (issue_slot0_last == config_slot0_last[issue_bank]) && (issue_ring21 == config_ring21[issue_bank]));
        end
    end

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
    wire window_slot = work_next && window_soon;

    reg  [4:0]  read_count [0:1];
    wire [2:0]  read_word_now [0:1];
    reg  [2:0]  read_word [0:1];
    reg  [1:0]  read_row [0:1];
    wire        read_issue [0:1];
    wire        read_raw [0:1];
    wire [8:0]  read_address [0:1];
    wire        read_word_done [0:1];

    wire        raw_take_next = step_begin_next && config_raw[next_bank] && (step_next != 3'd6);

    // ------------------------------------------------------------------------
    // Words completed by the reads, a cycle ahead
    // ------------------------------------------------------------------------

    // The reads of a cycle in which the next cycle works, from the read
    // state: issue, word done, its word number, and the state after it.
    function automatic [14:0] read_plan;
        input       macro;
        input       begin_step;
        input       window;
        input [4:0] count_held;
        input [2:0] word_held;
        input [1:0] row_held;
        input       raw_begin;
        input [2:0] rows_begin;
        input [2:0] words_begin;
        input       raw_held;
        input [2:0] rows_held;
        input [2:0] words_held;
        reg   [4:0] count;
        reg   [2:0] word;
        reg   [1:0] row;
        reg   [2:0] rows;
        reg   [4:0] raw_words;
        reg         synth_part;
        reg         issue;
        reg         done;
        reg   [4:0] count_after;
        reg   [2:0] word_after;
        reg   [1:0] row_after;
        begin
            count      = begin_step ? 5'd0 : count_held;
            word       = begin_step ? 3'd0 : word_held;
            row        = begin_step ? 2'd0 : row_held;
            rows       = begin_step ? rows_begin : rows_held;
            raw_words  = (begin_step ? raw_begin : raw_held) ? (macro ? 5'd4 : 5'd5) : 5'd0;
            synth_part = count >= raw_words;
            issue      = window && (!synth_part || ((rows != 3'd0)
                                                    && (word < (begin_step ? words_begin : words_held))));
            done       = issue && synth_part && ({1'b0, row} == rows - 3'd1);
            count_after = count_held;
            word_after  = word_held;
            row_after   = row_held;
            if (begin_step || issue) begin
                count_after = count + {4'd0, issue};
                word_after  = word;
                row_after   = row;
                if (issue && synth_part) begin
                    if ({1'b0, row} == rows - 3'd1) begin
                        row_after  = 2'd0;
                        word_after = word + 3'd1;
                    end else begin
                        row_after = row + 2'd1;
                    end
                end
            end
            read_plan = {issue, done, word, count_after, word_after, row_after};
        end
    endfunction

    // Bank and step settings of this cycle when it works, and of the next
    // cycle after it
    wire       work_bank        = pass_soon ? !issue_bank : issue_bank;
    wire [2:0] words_of_step    = ((step_next == 3'd0) || (step_next == 3'd6)) ? 3'd3 : 3'd6;
    wire       raw_of_step      = config_raw[work_bank] && (step_next != 3'd6);
    wire [2:0] words_ahead      = ((lead_later_step == 3'd0) || (lead_later_step == 3'd6)) ? 3'd3 : 3'd6;
    wire       next_bank_work   = pass_soon_ahead ? !work_bank : work_bank;
    wire       raw_next_work    = config_raw[next_bank_work] && (lead_later_step != 3'd6);
    wire [2:0] rows_next_work   = config_count[next_bank_work];

    // The plan bank is written from plan_take to plan_write, in period 31
    // while the pass start is still more than two cycles away, so these
    // reads never need the value being written.
    always @(posedge clk) begin
        if (reset_n && (plan_take || plan_store || plan_write)) begin
            assert ((next_bank_work != plan_bank) && (work_bank != plan_bank) && (next_bank != plan_bank)
                    && (event_bank != plan_bank));
        end
    end
    wire       issue_raw_work   = step_soon ? raw_of_step : issue_raw;
    wire [2:0] issue_count_work = step_soon ? config_count[work_bank] : issue_count;
    wire [2:0] issue_words_work = step_soon ? words_of_step : issue_words;

    reg  [11:0] word_done_ahead;
    reg  [11:0] word_done_work;
    reg  [11:0] word_done_next_work;
    reg  [14:0] plan_now [0:1];
    reg  [14:0] plan_after_work [0:1];

    always @(*) begin
        word_done_work      = 12'd0;
        word_done_next_work = 12'd0;
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            plan_now[g2] = read_plan(g2[0], step_soon, window_soon, read_count[g2], read_word[g2], read_row[g2],
                                     raw_of_step, config_count[work_bank], words_of_step,
                                     issue_raw, issue_count, issue_words);
            plan_after_work[g2] = read_plan(g2[0], step_soon_ahead, window_soon_ahead,
                                            plan_now[g2][9:5], plan_now[g2][4:2], plan_now[g2][1:0],
                                            raw_next_work, rows_next_work, words_ahead,
                                            issue_raw_work, issue_count_work, issue_words_work);
            word_done_work      = word_done_work
                                  | ({11'd0, plan_now[g2][13]} << {plan_now[g2][12:10], g2[0]});
            word_done_next_work = word_done_next_work
                                  | ({11'd0, plan_after_work[g2][13]} << {plan_after_work[g2][12:10], g2[0]});
        end
    end

    // Words done in the next cycle if it is a window slot, made for a held
    // step, a step start in the same bank and a pass start. The slot
    // decodes from the copied frame bus only pick one of them at the flop.
    reg  [11:0] word_done_held;
    reg  [11:0] word_done_step;
    reg  [11:0] word_done_pass;
    reg  [14:0] after_held [0:1];
    reg  [14:0] after_step [0:1];
    reg  [14:0] after_pass [0:1];

    wire        raw_step_work = config_raw[work_bank] && (lead_later_step != 3'd6);
    wire        raw_pass_work = config_raw[!work_bank] && (lead_later_step != 3'd6);

    always @(*) begin
        word_done_held = 12'd0;
        word_done_step = 12'd0;
        word_done_pass = 12'd0;
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            after_held[g2] = read_plan(g2[0], 1'b0, 1'b1, plan_now[g2][9:5], plan_now[g2][4:2], plan_now[g2][1:0],
                                       raw_step_work, config_count[work_bank], words_ahead,
                                       issue_raw_work, issue_count_work, issue_words_work);
            after_step[g2] = read_plan(g2[0], 1'b1, 1'b1, plan_now[g2][9:5], plan_now[g2][4:2], plan_now[g2][1:0],
                                       raw_step_work, config_count[work_bank], words_ahead,
                                       issue_raw_work, issue_count_work, issue_words_work);
            after_pass[g2] = read_plan(g2[0], 1'b1, 1'b1, plan_now[g2][9:5], plan_now[g2][4:2], plan_now[g2][1:0],
                                       raw_pass_work, config_count[!work_bank], words_ahead,
                                       issue_raw_work, issue_count_work, issue_words_work);
            word_done_held = word_done_held | ({11'd0, after_held[g2][13]} << {after_held[g2][12:10], g2[0]});
            word_done_step = word_done_step | ({11'd0, after_step[g2][13]} << {after_step[g2][12:10], g2[0]});
            word_done_pass = word_done_pass | ({11'd0, after_pass[g2][13]} << {after_pass[g2][12:10], g2[0]});
        end
    end

    wire [11:0] word_done_pick = !window_soon_copy ? 12'd0
                               : pass_soon_ahead ? word_done_pass
                               : step_soon_ahead ? word_done_step : word_done_held;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (word_done_pick == word_done_next_work);
        end
    end

    // The value is used only in a working cycle. After an idle cycle that
    // is cycle 191, and cycle 190 before it has no read and no step start,
    // so the state after it is the same whether it works or not. No word
    // is done in the reset state.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_done_ahead <= 12'd0;
        end else begin
            word_done_ahead <= word_done_pick;
        end
    end

    // Settings of the bank that the next cycle reads, registered a cycle
    // ahead so that the step-start address does not select on work_bank.
    // They can differ from the work_bank settings only in an idle cycle,
    // where no read starts.
    reg        bank_raw;
    reg  [2:0] bank_raw_slot;
    reg  [2:0] bank_synth_slot;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_raw        <= 1'b0;
            bank_raw_slot   <= 3'd0;
            bank_synth_slot <= 3'd0;
        end else begin
            bank_raw        <= config_raw[next_bank_work];
            bank_raw_slot   <= config_raw_slot[next_bank_work];
            bank_synth_slot <= config_synth_slot[next_bank_work][2:0];
        end
    end

    always @(posedge clk) begin
        if (reset_n && work_now) begin
            assert ((bank_raw == config_raw[work_bank]) && (bank_raw_slot == config_raw_slot[work_bank])
                    && (bank_synth_slot == config_synth_slot[work_bank][2:0]));
        end
    end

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

            // The request ports take both addresses (step start, held step)
            // and the issue of a working cycle from registers, and only the
            // work flag and its own step start select after them.
            wire       raw_held        = issue_raw && (read_count[g] < ((g == 0) ? 5'd5 : 5'd4));
            wire [8:0] address_begin   = (bank_raw && (step_next != 3'd6))
                                         ? window_row(bank_raw_slot) + {4'd0, step_next, 2'b00} + {5'd0, step_next, 1'b0}
                                         : window_row(bank_synth_slot) + {3'd0, word_half_of(step_next)};
            wire [8:0] address_held    = raw_held
                                         ? window_row(issue_raw_slot) + {3'd0, issue_raw_half} + {4'd0, read_count[g]}
                                         : window_row(issue_synth_slot[3*read_row[g] +: 3]) + {3'd0, issue_word_half}
                                           + {6'd0, read_word[g]};

            assign read_word_now[g]  = word;
            assign read_raw[g]       = !synth_part;
            assign read_issue[g]     = work_next && plan_now[g][14];
            assign read_address[g]   = step_begin_read ? address_begin : address_held;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (read_issue[g] == (window_slot && (!synth_part || ((rows != 3'd0) && more_rows))));
                    assert (read_address[g] == (!synth_part ? window_row(raw_slot) + {3'd0, raw_half} + {4'd0, count}
                                                            : window_row(row_slot) + {3'd0, word_half} + {6'd0, word}));
                end
            end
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

    // The means of the raw group are taken with its first read. Only the
    // work flag passes through after frame_work_next, and the rest comes
    // straight from registers because the selector's valid depends on it.
    wire mean_raw_begin = config_raw[pass_soon ? !issue_bank : issue_bank] && (step_next != 3'd6);
    wire mean_raw_later = issue_raw && (read_count[0] == 5'd0);
    wire mean_ready     = window_soon && (step_soon ? mean_raw_begin : mean_raw_later);

    assign mean_take = work_next && mean_ready;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (mean_take == (read_issue[0] && read_raw[0] && (step_begin_next ? 1'b1 : (read_count[0] == 5'd0))));
        end
    end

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
    reg       event_paced_row;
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
        end else begin
            event_paced     <= event_paced_row;
        end
    end

    // Copy of the paced flag for the raw column select of the column
    // synthesis. The two flags swap when held, so that synthesis keeps
    // them apart.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            event_paced_row <= 1'b0;
        end else if (step_begin_next) begin
            event_paced_row <= config_paced[next_bank];
        end else begin
            event_paced_row <= event_paced;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (event_paced_row == event_paced);
        end
    end

    // Copies of the tail-step flag, one per word of the raw step vector and
    // one for the column select. Each copy loads from its neighbour when
    // held, so that synthesis keeps them apart.
    reg [12:0] event_tail;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            event_tail <= 13'd0;
        end else if (step_begin_next) begin
            event_tail <= {13{step_next == 3'd6}};
        end else begin
            event_tail <= {event_tail[0], event_tail[12:1]};
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (event_tail == {13{event_step == 3'd6}});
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

    // Words read before this cycle that still count, cleared at a step
    // start. Loaded from step_soon_ahead a cycle early, so that step_soon
    // stays off the ready columns and the in-place queue behind them.
    reg  [11:0] word_read_kept;
    wire [11:0] word_read_work = word_read_kept | word_done_ahead;

    assign word_read_next = work_next ? word_read_work : word_read;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            word_read_kept <= 12'd0;
        end else begin
            word_read_kept <= step_soon_ahead ? 12'd0 : word_read_next;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (word_read_kept == (step_soon ? 12'd0 : word_read));
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (word_read_next == ((step_begin_next ? 12'd0 : word_read)
                                       | ({11'd0, read_word_done[0]} << {read_word_now[0], 1'b0})
                                       | ({11'd0, read_word_done[1]} << {read_word_now[1], 1'b1})));
            assert (!work_next || (word_done_ahead == word_done_work));
        end
    end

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
            end else if (work_now) begin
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

    // A column is only ready while its cycle works, and then the next cycle
    // works too unless this is the frame's last cycle. The ready set is made
    // for both choices, and frame_work_next picks one as late as possible:
    // the pushes below are built from the working choice, and only the
    // take of an in-place word depends on the pick. The columns that only
    // the working choice has are above all others, so their words come
    // last in every queue.
    wire        late_idle      = frame_end_now && !frame_work_next;
    wire [7:0]  raw_ready_work;
    wire [7:0]  raw_ready_idle;

    always @(posedge clk) begin
        if (reset_n) begin
            assert ((raw_ready_idle & ~raw_ready_work) == 8'd0);
            assert (!late_idle || !step_soon || (raw_ready_work == 8'd0));
        end
    end

    // Whether the next cycle's time in the step, given as its period in
    // the step (one-hot) and its cycle in the period, is at least
    // threshold - 1. The threshold is a constant, so each term is a small
    // decode of the cycle.
    function automatic time_reached;
        input [4:0] place;
        input [4:0] cycle;
        input [6:0] threshold;
        integer     k;
        begin
            time_reached = 1'b0;
            for (k = 0; k < 5; k = k + 1) begin
                if (place[k] && (24 * k + cycle + 1 >= threshold)) begin
                    time_reached = 1'b1;
                end
            end
        end
    endfunction

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_column_event
            localparam [6:0] SPACED_STEP = 15 * g + 10;
            localparam [6:0] SPACED_FIRST = 30 * g + 10;
            localparam [6:0] SPACED_TAIL = 12 * g + 10;
            localparam [6:0] ORIGIN = 22 + 2 * g;
            localparam [3:0] COLUMN = g;
            localparam [6:0] REACH_FIRST = (SPACED_FIRST > ORIGIN) ? SPACED_FIRST : ORIGIN;
            localparam [6:0] REACH_STEP  = (SPACED_STEP > ORIGIN) ? SPACED_STEP : ORIGIN;

            wire [6:0] spaced     = (event_step == 3'd0) ? SPACED_FIRST : (event_step == 3'd6) ? SPACED_TAIL : SPACED_STEP;
            wire       in_step    = COLUMN < event_columns;
            wire [6:0] time_soon  = input_time + 7'd1;
            wire       soon_ok    = ((event_step == 3'd6) || (time_soon >= ORIGIN)) && (time_soon >= spaced);
            wire       last_cycle = (event_step == 3'd6) ? (input_time == 7'd47) : (input_time == 7'd119);
            wire       time_check = frame_work && event_raw && in_step && !last_cycle && soon_ok;

            // Time window of the column, a cycle ahead, for each value of
            // frame_work_next, which comes from afar and only selects at
            // the flop
            wire [6:0] soon_ahead = input_time_next + 7'd1;
            wire [1:0] time_for;
            reg        column_time;

            wire       reach_first = time_reached(lead_next_place, copy_cycle_next, REACH_FIRST);
            wire       reach_step  = time_reached(lead_next_place, copy_cycle_next, REACH_STEP);
            wire       reach_tail  = time_reached(lead_next_place, copy_cycle_next, SPACED_TAIL);
            wire       end_step    = cycle_before_last && lead_next_place[4];
            wire       end_tail    = cycle_before_last && lead_next_place[1];

            for (outcome = 0; outcome < 2; outcome = outcome + 1) begin : g_work
                wire       works_in      = (cycle_last && (bus_period == 3'd7)) ? (outcome == 1) : frame_work;
                wire       works_step    = frame_end_now ? (outcome == 1) : work_now;
                wire       begins        = works_step && step_soon;
                wire [2:0] step_ahead    = begins ? step_next : event_step;
                wire       raw_ahead     = begins ? config_raw[next_bank] : event_raw;
                wire [3:0] columns_ahead = begins ? (((step_next == 3'd0) || (step_next == 3'd6)) ? 4'd4 : 4'd8)
                                                  : event_columns;
                wire [6:0] spaced_ahead  = (step_ahead == 3'd0) ? SPACED_FIRST
                                         : (step_ahead == 3'd6) ? SPACED_TAIL : SPACED_STEP;
                wire       last_ahead    = (step_ahead == 3'd6) ? (input_time_next == 7'd47) : (input_time_next == 7'd119);

                wire       reach_ahead   = (step_ahead == 3'd0) ? reach_first : (step_ahead == 3'd6) ? reach_tail : reach_step;
                wire       end_ahead     = (step_ahead == 3'd6) ? end_tail : end_step;

                assign time_for[outcome] = works_in && raw_ahead && (COLUMN < columns_ahead) && !end_ahead && reach_ahead;

                always @(posedge clk) begin
                    if (reset_n) begin
                        assert (time_for[outcome] == (works_in && raw_ahead && (COLUMN < columns_ahead) && !last_ahead
                                                      && ((step_ahead == 3'd6) || (soon_ahead >= ORIGIN))
                                                      && (soon_ahead >= spaced_ahead)));
                    end
                end
            end

            always @(posedge clk) begin
                column_time <= frame_work_next ? time_for[1] : time_for[0];
            end

            wire [1:0] words_soon = column_words(word_read_next, g[2:0]);
            wire [1:0] words_late = column_words(word_read_late[1], g[2:0]);
            wire       paced_soon = !event_paced || (words_soon == 2'b11);
            wire [1:0] words_work = column_words(word_read_work, g[2:0]);
            wire [1:0] words_idle = column_words(word_read, g[2:0]);

            assign raw_ready_work[g] = column_time && !raw_ready_done[g] && (!event_paced || (words_work == 2'b11));
            assign raw_ready_idle[g] = column_time && !raw_ready_done[g] && (!event_paced || (words_idle == 2'b11));
            assign raw_ready_set[g]  = late_idle ? raw_ready_idle[g] : raw_ready_work[g];

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (raw_ready_set[g] == (column_time && !raw_ready_done[g] && paced_soon));
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (column_time == time_check);
                end
            end

            always @(*) begin
                release_now[g]   = work_now && event_synth && in_step && !release_done[g]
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
        end else if (work_now) begin
            raw_ready_done <= raw_ready_done | raw_ready_set;
            release_done   <= release_done | release_now;
        end
    end

    // Raw words pushed with column i: rw with last column i
    // (0: 0; 1: 1, 2; 2: 3; 3: 4, 5; 4: 6; 5: 7, 8; 6: 9; 7: 10, 11)
    function [11:0] inplace_of;
        input [7:0] ready;
        integer     column;
        begin
            inplace_of = 12'd0;
            for (column = 0; column < 8; column = column + 1) begin
                if (ready[column] && (column % 2 == 0)) begin
                    inplace_of[3*(column/2)] = 1'b1;
                end
                if (ready[column] && (column % 2 == 1)) begin
                    inplace_of[3*(column/2)+1] = 1'b1;
                    inplace_of[3*(column/2)+2] = 1'b1;
                end
            end
        end
    endfunction

    wire [11:0] inplace_work = inplace_of(raw_ready_work);
    wire [11:0] inplace_idle = inplace_of(raw_ready_idle);
    wire [11:0] inplace_late = inplace_work & ~inplace_idle;

    // Words that wait on frame_work_next come after the others of their macro
    always @(posedge clk) begin
        if (reset_n) begin
            for (i = 0; i < 12; i = i + 1) begin
                for (g2 = i + 2; g2 < 12; g2 = g2 + 2) begin
                    assert (!inplace_late[i] || !inplace_idle[g2]);
                end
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
        end
        for (i = 0; i < 4; i = i + 1) begin
            if (raw_arrive_b && (arrive_index[1][2] == i[2:0])) begin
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
    reg  [191:0] row_new_position;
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

    // The new position is picked by one-hot copies of row_taken[1:0], one
    // per tree. Each copy advances on its own, so that no flop drives the
    // whole 192-bit select.
    reg [3:0] row_pick [0:3];
    integer   position;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                row_pick[i] <= 4'b0001;
            end
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (raw_group_start) begin
                    row_pick[i] <= 4'b0001;
                end else if (row_shift && row_new_ready) begin
                    row_pick[i] <= {row_pick[i][2:0], row_pick[i][3]};
                end
            end
        end
    end

    always @(*) begin
        row_new_position = 192'd0;
        for (i = 0; i < 4; i = i + 1) begin
            for (position = 0; position < 4; position = position + 1) begin
                row_new_position[48*i +: 48] = row_new_position[48*i +: 48]
                                               | ({48{row_pick[i][position]}}
                                                  & {raw_group_next[144*position+36*i +: 36], group_means[48*position+12*i +: 12]});
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                assert (row_pick[i] == (4'b0001 << row_taken[1:0]));
            end
            assert (row_new_position === position_values(raw_group_next, group_means, row_taken[1:0]));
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
    wire [767:0] raw_tail_vector = {384'd0, raw_column[11], raw_column[10], raw_column[9], raw_column[8]};
    wire [767:0] raw_body_vector = {raw_column[7], raw_column[6], raw_column[5], raw_column[4],
                                    raw_column[3], raw_column[2], raw_column[1], raw_column[0]};
    wire [767:0] raw_step_vector;

    generate
        for (g = 0; g < 12; g = g + 1) begin : g_raw_step_word
            assign raw_step_vector[64*g +: 64] = event_tail[g] ? raw_tail_vector[64*g +: 64] : raw_body_vector[64*g +: 64];
        end
    endgenerate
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

    // Load strobes of the entries, decoded a cycle ahead from the arrival
    // pipeline, one copy per 32-bit half of the entry
    reg [47:0] stage_load;

    // Written per entry in a generate loop, because integer loop variables
    // in a kept block become kept flops of constant value, which the
    // synthesis check rejects as a second driver of a constant.
    genvar stage_row, stage_entry;
    generate
        for (stage_row = 0; stage_row < 4; stage_row = stage_row + 1) begin : g_stage_row
            for (stage_entry = 0; stage_entry < 6; stage_entry = stage_entry + 1) begin : g_stage_entry
                localparam [1:0] ROW   = stage_row;
                localparam [2:0] ENTRY = stage_entry;
                localparam       SIDE  = stage_entry % 2;

                (* keep *)
                always @(posedge clk or negedge reset_n) begin
                    if (!reset_n) begin
                        stage_load[12*stage_row+2*stage_entry +: 2] <= 2'b00;
                    end else begin
                        stage_load[12*stage_row+2*stage_entry +: 2] <= {2{arrive_valid[SIDE][1] && !arrive_raw[SIDE][1]
                                                                         && (arrive_row[SIDE][1] == ROW)
                                                                         && (mod6({arrive_index[SIDE][1], ENTRY[0]}) == ENTRY)}};
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset_n) begin
            for (r = 0; r < 4; r = r + 1) begin
                for (e = 0; e < 6; e = e + 1) begin
                    assert (stage_load[12*r+2*e +: 2] == {2{(e % 2 == 0) ? (synth_arrive_a && (arrive_row[0][2] == r[1:0]) && (synth_entry_a == e[2:0]))
                                                                          : (synth_arrive_b && (arrive_row[1][2] == r[1:0]) && (synth_entry_b == e[2:0]))}});
                end
            end
        end
    end

    reg [63:0] stage_next [0:3][0:5];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 6; e = e + 1) begin
                stage_next[r][e] = stage_word[r][e];
                if (stage_load[12*r+2*e]) begin
                    stage_next[r][e][31:0] = (e % 2 == 0) ? read_data_f0[31:0] : read_data_f1[31:0];
                end
                if (stage_load[12*r+2*e+1]) begin
                    stage_next[r][e][63:32] = (e % 2 == 0) ? read_data_f0[63:32] : read_data_f1[63:32];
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
        end else if (work_now) begin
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

    wire [3:0] column_raw_entry = event_tail[12] ? column_next + 4'd8 : column_next;
    wire [1:0] column_have      = column_words(stage_arrived_next, column_next[2:0]);
    wire       column_raw       = !event_paced || raw_column_done[column_raw_entry];
    wire       column_start     = work_now && event_synth && (column_next < event_columns)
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

    // Copies of the column count, one per 32-bit lane of the column
    // selects: lanes 0 to 11 for the synthesised rows, 12 to 14 for the raw
    // column. Each copy counts from its own value, so that synthesis keeps
    // them apart.
    reg [3:0] column_lane [0:14];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (i = 0; i < 15; i = i + 1) begin
                column_lane[i] <= 4'd0;
            end
        end else if (step_begin) begin
            for (i = 0; i < 15; i = i + 1) begin
                column_lane[i] <= 4'd0;
            end
        end else if (column_start) begin
            for (i = 0; i < 15; i = i + 1) begin
                column_lane[i] <= column_lane[i] + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            for (i = 0; i < 15; i = i + 1) begin
                assert (column_lane[i] == column_next);
            end
        end
    end

    // Column k of the step from synthesised row r: 96 bits from word a_k
    reg [95:0] synth_column [0:3];
    reg [95:0] raw_use_column;
    reg [95:0] column_choice;
    reg [3:0]  raw_entry_lane;
    integer    lane;

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                case (column_lane[3*r+lane][1:0])
                    2'd0:    column_choice = {stage_next[r][1][31:0], stage_next[r][0]};
                    2'd1:    column_choice = {stage_next[r][2], stage_next[r][1][63:32]};
                    2'd2:    column_choice = {stage_next[r][4][31:0], stage_next[r][3]};
                    default: column_choice = {stage_next[r][5], stage_next[r][4][63:32]};
                endcase
                synth_column[r][32*lane +: 32] = column_choice[32*lane +: 32];
            end
        end
        for (lane = 0; lane < 3; lane = lane + 1) begin
            raw_entry_lane = event_tail[12] ? column_lane[12+lane] + 4'd8 : column_lane[12+lane];
            column_choice  = raw_column[raw_entry_lane];
            raw_use_column[32*lane +: 32] = column_choice[32*lane +: 32];
        end
    end
    wire [14:0] source_now     = config_source[event_bank];

    reg [95:0] column_row [0:4];

    always @(*) begin
        for (r = 0; r < 5; r = r + 1) begin
            if ((r == 4) && event_paced_row) begin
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
    wire       kept_start;
    wire       fresh_start;
    reg  [2:0] kept_drop;
    reg  [2:0] fresh_drop;

    wire       column_twice = (column_out_number == 6'd0) || (column_out_number == 6'd47);
    wire [5:0] kept_base    = kept_count - {5'd0, kept_pop};
    wire [3:0] fresh_base   = fresh_count - {3'd0, fresh_pop};
    wire [5:0] kept_count_next  = kept_base + (column_out ? (column_twice ? 6'd2 : 6'd1) : 6'd0);
    wire [3:0] fresh_count_next = fresh_base + (column_out ? (column_twice ? 4'd2 : 4'd1) : 4'd0);

    // The go decisions kept_start and fresh_start come from flops set a
    // cycle ahead (below). Each group of queue entries has its own copy, and
    // each copy clears itself after a go, so that synthesis keeps them apart.
    localparam KEPT_GROUPS  = 4;
    localparam FRESH_GROUPS = 2;

    reg [KEPT_GROUPS-1:0]  kept_start_group;
    reg [FRESH_GROUPS-1:0] fresh_start_group;
    reg                    kept_start_now;
    reg                    fresh_start_now;

    // Shift enables, one flop per entry (per half entry of the new-row
    // window) so that no gate drives a whole queue
    reg [KEPT_DEPTH-1:0]    kept_shift;
    reg [2*FRESH_DEPTH-1:0] fresh_shift;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_shift  <= {KEPT_DEPTH{1'b0}};
            fresh_shift <= {2*FRESH_DEPTH{1'b0}};
        end else begin
            for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
                kept_shift[i] <= kept_start_group[i/16] || (kept_shift[i] && (kept_drop != 3'd1));
            end
            for (i = 0; i < 2*FRESH_DEPTH; i = i + 1) begin
                fresh_shift[i] <= fresh_start_group[i/16] || (fresh_shift[i] && (fresh_drop != 3'd1));
            end
        end
    end

    // Fills as one-hot marks. The count moves by the new columns less the
    // pop, from -1 to +2. The moves, and the offsets from the count to the
    // entries of the next column, are decoded a cycle ahead from the column
    // tag and the drop counters, so that the queue logic starts at flops.
    reg  [63:0] kept_mark;
    reg  [15:0] fresh_mark;
    wire [1:0]  column_add  = column_out ? (column_twice ? 2'd2 : 2'd1) : 2'd0;
    reg  [3:0]  kept_move;
    reg  [3:0]  fresh_move;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_mark  <= 64'd1;
            fresh_mark <= 16'd1;
        end else begin
            kept_mark  <= ({64{kept_move[0]}} & {1'b0, kept_mark[63:1]}) | ({64{kept_move[1]}} & kept_mark)
                          | ({64{kept_move[2]}} & {kept_mark[62:0], 1'b0}) | ({64{kept_move[3]}} & {kept_mark[61:0], 2'b00});
            fresh_mark <= ({16{fresh_move[0]}} & {1'b0, fresh_mark[15:1]}) | ({16{fresh_move[1]}} & fresh_mark)
                          | ({16{fresh_move[2]}} & {fresh_mark[14:0], 1'b0}) | ({16{fresh_move[3]}} & {fresh_mark[13:0], 2'b00});
        end
    end

    // Entries that take the next column, a cycle ahead. The first entry of
    // the column is the count after this cycle less the next cycle's pop,
    // so it lies -2 to +2 from this cycle's count. Both choices of the next
    // pop are decoded, and the group's copy of the go picks one. The
    // offsets come as one-hot vectors, for a single column and for the
    // second entry of a doubled one.
    wire       column_ahead       = column_tag[4][7];
    wire       column_twice_ahead = (column_tag[4][5:0] == 6'd0) || (column_tag[4][5:0] == 6'd47);
    wire       column_soon        = column_tag[3][7];
    wire       column_twice_soon  = (column_tag[3][5:0] == 6'd0) || (column_tag[3][5:0] == 6'd47);
    wire [1:0] column_add_ahead   = column_ahead ? (column_twice_ahead ? 2'd2 : 2'd1) : 2'd0;
    wire       kept_pop_ahead     = kept_start_now || (kept_drop > 3'd1);
    wire       kept_more_ahead    = kept_start_now || (kept_drop > 3'd2);
    wire       fresh_pop_ahead    = fresh_start_now || (fresh_drop > 3'd1);
    wire       fresh_more_ahead   = fresh_start_now || (fresh_drop > 3'd2);
    wire [4:0] kept_go_offset     = 5'b00001 << ({2'd0, column_add_ahead} + 3'd1 - {2'd0, kept_pop_ahead});
    wire [4:0] kept_held_offset   = 5'b00001 << ({2'd0, column_add_ahead} + 3'd2 - {2'd0, kept_pop_ahead}
                                                 - {2'd0, kept_more_ahead});
    wire [4:0] fresh_go_offset    = 5'b00001 << ({2'd0, column_add_ahead} + 3'd1 - {2'd0, fresh_pop_ahead});
    wire [4:0] fresh_held_offset  = 5'b00001 << ({2'd0, column_add_ahead} + 3'd2 - {2'd0, fresh_pop_ahead}
                                                 - {2'd0, fresh_more_ahead});
    reg  [4:0] kept_reach_go;
    reg  [4:0] kept_reach_held;
    reg  [4:0] kept_second_go;
    reg  [4:0] kept_second_held;
    reg  [4:0] fresh_reach_go;
    reg  [4:0] fresh_reach_held;
    reg  [4:0] fresh_second_go;
    reg  [4:0] fresh_second_held;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_move         <= 4'b0010;
            fresh_move        <= 4'b0010;
            kept_reach_go     <= 5'd0;
            kept_reach_held   <= 5'd0;
            kept_second_go    <= 5'd0;
            kept_second_held  <= 5'd0;
            fresh_reach_go    <= 5'd0;
            fresh_reach_held  <= 5'd0;
            fresh_second_go   <= 5'd0;
            fresh_second_held <= 5'd0;
        end else begin
            kept_move         <= 4'b0001 << ({1'b0, column_add_ahead} + 3'd1 - {2'd0, kept_pop_ahead});
            fresh_move        <= 4'b0001 << ({1'b0, column_add_ahead} + 3'd1 - {2'd0, fresh_pop_ahead});
            kept_reach_go     <= kept_go_offset & {5{column_soon}};
            kept_reach_held   <= kept_held_offset & {5{column_soon}};
            kept_second_go    <= kept_go_offset & {5{column_soon && column_twice_soon}};
            kept_second_held  <= kept_held_offset & {5{column_soon && column_twice_soon}};
            fresh_reach_go    <= fresh_go_offset & {5{column_soon}};
            fresh_reach_held  <= fresh_held_offset & {5{column_soon}};
            fresh_second_go   <= fresh_go_offset & {5{column_soon && column_twice_soon}};
            fresh_second_held <= fresh_held_offset & {5{column_soon && column_twice_soon}};
        end
    end

    // Old form of the offsets
    wire [4:0] offset_kept_go    = 5'b00001 << ({2'd0, column_add} + 3'd1 - {2'd0, kept_pop});
    wire [4:0] offset_kept_held  = 5'b00001 << ({2'd0, column_add} + 3'd2 - {2'd0, kept_pop} - {2'd0, kept_drop > 3'd1});
    wire [4:0] offset_fresh_go   = 5'b00001 << ({2'd0, column_add} + 3'd1 - {2'd0, fresh_pop});
    wire [4:0] offset_fresh_held = 5'b00001 << ({2'd0, column_add} + 3'd2 - {2'd0, fresh_pop} - {2'd0, fresh_drop > 3'd1});

    always @(posedge clk) begin
        if (reset_n) begin
            assert (kept_move == (4'b0001 << ({1'b0, column_add} + 3'd1 - {2'd0, kept_pop})));
            assert (fresh_move == (4'b0001 << ({1'b0, column_add} + 3'd1 - {2'd0, fresh_pop})));
            assert (kept_reach_go == (offset_kept_go & {5{column_ahead}}));
            assert (kept_reach_held == (offset_kept_held & {5{column_ahead}}));
            assert (kept_second_go == (offset_kept_go & {5{column_ahead && column_twice_ahead}}));
            assert (kept_second_held == (offset_kept_held & {5{column_ahead && column_twice_ahead}}));
            assert (fresh_reach_go == (offset_fresh_go & {5{column_ahead}}));
            assert (fresh_reach_held == (offset_fresh_held & {5{column_ahead}}));
            assert (fresh_second_go == (offset_fresh_go & {5{column_ahead && column_twice_ahead}}));
            assert (fresh_second_held == (offset_fresh_held & {5{column_ahead && column_twice_ahead}}));
        end
    end

    wire [68:0] kept_mark_wide    = {2'b00, kept_mark, 3'b000};
    wire [20:0] fresh_mark_wide   = {2'b00, fresh_mark, 3'b000};
    reg  [KEPT_DEPTH-1:0]  kept_load;
    reg  [FRESH_DEPTH-1:0] fresh_load;
    reg  [KEPT_DEPTH-1:0]  kept_hit_go;
    reg  [KEPT_DEPTH-1:0]  kept_hit_held;
    reg  [FRESH_DEPTH-1:0] fresh_hit_go;
    reg  [FRESH_DEPTH-1:0] fresh_hit_held;
    integer                shift;

    always @(*) begin
        for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
            kept_hit_go[i]   = 1'b0;
            kept_hit_held[i] = 1'b0;
            for (shift = 0; shift < 5; shift = shift + 1) begin
                kept_hit_go[i]   = kept_hit_go[i] || (kept_reach_go[shift] && kept_mark_wide[i+5-shift])
                                   || (kept_second_go[shift] && kept_mark_wide[i+4-shift]);
                kept_hit_held[i] = kept_hit_held[i] || (kept_reach_held[shift] && kept_mark_wide[i+5-shift])
                                   || (kept_second_held[shift] && kept_mark_wide[i+4-shift]);
            end
        end
        for (i = 0; i < FRESH_DEPTH; i = i + 1) begin
            fresh_hit_go[i]   = 1'b0;
            fresh_hit_held[i] = 1'b0;
            for (shift = 0; shift < 5; shift = shift + 1) begin
                fresh_hit_go[i]   = fresh_hit_go[i] || (fresh_reach_go[shift] && fresh_mark_wide[i+5-shift])
                                    || (fresh_second_go[shift] && fresh_mark_wide[i+4-shift]);
                fresh_hit_held[i] = fresh_hit_held[i] || (fresh_reach_held[shift] && fresh_mark_wide[i+5-shift])
                                    || (fresh_second_held[shift] && fresh_mark_wide[i+4-shift]);
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_load  <= {KEPT_DEPTH{1'b0}};
            fresh_load <= {FRESH_DEPTH{1'b0}};
        end else begin
            for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
                kept_load[i] <= kept_start_group[i/16] ? kept_hit_go[i] : kept_hit_held[i];
            end
            for (i = 0; i < FRESH_DEPTH; i = i + 1) begin
                fresh_load[i] <= fresh_start_group[i/8] ? fresh_hit_go[i] : fresh_hit_held[i];
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
            if (kept_load[i]) begin
                kept[i] <= column_out_odd;
            end else if (kept_shift[i] && (i < KEPT_DEPTH - 1)) begin
                kept[i] <= kept[(i < KEPT_DEPTH - 1) ? i + 1 : i];
            end
        end
        for (i = 0; i < FRESH_DEPTH; i = i + 1) begin
            if (fresh_load[i]) begin
                fresh[i][47:0] <= column_out_even;
            end else if (fresh_shift[2*i] && (i < FRESH_DEPTH - 1)) begin
                fresh[i][47:0] <= fresh[(i < FRESH_DEPTH - 1) ? i + 1 : i][47:0];
            end
            if (fresh_load[i]) begin
                fresh[i][96:48] <= {column_out_bank, column_out_odd};
            end else if (fresh_shift[2*i+1] && (i < FRESH_DEPTH - 1)) begin
                fresh[i][96:48] <= fresh[(i < FRESH_DEPTH - 1) ? i + 1 : i][96:48];
            end
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            kept_count  <= 6'd0;
            fresh_count <= 4'd0;
        end else begin
            kept_count  <= kept_count_next;
            fresh_count <= fresh_count_next;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (kept_shift == {KEPT_DEPTH{kept_pop}});
            assert (fresh_shift == {2*FRESH_DEPTH{fresh_pop}});
            assert (kept_mark == (64'd1 << kept_count));
            assert (fresh_mark == (16'd1 << fresh_count));
            for (i = 0; i < KEPT_DEPTH; i = i + 1) begin
                assert (kept_load[i] == (column_out && ((kept_base == i[5:0])
                                                        || (column_twice && (kept_base + 6'd1 == i[5:0])))));
            end
            for (i = 0; i < FRESH_DEPTH; i = i + 1) begin
                assert (fresh_load[i] == (column_out && ((fresh_base == i[3:0])
                                                         || (column_twice && (fresh_base + 4'd1 == i[3:0])))));
            end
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
    reg       kept_bank;
    reg [4:0] kept_word_left;
    wire [3:0] low_room;

    // Bank of the oldest column in the new-row window, and its top-row
    // flag, a cycle ahead
    wire fresh_first_bank = fresh_load[0] ? column_out_bank : fresh_shift[1] ? fresh[1][96] : fresh[0][96];
    wire event_bank_ahead = pass_begin ? !event_bank : event_bank;
    wire fresh_empty_next = (fresh_move[0] && fresh_mark[1]) || (fresh_move[1] && fresh_mark[0]);
    wire fresh_bank_ahead = !fresh_empty_next ? fresh_first_bank : event_bank_ahead;
    wire top_ahead        = (plan_take && (plan_bank == fresh_bank_ahead)) ? plan_top : config_top[fresh_bank_ahead];
    reg  fresh_bank;
    reg  fresh_top;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fresh_bank <= 1'b0;
            fresh_top  <= 1'b0;
        end else begin
            fresh_bank <= fresh_bank_ahead;
            fresh_top  <= top_ahead;
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (fresh_bank == ((fresh_count != 4'd0) ? fresh[0][96] : event_bank));
            assert (fresh_top == config_top[fresh_bank]);
        end
    end

    // Slot settings of the new-row window's bank and the go decisions, all
    // registered a cycle ahead (below)
    reg       fresh_kept_pop;
    reg [3:0] fresh_slots;
    reg [3:0] low_go;

    wire fresh_go = fresh_start_now;
    wire kept_go  = kept_start_now && !fresh_kept_pop;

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
            if (kept_start) begin
                kept_drop <= (kept_word == 4'd15) ? 3'd5 : 3'd3;
                kept_word <= kept_word + 4'd1;
            end else if (kept_drop != 3'd0) begin
                kept_drop <= kept_drop - 3'd1;
            end
        end
    end

    assign fresh_start = fresh_go;
    assign kept_start  = kept_start_now;
    assign fresh_pop   = fresh_drop != 3'd0;
    assign kept_pop    = kept_drop != 3'd0;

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
                .row_top      ((g == 1) && fresh_top),
                .row_bottom   ((g == 0) && kept_go),
                .kept_columns (window_kept),
                .even_columns (window_even),
                .odd_columns  (window_odd),
                .lowpass      (low_value[g])
            );

            wire go   = low_go[g];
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

    // Store state and new word of each slot as they will be next cycle,
    // for the take selects below
    reg  [2:0] low_valid_ahead [0:3];
    reg  [4:0] low_word_ahead [0:3][0:2];
    wire [4:0] low_new_word_ahead [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_low_store
            wire       write = low_write[1][g] && !low_write_taken[g];
            reg  [1:0] free;
            reg  [2:0] held;
            wire       parity = low_parity[g] ^ (low_write_word[1][g] < low_last_word[g]);

            assign low_new_word[g] = {parity, low_write_word[1][g]};

            wire       parity_kept = low_write[1][g] ? parity : low_parity[g];
            wire [3:0] last_kept   = low_write[1][g] ? low_write_word[1][g] : low_last_word[g];

            assign low_new_word_ahead[g] = {parity_kept ^ (low_write_word[0][g] < last_kept), low_write_word[0][g]};

            always @(*) begin
                for (e = 0; e < 3; e = e + 1) begin
                    low_valid_ahead[g][e] = low_store_valid[g][e] && !low_take[g][e];
                    low_word_ahead[g][e]  = low_store_word[g][e];
                    if (write && (free == e[1:0])) begin
                        low_valid_ahead[g][e] = 1'b1;
                        low_word_ahead[g][e]  = low_new_word[g];
                    end
                end
            end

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
                    low_store_valid[g] <= low_valid_ahead[g];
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
    // ------------------------------------------------------------------------
    // Go decisions, a cycle ahead
    // ------------------------------------------------------------------------

    // The plan bank is written at plan_take, so the slot settings pass the
    // written values through in that cycle. The plan's roles come late, so
    // the decisions below are made for the stored settings and for each
    // value of the plan's two slot bits, which only select at the end.
    wire       plan_writes_fresh     = plan_take && (plan_bank == fresh_bank_ahead);
    wire       stored_kept_only      = config_kept_only[fresh_bank_ahead];
    wire       stored_kept_pop       = config_kept_pop[fresh_bank_ahead] && !stored_kept_only;
    wire [3:0] stored_slots          = config_slot_valid[fresh_bank_ahead] & {3'b111, !stored_kept_only};
    wire       plan_kept_pop         = role_synth && !role_synth_start && !role_kept_only;
    wire       fresh_kept_pop_ahead  = plan_writes_fresh ? plan_kept_pop : stored_kept_pop;
    wire [3:0] fresh_slots_ahead     = plan_writes_fresh ? {{3{role_synth}}, plan_kept_pop} : stored_slots;

    always @(posedge clk) begin
        if (reset_n && plan_writes_fresh) begin
            assert (plan_kept_pop == (plan_slot0 && !role_kept_only));
        end
    end

    // Room of each slot after this cycle's writes and takes
    reg  [3:0] room_ahead;
    reg  [2:0] held_ahead;

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            low_go[r]  = (r == 0) ? (kept_go || (fresh_go && fresh_slots[0])) : (fresh_go && fresh_slots[r]);
            held_ahead = {2'd0, low_go[r]} + {2'd0, low_write[0][r]};
            for (e = 0; e < 3; e = e + 1) begin
                held_ahead = held_ahead + {2'd0, low_valid_ahead[r][e]};
            end
            room_ahead[r] = held_ahead <= 3'd2;
        end
    end

    wire [4:0] kept_word_left_ahead = (pass_begin && config_kept_only[!event_bank]) ? 5'd16
                                    : kept_go ? kept_word_left - 5'd1 : kept_word_left;
    wire       kept_drop_clear      = !kept_start_now && (kept_drop <= 3'd1);
    wire       fresh_drop_clear     = !fresh_start_now && (fresh_drop <= 3'd1);

    // Fills of at least five after this cycle, from the one-hot fills and
    // moves rather than from the counts
    wire       fresh_five_next      = (fresh_move[0] && (fresh_mark[5:0] == 6'd0)) || (fresh_move[1] && (fresh_mark[4:0] == 5'd0))
                                      || (fresh_move[2] && (fresh_mark[3:0] == 4'd0)) || (fresh_move[3] && (fresh_mark[2:0] == 3'd0));
    wire       kept_five_next       = (kept_move[0] && (kept_mark[5:0] == 6'd0)) || (kept_move[1] && (kept_mark[4:0] == 5'd0))
                                      || (kept_move[2] && (kept_mark[3:0] == 4'd0)) || (kept_move[3] && (kept_mark[2:0] == 3'd0));
    wire       fresh_fill_ready     = fresh_five_next && fresh_drop_clear;
    wire       kept_fill_ready      = kept_five_next && kept_drop_clear;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (fresh_empty_next == (fresh_count_next == 4'd0));
            assert (fresh_five_next == (fresh_count_next >= 4'd5));
            assert (kept_five_next == (kept_count_next >= 6'd5));
        end
    end

    wire       kept_word_ready      = (kept_word_left_ahead != 5'd0) && kept_fill_ready && room_ahead[0];

    // Stored settings
    wire       fresh_go_stored      = fresh_fill_ready && (!stored_kept_pop || kept_fill_ready)
                                      && ((room_ahead & stored_slots) == stored_slots);
    wire       kept_start_stored    = stored_kept_pop ? fresh_go_stored : kept_word_ready;

    // Settings being written, for each value of plan_kept_pop
    wire       fresh_room_plan      = !role_synth || (room_ahead[3:1] == 3'b111);
    wire       fresh_go_pop         = fresh_fill_ready && kept_fill_ready && room_ahead[0] && fresh_room_plan;
    wire       fresh_go_alone       = fresh_fill_ready && fresh_room_plan;
    wire       fresh_go_plan        = plan_kept_pop ? fresh_go_pop : fresh_go_alone;
    wire       kept_start_plan      = plan_kept_pop ? fresh_go_pop : kept_word_ready;

    wire       fresh_go_ahead       = plan_writes_fresh ? fresh_go_plan : fresh_go_stored;
    wire       kept_start_ahead     = plan_writes_fresh ? kept_start_plan : kept_start_stored;

    always @(posedge clk) begin
        if (reset_n) begin
            assert (fresh_go_ahead == ((fresh_count_next >= 4'd5) && fresh_drop_clear
                                       && (!fresh_kept_pop_ahead || ((kept_count_next >= 6'd5) && kept_drop_clear))
                                       && ((room_ahead & fresh_slots_ahead) == fresh_slots_ahead)));
            assert (kept_start_ahead == ((fresh_go_ahead && fresh_kept_pop_ahead)
                                         || ((kept_word_left_ahead != 5'd0) && (kept_count_next >= 6'd5) && kept_drop_clear
                                             && !fresh_kept_pop_ahead && room_ahead[0])));
        end
    end

    // A go is never followed by a go, so each group copy loads the decision
    // only when it is clear itself
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            fresh_kept_pop    <= 1'b0;
            fresh_slots       <= 4'd0;
            fresh_start_now   <= 1'b0;
            kept_start_now    <= 1'b0;
            kept_start_group  <= {KEPT_GROUPS{1'b0}};
            fresh_start_group <= {FRESH_GROUPS{1'b0}};
        end else begin
            fresh_kept_pop  <= fresh_kept_pop_ahead;
            fresh_slots     <= fresh_slots_ahead;
            fresh_start_now <= fresh_go_ahead;
            kept_start_now  <= kept_start_ahead;
            for (i = 0; i < KEPT_GROUPS; i = i + 1) begin
                kept_start_group[i] <= kept_start_ahead && !kept_start_group[i];
            end
            for (i = 0; i < FRESH_GROUPS; i = i + 1) begin
                fresh_start_group[i] <= fresh_go_ahead && !fresh_start_group[i];
            end
        end
    end

    // Old form of the go decisions
    wire       check_kept_pop = config_kept_pop[fresh_bank] && !config_kept_only[fresh_bank];
    wire [3:0] check_slots    = config_slot_valid[fresh_bank] & {3'b111, !config_kept_only[fresh_bank]};
    wire       check_fresh_go = (fresh_count >= 4'd5) && (fresh_drop == 3'd0)
                                && (!check_kept_pop || ((kept_count >= 6'd5) && (kept_drop == 3'd0)))
                                && ((low_room & check_slots) == check_slots);
    wire       check_kept_go  = (kept_word_left != 5'd0) && (kept_count >= 6'd5) && (kept_drop == 3'd0)
                                && !check_kept_pop && low_room[0];

    always @(posedge clk) begin
        if (reset_n) begin
            assert (fresh_kept_pop == check_kept_pop);
            assert (fresh_slots == check_slots);
            assert (fresh_start_now == check_fresh_go);
            assert (kept_start_now == ((check_fresh_go && check_kept_pop) || check_kept_go));
            assert (kept_go == check_kept_go);
            assert (kept_start_group == {KEPT_GROUPS{kept_start_now}});
            assert (fresh_start_group == {FRESH_GROUPS{fresh_start_now}});
        end
    end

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


    generate
        for (g = 0; g < 2; g = g + 1) begin : g_detail
            wire       slot_time  = work_next && detail_soon[g];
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

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (slot_time == (input_work_next && ((input_cycle_next == 5'd3)
                                                              || (input_cycle_next == ((g == 0) ? 5'd16 : 5'd10)))));
                end
            end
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
    // only takes words from macro e mod 2. The entry strobes are decoded a
    // cycle before the data arrives.
    reg [7:0] detail_hit [0:3];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            for (r = 0; r < 4; r = r + 1) begin
                detail_hit[r] <= 8'd0;
            end
        end else begin
            for (r = 0; r < 4; r = r + 1) begin
                for (e = 0; e < 8; e = e + 1) begin
                    detail_hit[r][e] <= arrive_detail[e%2][1] && (arrive_detail_slot[e%2][1] == r[1:0])
                                        && (arrive_detail_tag[e%2][1][2:0] == e[2:0]);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            for (r = 0; r < 4; r = r + 1) begin
                for (e = 0; e < 8; e = e + 1) begin
                    assert (detail_hit[r][e] == (arrive_detail[e%2][2] && (arrive_detail_slot[e%2][2] == r[1:0])
                                                 && (arrive_detail_tag[e%2][2][2:0] == e[2:0])));
                end
            end
        end
    end
    always @(posedge clk) begin
        for (r = 0; r < 4; r = r + 1) begin
            for (e = 0; e < 8; e = e + 1) begin
                if (detail_hit[r][e]) begin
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
                    if (detail_hit[r][e]) begin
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
                if (detail_hit[r][e]) begin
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
    reg  [83:0] extract_select [0:1];
    reg  [6:0]  final_place [0:1];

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

            // Slot and word pair of the entry that goes on next cycle, from
            // the queue's next state and the next cycle's arrivals. One copy
            // per detail field drives the field selects below.
            reg [2:0] count_ahead;
            reg [6:0] queue_ahead;
            reg [6:0] arrival_ahead;
            reg [6:0] entry_ahead;
            integer   order;
            integer   slot_ahead;

            always @(*) begin
                count_ahead = wait_count[g] + wait_in_count[g] - {2'd0, final_valid[g]};
                if (wait_count[g] > 3'd1) begin
                    queue_ahead = wait_entry[g][1][6:0];
                end else if ((wait_count[g] == 3'd1) && (wait_in_count[g] != 3'd0)) begin
                    queue_ahead = wait_in[g][0][6:0];
                end else if ((wait_count[g] == 3'd0) && (wait_in_count[g] > 3'd1)) begin
                    queue_ahead = wait_in[g][1][6:0];
                end else begin
                    queue_ahead = wait_entry[g][0][6:0];
                end
                arrival_ahead = 7'd0;
                for (order = 3; order >= 0; order = order - 1) begin
                    slot_ahead = ready_line_last[g][0] ? ((order + 1) % 4) : order;
                    if (ready_line_mask[g][0][slot_ahead]) begin
                        arrival_ahead = {slot_ahead[1:0], ready_line_word[g][0][5*slot_ahead +: 5]};
                    end
                end
                entry_ahead = (count_ahead != 3'd0) ? queue_ahead : arrival_ahead;
            end

            (* keep *)
            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    extract_select[g] <= 84'd0;
                    final_place[g]    <= 7'd0;
                end else begin
                    extract_select[g] <= {6{entry_ahead[6:5], {4{entry_ahead[3:1]}}}};
                    final_place[g]    <= entry_ahead;
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (extract_select[g] == {6{final_entry[g][6:5], {4{final_entry[g][3:1]}}}});
                    assert (final_place[g] == final_entry[g][6:0]);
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
            wire [77:0]  fields;
            genvar       f;

            for (f = 0; f < 6; f = f + 1) begin : g_field
                wire [1:0]  field_slot = extract_select[g][14*f+12 +: 2];
                wire [51:0] slot_value;
                genvar      n;

                // Word pair first, in each slot with its own copy of the
                // pair, then the slot
                for (n = 0; n < 4; n = n + 1) begin : g_slot
                    wire [2:0]    field_pair = extract_select[g][14*f+3*n +: 3];
                    wire [511:0]  slot_row   = {detail_store[n][7], detail_store[n][6],
                                                detail_store[n][5], detail_store[n][4],
                                                detail_store[n][3], detail_store[n][2],
                                                detail_store[n][1], detail_store[n][0]};
                    wire [1023:0] slot_twice = {slot_row, slot_row};
                    reg  [12:0]   pair_value;

                    always @(*) begin
                        case (field_pair)
                            3'd0:    pair_value = slot_twice[(78 * (0 + g)) % 512 + 13 * f +: 13];
                            3'd1:    pair_value = slot_twice[(78 * (2 + g)) % 512 + 13 * f +: 13];
                            3'd2:    pair_value = slot_twice[(78 * (4 + g)) % 512 + 13 * f +: 13];
                            3'd3:    pair_value = slot_twice[(78 * (6 + g)) % 512 + 13 * f +: 13];
                            3'd4:    pair_value = slot_twice[(78 * (8 + g)) % 512 + 13 * f +: 13];
                            3'd5:    pair_value = slot_twice[(78 * (10 + g)) % 512 + 13 * f +: 13];
                            3'd6:    pair_value = slot_twice[(78 * (12 + g)) % 512 + 13 * f +: 13];
                            default: pair_value = slot_twice[(78 * (14 + g)) % 512 + 13 * f +: 13];
                        endcase
                    end

                    assign slot_value[13*n +: 13] = pair_value;
                end

                wire [12:0] field_value = slot_value[13*field_slot +: 13];

                assign fields[13*f +: 13] = field_value;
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
    // written, straight from the datapath. The selects are registered a
    // cycle ahead from the entry that leaves the wait queue and from the
    // store state of the next cycle, so extract_slot drives no wide select.
    reg [71:0] take_value [0:1];
    integer    part;
    reg        take_bank [0:1];
    reg        take_found [0:1];
    reg        take_direct [0:1];

    reg [3:0]  take_low [0:1];
    reg [11:0] take_store [0:1];
    reg [23:0] take_low_copy [0:1];
    reg [71:0] take_store_copy [0:1];
    reg [11:0] take_clear [0:1];
    reg [3:0]  take_bypass [0:1];
    reg        take_hit [0:1];

    generate
        for (g = 0; g < 2; g = g + 1) begin : g_take_ahead
            wire [1:0] slot = final_place[g][6:5];
            wire [4:0] word = final_place[g][4:0];
            reg  [3:0]  low_ahead;
            reg  [11:0] store_ahead;
            reg  [11:0] match_ahead;
            reg  [3:0]  bypass_ahead;

            always @(*) begin
                for (r = 0; r < 4; r = r + 1) begin
                    for (e = 0; e < 3; e = e + 1) begin
                        match_ahead[3*r+e] = (slot == r[1:0]) && low_valid_ahead[r][e]
                                             && (low_word_ahead[r][e] == word);
                    end
                    store_ahead[3*r+2] = match_ahead[3*r+2];
                    store_ahead[3*r+1] = match_ahead[3*r+1] && !match_ahead[3*r+2];
                    store_ahead[3*r]   = match_ahead[3*r] && !match_ahead[3*r+1] && !match_ahead[3*r+2];
                    low_ahead[r]       = (slot == r[1:0]) && (match_ahead[3*r +: 3] == 3'd0);
                    bypass_ahead[r]    = (slot == r[1:0]) && low_write[0][r] && (low_new_word_ahead[r] == word);
                end
            end

            always @(posedge clk) begin
                take_low[g]   <= low_ahead;
                take_store[g] <= store_ahead;
            end

            // One copy of the selects per pixel of the word, marked keep so
            // that synthesis does not merge them back into one driver of 72
            // loads.
            (* keep *)
            always @(posedge clk) begin
                take_low_copy[g]   <= {6{low_ahead}};
                take_store_copy[g] <= {6{store_ahead}};
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    take_clear[g]  <= 12'd0;
                    take_bypass[g] <= 4'd0;
                    take_hit[g]    <= 1'b0;
                end else begin
                    take_clear[g]  <= final_valid[g] ? match_ahead : 12'd0;
                    take_bypass[g] <= final_valid[g] ? bypass_ahead : 4'd0;
                    take_hit[g]    <= bypass_ahead != 4'd0;
                end
            end
        end
    endgenerate

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            low_take[r] = take_clear[0][3*r +: 3] | take_clear[1][3*r +: 3];
        end
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            take_value[g2]  = 72'd0;
            take_bank[g2]   = 1'b0;
            for (r = 0; r < 4; r = r + 1) begin
                take_bank[g2] = take_bank[g2] | (take_low[g2][r] & low_write_bank[1][r]);
                for (e = 0; e < 3; e = e + 1) begin
                    take_bank[g2] = take_bank[g2] | (take_store[g2][3*r+e] & low_store_bank[r][e]);
                end
            end
            for (part = 0; part < 6; part = part + 1) begin
                for (r = 0; r < 4; r = r + 1) begin
                    take_value[g2][12*part +: 12] = take_value[g2][12*part +: 12]
                        | ({12{take_low_copy[g2][4*part+r]}} & low_value[r][12*part +: 12]);
                    for (e = 0; e < 3; e = e + 1) begin
                        take_value[g2][12*part +: 12] = take_value[g2][12*part +: 12]
                            | ({12{take_store_copy[g2][12*part+3*r+e]}} & low_store[r][e][12*part +: 12]);
                    end
                end
            end
            take_direct[g2] = take_hit[g2];
            take_found[g2]  = take_hit[g2] || (take_low[g2] == 4'd0);
        end
    end

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_taken
            assign low_write_taken[g] = take_bypass[0][g] || take_bypass[1][g];
        end
    endgenerate

    // Old form of the take, against which the registered selects are checked
    reg [71:0] check_value [0:1];
    reg        check_bank [0:1];
    reg        check_found [0:1];
    reg        check_direct [0:1];
    reg [2:0]  check_take [0:3];

    always @(*) begin
        for (r = 0; r < 4; r = r + 1) begin
            check_take[r] = 3'd0;
        end
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            check_value[g2]  = low_value[extract_slot[g2]];
            check_bank[g2]   = low_write_bank[1][extract_slot[g2]];
            check_found[g2]  = 1'b0;
            check_direct[g2] = 1'b0;
            if (low_write[1][extract_slot[g2]] && (low_new_word[extract_slot[g2]] == extract_word[g2])) begin
                check_found[g2]  = 1'b1;
                check_direct[g2] = 1'b1;
            end
            for (e = 0; e < 3; e = e + 1) begin
                if (low_store_valid[extract_slot[g2]][e] && (low_store_word[extract_slot[g2]][e] == extract_word[g2])) begin
                    check_value[g2] = low_store[extract_slot[g2]][e];
                    check_bank[g2]  = low_store_bank[extract_slot[g2]][e];
                    check_found[g2] = 1'b1;
                    if (extract_valid[g2]) begin
                        check_take[extract_slot[g2]][e] = 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
                assert (take_low_copy[g2] == {6{take_low[g2]}});
                assert (take_store_copy[g2] == {6{take_store[g2]}});
                assert (take_value[g2] === check_value[g2]);
                assert (take_bank[g2] == check_bank[g2]);
                assert (take_found[g2] == check_found[g2]);
                assert (take_direct[g2] == check_direct[g2]);
            end
            for (r = 0; r < 4; r = r + 1) begin
                assert (low_take[r] == check_take[r]);
                assert (low_write_taken[r] == ((extract_valid[0] && check_direct[0] && (extract_slot[0] == r))
                                               || (extract_valid[1] && check_direct[1] && (extract_slot[1] == r))));
            end
        end
    end

    // Lowpass plus detail, clipped to 0 .. 1023, with the clip flag on top.
    // Bits 5 to 9 and 10 to 13 of the sum are added for both carries in and
    // picked by the carry, which halves the longest carry chain.
    function automatic [10:0] add_clip;
        input [11:0] low;
        input [12:0] detail;
        reg   [5:0]  bottom;
        reg   [5:0]  middle_plain;
        reg   [5:0]  middle_carry;
        reg   [3:0]  top_plain;
        reg   [3:0]  top_carry;
        reg          carry;
        reg   [9:0]  total;
        reg          fits;
        reg          negative;
        begin
            bottom       = {1'b0, low[4:0]} + {1'b0, detail[4:0]};
            middle_plain = {1'b0, low[9:5]} + {1'b0, detail[9:5]};
            middle_carry = {1'b0, low[9:5]} + {1'b0, detail[9:5]} + 6'd1;
            top_plain    = {{2{low[11]}}, low[11:10]} + {detail[12], detail[12:10]};
            top_carry    = {{2{low[11]}}, low[11:10]} + {detail[12], detail[12:10]} + 4'd1;
            carry        = bottom[5] ? middle_carry[5] : middle_plain[5];
            total        = {bottom[5] ? middle_carry[4:0] : middle_plain[4:0], bottom[4:0]};
            fits         = carry ? (top_carry == 4'd0) : (top_plain == 4'd0);
            negative     = carry ? top_carry[3] : top_plain[3];
            add_clip     = {!fits, fits ? total : {10{!negative}}};
        end
    endfunction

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
                for (i = 0; i < 6; i = i + 1) begin
                    {clipped[i], pixels_packed[10*i +: 10]} = add_clip(take_value[g][12*i +: 12], extract_detail[g][13*i +: 13]);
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
    function automatic later;
        input [7:0] first;
        input [7:0] second;
        reg   [7:0] gap;
        begin
            gap   = first - second;
            later = !gap[7] && (gap != 8'd0);
        end
    endfunction

    function automatic two_or_more;
        input [5:0] flags;
        integer     k;
        reg         seen;
        begin
            seen        = 1'b0;
            two_or_more = 1'b0;
            for (k = 0; k < 6; k = k + 1) begin
                two_or_more = two_or_more || (seen && flags[k]);
                seen        = seen || flags[k];
            end
        end
    endfunction

    localparam QUEUE_DEPTH = 4;

    reg [5:0]  place_order [0:1][0:QUEUE_DEPTH-1];
    reg [7:0]  place_ready [0:1][0:QUEUE_DEPTH-1];
    reg [2:0]  place_count [0:1];
    reg [72:0] finished_entry [0:1][0:QUEUE_DEPTH-1];
    reg [7:0]  finished_ready [0:1][0:QUEUE_DEPTH-1];
    reg [2:0]  finished_count [0:1];
    reg [1:0]  place_stored;
    reg [1:0]  finished_stored;
    reg [1:0]  place_head_stored;
    reg [3:0]  finished_fill [0:1];

    // The finished queue is a ring, so that a take moves only the head and
    // never the entries. Head and tail are one-hot, one copy per group of
    // loads (low data half, high data half, address and stamps). Each copy
    // turns from its own value, so that synthesis keeps them apart. The
    // write strobes of the entries are registered a cycle ahead.
    reg [3:0]  finished_head [0:1][0:2];
    reg [3:0]  finished_tail [0:1][0:2];
    reg [3:0]  finished_write [0:1][0:2];

    // New in-place words of a macro (of the working choice), their order
    // among this cycle's words and the first of them, and the count of the
    // idle choice
    reg [72:0] place_word [0:1][0:5];
    reg [2:0]  place_rank [0:1][0:5];
    reg [2:0]  place_in_count [0:1];
    reg [2:0]  place_idle_count [0:1];
    reg [72:0] place_first [0:1];

    always @(*) begin
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            place_in_count[g2]   = 3'd0;
            place_idle_count[g2] = 3'd0;
            place_first[g2]      = 73'd0;
            for (i = 0; i < 6; i = i + 1) begin
                place_word[g2][i]    = {raw_word_base + i[8:0], raw_step_vector[64*(2*i+g2) +: 64]};
                place_rank[g2][i]    = place_in_count[g2];
                place_in_count[g2]   = place_in_count[g2] + {2'd0, inplace_work[2*i+g2]};
                place_idle_count[g2] = place_idle_count[g2] + {2'd0, inplace_idle[2*i+g2]};
            end
            for (i = 5; i >= 0; i = i - 1) begin
                if (inplace_work[2*i+g2]) begin
                    place_first[g2] = place_word[g2][i];
                end
            end
        end
    end

    // Queued in-place words are kept by word number, and the queue holds
    // only the one-hot word number, so that the take and the queue order
    // stay off the 73-bit words. A word is written in the cycle its column
    // is ready, whether it waits or leaves at once.
    reg [72:0] place_saved [0:1][0:5];

    always @(posedge clk) begin
        for (g2 = 0; g2 < 2; g2 = g2 + 1) begin
            for (i = 0; i < 6; i = i + 1) begin
                if (inplace_work[2*i+g2]) begin
                    place_saved[g2][i] <= place_word[g2][i];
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

            wire       place_head_work  = place_stored[g] || (place_in_count[g] != 3'd0);
            wire       place_head_idle  = place_stored[g] || (place_idle_count[g] != 3'd0);
            wire       place_head_valid = late_idle ? place_head_idle : place_head_work;
            reg  [72:0] place_saved_head;

            always @(*) begin
                place_saved_head = 73'd0;
                for (i = 0; i < 6; i = i + 1) begin
                    place_saved_head = place_saved_head | ({73{place_order[g][0][i]}} & place_saved[g][i]);
                end
            end

            wire [72:0] place_head = place_head_stored[g] ? place_saved_head : place_first[g];

            // Head and second entry of the finished ring
            reg  [72:0] finished_first;
            reg  [7:0]  finished_first_ready;
            reg  [7:0]  finished_second_ready;

            always @(*) begin
                finished_first        = 73'd0;
                finished_first_ready  = 8'd0;
                finished_second_ready = 8'd0;
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    finished_first[31:0]  = finished_first[31:0] | ({32{finished_head[g][0][i]}} & finished_entry[g][i][31:0]);
                    finished_first[63:32] = finished_first[63:32] | ({32{finished_head[g][1][i]}} & finished_entry[g][i][63:32]);
                    finished_first[72:64] = finished_first[72:64] | ({9{finished_head[g][2][i]}} & finished_entry[g][i][72:64]);
                    finished_first_ready  = finished_first_ready | ({8{finished_head[g][2][i]}} & finished_ready[g][i]);
                    finished_second_ready = finished_second_ready
                                            | ({8{finished_head[g][2][(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH]}} & finished_ready[g][i]);
                end
            end

            wire        pixel_stored     = finished_stored[g];
            wire        pixel_head_valid = pixel_stored || pixel_valid[g];
            wire [72:0] pixel_head       = finished_fill[g][0] ? finished_first : {pixel_address[g], pixel_data[g]};

            // Ready compares of this cycle's heads, the form against which
            // place_blocked is checked
            wire [7:0] place_new_ready = tick_place[g];
            wire [3:0] after_pixel     = {later(place_ready[g][0], finished_first_ready),
                                          later(place_ready[g][0], pixel_ready_stamp[g]),
                                          later(place_new_ready, finished_first_ready),
                                          later(place_new_ready, pixel_ready_stamp[g])};
            wire [2:0] after_stored    = {later(place_ready[g][0], extract_ready_stamp[g]),
                                          later(place_ready[g][0], wait_entry[g][0][14:7]),
                                          later(place_ready[g][0], ready_line_stamp[g][1])};
            wire [2:0] after_new       = {later(place_new_ready, extract_ready_stamp[g]),
                                          later(place_new_ready, wait_entry[g][0][14:7]),
                                          later(place_new_ready, ready_line_stamp[g][1])};
            wire [2:0] after_pending   = place_stored[g] ? after_stored : after_new;
            wire       place_behind    = pixel_head_valid && after_pixel[{place_stored[g], pixel_stored}];
            wire       place_waits     = pending_valid && (extract_valid[g] ? after_pending[2]
                                                           : (wait_count[g] != 3'd0) ? after_pending[1] : after_pending[0]);

            // Whether the in-place head must wait, registered a cycle ahead
            // (below), so that the take is one gate after the new words
            reg place_blocked;

            // The choices differ only when the queue is empty and every new
            // word waits on frame_work_next. Then the idle choice takes
            // nothing and the queue stays empty, so the queue entries are
            // loaded from the working choice alone.
            wire take_place_work = place_head_work && !place_blocked;
            wire take_place_idle = place_head_idle && !place_blocked;
            wire take_pixel_work = !take_place_work && pixel_head_valid;
            wire take_pixel_idle = !take_place_idle && pixel_head_valid;

            assign take_place[g] = late_idle ? take_place_idle : take_place_work;
            assign take_pixel[g] = late_idle ? take_pixel_idle : take_pixel_work;
            assign push_valid[g] = take_place[g] || take_pixel[g];
            assign push_word[g]  = late_idle ? (take_place_idle ? place_head : pixel_head)
                                             : (take_place_work ? place_head : pixel_head);

            // In-place queue: entries after the pop, then this cycle's words.
            // Every next state is made for both outcomes of the take, which
            // only selects at the flops.
            wire [2:0] place_kept = place_count[g] - {2'd0, take_place_work && place_stored[g]};
            wire [2:0] place_skip = {2'd0, take_place_work && !place_stored[g]};
            wire [2:0] skip_idle  = {2'd0, take_place_idle && !place_stored[g]};

            // New word e goes to entry place_rank + place_count, one lower
            // after a take (15 for the one that leaves at once). At most one
            // word hits an entry, so the words are simply ORed.
            reg [3:0]             place_slot [0:5];
            reg [3:0]             place_stay [0:5];
            reg                   hit_taken;
            reg                   hit_held;
            reg [QUEUE_DEPTH-1:0] load_taken;
            reg [QUEUE_DEPTH-1:0] load_held;
            reg [5:0]             word_taken [0:QUEUE_DEPTH-1];
            reg [5:0]             word_held [0:QUEUE_DEPTH-1];

            always @(*) begin
                for (e = 0; e < 6; e = e + 1) begin
                    place_slot[e] = {1'b0, place_rank[g][e]} + {1'b0, place_kept} - {1'b0, place_skip};
                    place_stay[e] = {1'b0, place_rank[g][e]} + {1'b0, place_count[g]};
                end
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    load_taken[i] = 1'b0;
                    load_held[i]  = 1'b0;
                    word_taken[i] = 6'd0;
                    word_held[i]  = 6'd0;
                    for (e = 0; e < 6; e = e + 1) begin
                        hit_taken     = inplace_work[2*e+g] && (place_stay[e] == i[3:0] + 4'd1);
                        hit_held      = inplace_work[2*e+g] && (place_stay[e] == i[3:0]);
                        load_taken[i] = load_taken[i] || hit_taken;
                        load_held[i]  = load_held[i] || hit_held;
                        word_taken[i] = word_taken[i] | ({6{hit_taken}} & (6'd1 << e));
                        word_held[i]  = word_held[i] | ({6{hit_held}} & (6'd1 << e));
                    end
                end
            end

            // Counts and head flags for each outcome of the take. The idle
            // choice takes only when the working one does.
            wire [2:0] place_sum_work   = place_count[g] + place_in_count[g];
            wire [2:0] place_sum_idle   = place_count[g] + place_idle_count[g];
            wire [2:0] place_less_work  = place_sum_work - 3'd1;
            wire [2:0] place_less_idle  = place_sum_idle - 3'd1;
            wire [2:0] place_count_left = place_count[g] - {2'd0, place_stored[g]};
            wire [2:0] place_new_skip   = {2'd0, !place_stored[g]};

            wire [2:0] place_next_work  = take_place_work ? place_less_work : place_sum_work;
            wire [2:0] place_next_idle  = take_place_idle ? place_less_idle : place_sum_idle;
            wire [2:0] place_count_next = late_idle ? place_next_idle : place_next_work;

            wire stored_work = take_place_work ? (place_less_work != 3'd0) : (place_sum_work != 3'd0);
            wire stored_idle = take_place_idle ? (place_less_idle != 3'd0) : (place_sum_idle != 3'd0);

            wire head_work_taken = (place_count_left != 3'd0) || (place_in_count[g] > place_new_skip);
            wire head_idle_taken = (place_count_left != 3'd0) || (place_idle_count[g] > place_new_skip);
            wire head_work_held  = (place_count[g] != 3'd0) || (place_in_count[g] != 3'd0);
            wire head_idle_held  = (place_count[g] != 3'd0) || (place_idle_count[g] != 3'd0);
            wire head_work_next  = take_place_work ? head_work_taken : head_work_held;
            wire head_idle_next  = take_place_idle ? head_idle_taken : head_idle_held;
            wire place_head_next = late_idle ? head_idle_next : head_work_next;

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (place_next_work == place_kept + place_in_count[g] - place_skip);
                    assert (place_next_idle == place_kept + place_idle_count[g] - skip_idle);
                    assert (head_work_next == ((place_kept != 3'd0) || (place_in_count[g] > place_skip)));
                    assert (head_idle_next == ((place_kept != 3'd0) || (place_idle_count[g] > skip_idle)));
                end
            end

            wire [2:0] finished_count_next = finished_count[g] + {2'd0, pixel_valid[g]} - {2'd0, take_pixel[g]};

            // Queue heads select from a flop, not from the counts. The wide
            // head selects have their own flops (place_head_stored, and the
            // fill of the finished queue), built from other terms so that
            // synthesis keeps them apart from the stored flags.
            wire pixel_in  = pixel_valid[g] && !take_pixel[g];
            wire pixel_out = take_pixel[g] && !pixel_valid[g];

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    place_count[g]       <= 3'd0;
                    finished_count[g]    <= 3'd0;
                    place_stored[g]      <= 1'b0;
                    finished_stored[g]   <= 1'b0;
                    place_head_stored[g] <= 1'b0;
                    finished_fill[g]     <= 4'd0;
                end else begin
                    place_count[g]       <= place_count_next;
                    finished_count[g]    <= finished_count_next;
                    place_stored[g]      <= late_idle ? stored_idle : stored_work;
                    finished_stored[g]   <= finished_count_next != 3'd0;
                    place_head_stored[g] <= place_head_next;
                    if (pixel_in) begin
                        finished_fill[g] <= {finished_fill[g][2:0], 1'b1};
                    end else if (pixel_out) begin
                        finished_fill[g] <= {1'b0, finished_fill[g][3:1]};
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (place_stored[g] == (place_count[g] != 3'd0));
                    assert (finished_stored[g] == (finished_count[g] != 3'd0));
                    assert (place_head_stored[g] == place_stored[g]);
                    assert (finished_fill[g] == ~(4'hf << finished_count[g]));
                    assert (take_place[g] == (place_head_valid
                                              && (!pixel_head_valid || !later(place_stored[g] ? place_ready[g][0] : tick + 8'd2,
                                                                              pixel_stored ? finished_first_ready : pixel_ready_stamp[g]))
                                              && (!pending_valid || !later(place_stored[g] ? place_ready[g][0] : tick + 8'd2,
                                                                           pending_ready))));
                    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                        for (e = 0; e < 6; e = e + 1) begin
                            assert ((take_place_work ? (place_stay[e] == i[3:0] + 4'd1) : (place_stay[e] == i[3:0]))
                                    == (place_slot[e] == i[3:0]));
                        end
                        assert (!load_held[i] || (i >= place_count[g]));
                        assert (!load_taken[i] || (i + 1 >= place_count[g]));
                    end
                end
            end

            // Entries after a take (shift, then the new words one lower) and
            // without one
            reg [5:0]  entry_taken [0:QUEUE_DEPTH-1];
            reg [5:0]  entry_held [0:QUEUE_DEPTH-1];
            reg [7:0]  ready_taken [0:QUEUE_DEPTH-1];
            reg [7:0]  ready_held [0:QUEUE_DEPTH-1];

            always @(*) begin
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    entry_taken[i] = place_order[g][i];
                    ready_taken[i] = place_ready[g][i];
                    entry_held[i]  = place_order[g][i];
                    ready_held[i]  = place_ready[g][i];
                    if (i + 1 < place_count[g]) begin
                        entry_taken[i] = place_order[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                        ready_taken[i] = place_ready[g][(i + 1 < QUEUE_DEPTH) ? i + 1 : i];
                    end else if (load_taken[i]) begin
                        entry_taken[i] = word_taken[i];
                        ready_taken[i] = tick_place[g];
                    end
                    if (load_held[i]) begin
                        entry_held[i] = word_held[i];
                        ready_held[i] = tick_place[g];
                    end
                end
            end

            always @(posedge clk) begin
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    place_order[g][i] <= take_place_work ? entry_taken[i] : entry_held[i];
                    place_ready[g][i] <= take_place_work ? ready_taken[i] : ready_held[i];
                end
            end

            // A word number is never written again while its word waits
            reg [5:0] place_waiting;

            always @(*) begin
                place_waiting = 6'd0;
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    if ((i < place_count[g]) && ((i != 0) || !take_place[g])) begin
                        place_waiting = place_waiting | place_order[g][i];
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert ((inplace_work[g +: 11] & {place_waiting[5], 1'b0, place_waiting[4], 1'b0, place_waiting[3], 1'b0,
                                                      place_waiting[2], 1'b0, place_waiting[1], 1'b0, place_waiting[0]}) == 11'd0);
                end
            end

            // Finished ring: the new pixel word goes to the tail, and a take
            // only turns the head
            always @(posedge clk) begin
                for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
                    if (finished_write[g][0][i]) begin
                        finished_entry[g][i][31:0] <= pixel_data[g][31:0];
                    end
                    if (finished_write[g][1][i]) begin
                        finished_entry[g][i][63:32] <= pixel_data[g][63:32];
                    end
                    if (finished_write[g][2][i]) begin
                        finished_entry[g][i][72:64] <= pixel_address[g];
                        finished_ready[g][i]        <= pixel_ready_stamp[g];
                    end
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    for (i = 0; i < 3; i = i + 1) begin
                        finished_head[g][i]  <= 4'b0001;
                        finished_tail[g][i]  <= 4'b0001;
                        finished_write[g][i] <= 4'b0000;
                    end
                end else begin
                    for (i = 0; i < 3; i = i + 1) begin
                        if (take_pixel[g]) begin
                            finished_head[g][i] <= {finished_head[g][i][2:0], finished_head[g][i][3]};
                        end
                        if (pixel_valid[g]) begin
                            finished_tail[g][i] <= {finished_tail[g][i][2:0], finished_tail[g][i][3]};
                        end
                        finished_write[g][i] <= {4{extract_valid[g]}}
                                                & (pixel_valid[g] ? {finished_tail[g][i][2:0], finished_tail[g][i][3]}
                                                                  : finished_tail[g][i]);
                    end
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    for (i = 0; i < 3; i = i + 1) begin
                        assert (finished_head[g][i] == finished_head[g][0]);
                        assert (finished_tail[g][i] == finished_tail[g][0]);
                        assert (finished_write[g][i] == ({4{pixel_valid[g]}} & finished_tail[g][0]));
                    end
                    assert (finished_tail[g][0] == (({finished_head[g][0], finished_head[g][0]} << finished_count[g]) >> 4));
                end
            end

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (take_pixel[g] == (late_idle ? take_pixel_idle : take_pixel_work));
                end
            end

            // Heads of the next cycle. Each stamp the head can take is
            // compared with each the other side can take, and only the
            // picks depend on this cycle's take and on frame_work_next.
            wire [7:0] place_candidate [0:3];
            wire [7:0] pixel_candidate [0:3];

            assign place_candidate[0] = place_ready[g][1];
            assign place_candidate[1] = tick_place[g];
            assign place_candidate[2] = place_ready[g][0];
            assign place_candidate[3] = tick_place[g] + 8'd1;
            assign pixel_candidate[0] = finished_second_ready;
            assign pixel_candidate[1] = pixel_ready_stamp[g];
            assign pixel_candidate[2] = finished_first_ready;
            assign pixel_candidate[3] = extract_ready_stamp[g];

            // Oldest pixel word of the next cycle. With none in the pipeline
            // now, the wait queue is empty, so it can only come from the
            // ready line.
            wire [7:0] pending_candidate [0:2];

            assign pending_candidate[0] = wait_entry[g][0][14:7];
            assign pending_candidate[1] = ready_line_stamp[g][1];
            assign pending_candidate[2] = ready_line_stamp[g][0];

            wire       pending_soon = final_valid[g] || (ready_line_mask[g][0] != 4'd0);
            wire [2:0] pending_pick = !final_valid[g] ? 3'b100 : (wait_count[g] != 3'd0) ? 3'b001 : 3'b010;

            reg [15:0] pixel_later;
            reg [11:0] pending_later;

            always @(*) begin
                for (i = 0; i < 4; i = i + 1) begin
                    for (e = 0; e < 4; e = e + 1) begin
                        pixel_later[4*i+e] = later(place_candidate[i], pixel_candidate[e]);
                    end
                    for (e = 0; e < 3; e = e + 1) begin
                        pending_later[3*i+e] = later(place_candidate[i], pending_candidate[e]);
                    end
                end
            end

            // Picks of the candidates
            wire       place_stored_soon = late_idle ? stored_idle : stored_work;
            wire       place_second      = take_place_work && (place_count[g] > 3'd1);
            wire       place_new_first   = take_place_work ? load_taken[0] : load_held[0];
            wire [3:0] place_pick        = !place_stored_soon ? 4'b1000
                                           : place_second ? 4'b0001
                                           : place_new_first ? 4'b0010 : 4'b0100;
            wire       pixel_stored_soon = finished_count_next != 3'd0;
            wire       pixel_second      = take_pixel[g] && (finished_count[g] > 3'd1);
            wire       pixel_new_first   = pixel_valid[g] && (finished_count[g] == (take_pixel[g] ? 3'd1 : 3'd0));
            wire [3:0] pixel_pick        = !pixel_stored_soon ? 4'b1000
                                           : pixel_second ? 4'b0001
                                           : pixel_new_first ? 4'b0010 : 4'b0100;
            wire       pixel_head_soon   = pixel_stored_soon || extract_valid[g];

            reg behind_soon;
            reg waits_later;

            always @(*) begin
                behind_soon = 1'b0;
                waits_later = 1'b0;
                for (i = 0; i < 4; i = i + 1) begin
                    for (e = 0; e < 4; e = e + 1) begin
                        behind_soon = behind_soon || (place_pick[i] && pixel_pick[e] && pixel_later[4*i+e]);
                    end
                    for (e = 0; e < 3; e = e + 1) begin
                        waits_later = waits_later || (place_pick[i] && pending_pick[e] && pending_later[3*i+e]);
                    end
                end
            end

            wire waits_soon = pending_soon && waits_later;

            // The same decision for none, one, and two or more new in-place
            // words. The new words come late (from event_paced and the done
            // words), so they only pick one of the three at the flop.
            wire [5:0] new_work = {inplace_work[g+10], inplace_work[g+8], inplace_work[g+6],
                                   inplace_work[g+4], inplace_work[g+2], inplace_work[g]};
            wire [5:0] new_idle = {inplace_idle[g+10], inplace_idle[g+8], inplace_idle[g+6],
                                   inplace_idle[g+4], inplace_idle[g+2], inplace_idle[g]};
            wire       new_any  = late_idle ? (new_idle != 6'd0) : (new_work != 6'd0);
            wire       new_two  = late_idle ? two_or_more(new_idle) : two_or_more(new_work);
            wire [2:0] blocked_for;

            for (outcome = 0; outcome < 3; outcome = outcome + 1) begin : g_outcome
                wire       any          = outcome >= 1;
                wire       two          = outcome >= 2;
                wire       take         = (place_stored[g] || any) && !place_blocked;
                wire       stored_next  = take ? ((place_count[g] > 3'd1) || ((place_count[g] == 3'd1) && any) || two)
                                               : ((place_count[g] != 3'd0) || any);
                wire       second_next  = take && (place_count[g] > 3'd1);
                wire       first_new    = take ? (((place_count[g] == 3'd1) && any) || ((place_count[g] == 3'd0) && two))
                                               : ((place_count[g] == 3'd0) && any);
                wire [3:0] place_choice = !stored_next ? 4'b1000
                                          : second_next ? 4'b0001
                                          : first_new ? 4'b0010 : 4'b0100;
                wire       pixel_take   = !take && pixel_head_valid;
                wire       pixel_next   = (finished_count[g] + {2'd0, pixel_valid[g]} - {2'd0, pixel_take}) != 3'd0;
                wire       pixel_again  = pixel_take && (finished_count[g] > 3'd1);
                wire       pixel_first  = pixel_valid[g] && (finished_count[g] == (pixel_take ? 3'd1 : 3'd0));
                wire [3:0] pixel_choice = !pixel_next ? 4'b1000
                                          : pixel_again ? 4'b0001
                                          : pixel_first ? 4'b0010 : 4'b0100;
                reg        behind;
                reg        waits;

                always @(*) begin
                    behind = 1'b0;
                    waits  = 1'b0;
                    for (i = 0; i < 4; i = i + 1) begin
                        for (e = 0; e < 4; e = e + 1) begin
                            behind = behind || (place_choice[i] && pixel_choice[e] && pixel_later[4*i+e]);
                        end
                        for (e = 0; e < 3; e = e + 1) begin
                            waits = waits || (place_choice[i] && pending_pick[e] && pending_later[3*i+e]);
                        end
                    end
                end

                assign blocked_for[outcome] = ((pixel_next || extract_valid[g]) && behind) || (pending_soon && waits);
            end

            wire blocked_next = new_two ? blocked_for[2] : new_any ? blocked_for[1] : blocked_for[0];

            always @(posedge clk) begin
                if (reset_n) begin
                    assert (blocked_next == ((pixel_head_soon && behind_soon) || waits_soon));
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    place_blocked <= 1'b0;
                end else begin
                    place_blocked <= blocked_next;
                end
            end

            // Predicted pending word against the one that comes
            reg       pending_valid_check;
            reg [7:0] pending_ready_check;

            always @(posedge clk) begin
                pending_valid_check <= pending_soon;
                pending_ready_check <= pending_candidate[(pending_pick == 3'b001) ? 0 : (pending_pick == 3'b010) ? 1 : 2];
                if (reset_n) begin
                    assert (place_blocked == (place_behind || place_waits));
                    assert (pending_valid_check == pending_valid);
                    assert (!pending_valid || (pending_ready == pending_ready_check));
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

    // Registered decodes against the frame inputs
    always @(posedge clk) begin
        if (reset_n) begin
            assert (work_now == frame_work);
            assert (frame_end_now == input_frame_end);
            assert (frame_count == (input_frame_end && frame_work));
            assert (quarter_count == (input_frame_end && frame_work && (frame_number[1:0] == 2'd3)));
            assert (step_now == input_step);
            assert (step_begin == (frame_work && (input_time == 7'd0)));
            assert (pass_begin == (frame_work && (input_time == 7'd0) && (input_step == 3'd0)));
            assert (plan_load == {8{frame_work && (input_period == 5'd31) && (input_cycle == 5'd0)}});
            assert (plan_take == (frame_work && (input_period == 5'd31) && (input_cycle == 5'd1)));
            assert (plan_cycle_base == frame_number[15:2] - 14'd6);
            assert (step_next == input_step_next);
            assert (work_next == input_work_next);
            assert (step_begin_next == (input_work_next && (input_time_next == 7'd0)));
            assert (pass_begin_next == (input_work_next && (input_time_next == 7'd0) && (input_step_next == 3'd0)));
            assert (window_slot == (input_work_next && ((input_cycle_next == 5'd0) || (input_cycle_next == 5'd2)
                                                        || (input_cycle_next == 5'd4) || (input_cycle_next == 5'd6)
                                                        || (input_cycle_next == 5'd12) || (input_cycle_next == 5'd18))));
        end
    end

    always @(posedge clk) begin
        if (reset_n) begin
            assert (!mean_take || (mean_valid && (mean_group == (step_begin_next ? step_next : issue_step))));
            assert ({1'b0, place_count[0]} + {1'b0, late_idle ? place_idle_count[0] : place_in_count[0]} <= QUEUE_DEPTH + 1);
            assert ({1'b0, place_count[1]} + {1'b0, late_idle ? place_idle_count[1] : place_in_count[1]} <= QUEUE_DEPTH + 1);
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
