// ============================================================================
// edf_tb_source.v : pixel input stream driver of the testbench
// ============================================================================

module edf_tb_source (
  input  wire        clk,
  input  wire        armed,
  input  wire [31:0] seed,
  input  wire [6:0]  gap_percent,
  input  wire [4:0]  row_pause,
  input  wire [4:0]  pause_beat,
  input  wire        pause_random,
  input  wire        load,
  input  wire [15:0] load_index,
  input  wire [15:0] end_index,
  input  wire [47:0] beat,
  output reg  [15:0] index,
  output reg  [31:0] accepted,
  output reg         in_valid,
  input  wire        in_ready,
  output wire [39:0] in_data,
  output wire [1:0]  in_plane,
  output wire        in_sol,
  output wire        in_eol,
  output wire        in_sos,
  output wire        in_eos
);

  reg [45:0] presented;
  reg [4:0]  presented_beat;
  reg        taken;
  integer    pause_left;
  integer    random_state;

  assign in_data  = presented[39:0];
  assign in_plane = presented[41:40];
  assign in_sol   = presented[42];
  assign in_eol   = presented[43];
  assign in_sos   = presented[44];
  assign in_eos   = presented[45];

  initial begin
    index          = 16'd0;
    accepted       = 32'd0;
    in_valid       = 1'b0;
    presented      = 46'd0;
    presented_beat = 5'd0;
    taken          = 1'b0;
    pause_left     = 0;
    random_state   = 0;
    wait (armed);
    random_state = seed;
  end

  // Sample at the falling edge
  // The transfer itself happens at the next rising edge, where the block
  // samples the same valid and ready. A beat taken while rst_n is low, before
  // the core is cleared, counts as sent.
  always @(negedge clk) begin
    if (in_valid && in_ready)
      accepted <= accepted + 32'd1;
    if (load) begin
      index <= load_index;
      taken <= 1'b0;
    end else if (in_valid && in_ready) begin
      index <= index + 16'd1;
      taken <= 1'b1;
    end else begin
      taken <= 1'b0;
    end
  end

  // Drive at the rising edge
  // The block samples the previous values at this edge. A beat stays on the
  // port, unchanged, until it has been taken. Streams start on a row, so the
  // index gives the beat's place in its row.
  always @(posedge clk) begin
    if (taken && presented_beat == pause_beat)
      pause_left = pause_random ? {$random(random_state)} % (row_pause + 1) : row_pause;
    if (load) begin
      in_valid   <= 1'b0;
      pause_left = 0;
    end else if (pause_left > 0) begin
      in_valid   <= 1'b0;
      pause_left = pause_left - 1;
    end else if (taken || !in_valid) begin
      if (index < end_index && {$random(random_state)} % 100 >= gap_percent) begin
        in_valid       <= 1'b1;
        presented      <= beat[45:0];
        presented_beat <= index % 24;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

endmodule
