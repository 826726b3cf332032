// ============================================================================
// edf_core_config.v : configuration receiver in the core clock domain
// ============================================================================

module edf_core_config (
    input  wire       clk,
    input  wire       reset_n,

    input  wire       config_request,
    output wire       config_acknowledge,
    input  wire [2:0] config_shadow_planes,

    output wire       config_valid,
    output wire [2:0] config_planes
);

    localparam [2:0] PLANES_RESET = 3'd4;

    reg       acknowledge;
    reg       valid;
    reg [2:0] planes;

    // Request synchroniser
    wire request_synced;

    edf_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_config_request_sync (
        .clk      (clk),
        .reset_n  (reset_n),
        .data_in  (config_request),
        .data_out (request_synced)
    );

    // Capture and acknowledge
    wire capture = request_synced & ~acknowledge;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synced;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid  <= 1'b0;
            planes <= PLANES_RESET;
        end else if (capture) begin
            valid  <= 1'b1;
            planes <= config_shadow_planes;
        end
    end

    assign config_acknowledge = acknowledge;
    assign config_valid       = valid;
    assign config_planes      = planes;

endmodule
