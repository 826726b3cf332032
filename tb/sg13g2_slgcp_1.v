// ============================================================================
// sg13g2_slgcp_1.v : clock gate with scan enable for netlist simulation
// ============================================================================

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    // Enable latch, open while CLK is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
