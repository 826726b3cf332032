// ============================================================================
// edf_scan_shift_tb.v : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module edf_scan_shift_tb;

  localparam      CHAINS      = 8;
  localparam      PCLK_CHAIN  = 7;
  localparam      MARGIN      = 100;
  localparam      SHOWN       = 10;
  localparam real SHIFT_NS    = 40.0;
  localparam real PCLK_OFFSET = 10.0;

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
  // Chain table
  // ==========================================================================

  // One word per chain from the structural trace: bit 16 is set for an
  // inverting chain, bits 15:0 give its length in flops.
  reg  [16:0]   chain_table [0:CHAINS-1];
  reg  [8*512:1] table_file;
  integer       longest;
  integer       chain;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no chain table given (+chains=FILE)");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (chain_table[chain][15:0] > longest)
        longest = chain_table[chain][15:0];
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk runs at the shift rate a quarter period after clk, so that a flop
  // of the other clock on a chain moves its bit early and shows as a miss.
  initial begin
    clk = 1'b0;
    forever begin
      #(SHIFT_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      #(SHIFT_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Each chain gets its own PRBS23 sequence. A second generator with the same
  // seed starts once the first bit has crossed the chain, and predicts
  // scan_out.
  reg     [22:0] sent     [0:CHAINS-1];
  reg     [22:0] expected [0:CHAINS-1];
  integer        shifts   [0:CHAINS-1];
  integer        compared [0:CHAINS-1];
  integer        misses   [0:CHAINS-1];
  integer        shown;

  initial begin
    shown = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain]     = 23'h10000 * (chain + 1) + 23'h05A5A;
      expected[chain] = sent[chain];
      shifts[chain]   = 0;
      compared[chain] = 0;
      misses[chain]   = 0;
    end
  end

  task automatic shift(input integer index);
    reg predicted;
    begin
      if (shifts[index] >= chain_table[index][15:0]) begin
        predicted = expected[index][22] ^ chain_table[index][16];
        compared[index] = compared[index] + 1;
        if (scan_out[index] !== predicted) begin
          misses[index] = misses[index] + 1;
          if (shown < SHOWN) begin
            shown = shown + 1;
            $display("%0.1f ns chain %0d shift %0d: scan_out %b, expected %b",
                     $realtime, index, shifts[index], scan_out[index], predicted);
          end
        end
        expected[index] = {expected[index][21:0], expected[index][22] ^ expected[index][17]};
      end
      scan_in[index] = sent[index][22];
      sent[index]    = {sent[index][21:0], sent[index][22] ^ sent[index][17]};
      shifts[index]  = shifts[index] + 1;
    end
  endtask

  // Inputs change and outputs are sampled on the falling edge of each
  // chain's own clock.
  integer clk_chain;

  always @(negedge clk)
    for (clk_chain = 0; clk_chain < CHAINS; clk_chain = clk_chain + 1)
      if (clk_chain != PCLK_CHAIN)
        shift(clk_chain);

  always @(negedge pclk)
    shift(PCLK_CHAIN);

  // ==========================================================================
  // Test mode, shift, verdict
  // ==========================================================================

  // Resets are held inactive and test_mode bypasses their synchronisers.
  // Functional inputs stay unknown, as shift must not depend on them.
  integer failed;
  integer done;

  initial begin
    rst_n       = 1'b1;
    prst_n      = 1'b1;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = 8'hxx;
    apb_psel    = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite  = 1'bx;
    apb_paddr   = 12'hxxx;
    apb_pwdata  = 32'hxxxx_xxxx;
    in_valid    = 1'bx;
    in_data     = 40'hxx_xxxx_xxxx;
    in_plane    = 2'bxx;
    in_sol      = 1'bx;
    in_eol      = 1'bx;
    in_sos      = 1'bx;
    in_eos      = 1'bx;
    out_ready   = 1'bx;
    map_ready   = 1'bx;

    done = 0;
    while (!done) begin
      #(SHIFT_NS);
      done = 1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (shifts[chain] < longest + MARGIN)
          done = 0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d shifts, %0d bits compared, %0d misses",
               chain, chain_table[chain][15:0], shifts[chain], compared[chain], misses[chain]);
      if (misses[chain] != 0 || compared[chain] < MARGIN || chain_table[chain][15:0] == 0)
        failed = 1;
    end
    if (failed)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
