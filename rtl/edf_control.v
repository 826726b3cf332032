// ============================================================================
// edf_control.v : resets, APB registers and clock-domain crossings
// ============================================================================

module edf_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        prst_n,
    input  wire        test_mode,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        core_reset_n,
    output wire        config_valid,
    output wire [2:0]  config_planes,

    input  wire        strip_end,
    input  wire [15:0] strip_rows,
    input  wire [2:0]  strip_planes,
    input  wire        strip_marker_error,
    input  wire        strip_clip
);

    // ========================================================================
    // Reset synchronisers
    // ========================================================================

    wire apb_reset_n;
    wire status_reset_n;

    // The core reset asserts at a clk edge too, so that no core register
    // changes between edges while the report sender, which rst_n alone does
    // not clear, samples its strip ends.
    edf_reset_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_reset_sync (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    edf_reset_sync u_apb_reset_sync (
        .clk         (pclk),
        .reset_in_n  (prst_n),
        .test_mode   (test_mode),
        .reset_out_n (apb_reset_n)
    );

    // The report sender is cleared only while both resets are low, so that
    // a reset of either side alone loses no report.
    wire joint_reset_n = rst_n | prst_n;

    edf_reset_sync u_status_reset_sync (
        .clk         (clk),
        .reset_in_n  (joint_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (status_reset_n)
    );

    // ========================================================================
    // APB side
    // ========================================================================

    wire        config_request;
    wire        config_acknowledge;
    wire [2:0]  config_shadow_planes;

    wire        report_request;
    wire        report_acknowledge;
    wire [15:0] report_count;
    wire        report_marker_error;
    wire        report_clip;
    wire [15:0] report_rows;
    wire [2:0]  report_planes;

    edf_apb u_apb (
        .pclk                 (pclk),
        .reset_n              (apb_reset_n),
        .apb_psel             (apb_psel),
        .apb_penable          (apb_penable),
        .apb_pwrite           (apb_pwrite),
        .apb_paddr            (apb_paddr),
        .apb_pwdata           (apb_pwdata),
        .apb_prdata           (apb_prdata),
        .apb_pready           (apb_pready),
        .apb_pslverr          (apb_pslverr),
        .config_request       (config_request),
        .config_acknowledge   (config_acknowledge),
        .config_shadow_planes (config_shadow_planes),
        .report_request       (report_request),
        .report_acknowledge   (report_acknowledge),
        .report_count         (report_count),
        .report_marker_error  (report_marker_error),
        .report_clip          (report_clip),
        .report_rows          (report_rows),
        .report_planes        (report_planes)
    );

    // ========================================================================
    // Core side
    // ========================================================================

    edf_core_config u_core_config (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .config_request       (config_request),
        .config_acknowledge   (config_acknowledge),
        .config_shadow_planes (config_shadow_planes),
        .config_valid         (config_valid),
        .config_planes        (config_planes)
    );

    edf_core_status u_core_status (
        .clk                 (clk),
        .reset_n             (status_reset_n),
        .strip_end           (strip_end),
        .strip_rows          (strip_rows),
        .strip_planes        (strip_planes),
        .strip_marker_error  (strip_marker_error),
        .strip_clip          (strip_clip),
        .report_request      (report_request),
        .report_acknowledge  (report_acknowledge),
        .report_count        (report_count),
        .report_marker_error (report_marker_error),
        .report_clip         (report_clip),
        .report_rows         (report_rows),
        .report_planes       (report_planes)
    );

endmodule
