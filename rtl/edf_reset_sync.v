// ============================================================================
// edf_reset_sync.v : reset synchroniser with test-mode bypass
// ============================================================================

module edf_reset_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    generate
        if (ASYNC_ASSERT) begin : g_async

            // Asynchronous assert, release on the second edge
            always @(posedge clk or negedge reset_in_n) begin
                if (!reset_in_n) begin
                    stage1 <= 1'b0;
                    stage2 <= 1'b0;
                end else begin
                    stage1 <= 1'b1;
                    stage2 <= stage1;
                end
            end

        end else begin : g_sync

            // Assert and release on the second edge
            always @(posedge clk) begin
                stage1 <= reset_in_n;
                stage2 <= stage1;
            end

        end
    endgenerate

    // The raw reset is passed through in test mode so that scan controls it.
    assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
