// ============================================================================
// edf_sram.v : 512 x 64 single-port SRAM with read capture
// ============================================================================

module edf_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire [63:0] macro_data;
    reg  [63:0] read_capture;

    // Macro
    // A_REN is low on writes, so the output keeps the last word read.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read capture
    // The macro output arrives late in the cycle, so it is taken straight
    // into a flop placed beside the pins, without reset or enable.
    always @(posedge clk) begin
        read_capture <= macro_data;
    end

    assign read_data = read_capture;

endmodule
