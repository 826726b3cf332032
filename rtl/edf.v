// ============================================================================
// edf.v : focus-stacking block, top level
// ============================================================================

module edf #(
    parameter LANES = 2
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        prst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [39:0] in_data,
    input  wire [1:0]  in_plane,
    input  wire        in_sol,
    input  wire        in_eol,
    input  wire        in_sos,
    input  wire        in_eos,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [39:0] out_data,
    output wire        out_sol,
    output wire        out_eol,
    output wire        out_sos,
    output wire        out_eos,

    output wire        map_valid,
    input  wire        map_ready,
    output wire [7:0]  map_data,
    output wire        map_sol,
    output wire        map_eol,
    output wire        map_sos,
    output wire        map_eos
);

    localparam       MACROS     = 10;
    localparam [3:0] LAST_MACRO = 4'd9;

    // Scan chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // ========================================================================
    // Control, APB and crossings
    // ========================================================================

    wire        core_reset_n;
    wire        config_valid;
    wire [2:0]  config_planes;

    wire        report_end;
    wire [15:0] report_rows;
    wire [2:0]  report_planes;
    wire        report_marker_error;

    edf_control u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .pclk               (pclk),
        .prst_n             (prst_n),
        .test_mode          (test_mode),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .core_reset_n       (core_reset_n),
        .config_valid       (config_valid),
        .config_planes      (config_planes),
        .strip_end          (report_end),
        .strip_rows         (report_rows),
        .strip_planes       (report_planes),
        .strip_marker_error (report_marker_error),
        .strip_clip         (1'b0)
    );

    // ========================================================================
    // Input sequencer
    // ========================================================================

    wire        pixel_request;
    wire [3:0]  pixel_macro;
    wire [8:0]  pixel_address;
    wire [63:0] pixel_write_data;
    wire        pixel_grant;
    wire [23:0] pixel_row_limit;

    wire        strip_valid;
    wire [2:0]  strip_planes;
    wire [2:0]  strip_pixel_base;
    wire [15:0] strip_rows_complete;
    wire        strip_complete;
    wire        strip_marker_error;
    wire        strip_release;

    edf_input #(
        .LANES (LANES)
    ) u_input (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .config_valid        (config_valid),
        .config_planes       (config_planes),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_data             (in_data),
        .in_plane            (in_plane),
        .in_sol              (in_sol),
        .in_eol              (in_eol),
        .in_sos              (in_sos),
        .in_eos              (in_eos),
        .pixel_request       (pixel_request),
        .pixel_macro         (pixel_macro),
        .pixel_address       (pixel_address),
        .pixel_write_data    (pixel_write_data),
        .pixel_grant         (pixel_grant),
        .pixel_row_limit     (pixel_row_limit),
        .strip_valid         (strip_valid),
        .strip_planes        (strip_planes),
        .strip_pixel_base    (strip_pixel_base),
        .strip_rows_complete (strip_rows_complete),
        .strip_complete      (strip_complete),
        .strip_marker_error  (strip_marker_error),
        .strip_release       (strip_release)
    );

    // ========================================================================
    // Task sequencer
    // ========================================================================

    wire        level1_start;
    wire        detail_start;
    wire        level2_start;
    wire        coarse_fuse_start;
    wire        output_start;
    wire        filter_start;
    wire        coarse_start;
    wire [1:0]  task_plane;
    wire [15:0] task_row;
    wire [15:0] task_strip_rows;
    wire [15:0] filter_last_row;

    wire        level1_done;
    wire        detail_done;
    wire        level2_done;
    wire        coarse_fuse_done;
    wire        output_done;
    wire        filter_done;
    wire        coarse_done;

    wire        map_buffer_empty;
    wire        out_buffer_empty;

    edf_sequencer u_sequencer (
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .strip_valid         (strip_valid),
        .strip_planes        (strip_planes),
        .strip_rows_complete (strip_rows_complete),
        .strip_complete      (strip_complete),
        .strip_marker_error  (strip_marker_error),
        .strip_release       (strip_release),
        .pixel_row_limit     (pixel_row_limit),
        .level1_start        (level1_start),
        .detail_start        (detail_start),
        .level2_start        (level2_start),
        .coarse_fuse_start   (coarse_fuse_start),
        .output_start        (output_start),
        .filter_start        (filter_start),
        .coarse_start        (coarse_start),
        .task_plane          (task_plane),
        .task_row            (task_row),
        .task_strip_rows     (task_strip_rows),
        .filter_last_row     (filter_last_row),
        .level1_done         (level1_done),
        .detail_done         (detail_done),
        .level2_done         (level2_done),
        .coarse_fuse_done    (coarse_fuse_done),
        .output_done         (output_done),
        .filter_done         (filter_done),
        .coarse_done         (coarse_done),
        .map_buffer_empty    (map_buffer_empty),
        .out_buffer_empty    (out_buffer_empty),
        .report_end          (report_end),
        .report_rows         (report_rows),
        .report_planes       (report_planes),
        .report_marker_error (report_marker_error)
    );

    // ========================================================================
    // Task units
    // ========================================================================

    wire [4:0]  read_valid;
    wire [63:0] mem_read_data;

    // Level 1
    wire        level1_request;
    wire        level1_write;
    wire [3:0]  level1_macro;
    wire [8:0]  level1_address;
    wire [63:0] level1_write_data;

    wire        fine_activity_valid;
    wire [1:0]  fine_activity_plane;
    wire [15:0] fine_activity_row;
    wire [5:0]  fine_activity_column;
    wire [15:0] fine_activity_value;

    edf_level1 u_level1 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .start           (level1_start),
        .plane           (task_plane),
        .fine_row        (task_row),
        .strip_rows      (task_strip_rows),
        .pixel_base      (strip_pixel_base),
        .done            (level1_done),
        .mem_request     (level1_request),
        .mem_write       (level1_write),
        .mem_macro       (level1_macro),
        .mem_address     (level1_address),
        .mem_write_data  (level1_write_data),
        .mem_read_valid  (read_valid[0]),
        .mem_read_data   (mem_read_data),
        .activity_valid  (fine_activity_valid),
        .activity_plane  (fine_activity_plane),
        .activity_row    (fine_activity_row),
        .activity_column (fine_activity_column),
        .activity_value  (fine_activity_value)
    );

    // Level 2
    wire        level2_request;
    wire        level2_write;
    wire [3:0]  level2_macro;
    wire [8:0]  level2_address;
    wire [63:0] level2_write_data;

    wire        coarse_activity_valid;
    wire [1:0]  coarse_activity_plane;
    wire [4:0]  coarse_activity_column;
    wire [15:0] coarse_activity_value;

    edf_level2 u_level2 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .start           (level2_start),
        .plane           (task_plane),
        .coarse_row      (task_row),
        .strip_rows      (task_strip_rows),
        .done            (level2_done),
        .mem_request     (level2_request),
        .mem_write       (level2_write),
        .mem_macro       (level2_macro),
        .mem_address     (level2_address),
        .mem_write_data  (level2_write_data),
        .mem_read_valid  (read_valid[1]),
        .mem_read_data   (mem_read_data),
        .activity_valid  (coarse_activity_valid),
        .activity_plane  (coarse_activity_plane),
        .activity_column (coarse_activity_column),
        .activity_value  (coarse_activity_value)
    );

    // Selector and consistency filter
    wire [15:0] fine_query_row;
    wire [5:0]  fine_query_column;
    wire [1:0]  fine_query_plane;
    wire [47:0] coarse_map;

    edf_select u_select (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .fine_activity_valid    (fine_activity_valid),
        .fine_activity_plane    (fine_activity_plane),
        .fine_activity_row      (fine_activity_row),
        .fine_activity_column   (fine_activity_column),
        .fine_activity_value    (fine_activity_value),
        .filter_start           (filter_start),
        .filter_row             (task_row),
        .filter_last_row        (filter_last_row),
        .filter_done            (filter_done),
        .fine_query_row         (fine_query_row),
        .fine_query_column      (fine_query_column),
        .fine_query_plane       (fine_query_plane),
        .coarse_activity_valid  (coarse_activity_valid),
        .coarse_activity_plane  (coarse_activity_plane),
        .coarse_activity_column (coarse_activity_column),
        .coarse_activity_value  (coarse_activity_value),
        .coarse_start           (coarse_start),
        .coarse_row             (task_row),
        .coarse_done            (coarse_done),
        .coarse_map             (coarse_map)
    );

    // Detail rows
    wire        detail_request;
    wire        detail_write;
    wire [3:0]  detail_macro;
    wire [8:0]  detail_address;
    wire [63:0] detail_write_data;

    edf_detail u_detail (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .start             (detail_start),
        .pair              (task_row),
        .strip_rows        (task_strip_rows),
        .done              (detail_done),
        .mem_request       (detail_request),
        .mem_write         (detail_write),
        .mem_macro         (detail_macro),
        .mem_address       (detail_address),
        .mem_write_data    (detail_write_data),
        .mem_read_valid    (read_valid[2]),
        .mem_read_data     (mem_read_data),
        .fine_query_row    (fine_query_row),
        .fine_query_column (fine_query_column),
        .fine_query_plane  (fine_query_plane)
    );

    // Fused coarse row and height map
    wire        coarse_fuse_request;
    wire        coarse_fuse_write;
    wire [3:0]  coarse_fuse_macro;
    wire [8:0]  coarse_fuse_address;
    wire [63:0] coarse_fuse_write_data;

    wire        map_write;
    wire [11:0] map_beat;

    edf_coarse_fuse u_coarse_fuse (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .start          (coarse_fuse_start),
        .coarse_row     (task_row),
        .strip_rows     (task_strip_rows),
        .planes         (strip_planes),
        .coarse_map     (coarse_map),
        .done           (coarse_fuse_done),
        .mem_request    (coarse_fuse_request),
        .mem_write      (coarse_fuse_write),
        .mem_macro      (coarse_fuse_macro),
        .mem_address    (coarse_fuse_address),
        .mem_write_data (coarse_fuse_write_data),
        .mem_read_valid (read_valid[3]),
        .mem_read_data  (mem_read_data),
        .map_write      (map_write),
        .map_beat       (map_beat)
    );

    // Fused pixel rows
    wire        output_request;
    wire        output_write;
    wire [3:0]  output_macro;
    wire [8:0]  output_address;
    wire [63:0] output_write_data;

    wire        out_write;
    wire [43:0] out_beat;

    edf_output u_output (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .start          (output_start),
        .pixel_row      (task_row),
        .strip_rows     (task_strip_rows),
        .done           (output_done),
        .mem_request    (output_request),
        .mem_write      (output_write),
        .mem_macro      (output_macro),
        .mem_address    (output_address),
        .mem_write_data (output_write_data),
        .mem_read_valid (read_valid[4]),
        .mem_read_data  (mem_read_data),
        .out_write      (out_write),
        .out_beat       (out_beat)
    );

    // ========================================================================
    // Memory requests
    // ========================================================================

    // Every task drives zeros while it does not request, so the buses are
    // merged by OR.
    wire        task_request    = level1_request | level2_request | detail_request | coarse_fuse_request | output_request;
    wire        task_write      = level1_write | level2_write | detail_write | coarse_fuse_write | output_write;
    wire [3:0]  task_macro      = level1_macro | level2_macro | detail_macro | coarse_fuse_macro | output_macro;
    wire [8:0]  task_address    = level1_address | level2_address | detail_address | coarse_fuse_address | output_address;
    wire [63:0] task_write_data = level1_write_data | level2_write_data | detail_write_data | coarse_fuse_write_data | output_write_data;

    // Pixel writes take the cycles in which no task uses their macro.
    wire pixel_conflict = task_request & (task_macro == pixel_macro);

    assign pixel_grant = pixel_request & ~pixel_conflict;

    reg [MACROS-1:0] task_select;
    reg [MACROS-1:0] pixel_select;
    integer          x;

    always @(*) begin
        for (x = 0; x < MACROS; x = x + 1) begin
            task_select[x]  = task_request & (task_macro == x[3:0]);
            pixel_select[x] = pixel_grant & (pixel_macro == x[3:0]);
        end
    end

    // Request registers, one set beside each macro
    reg [MACROS-1:0] macro_enable;
    reg [MACROS-1:0] macro_write;
    reg [8:0]        macro_address    [0:MACROS-1];
    reg [63:0]       macro_write_data [0:MACROS-1];

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            macro_enable <= {MACROS{1'b0}};
            macro_write  <= {MACROS{1'b0}};
        end else begin
            macro_enable <= task_select | pixel_select;
            for (x = 0; x < MACROS; x = x + 1) begin
                if (task_select[x]) begin
                    macro_write[x] <= task_write;
                end else if (pixel_select[x]) begin
                    macro_write[x] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (x = 0; x < MACROS; x = x + 1) begin
            if (task_select[x]) begin
                macro_address[x]    <= task_address;
                macro_write_data[x] <= task_write_data;
            end else if (pixel_select[x]) begin
                macro_address[x]    <= pixel_address;
                macro_write_data[x] <= pixel_write_data;
            end
        end
    end

    // ========================================================================
    // Macros
    // ========================================================================

    wire [63:0] macro_read_data [0:MACROS-1];

    edf_sram u_mem_plane0_a (
        .clk        (clk),
        .enable     (macro_enable[0]),
        .write      (macro_write[0]),
        .address    (macro_address[0]),
        .write_data (macro_write_data[0]),
        .read_data  (macro_read_data[0])
    );

    edf_sram u_mem_plane0_b (
        .clk        (clk),
        .enable     (macro_enable[1]),
        .write      (macro_write[1]),
        .address    (macro_address[1]),
        .write_data (macro_write_data[1]),
        .read_data  (macro_read_data[1])
    );

    edf_sram u_mem_plane1_a (
        .clk        (clk),
        .enable     (macro_enable[2]),
        .write      (macro_write[2]),
        .address    (macro_address[2]),
        .write_data (macro_write_data[2]),
        .read_data  (macro_read_data[2])
    );

    edf_sram u_mem_plane1_b (
        .clk        (clk),
        .enable     (macro_enable[3]),
        .write      (macro_write[3]),
        .address    (macro_address[3]),
        .write_data (macro_write_data[3]),
        .read_data  (macro_read_data[3])
    );

    edf_sram u_mem_plane2_a (
        .clk        (clk),
        .enable     (macro_enable[4]),
        .write      (macro_write[4]),
        .address    (macro_address[4]),
        .write_data (macro_write_data[4]),
        .read_data  (macro_read_data[4])
    );

    edf_sram u_mem_plane2_b (
        .clk        (clk),
        .enable     (macro_enable[5]),
        .write      (macro_write[5]),
        .address    (macro_address[5]),
        .write_data (macro_write_data[5]),
        .read_data  (macro_read_data[5])
    );

    edf_sram u_mem_plane3_a (
        .clk        (clk),
        .enable     (macro_enable[6]),
        .write      (macro_write[6]),
        .address    (macro_address[6]),
        .write_data (macro_write_data[6]),
        .read_data  (macro_read_data[6])
    );

    edf_sram u_mem_plane3_b (
        .clk        (clk),
        .enable     (macro_enable[7]),
        .write      (macro_write[7]),
        .address    (macro_address[7]),
        .write_data (macro_write_data[7]),
        .read_data  (macro_read_data[7])
    );

    edf_sram u_mem_fused0 (
        .clk        (clk),
        .enable     (macro_enable[8]),
        .write      (macro_write[8]),
        .address    (macro_address[8]),
        .write_data (macro_write_data[8]),
        .read_data  (macro_read_data[8])
    );

    edf_sram u_mem_fused1 (
        .clk        (clk),
        .enable     (macro_enable[9]),
        .write      (macro_write[9]),
        .address    (macro_address[9]),
        .write_data (macro_write_data[9]),
        .read_data  (macro_read_data[9])
    );

    // ========================================================================
    // Read return
    // ========================================================================

    // Request register, macro, capture register and this mux register give
    // the read data four cycles after the task's request. The valid goes
    // back only to the task that read, so an idle unit never sees it.
    wire [4:0] task_reads = {output_request, coarse_fuse_request, detail_request, level2_request, level1_request} & {5{~task_write}};

    reg [4:0]        read_owner_1;
    reg [4:0]        read_owner_2;
    reg [4:0]        read_owner_3;
    reg [4:0]        read_owner_4;
    reg [3:0]        read_macro_1;
    reg [3:0]        read_macro_2;
    reg [MACROS-1:0] read_select_3;
    reg [63:0]       read_data_4;
    reg [63:0]       read_mux;

    wire read_valid_2 = read_owner_2 != 5'd0;
    wire read_valid_3 = read_owner_3 != 5'd0;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_owner_1  <= 5'd0;
            read_owner_2  <= 5'd0;
            read_owner_3  <= 5'd0;
            read_owner_4  <= 5'd0;
            read_macro_1  <= 4'd0;
            read_macro_2  <= 4'd0;
            read_select_3 <= {MACROS{1'b0}};
        end else begin
            read_owner_1 <= task_reads;
            read_owner_2 <= read_owner_1;
            read_owner_3 <= read_owner_2;
            read_owner_4 <= read_owner_3;
            read_macro_1 <= task_macro;
            read_macro_2 <= read_macro_1;
            for (x = 0; x < MACROS; x = x + 1) begin
                read_select_3[x] <= read_valid_2 & (read_macro_2 == x[3:0]);
            end
        end
    end

    always @(*) begin
        read_mux = 64'd0;
        for (x = 0; x < MACROS; x = x + 1) begin
            read_mux = read_mux | ({64{read_select_3[x]}} & macro_read_data[x]);
        end
    end

    always @(posedge clk) begin
        if (read_valid_3) begin
            read_data_4 <= read_mux;
        end
    end

    assign read_valid    = read_owner_4;
    assign mem_read_data = read_data_4;

    // ========================================================================
    // Output streams
    // ========================================================================

    wire [43:0] out_buffer_data;
    wire [11:0] map_buffer_data;

    edf_stream_buffer #(
        .WIDTH (44),
        .DEPTH (24)
    ) u_out_buffer (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .write      (out_write),
        .write_data (out_beat),
        .empty      (out_buffer_empty),
        .valid      (out_valid),
        .ready      (out_ready),
        .data       (out_buffer_data)
    );

    assign out_data = out_buffer_data[39:0];
    assign out_sol  = out_buffer_data[40];
    assign out_eol  = out_buffer_data[41];
    assign out_sos  = out_buffer_data[42];
    assign out_eos  = out_buffer_data[43];

    edf_stream_buffer #(
        .WIDTH (12),
        .DEPTH (6)
    ) u_map_buffer (
        .clk        (clk),
        .reset_n    (core_reset_n),
        .write      (map_write),
        .write_data (map_beat),
        .empty      (map_buffer_empty),
        .valid      (map_valid),
        .ready      (map_ready),
        .data       (map_buffer_data)
    );

    assign map_data = map_buffer_data[7:0];
    assign map_sol  = map_buffer_data[8];
    assign map_eol  = map_buffer_data[9];
    assign map_sos  = map_buffer_data[10];
    assign map_eos  = map_buffer_data[11];

    // ========================================================================
    // Assertions
    // ========================================================================

    wire [4:0] task_requests = {output_request, coarse_fuse_request, detail_request, level2_request, level1_request};

    always @(posedge clk) begin
        if (core_reset_n) begin
            assert ((task_requests & (task_requests - 5'd1)) == 5'd0);
            assert (!task_request || (task_macro <= LAST_MACRO));
            assert ((task_select & pixel_select) == {MACROS{1'b0}});
            assert (!pixel_request || pixel_macro[0]);
        end
    end

endmodule
