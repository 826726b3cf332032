// ============================================================================
// edf.v : focus-stacking block, top level
// ============================================================================

module edf (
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

    // Scan chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // ========================================================================
    // Control, APB and crossings
    // ========================================================================

    wire        core_reset_n;
    wire        config_valid;
    wire [2:0]  config_planes;

    wire        strip_done;
    wire [15:0] strip_done_rows;
    wire [2:0]  strip_done_planes;
    wire        strip_done_marker_error;
    wire        strip_done_clip;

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
        .strip_end          (strip_done),
        .strip_rows         (strip_done_rows),
        .strip_planes       (strip_done_planes),
        .strip_marker_error (strip_done_marker_error),
        .strip_clip         (strip_done_clip)
    );

    // ========================================================================
    // Frame control and strip table
    // ========================================================================

    wire [7:0]   frame_cycle;
    wire [2:0]   frame_period;
    wire [1:0]   frame_turn;
    wire [2:0]   frame_iota;
    wire         frame_work;
    wire         frame_work_next_input;
    wire         frame_work_next_level1;
    wire         frame_work_next_level2;
    wire         frame_work_next_pass;
    wire [15:0]  frame_number;
    wire         frame_last;

    wire [7:0]   strip_table_valid;
    wire [23:0]  strip_table_planes;
    wire [127:0] strip_table_start_frame;
    wire [127:0] strip_table_rows;
    wire [7:0]   strip_table_rows_known;
    wire [7:0]   strip_table_marker_error;
    wire [15:0]  strip_start_frame;

    wire         input_row_open;
    wire         input_row_done;
    wire         output_room;
    wire         map_room;
    wire         map_due;

    wire         strip_first;
    wire [2:0]   strip_planes;
    wire         strip_last;
    wire [15:0]  strip_rows;
    wire         strip_marker_error;

    edf_frame u_frame (
        .clk                      (clk),
        .reset_n                  (core_reset_n),
        .config_valid             (config_valid),
        .input_row_open           (input_row_open),
        .input_row_done           (input_row_done),
        .output_room              (output_room),
        .map_room                 (map_room),
        .map_due                  (map_due),
        .strip_first              (strip_first),
        .strip_planes             (strip_planes),
        .strip_last               (strip_last),
        .strip_rows               (strip_rows),
        .strip_marker_error       (strip_marker_error),
        .strip_done               (strip_done),
        .frame_cycle              (frame_cycle),
        .frame_period             (frame_period),
        .frame_turn               (frame_turn),
        .frame_iota               (frame_iota),
        .frame_work               (frame_work),
        .frame_work_next          (),
        .frame_work_next_input    (frame_work_next_input),
        .frame_work_next_level1   (frame_work_next_level1),
        .frame_work_next_level2   (frame_work_next_level2),
        .frame_work_next_pass     (frame_work_next_pass),
        .frame_number             (frame_number),
        .frame_last               (frame_last),
        .strip_table_valid        (strip_table_valid),
        .strip_table_planes       (strip_table_planes),
        .strip_table_start_frame  (strip_table_start_frame),
        .strip_table_rows         (strip_table_rows),
        .strip_table_rows_known   (strip_table_rows_known),
        .strip_table_marker_error (strip_table_marker_error),
        .strip_start_frame        (strip_start_frame)
    );

    // ========================================================================
    // Input sequencer
    // ========================================================================

    wire [3:0]  pair_write;
    wire [8:0]  pair_address;
    wire [63:0] pair_data_a;
    wire [63:0] pair_data_b;

    edf_input u_input (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .config_valid       (config_valid),
        .config_planes      (config_planes),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_data            (in_data),
        .in_plane           (in_plane),
        .in_sol             (in_sol),
        .in_eol             (in_eol),
        .in_sos             (in_sos),
        .in_eos             (in_eos),
        .frame_period       (frame_period),
        .frame_turn         (frame_turn),
        .frame_iota         (frame_iota),
        .frame_work         (frame_work),
        .frame_work_next    (frame_work_next_input),
        .frame_last         (frame_last),
        .frame_number       (frame_number[2:0]),
        .strip_start_frame  (strip_start_frame[2:0]),
        .pair_write         (pair_write),
        .pair_address       (pair_address),
        .pair_data_a        (pair_data_a),
        .pair_data_b        (pair_data_b),
        .input_row_open     (input_row_open),
        .input_row_done     (input_row_done),
        .strip_first        (strip_first),
        .strip_planes       (strip_planes),
        .strip_last         (strip_last),
        .strip_rows         (strip_rows),
        .strip_marker_error (strip_marker_error)
    );

    // ========================================================================
    // Forward engine
    // ========================================================================

    // Plane p of every plane bus sits at [64p+63:64p] (data) or [9p+8:9p]
    // (address). Macro buses are indexed by m = 2p + letter.
    wire [255:0] plane_read_data_a;
    wire [255:0] plane_read_data_b;

    wire [3:0]   l1_request;
    wire [35:0]  l1_address_a;
    wire [35:0]  l1_address_b;
    wire [7:0]   word_push_l1;
    wire [71:0]  word_address_l1;
    wire [511:0] word_data_l1;

    wire         fine_activity_valid;
    wire [15:0]  fine_activity;
    wire [1:0]   fine_plane;
    wire [5:0]   fine_position;
    wire         fine_row_last;

    edf_level1 u_level1 (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .frame_period            (frame_period),
        .frame_turn              (frame_turn),
        .frame_iota              (frame_iota),
        .frame_work              (frame_work),
        .frame_work_next         (frame_work_next_level1),
        .frame_number            (frame_number),
        .frame_last              (frame_last),
        .strip_table_valid       (strip_table_valid),
        .strip_table_planes      (strip_table_planes),
        .strip_table_start_frame (strip_table_start_frame),
        .strip_table_rows        (strip_table_rows),
        .strip_table_rows_known  (strip_table_rows_known),
        .read_data_a             (plane_read_data_a),
        .read_data_b             (plane_read_data_b),
        .l1_request              (l1_request),
        .l1_address_a            (l1_address_a),
        .l1_address_b            (l1_address_b),
        .word_push_l1            (word_push_l1),
        .word_address_l1         (word_address_l1),
        .word_data_l1            (word_data_l1),
        .fine_activity_valid     (fine_activity_valid),
        .fine_activity           (fine_activity),
        .fine_plane              (fine_plane),
        .fine_position           (fine_position),
        .fine_row_last           (fine_row_last)
    );

    wire [3:0]   l2_request_a;
    wire [3:0]   l2_request_b;
    wire [35:0]  l2_address_a;
    wire [35:0]  l2_address_b;
    wire [7:0]   word_push_l2;
    wire [71:0]  word_address_l2;
    wire [511:0] word_data_l2;

    wire         coarse_activity_valid;
    wire [15:0]  coarse_activity;
    wire [1:0]   coarse_plane;
    wire [4:0]   coarse_position;

    wire         lowpass_valid;
    wire [47:0]  lowpass_values;
    wire [1:0]   lowpass_plane;
    wire [4:0]   lowpass_position;

    edf_level2 u_level2 (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .frame_period            (frame_period),
        .frame_turn              (frame_turn),
        .frame_iota              (frame_iota),
        .frame_work              (frame_work),
        .frame_work_next         (frame_work_next_level2),
        .frame_number            (frame_number),
        .frame_last              (frame_last),
        .strip_table_valid       (strip_table_valid),
        .strip_table_planes      (strip_table_planes),
        .strip_table_start_frame (strip_table_start_frame),
        .strip_table_rows        (strip_table_rows),
        .strip_table_rows_known  (strip_table_rows_known),
        .read_data_a             (plane_read_data_a),
        .read_data_b             (plane_read_data_b),
        .l2_request_a            (l2_request_a),
        .l2_request_b            (l2_request_b),
        .l2_address_a            (l2_address_a),
        .l2_address_b            (l2_address_b),
        .word_push_l2            (word_push_l2),
        .word_address_l2         (word_address_l2),
        .word_data_l2            (word_data_l2),
        .coarse_activity_valid   (coarse_activity_valid),
        .coarse_activity         (coarse_activity),
        .coarse_plane            (coarse_plane),
        .coarse_position         (coarse_position),
        .lowpass_valid           (lowpass_valid),
        .lowpass_values          (lowpass_values),
        .lowpass_plane           (lowpass_plane),
        .lowpass_position        (lowpass_position)
    );

    // ========================================================================
    // Selector and consistency filter
    // ========================================================================

    wire [3:0]   final_request;
    wire         final_letter;
    wire [8:0]   final_address;

    wire         held_write;
    wire         held_letter;
    wire [8:0]   held_address;
    wire [63:0]  held_data;

    wire         mean_take;
    wire         mean_valid;
    wire [2:0]   mean_group;
    wire [191:0] mean_values;

    wire         map_row_valid;
    wire [47:0]  map_row;

    edf_select u_select (
        .clk                    (clk),
        .reset_n                (core_reset_n),
        .frame_period           (frame_period),
        .frame_turn             (frame_turn),
        .frame_iota             (frame_iota),
        .frame_work             (frame_work),
        .frame_number           (frame_number),
        .frame_last             (frame_last),
        .strip_table_planes     (strip_table_planes),
        .strip_table_rows       (strip_table_rows),
        .strip_table_rows_known (strip_table_rows_known),
        .fine_activity_valid    (fine_activity_valid),
        .fine_activity          (fine_activity),
        .fine_plane             (fine_plane),
        .fine_position          (fine_position),
        .fine_row_last          (fine_row_last),
        .coarse_activity_valid  (coarse_activity_valid),
        .coarse_activity        (coarse_activity),
        .coarse_plane           (coarse_plane),
        .coarse_position        (coarse_position),
        .lowpass_valid          (lowpass_valid),
        .lowpass_values         (lowpass_values),
        .lowpass_plane          (lowpass_plane),
        .lowpass_position       (lowpass_position),
        .plane_read_data_a      (plane_read_data_a),
        .plane_read_data_b      (plane_read_data_b),
        .final_request          (final_request),
        .final_letter           (final_letter),
        .final_address          (final_address),
        .held_write             (held_write),
        .held_letter            (held_letter),
        .held_address           (held_address),
        .held_data              (held_data),
        .mean_take              (mean_take),
        .mean_valid             (mean_valid),
        .mean_group             (mean_group),
        .mean_values            (mean_values),
        .map_row_valid          (map_row_valid),
        .map_row                (map_row)
    );

    // ========================================================================
    // Inverse engine
    // ========================================================================

    wire [63:0] read_data_f0;
    wire [63:0] read_data_f1;

    wire        detail_read;
    wire        detail_letter;
    wire [8:0]  detail_address;
    wire        detail_push;
    wire        detail_push_letter;
    wire [8:0]  detail_push_address;
    wire [63:0] detail_push_data;

    edf_detail u_detail (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .frame_period            (frame_period),
        .frame_turn              (frame_turn),
        .frame_iota              (frame_iota),
        .frame_work              (frame_work),
        .frame_number            (frame_number),
        .strip_table_valid       (strip_table_valid),
        .strip_table_start_frame (strip_table_start_frame),
        .strip_table_rows        (strip_table_rows),
        .strip_table_rows_known  (strip_table_rows_known),
        .read_data_f0            (read_data_f0),
        .read_data_f1            (read_data_f1),
        .detail_read             (detail_read),
        .detail_letter           (detail_letter),
        .detail_address          (detail_address),
        .detail_push             (detail_push),
        .detail_push_letter      (detail_push_letter),
        .detail_push_address     (detail_push_address),
        .detail_push_data        (detail_push_data)
    );

    wire        window_read_a;
    wire        window_read_b;
    wire [8:0]  window_address_a;
    wire [8:0]  window_address_b;
    wire        pass_detail_read_a;
    wire        pass_detail_read_b;
    wire [8:0]  pass_detail_address_a;
    wire [8:0]  pass_detail_address_b;
    wire        pass_push_a;
    wire [8:0]  pass_push_address_a;
    wire [63:0] pass_push_data_a;
    wire        pass_push_b;
    wire [8:0]  pass_push_address_b;
    wire [63:0] pass_push_data_b;
    wire [7:0]  strip_clip;

    edf_pass u_pass (
        .clk                     (clk),
        .reset_n                 (core_reset_n),
        .frame_period            (frame_period),
        .frame_turn              (frame_turn),
        .frame_iota              (frame_iota),
        .frame_work              (frame_work),
        .frame_work_next         (frame_work_next_pass),
        .frame_number            (frame_number),
        .strip_table_valid       (strip_table_valid),
        .strip_table_start_frame (strip_table_start_frame),
        .strip_table_rows        (strip_table_rows),
        .strip_table_rows_known  (strip_table_rows_known),
        .read_data_f0            (read_data_f0),
        .read_data_f1            (read_data_f1),
        .mean_take               (mean_take),
        .mean_valid              (mean_valid),
        .mean_group              (mean_group),
        .mean_values             (mean_values),
        .window_read_a           (window_read_a),
        .window_read_b           (window_read_b),
        .window_address_a        (window_address_a),
        .window_address_b        (window_address_b),
        .pass_detail_read_a      (pass_detail_read_a),
        .pass_detail_read_b      (pass_detail_read_b),
        .pass_detail_address_a   (pass_detail_address_a),
        .pass_detail_address_b   (pass_detail_address_b),
        .pass_push_a             (pass_push_a),
        .pass_push_address_a     (pass_push_address_a),
        .pass_push_data_a        (pass_push_data_a),
        .pass_push_b             (pass_push_b),
        .pass_push_address_b     (pass_push_address_b),
        .pass_push_data_b        (pass_push_data_b),
        .strip_clip              (strip_clip)
    );

    // ========================================================================
    // Output streams
    // ========================================================================

    wire        output_read;
    wire [8:0]  output_address;

    edf_output u_output (
        .clk                      (clk),
        .reset_n                  (core_reset_n),
        .frame_cycle              (frame_cycle),
        .frame_period             (frame_period),
        .frame_work               (frame_work),
        .frame_number             (frame_number),
        .frame_last               (frame_last),
        .strip_table_valid        (strip_table_valid),
        .strip_table_planes       (strip_table_planes),
        .strip_table_start_frame  (strip_table_start_frame),
        .strip_table_rows         (strip_table_rows),
        .strip_table_rows_known   (strip_table_rows_known),
        .strip_table_marker_error (strip_table_marker_error),
        .read_data_f0             (read_data_f0),
        .read_data_f1             (read_data_f1),
        .map_row_valid            (map_row_valid),
        .map_row                  (map_row),
        .strip_clip               (strip_clip),
        .output_read              (output_read),
        .output_address           (output_address),
        .output_room              (output_room),
        .map_room                 (map_room),
        .map_due                  (map_due),
        .strip_done               (strip_done),
        .strip_done_rows          (strip_done_rows),
        .strip_done_planes        (strip_done_planes),
        .strip_done_marker_error  (strip_done_marker_error),
        .strip_done_clip          (strip_done_clip),
        .out_valid                (out_valid),
        .out_ready                (out_ready),
        .out_data                 (out_data),
        .out_sol                  (out_sol),
        .out_eol                  (out_eol),
        .out_sos                  (out_sos),
        .out_eos                  (out_eos),
        .map_valid                (map_valid),
        .map_ready                (map_ready),
        .map_data                 (map_data),
        .map_sol                  (map_sol),
        .map_eol                  (map_eol),
        .map_sos                  (map_sos),
        .map_eos                  (map_eos)
    );

    // ========================================================================
    // Plane memories
    // ========================================================================

    edf_plane_memory #(
        .PLANE         (0),
        .QUEUE_DEPTH_A (8),
        .QUEUE_DEPTH_B (7)
    ) u_plane0 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .frame_period    (frame_period),
        .frame_turn      (frame_turn),
        .frame_iota      (frame_iota),
        .l1_request      (l1_request[0]),
        .l1_address_a    (l1_address_a[8:0]),
        .l1_address_b    (l1_address_b[8:0]),
        .l2_request_a    (l2_request_a[0]),
        .l2_request_b    (l2_request_b[0]),
        .l2_address_a    (l2_address_a[8:0]),
        .l2_address_b    (l2_address_b[8:0]),
        .final_request   (final_request[0]),
        .final_letter    (final_letter),
        .final_address   (final_address),
        .pair_write      (pair_write[0]),
        .pair_address    (pair_address),
        .pair_data_a     (pair_data_a),
        .pair_data_b     (pair_data_b),
        .word_push_l1    (word_push_l1[1:0]),
        .word_address_l1 (word_address_l1[17:0]),
        .word_data_l1    (word_data_l1[127:0]),
        .word_push_l2    (word_push_l2[1:0]),
        .word_address_l2 (word_address_l2[17:0]),
        .word_data_l2    (word_data_l2[127:0]),
        .read_data_a     (plane_read_data_a[63:0]),
        .read_data_b     (plane_read_data_b[63:0])
    );

    edf_plane_memory #(
        .PLANE         (1),
        .QUEUE_DEPTH_A (6),
        .QUEUE_DEPTH_B (6)
    ) u_plane1 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .frame_period    (frame_period),
        .frame_turn      (frame_turn),
        .frame_iota      (frame_iota),
        .l1_request      (l1_request[1]),
        .l1_address_a    (l1_address_a[17:9]),
        .l1_address_b    (l1_address_b[17:9]),
        .l2_request_a    (l2_request_a[1]),
        .l2_request_b    (l2_request_b[1]),
        .l2_address_a    (l2_address_a[17:9]),
        .l2_address_b    (l2_address_b[17:9]),
        .final_request   (final_request[1]),
        .final_letter    (final_letter),
        .final_address   (final_address),
        .pair_write      (pair_write[1]),
        .pair_address    (pair_address),
        .pair_data_a     (pair_data_a),
        .pair_data_b     (pair_data_b),
        .word_push_l1    (word_push_l1[3:2]),
        .word_address_l1 (word_address_l1[35:18]),
        .word_data_l1    (word_data_l1[255:128]),
        .word_push_l2    (word_push_l2[3:2]),
        .word_address_l2 (word_address_l2[35:18]),
        .word_data_l2    (word_data_l2[255:128]),
        .read_data_a     (plane_read_data_a[127:64]),
        .read_data_b     (plane_read_data_b[127:64])
    );

    edf_plane_memory #(
        .PLANE         (2),
        .QUEUE_DEPTH_A (7),
        .QUEUE_DEPTH_B (7)
    ) u_plane2 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .frame_period    (frame_period),
        .frame_turn      (frame_turn),
        .frame_iota      (frame_iota),
        .l1_request      (l1_request[2]),
        .l1_address_a    (l1_address_a[26:18]),
        .l1_address_b    (l1_address_b[26:18]),
        .l2_request_a    (l2_request_a[2]),
        .l2_request_b    (l2_request_b[2]),
        .l2_address_a    (l2_address_a[26:18]),
        .l2_address_b    (l2_address_b[26:18]),
        .final_request   (final_request[2]),
        .final_letter    (final_letter),
        .final_address   (final_address),
        .pair_write      (pair_write[2]),
        .pair_address    (pair_address),
        .pair_data_a     (pair_data_a),
        .pair_data_b     (pair_data_b),
        .word_push_l1    (word_push_l1[5:4]),
        .word_address_l1 (word_address_l1[53:36]),
        .word_data_l1    (word_data_l1[383:256]),
        .word_push_l2    (word_push_l2[5:4]),
        .word_address_l2 (word_address_l2[53:36]),
        .word_data_l2    (word_data_l2[383:256]),
        .read_data_a     (plane_read_data_a[191:128]),
        .read_data_b     (plane_read_data_b[191:128])
    );

    edf_plane_memory #(
        .PLANE         (3),
        .QUEUE_DEPTH_A (7),
        .QUEUE_DEPTH_B (8)
    ) u_plane3 (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .frame_period    (frame_period),
        .frame_turn      (frame_turn),
        .frame_iota      (frame_iota),
        .l1_request      (l1_request[3]),
        .l1_address_a    (l1_address_a[35:27]),
        .l1_address_b    (l1_address_b[35:27]),
        .l2_request_a    (l2_request_a[3]),
        .l2_request_b    (l2_request_b[3]),
        .l2_address_a    (l2_address_a[35:27]),
        .l2_address_b    (l2_address_b[35:27]),
        .final_request   (final_request[3]),
        .final_letter    (final_letter),
        .final_address   (final_address),
        .pair_write      (pair_write[3]),
        .pair_address    (pair_address),
        .pair_data_a     (pair_data_a),
        .pair_data_b     (pair_data_b),
        .word_push_l1    (word_push_l1[7:6]),
        .word_address_l1 (word_address_l1[71:54]),
        .word_data_l1    (word_data_l1[511:384]),
        .word_push_l2    (word_push_l2[7:6]),
        .word_address_l2 (word_address_l2[71:54]),
        .word_data_l2    (word_data_l2[511:384]),
        .read_data_a     (plane_read_data_a[255:192]),
        .read_data_b     (plane_read_data_b[255:192])
    );

    // ========================================================================
    // Fused memory
    // ========================================================================

    edf_fused_memory #(
        .DETAIL_DEPTH_F0 (3),
        .DETAIL_DEPTH_F1 (5),
        .PASS_DEPTH_F0   (6),
        .PASS_DEPTH_F1   (6)
    ) u_fused (
        .clk                   (clk),
        .reset_n               (core_reset_n),
        .frame_turn            (frame_turn),
        .frame_iota            (frame_iota),
        .held_write            (held_write),
        .held_letter           (held_letter),
        .held_address          (held_address),
        .held_data             (held_data),
        .detail_read           (detail_read),
        .detail_letter         (detail_letter),
        .detail_address        (detail_address),
        .detail_push           (detail_push),
        .detail_push_letter    (detail_push_letter),
        .detail_push_address   (detail_push_address),
        .detail_push_data      (detail_push_data),
        .window_read_a         (window_read_a),
        .window_read_b         (window_read_b),
        .window_address_a      (window_address_a),
        .window_address_b      (window_address_b),
        .pass_push_a           (pass_push_a),
        .pass_push_address_a   (pass_push_address_a),
        .pass_push_data_a      (pass_push_data_a),
        .pass_push_b           (pass_push_b),
        .pass_push_address_b   (pass_push_address_b),
        .pass_push_data_b      (pass_push_data_b),
        .pass_detail_read_a    (pass_detail_read_a),
        .pass_detail_read_b    (pass_detail_read_b),
        .pass_detail_address_a (pass_detail_address_a),
        .pass_detail_address_b (pass_detail_address_b),
        .output_read           (output_read),
        .output_address        (output_address),
        .read_data_f0          (read_data_f0),
        .read_data_f1          (read_data_f1)
    );

    // ========================================================================
    // Assertions
    // ========================================================================

    // After a core reset no beat is taken before the configuration arrives.
    always @(posedge clk) begin
        if (core_reset_n) begin
            assert (!in_ready || config_valid);
        end
    end

endmodule
