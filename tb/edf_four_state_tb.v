// ============================================================================
// edf_four_state_tb.v : power-up check for unknown control outputs
// ============================================================================

`timescale 1ns / 1ps

module edf_four_state_tb;

  localparam real CLK_NS  = 8.333;
  localparam real PCLK_NS = 20.0;
  localparam      CHECK_PCLK_CYCLES = 200;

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
  reg         in_valid;
  wire        in_ready;
  reg  [39:0] in_data;
  reg  [1:0]  in_plane;
  reg         in_sol;
  reg         in_eol;
  reg         in_sos;
  reg         in_eos;
  wire        out_valid;
  reg         out_ready;
  wire [39:0] out_data;
  wire        out_sol;
  wire        out_eol;
  wire        out_sos;
  wire        out_eos;
  wire        map_valid;
  reg         map_ready;
  wire [7:0]  map_data;
  wire        map_sol;
  wire        map_eol;
  wire        map_sos;
  wire        map_eos;

  reg         checking;
  integer     errors;
  integer     checks;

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
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'bx;
    #(3.0);
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      #(CLK_NS / 2.0);
    end
  end

  initial begin
    pclk = 1'bx;
    #(7.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  task check_outputs(input [8*5-1:0] edge_name);
    begin
      checks = checks + 1;
      if (^{in_ready, out_valid, map_valid, apb_pready, apb_pslverr,
            out_sol, out_eol, out_sos, out_eos, map_sol, map_eol, map_sos, map_eos} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("FOUR STATE FAIL at %0.1f ns (%0s): in_ready %b out_valid %b map_valid %b pready %b pslverr %b out markers %b%b%b%b map markers %b%b%b%b",
                   $realtime, edge_name, in_ready, out_valid, map_valid, apb_pready, apb_pslverr,
                   out_sol, out_eol, out_sos, out_eos, map_sol, map_eol, map_sos, map_eos);
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      check_outputs("clk");

  always @(negedge pclk)
    if (checking)
      check_outputs("pclk");

  // ==========================================================================
  // Power-up, reset, idle
  // ==========================================================================

  // Only the handshake inputs are driven after power-up. Data, address and
  // scan inputs stay unknown throughout, as no transfer is made.
  initial begin
    checking    = 1'b0;
    errors      = 0;
    checks      = 0;
    rst_n       = 1'bx;
    prst_n      = 1'bx;
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite  = 1'bx;
    apb_paddr   = 12'hxxx;
    apb_pwdata  = 32'hxxxx_xxxx;
    scan_en     = 1'bx;
    test_mode   = 1'bx;
    scan_in     = 8'hxx;
    in_valid    = 1'bx;
    in_data     = 40'hxx_xxxx_xxxx;
    in_plane    = 2'bxx;
    in_sol      = 1'bx;
    in_eol      = 1'bx;
    in_sos      = 1'bx;
    in_eos      = 1'bx;
    out_ready   = 1'bx;
    map_ready   = 1'bx;

    #(50.0);
    rst_n       = 1'b0;
    prst_n      = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    in_valid    = 1'b0;
    out_ready   = 1'b1;
    map_ready   = 1'b1;

    // Both resets at their minimum length of 4 pclk periods
    #(4.0 * PCLK_NS);
    checking = 1'b1;
    rst_n    = 1'b1;
    prst_n   = 1'b1;

    #(CHECK_PCLK_CYCLES * PCLK_NS);
    if (errors == 0) begin
      $display("%0d checks of the control outputs", checks);
      $display("FOUR STATE PASS");
    end else begin
      $display("%0d of %0d checks found an unknown control output", errors, checks);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
