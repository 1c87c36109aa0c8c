// ============================================================================
// hdrm_statistics.v
// Per-tile sums and counts with SRAM read-modify-write
// ============================================================================

module hdrm_statistics #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                rat_valid,
    input  wire                rat_eol,
    input  wire [10:0]         rat_x,
    input  wire [10:0]         rat_y,
    input  wire [LANES*12-1:0] rat_large,
    input  wire [LANES*12-1:0] rat_small,
    input  wire [LANES-1:0]    rat_low,
    input  wire [LANES-1:0]    rat_sat,

    input  wire [11:0]         cfg_win_l_lo,
    input  wire [11:0]         cfg_win_l_hi,
    input  wire [11:0]         cfg_win_s_lo,
    input  wire [11:0]         cfg_win_s_hi,
    input  wire [10:0]         cfg_height,
    input  wire                frame_start,

    input  wire                est_stats_request,
    input  wire [6:0]          est_stats_address,
    output wire                stats_grant,
    output wire [63:0]         stats_read_data,

    output reg                 stats_row_done,
    output wire [3:0]          stats_row_index
);

    // ------------------------------------------------------------------------
    // Pixel classification
    // ------------------------------------------------------------------------

    wire [LANES-1:0] lane_counted;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [11:0] large_sample;
            wire [11:0] small_sample;
            wire        large_inside;
            wire        small_inside;

            assign large_sample = rat_large[12*lane+11:12*lane];
            assign small_sample = rat_small[12*lane+11:12*lane];
            assign large_inside = (large_sample >= cfg_win_l_lo) & (large_sample <= cfg_win_l_hi);
            assign small_inside = (small_sample >= cfg_win_s_lo) & (small_sample <= cfg_win_s_hi);
            assign lane_counted[lane] = ~rat_low[lane] & ~rat_sat[lane] & large_inside & small_inside;
        end
    endgenerate

    // Column parity split
    wire        even_hit;
    wire        odd_hit;
    wire [11:0] even_large;
    wire [11:0] even_small;
    wire [11:0] odd_large;
    wire [11:0] odd_small;

    generate
        if (LANES == 1) begin : g_one_lane
            assign even_hit   = lane_counted[0] & ~rat_x[0];
            assign odd_hit    = lane_counted[0] & rat_x[0];
            assign even_large = rat_large[11:0];
            assign even_small = rat_small[11:0];
            assign odd_large  = rat_large[11:0];
            assign odd_small  = rat_small[11:0];
        end else begin : g_two_lanes
            assign even_hit   = lane_counted[0];
            assign odd_hit    = lane_counted[1];
            assign even_large = rat_large[11:0];
            assign even_small = rat_small[11:0];
            assign odd_large  = rat_large[23:12];
            assign odd_small  = rat_small[23:12];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat acceptance and tile position
    // ------------------------------------------------------------------------

    // Beats still in the pipeline at a frame start belong to the old frame.
    // They are dropped until the first beat of row 0 arrives.
    localparam integer TILE_LAST      = 128 - LANES;
    localparam [6:0]   LANE_COUNT     = LANES[6:0];
    localparam [6:0]   TILE_LAST_BEAT = TILE_LAST[6:0];

    reg          accepting;
    wire         frame_origin;
    wire         beat;
    wire         tile_first;
    wire         tile_end;
    wire         band_last;
    wire [10:0]  last_row;

    assign frame_origin = (rat_x == 11'd0) & (rat_y == 11'd0);
    assign beat         = rat_valid & ~frame_start & (accepting | frame_origin);
    assign tile_first   = (rat_x[6:0] < LANE_COUNT);
    assign tile_end     = rat_eol | (rat_x[6:0] >= TILE_LAST_BEAT);
    assign last_row     = cfg_height - 11'd1;
    assign band_last    = rat_eol & ((rat_y[6:0] == 7'd127) | (rat_y == last_row));

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    wire        input_clk;
    reg  [11:0] s1_even_large;
    reg  [11:0] s1_even_small;
    reg  [11:0] s1_odd_large;
    reg  [11:0] s1_odd_small;
    reg  [3:0]  s1_tile;
    reg         s1_tile_first;
    reg         s1_tile_end;
    reg  [3:0]  s1_band;
    reg         s1_row_odd;
    reg         s1_band_first;
    reg         s1_band_last;

    hdrm_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (beat),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        s1_even_large <= even_large;
        s1_even_small <= even_small;
        s1_odd_large  <= odd_large;
        s1_odd_small  <= odd_small;
        s1_tile       <= rat_x[10:7];
        s1_tile_first <= tile_first;
        s1_tile_end   <= tile_end;
        s1_band       <= rat_y[10:7];
        s1_row_odd    <= rat_y[0];
        s1_band_first <= (rat_y[6:0] == 7'd0);
        s1_band_last  <= band_last;
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    wire       control_clk;
    wire       control_enable;
    reg        s1_valid;
    reg        s1_even_hit;
    reg        s1_odd_hit;
    reg        acc_full;
    reg        pend_valid;
    reg  [4:0] step;
    reg  [1:0] est_pipe;
    wire       handoff;
    wire       engine_last;
    wire       engine_access;

    assign handoff     = acc_full & ~pend_valid;
    assign engine_last = step[4];

    assign control_enable = rat_valid | s1_valid | acc_full | pend_valid | stats_row_done
                          | frame_start | stats_grant | est_pipe[0] | est_pipe[1];

    hdrm_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_enable),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            accepting      <= 1'b0;
            s1_valid       <= 1'b0;
            s1_even_hit    <= 1'b0;
            s1_odd_hit     <= 1'b0;
            acc_full       <= 1'b0;
            pend_valid     <= 1'b0;
            step           <= 5'd0;
            est_pipe       <= 2'b00;
        end else begin
            if (frame_start) begin
                accepting <= 1'b0;
            end else if (rat_valid & frame_origin) begin
                accepting <= 1'b1;
            end

            s1_valid    <= beat;
            s1_even_hit <= beat & even_hit;
            s1_odd_hit  <= beat & odd_hit;

            if (frame_start) begin
                acc_full <= 1'b0;
            end else if (s1_valid & s1_tile_end) begin
                acc_full <= 1'b1;
            end else if (handoff) begin
                acc_full <= 1'b0;
            end

            if (frame_start) begin
                pend_valid <= 1'b0;
                step       <= 5'd0;
            end else if (handoff) begin
                pend_valid <= 1'b1;
                step       <= 5'd1;
            end else if (engine_last) begin
                pend_valid <= 1'b0;
                step       <= 5'd0;
            end else begin
                step <= {step[3:0], 1'b0};
            end

            est_pipe[0] <= stats_grant;
            est_pipe[1] <= est_pipe[0];
        end
    end

    // ------------------------------------------------------------------------
    // Row accumulators
    // ------------------------------------------------------------------------

    wire        even_acc_clk;
    wire        odd_acc_clk;
    wire        acc_tag_clk;
    reg  [17:0] even_sum_large;
    reg  [17:0] even_sum_small;
    reg  [6:0]  even_count;
    reg  [17:0] odd_sum_large;
    reg  [17:0] odd_sum_small;
    reg  [6:0]  odd_count;
    reg  [3:0]  acc_tile;
    reg  [3:0]  acc_band;
    reg         acc_row_odd;
    reg         acc_band_first;
    reg         acc_band_last;

    hdrm_clock_gate u_even_acc_gate (
        .clk         (clk),
        .enable      (s1_valid & (s1_even_hit | s1_tile_first)),
        .test_enable (scan_en),
        .gated_clk   (even_acc_clk)
    );

    hdrm_clock_gate u_odd_acc_gate (
        .clk         (clk),
        .enable      (s1_valid & (s1_odd_hit | s1_tile_first)),
        .test_enable (scan_en),
        .gated_clk   (odd_acc_clk)
    );

    hdrm_clock_gate u_acc_tag_gate (
        .clk         (clk),
        .enable      (s1_valid & s1_tile_end),
        .test_enable (scan_en),
        .gated_clk   (acc_tag_clk)
    );

    // The first beat of a tile restarts the sums
    always @(posedge even_acc_clk) begin
        even_sum_large <= (s1_tile_first ? 18'd0 : even_sum_large) + (s1_even_hit ? {6'd0, s1_even_large} : 18'd0);
        even_sum_small <= (s1_tile_first ? 18'd0 : even_sum_small) + (s1_even_hit ? {6'd0, s1_even_small} : 18'd0);
        even_count     <= (s1_tile_first ? 7'd0 : even_count) + {6'd0, s1_even_hit};
    end

    always @(posedge odd_acc_clk) begin
        odd_sum_large <= (s1_tile_first ? 18'd0 : odd_sum_large) + (s1_odd_hit ? {6'd0, s1_odd_large} : 18'd0);
        odd_sum_small <= (s1_tile_first ? 18'd0 : odd_sum_small) + (s1_odd_hit ? {6'd0, s1_odd_small} : 18'd0);
        odd_count     <= (s1_tile_first ? 7'd0 : odd_count) + {6'd0, s1_odd_hit};
    end

    always @(posedge acc_tag_clk) begin
        acc_tile       <= s1_tile;
        acc_band       <= s1_band;
        acc_row_odd    <= s1_row_odd;
        acc_band_first <= s1_band_first;
        acc_band_last  <= s1_band_last;
    end

    // ------------------------------------------------------------------------
    // Pending tile
    // ------------------------------------------------------------------------

    wire        pend_clk;
    reg  [17:0] pend_even_large;
    reg  [17:0] pend_even_small;
    reg  [6:0]  pend_even_count;
    reg  [17:0] pend_odd_large;
    reg  [17:0] pend_odd_small;
    reg  [6:0]  pend_odd_count;
    reg  [3:0]  pend_tile;
    reg  [3:0]  pend_band;
    reg         pend_row_odd;
    reg         pend_band_first;
    reg         pend_band_last;

    hdrm_clock_gate u_pend_gate (
        .clk         (clk),
        .enable      (handoff),
        .test_enable (scan_en),
        .gated_clk   (pend_clk)
    );

    always @(posedge pend_clk) begin
        pend_even_large <= even_sum_large;
        pend_even_small <= even_sum_small;
        pend_even_count <= even_count;
        pend_odd_large  <= odd_sum_large;
        pend_odd_small  <= odd_sum_small;
        pend_odd_count  <= odd_count;
        pend_tile       <= acc_tile;
        pend_band       <= acc_band;
        pend_row_odd    <= acc_row_odd;
        pend_band_first <= acc_band_first;
        pend_band_last  <= acc_band_last;
    end

    assign stats_row_index = pend_band;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            stats_row_done <= 1'b0;
        end else begin
            stats_row_done <= engine_last & pend_band_last & ~frame_start;
        end
    end

    // ------------------------------------------------------------------------
    // Read-modify-write engine
    // ------------------------------------------------------------------------

    // The first line of a tile row writes its two channels and clears the
    // other two in steps 1 to 4. Later lines read in steps 0 and 1 and write
    // the sums back in steps 3 and 4, leaving step 2 to the estimator.
    wire        engine_write;
    wire [1:0]  engine_channel;
    wire        add_read;
    reg         take_even;
    reg         take_odd;
    wire [23:0] base_large;
    wire [23:0] base_small;
    wire [12:0] base_count;
    wire [17:0] part_large;
    wire [17:0] part_small;
    wire [6:0]  part_count;
    wire        write_clk;
    reg  [60:0] write_word;
    wire [63:0] sram_read_data;

    assign engine_access     = pend_band_first ? (step[1] | step[2] | step[3] | step[4]) : (step[0] | step[1] | step[3] | step[4]);
    assign engine_write      = pend_band_first | step[3] | step[4];
    assign engine_channel[0] = pend_band_first ? (step[2] | step[4]) : (step[1] | step[4]);
    assign engine_channel[1] = pend_row_odd ^ (pend_band_first & (step[3] | step[4]));

    assign add_read = ~pend_band_first;

    // Operand selects are decoded a step ahead into flops, because they fan
    // out to every adder input.
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            take_even <= 1'b0;
            take_odd  <= 1'b0;
        end else begin
            take_even <= handoff ? acc_band_first : (step[1] & ~pend_band_first);
            take_odd  <= (step[0] & pend_band_first) | (step[2] & ~pend_band_first);
        end
    end

    assign base_large = add_read ? sram_read_data[23:0] : 24'd0;
    assign base_small = add_read ? sram_read_data[47:24] : 24'd0;
    assign base_count = add_read ? sram_read_data[60:48] : 13'd0;

    assign part_large = take_even ? pend_even_large : (take_odd ? pend_odd_large : 18'd0);
    assign part_small = take_even ? pend_even_small : (take_odd ? pend_odd_small : 18'd0);
    assign part_count = take_even ? pend_even_count : (take_odd ? pend_odd_count : 7'd0);

    hdrm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (pend_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        write_word[23:0]  <= base_large + {6'd0, part_large};
        write_word[47:24] <= base_small + {6'd0, part_small};
        write_word[60:48] <= base_count + {6'd0, part_count};
    end

    // ------------------------------------------------------------------------
    // Statistics SRAM
    // ------------------------------------------------------------------------

    wire       sram_select;
    wire       sram_write;
    wire [7:0] sram_address;

    assign stats_grant  = est_stats_request & ~engine_access;
    assign sram_select  = engine_access | stats_grant;
    assign sram_write   = engine_access & engine_write;
    assign sram_address = engine_access ? {1'b0, pend_band[0], pend_tile, engine_channel} : {1'b0, est_stats_address};

    hdrm_sram_256x64 u_stats (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (sram_select),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({3'd0, write_word}),
        .read_data  (sram_read_data)
    );

    // ------------------------------------------------------------------------
    // Estimator read hold
    // ------------------------------------------------------------------------

    // The estimator's word is held here until its next granted read, because
    // accumulation reads overwrite the SRAM read register.
    wire        hold_clk;
    reg  [63:0] hold_word;

    hdrm_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (est_pipe[1]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_word <= sram_read_data;
    end

    assign stats_read_data = est_pipe[1] ? sram_read_data : hold_word;

endmodule
