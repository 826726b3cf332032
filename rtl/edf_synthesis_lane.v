// ============================================================================
// edf_synthesis_lane.v : one lane of the column Q-shift synthesis
// ============================================================================

module edf_synthesis_lane (
    input  wire               clk,
    input  wire               capture,
    input  wire               capture_negate,
    input  wire [11:0]        value,
    input  wire               product_enable,
    input  wire [5:0]         product_select,
    input  wire               sum_enable,
    input  wire               sum_first,
    input  wire               round,
    input  wire               round_flip,
    output reg  signed [11:0] lowpass
);

    // ========================================================================
    // Sample and its quintuple
    // ========================================================================

    // A negative tap takes the inverted sample, c * ~v = -c * v - c, so the
    // sign stays off the accumulator path. The missing tap magnitudes are
    // added back once per lowpass value, in the rounding constant.
    reg signed [11:0] sample;
    reg signed [14:0] quintuple;

    wire        [11:0] value_signed = value ^ {12{capture_negate}};
    wire signed [14:0] value_wide   = {{3{value_signed[11]}}, value_signed};

    always @(posedge clk) begin
        if (capture) begin
            sample    <= value_signed;
            quintuple <= value_wide + (value_wide <<< 2);
        end
    end

    // ========================================================================
    // Tap product
    // ========================================================================

    // Slot s (one-hot select) has tap magnitude 25, 64, 551, 83, 426 or 169,
    // built from the sample v and its quintuple q:
    // 25 = 4q + q, 64 = 64v, 551 = 8q + 512v + ~v + 1, 83 = 16q + 2v + v,
    // 426 = 32q + 2q + 256v, 169 = 32q + 8v + v. The + 1 of slot 2 is also
    // left to the rounding constant.
    wire [21:0] v   = {{10{sample[11]}}, sample};
    wire [21:0] q   = {{7{quintuple[14]}}, quintuple};
    wire        s0  = product_select[0];
    wire        s1  = product_select[1];
    wire        s2  = product_select[2];
    wire        s3  = product_select[3];
    wire        s4  = product_select[4];
    wire        s5  = product_select[5];

    wire [21:0] term_major  = ({22{s0}} & (q << 2))
                            | ({22{s2}} & (q << 3))
                            | ({22{s3}} & (q << 4))
                            | ({22{s4 | s5}} & (q << 5));
    wire [21:0] term_middle = ({22{s0}} & q)
                            | ({22{s2}} & (v << 9))
                            | ({22{s3}} & (v << 1))
                            | ({22{s4}} & (q << 1))
                            | ({22{s5}} & (v << 3));
    wire [21:0] term_minor  = ({22{s1}} & (v << 6))
                            | ({22{s2}} & ~v)
                            | ({22{s3 | s5}} & v)
                            | ({22{s4}} & (v << 8));

    reg signed [21:0] product;

    always @(posedge clk) begin
        if (product_enable) begin
            product <= term_major + term_middle + term_minor;
        end
    end

    // ========================================================================
    // Accumulator
    // ========================================================================

    reg signed [22:0] sum;

    // The first slot loads the product, selected after the adder so that
    // the wide select fanout runs beside the carry chain.
    wire signed [22:0] product_wide = {product[21], product};
    wire signed [22:0] sum_added    = sum + product_wide;

    always @(posedge clk) begin
        if (sum_enable) begin
            if (sum_first) begin
                sum <= product_wide;
            end else begin
                sum <= sum_added;
            end
        end
    end

    // ========================================================================
    // Rounding and saturation
    // ========================================================================

    // The constant is 256 for rounding, 1 for slot 2 and the magnitudes of
    // the inverted slots: 83 + 64 = 147, or 83 + 25 + 551 = 659 when the
    // first three slots flip. The sum of 404 or 916 is split at bit 9:
    // bits 8:0 give a carry when they reach 512 - 404 = 108.
    wire               low_carry  = (sum[8:0] >= 9'd108);
    wire        [1:0]  high_add   = {round_flip & low_carry, round_flip ^ low_carry};
    wire signed [13:0] sum_scaled = sum[22:9] + {12'd0, high_add};

    always @(posedge clk) begin
        if (round) begin
            if (sum_scaled > 14'sd2047) begin
                lowpass <= 12'sd2047;
            end else if (sum_scaled < -14'sd2048) begin
                lowpass <= -12'sd2048;
            end else begin
                lowpass <= sum_scaled[11:0];
            end
        end
    end

endmodule
