// ============================================================================
// edf_tb.v : self-checking top-level testbench of edf
// ============================================================================

module edf_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam LANES         = 2;
  localparam ROW_BEATS     = 24;
  localparam MAP_ROW_BEATS = 6;
  localparam real PCLK_NS  = 20.0;

  localparam [31:0] ID_VALUE   = 32'h4544_4631;
  localparam [31:0] STRIP_DONE = 32'h0000_0001;
  localparam [31:0] MARKER_ERR = 32'h0000_0002;
  localparam [31:0] CLIP       = 32'h0000_0004;
  localparam [31:0] CONFIG_ERR = 32'h0000_0008;

  localparam [11:0] ADDRESS_ID     = 12'h000;
  localparam [11:0] ADDRESS_CONFIG = 12'h004;
  localparam [11:0] ADDRESS_STATUS = 12'h008;
  localparam [11:0] ADDRESS_STRIPS = 12'h00C;
  localparam [11:0] ADDRESS_LAST   = 12'h010;

  // Points within a cycle, as fractions of its period
  localparam real CONTROL_PHASE = 0.10;
  localparam real DRIVE_PHASE   = 0.25;
  localparam real RESET_PHASE   = 0.35;

  // Bench-made strips live above the largest case
  localparam SYNTHETIC_INPUT = 24576;
  localparam SYNTHETIC_FUSED = 12288;
  localparam SYNTHETIC_MAP   = 1536;

  // Strips of the prst_n sweep, 24 plane rows each
  localparam SWEPT_BEATS = 24 * ROW_BEATS;

  localparam CASE_WORKLOAD   = 0;
  localparam CASE_BACKTOBACK = 1;
  localparam CASE_ONEPLANE   = 2;
  localparam CASE_SMALL      = 3;
  localparam CASE_MARKERS    = 4;
  localparam CASE_EXTREMES   = 5;
  localparam CASE_HYSTERESIS = 6;
  localparam CASE_CLIP       = 7;

  // Expected STATUS.CLIP where the bench has no model result
  localparam CLIP_EITHER = 2;

  // Sweep lengths of the reset runs
  localparam CORE_SWEEP    = 36;
  localparam APB_SWEEP     = 10;
  localparam RANDOM_ROUNDS = 6;

  // The core is cleared at one of these clk edges after rst_n falls
  localparam CORE_CLEAR_EARLIEST = 2;
  localparam CORE_CLEAR_LATEST   = 3;

  // Hang limits in clk cycles, far above the expected time of a fused row.
  // A strip's first fused beat comes 31 frames after its start.
  localparam ROW_LIMIT   = 8000;
  localparam START_LIMIT = 40000;

  // Row rate: one four-plane strip row per frame
  localparam FRAME_CYCLES     = 384 / LANES;
  localparam PERIOD_CYCLES    = FRAME_CYCLES / 8;
  localparam FIRST_BEAT_CYCLE = 15;
  localparam FIRST_ROW_FRAME  = 31;
  localparam STALL_FRAME      = 34;
  localparam READY_CYCLES     = 120;
  localparam SLOW_CYCLES      = 12;
  localparam ROW_PAUSE        = 12;
  localparam SETTLE_ROWS      = 2;
  localparam SETTLE_INPUT     = 4;

  // ==========================================================================
  // Signals
  // ==========================================================================

  reg         clk;
  reg         rst_n;
  reg         pclk;
  reg         prst_n;

  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  reg         scan_en;
  reg         test_mode;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  wire        in_valid;
  wire        in_ready;
  wire [39:0] in_data;
  wire [1:0]  in_plane;
  wire        in_sol;
  wire        in_eol;
  wire        in_sos;
  wire        in_eos;

  wire        out_valid;
  wire        out_ready;
  wire [39:0] out_data;
  wire        out_sol;
  wire        out_eol;
  wire        out_sos;
  wire        out_eos;

  wire        map_valid;
  wire        map_ready;
  wire [7:0]  map_data;
  wire        map_sol;
  wire        map_eol;
  wire        map_sos;
  wire        map_eos;

  // ==========================================================================
  // Design
  // ==========================================================================

  edf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_plane    (in_plane),
    .in_sol      (in_sol),
    .in_eol      (in_eol),
    .in_sos      (in_sos),
    .in_eos      (in_eos),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_sol     (out_sol),
    .out_eol     (out_eol),
    .out_sos     (out_sos),
    .out_eos     (out_eos),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .map_data    (map_data),
    .map_sol     (map_sol),
    .map_eol     (map_eol),
    .map_sos     (map_sos),
    .map_eos     (map_eos)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  reg  [8*16-1:0] test_name;
  reg  [8*8-1:0]  revision;
  reg             clip_reported;
  integer         seed;
  integer         random_state;
  real            period_ns;
  real            clk_high_ns;
  real            clk_low_ns;
  real            clk_offset_ns;
  real            pclk_offset_ns;
  real            watchdog_ns;
  // Both start at 0 before any process runs. The clock, watchdog, source
  // and sink processes wait on them, and would pass at once on a start
  // value of 1 before the main process has cleared them.
  reg             setup_done = 1'b0;
  reg             armed      = 1'b0;
  reg             failed;

  real            clk_rise_time;
  real            pclk_rise_time;
  integer         clk_count;
  integer         pclk_count;
  integer         core_release_count;
  integer         core_fall_count;
  integer         core_reset_edges;
  wire            core_clearing;
  integer         apb_release_count;
  real            core_release_time;

  // Case data
  reg  [47:0]     input_beats [0:32767];
  reg  [44:0]     fused_beats [0:16383];
  reg  [12:0]     map_beats   [0:2047];
  reg  [31:0]     meta        [0:63];
  reg  [3:0]      clip_flags  [0:63];
  integer         case_inputs;
  integer         case_fused;
  integer         case_maps;
  integer         case_strips;
  integer         case_marker_error;
  integer         case_clip;

  // Source and sink control
  reg             source_load;
  reg  [15:0]     source_load_index;
  reg  [15:0]     source_end;
  reg  [6:0]      source_gap;
  reg  [4:0]      source_pause;
  reg  [4:0]      source_pause_beat;
  reg             source_pause_random;
  wire [15:0]     source_index;
  wire [31:0]     source_accepted;
  wire [47:0]     source_beat;

  reg             sink_structure;
  reg  [2:0]      sink_planes;
  reg             fused_load;
  reg  [15:0]     fused_load_pointer;
  reg  [15:0]     fused_end;
  reg  [6:0]      fused_ready_percent;
  reg             fused_stall;
  wire [15:0]     fused_pointer;
  wire [15:0]     fused_strips;
  wire [15:0]     fused_rows;
  wire [31:0]     fused_seen;
  wire [44:0]     fused_expected;

  reg             map_load;
  reg  [15:0]     map_load_pointer;
  reg  [15:0]     map_end;
  reg  [6:0]      map_ready_percent;
  reg             map_stall;
  wire [15:0]     map_pointer;
  wire [15:0]     map_strips;
  wire [15:0]     map_rows;
  wire [31:0]     map_seen;
  wire [12:0]     map_expected;

  // Strip ends seen on both outputs
  integer         strips_complete;
  integer         strip_end_cycle;

  // Bench-made strips
  integer         made_input_first;
  integer         made_input_end;
  integer         made_fused_first;
  integer         made_fused_end;
  integer         made_map_first;
  integer         made_map_end;

  // APB master
  reg  [31:0]     apb_data;
  reg             apb_error;
  reg             stalls_on;
  real            apb_free_time;
  integer         planes_now;

  // Row timing
  reg             measure_on;
  integer         fused_row_count;
  integer         row_cycle [0:255];
  real            row_time  [0:255];
  integer         input_row_count;
  integer         input_row_cycle [0:255];
  integer         rate_misses;

  // Output window in every frame, placed from the first fused beat
  reg             origin_wanted;
  integer         frame_origin;
  integer         window_origin;
  integer         window_cycles;
  reg             output_paced;
  reg             output_window;

  // Fused rows as presented, before any stall takes them
  integer         shown_rows;
  integer         shown_cycle [0:255];
  reg             first_beat_shown;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk           = 1'b0;
    clk_rise_time = 0.0;
    clk_count     = 0;
    wait (setup_done);
    #(clk_offset_ns);
    forever begin
      clk_rise_time = $realtime;
      clk_count     = clk_count + 1;
      clk           = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    pclk           = 1'b0;
    pclk_rise_time = 0.0;
    pclk_count     = 0;
    wait (setup_done);
    #(pclk_offset_ns);
    forever begin
      pclk_rise_time = $realtime;
      pclk_count     = pclk_count + 1;
      pclk           = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Streams
  // ==========================================================================

  assign source_beat    = input_beats[source_index[14:0]];
  assign fused_expected = fused_beats[fused_pointer[13:0]];
  assign map_expected   = map_beats[map_pointer[10:0]];

  edf_tb_source source (
    .clk          (clk),
    .armed        (armed),
    .seed         (seed * 7 + 1),
    .gap_percent  (source_gap),
    .row_pause    (source_pause),
    .pause_beat   (source_pause_beat),
    .pause_random (source_pause_random),
    .load         (source_load),
    .load_index   (source_load_index),
    .end_index    (source_end),
    .beat         (source_beat),
    .index        (source_index),
    .accepted     (source_accepted),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_plane     (in_plane),
    .in_sol       (in_sol),
    .in_eol       (in_eol),
    .in_sos       (in_sos),
    .in_eos       (in_eos)
  );

  edf_tb_sink #(
    .DATA_BITS  (40),
    .ROW_BEATS  (ROW_BEATS),
    .ENTRY_BITS (0)
  ) fused_sink (
    .clk           (clk),
    .clearing      (core_clearing),
    .armed         (armed),
    .seed          (seed * 7 + 2),
    .ready_percent (fused_ready_percent),
    .stall         (fused_stall),
    .paced         (output_paced),
    .window        (output_window),
    .valid         (out_valid),
    .ready         (out_ready),
    .word          ({out_eos, out_sos, out_eol, out_sol, out_data}),
    .structure     (sink_structure),
    .planes        (sink_planes),
    .load          (fused_load),
    .load_pointer  (fused_load_pointer),
    .end_pointer   (fused_end),
    .expected      (fused_expected),
    .pointer       (fused_pointer),
    .strips        (fused_strips),
    .rows          (fused_rows),
    .beats         (fused_seen)
  );

  edf_tb_sink #(
    .DATA_BITS  (8),
    .ROW_BEATS  (MAP_ROW_BEATS),
    .ENTRY_BITS (2)
  ) map_sink (
    .clk           (clk),
    .clearing      (core_clearing),
    .armed         (armed),
    .seed          (seed * 7 + 3),
    .ready_percent (map_ready_percent),
    .stall         (map_stall),
    .paced         (output_paced),
    .window        (output_window),
    .valid         (map_valid),
    .ready         (map_ready),
    .word          ({map_eos, map_sos, map_eol, map_sol, map_data}),
    .structure     (sink_structure),
    .planes        (sink_planes),
    .load          (map_load),
    .load_pointer  (map_load_pointer),
    .end_pointer   (map_end),
    .expected      (map_expected),
    .pointer       (map_pointer),
    .strips        (map_strips),
    .rows          (map_rows),
    .beats         (map_seen)
  );

  // Strip end: the later of the two last beats
  always @(posedge clk) begin
    if ((fused_strips < map_strips ? fused_strips : map_strips) != strips_complete) begin
      strips_complete = fused_strips < map_strips ? fused_strips : map_strips;
      strip_end_cycle = clk_count;
    end
  end

  // Core reset
  // The ports must be 0 from the latest clearing edge on, and a beat that
  // waits on an output may be lost from the earliest one. In test mode rst_n
  // acts at once.
  always @(posedge clk)
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

  assign core_clearing = !rst_n && (test_mode || core_reset_edges >= CORE_CLEAR_EARLIEST);

  always @(negedge clk) begin
    if (armed && !rst_n && core_reset_edges >= CORE_CLEAR_LATEST &&
        (in_ready !== 1'b0 || out_valid !== 1'b0 || map_valid !== 1'b0)) begin
      $display("BENCH FAIL core reset at %0.1f ns: in_ready %b, out_valid %b, map_valid %b at clk edge %0d after rst_n fell",
               $realtime, in_ready, out_valid, map_valid, core_reset_edges);
      fail;
    end
  end

  // Fused and input row starts
  always @(negedge clk) begin
    if (measure_on && out_valid && out_ready && out_sol) begin
      if (fused_row_count < 256) begin
        row_cycle[fused_row_count] = clk_count;
        row_time[fused_row_count]  = $realtime + period_ns - clk_high_ns;
      end
      fused_row_count = fused_row_count + 1;
    end
    if (measure_on && in_valid && in_ready && in_sol && in_plane == 2'd0) begin
      if (input_row_count < 256)
        input_row_cycle[input_row_count] = clk_count;
      input_row_count = input_row_count + 1;
    end
  end

  // First beat of each fused row, in the cycle in which out_valid shows it
  always @(negedge clk) begin
    if (armed && out_valid && out_sol && !first_beat_shown) begin
      if (shown_rows < 256)
        shown_cycle[shown_rows] = clk_count;
      shown_rows       = shown_rows + 1;
      first_beat_shown = 1'b1;
    end
    if (out_valid && out_ready && out_sol)
      first_beat_shown = 1'b0;
  end

  // Frame phase from the first fused beat, which the block presents in
  // cycle FIRST_BEAT_CYCLE of its frame. The window is set half a cycle
  // ahead of the edge at which the sinks take it.
  always @(negedge clk) begin
    if (origin_wanted && out_valid && out_sos) begin
      frame_origin  = clk_count - FIRST_BEAT_CYCLE;
      origin_wanted = 1'b0;
    end
    output_window = ((clk_count + 1 - window_origin) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES < window_cycles;
  end

  // APB outputs during prst_n
  always @(negedge pclk) begin
    if (armed && !prst_n && (apb_pready !== 1'b0 || apb_prdata !== 32'd0 || apb_pslverr !== 1'b0)) begin
      $display("BENCH FAIL apb: pready %b, pslverr %b, prdata %h while prst_n is low",
               apb_pready, apb_pslverr, apb_prdata);
      fail;
    end
  end

  // Watchdog
  initial begin
    wait (setup_done);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: no verdict after %0.0f ns (%0d input beats taken, %0d fused and %0d map beats seen)",
             watchdog_ns, source_accepted, fused_seen, map_seen);
    fail;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task fail;
    begin
      failed = 1'b1;
      $finish;
    end
  endtask

  // A missed row rate fails the run at its end, after every beat has been
  // compared, so that the functional checks still report.
  task automatic check_rate(input [8*24-1:0] what, input integer cycles);
    begin
      if (cycles > FRAME_CYCLES) begin
        $display("BENCH FAIL rate: %0s takes %0d cycles a row, more than %0d", what, cycles, FRAME_CYCLES);
        failed      = 1'b1;
        rate_misses = rate_misses + 1;
      end
    end
  endtask

  task automatic start_measure;
    begin
      fused_row_count = 0;
      input_row_count = 0;
      measure_on      = 1'b1;
    end
  endtask

  task clk_tick;
    begin
      @(posedge clk);
      #(CONTROL_PHASE * period_ns);
    end
  endtask

  task automatic clk_ticks(input integer count);
    begin
      if (count > 0) begin
        repeat (count - 1) @(negedge clk);
        clk_tick;
      end
    end
  endtask

  task pclk_tick;
    begin
      @(posedge pclk);
      #(CONTROL_PHASE * PCLK_NS);
    end
  endtask

  task automatic pclk_ticks(input integer count);
    integer step;
    begin
      for (step = 0; step < count; step = step + 1)
        pclk_tick;
    end
  endtask

  // Point of the current cycle, or of the next when it has passed
  task automatic clk_phase(input real fraction);
    real target;
    begin
      target = clk_rise_time + fraction * period_ns;
      if (target <= $realtime) begin
        @(posedge clk);
        target = $realtime + fraction * period_ns;
      end
      #(target - $realtime);
    end
  endtask

  task automatic pclk_phase(input real fraction);
    real target;
    begin
      target = pclk_rise_time + fraction * PCLK_NS;
      if (target <= $realtime) begin
        @(posedge pclk);
        target = $realtime + fraction * PCLK_NS;
      end
      #(target - $realtime);
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // The slave has no wait states, so a missing pready is an error.
  task automatic apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      if ($realtime != apb_free_time) begin
        @(posedge pclk);
        #(DRIVE_PHASE * PCLK_NS);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(posedge pclk);
      #(DRIVE_PHASE * PCLK_NS);
      apb_penable = 1'b1;
      @(negedge pclk);
      if (apb_pready !== 1'b1) begin
        $display("BENCH FAIL apb: no pready in the access phase of a %0s of 0x%03h", write ? "write" : "read", address);
        fail;
      end
      apb_data  = apb_prdata;
      apb_error = apb_pslverr;
      @(posedge pclk);
      #(DRIVE_PHASE * PCLK_NS);
      apb_psel      = 1'b0;
      apb_penable   = 1'b0;
      apb_pwrite    = 1'b0;
      apb_free_time = $realtime;
    end
  endtask

  task automatic apb_read(input [11:0] address);
    begin
      apb_transfer(1'b0, address, 32'd0);
      if (apb_error !== 1'b0) begin
        $display("BENCH FAIL apb: pslverr on a read of 0x%03h", address);
        fail;
      end
    end
  endtask

  task automatic apb_write(input [11:0] address, input [31:0] data);
    begin
      apb_transfer(1'b1, address, data);
      if (apb_error !== 1'b0) begin
        $display("BENCH FAIL apb: pslverr on a write of 0x%08h to 0x%03h", data, address);
        fail;
      end
    end
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] value);
    begin
      apb_read(address);
      if (apb_data !== value) begin
        $display("BENCH FAIL apb: 0x%03h reads 0x%08h, expected 0x%08h", address, apb_data, value);
        fail;
      end
    end
  endtask

  // CLIP is compared only where the revision reports it and the bench knows
  // the strips' flags. Elsewhere it must read 0.
  function status_matches(input [31:0] data, input [31:0] value, input integer clip);
    begin
      if (!clip_reported)
        status_matches = data === value;
      else if (clip == CLIP_EITHER)
        status_matches = (data & ~CLIP) === value;
      else
        status_matches = data === (value | (clip ? CLIP : 32'd0));
    end
  endfunction

  task automatic expect_status(input [31:0] value, input integer clip);
    begin
      apb_read(ADDRESS_STATUS);
      if (!status_matches(apb_data, value, clip)) begin
        if (clip_reported && clip == CLIP_EITHER)
          $display("BENCH FAIL apb: STATUS reads 0x%08h, expected 0x%08h with CLIP free", apb_data, value);
        else
          $display("BENCH FAIL apb: STATUS reads 0x%08h, expected 0x%08h", apb_data,
                   value | (clip_reported && clip == 1 ? CLIP : 32'd0));
        fail;
      end
    end
  endtask

  task automatic expect_unmapped(input write, input [11:0] address, input [31:0] data);
    begin
      apb_transfer(write, address, data);
      if (apb_error !== 1'b1 || (!write && apb_data !== 32'd0)) begin
        $display("BENCH FAIL apb: %0s of unmapped 0x%03h gives pslverr %b, prdata 0x%08h",
                 write ? "write" : "read", address, apb_error, apb_data);
        fail;
      end
    end
  endtask

  task automatic wait_applied(input [2:0] planes);
    integer reads;
    begin
      reads = 0;
      apb_read(ADDRESS_CONFIG);
      while (apb_data[10:8] !== planes) begin
        reads = reads + 1;
        if (reads > 64) begin
          $display("BENCH FAIL apb: CONFIG.APPLIED is %0d after %0d reads, expected %0d", apb_data[10:8], reads, planes);
          fail;
        end
        apb_read(ADDRESS_CONFIG);
      end
      if (apb_data !== {21'd0, planes, 5'd0, planes}) begin
        $display("BENCH FAIL apb: CONFIG reads 0x%08h with %0d planes applied", apb_data, planes);
        fail;
      end
    end
  endtask

  task automatic set_planes(input [2:0] planes);
    begin
      apb_write(ADDRESS_CONFIG, {29'd0, planes});
      wait_applied(planes);
      planes_now = planes;
    end
  endtask

  // STRIPS reaches a count and stays there
  task automatic wait_reports(input [15:0] count);
    integer reads;
    begin
      reads = 0;
      apb_read(ADDRESS_STRIPS);
      while (apb_data[15:0] !== count) begin
        if (apb_data[15:0] - count < 16'h8000 || reads > 64) begin
          $display("BENCH FAIL apb: STRIPS is %0d after %0d reads, expected %0d", apb_data[15:0], reads, count);
          fail;
        end
        reads = reads + 1;
        apb_read(ADDRESS_STRIPS);
      end
      pclk_ticks(24);
      expect_register(ADDRESS_STRIPS, {16'd0, count});
    end
  endtask

  // ==========================================================================
  // Cases and strips
  // ==========================================================================

  // Inputs and strip table come from the base folder, expected outputs and
  // clip flags from the revision's own
  task automatic load_case(input integer which);
    reg [8*16-1:0] name;
    reg [8*64-1:0] folder;
    reg [8*80-1:0] path;
    integer        strip;
    begin
      case (which)
        CASE_WORKLOAD:   name = "workload";
        CASE_BACKTOBACK: name = "backtoback";
        CASE_ONEPLANE:   name = "oneplane";
        CASE_SMALL:      name = "small";
        CASE_EXTREMES:   name = "extremes";
        CASE_HYSTERESIS: name = "hysteresis";
        CASE_CLIP:       name = "clip";
        default:         name = "markers";
      endcase
      $sformat(path, "tests/cases/%0s/in.hex", name);
      $readmemh(path, input_beats);
      $sformat(path, "tests/cases/%0s/meta.hex", name);
      $readmemh(path, meta);
      if (revision == "base")
        $sformat(folder, "tests/cases/%0s", name);
      else
        $sformat(folder, "tests/cases/%0s/%0s", revision, name);
      $sformat(path, "%0s/out.hex", folder);
      $readmemh(path, fused_beats);
      $sformat(path, "%0s/map.hex", folder);
      $readmemh(path, map_beats);

      case_inputs       = meta[0];
      case_fused        = meta[1];
      case_maps         = meta[2];
      case_strips       = meta[3];
      case_marker_error = meta[4 + 2 * case_strips];

      for (strip = 0; strip < 64; strip = strip + 1)
        clip_flags[strip] = 4'd0;
      if (clip_reported) begin
        $sformat(path, "%0s/clip.hex", folder);
        $readmemh(path, clip_flags, 0, case_strips - 1);
      end
      case_clip = 0;
      for (strip = 0; strip < case_strips; strip = strip + 1)
        case_clip = case_clip | clip_flags[strip][0];
    end
  endtask

  function integer strip_planes(input integer strip);
    strip_planes = meta[4 + strip];
  endfunction

  function integer strip_first(input integer strip);
    strip_first = strip < case_strips ? meta[4 + case_strips + strip] : case_inputs;
  endfunction

  function integer strip_rows(input integer strip);
    strip_rows = (strip_first(strip + 1) - strip_first(strip)) / (ROW_BEATS * strip_planes(strip));
  endfunction

  function integer clips_through(input integer first, input integer last);
    integer strip;
    begin
      clips_through = 0;
      for (strip = first; strip <= last; strip = strip + 1)
        clips_through = clips_through | clip_flags[strip][0];
    end
  endfunction

  function integer strip_limit(input integer rows);
    strip_limit = rows * ROW_LIMIT + START_LIMIT;
  endfunction

  // Well-formed strip of random pixels, with free data on the outputs
  task automatic make_strip(input integer planes, input integer rows, input integer input_base,
                            input integer fused_base, input integer map_base);
    integer row;
    integer plane;
    integer beat;
    integer index;
    reg [39:0] pixels;
    begin
      index = input_base;
      for (row = 0; row < rows; row = row + 1)
        for (plane = 0; plane < planes; plane = plane + 1)
          for (beat = 0; beat < ROW_BEATS; beat = beat + 1) begin
            pixels = {$random(random_state), $random(random_state)};
            input_beats[index] = {2'b00,
                                  row == rows - 1 && plane == planes - 1 && beat == ROW_BEATS - 1,
                                  row == 0 && plane == 0 && beat == 0,
                                  beat == ROW_BEATS - 1,
                                  beat == 0,
                                  plane[1:0],
                                  pixels};
            index = index + 1;
          end
      made_input_first = input_base;
      made_input_end   = index;

      index = fused_base;
      for (row = 0; row < rows; row = row + 1)
        for (beat = 0; beat < ROW_BEATS; beat = beat + 1) begin
          fused_beats[index] = {1'b1,
                                row == rows - 1 && beat == ROW_BEATS - 1,
                                row == 0 && beat == 0,
                                beat == ROW_BEATS - 1,
                                beat == 0,
                                40'd0};
          index = index + 1;
        end
      made_fused_first = fused_base;
      made_fused_end   = index;

      index = map_base;
      for (row = 0; row < rows / 4; row = row + 1)
        for (beat = 0; beat < MAP_ROW_BEATS; beat = beat + 1) begin
          map_beats[index] = {1'b1,
                              row == rows / 4 - 1 && beat == MAP_ROW_BEATS - 1,
                              row == 0 && beat == 0,
                              beat == MAP_ROW_BEATS - 1,
                              beat == 0,
                              8'd0};
          index = index + 1;
        end
      made_map_first = map_base;
      made_map_end   = index;
    end
  endtask

  // Point the source and both sinks at new streams
  task automatic load_streams(input integer input_first, input integer input_end, input integer fused_first,
                              input integer fused_last, input integer map_first, input integer map_last);
    begin
      clk_tick;
      source_load        = 1'b1;
      source_load_index  = input_first;
      source_end         = input_end;
      fused_load         = 1'b1;
      fused_load_pointer = fused_first;
      fused_end          = fused_last;
      map_load           = 1'b1;
      map_load_pointer   = map_first;
      map_end            = map_last;
      clk_tick;
      source_load = 1'b0;
      fused_load  = 1'b0;
      map_load    = 1'b0;
    end
  endtask

  task automatic set_source_end(input integer input_end);
    begin
      clk_tick;
      source_end = input_end;
    end
  endtask

  task automatic wait_strips(input integer count, input integer limit);
    integer cycles;
    begin
      cycles = 0;
      while (strips_complete < count) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > limit) begin
          $display("BENCH FAIL strip %0d did not end within %0d cycles (%0d input beats taken, %0d fused and %0d map beats seen)",
                   count, limit, source_accepted, fused_seen, map_seen);
          $display("in_valid %b, in_ready %b, beat %0d of %0d, out_valid %b, map_valid %b", in_valid, in_ready,
                   source_index, source_end, out_valid, map_valid);
          fail;
        end
      end
    end
  endtask

  task automatic wait_fused_beats(input integer count, input integer limit);
    integer cycles;
    begin
      cycles = 0;
      while (fused_seen < count) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > limit) begin
          $display("BENCH FAIL no fused beat %0d within %0d cycles", count, limit);
          fail;
        end
      end
    end
  endtask

  task automatic clear_status;
    begin
      apb_write(ADDRESS_STATUS, 32'h0000_000F);
      expect_status(32'd0, 0);
    end
  endtask

  // One case, strip after strip, with the plane count changed while the
  // previous strip is still arriving. Every beat is compared with the model.
  task automatic play_case(input integer which, input back_to_back, input integer slowdown);
    begin
      load_case(which);
      play_loaded(back_to_back, slowdown);
    end
  endtask

  task automatic play_loaded(input back_to_back, input integer slowdown);
    integer configured;
    integer ended;
    integer cycles;
    integer complete_before;
    integer reports_before;
    begin
      clear_status;
      apb_read(ADDRESS_STRIPS);
      reports_before  = apb_data[15:0];
      complete_before = strips_complete;
      if (planes_now != strip_planes(0))
        set_planes(strip_planes(0));
      sink_structure = 1'b0;
      load_streams(0, strip_first(1), 0, case_fused, 0, case_maps);

      configured = 1;
      ended      = 0;
      cycles     = 0;
      while (ended < case_strips) begin
        if (configured < case_strips && source_index > strip_first(configured - 1)) begin
          if (strip_planes(configured) != planes_now)
            set_planes(strip_planes(configured));
          clk_tick;
          if (back_to_back && source_index >= strip_first(configured)) begin
            $display("BENCH FAIL CONFIG took longer than strip %0d, so strip %0d did not follow back to back",
                     configured - 1, configured);
            fail;
          end
          source_end = strip_first(configured + 1);
          configured = configured + 1;
        end else if (strips_complete >= complete_before + ended + 1) begin
          wait_reports(reports_before + ended + 1);
          if (strips_complete == complete_before + ended + 1) begin
            expect_register(ADDRESS_LAST, strip_planes(ended) << 16 | strip_rows(ended));
            expect_status(STRIP_DONE | (case_marker_error ? MARKER_ERR : 32'd0), clips_through(0, ended));
          end
          $display("strip %0d of %0d planes and %0d rows ended at cycle %0d", ended, strip_planes(ended),
                   strip_rows(ended), clk_count);
          ended  = ended + 1;
          cycles = 0;
        end else begin
          @(negedge clk);
          cycles = cycles + 1;
          if (cycles > strip_limit(strip_rows(ended)) * slowdown) begin
            $display("BENCH FAIL strip %0d did not end within %0d cycles (%0d input beats taken, %0d fused and %0d map beats seen)",
                     ended, strip_limit(strip_rows(ended)) * slowdown, source_accepted, fused_seen, map_seen);
            fail;
          end
        end
      end
      expect_status(STRIP_DONE | (case_marker_error ? MARKER_ERR : 32'd0), case_clip);
    end
  endtask

  // Strips first to last of the loaded case, sent back to back and checked
  // against the model
  task automatic start_strips(input integer first, input integer last);
    integer fused_first;
    integer map_first;
    integer fused_last;
    integer map_last;
    integer strip;
    begin
      fused_first = 0;
      map_first   = 0;
      for (strip = 0; strip < first; strip = strip + 1) begin
        fused_first = fused_first + strip_rows(strip) * ROW_BEATS;
        map_first   = map_first + strip_rows(strip) / 4 * MAP_ROW_BEATS;
      end
      fused_last = fused_first;
      map_last   = map_first;
      for (strip = first; strip <= last; strip = strip + 1) begin
        fused_last = fused_last + strip_rows(strip) * ROW_BEATS;
        map_last   = map_last + strip_rows(strip) / 4 * MAP_ROW_BEATS;
      end
      sink_structure = 1'b0;
      load_streams(strip_first(first), strip_first(last + 1), fused_first, fused_last, map_first, map_last);
    end
  endtask

  task automatic play_strip(input integer strip);
    integer complete_before;
    begin
      complete_before = strips_complete;
      start_strips(strip, strip);
      wait_strips(complete_before + 1, strip_limit(strip_rows(strip)));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_fall;
    begin
      clk_phase(RESET_PHASE);
      rst_n           = 1'b0;
      core_fall_count = clk_count;
    end
  endtask

  // Expected streams change only after the latest clearing edge, so that
  // every beat taken before it is compared with the stream it belongs to
  task automatic wait_core_cleared;
    begin
      wait (core_reset_edges >= CORE_CLEAR_LATEST);
    end
  endtask

  task automatic core_reset_rise;
    begin
      clk_phase(RESET_PHASE);
      rst_n              = 1'b1;
      core_release_time  = $realtime;
      core_release_count = clk_count;
    end
  endtask

  task automatic apb_reset_fall;
    begin
      pclk_phase(RESET_PHASE);
      prst_n = 1'b0;
    end
  endtask

  task automatic apb_reset_rise;
    begin
      pclk_phase(RESET_PHASE);
      prst_n            = 1'b1;
      apb_release_count = pclk_count;
    end
  endtask

  // The reset ends two clk edges after rst_n rises. in_ready stays 0 at least
  // through the cycle that follows, since no configuration can have arrived.
  // With offer set, the next strip's first beat is put on the port as the
  // reset ends.
  task automatic after_core_reset(input offer, input integer input_end);
    begin
      while (clk_count < core_release_count + 2) begin
        @(negedge clk);
        if (in_ready !== 1'b0) begin
          $display("BENCH FAIL in_ready is 1 within two edges of the rst_n release");
          fail;
        end
        if (offer && clk_count == core_release_count + 1)
          source_end = input_end;
      end
      if (offer)
        source_end = input_end;
      @(negedge clk);
      if (in_ready !== 1'b0) begin
        $display("BENCH FAIL in_ready is 1 in the first cycle after reset, before any configuration");
        fail;
      end
      if (offer) begin
        while (in_ready !== 1'b1) begin
          @(negedge clk);
          if ($realtime - core_release_time > 16.0 * PCLK_NS + period_ns) begin
            $display("BENCH FAIL in_ready still 0 %0.1f ns after rst_n rose (at most 16 pclk periods)",
                     $realtime - core_release_time);
            fail;
          end
        end
      end
    end
  endtask

  // One bench-made strip whose last fused beat waits on the port until it
  // is let go, to be taken at clk edge taken_edge after rst_n falls (edge 0
  // is the last before the fall). rst_n is then low for 4 periods. The
  // sink's ready follows the stall one edge later, so a beat let go after
  // edge R is taken at edge R + 2.
  task automatic reset_at_strip_end(input integer planes, input integer rows, input integer taken_edge);
    integer beats;
    integer maps;
    begin
      make_strip(planes, rows, SYNTHETIC_INPUT, SYNTHETIC_FUSED, SYNTHETIC_MAP);
      sink_structure = 1'b0;
      sink_planes    = planes;
      beats          = fused_seen;
      maps           = map_strips;
      load_streams(made_input_first, made_input_end, made_fused_first, made_fused_end, made_map_first, made_map_end);

      // Hold the last fused beat, after the map has ended
      wait (fused_seen >= beats + rows * ROW_BEATS - 1);
      fused_stall = 1'b1;
      while (!(out_valid && out_eos) || map_strips == maps)
        @(negedge clk);

      // Let it go around the fall
      if (taken_edge >= 2) begin
        core_reset_fall;
        repeat (taken_edge - 2) clk_tick;
        fused_stall = 1'b0;
      end else begin
        clk_tick;
        fused_stall = 1'b0;
        repeat (2 - taken_edge) clk_tick;
        core_reset_fall;
      end

      while (clk_count < core_fall_count + 4)
        @(posedge clk);
      core_reset_rise;
    end
  endtask

  // STRIPS after rst_n alone. A strip whose last beats were taken before the
  // edge at which the core is cleared is reported, and one whose beats meet
  // that edge is lost. Since that edge is the second or third after the
  // fall, a strip that ended at either may be reported or not.
  task automatic wait_reports_after_core_reset(input integer ended, inout integer reports, output reg reported);
    integer end_edge;
    begin
      end_edge = strip_end_cycle - core_fall_count;
      reported = ended > 0;
      if (ended > 0 && end_edge >= CORE_CLEAR_EARLIEST) begin
        pclk_ticks(48);
        apb_read(ADDRESS_STRIPS);
        if (apb_data !== reports + ended - 1 && apb_data !== reports + ended) begin
          $display("BENCH FAIL apb: STRIPS is %0d after a strip that ended at clk edge %0d after rst_n fell, expected %0d or %0d",
                   apb_data, end_edge, reports + ended - 1, reports + ended);
          fail;
        end
        reported = apb_data == reports + ended;
        reports  = apb_data;
      end else begin
        reports = reports + ended;
      end
      wait_reports(reports);
    end
  endtask

  // First APB access in the first cycle after the reset ends
  task automatic after_apb_reset;
    begin
      wait (pclk_count >= apb_release_count + 2);
      #(DRIVE_PHASE * PCLK_NS);
      apb_free_time = $realtime;
      apb_read(ADDRESS_CONFIG);
      if (apb_data !== 32'h0000_0004) begin
        $display("BENCH FAIL apb: first CONFIG read after prst_n is 0x%08h, expected 0x00000004", apb_data);
        fail;
      end
    end
  endtask

  task automatic initial_reset;
    begin
      #1;
      rst_n  = 1'b0;
      prst_n = 1'b0;
      pclk_ticks(6);
      armed = 1'b1;
      pclk_ticks(2);
      if ({$random(random_state)} % 2) begin
        core_reset_rise;
        apb_reset_rise;
      end else begin
        apb_reset_rise;
        core_reset_rise;
      end
      after_apb_reset;
      wait_applied(3'd4);
      planes_now = 4;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ---- workload: four planes at full rate, row time in steady state --------
  // A strip of 8 rows follows the long one back to back. The gap between
  // them is what the boundary adds to the row time at the output. Sign-off
  // judges the row time from these figures and takes the power from this
  // run, so a slow row is reported here and does not fail the run. The
  // backtoback and backpressure runs fail on it.
  task automatic run_workload;
    integer rows;
    integer row_cycles_sum;
    integer row_cycles;
    integer strip_gap;
    begin
      load_case(CASE_WORKLOAD);
      rows = strip_rows(0);
      start_measure;
      play_case(CASE_WORKLOAD, 1'b1, 1);
      measure_on = 1'b0;

      row_cycles_sum = row_cycle[rows * 3 / 4] - row_cycle[rows / 4];
      row_cycles     = (row_cycles_sum + rows / 4) / (rows / 2);
      strip_gap      = row_cycle[rows] - row_cycle[rows - 1] - row_cycles;
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE row_cycles %0d", row_cycles);
      $display("FIGURE strip_gap_cycles %0d", strip_gap);
      $display("FIGURE steady_from_ns %0.1f", row_time[rows / 4]);
      $display("FIGURE steady_to_ns %0.1f", row_time[rows * 3 / 4]);
      $display("fused rows %0d to %0d took %0d cycles, %0.1f per row, %0.2f times 384/LANES", rows / 4,
               rows * 3 / 4, row_cycles_sum, row_cycles_sum * 1.0 / (rows / 2),
               row_cycles_sum * LANES / (384.0 * (rows / 2)));
      $display("last row of strip 0 to first row of strip 1: %0d cycles", row_cycle[rows] - row_cycle[rows - 1]);
      if (row_cycles > FRAME_CYCLES || strip_gap > 0)
        $display("the workload misses the row rate of %0d cycles, with a strip gap of %0d cycles", FRAME_CYCLES,
                 strip_gap);
    end
  endtask

  // ---- Paced streams ---------------------------------------------------------
  // The source pauses after every plane row, and both outputs are ready for
  // READY_CYCLES of every frame. The window starts at a period boundary,
  // which moves by two periods on every quarter of the fused rows. The row
  // rate is taken at the output in each quarter, once SETTLE_ROWS rows have
  // left under its window, and at the input between rows of four planes,
  // because a row of fewer planes arrives earlier in its frame.
  task automatic play_paced(input integer which, input random_pause, input integer first_phase);
    integer rows;
    integer strip;
    integer input_last;
    integer quarter;
    integer segment;
    integer phase;
    integer first;
    integer last;
    integer cycles;
    integer worst;
    begin
      load_case(which);
      rows       = 0;
      input_last = 0;
      for (strip = 0; strip < case_strips; strip = strip + 1) begin
        rows = rows + strip_rows(strip);
        if (strip_planes(strip) == 4)
          input_last = rows - 1;
      end
      quarter             = rows / 4;
      source_pause        = ROW_PAUSE;
      source_pause_random = random_pause;
      window_cycles       = READY_CYCLES;
      origin_wanted       = 1'b1;
      start_measure;
      fork
        play_loaded(1'b1, 1);
        begin
          wait (!origin_wanted);
          for (segment = 0; segment < 4; segment = segment + 1) begin
            phase         = (first_phase + 2 * segment) % 8;
            window_origin = frame_origin + PERIOD_CYCLES * phase;
            output_paced  = 1'b1;
            wait (fused_row_count >= (segment == 3 ? rows : (segment + 1) * quarter));
          end
        end
      join
      output_paced = 1'b0;
      measure_on   = 1'b0;
      source_pause = 5'd0;

      cycles = (input_row_cycle[input_last] - input_row_cycle[SETTLE_INPUT]) / (input_last - SETTLE_INPUT);
      worst  = cycles;
      $display("input rows %0d to %0d: %0d cycles a row, %0s pauses of %0d cycles after every plane row", SETTLE_INPUT,
               input_last, cycles, random_pause ? "random" : "fixed", ROW_PAUSE);
      for (segment = 0; segment < 4; segment = segment + 1) begin
        first  = segment * quarter + SETTLE_ROWS;
        last   = segment == 3 ? rows - 1 : (segment + 1) * quarter - 1;
        cycles = (row_cycle[last] - row_cycle[first]) / (last - first);
        worst  = cycles > worst ? cycles : worst;
        $display("fused rows %0d to %0d: %0d cycles a row, ready in cycles %0d to %0d of each frame", first, last,
                 cycles, PERIOD_CYCLES * ((first_phase + 2 * segment) % 8),
                 (PERIOD_CYCLES * ((first_phase + 2 * segment) % 8) + READY_CYCLES - 1) % FRAME_CYCLES);
      end
      $display("FIGURE paused_row_cycles %0d", worst);
      check_rate("the paced case", worst);
    end
  endtask

  // ---- backtoback: strips of 4, 2 and 3 planes without gaps ----------------
  // Strips of 8 rows with 4, 2 and 3 planes, then of 12 and 16 rows, with
  // pauses of ROW_PAUSE cycles after every plane row and a paced consumer
  task automatic run_backtoback;
    begin
      play_paced(CASE_BACKTOBACK, 1'b0, 0);
      expect_register(ADDRESS_STRIPS, case_strips);
    end
  endtask

  // ---- pauses: a pause inside every plane row ------------------------------
  // The small case twice, with a pause of ROW_PAUSE cycles after beat 2 and
  // then after beat 9 of every plane row. Both keep within the 12-cycle rule,
  // so every frame must still work and the input must keep one row a frame.
  // This needs a beat in the cycle after each pair write, where the input
  // buffer has just made room.
  task automatic run_pauses;
    integer trial;
    integer rows;
    integer cycles;
    begin
      source_pause = ROW_PAUSE;
      for (trial = 0; trial < 2; trial = trial + 1) begin
        source_pause_beat = trial == 0 ? 5'd2 : 5'd9;
        load_case(CASE_SMALL);
        rows = strip_rows(0);
        start_measure;
        play_loaded(1'b0, 1);
        measure_on = 1'b0;
        cycles     = (input_row_cycle[rows - 1] - input_row_cycle[1]) / (rows - 2);
        $display("input rows 1 to %0d: %0d cycles a row, pauses of %0d cycles after beat %0d of every plane row",
                 rows - 1, cycles, ROW_PAUSE, source_pause_beat);
        check_rate("the input with pauses", cycles);
      end
      source_pause      = 5'd0;
      source_pause_beat = 5'd23;
    end
  endtask

  // ---- oneplane: every position takes the same plane -----------------------
  // Planes 2, 3 and 0 of four and plane 1 of two each win every fine and
  // coarse position of their strip, so every held value comes from one
  // plane. The extremes case follows: a sharpest plane ahead of a flat one
  // and a weaker textured one, block images whose lowpass nears saturation,
  // and strips whose level 2 row and column synthesis saturates both ways.
  // Its fourth strip, of 72 rows, is the eighth since reset and so fills
  // strip table entry 7. Its last strip of 264 rows is the fourteenth.
  task automatic run_oneplane;
    integer strips;
    begin
      play_case(CASE_ONEPLANE, 1'b0, 1);
      strips = case_strips;
      play_case(CASE_EXTREMES, 1'b0, 1);
      expect_register(ADDRESS_STRIPS, strips + case_strips);
    end
  endtask

  // ---- backpressure: random ready on both outputs, gaps on the input -------
  // In phase 0 both outputs are ready for SLOW_CYCLES of every frame, so
  // frames idle for the outputs while the long strip's later rows arrive.
  // Phase 1 holds the map from its first beat for six frames, so a frame
  // with a map row due idles on a full map buffer. Phase 2 keeps the row
  // rate with pauses of up to ROW_PAUSE cycles after every plane row and a
  // consumer ready in the odd periods' windows. Stalls that end just in time
  // for a frame to work come first.
  task automatic run_backpressure;
    integer phase;
    begin
      play_room_trials;

      for (phase = 0; phase < 4; phase = phase + 1) begin
        case (phase)
          0: begin
            fused_ready_percent = 100;
            map_ready_percent   = 100;
            source_gap          = 30;
            window_cycles       = SLOW_CYCLES;
            window_origin       = clk_count;
            output_paced        = 1'b1;
          end
          1: begin
            fused_ready_percent = 100;
            map_ready_percent   = 15;
            source_gap          = 0;
          end
          2: begin
            fused_ready_percent = 100;
            map_ready_percent   = 100;
            source_gap          = 0;
          end
          default: begin
            fused_ready_percent = 30 + {$random(random_state)} % 60;
            map_ready_percent   = 30 + {$random(random_state)} % 60;
            source_gap          = {$random(random_state)} % 60;
          end
        endcase
        if (phase == 0)
          $display("phase 0: outputs ready %0d of %0d cycles, input gaps %0d%%", SLOW_CYCLES, FRAME_CYCLES,
                   source_gap);
        else if (phase == 2)
          $display("phase 2: paced, ready %0d of %0d cycles, pauses of up to %0d cycles", READY_CYCLES,
                   FRAME_CYCLES, ROW_PAUSE);
        else
          $display("phase %0d: out_ready %0d%%, map_ready %0d%%, input gaps %0d%%", phase,
                   fused_ready_percent, map_ready_percent, source_gap);
        stalls_on = phase == 3;
        fork
          begin
            case (phase)
              0:       play_case(CASE_WORKLOAD, 1'b0, 3);
              1:       play_case(CASE_SMALL, 1'b0, 3);
              2:       play_paced(CASE_BACKTOBACK, 1'b1, 1);
              default: play_case(CASE_ONEPLANE, 1'b0, 3);
            endcase
            output_paced = 1'b0;
            stalls_on    = 1'b0;
          end
          stall_outputs;
          if (phase == 1)
            hold_map(6);
        join
      end
      fused_ready_percent = 100;
      map_ready_percent   = 100;
      source_gap          = 0;
    end
  endtask

  // The map is held from its first beat over the next map row's due frame,
  // so that frame must idle until the map buffer has room for 6 beats
  task automatic hold_map(input integer frames);
    begin
      @(negedge clk);
      while (!map_valid)
        @(negedge clk);
      map_stall = 1'b1;
      clk_ticks(frames * FRAME_CYCLES);
      map_stall = 1'b0;
    end
  endtask

  // Stalls of one output at a time, some longer than a fused row
  task automatic stall_outputs;
    begin
      while (stalls_on) begin
        clk_ticks(50 + {$random(random_state)} % 400);
        if ({$random(random_state)} % 2)
          fused_stall = 1'b1;
        else
          map_stall = 1'b1;
        if ({$random(random_state)} % 4 == 0)
          clk_ticks(FRAME_CYCLES + {$random(random_state)} % (4 * FRAME_CYCLES));
        else
          clk_ticks(20 + {$random(random_state)} % 300);
        fused_stall = 1'b0;
        map_stall   = 1'b0;
      end
    end
  endtask

  // Work decision on the buffers at the start of cycle 190
  // Four strips back to back at full rate, one trial each, with one output
  // stalled until just in time for the next frame to work, or one cycle
  // before that. Each strip has 8 rows, whose frames after the stall are
  // those of the next strip, and the last has 16. Trial k's frames are
  // numbered from F, 8k frames after the start frame of the first strip. Its
  // first fused beat is presented in cycle FIRST_BEAT_CYCLE of frame F+31
  // when no frame idles.
  task automatic play_room_trials;
    integer reports;
    integer complete;
    integer trial;
    integer first_frame;
    integer idled;
    reg     late;
    begin
      apb_read(ADDRESS_STRIPS);
      reports  = apb_data[15:0];
      complete = strips_complete;
      for (trial = 0; trial < 4; trial = trial + 1)
        make_strip(4, trial == 3 ? 16 : 8, SYNTHETIC_INPUT + trial * 32 * ROW_BEATS,
                   SYNTHETIC_FUSED + trial * 8 * ROW_BEATS, SYNTHETIC_MAP + trial * 2 * MAP_ROW_BEATS);
      sink_structure = 1'b0;
      sink_planes    = 3'd4;
      shown_rows     = 0;
      load_streams(SYNTHETIC_INPUT, made_input_end, SYNTHETIC_FUSED, made_fused_end, SYNTHETIC_MAP, made_map_end);
      wait_rows_shown(1, strip_limit(1));
      first_frame = shown_cycle[0] - FIRST_BEAT_CYCLE - FIRST_ROW_FRAME * FRAME_CYCLES;

      for (trial = 0; trial < 4; trial = trial + 1)
        stall_room(trial % 2 == 0, (trial % 2 ? 188 : 185) + trial / 2, first_frame + 8 * trial * FRAME_CYCLES);
      wait_strips(complete + 4, strip_limit(40));

      idled = 0;
      for (trial = 0; trial < 4; trial = trial + 1) begin
        check_room(trial % 2 == 0, 8 * trial, trial == 3 ? 16 : 8, first_frame + 8 * trial * FRAME_CYCLES, late);
        idled = idled + late;
      end
      wait_reports(reports + 4);
      expect_register(ADDRESS_LAST, 32'h0004_0010);
      if (idled > 0)
        $display("BENCH FAIL room: a frame idled although the buffers had room at the start of cycle 190");
    end
  endtask

  // Both stalls start in frame F+34, which writes height-map row 0. With the
  // map stalled, its 6 beats leave from cycle ready_cycle of frame F+37, and
  // frame F+38 is due map row 1. With the fused output stalled from cycle
  // 185, 24 beats wait at the start of cycle 190 of frame F+35 when the stall
  // ends at cycle 189.
  task automatic stall_room(input map_case, input integer ready_cycle, input integer strip_frame);
    begin
      if (map_case) begin
        $display("map_ready 0 from frame F+%0d to cycle %0d of frame F+%0d", STALL_FRAME, ready_cycle - 1,
                 STALL_FRAME + 3);
        stall_between(1'b1, strip_frame + STALL_FRAME * FRAME_CYCLES,
                      strip_frame + (STALL_FRAME + 3) * FRAME_CYCLES + ready_cycle);
      end else begin
        $display("out_ready 0 from cycle 185 of frame F+%0d to cycle %0d of frame F+%0d", STALL_FRAME,
                 ready_cycle - 1, STALL_FRAME + 1);
        stall_between(1'b0, strip_frame + STALL_FRAME * FRAME_CYCLES + 185,
                      strip_frame + (STALL_FRAME + 1) * FRAME_CYCLES + ready_cycle);
      end
    end
  endtask

  // Presentation of a strip's rows, from first_row of the stream
  // Rows queued behind the fused stall leave later in their frames. A late
  // row fails the run at its end, so that every trial reports.
  task automatic check_room(input map_case, input integer first_row, input integer rows, input integer strip_frame,
                            output reg late);
    integer row;
    integer offset;
    integer frame;
    reg     queued;
    begin
      late = 1'b0;
      for (row = 0; row < rows && !late; row = row + 1) begin
        offset = shown_cycle[first_row + row] - strip_frame;
        frame  = FIRST_ROW_FRAME + row;
        queued = !map_case && (frame == STALL_FRAME + 1 || frame == STALL_FRAME + 2);
        if (offset / FRAME_CYCLES != frame || (!queued && offset % FRAME_CYCLES != FIRST_BEAT_CYCLE)) begin
          $display("BENCH FAIL room: fused row %0d presented in cycle %0d of frame F+%0d, expected %0s frame F+%0d",
                   row, offset % FRAME_CYCLES, offset / FRAME_CYCLES, queued ? "in" : "in cycle 15 of", frame);
          late   = 1'b1;
          failed = 1'b1;
        end
      end
      if (!late)
        $display("fused rows 0 to %0d presented in frames F+%0d to F+%0d", rows - 1, FIRST_ROW_FRAME,
                 FIRST_ROW_FRAME + rows - 1);
    end
  endtask

  // Ready of one output is 0 in cycles first to stop - 1 and 1 in cycle stop
  task automatic stall_between(input map_case, input integer first, input integer stop);
    begin
      while (clk_count < first - 1)
        @(negedge clk);
      if (map_case)
        map_stall = 1'b1;
      else
        fused_stall = 1'b1;
      while (clk_count < stop - 1) begin
        @(negedge clk);
        if ((map_case ? map_ready : out_ready) !== 1'b0) begin
          $display("BENCH FAIL %0s is 1 in a stalled cycle", map_case ? "map_ready" : "out_ready");
          fail;
        end
      end
      map_stall   = 1'b0;
      fused_stall = 1'b0;
      @(negedge clk);
      if ((map_case ? map_ready : out_ready) !== 1'b1) begin
        $display("BENCH FAIL %0s is 0 after its stall", map_case ? "map_ready" : "out_ready");
        fail;
      end
    end
  endtask

  task automatic wait_rows_shown(input integer count, input integer limit);
    integer cycles;
    begin
      cycles = 0;
      while (shown_rows < count) begin
        @(negedge clk);
        cycles = cycles + 1;
        if (cycles > limit) begin
          $display("BENCH FAIL fused row %0d not presented within %0d cycles", count - 1, limit);
          fail;
        end
      end
    end
  endtask

  // ---- markers: malformed markers, early and missing in_eos ----------------
  task automatic run_markers;
    integer index;
    integer complete;
    begin
      play_case(CASE_MARKERS, 1'b0, 1);
      expect_register(ADDRESS_LAST, strip_planes(0) << 16 | strip_rows(0));
      apb_write(ADDRESS_STATUS, MARKER_ERR);
      expect_status(STRIP_DONE, case_clip);

      // in_eos after four rows is ignored, since a strip has at least eight
      load_case(CASE_SMALL);
      input_beats[4 * 4 * ROW_BEATS - 1][45] = 1'b1;
      case_marker_error = 1;
      play_loaded(1'b0, 1);
      expect_register(ADDRESS_LAST, 32'h0004_0008);
      expect_register(ADDRESS_STRIPS, 32'd2);

      // A strip without in_eos goes on into the next one, whose in_sos is
      // ignored, and ends as one strip of 16 rows
      load_case(CASE_SMALL);
      for (index = 0; index < case_inputs; index = index + 1)
        input_beats[case_inputs + index] = input_beats[index];
      input_beats[case_inputs - 1][45] = 1'b0;
      clear_status;
      complete       = strips_complete;
      sink_structure = 1'b1;
      sink_planes    = 3'd4;
      load_streams(0, 2 * case_inputs, 0, 0, 0, 0);
      wait_strips(complete + 1, strip_limit(16));
      if (fused_rows != 16 || map_rows != 4) begin
        $display("BENCH FAIL strip without in_eos gave %0d fused and %0d map rows, expected 16 and 4", fused_rows,
                 map_rows);
        fail;
      end
      sink_structure = 1'b0;
      wait_reports(16'd3);
      expect_register(ADDRESS_LAST, 32'h0004_0010);
      expect_status(STRIP_DONE | MARKER_ERR, CLIP_EITHER);
    end
  endtask

  // ---- apb: registers, errors, W1C, aliases ---------------------------------
  task automatic run_apb;
    integer step;
    integer complete;
    integer seen;
    integer clock_start;
    reg [11:0] address;
    begin
      // Reset values
      expect_register(ADDRESS_ID, ID_VALUE);
      expect_register(ADDRESS_CONFIG, 32'h0000_0404);
      expect_status(32'd0, 0);
      expect_register(ADDRESS_STRIPS, 32'd0);
      expect_register(ADDRESS_LAST, 32'd0);

      // Byte address bits ignored
      expect_register(ADDRESS_ID | 12'h001, ID_VALUE);
      expect_register(ADDRESS_ID | 12'h002, ID_VALUE);
      expect_register(ADDRESS_ID | 12'h003, ID_VALUE);
      expect_register(ADDRESS_CONFIG | 12'h003, 32'h0000_0404);

      // Read-only registers ignore writes
      apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
      apb_write(ADDRESS_STRIPS, 32'hFFFF_FFFF);
      apb_write(ADDRESS_LAST, 32'hFFFF_FFFF);
      expect_register(ADDRESS_ID, ID_VALUE);
      expect_register(ADDRESS_STRIPS, 32'd0);
      expect_register(ADDRESS_LAST, 32'd0);

      // CONFIG, APPLIED and unlisted bits
      set_planes(3'd3);
      apb_write(ADDRESS_CONFIG, 32'hFFFF_FFFA);
      wait_applied(3'd2);
      apb_write(ADDRESS_CONFIG | 12'h002, 32'h0000_0003);
      wait_applied(3'd3);

      // Bad CONFIG values
      for (step = 0; step < 5; step = step + 1) begin
        case (step)
          0: apb_write(ADDRESS_CONFIG, 32'h0000_0000);
          1: apb_write(ADDRESS_CONFIG, 32'h0000_0001);
          2: apb_write(ADDRESS_CONFIG, 32'h0000_0005);
          3: apb_write(ADDRESS_CONFIG, 32'h0000_0006);
          default: apb_write(ADDRESS_CONFIG, 32'hFFFF_FFFF);
        endcase
        expect_register(ADDRESS_CONFIG, 32'h0000_0303);
        expect_status(CONFIG_ERR, 0);
        if (step == 0) begin
          apb_write(ADDRESS_STATUS, 32'd0);
          expect_status(CONFIG_ERR, 0);
          apb_write(ADDRESS_STATUS, 32'h0000_0007);
          expect_status(CONFIG_ERR, 0);
        end
        apb_write(ADDRESS_STATUS, CONFIG_ERR);
        expect_status(32'd0, 0);
      end
      pclk_ticks(40);
      expect_register(ADDRESS_CONFIG, 32'h0000_0303);

      // Unmapped addresses, with writes that would show through an alias
      for (step = 0; step < 16; step = step + 1) begin
        case (step)
          0:  address = 12'h014;
          1:  address = 12'h018;
          2:  address = 12'h01C;
          3:  address = 12'h020;
          4:  address = 12'h024;
          5:  address = 12'h044;
          6:  address = 12'h084;
          7:  address = 12'h104;
          8:  address = 12'h204;
          9:  address = 12'h404;
          10: address = 12'h804;
          11: address = 12'h808;
          12: address = 12'h408;
          13: address = 12'hFFC;
          14: address = 12'hFF4;
          default: address = 12'h7F0;
        endcase
        expect_unmapped(1'b0, address, 32'd0);
        expect_unmapped(1'b1, address, address[2] ? 32'h0000_0002 : 32'h0000_000F);
        expect_unmapped(1'b1, address, address[2] ? 32'h0000_0000 : 32'hFFFF_FFFF);
      end
      expect_register(ADDRESS_CONFIG, 32'h0000_0303);
      expect_status(32'd0, 0);
      apb_write(ADDRESS_CONFIG, 32'h0000_0007);
      for (step = 0; step < 8; step = step + 1)
        expect_unmapped(1'b1, 12'h008 | (12'h010 << step), 32'hFFFF_FFFF);
      expect_status(CONFIG_ERR, 0);
      apb_write(ADDRESS_STATUS, CONFIG_ERR);

      // STRIPS and LAST after strips of two shapes
      play_case(CASE_SMALL, 1'b0, 1);
      expect_register(ADDRESS_STRIPS, 32'd1);
      expect_register(ADDRESS_LAST, 32'h0004_0008);
      apb_write(ADDRESS_STATUS, STRIP_DONE);
      expect_status(32'd0, case_clip);

      // CONFIG written while a strip arrives, which keeps its four planes
      load_case(CASE_SMALL);
      complete = strips_complete;
      load_streams(0, case_inputs, 0, case_fused, 0, case_maps);
      while (source_index < ROW_BEATS)
        clk_tick;
      set_planes(3'd2);
      if (source_index >= case_inputs) begin
        $display("BENCH FAIL CONFIG.APPLIED took longer than a whole strip");
        fail;
      end
      wait_strips(complete + 1, strip_limit(8));
      wait_reports(16'd2);
      expect_register(ADDRESS_LAST, 32'h0004_0008);

      // Clears around the strip end. With two-cycle transfers a clear in the
      // cycle of the set cannot be told from one a cycle after it, so each
      // read is checked against the strips that have ended.
      make_strip(2, 8, SYNTHETIC_INPUT, SYNTHETIC_FUSED, SYNTHETIC_MAP);
      sink_structure = 1'b0;
      sink_planes    = 3'd2;
      load_streams(made_input_first, made_input_end, made_fused_first, made_fused_end, made_map_first, made_map_end);
      pclk_ticks({$random(random_state)} % 2);
      complete    = strips_complete;
      clock_start = clk_count;
      seen        = 0;
      step        = 0;
      while (strips_complete <= complete || step < 16) begin
        apb_write(ADDRESS_STATUS, STRIP_DONE);
        apb_read(ADDRESS_STATUS);
        if (apb_data[0] === 1'b1 && strips_complete <= complete) begin
          $display("BENCH FAIL apb: STRIP_DONE set before the strip left the block");
          fail;
        end
        if (!status_matches(apb_data, {31'd0, apb_data[0]}, CLIP_EITHER)) begin
          $display("BENCH FAIL apb: STATUS reads 0x%08h around a clean strip end", apb_data);
          fail;
        end
        seen = seen + apb_data[0];
        if (seen > 1) begin
          $display("BENCH FAIL apb: STRIP_DONE set again after its clear, with one strip");
          fail;
        end
        if (strips_complete > complete)
          step = step + 1;
        if (clk_count - clock_start > strip_limit(8)) begin
          $display("BENCH FAIL the two-plane strip did not end");
          fail;
        end
      end
      $display("STRIP_DONE seen %0d times between clears", seen);
      wait_reports(16'd3);
      expect_register(ADDRESS_LAST, 32'h0002_0008);
      expect_status(32'd0, CLIP_EITHER);
      expect_register(ADDRESS_CONFIG, 32'h0000_0202);
      expect_register(ADDRESS_ID, ID_VALUE);
    end
  endtask

  // ---- core_reset: rst_n alone ----------------------------------------------
  task automatic run_core_reset;
    integer sweep;
    integer complete;
    integer reports;
    integer low;
    integer planes;
    integer taken_edge;
    reg     reported;
    integer fused_start;
    integer fused_stop;
    integer map_start;
    integer map_stop;
    begin
      // In mid-traffic, while the first fused rows of the long workload strip
      // leave and its later rows arrive. PLANES changes to 2 after the
      // strip's first beat, and the core must fetch it again after the reset
      // for the two-plane strip of the back-to-back case that follows.
      load_case(CASE_WORKLOAD);
      clear_status;
      load_streams(0, strip_first(1), 0, strip_rows(0) * ROW_BEATS, 0, strip_rows(0) / 4 * MAP_ROW_BEATS);
      while (source_index == 0)
        clk_tick;
      set_planes(3'd2);
      wait_fused_beats(fused_seen + 10 + {$random(random_state)} % (12 * ROW_BEATS), strip_limit(strip_rows(0)));
      if (source_index >= strip_first(1)) begin
        $display("BENCH FAIL the workload strip had no more input when its fused rows left");
        fail;
      end
      core_reset_fall;
      low = clk_count + 6 + {$random(random_state)} % 16;
      wait_core_cleared;
      load_case(CASE_BACKTOBACK);
      fused_start = strip_rows(0) * ROW_BEATS;
      fused_stop  = fused_start + strip_rows(1) * ROW_BEATS;
      map_start   = strip_rows(0) / 4 * MAP_ROW_BEATS;
      map_stop    = map_start + strip_rows(1) / 4 * MAP_ROW_BEATS;
      load_streams(strip_first(1), strip_first(1), fused_start, fused_stop, map_start, map_stop);
      expect_register(ADDRESS_ID, ID_VALUE);
      expect_register(ADDRESS_CONFIG, 32'h0000_0202);
      while (clk_count < low)
        @(posedge clk);
      core_reset_rise;
      after_core_reset(1'b1, strip_first(2));
      wait_strips(strips_complete + 1, strip_limit(strip_rows(1)));
      wait_reports(16'd1);
      expect_register(ADDRESS_LAST, strip_planes(1) << 16 | strip_rows(1));
      expect_status(STRIP_DONE, clip_flags[1][0]);
      apb_write(ADDRESS_STATUS, STRIP_DONE);
      reports = 1;

      // Swept over a configuration transfer of 24 cycles, and over the end of
      // a strip and its status transfer. The strip's last fused beat is let
      // go to be taken at clk edge 3 - sweep after rst_n falls, and edges 3
      // to 0 decide whether the strip is reported. A strip takes 40 frames,
      // so before the fall only 1, 2, 4, 8, 16 and 32 cycles are played, one
      // or more in each phase of the status transfer of about 20 cycles. The
      // crossing bench takes rst_n through every cycle of that transfer.
      for (sweep = 0; sweep < CORE_SWEEP; sweep = sweep + 1) begin
        planes = planes_now == 3 ? 2 : 3;
        apb_write(ADDRESS_CONFIG, planes);
        repeat (sweep) @(posedge clk);
        core_reset_fall;
        repeat (4) @(posedge clk);
        core_reset_rise;
        after_core_reset(1'b0, 0);
        wait_applied(planes);
        planes_now = planes;

        taken_edge = CORE_CLEAR_LATEST - sweep;
        if (taken_edge >= -2 || taken_edge == -4 || taken_edge == -8 || taken_edge == -16 ||
            taken_edge == -32) begin
          complete = strips_complete;
          reset_at_strip_end(planes, 8, taken_edge);
          after_core_reset(1'b0, 0);
          wait_reports_after_core_reset(strips_complete - complete, reports, reported);
          if (reported) begin
            expect_register(ADDRESS_LAST, planes << 16 | 8);
            expect_status(STRIP_DONE, CLIP_EITHER);
            apb_write(ADDRESS_STATUS, STRIP_DONE);
          end else begin
            expect_status(32'd0, CLIP_EITHER);
          end
          $display("last fused beat let go for clk edge %0d after rst_n fell: %0s, %0s", taken_edge,
                   strips_complete > complete ? "taken" : "not taken", reported ? "reported" : "not reported");
        end else begin
          expect_register(ADDRESS_STRIPS, reports);
        end
      end

      // rst_n alone while prst_n is low. No configuration can reach the core
      // before prst_n rises, so in_ready stays 0 with a strip offered. The
      // strip then leaves as the model gives it.
      load_case(CASE_SMALL);
      sink_structure = 1'b0;
      complete       = strips_complete;
      load_streams(0, 0, 0, case_fused, 0, case_maps);
      apb_reset_fall;
      pclk_ticks(2);
      core_reset_fall;
      repeat (4) @(posedge clk);
      core_reset_rise;
      set_source_end(case_inputs);
      low = pclk_count + 40;
      while (pclk_count < low) begin
        @(negedge clk);
        if (in_ready !== 1'b0) begin
          $display("BENCH FAIL in_ready is 1 at %0.1f ns after rst_n, before any configuration, with prst_n low",
                   $realtime);
          fail;
        end
      end
      apb_reset_rise;
      after_apb_reset;
      wait_strips(complete + 1, strip_limit(8));
      wait_reports(16'd1);
      expect_register(ADDRESS_LAST, 32'h0004_0008);
    end
  endtask

  // ---- apb_reset: prst_n alone, both resets in test mode, strip counts ------
  task automatic run_apb_reset;
    integer sweep;
    integer clock_start;
    integer count;
    integer step;
    integer seen;
    integer boundary;
    begin
      // In mid-traffic, long enough for two strips to end inside it. The
      // second strip has 3 planes and 12 rows, so that the report of the
      // first, which waits in the crossing while the second ends, is told
      // apart from it.
      load_case(CASE_SMALL);
      make_strip(3, 12, case_inputs, case_fused, case_maps);
      clear_status;
      load_streams(0, made_input_end, 0, made_fused_end, 0, made_map_end);
      while (source_index == 0)
        clk_tick;
      set_planes(3'd3);
      wait_fused_beats(fused_seen + 20 + {$random(random_state)} % 150, strip_limit(8));
      apb_reset_fall;
      count       = strips_complete;
      clock_start = clk_count;
      while (strips_complete < count + 2) begin
        @(posedge pclk);
        #(DRIVE_PHASE * PCLK_NS);
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = {$random(random_state)} % 2;
        apb_paddr   = {$random(random_state)} % 5 * 4;
        apb_pwdata  = $random(random_state);
        @(posedge pclk);
        #(DRIVE_PHASE * PCLK_NS);
        apb_penable = 1'b1;
        pclk_ticks(1 + {$random(random_state)} % 3);
        if (clk_count - clock_start > 2 * strip_limit(8)) begin
          $display("BENCH FAIL the strips did not end while prst_n was low");
          fail;
        end
      end
      #(DRIVE_PHASE * PCLK_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      pclk_ticks({$random(random_state)} % 10);
      apb_reset_rise;
      after_apb_reset;

      // LAST gives the rows of the first strip before those of the second
      seen = 0;
      step = 0;
      apb_read(ADDRESS_LAST);
      while (apb_data !== 32'h0003_000C) begin
        if (apb_data === 32'h0004_0008)
          seen = 1;
        else if (apb_data !== 32'd0 || seen) begin
          $display("BENCH FAIL apb: LAST reads 0x%08h after prst_n, expected 0x00040008 and then 0x0003000C", apb_data);
          fail;
        end
        step = step + 1;
        if (step > 64) begin
          $display("BENCH FAIL apb: LAST is 0x%08h after %0d reads, expected 0x0003000C", apb_data, step);
          fail;
        end
        apb_read(ADDRESS_LAST);
      end
      if (!seen) begin
        $display("BENCH FAIL apb: LAST gave the second strip's rows and planes without the first strip's");
        fail;
      end
      wait_reports(16'd2);
      expect_register(ADDRESS_LAST, 32'h0003_000C);
      expect_status(STRIP_DONE, CLIP_EITHER);
      wait_applied(3'd4);
      planes_now = 4;

      // Swept over a configuration transfer of 10 pclk cycles and a status
      // transfer of about 8. prst_n alone leaves the core running, so each
      // strip starts while the one before it is still in the block, and the
      // status transfer of that one is swept when it ends.
      for (sweep = 0; sweep < APB_SWEEP; sweep = sweep + 1)
        make_strip(swept_planes(sweep), 24 / swept_planes(sweep), SYNTHETIC_INPUT + sweep * SWEPT_BEATS,
                   SYNTHETIC_FUSED, SYNTHETIC_MAP);
      sink_structure = 1'b1;
      sink_planes    = 3'd3;
      load_streams(SYNTHETIC_INPUT, SYNTHETIC_INPUT, 0, 0, 0, 0);
      count    = strips_complete;
      boundary = 0;
      for (sweep = 0; sweep <= APB_SWEEP; sweep = sweep + 1) begin
        if (sweep < APB_SWEEP)
          apb_reset_at_strip_start(sweep);
        if (sweep > 0)
          apb_reset_at_strip_end(sweep - 1, count + sweep, boundary);
      end
      sink_structure = 1'b0;

      // Test mode bypasses the synchronisers, so a transfer whose setup phase
      // starts in the pclk cycle in which prst_n rises completes at once.
      test_mode = 1'b1;
      apb_reset_fall;
      pclk_ticks(4);
      apb_reset_rise;
      apb_free_time = $realtime;
      apb_read(ADDRESS_ID);
      if (apb_data !== ID_VALUE) begin
        $display("BENCH FAIL apb: ID reads 0x%08h in the first transfer after prst_n in test mode", apb_data);
        fail;
      end
      expect_register(ADDRESS_STRIPS, 32'd0);
      wait_applied(3'd4);
      planes_now = 4;

      // rst_n alone in test mode, then strips in test mode
      core_reset_fall;
      repeat (4) @(posedge clk);
      core_reset_rise;

      // Strip ends gathered while prst_n is low
      // The first report waits in the crossing while the other 16 gather, one
      // more than four bits hold. Each is counted once prst_n rises.
      play_held_strips(17);
      expect_register(ADDRESS_LAST, 32'h0004_0008);
      test_mode = 1'b0;
    end
  endtask

  function integer swept_planes(input integer sweep);
    swept_planes = sweep % 2 ? 2 : 3;
  endfunction

  // The strip's first beat is taken while prst_n is low, from sweep pclk
  // cycles after CONFIG is written. It has 24 plane rows, which are a
  // well-formed strip with either plane count.
  task automatic apb_reset_at_strip_start(input integer sweep);
    integer planes;
    integer first;
    integer step;
    begin
      planes = swept_planes(sweep);
      first  = SYNTHETIC_INPUT + sweep * SWEPT_BEATS;
      step   = 0;
      while (source_index != first) begin
        clk_tick;
        step = step + 1;
        if (step > strip_limit(12)) begin
          $display("BENCH FAIL the input of strip %0d of the sweep did not end", sweep - 1);
          fail;
        end
      end
      set_planes(planes == 3 ? 2 : 3);
      clear_status;

      apb_write(ADDRESS_CONFIG, planes);
      repeat (sweep) @(posedge pclk);
      apb_reset_fall;
      set_source_end(first + SWEPT_BEATS);
      step = 0;
      while (source_index == first) begin
        clk_tick;
        step = step + 1;
        if (step > 2000) begin
          $display("BENCH FAIL the block took no input beat while prst_n was low");
          fail;
        end
      end
      pclk_ticks(4);
      apb_reset_rise;
      after_apb_reset;
    end
  endtask

  // prst_n falls sweep pclk cycles after the strip has ended, with the
  // core's plane count of the strip taken from its rows. Reports taken and
  // then cleared by prst_n before a read could show them are counted in
  // boundary.
  task automatic apb_reset_at_strip_end(input integer sweep, input integer count, inout integer boundary);
    integer planes;
    integer used;
    integer rows;
    integer reported;
    integer seen;
    real    first_edge;
    real    fall_time;
    real    seen_time;
    real    next_edge;
    begin
      planes = swept_planes(sweep);
      wait_strips(count, strip_limit(12));
      rows = fused_rows;
      used = rows == 12 ? 2 : 3;
      if ((rows != 12 && rows != 8) || map_rows != rows / 4) begin
        $display("BENCH FAIL strip of %0d fused and %0d map rows, expected 8 and 2 or 12 and 3", rows, map_rows);
        fail;
      end

      // Reads until just before prst_n falls
      // The sweep counts from the next pclk edge, at which the first read
      // starts. A pclk edge between the strip end and this point would
      // otherwise leave every read a cycle later.
      first_edge = pclk_rise_time + PCLK_NS;
      fall_time  = first_edge + sweep * PCLK_NS + RESET_PHASE * PCLK_NS;
      seen       = 0;
      seen_time  = 0.0;
      next_edge  = (apb_free_time == $realtime ? pclk_rise_time : pclk_rise_time + PCLK_NS) + 2.0 * PCLK_NS;
      while (next_edge < fall_time) begin
        apb_read(ADDRESS_STRIPS);
        if (apb_data !== 32'd0 && apb_data !== 32'd1) begin
          $display("BENCH FAIL apb: STRIPS is %0d after one strip", apb_data);
          fail;
        end
        if (apb_data == 32'd1 && !seen) begin
          seen      = 1;
          seen_time = pclk_rise_time;
          $display("report read at pclk edge %0d after the strip end", $rtoi((seen_time - first_edge) / PCLK_NS + 0.5));
        end
        next_edge = pclk_rise_time + 2.0 * PCLK_NS;
      end
      #(fall_time - $realtime);
      prst_n = 1'b0;
      pclk_ticks(4);
      apb_reset_rise;
      after_apb_reset;
      pclk_ticks(48);

      // No report invented, none lost
      apb_read(ADDRESS_STRIPS);
      reported = apb_data;
      if (apb_data > 1) begin
        $display("BENCH FAIL apb: STRIPS is %0d after a reset that followed one strip", apb_data);
        fail;
      end
      if (apb_data == 0 && sweep == 0) begin
        $display("BENCH FAIL apb: report lost, prst_n fell before the request could pass its synchroniser");
        fail;
      end
      // A report taken in the last cycles before prst_n fell, but not yet
      // readable, is cleared with the registers. That may happen at a few
      // neighbouring reset instants only.
      if (apb_data == 0 && !seen)
        boundary = boundary + 1;
      if (apb_data == 1 && seen && fall_time - seen_time > 6.0 * PCLK_NS) begin
        $display("BENCH FAIL apb: strip reported again %0.1f ns after its report had been read", fall_time - seen_time);
        fail;
      end
      if (boundary > 4) begin
        $display("BENCH FAIL apb: reports lost at %0d reset instants", boundary);
        fail;
      end
      if (apb_data == 1) begin
        expect_register(ADDRESS_LAST, used << 16 | rows);
        expect_status(STRIP_DONE | (used != planes ? MARKER_ERR : 32'd0), CLIP_EITHER);
      end else begin
        expect_register(ADDRESS_LAST, 32'd0);
        expect_status(32'd0, 0);
      end
      $display("sweep %0d: strip of %0d planes, report %0s before prst_n, %0d after", sweep, used,
               seen ? "read" : "not read", reported);
      wait_applied(3'd4);
      planes_now = 4;
    end
  endtask

  // Back-to-back strips of 4 planes and 8 rows, the first of them from the
  // model. prst_n falls once the first beat has been taken, since a core that
  // has just been reset gets no configuration while prst_n is low.
  task automatic play_held_strips(input integer count);
    integer strip;
    integer complete;
    begin
      load_case(CASE_SMALL);
      for (strip = 1; strip < count; strip = strip + 1)
        make_strip(4, 8, strip * case_inputs, strip * case_fused, strip * case_maps);
      complete       = strips_complete;
      sink_structure = 1'b0;
      sink_planes    = 3'd4;
      load_streams(0, made_input_end, 0, made_fused_end, 0, made_map_end);
      while (source_index == 0)
        clk_tick;
      apb_reset_fall;
      wait_strips(complete + count, count * strip_limit(8));
      $display("%0d strips ended while prst_n was low", count);
      pclk_ticks(4);
      apb_reset_rise;
      after_apb_reset;
      wait_reports(count);
      expect_status(STRIP_DONE, CLIP_EITHER);
    end
  endtask

  // ---- hysteresis: activities at and one above the 1/16 threshold ---------
  task automatic run_hysteresis;
    begin
      play_case(CASE_HYSTERESIS, 1'b0, 1);
      expect_register(ADDRESS_STRIPS, case_strips);
    end
  endtask

  // ---- clip: STATUS.CLIP set, kept, cleared and reset ------------------------
  // Strips 0 and 2 of the case saturate one pixel each, at -1 and at 1024.
  // Strips 1 and 3 reach exactly 0 and exactly 1023 without saturating.
  // Every read of STATUS is checked, so CLIP stays 0 throughout in
  // revisions without the flag.
  task automatic run_clip;
    integer reports;
    integer trial;
    integer strip;
    integer complete;
    integer clock_start;
    integer seen;
    integer step;
    integer delay;
    reg     reported;
    begin
      load_case(CASE_CLIP);
      if (clip_reported && {clip_flags[0][0], clip_flags[1][0], clip_flags[2][0], clip_flags[3][0]} !== 4'b1010) begin
        $display("BENCH FAIL clip case flags are not those of its strips");
        fail;
      end
      set_planes(3'd2);
      clear_status;

      // Set with the report of a saturating strip, never ahead of it
      complete    = strips_complete;
      clock_start = clk_count;
      start_strips(0, 0);
      apb_data = 32'd0;
      while (apb_data[0] !== 1'b1) begin
        apb_read(ADDRESS_STATUS);
        if (!status_matches(apb_data, {31'd0, apb_data[0]}, apb_data[0] ? clip_flags[0][0] : 0)) begin
          $display("BENCH FAIL apb: STATUS reads 0x%08h while the saturating strip %0s", apb_data,
                   strips_complete > complete ? "is reported" : "is still in the block");
          fail;
        end
        if (clk_count - clock_start > strip_limit(8)) begin
          $display("BENCH FAIL the saturating strip was not reported");
          fail;
        end
      end
      wait_reports(16'd1);
      expect_register(ADDRESS_LAST, 32'h0002_0008);
      expect_status(STRIP_DONE, 1);

      // Writes of 0 and clears of the other bits leave it
      apb_write(ADDRESS_STATUS, 32'd0);
      expect_status(STRIP_DONE, 1);
      apb_write(ADDRESS_STATUS, STRIP_DONE | MARKER_ERR | CONFIG_ERR);
      expect_status(32'd0, 1);

      // A strip without saturation leaves it set, a write of 1 clears it, and
      // the same strip then leaves it clear
      play_strip(1);
      wait_reports(16'd2);
      expect_status(STRIP_DONE, 1);
      apb_write(ADDRESS_STATUS, CLIP);
      expect_status(STRIP_DONE, 0);
      apb_write(ADDRESS_STATUS, STRIP_DONE);
      play_strip(1);
      wait_reports(16'd3);
      expect_status(STRIP_DONE, 0);

      // A further saturating strip sets it again, the other one leaves it clear
      play_strip(2);
      wait_reports(16'd4);
      expect_status(STRIP_DONE, 1);
      clear_status;
      play_strip(3);
      wait_reports(16'd5);
      expect_register(ADDRESS_LAST, 32'h0002_000C);
      expect_status(STRIP_DONE, 0);
      reports = 5;

      // Clears of STRIP_DONE and CLIP together while a saturating strip is
      // reported. Both bits are set in one cycle and follow one rule, so
      // every read must show them equal, also when a clear falls in the
      // cycle of the set. The train starts one pclk cycle later in each
      // trial to move the clears across the report.
      for (trial = 0; trial < 4; trial = trial + 1) begin
        strip = trial % 2 ? 2 : 0;
        clear_status;
        complete    = strips_complete;
        clock_start = clk_count;
        start_strips(strip, strip);
        pclk_ticks(trial);
        seen = 0;
        step = 0;
        while (strips_complete <= complete || step < 16) begin
          apb_write(ADDRESS_STATUS, STRIP_DONE | CLIP);
          apb_read(ADDRESS_STATUS);
          if (!status_matches(apb_data, {31'd0, apb_data[0]}, apb_data[0] ? 1 : 0)) begin
            $display("BENCH FAIL apb: STATUS reads 0x%08h between clears of STRIP_DONE and CLIP", apb_data);
            fail;
          end
          seen = seen + apb_data[0];
          if (strips_complete > complete)
            step = step + 1;
          if (clk_count - clock_start > strip_limit(strip_rows(strip))) begin
            $display("BENCH FAIL strip %0d did not end", strip);
            fail;
          end
        end
        reports = reports + 1;
        wait_reports(reports);
        expect_status(32'd0, 0);
        $display("trial %0d: report seen %0d times between clears", trial, seen);
      end

      // rst_n alone keeps CLIP set and never sets it
      play_strip(0);
      reports = reports + 1;
      wait_reports(reports);
      apb_write(ADDRESS_STATUS, STRIP_DONE);
      core_reset_fall;
      repeat (4) @(posedge clk);
      core_reset_rise;
      after_core_reset(1'b0, 0);
      pclk_ticks(48);
      expect_status(32'd0, 1);
      clear_status;
      core_reset_fall;
      repeat (4) @(posedge clk);
      core_reset_rise;
      after_core_reset(1'b0, 0);
      pclk_ticks(48);
      expect_status(32'd0, 0);

      // A strip lost to rst_n after its saturated pixel (row 7 of 12) has
      // left sets nothing, and the strip after it starts with a clean flag
      start_strips(2, 2);
      wait_fused_beats(fused_seen + 11 * ROW_BEATS, strip_limit(12));
      core_reset_fall;
      load_streams(strip_first(2), strip_first(2), 0, 0, 0, 0);
      repeat (4) @(posedge clk);
      core_reset_rise;
      after_core_reset(1'b0, 0);
      pclk_ticks(48);
      expect_register(ADDRESS_STRIPS, reports);
      expect_status(32'd0, 0);
      play_strip(3);
      reports = reports + 1;
      wait_reports(reports);
      expect_status(STRIP_DONE, 0);

      // rst_n just after a saturating strip: CLIP comes with the report
      for (trial = 0; trial < 3; trial = trial + 1) begin
        delay = trial == 0 ? 0 : (trial == 1 ? 3 : 24);
        clear_status;
        play_strip(0);
        repeat (delay) @(posedge clk);
        core_reset_fall;
        repeat (4) @(posedge clk);
        core_reset_rise;
        after_core_reset(1'b0, 0);
        wait_reports_after_core_reset(1, reports, reported);
        $display("rst_n %0d cycles after the strip end: reported", delay);
        expect_status(STRIP_DONE, 1);
      end

      // prst_n clears it
      expect_status(STRIP_DONE, 1);
      apb_reset_fall;
      pclk_ticks(4);
      apb_reset_rise;
      after_apb_reset;
      expect_status(32'd0, 0);
      expect_register(ADDRESS_STRIPS, 32'd0);
      wait_applied(3'd4);
      planes_now = 4;

      // Strips 1 to 3 end while prst_n is low. The first report waits in
      // the crossing and the other two gather behind it, so CLIP must come
      // from strip 2 although the newest strip did not saturate.
      set_planes(3'd2);
      clear_status;
      complete = strips_complete;
      apb_reset_fall;
      start_strips(1, 3);
      wait_strips(complete + 3, 3 * strip_limit(12));
      pclk_ticks(4);
      apb_reset_rise;
      after_apb_reset;
      wait_reports(16'd3);
      expect_register(ADDRESS_LAST, 32'h0002_000C);
      expect_status(STRIP_DONE, clips_through(1, 3));
      wait_applied(3'd4);
      planes_now = 4;
    end
  endtask

  // ---- reset_random: minimum-length resets from random states ---------------
  // Two sequences of RANDOM_ROUNDS rounds, the second from the next seed.
  // The reset kind of a round turns with the round, from the sequence's seed,
  // and the reset falls in the strip's output and input in turn, so that
  // each sequence meets every pair once. A strip whose reset falls in its
  // output follows the strip of the round before back to back, from the next
  // copy of the case in the streams. A restart reloads the strip's own copy,
  // so that a stream's end never drops below a beat still in flight.
  task automatic run_reset_random;
    integer round;
    integer kind;
    integer copy;
    integer ended_before;
    integer complete_before;
    integer fused_before;
    integer fused_next;
    integer reports;
    integer step;
    integer target;
    integer fall_count;
    reg     in_output;
    reg     queued;
    reg     config_error;
    reg     reported;
    begin
      load_case(CASE_SMALL);
      for (copy = 1; copy < 2 * RANDOM_ROUNDS; copy = copy + 1) begin
        for (step = 0; step < case_inputs; step = step + 1)
          input_beats[copy * case_inputs + step] = input_beats[step];
        for (step = 0; step < case_fused; step = step + 1)
          fused_beats[copy * case_fused + step] = fused_beats[step];
        for (step = 0; step < case_maps; step = step + 1)
          map_beats[copy * case_maps + step] = map_beats[step];
      end
      clear_status;
      reports      = 0;
      config_error = 1'b0;
      copy         = 0;
      queued       = 1'b0;
      fused_next   = 0;
      for (round = 0; round < 2 * RANDOM_ROUNDS; round = round + 1) begin
        if (round == RANDOM_ROUNDS)
          random_state = seed + 1;
        kind                = (round + seed + round / RANDOM_ROUNDS) % 3;
        in_output           = (round + seed) % 2;
        fused_ready_percent = 50 + {$random(random_state)} % 51;
        map_ready_percent   = 50 + {$random(random_state)} % 51;
        source_gap          = {$random(random_state)} % 40;
        complete_before     = strips_complete;
        if (queued) begin
          fused_before = fused_next;
        end else begin
          fused_before = fused_seen;
          load_copy(copy, 1'b1);
        end

        // Random APB traffic
        for (step = {$random(random_state)} % 6; step > 0; step = step - 1) begin
          case ({$random(random_state)} % 4)
            0: apb_read(({$random(random_state)} % 5) * 4);
            1: expect_unmapped(1'b0, 12'h020 + ({$random(random_state)} % 8) * 4, 32'd0);
            2: apb_write(ADDRESS_CONFIG, 32'h0000_0004);
            default: begin
              apb_write(ADDRESS_CONFIG, 32'h0000_0007);
              config_error = 1'b1;
            end
          endcase
        end

        // Random instant of the strip
        if (in_output) begin
          wait_fused_beats(fused_before + {$random(random_state)} % 192, strip_limit(8));
        end else begin
          target = {$random(random_state)} % 700;
          step   = 0;
          while (source_index < target && step < strip_limit(8)) begin
            clk_tick;
            step = step + 1;
          end
        end
        clk_ticks({$random(random_state)} % 20);
        ended_before = strips_complete > complete_before;

        case (kind)
          0: begin
            $display("round %0d: rst_n alone at cycle %0d", round, clk_count);
            core_reset_fall;
            load_copy(copy, 1'b0);
            while (clk_count < core_fall_count + 4)
              @(posedge clk);
            core_reset_rise;
            after_core_reset(1'b1, (copy + 1) * case_inputs);
            wait_reports_after_core_reset(strips_complete - complete_before, reports, reported);
          end
          1: begin
            $display("round %0d: prst_n alone at cycle %0d", round, clk_count);
            apb_reset_fall;
            repeat (4) @(posedge pclk);
            apb_reset_rise;
            after_apb_reset;
            config_error = 1'b0;
            reports      = 0;
            if (ended_before) begin
              pclk_ticks(48);
              apb_read(ADDRESS_STRIPS);
              if (apb_data > 1) begin
                $display("BENCH FAIL apb: STRIPS is %0d after prst_n that followed one strip", apb_data);
                fail;
              end
              reports = apb_data;
              load_copy(copy, 1'b1);
            end
          end
          default: begin
            $display("round %0d: rst_n and prst_n at cycle %0d", round, clk_count);
            core_reset_fall;
            apb_reset_fall;
            fall_count = pclk_count;
            load_copy(copy, 1'b0);
            while (pclk_count < fall_count + 4)
              @(posedge pclk);
            if ({$random(random_state)} % 2) begin
              apb_reset_rise;
              core_reset_rise;
            end else begin
              pclk_phase(RESET_PHASE);
              core_reset_rise;
              apb_reset_rise;
            end
            fork
              after_core_reset(1'b1, (copy + 1) * case_inputs);
              after_apb_reset;
            join
            config_error = 1'b0;
            reports      = 0;
          end
        endcase

        // Next round's strip queued behind this one
        // Its first fused beat follows the beats still to come up to the
        // stream's end.
        queued = round + 1 < 2 * RANDOM_ROUNDS && (round + 1 + seed) % 2;
        if (queued) begin
          copy       = copy + 1;
          fused_next = fused_seen + fused_end - fused_pointer;
          source_end = source_end + case_inputs;
          fused_end  = fused_end + case_fused;
          map_end    = map_end + case_maps;
        end

        // The strip goes on after prst_n alone, and starts again otherwise
        if (kind == 1 && !ended_before)
          wait_strips(complete_before + 1, 2 * strip_limit(8));
        else
          wait_strips(strips_complete + 1, 2 * strip_limit(8));
        reports = reports + 1;
        wait_reports(reports);
        expect_register(ADDRESS_LAST, 32'h0004_0008);
        expect_status(STRIP_DONE | (config_error ? CONFIG_ERR : 32'd0), case_clip);
        expect_register(ADDRESS_CONFIG, 32'h0000_0404);
        apb_write(ADDRESS_STATUS, 32'h0000_000F);
        config_error = 1'b0;
      end
    end
  endtask

  // Streams of one copy of the loaded case, with its input offered or not
  task automatic load_copy(input integer copy, input offered);
    begin
      load_streams(copy * case_inputs, offered ? (copy + 1) * case_inputs : copy * case_inputs, copy * case_fused,
                   (copy + 1) * case_fused, copy * case_maps, (copy + 1) * case_maps);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    failed              = 1'b0;
    rst_n               = 1'b1;
    prst_n              = 1'b1;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'b0;
    apb_paddr           = 12'd0;
    apb_pwdata          = 32'd0;
    apb_data            = 32'd0;
    apb_error           = 1'b0;
    apb_free_time       = -1.0;
    scan_en             = 1'b0;
    test_mode           = 1'b0;
    scan_in             = 8'd0;
    source_load         = 1'b0;
    source_load_index   = 16'd0;
    source_end          = 16'd0;
    source_gap          = 7'd0;
    source_pause        = 5'd0;
    source_pause_beat   = 5'd23;
    source_pause_random = 1'b0;
    sink_structure      = 1'b0;
    sink_planes         = 3'd4;
    fused_load          = 1'b0;
    fused_load_pointer  = 16'd0;
    fused_end           = 16'd0;
    fused_ready_percent = 7'd100;
    fused_stall         = 1'b0;
    map_load            = 1'b0;
    map_load_pointer    = 16'd0;
    map_end             = 16'd0;
    map_ready_percent   = 7'd100;
    map_stall           = 1'b0;
    stalls_on           = 1'b0;
    strips_complete     = 0;
    strip_end_cycle     = 0;
    measure_on          = 1'b0;
    fused_row_count     = 0;
    input_row_count     = 0;
    rate_misses         = 0;
    origin_wanted       = 1'b0;
    frame_origin        = 0;
    window_origin       = 0;
    output_paced        = 1'b0;
    output_window       = 1'b0;
    shown_rows          = 0;
    first_beat_shown    = 1'b0;
    window_cycles       = READY_CYCLES;
    planes_now          = 4;
    core_release_time   = 0.0;
    core_release_count  = 0;
    core_fall_count     = 0;
    core_reset_edges    = 0;
    apb_release_count   = 0;
    made_input_first    = 0;
    made_input_end      = 0;
    made_fused_first    = 0;
    made_fused_end      = 0;
    made_map_first      = 0;
    made_map_end        = 0;
    case_inputs         = 0;
    case_fused          = 0;
    case_maps           = 0;
    case_strips         = 0;
    case_marker_error   = 0;

    // Run options
    test_name = "workload";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    revision = "base";
    if (!$value$plusargs("revision=%s", revision))
      revision = "base";
    if (revision != "base" && revision != "eco1" && revision != "eco2") begin
      $display("BENCH FAIL unknown revision %0s", revision);
      fail;
    end
    clip_reported = revision == "eco2";
    seed = 1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    random_state   = seed;
    clk_high_ns    = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns     = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    clk_offset_ns  = ({$random(random_state)} % 1000) * period_ns / 1000.0;
    pclk_offset_ns = ({$random(random_state)} % 1000) * PCLK_NS / 1000.0;
    if (test_name == "core_reset")
      watchdog_ns = 4.0e6 * period_ns;
    else if (test_name == "apb_reset" || test_name == "reset_random" || test_name == "backpressure")
      watchdog_ns = 2.0e6 * period_ns;
    else
      watchdog_ns = 1.0e6 * period_ns;
    $display("test %0s, revision %0s, seed %0d, clk %0.3f ns from %0.3f ns, pclk 20 ns from %0.3f ns", test_name,
             revision, seed, period_ns, clk_offset_ns, pclk_offset_ns);
    setup_done = 1'b1;

    initial_reset;

    if (test_name == "workload")
      run_workload;
    else if (test_name == "backtoback")
      run_backtoback;
    else if (test_name == "oneplane")
      run_oneplane;
    else if (test_name == "pauses")
      run_pauses;
    else if (test_name == "backpressure")
      run_backpressure;
    else if (test_name == "markers")
      run_markers;
    else if (test_name == "apb")
      run_apb;
    else if (test_name == "core_reset")
      run_core_reset;
    else if (test_name == "apb_reset")
      run_apb_reset;
    else if (test_name == "reset_random")
      run_reset_random;
    else if (test_name == "hysteresis")
      run_hysteresis;
    else if (test_name == "clip")
      run_clip;
    else begin
      $display("BENCH FAIL unknown test %0s", test_name);
      fail;
    end

    clk_ticks(20);
    if (rate_misses > 0)
      $display("BENCH FAIL %0d row rate checks missed, all beats matched", rate_misses);
    else if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
