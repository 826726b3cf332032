// ============================================================================
// edf_position_activity.v : activity of one position per cycle
// ============================================================================

module edf_position_activity #(
    parameter TAG = 9
) (
    input  wire           clk,
    input  wire           reset_n,
    input  wire           position_valid,
    input  wire [TAG-1:0] position_tag,
    input  wire [143:0]   values,
    output wire           activity_valid,
    output wire [TAG-1:0] activity_tag,
    output reg  [15:0]    activity
);

    // Value v = 3t + b of the twelve is the 12-bit field at 12v, tree t and
    // band b. The activity is registered six cycles after the values.

    // ========================================================================
    // Stage flags and tags
    // ========================================================================

    reg [5:0]     stage_valid;
    reg [TAG-1:0] stage_tag [0:5];

    integer index;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage_valid <= 6'd0;
        end else begin
            stage_valid <= {stage_valid[4:0], position_valid};
        end
    end

    always @(posedge clk) begin
        stage_tag[0] <= position_tag;
        for (index = 1; index < 6; index = index + 1) begin
            stage_tag[index] <= stage_tag[index-1];
        end
    end

    assign activity_valid = stage_valid[5];
    assign activity_tag   = stage_tag[5];

    // ========================================================================
    // Real and imaginary parts
    // ========================================================================

    // Part 4b is aa - bb, 4b+1 ab + ba, 4b+2 aa + bb and 4b+3 ab - ba, where
    // aa to bb are the trees of band b. The sums are registered before their
    // absolute values, so that the sign does not select in the adder's stage.
    reg [12:0] part_sum [0:11];

    integer band;

    always @(posedge clk) begin
        for (band = 0; band < 3; band = band + 1) begin : sums
            reg [12:0] aa;
            reg [12:0] ab;
            reg [12:0] ba;
            reg [12:0] bb;
            aa = {values[12*band+11], values[12*band +: 12]};
            ab = {values[12*(band+3)+11], values[12*(band+3) +: 12]};
            ba = {values[12*(band+6)+11], values[12*(band+6) +: 12]};
            bb = {values[12*(band+9)+11], values[12*(band+9) +: 12]};

            part_sum[4*band]   <= aa - bb;
            part_sum[4*band+1] <= ab + ba;
            part_sum[4*band+2] <= aa + bb;
            part_sum[4*band+3] <= ab - ba;
        end
    end

    // ========================================================================
    // Absolute values
    // ========================================================================

    function [12:0] absolute;
        input [12:0] sum;
        begin
            absolute = sum[12] ? 13'd0 - sum : sum;
        end
    endfunction

    reg [12:0] part [0:11];

    integer item;

    always @(posedge clk) begin
        for (item = 0; item < 12; item = item + 1) begin
            part[item] <= absolute(part_sum[item]);
        end
    end

    // ========================================================================
    // Magnitudes
    // ========================================================================

    // Larger part plus half the smaller one: a compare, a mux and a narrow add
    reg [13:0] magnitude [0:5];

    integer pair;

    always @(posedge clk) begin
        for (pair = 0; pair < 6; pair = pair + 1) begin
            if (part[2*pair] > part[2*pair+1]) begin
                magnitude[pair] <= {1'b0, part[2*pair]} + {2'b00, part[2*pair+1][12:1]};
            end else begin
                magnitude[pair] <= {1'b0, part[2*pair+1]} + {2'b00, part[2*pair][12:1]};
            end
        end
    end

    // ========================================================================
    // Sum of magnitudes
    // ========================================================================

    // The six magnitudes are reduced in carry-save form and added once.

    // Full adders on whole vectors: sum at [15:0], carry at [31:16]
    function [31:0] compress;
        input [15:0] a;
        input [15:0] b;
        input [15:0] c;
        reg   [15:0] majority;
        begin
            majority        = (a & b) | (a & c) | (b & c);
            compress[15:0]  = a ^ b ^ c;
            compress[31:16] = {majority[14:0], 1'b0};
        end
    endfunction

    reg [15:0] terms [0:13];

    integer step;

    always @(*) begin
        for (pair = 0; pair < 6; pair = pair + 1) begin
            terms[pair] = {2'd0, magnitude[pair]};
        end
        for (step = 0; step < 4; step = step + 1) begin
            {terms[2*step+7], terms[2*step+6]} = compress(terms[3*step], terms[3*step+1], terms[3*step+2]);
        end
    end

    reg [15:0] total_save;
    reg [15:0] total_carry;
    reg [15:0] total;

    always @(posedge clk) begin
        total_save  <= terms[12];
        total_carry <= terms[13];
        total       <= total_save + total_carry;
        activity    <= total;
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // Each part against its absolute sum formed in one stage
    reg [143:0] check_values;

    always @(posedge clk) begin
        check_values <= values;
    end

    function [12:0] check_part;
        input [143:0] held;
        input [3:0]   number;
        reg   [12:0]  aa;
        reg   [12:0]  ab;
        reg   [12:0]  ba;
        reg   [12:0]  bb;
        reg   [12:0]  sum;
        begin
            aa = {held[12*(number[3:2])+11], held[12*(number[3:2]) +: 12]};
            ab = {held[12*(number[3:2]+3)+11], held[12*(number[3:2]+3) +: 12]};
            ba = {held[12*(number[3:2]+6)+11], held[12*(number[3:2]+6) +: 12]};
            bb = {held[12*(number[3:2]+9)+11], held[12*(number[3:2]+9) +: 12]};
            case (number[1:0])
                0: begin
                    sum        = aa - bb;
                    check_part = sum[12] ? bb - aa : sum;
                end
                1: begin
                    sum        = ab + ba;
                    check_part = sum[12] ? -ab - ba : sum;
                end
                2: begin
                    sum        = aa + bb;
                    check_part = sum[12] ? -aa - bb : sum;
                end
                default: begin
                    sum        = ab - ba;
                    check_part = sum[12] ? ba - ab : sum;
                end
            endcase
        end
    endfunction

    integer checked;

    always @(posedge clk) begin
        if (reset_n && (^check_values !== 1'bx)) begin
            for (checked = 0; checked < 12; checked = checked + 1) begin
                assert (absolute(part_sum[checked]) == check_part(check_values, checked[3:0]));
            end
        end
    end

endmodule
