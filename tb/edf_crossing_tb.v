// ============================================================================
// edf_crossing_tb.v : four-state reset sweep of the clock-domain crossings
// ============================================================================

`timescale 1ns / 1ps

module edf_crossing_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_HIGH_NS = 4.167;
  localparam real CLK_LOW_NS  = 4.166;
  localparam real CLK_NS      = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real PCLK_NS     = 20.0;

  localparam [11:0] ADDRESS_CONFIG = 12'h004;
  localparam [11:0] ADDRESS_STRIPS = 12'h00C;
  localparam [11:0] ADDRESS_LAST   = 12'h010;

  // Reset instants: mid-cycle, and this far ahead of the next edge
  localparam real SETUP_NS = 0.05;

  // Points within a pclk cycle at which prst_n falls, all after the end of
  // the APB transfer that precedes them
  localparam APB_POINTS = 5;

  // Sweeps, from the first strip end and from the CONFIG write
  localparam CORE_SWEEP_SINGLE = 32;
  localparam CORE_SWEEP_TRAIN  = 64;
  localparam APB_SWEEP         = 24;

  // Minimum low time of either reset alone, and time for reports to cross
  localparam RESET_CYCLES  = 4;
  localparam SETTLE_CYCLES = 80;

  // ==========================================================================
  // Signals
  // ==========================================================================

  reg         clk;
  reg         rst_n;
  reg         pclk;
  reg         prst_n;
  reg         test_mode;

  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  wire        core_reset_n;
  wire        config_valid;
  wire [2:0]  config_planes;

  // Stand-in for the core's strip-end register
  reg         strip_ending;
  reg  [15:0] ending_rows;
  reg  [2:0]  ending_planes;
  reg         strip_end;
  reg  [15:0] strip_rows;
  reg  [2:0]  strip_planes;

  // ==========================================================================
  // Design
  // ==========================================================================

  edf_control dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .prst_n             (prst_n),
    .test_mode          (test_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_reset_n       (core_reset_n),
    .config_valid       (config_valid),
    .config_planes      (config_planes),
    .strip_end          (strip_end),
    .strip_rows         (strip_rows),
    .strip_planes       (strip_planes),
    .strip_marker_error (1'b0),
    .strip_clip         (1'b0)
  );

  // Cleared by the core reset of edf_control, as every core register is. The
  // data registers have no reset, like those of the output unit.
  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      strip_end <= 1'b0;
    else
      strip_end <= strip_ending;
  end

  always @(posedge clk) begin
    if (strip_ending) begin
      strip_rows   <= ending_rows;
      strip_planes <= ending_planes;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  integer     seed;
  integer     random_state;
  real        clk_offset_ns;
  real        pclk_offset_ns;
  real        written_edge;

  // Strip ends as edf_control samples them in one trial
  integer     strip_serial;
  integer     definite_count;
  reg  [18:0] definite_last;
  real        definite_time;
  integer     caught_count;
  reg  [18:0] caught_last;
  real        caught_time;
  reg         strip_raised;

  // Planes that the core may hold
  reg         planes_watch;
  reg         four_allowed;

  // Sweep coverage
  integer     train_window_hits;
  integer     capture_window_hits;

  reg  [31:0] apb_data;
  reg  [8*64-1:0] trial_name;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both wait for the seed's phases
  reg clocks_set = 1'b0;

  initial begin
    clk = 1'b0;
    wait (clocks_set);
    #(clk_offset_ns);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_set);
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Registers that a reset changes between edges
  // ==========================================================================

  // A register that an asynchronous reset changes between two edges of its
  // clock reads X until its next edge, where its own reset branch loads it
  // again. Only the bits that the reset changed go to X. A change in the
  // time step of a clock edge counts as synchronous. The first flop of a
  // synchroniser that samples X settles to 0 or 1 at random.
  function automatic [31:0] blurred(input [31:0] earlier, input [31:0] later);
    integer index;
    begin
      for (index = 0; index < 32; index = index + 1)
        blurred[index] = earlier[index] === later[index] ? later[index] : 1'bx;
    end
  endfunction

  function [31:0] resolved(input [31:0] value);
    integer index;
    begin
      for (index = 0; index < 32; index = index + 1)
        resolved[index] = value[index] === 1'bx ? $random(random_state) & 1 : value[index];
    end
  endfunction

`define WATCH_REGISTER(NAME, VALUE, CLOCK, RESOLVE) \
  reg  [31:0] NAME``_settled; \
  real        NAME``_edge = -1.0; \
  always @(posedge CLOCK) begin \
    NAME``_edge = $realtime; \
    if (RESOLVE) begin \
      #0.001; \
      if (^VALUE === 1'bx) begin \
        NAME``_settled = resolved(VALUE); \
        VALUE          = NAME``_settled; \
      end \
    end \
  end \
  always @(VALUE) begin \
    if ($realtime == NAME``_edge) \
      NAME``_settled = VALUE; \
    else if (VALUE !== blurred(NAME``_settled, VALUE)) \
      VALUE = blurred(NAME``_settled, VALUE); \
  end

  `include "crossing_registers.vh"
  `WATCH_REGISTER(stand_in_strip_end, strip_end, clk, 0)

  // ==========================================================================
  // Checks
  // ==========================================================================

  task failure(input [8*120-1:0] text);
    begin
      $display("at %0.3f ns in the trial of %0s", $realtime, trial_name);
      $display("CROSSING FAIL %0s", text);
      $finish;
    end
  endtask

  // Strip ends as edf_control takes them: 1 at the edge, or X or gone
  // after a reset
  always @(strip_end) begin
    if (strip_end === 1'b1)
      strip_raised = 1'b1;
  end

  always @(posedge clk) begin
    if (strip_end === 1'b1) begin
      definite_count = definite_count + 1;
      definite_last  = {strip_planes, strip_rows};
      definite_time  = $realtime;
    end else if (strip_raised) begin
      caught_count = caught_count + 1;
      caught_last  = {strip_planes, strip_rows};
      caught_time  = $realtime;
    end
    strip_raised = 1'b0;
  end

  // Held report while it is offered to the APB side
  always @(posedge pclk) begin
    if (prst_n || rst_n) begin
      if (dut.report_request === 1'bx)
        failure("report request unknown");
      if (dut.report_request === 1'b1 && ^{dut.report_count, dut.report_rows, dut.report_planes} === 1'bx)
        failure("held report words unknown while the request is high");
    end
  end

  // Plane count of the core
  always @(posedge clk) begin
    if (planes_watch) begin
      if (config_valid !== 1'b1)
        failure("config_valid is not 1 during prst_n alone");
      if (config_planes !== 3'd3 && !(four_allowed && config_planes === 3'd4)) begin
        $display("core plane count %b at %0.3f ns", config_planes, $realtime);
        failure("core plane count other than the one written");
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #(0.25 * PCLK_NS);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(posedge pclk);
      #(0.25 * PCLK_NS);
      apb_penable = 1'b1;
      @(negedge pclk);
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        failure("APB transfer without pready or with pslverr");
      apb_data = apb_prdata;
      @(posedge pclk);
      written_edge = $realtime;
      #(0.25 * PCLK_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  task apb_read(input [11:0] address);
    begin
      apb_transfer(1'b0, address, 32'd0);
      if (^apb_data === 1'bx) begin
        $display("register 0x%03h reads %b", address, apb_data);
        failure("APB read of an unknown value");
      end
    end
  endtask

  // CONFIG.APPLIED and the core reach a plane count
  task wait_planes(input [2:0] planes);
    integer reads;
    begin
      reads = 0;
      apb_read(ADDRESS_CONFIG);
      while (apb_data[10:8] !== planes || config_planes !== planes) begin
        reads = reads + 1;
        if (reads > 64)
          failure("configuration not applied");
        apb_read(ADDRESS_CONFIG);
      end
    end
  endtask

  // ==========================================================================
  // rst_n alone over a report transfer
  // ==========================================================================

  // Strip ends in cycle 1, or in cycles 1, 5 and 10, so that the second
  // waits behind the first one's report while the third is being taken.
  // rst_n falls mid-cycle or just ahead of an edge in cycle fall_cycle.
  task core_trial(input train, input integer fall_cycle, input ahead);
    reg     [15:0] strips_before;
    reg     [31:0] last_before;
    reg     [15:0] added;
    reg     [31:0] last_expected;
    integer        cycle;
    begin
      $sformat(trial_name, "rst_n in cycle %0d%0s after %0s", fall_cycle, ahead ? " ahead of an edge" : "",
               train ? "three strip ends" : "one strip end");
      apb_read(ADDRESS_STRIPS);
      strips_before = apb_data[15:0];
      apb_read(ADDRESS_LAST);
      last_before    = apb_data;
      definite_count = 0;
      caught_count   = 0;

      @(posedge clk);
      fork
        // Strip ends
        for (cycle = 1; cycle <= (train ? 10 : 1); cycle = cycle + 1) begin
          #1.0;
          strip_ending = cycle == 1 || (train && (cycle == 5 || cycle == 10));
          if (strip_ending) begin
            strip_serial  = strip_serial + 1;
            ending_rows   = 8 + 4 * (strip_serial % 16000);
            ending_planes = 2 + strip_serial % 3;
          end
          @(posedge clk);
          #1.0;
          strip_ending = 1'b0;
        end

        // Reset
        begin
          repeat (fall_cycle) @(posedge clk);
          #(ahead ? CLK_NS - SETUP_NS : CLK_NS / 2.0);
          if (train && strip_end === 1'b1 && dut.report_request === 1'b1 && |dut.u_core_status.gathered_count)
            train_window_hits = train_window_hits + 1;
          rst_n = 1'b0;
          repeat (RESET_CYCLES) @(posedge clk);
          #(0.35 * CLK_NS);
          rst_n = 1'b1;
        end
      join
      repeat (SETTLE_CYCLES) @(posedge pclk);

      // Each strip once, or the one caught lost whole
      apb_read(ADDRESS_STRIPS);
      added = apb_data[15:0] - strips_before;
      if (added != definite_count && !(caught_count == 1 && added == definite_count + 1)) begin
        $display("STRIPS grew by %0d, %0d strips ended, %0d more caught by rst_n in cycle %0d%0s", added,
                 definite_count, caught_count, fall_cycle, ahead ? " just ahead of an edge" : "");
        failure("strip count after rst_n");
      end
      if (added == definite_count)
        last_expected = definite_count ? {13'd0, definite_last} : last_before;
      else if (definite_count && definite_time > caught_time)
        last_expected = {13'd0, definite_last};
      else
        last_expected = {13'd0, caught_last};
      apb_read(ADDRESS_LAST);
      if (apb_data !== last_expected) begin
        $display("LAST reads 0x%08h, expected 0x%08h, rst_n in cycle %0d", apb_data, last_expected, fall_cycle);
        failure("LAST after rst_n");
      end
      wait_planes(3'd4);
    end
  endtask

  // ==========================================================================
  // prst_n alone over a configuration transfer
  // ==========================================================================

  // PLANES 3 is written while the core holds 4, or again while it holds 3.
  // prst_n falls in pclk cycle fall_cycle after the write, at one of
  // APB_POINTS points of the cycle. Until prst_n rises the core holds what
  // it had or 3, and then also the reset value 4 that the APB side sends.
  task apb_trial(input holds_three, input integer fall_cycle, input integer point);
    real fall_time;
    begin
      $sformat(trial_name, "prst_n at point %0d of pclk cycle %0d after PLANES 3, core holding %0d", point,
               fall_cycle, holds_three ? 3 : 4);
      if (holds_three) begin
        apb_transfer(1'b1, ADDRESS_CONFIG, 32'd3);
        wait_planes(3'd3);
      end else begin
        wait_planes(3'd4);
      end
      four_allowed = !holds_three;
      planes_watch = 1'b1;

      apb_transfer(1'b1, ADDRESS_CONFIG, 32'd3);
      fall_time = written_edge + fall_cycle * PCLK_NS;
      fall_time = fall_time + (point == APB_POINTS - 1 ? PCLK_NS - SETUP_NS : (0.3 + 0.2 * point) * PCLK_NS);
      #(fall_time - $realtime);
      if (dut.config_acknowledge === 1'b0 &&
          (dut.u_core_config.u_config_request_sync.stage1 === 1'b1 ||
           dut.u_core_config.u_config_request_sync.stage2 === 1'b1))
        capture_window_hits = capture_window_hits + 1;
      prst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge pclk);
      #(0.35 * PCLK_NS);
      prst_n       = 1'b1;
      four_allowed = 1'b1;
      repeat (2) @(posedge pclk);
      wait_planes(3'd4);
      planes_watch = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  task sweep_core_reset;
    integer fall_cycle;
    integer point;
    integer trials;
    begin
      trials = 0;
      for (fall_cycle = 0; fall_cycle < CORE_SWEEP_SINGLE; fall_cycle = fall_cycle + 1)
        for (point = 0; point < 2; point = point + 1) begin
          core_trial(1'b0, fall_cycle, point);
          trials = trials + 1;
        end
      for (fall_cycle = 0; fall_cycle < CORE_SWEEP_TRAIN; fall_cycle = fall_cycle + 1)
        for (point = 0; point < 2; point = point + 1) begin
          core_trial(1'b1, fall_cycle, point);
          trials = trials + 1;
        end
      $display("%0d rst_n trials, %0d while a strip end was taken behind a waiting report", trials,
               train_window_hits);
      if (train_window_hits == 0)
        failure("no rst_n trial while a strip end was taken behind a waiting report");
    end
  endtask

  task sweep_apb_reset;
    integer fall_cycle;
    integer point;
    integer trials;
    begin
      trials = 0;
      for (fall_cycle = 0; fall_cycle < APB_SWEEP; fall_cycle = fall_cycle + 1)
        for (point = 0; point < APB_POINTS; point = point + 1) begin
          apb_trial(1'b0, fall_cycle, point);
          apb_trial(1'b1, fall_cycle, point);
          trials = trials + 2;
        end
      $display("%0d prst_n trials, %0d while the core had seen the request but not captured", trials,
               capture_window_hits);
      if (capture_window_hits == 0)
        failure("no prst_n trial while the core had seen the request but not captured");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  reg [8*8-1:0] sweep;

  initial begin
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sweep = "both";
    if (!$value$plusargs("sweep=%s", sweep))
      sweep = "both";
    random_state   = seed;
    clk_offset_ns  = ({$random(random_state)} % 1000) * CLK_NS / 1000.0;
    pclk_offset_ns = ({$random(random_state)} % 1000) * PCLK_NS / 1000.0;
    $display("seed %0d, clk from %0.3f ns, pclk from %0.3f ns", seed, clk_offset_ns, pclk_offset_ns);
    clocks_set = 1'b1;

    rst_n               = 1'b0;
    prst_n              = 1'b0;
    test_mode           = 1'b0;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'b0;
    apb_paddr           = 12'd0;
    apb_pwdata          = 32'd0;
    strip_ending        = 1'b0;
    trial_name          = "both resets";
    ending_rows         = 16'd0;
    ending_planes       = 3'd0;
    strip_serial        = 0;
    definite_count      = 0;
    definite_last       = 19'd0;
    definite_time       = 0.0;
    caught_count        = 0;
    caught_last         = 19'd0;
    caught_time         = 0.0;
    strip_raised        = 1'b0;
    planes_watch        = 1'b0;
    four_allowed        = 1'b0;
    train_window_hits   = 0;
    capture_window_hits = 0;

    // Both resets
    #(8 * PCLK_NS + 0.3);
    rst_n  = 1'b1;
    prst_n = 1'b1;
    repeat (4) @(posedge pclk);
    wait_planes(3'd4);

    if (sweep != "prst_n")
      sweep_core_reset;
    if (sweep != "rst_n")
      sweep_apb_reset;

    $display("CROSSING PASS");
    $finish;
  end

endmodule
