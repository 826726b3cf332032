// ============================================================================
// edf_apb.v : APB registers and the pclk side of both crossings
// ============================================================================

module edf_apb (
    input  wire        pclk,
    input  wire        reset_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output wire        config_request,
    input  wire        config_acknowledge,
    output wire [2:0]  config_shadow_planes,

    input  wire        report_request,
    output wire        report_acknowledge,
    input  wire [15:0] report_count,
    input  wire        report_marker_error,
    input  wire        report_clip,
    input  wire [15:0] report_rows,
    input  wire [2:0]  report_planes
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam [9:0]  WORD_ID     = 10'd0;
    localparam [9:0]  WORD_CONFIG = 10'd1;
    localparam [9:0]  WORD_STATUS = 10'd2;
    localparam [9:0]  WORD_STRIPS = 10'd3;
    localparam [9:0]  WORD_LAST   = 10'd4;

    localparam [31:0] ID_VALUE     = 32'h4544_4631;
    localparam [2:0]  PLANES_RESET = 3'd4;

    reg         ready;
    reg  [31:0] read_data;
    reg         slave_error;

    reg  [2:0]  planes;
    reg  [2:0]  applied;
    reg         strip_done;
    reg         marker_error;
    reg         config_error;
    reg  [15:0] strips;
    reg  [15:0] last_rows;
    reg  [2:0]  last_planes;

    reg         shadow_load;
    reg         request;
    reg         request_pending;
    reg  [1:0]  acknowledge_low_count;
    reg  [2:0]  shadow_planes;

    reg         acknowledge;

    // ========================================================================
    // APB slave
    // ========================================================================

    // Address decode
    wire [9:0] word          = apb_paddr[11:2];
    wire       select_id     = word == WORD_ID;
    wire       select_config = word == WORD_CONFIG;
    wire       select_status = word == WORD_STATUS;
    wire       select_strips = word == WORD_STRIPS;
    wire       select_last   = word == WORD_LAST;
    wire       mapped        = select_id | select_config | select_status | select_strips | select_last;

    // Phases
    // Read data and error are registered while the transfer waits for its
    // access phase to complete, including the wait that follows a reset.
    wire       access_load  = apb_psel & (~apb_penable | ~ready);
    wire       write_access = apb_psel & apb_penable & ready & apb_pwrite;

    // Read multiplexer
    // STATUS bit 2 (CLIP) is reserved and reads 0 although the report
    // carries the flag.
    wire [31:0] config_word = {21'd0, applied, 5'd0, planes};
    wire [31:0] status_word = {28'd0, config_error, 1'b0, marker_error, strip_done};
    wire [31:0] strips_word = {16'd0, strips};
    wire [31:0] last_word   = {13'd0, last_planes, last_rows};

    wire [31:0] read_value = ({32{select_id}}     & ID_VALUE)
                           | ({32{select_config}} & config_word)
                           | ({32{select_status}} & status_word)
                           | ({32{select_strips}} & strips_word)
                           | ({32{select_last}}   & last_word);

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            ready <= 1'b0;
        end else begin
            ready <= 1'b1;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            read_data   <= 32'd0;
            slave_error <= 1'b0;
        end else if (access_load) begin
            read_data   <= read_value;
            slave_error <= ~mapped;
        end
    end

    assign apb_prdata  = read_data;
    assign apb_pready  = ready;
    assign apb_pslverr = slave_error;

    // ========================================================================
    // CONFIG
    // ========================================================================

    wire [2:0] written_planes = apb_pwdata[2:0];
    wire       planes_legal   = (written_planes == 3'd2) | (written_planes == 3'd3) | (written_planes == 3'd4);
    wire       config_write   = write_access & select_config;
    wire       planes_write   = config_write & planes_legal;
    wire       planes_refused = config_write & ~planes_legal;

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            planes <= PLANES_RESET;
        end else if (planes_write) begin
            planes <= written_planes;
        end
    end

    // ========================================================================
    // STATUS
    // ========================================================================

    // Write one to clear, a set in the same cycle wins
    wire status_write       = write_access & select_status;
    wire clear_strip_done   = status_write & apb_pwdata[0];
    wire clear_marker_error = status_write & apb_pwdata[1];
    wire clear_config_error = status_write & apb_pwdata[3];

    wire report_take;

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            strip_done <= 1'b0;
        end else if (report_take) begin
            strip_done <= 1'b1;
        end else if (clear_strip_done) begin
            strip_done <= 1'b0;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            marker_error <= 1'b0;
        end else if (report_take & report_marker_error) begin
            marker_error <= 1'b1;
        end else if (clear_marker_error) begin
            marker_error <= 1'b0;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            config_error <= 1'b0;
        end else if (planes_refused) begin
            config_error <= 1'b1;
        end else if (clear_config_error) begin
            config_error <= 1'b0;
        end
    end

    // ========================================================================
    // Configuration sender
    // ========================================================================

    // Acknowledge synchroniser
    wire acknowledge_synced;

    edf_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_config_acknowledge_sync (
        .clk      (pclk),
        .reset_n  (reset_n),
        .data_in  (config_acknowledge),
        .data_out (acknowledge_synced)
    );

    // Four-phase sequence
    // The shadow is loaded after the second low sample of the acknowledge.
    // After a reset the count starts at 0 instead of 2, because the first
    // two samples are the synchroniser's reset value and not the core's.
    wire transfer_done   = request & acknowledge_synced;
    wire waiting_low     = ~request & ~request_pending & ~shadow_load;
    wire acknowledge_low = waiting_low & ~acknowledge_synced;
    wire low_count_full  = acknowledge_low_count == 2'd3;
    wire low_count_start = transfer_done | (waiting_low & acknowledge_synced);

    // The load enable is a register that the reset only clears, so that
    // prst_n can close the load but never open it while the core captures.
    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_load <= 1'b0;
        end else begin
            shadow_load <= acknowledge_low & low_count_full;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge_low_count <= 2'd0;
        end else if (low_count_start) begin
            acknowledge_low_count <= 2'd2;
        end else if (acknowledge_low & ~low_count_full) begin
            acknowledge_low_count <= acknowledge_low_count + 2'd1;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            request_pending <= 1'b0;
        end else begin
            request_pending <= shadow_load;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else if (request_pending) begin
            request <= 1'b1;
        end else if (transfer_done) begin
            request <= 1'b0;
        end
    end

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            applied <= 3'd0;
        end else if (transfer_done) begin
            applied <= shadow_planes;
        end
    end

    // Shadow data
    // Not reset, because the core may still be capturing it when prst_n
    // falls.
    always @(posedge pclk) begin
        if (shadow_load) begin
            shadow_planes <= planes;
        end
    end

    assign config_request       = request;
    assign config_shadow_planes = shadow_planes;

    // ========================================================================
    // Report receiver
    // ========================================================================

    wire request_synced;

    edf_sync2 #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_report_request_sync (
        .clk      (pclk),
        .reset_n  (reset_n),
        .data_in  (report_request),
        .data_out (request_synced)
    );

    assign report_take = request_synced & ~acknowledge;

    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_synced;
        end
    end

    // STRIPS and LAST
    always @(posedge pclk or negedge reset_n) begin
        if (!reset_n) begin
            strips      <= 16'd0;
            last_rows   <= 16'd0;
            last_planes <= 3'd0;
        end else if (report_take) begin
            strips      <= strips + report_count;
            last_rows   <= report_rows;
            last_planes <= report_planes;
        end
    end

    assign report_acknowledge = acknowledge;

endmodule
