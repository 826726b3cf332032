// ============================================================================
// edf_band_activity.v : complex subband magnitudes summed over bands
// ============================================================================

module edf_band_activity (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        band_valid,
    input  wire        band_first,
    input  wire        band_last,
    input  wire [11:0] tree_aa,
    input  wire [11:0] tree_ab,
    input  wire [11:0] tree_ba,
    input  wire [11:0] tree_bb,
    output reg         activity_valid,
    output reg  [15:0] activity
);

    // One band enters per cycle. The first band of a position restarts the
    // sum, and the last one releases it.

    // ========================================================================
    // Stage flags
    // ========================================================================

    reg [4:0] stage_valid;
    reg [4:0] stage_first;
    reg [4:0] stage_last;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid    <= 5'd0;
            stage_first    <= 5'd0;
            stage_last     <= 5'd0;
            activity_valid <= 1'b0;
        end else begin
            stage_valid    <= {stage_valid[3:0], band_valid};
            stage_first    <= {stage_first[3:0], band_first};
            stage_last     <= {stage_last[3:0], band_last};
            activity_valid <= stage_valid[4] & stage_last[4];
        end
    end

    // ========================================================================
    // Real and imaginary parts
    // ========================================================================

    reg [12:0] real0;
    reg [12:0] imag0;
    reg [12:0] real1;
    reg [12:0] imag1;

    always @(posedge clk) begin
        real0 <= {tree_aa[11], tree_aa} - {tree_bb[11], tree_bb};
        imag0 <= {tree_ab[11], tree_ab} + {tree_ba[11], tree_ba};
        real1 <= {tree_aa[11], tree_aa} + {tree_bb[11], tree_bb};
        imag1 <= {tree_ab[11], tree_ab} - {tree_ba[11], tree_ba};
    end

    // ========================================================================
    // Absolute values
    // ========================================================================

    reg [12:0] abs_real0;
    reg [12:0] abs_imag0;
    reg [12:0] abs_real1;
    reg [12:0] abs_imag1;

    always @(posedge clk) begin
        abs_real0 <= real0[12] ? 13'd0 - real0 : real0;
        abs_imag0 <= imag0[12] ? 13'd0 - imag0 : imag0;
        abs_real1 <= real1[12] ? 13'd0 - real1 : real1;
        abs_imag1 <= imag1[12] ? 13'd0 - imag1 : imag1;
    end

    // ========================================================================
    // Larger and smaller part
    // ========================================================================

    reg [12:0] larger0;
    reg [12:0] smaller0;
    reg [12:0] larger1;
    reg [12:0] smaller1;

    wire real0_larger = abs_real0 > abs_imag0;
    wire real1_larger = abs_real1 > abs_imag1;

    always @(posedge clk) begin
        larger0  <= real0_larger ? abs_real0 : abs_imag0;
        smaller0 <= real0_larger ? abs_imag0 : abs_real0;
        larger1  <= real1_larger ? abs_real1 : abs_imag1;
        smaller1 <= real1_larger ? abs_imag1 : abs_real1;
    end

    // ========================================================================
    // Magnitudes and sum
    // ========================================================================

    reg [13:0] magnitude0;
    reg [13:0] magnitude1;
    reg [14:0] band_sum;

    always @(posedge clk) begin
        magnitude0 <= {1'b0, larger0} + {2'b00, smaller0[12:1]};
        magnitude1 <= {1'b0, larger1} + {2'b00, smaller1[12:1]};
        band_sum   <= {1'b0, magnitude0} + {1'b0, magnitude1};
    end

    // Six magnitudes of 12-bit values stay below 2**16.
    always @(posedge clk) begin
        if (stage_valid[4]) begin
            if (stage_first[4]) begin
                activity <= {1'b0, band_sum};
            end else begin
                activity <= activity + {1'b0, band_sum};
            end
        end
    end

endmodule
