// ============================================================================
// hdrm_estimator.v
// Serial ratio divide, first-order filter and grid half swap
// ============================================================================

module hdrm_estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        frame_start,
    input  wire        size_changed,
    input  wire        stats_row_done,
    input  wire [3:0]  stats_row_index,

    input  wire [3:0]  cfg_tiles_x,
    input  wire [3:0]  cfg_tiles_y,
    input  wire [12:0] cfg_min_count,
    input  wire [8:0]  cfg_filter_gain,
    input  wire [63:0] cfg_default_ratio,

    output reg         est_stats_request,
    output wire [6:0]  est_stats_address,
    input  wire        stats_grant,
    input  wire [63:0] stats_read_data,

    output wire        est_grid_request,
    output wire        est_grid_write,
    output wire        est_grid_odd,
    output wire [7:0]  est_grid_address,
    output wire [63:0] est_grid_write_data,
    input  wire        grid_grant,
    input  wire [63:0] grid_read_data,

    output reg         grid_cur_half,
    output reg         grid_cur_valid,
    output wire        est_busy
);

    localparam [2:0] TILE_IDLE  = 3'd0;
    localparam [2:0] TILE_READ  = 3'd1;
    localparam [2:0] TILE_WAIT1 = 3'd2;
    localparam [2:0] TILE_WAIT2 = 3'd3;
    localparam [2:0] TILE_RUN   = 3'd4;
    localparam [2:0] TILE_WRITE = 3'd5;

    reg         next_valid;
    reg  [11:0] band_written;
    reg         pass_active;
    reg  [3:0]  pass_band;
    reg         queue_valid;
    reg  [3:0]  queue_band;
    reg  [2:0]  tile_state;
    reg  [3:0]  tile;
    reg         tile_last;
    reg  [3:0]  read_tile;
    reg  [1:0]  read_channel;
    reg  [1:0]  read_pipe;
    reg         read_held;
    reg         read_done;
    reg         read_tile_last;
    reg  [2:0]  load_count;
    reg         div_busy;
    reg  [4:0]  div_step;
    reg         div_done;
    reg  [1:0]  div_channel;
    reg         diff_valid;
    reg  [1:0]  diff_channel;
    reg         product_valid;
    reg  [1:0]  product_channel;

    wire        [63:0] word;
    reg         [23:0] remainder;
    reg         [16:0] quotient;
    reg         [23:0] divisor;
    reg                keep;
    reg  signed [16:0] diff;
    reg  signed [25:0] product;

    // ------------------------------------------------------------------------
    // Pass sequencing
    // ------------------------------------------------------------------------

    wire        take_row;
    wire        pass_start;
    wire [3:0]  start_band;
    wire [3:0]  last_tile;
    wire        last_band;
    wire        tile_entry;
    wire        pass_end;
    wire [11:0] band_bit;
    wire [11:0] band_outside;
    wire        bands_done;
    wire        default_load;
    wire        default_select;
    wire        word_capture;

    assign take_row   = stats_row_done & ~frame_start;
    assign pass_start = ~pass_active & (queue_valid | take_row) & ~frame_start;
    assign start_band = queue_valid ? queue_band : stats_row_index;
    assign last_tile  = cfg_tiles_x - 4'd1;
    assign last_band  = (pass_band == cfg_tiles_y - 4'd1);
    assign est_busy   = pass_active | queue_valid;

    // The grid request is masked in a frame start cycle. An abandoned pass
    // then can't write into the half that becomes current.
    assign est_grid_request    = ((tile_state == TILE_READ) | (tile_state == TILE_WRITE)) & ~frame_start;
    assign est_grid_write      = (tile_state == TILE_WRITE);
    assign est_grid_odd        = pass_band[0];
    assign est_grid_address    = {grid_cur_half ^ est_grid_write, pass_band[3:1], tile};
    assign est_grid_write_data = word;

    assign pass_end       = est_grid_request & est_grid_write & grid_grant & tile_last;
    assign tile_entry     = pass_start | (est_grid_request & est_grid_write & grid_grant & ~tile_last);
    assign default_load   = tile_entry & ~grid_cur_valid;
    assign default_select = (tile_state == TILE_IDLE) | (tile_state == TILE_WRITE);
    assign word_capture   = (tile_state == TILE_WAIT2);

    // Tile rows of the frame written into the next half, this pass's included.
    // A short line can end a tile row unseen, so that its pass never runs.
    assign band_bit     = 12'd1 << pass_band;
    assign band_outside = ~((12'd1 << cfg_tiles_y) - 12'd1);
    assign bands_done   = &(band_written | band_bit | band_outside);

    // ------------------------------------------------------------------------
    // Statistics reads
    // ------------------------------------------------------------------------

    // The statistics port holds each word until the next granted read. The
    // next read is therefore issued only after the divider has taken the word.
    wire read_issue;
    wire read_available;
    wire divider_load;

    assign est_stats_address = {pass_band[0], read_tile, read_channel};
    assign read_issue        = pass_active & ~read_done & ~est_stats_request & ~read_pipe[0] & ~read_pipe[1] & ~read_held;
    assign read_available    = read_pipe[1] | read_held;

    // ------------------------------------------------------------------------
    // Divider control
    // ------------------------------------------------------------------------

    wire filter_take;
    wire divider_free;

    assign filter_take  = div_done & (tile_state == TILE_RUN);
    assign divider_free = ~div_busy & (~div_done | filter_take);
    assign divider_load = pass_active & read_available & divider_free & ~load_count[2];

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    wire control_clk;

    hdrm_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (frame_start | stats_row_done | pass_active | queue_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    // Half marks
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_cur_half  <= 1'b0;
            grid_cur_valid <= 1'b0;
            next_valid     <= 1'b0;
            band_written   <= 12'd0;
        end else begin
            if (frame_start) begin
                band_written <= 12'd0;
            end else if (pass_end) begin
                band_written <= band_written | band_bit;
            end

            if (frame_start) begin
                if (size_changed) begin
                    grid_cur_valid <= 1'b0;
                    next_valid     <= 1'b0;
                end else if (next_valid) begin
                    grid_cur_half  <= ~grid_cur_half;
                    grid_cur_valid <= 1'b1;
                    next_valid     <= 1'b0;
                end
            end else if (pass_end & last_band & bands_done) begin
                next_valid <= 1'b1;
            end
        end
    end

    // Pass and queue
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_band   <= 4'd0;
            queue_valid <= 1'b0;
            queue_band  <= 4'd0;
        end else begin
            if (frame_start) begin
                pass_active <= 1'b0;
            end else if (pass_start) begin
                pass_active <= 1'b1;
                pass_band   <= start_band;
            end else if (pass_end) begin
                pass_active <= 1'b0;
            end

            if (frame_start) begin
                queue_valid <= 1'b0;
            end else if (pass_start) begin
                queue_valid <= queue_valid & take_row;
                queue_band  <= stats_row_index;
            end else if (take_row) begin
                queue_valid <= 1'b1;
                queue_band  <= stats_row_index;
            end
        end
    end

    // Grid word sequence
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_state <= TILE_IDLE;
            tile       <= 4'd0;
            tile_last  <= 1'b0;
        end else begin
            if (frame_start | pass_end) begin
                tile_state <= TILE_IDLE;
            end else if (tile_entry) begin
                tile_state <= grid_cur_valid ? TILE_READ : TILE_RUN;
                tile       <= pass_start ? 4'd0 : tile + 4'd1;
                tile_last  <= pass_start ? (cfg_tiles_x == 4'd1) : (tile + 4'd1 == last_tile);
            end else if ((tile_state == TILE_READ) & grid_grant) begin
                tile_state <= TILE_WAIT1;
            end else if (tile_state == TILE_WAIT1) begin
                tile_state <= TILE_WAIT2;
            end else if (tile_state == TILE_WAIT2) begin
                tile_state <= TILE_RUN;
            end else if (product_valid & (product_channel == 2'd3)) begin
                tile_state <= TILE_WRITE;
            end
        end
    end

    // Statistics read sequence
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            est_stats_request <= 1'b0;
            read_tile         <= 4'd0;
            read_channel      <= 2'd0;
            read_pipe         <= 2'b00;
            read_held         <= 1'b0;
            read_done         <= 1'b0;
            read_tile_last    <= 1'b0;
        end else begin
            if (frame_start | pass_start) begin
                est_stats_request <= 1'b0;
                read_tile         <= 4'd0;
                read_channel      <= 2'd0;
                read_pipe         <= 2'b00;
                read_held         <= 1'b0;
                read_done         <= 1'b0;
                read_tile_last    <= (cfg_tiles_x == 4'd1);
            end else begin
                if (read_issue) begin
                    est_stats_request <= 1'b1;
                end else if (stats_grant) begin
                    est_stats_request <= 1'b0;
                end

                if (est_stats_request & stats_grant) begin
                    read_channel <= read_channel + 2'd1;
                    if (read_channel == 2'd3) begin
                        read_tile      <= read_tile + 4'd1;
                        read_tile_last <= (read_tile + 4'd1 == last_tile);
                        read_done      <= read_tile_last;
                    end
                end

                read_pipe[0] <= est_stats_request & stats_grant;
                read_pipe[1] <= read_pipe[0];
                read_held    <= read_available & ~divider_load;
            end
        end
    end

    // Divider and filter sequence
    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_count      <= 3'd0;
            div_busy        <= 1'b0;
            div_step        <= 5'd0;
            div_done        <= 1'b0;
            div_channel     <= 2'd0;
            diff_valid      <= 1'b0;
            diff_channel    <= 2'd0;
            product_valid   <= 1'b0;
            product_channel <= 2'd0;
        end else begin
            if (frame_start) begin
                load_count <= 3'd0;
                div_busy   <= 1'b0;
                div_done   <= 1'b0;
            end else begin
                if (tile_entry) begin
                    load_count <= 3'd0;
                end else if (divider_load) begin
                    load_count <= load_count + 3'd1;
                end

                if (divider_load) begin
                    div_busy    <= 1'b1;
                    div_step    <= 5'd0;
                    div_done    <= 1'b0;
                    div_channel <= load_count[1:0];
                end else if (div_busy) begin
                    div_step <= div_step + 5'd1;
                    if (div_step == 5'd16) begin
                        div_busy <= 1'b0;
                        div_done <= 1'b1;
                    end
                end else if (filter_take) begin
                    div_done <= 1'b0;
                end
            end

            diff_valid      <= filter_take & ~frame_start;
            diff_channel    <= div_channel;
            product_valid   <= diff_valid & ~frame_start;
            product_channel <= diff_channel;
        end
    end

    // ------------------------------------------------------------------------
    // Serial divider
    // ------------------------------------------------------------------------

    // The rounded quotient equals floor((SUM_L * 1024 + floor(SUM_S / 2)) / SUM_S).
    // Seventeen quotient bits are formed, and the top one flags saturation.
    wire        divider_clk;
    wire [23:0] load_sum_large;
    wire [23:0] load_sum_small;
    wire [12:0] load_count_field;
    wire [34:0] dividend;
    wire [25:0] trial;
    wire        trial_fits;

    assign load_sum_large   = stats_read_data[23:0];
    assign load_sum_small   = stats_read_data[47:24];
    assign load_count_field = stats_read_data[60:48];
    assign dividend         = {1'b0, load_sum_large, 10'd0} + {12'd0, load_sum_small[23:1]};
    assign trial            = {1'b0, remainder, quotient[16]} - {2'b00, divisor};
    assign trial_fits       = ~trial[25];

    hdrm_clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (divider_load | div_busy),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    // The bank is clocked only to load or to iterate
    always @(posedge divider_clk) begin
        if (!div_busy) begin
            remainder <= {6'd0, dividend[34:17]};
            quotient  <= dividend[16:0];
            divisor   <= load_sum_small;
            keep      <= (load_count_field < cfg_min_count) | (load_sum_small == 24'd0);
        end else begin
            remainder <= trial_fits ? trial[23:0] : {remainder[22:0], quotient[16]};
            quotient  <= {quotient[15:0], trial_fits};
        end
    end

    // ------------------------------------------------------------------------
    // Filter
    // ------------------------------------------------------------------------

    // A kept ratio enters the filter with a zero difference and leaves unchanged
    wire               diff_clk;
    wire               product_clk;
    wire        [15:0] ratio_quotient;
    wire        [15:0] diff_old;
    wire        [15:0] product_old;
    wire        [25:0] filter_sum;
    wire        [15:0] ratio_new;
    wire               gain_clk;
    reg  signed [9:0]  gain;

    assign ratio_quotient = quotient[16] ? 16'hffff : quotient[15:0];
    assign diff_old       = word[16*div_channel +: 16];
    assign product_old    = word[16*product_channel +: 16];
    assign filter_sum     = {2'b00, product_old, 8'h80} + product;
    assign ratio_new      = filter_sum[23:8];

    // The gain is copied at the pass start to keep the long path from the
    // configuration registers out of the multiplier.
    hdrm_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (pass_start),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always @(posedge gain_clk) begin
        gain <= {1'b0, cfg_filter_gain};
    end

    hdrm_clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (filter_take),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always @(posedge diff_clk) begin
        diff <= keep ? 17'd0 : ({1'b0, ratio_quotient} - {1'b0, diff_old});
    end

    hdrm_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (diff_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product <= diff * gain;
    end

    // ------------------------------------------------------------------------
    // Tile word
    // ------------------------------------------------------------------------

    genvar channel;
    generate
        for (channel = 0; channel < 4; channel = channel + 1) begin : g_word
            localparam [1:0] INDEX = channel;

            wire        word_clk;
            wire        word_update;
            reg  [15:0] ratio;

            assign word[16*channel+15:16*channel] = ratio;
            assign word_update = product_valid & (product_channel == INDEX);

            hdrm_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (default_load | word_capture | word_update),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                if (default_select) begin
                    ratio <= cfg_default_ratio[16*channel+15:16*channel];
                end else if (word_capture) begin
                    ratio <= grid_read_data[16*channel+15:16*channel];
                end else begin
                    ratio <= ratio_new;
                end
            end
        end
    endgenerate

endmodule
