// ============================================================================
// edf_magnitude_compare.v : activity compare of the plane selection
// ============================================================================

module edf_magnitude_compare (
    input  wire [15:0] candidate,
    input  wire [15:0] best,
    output wire        wins
);

    assign wins = candidate > best;

endmodule
