// ============================================================================
// hdrm.v
// Loei-HDRM split-pixel HDR combiner top level
// ============================================================================

module hdrm #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                in_valid,
    input  wire                in_sof,
    input  wire                in_sol,
    input  wire                in_cfg,
    input  wire [12*LANES-1:0] in_large,
    input  wire [12*LANES-1:0] in_small,

    output wire                out_valid,
    output wire                out_sof,
    output wire                out_sol,
    output wire [20*LANES-1:0] out_pixel,

    input  wire                scan_en,
    input  wire                test_mode,
    // The flow stitches the scan chains, so the inputs are not read here
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]          scan_out
);

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    wire                 rst_sync_n;

    wire                 pixel_valid;
    wire                 pixel_sof;
    wire                 pixel_sol;
    wire                 pixel_last;
    wire                 pixel_final_line;
    wire [10:0]          pixel_x;
    wire [10:0]          pixel_y;
    wire [12*LANES-1:0]  pixel_large;
    wire [12*LANES-1:0]  pixel_small;
    wire                 cfg_write;
    wire [7:0]           cfg_address;
    wire [15:0]          cfg_data;

    wire                 frame_start;
    wire                 size_changed;
    wire [10:0]          cfg_width;
    wire [10:0]          cfg_height;
    wire [3:0]           cfg_tiles_x;
    wire [3:0]           cfg_tiles_y;
    wire [11:0]          cfg_low_level;
    wire [11:0]          cfg_sat_level;
    wire [15:0]          cfg_noise_l_gain;
    wire [15:0]          cfg_noise_l_offset;
    wire [15:0]          cfg_noise_s_gain;
    wire [15:0]          cfg_noise_s_offset;
    wire [107:0]         cfg_ccm;
    wire [63:0]          cfg_default_ratio;
    wire [11:0]          cfg_win_l_lo;
    wire [11:0]          cfg_win_l_hi;
    wire [11:0]          cfg_win_s_lo;
    wire [11:0]          cfg_win_s_hi;
    wire [12:0]          cfg_min_count;
    wire [8:0]           cfg_filter_gain;

    wire                 win_valid;
    wire                 win_sof;
    wire                 win_sol;
    wire                 win_eol;
    wire [10:0]          win_x;
    wire [10:0]          win_y;
    wire [108*LANES-1:0] win_small;
    wire [12*LANES-1:0]  win_large;

    wire                 cor_valid;
    wire                 cor_sof;
    wire                 cor_sol;
    wire                 cor_eol;
    wire [10:0]          cor_x;
    wire [10:0]          cor_y;
    wire [12*LANES-1:0]  cor_small;
    wire [12*LANES-1:0]  cor_large;
    wire [LANES-1:0]     cor_low;
    wire [LANES-1:0]     cor_sat;

    wire                 rat_valid;
    wire                 rat_sof;
    wire                 rat_sof_next;
    wire                 rat_sol;
    wire                 rat_eol;
    wire [10:0]          rat_x;
    wire [10:0]          rat_y;
    wire [12*LANES-1:0]  rat_large;
    wire [12*LANES-1:0]  rat_small;
    wire [16*LANES-1:0]  rat_ratio;
    wire [20*LANES-1:0]  rat_scaled;
    wire [LANES-1:0]     rat_low;
    wire [LANES-1:0]     rat_sat;

    wire                 mrg_valid;
    wire                 mrg_sof;
    wire                 mrg_sol;
    wire [20*LANES-1:0]  mrg_pixel;

    wire                 est_stats_request;
    wire [6:0]           est_stats_address;
    wire                 stats_grant;
    wire [63:0]          stats_read_data;
    wire                 stats_row_done;
    wire [3:0]           stats_row_index;

    wire                 est_grid_request;
    wire                 est_grid_write;
    wire                 est_grid_odd;
    wire [7:0]           est_grid_address;
    wire [63:0]          est_grid_write_data;
    wire                 grid_grant;
    wire [63:0]          grid_read_data;
    wire                 grid_cur_half;
    wire                 grid_cur_valid;
    // The estimator gates its own banks on this flag
    /* verilator lint_off UNUSEDSIGNAL */
    wire                 est_busy;
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 10'd0;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    hdrm_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // ------------------------------------------------------------------------
    // Input and configuration
    // ------------------------------------------------------------------------

    hdrm_input #(
        .LANES (LANES)
    ) u_input (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .scan_en          (scan_en),
        .in_valid         (in_valid),
        .in_sof           (in_sof),
        .in_sol           (in_sol),
        .in_cfg           (in_cfg),
        .in_large         (in_large),
        .in_small         (in_small),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .pixel_valid      (pixel_valid),
        .pixel_sof        (pixel_sof),
        .pixel_sol        (pixel_sol),
        .pixel_last       (pixel_last),
        .pixel_final_line (pixel_final_line),
        .pixel_x          (pixel_x),
        .pixel_y          (pixel_y),
        .pixel_large      (pixel_large),
        .pixel_small      (pixel_small),
        .cfg_write        (cfg_write),
        .cfg_address      (cfg_address),
        .cfg_data         (cfg_data)
    );

    hdrm_config u_config (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_data           (cfg_data),
        .frame_strobe       (pixel_sof),
        .frame_start        (frame_start),
        .size_changed       (size_changed),
        .cfg_width          (cfg_width),
        .cfg_height         (cfg_height),
        .cfg_tiles_x        (cfg_tiles_x),
        .cfg_tiles_y        (cfg_tiles_y),
        .cfg_low_level      (cfg_low_level),
        .cfg_sat_level      (cfg_sat_level),
        .cfg_noise_l_gain   (cfg_noise_l_gain),
        .cfg_noise_l_offset (cfg_noise_l_offset),
        .cfg_noise_s_gain   (cfg_noise_s_gain),
        .cfg_noise_s_offset (cfg_noise_s_offset),
        .cfg_ccm            (cfg_ccm),
        .cfg_default_ratio  (cfg_default_ratio),
        .cfg_win_l_lo       (cfg_win_l_lo),
        .cfg_win_l_hi       (cfg_win_l_hi),
        .cfg_win_s_lo       (cfg_win_s_lo),
        .cfg_win_s_hi       (cfg_win_s_hi),
        .cfg_min_count      (cfg_min_count),
        .cfg_filter_gain    (cfg_filter_gain)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    hdrm_line_buffer #(
        .LANES (LANES)
    ) u_line_buffer (
        .clk              (clk),
        .rst_n            (rst_sync_n),
        .scan_en          (scan_en),
        .pixel_valid      (pixel_valid),
        .pixel_sof        (pixel_sof),
        .pixel_sol        (pixel_sol),
        .pixel_last       (pixel_last),
        .pixel_final_line (pixel_final_line),
        .pixel_x          (pixel_x),
        .pixel_y          (pixel_y),
        .pixel_large      (pixel_large),
        .pixel_small      (pixel_small),
        .cfg_width        (cfg_width),
        .cfg_height       (cfg_height),
        .win_valid        (win_valid),
        .win_sof          (win_sof),
        .win_sol          (win_sol),
        .win_eol          (win_eol),
        .win_x            (win_x),
        .win_y            (win_y),
        .win_small        (win_small),
        .win_large        (win_large)
    );

    // ------------------------------------------------------------------------
    // Correction, ratio and merge
    // ------------------------------------------------------------------------

    hdrm_correction #(
        .LANES (LANES)
    ) u_correction (
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .scan_en       (scan_en),
        .win_valid     (win_valid),
        .win_sof       (win_sof),
        .win_sol       (win_sol),
        .win_eol       (win_eol),
        .win_x         (win_x),
        .win_y         (win_y),
        .win_small     (win_small),
        .win_large     (win_large),
        .cfg_ccm       (cfg_ccm),
        .cfg_low_level (cfg_low_level),
        .cfg_sat_level (cfg_sat_level),
        .cor_valid     (cor_valid),
        .cor_sof       (cor_sof),
        .cor_sol       (cor_sol),
        .cor_eol       (cor_eol),
        .cor_x         (cor_x),
        .cor_y         (cor_y),
        .cor_small     (cor_small),
        .cor_large     (cor_large),
        .cor_low       (cor_low),
        .cor_sat       (cor_sat)
    );

    hdrm_ratio_interp #(
        .LANES (LANES)
    ) u_ratio_interp (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .win_valid           (win_valid),
        .win_sof             (win_sof),
        .win_sol             (win_sol),
        .win_eol             (win_eol),
        .win_x               (win_x),
        .win_y               (win_y),
        .cor_valid           (cor_valid),
        .cor_sof             (cor_sof),
        .cor_sol             (cor_sol),
        .cor_eol             (cor_eol),
        .cor_x               (cor_x),
        .cor_y               (cor_y),
        .cor_small           (cor_small),
        .cor_large           (cor_large),
        .cor_low             (cor_low),
        .cor_sat             (cor_sat),
        .frame_start         (frame_start),
        .cfg_tiles_x         (cfg_tiles_x),
        .cfg_tiles_y         (cfg_tiles_y),
        .cfg_default_ratio   (cfg_default_ratio),
        .grid_cur_half       (grid_cur_half),
        .grid_cur_valid      (grid_cur_valid),
        .est_grid_request    (est_grid_request),
        .est_grid_write      (est_grid_write),
        .est_grid_odd        (est_grid_odd),
        .est_grid_address    (est_grid_address),
        .est_grid_write_data (est_grid_write_data),
        .grid_grant          (grid_grant),
        .grid_read_data      (grid_read_data),
        .rat_valid           (rat_valid),
        .rat_sof             (rat_sof),
        .rat_sof_next        (rat_sof_next),
        .rat_sol             (rat_sol),
        .rat_eol             (rat_eol),
        .rat_x               (rat_x),
        .rat_y               (rat_y),
        .rat_large           (rat_large),
        .rat_small           (rat_small),
        .rat_ratio           (rat_ratio),
        .rat_scaled          (rat_scaled),
        .rat_low             (rat_low),
        .rat_sat             (rat_sat)
    );

    hdrm_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk                (clk),
        .rst_n              (rst_sync_n),
        .scan_en            (scan_en),
        .rat_valid          (rat_valid),
        .rat_sof            (rat_sof),
        .rat_sof_next       (rat_sof_next),
        .rat_sol            (rat_sol),
        .rat_large          (rat_large),
        .rat_small          (rat_small),
        .rat_ratio          (rat_ratio),
        .rat_scaled         (rat_scaled),
        .rat_low            (rat_low),
        .rat_sat            (rat_sat),
        .cfg_noise_l_gain   (cfg_noise_l_gain),
        .cfg_noise_l_offset (cfg_noise_l_offset),
        .cfg_noise_s_gain   (cfg_noise_s_gain),
        .cfg_noise_s_offset (cfg_noise_s_offset),
        .mrg_valid          (mrg_valid),
        .mrg_sof            (mrg_sof),
        .mrg_sol            (mrg_sol),
        .mrg_pixel          (mrg_pixel)
    );

    // ------------------------------------------------------------------------
    // Statistics and ratio estimate
    // ------------------------------------------------------------------------

    hdrm_statistics #(
        .LANES (LANES)
    ) u_statistics (
        .clk               (clk),
        .rst_n             (rst_sync_n),
        .scan_en           (scan_en),
        .rat_valid         (rat_valid),
        .rat_eol           (rat_eol),
        .rat_x             (rat_x),
        .rat_y             (rat_y),
        .rat_large         (rat_large),
        .rat_small         (rat_small),
        .rat_low           (rat_low),
        .rat_sat           (rat_sat),
        .cfg_win_l_lo      (cfg_win_l_lo),
        .cfg_win_l_hi      (cfg_win_l_hi),
        .cfg_win_s_lo      (cfg_win_s_lo),
        .cfg_win_s_hi      (cfg_win_s_hi),
        .cfg_height        (cfg_height),
        .frame_start       (frame_start),
        .est_stats_request (est_stats_request),
        .est_stats_address (est_stats_address),
        .stats_grant       (stats_grant),
        .stats_read_data   (stats_read_data),
        .stats_row_done    (stats_row_done),
        .stats_row_index   (stats_row_index)
    );

    hdrm_estimator u_estimator (
        .clk                 (clk),
        .rst_n               (rst_sync_n),
        .scan_en             (scan_en),
        .frame_start         (frame_start),
        .size_changed        (size_changed),
        .stats_row_done      (stats_row_done),
        .stats_row_index     (stats_row_index),
        .cfg_tiles_x         (cfg_tiles_x),
        .cfg_tiles_y         (cfg_tiles_y),
        .cfg_min_count       (cfg_min_count),
        .cfg_filter_gain     (cfg_filter_gain),
        .cfg_default_ratio   (cfg_default_ratio),
        .est_stats_request   (est_stats_request),
        .est_stats_address   (est_stats_address),
        .stats_grant         (stats_grant),
        .stats_read_data     (stats_read_data),
        .est_grid_request    (est_grid_request),
        .est_grid_write      (est_grid_write),
        .est_grid_odd        (est_grid_odd),
        .est_grid_address    (est_grid_address),
        .est_grid_write_data (est_grid_write_data),
        .grid_grant          (grid_grant),
        .grid_read_data      (grid_read_data),
        .grid_cur_half       (grid_cur_half),
        .grid_cur_valid      (grid_cur_valid),
        .est_busy            (est_busy)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    hdrm_output #(
        .LANES (LANES)
    ) u_output (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .scan_en   (scan_en),
        .mrg_valid (mrg_valid),
        .mrg_sof   (mrg_sof),
        .mrg_sol   (mrg_sol),
        .mrg_pixel (mrg_pixel),
        .out_valid (out_valid),
        .out_sof   (out_sof),
        .out_sol   (out_sol),
        .out_pixel (out_pixel)
    );

endmodule
