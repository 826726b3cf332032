// ============================================================================
// edf_tb_sink.v : output stream checker of the testbench
// ============================================================================

module edf_tb_sink #(
  parameter DATA_BITS  = 40,
  parameter ROW_BEATS  = 24,
  parameter ENTRY_BITS = 0
) (
  input  wire                 clk,
  input  wire                 clearing,
  input  wire                 armed,
  input  wire [31:0]          seed,
  input  wire [6:0]           ready_percent,
  input  wire                 stall,
  input  wire                 paced,
  input  wire                 window,
  input  wire                 valid,
  output reg                  ready,
  input  wire [DATA_BITS+3:0] word,
  input  wire                 structure,
  input  wire [2:0]           planes,
  input  wire                 load,
  input  wire [15:0]          load_pointer,
  input  wire [15:0]          end_pointer,
  input  wire [DATA_BITS+4:0] expected,
  output reg  [15:0]          pointer,
  output reg  [15:0]          strips,
  output reg  [15:0]          rows,
  output reg  [31:0]          beats
);

  localparam MARKER  = DATA_BITS;
  localparam ENTRIES = ENTRY_BITS > 0 ? DATA_BITS / (ENTRY_BITS > 0 ? ENTRY_BITS : 1) : 0;
  localparam MASK    = (1 << ENTRY_BITS) - 1;

  reg                 pending;
  reg [DATA_BITS+3:0] held;
  reg [15:0]          position;
  reg                 want_sol;
  reg                 want_eol;
  reg                 want_sos;
  reg                 want_eos;
  reg                 free_data;
  integer             random_state;
  integer             entry;

  initial begin
    ready        = 1'b0;
    pointer      = 16'd0;
    strips       = 16'd0;
    rows         = 16'd0;
    beats        = 32'd0;
    pending      = 1'b0;
    held         = {(DATA_BITS+4){1'b0}};
    position     = 16'd0;
    want_sol     = 1'b0;
    want_eol     = 1'b0;
    want_sos     = 1'b0;
    want_eos     = 1'b0;
    free_data    = 1'b0;
    random_state = 0;
    entry        = 0;
    wait (armed);
    random_state = seed;
  end

  // Ready at the rising edge
  always @(posedge clk) begin
    if (load || stall)
      ready <= 1'b0;
    else if (paced)
      ready <= window;
    else
      ready <= ({$random(random_state)} % 100) < ready_percent;
  end

  // Sample at the falling edge
  // Beats are compared also while rst_n is low, up to the edge at which the
  // core is cleared. A load takes effect after the beat of the same edge, so
  // that a beat taken just after rst_n falls is compared with its own stream.
  always @(negedge clk) begin
    if (!armed) begin
      pending = 1'b0;
    end else begin

      // Sender rules
      // A waiting beat is lost when the core is cleared.
      if (pending && !valid && !clearing) begin
        $display("BENCH FAIL %m at %0.1f ns: valid fell before the beat was taken (beat %0d)", $realtime,
                 beats);
        $finish;
      end
      if (pending && valid && word != held) begin
        $display("BENCH FAIL %m at %0.1f ns: beat changed while stalled (beat %0d): %h then %h", $realtime,
                 beats, held, word);
        $finish;
      end

      if (valid && ready) begin
        pending = 1'b0;

        // Expected markers
        if (structure) begin
          want_sol = (position % ROW_BEATS) == 0;
          want_eol = (position % ROW_BEATS) == ROW_BEATS - 1;
          want_sos = position == 0;
          want_eos = word[MARKER+3] && want_eol;
          free_data = 1'b1;
        end else begin
          if (pointer >= end_pointer) begin
            $display("BENCH FAIL %m at %0.1f ns: unexpected beat %h after %0d beats", $realtime, word, beats);
            $finish;
          end
          want_sol = expected[MARKER];
          want_eol = expected[MARKER+1];
          want_sos = expected[MARKER+2];
          want_eos = expected[MARKER+3];
          free_data = expected[MARKER+4];
        end

        // Compare
        if (word[MARKER+3:MARKER] != {want_eos, want_sos, want_eol, want_sol}) begin
          $display("BENCH FAIL %m at %0.1f ns: beat %0d of the strip has markers eos,sos,eol,sol = %b, expected %b",
                   $realtime, position, word[MARKER+3:MARKER], {want_eos, want_sos, want_eol, want_sol});
          $finish;
        end
        if (!free_data && word[DATA_BITS-1:0] != expected[DATA_BITS-1:0]) begin
          $display("BENCH FAIL %m at %0.1f ns: mismatch at beat %0d of the strip (stream beat %0d): got %h, expected %h",
                   $realtime, position, pointer, word[DATA_BITS-1:0], expected[DATA_BITS-1:0]);
          $finish;
        end
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
          if (free_data && ((word >> (ENTRY_BITS * entry)) & MASK) >= planes) begin
            $display("BENCH FAIL %m at %0.1f ns: plane index %0d at beat %0d of a strip of %0d planes",
                     $realtime, (word >> (ENTRY_BITS * entry)) & MASK, position, planes);
            $finish;
          end
        end

        // Advance
        beats = beats + 32'd1;
        if (!structure)
          pointer = pointer + 16'd1;
        if (want_eos) begin
          strips   = strips + 16'd1;
          rows     = (position + 16'd1) / ROW_BEATS;
          position = 16'd0;
        end else begin
          position = position + 16'd1;
        end
      end else if (valid) begin
        pending = 1'b1;
        held    = word;
      end else begin
        pending = 1'b0;
      end
    end

    if (load) begin
      pointer  = load_pointer;
      position = 16'd0;
      pending  = 1'b0;
    end
  end

endmodule
