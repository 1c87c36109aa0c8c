// ============================================================================
// hdrm_ratio_interp.v
// Ratio grid, bilinear tile ratio and small scaling
// ============================================================================

module hdrm_ratio_interp #(
    parameter LANES = 1
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  win_valid,
    input  wire                  win_sof,
    input  wire                  win_sol,
    input  wire                  win_eol,
    input  wire [10:0]           win_x,
    input  wire [10:0]           win_y,

    input  wire                  cor_valid,
    input  wire                  cor_sof,
    input  wire                  cor_sol,
    input  wire                  cor_eol,
    input  wire [10:0]           cor_x,
    input  wire [10:0]           cor_y,
    input  wire [LANES*12-1:0]   cor_small,
    input  wire [LANES*12-1:0]   cor_large,
    input  wire [LANES-1:0]      cor_low,
    input  wire [LANES-1:0]      cor_sat,

    input  wire                  frame_start,
    input  wire [3:0]            cfg_tiles_x,
    input  wire [3:0]            cfg_tiles_y,
    input  wire [63:0]           cfg_default_ratio,
    input  wire                  grid_cur_half,
    input  wire                  grid_cur_valid,

    input  wire                  est_grid_request,
    input  wire                  est_grid_write,
    input  wire                  est_grid_odd,
    input  wire [7:0]            est_grid_address,
    input  wire [63:0]           est_grid_write_data,
    output wire                  grid_grant,
    output wire [63:0]           grid_read_data,

    output reg                   rat_valid,
    output reg                   rat_sof,
    output wire                  rat_sof_next,
    output reg                   rat_sol,
    output reg                   rat_eol,
    output reg  [10:0]           rat_x,
    output reg  [10:0]           rat_y,
    output reg  [LANES*12-1:0]   rat_large,
    output reg  [LANES*12-1:0]   rat_small,
    output wire [LANES*16-1:0]   rat_ratio,
    output wire [LANES*20-1:0]   rat_scaled,
    output reg  [LANES-1:0]      rat_low,
    output reg  [LANES-1:0]      rat_sat
);

    // ------------------------------------------------------------------------
    // Linear blend of two ratios
    // ------------------------------------------------------------------------

    // The blend is near 128 + 64 + (far - near) f, shifted down by 7, over two
    // stages. A zero fraction masks the difference, so a tile beyond the grid
    // or an unread word never reaches the result. The difference is multiplied
    // as unsigned, and the sum stage takes f 2^17 off again when it is negative.
    function [23:0] blend_product;
        input [16:0] difference;
        input [6:0]  fraction;
        reg [16:0] step;
        begin
            if (fraction == 7'd0)
                step = 17'd0;
            else
                step = difference;
            blend_product = step * fraction;
        end
    endfunction

    function [6:0] blend_correction;
        input [16:0] difference;
        input [6:0]  fraction;
        begin
            blend_correction = {7{difference[16]}} & fraction;
        end
    endfunction

    function [15:0] blend_sum;
        input [15:0] near;
        input [23:0] product;
        input [6:0]  correction;
        reg [24:0] sum;
        begin
            sum = {2'b00, near, 7'b1000000} + {1'b0, product} - {1'b0, correction, 17'd0};
            blend_sum = sum[22:7];
        end
    endfunction

    localparam [1:0] SLOT_NEAR  = 2'd0;
    localparam [1:0] SLOT_FAR   = 2'd1;
    localparam [1:0] SLOT_AHEAD = 2'd2;

    wire [3:0] last_tile_x;
    wire [3:0] last_tile_y;

    assign last_tile_x = cfg_tiles_x - 4'd1;
    assign last_tile_y = cfg_tiles_y - 4'd1;

    // ------------------------------------------------------------------------
    // Horizontal tile position
    // ------------------------------------------------------------------------

    wire [11:0]        x_offset;
    wire [3:0]         x_tile;
    wire               tile_step;
    wire [4:0]         step_column;
    wire               step_fetch;
    wire [7*LANES-1:0] x_fraction;

    assign x_offset = {1'b0, win_x} - 12'd64;
    assign x_tile = x_offset[10:7];

    // Lane 0 sits on every tile-centre crossing (the crossings are even)
    assign tile_step = win_valid & ~x_offset[11] & (x_offset[6:0] == 7'd0) & (x_tile != 4'd0) & (x_tile <= last_tile_x);
    assign step_column = {1'b0, x_tile} + 5'd2;
    assign step_fetch = tile_step & (step_column <= {1'b0, last_tile_x});

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_position
            localparam [11:0] LANE_OFFSET = lane;
            wire [11:0] lane_offset;
            wire        lane_clamped;

            assign lane_offset = {1'b0, win_x} + LANE_OFFSET - 12'd64;
            assign lane_clamped = lane_offset[11] | (lane_offset[10:7] >= last_tile_x);
            assign x_fraction[7*lane+6:7*lane] = lane_clamped ? 7'd0 : lane_offset[6:0];
        end
    endgenerate

    // Position stage
    reg                position_valid;
    reg                position_parity;
    reg  [7*LANES-1:0] position_fraction;
    wire               position_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            position_valid <= 1'b0;
        else
            position_valid <= win_valid;
    end

    hdrm_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always @(posedge position_clk) begin
        position_fraction <= x_fraction;
        position_parity <= win_x[0];
    end

    // ------------------------------------------------------------------------
    // Row prefetch and column step fetch
    // ------------------------------------------------------------------------

    wire        row_start;
    wire [11:0] next_row;
    wire [11:0] y_offset;
    wire        y_clamped;
    wire        row_clk;
    reg  [3:0]  row_tile;
    reg  [6:0]  row_fraction;
    reg         row_parity;
    reg  [2:0]  row_phase;

    assign row_start = frame_start | (win_valid & win_eol);
    assign next_row = frame_start ? 12'd0 : {1'b0, win_y} + 12'd1;
    assign y_offset = next_row - 12'd64;
    assign y_clamped = y_offset[11] | (y_offset[10:7] >= last_tile_y);

    hdrm_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_start),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_tile <= 4'd0;
            row_fraction <= 7'd0;
            row_parity <= 1'b0;
        end else begin
            row_tile <= y_offset[11] ? 4'd0 : (y_clamped ? last_tile_y : y_offset[10:7]);
            row_fraction <= y_clamped ? 7'd0 : y_offset[6:0];
            row_parity <= next_row[0];
        end
    end

    // Columns 0, 1 and 2 are fetched in phases 1, 3 and 5 after a row start,
    // two cycles apart because one multiplier blends both channels in turn.
    // The frame start case reads the grid half mark from the next cycle on,
    // after the estimator has settled it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            row_phase <= 3'd0;
        else if (row_start)
            row_phase <= 3'd1;
        else if (row_phase == 3'd6)
            row_phase <= 3'd0;
        else if (row_phase != 3'd0)
            row_phase <= row_phase + 3'd1;
    end

    wire       row_busy;
    wire [1:0] row_column;
    wire [3:0] fetch_column;
    wire [1:0] fetch_slot;
    wire       fetch;
    wire       fetch_read;
    wire       lower_needed;
    wire [4:0] lower_tile;

    assign row_busy = (row_phase != 3'd0);
    assign row_column = row_phase[2:1];
    assign fetch_column = row_busy ? {2'b00, row_column} : step_column[3:0];
    assign fetch_slot = row_busy ? row_column : SLOT_AHEAD;

    // A row start makes any fetch of the same cycle stale, and a frame start
    // may have changed the grid size under it
    assign fetch = ~row_start & (row_busy ? (row_phase[0] & ({2'b00, row_column} <= last_tile_x)) : step_fetch);
    assign fetch_read = fetch & grid_cur_valid;
    assign lower_needed = (row_fraction != 7'd0);
    assign lower_tile = {1'b0, row_tile} + 5'd1;

    // Request stage
    reg        request_valid;
    reg  [1:0] request_slot;
    reg        request_default;
    reg        read_even;
    reg        read_odd;
    reg  [7:0] address_even;
    reg  [7:0] address_odd;
    wire       address_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_slot <= SLOT_NEAR;
            request_default <= 1'b0;
            read_even <= 1'b0;
            read_odd <= 1'b0;
        end else begin
            request_valid <= fetch;
            request_slot <= fetch_slot;
            request_default <= ~grid_cur_valid;
            read_even <= fetch_read & (~row_tile[0] | lower_needed);
            read_odd <= fetch_read & (row_tile[0] | lower_needed);
        end
    end

    hdrm_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (fetch_read),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        address_even <= {grid_cur_half, lower_tile[3:1], fetch_column};
        address_odd <= {grid_cur_half, row_tile[3:1], fetch_column};
    end

    // Macro access, return and channel stages
    reg        access_valid;
    reg  [1:0] access_slot;
    reg        access_default;
    reg        return_valid;
    reg  [1:0] return_slot;
    reg        return_default;
    reg        even_valid;
    reg  [1:0] even_slot;
    reg        odd_valid;
    reg  [1:0] odd_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid <= 1'b0;
            access_slot <= SLOT_NEAR;
            access_default <= 1'b0;
            return_valid <= 1'b0;
            return_slot <= SLOT_NEAR;
            return_default <= 1'b0;
            even_valid <= 1'b0;
            even_slot <= SLOT_NEAR;
            odd_valid <= 1'b0;
            odd_slot <= SLOT_NEAR;
        end else begin
            access_valid <= request_valid;
            access_slot <= request_slot;
            access_default <= request_default;
            return_valid <= access_valid;
            return_slot <= access_slot;
            return_default <= access_default;
            even_valid <= return_valid;
            even_slot <= return_slot;
            odd_valid <= even_valid;
            odd_slot <= even_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Grid macros and estimator port
    // ------------------------------------------------------------------------

    wire        est_even;
    wire        est_odd;
    wire        even_select;
    wire        even_write;
    wire [7:0]  even_address;
    wire [63:0] even_read_data;
    wire        odd_select;
    wire        odd_write;
    wire [7:0]  odd_address;
    wire [63:0] odd_read_data;

    assign grid_grant = est_grid_request & (est_grid_odd ? ~read_odd : ~read_even);
    assign est_even = grid_grant & ~est_grid_odd;
    assign est_odd = grid_grant & est_grid_odd;

    assign even_select = read_even | est_even;
    assign even_write = est_even & est_grid_write;
    assign even_address = read_even ? address_even : est_grid_address;
    assign odd_select = read_odd | est_odd;
    assign odd_write = est_odd & est_grid_write;
    assign odd_address = read_odd ? address_odd : est_grid_address;

    hdrm_sram_256x64 u_grid_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (even_select),
        .write      (even_write),
        .address    (even_address),
        .write_data (est_grid_write_data),
        .read_data  (even_read_data)
    );

    hdrm_sram_256x64 u_grid_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (odd_select),
        .write      (odd_write),
        .address    (odd_address),
        .write_data (est_grid_write_data),
        .read_data  (odd_read_data)
    );

    // Estimator read return
    reg         est_read_pending;
    reg         est_read_odd;
    reg         est_read_ready;
    reg         est_ready_odd;
    reg  [63:0] est_read_hold;
    wire [63:0] est_read_word;
    wire        est_hold_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_read_pending <= 1'b0;
            est_read_odd <= 1'b0;
            est_read_ready <= 1'b0;
            est_ready_odd <= 1'b0;
        end else begin
            est_read_pending <= grid_grant & ~est_grid_write;
            est_read_odd <= est_grid_odd;
            est_read_ready <= est_read_pending;
            est_ready_odd <= est_read_odd;
        end
    end

    assign est_read_word = est_ready_odd ? odd_read_data : even_read_data;

    hdrm_clock_gate u_est_hold_gate (
        .clk         (clk),
        .enable      (est_read_ready),
        .test_enable (scan_en),
        .gated_clk   (est_hold_clk)
    );

    // A read of ours may replace the wrapper word in the next cycle, so the
    // estimator sees the wrapper word in its first cycle and a copy after it
    always @(posedge est_hold_clk) begin
        est_read_hold <= est_read_word;
    end

    assign grid_read_data = est_read_ready ? est_read_word : est_read_hold;

    // ------------------------------------------------------------------------
    // Vertical blend of a fetched column
    // ------------------------------------------------------------------------

    wire [63:0] upper_word;
    wire [63:0] lower_word;
    wire [31:0] upper_pair;
    wire [31:0] lower_pair;
    wire [31:0] default_pair;
    wire [31:0] top_pair;
    wire        column_blended;
    wire [16:0] column_difference_even;
    wire [16:0] column_difference_odd;
    wire        capture_clk;
    wire        operand_clk;
    reg  [15:0] capture_top;
    reg  [16:0] capture_difference;
    reg  [15:0] operand_top;
    reg  [16:0] operand_difference;

    assign upper_word = row_tile[0] ? odd_read_data : even_read_data;
    assign lower_word = row_tile[0] ? even_read_data : odd_read_data;
    assign upper_pair = row_parity ? upper_word[63:32] : upper_word[31:0];
    assign lower_pair = row_parity ? lower_word[63:32] : lower_word[31:0];
    assign default_pair = row_parity ? cfg_default_ratio[63:32] : cfg_default_ratio[31:0];
    assign top_pair = return_default ? default_pair : upper_pair;
    assign column_blended = lower_needed & ~return_default;
    assign column_difference_even = column_blended ? {1'b0, lower_pair[15:0]} - {1'b0, upper_pair[15:0]} : 17'd0;
    assign column_difference_odd = column_blended ? {1'b0, lower_pair[31:16]} - {1'b0, upper_pair[31:16]} : 17'd0;

    // One multiplier blends both channels, even first. The odd channel waits
    // in the capture register and moves to the operand register after the
    // even pass, so no multiplexer sits in front of the multiplier.
    hdrm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (return_valid),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_top <= top_pair[31:16];
        capture_difference <= column_difference_odd;
    end

    hdrm_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (return_valid | even_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_top <= return_valid ? top_pair[15:0] : capture_top;
        operand_difference <= return_valid ? column_difference_even : capture_difference;
    end

    wire        column_multiply;
    wire        column_clk;
    reg         column_valid;
    reg         column_odd;
    reg  [1:0]  column_slot;
    reg  [15:0] column_near;
    reg  [23:0] column_product;
    reg  [6:0]  column_correction;
    wire [15:0] fetched_ratio;

    assign column_multiply = even_valid | odd_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
            column_odd <= 1'b0;
            column_slot <= SLOT_NEAR;
        end else begin
            column_valid <= column_multiply;
            column_odd <= odd_valid;
            column_slot <= odd_valid ? odd_slot : even_slot;
        end
    end

    hdrm_clock_gate u_column_gate (
        .clk         (clk),
        .enable      (column_multiply),
        .test_enable (scan_en),
        .gated_clk   (column_clk)
    );

    always @(posedge column_clk) begin
        column_near <= operand_top;
        column_product <= blend_product(operand_difference, row_fraction);
        column_correction <= blend_correction(operand_difference, row_fraction);
    end

    assign fetched_ratio = blend_sum(column_near, column_product, column_correction);

    // ------------------------------------------------------------------------
    // Column ratios of the row (tiles tx0, tx0 + 1 and tx0 + 2)
    // ------------------------------------------------------------------------

    wire        shift;
    wire        write_near_even;
    wire        write_near_odd;
    wire        write_far_even;
    wire        write_far_odd;
    wire        write_ahead_even;
    wire        write_ahead_odd;
    wire        near_even_clk;
    wire        near_odd_clk;
    wire        far_even_clk;
    wire        far_odd_clk;
    wire        ahead_even_clk;
    wire        ahead_odd_clk;
    reg  [15:0] near_even;
    reg  [15:0] near_odd;
    reg  [15:0] far_even;
    reg  [15:0] far_odd;
    reg  [15:0] ahead_even;
    reg  [15:0] ahead_odd;

    // The position stage reads the columns, so they shift with the window
    // token that enters a new tile
    assign shift = tile_step;
    assign write_near_even = column_valid & ~column_odd & (column_slot == SLOT_NEAR);
    assign write_near_odd = column_valid & column_odd & (column_slot == SLOT_NEAR);
    assign write_far_even = column_valid & ~column_odd & (column_slot == SLOT_FAR);
    assign write_far_odd = column_valid & column_odd & (column_slot == SLOT_FAR);
    assign write_ahead_even = column_valid & ~column_odd & (column_slot == SLOT_AHEAD);
    assign write_ahead_odd = column_valid & column_odd & (column_slot == SLOT_AHEAD);

    hdrm_clock_gate u_near_even_gate (
        .clk         (clk),
        .enable      (write_near_even | shift),
        .test_enable (scan_en),
        .gated_clk   (near_even_clk)
    );

    hdrm_clock_gate u_near_odd_gate (
        .clk         (clk),
        .enable      (write_near_odd | shift),
        .test_enable (scan_en),
        .gated_clk   (near_odd_clk)
    );

    hdrm_clock_gate u_far_even_gate (
        .clk         (clk),
        .enable      (write_far_even | shift),
        .test_enable (scan_en),
        .gated_clk   (far_even_clk)
    );

    hdrm_clock_gate u_far_odd_gate (
        .clk         (clk),
        .enable      (write_far_odd | shift),
        .test_enable (scan_en),
        .gated_clk   (far_odd_clk)
    );

    hdrm_clock_gate u_ahead_even_gate (
        .clk         (clk),
        .enable      (write_ahead_even),
        .test_enable (scan_en),
        .gated_clk   (ahead_even_clk)
    );

    hdrm_clock_gate u_ahead_odd_gate (
        .clk         (clk),
        .enable      (write_ahead_odd),
        .test_enable (scan_en),
        .gated_clk   (ahead_odd_clk)
    );

    always @(posedge near_even_clk) begin
        near_even <= write_near_even ? fetched_ratio : far_even;
    end

    always @(posedge near_odd_clk) begin
        near_odd <= write_near_odd ? fetched_ratio : far_odd;
    end

    always @(posedge far_even_clk) begin
        far_even <= write_far_even ? fetched_ratio : ahead_even;
    end

    always @(posedge far_odd_clk) begin
        far_odd <= write_far_odd ? fetched_ratio : ahead_odd;
    end

    always @(posedge ahead_even_clk) begin
        ahead_even <= fetched_ratio;
    end

    always @(posedge ahead_odd_clk) begin
        ahead_odd <= fetched_ratio;
    end

    // Difference far - near of the two channels. A shift takes it from the
    // columns moving in, and a fetched near or far column refreshes it in the
    // next cycle, long before the row's first pixel.
    reg         difference_refresh;
    reg  [16:0] difference_even;
    reg  [16:0] difference_odd;
    wire        difference_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            difference_refresh <= 1'b0;
        else
            difference_refresh <= write_near_even | write_near_odd | write_far_even | write_far_odd;
    end

    hdrm_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (shift | difference_refresh),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    always @(posedge difference_clk) begin
        if (shift) begin
            difference_even <= {1'b0, ahead_even} - {1'b0, far_even};
            difference_odd <= {1'b0, ahead_odd} - {1'b0, far_odd};
        end else begin
            difference_even <= {1'b0, far_even} - {1'b0, near_even};
            difference_odd <= {1'b0, far_odd} - {1'b0, near_odd};
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal blend
    // ------------------------------------------------------------------------

    reg                 blend_valid;
    wire                blend_clk;
    wire [LANES*16-1:0] blend_ratio;
    reg  [LANES*16-1:0] pixel_ratio;
    wire                ratio_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            blend_valid <= 1'b0;
        else
            blend_valid <= position_valid;
    end

    hdrm_clock_gate u_blend_gate (
        .clk         (clk),
        .enable      (position_valid),
        .test_enable (scan_en),
        .gated_clk   (blend_clk)
    );

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_blend
            localparam LANE_ODD = lane % 2;
            wire        lane_odd;
            wire [15:0] lane_near;
            wire [16:0] lane_difference;
            reg  [15:0] blend_near;
            reg  [23:0] blend_term;
            reg  [6:0]  blend_offset;

            // An even lane count puts lane 0 on an even x
            assign lane_odd = (LANES % 2 == 0) ? (LANE_ODD == 1) : (position_parity ^ (LANE_ODD == 1));
            assign lane_near = lane_odd ? near_odd : near_even;
            assign lane_difference = lane_odd ? difference_odd : difference_even;

            always @(posedge blend_clk) begin
                blend_near <= lane_near;
                blend_term <= blend_product(lane_difference, position_fraction[7*lane+6:7*lane]);
                blend_offset <= blend_correction(lane_difference, position_fraction[7*lane+6:7*lane]);
            end

            assign blend_ratio[16*lane+15:16*lane] = blend_sum(blend_near, blend_term, blend_offset);
        end
    endgenerate

    hdrm_clock_gate u_ratio_gate (
        .clk         (clk),
        .enable      (blend_valid),
        .test_enable (scan_en),
        .gated_clk   (ratio_clk)
    );

    always @(posedge ratio_clk) begin
        pixel_ratio <= blend_ratio;
    end

    // ------------------------------------------------------------------------
    // Side-band
    // ------------------------------------------------------------------------

    reg                 product_valid;
    reg                 product_sof;
    reg                 product_sol;
    reg                 product_eol;
    reg  [10:0]         product_x;
    reg  [10:0]         product_y;
    reg  [LANES*12-1:0] product_large;
    reg  [LANES*12-1:0] product_small;
    reg  [LANES-1:0]    product_low;
    reg  [LANES-1:0]    product_sat;
    wire                side_clk;
    wire                output_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_sof <= 1'b0;
            product_sol <= 1'b0;
            product_eol <= 1'b0;
            rat_valid <= 1'b0;
            rat_sof <= 1'b0;
            rat_sol <= 1'b0;
            rat_eol <= 1'b0;
        end else begin
            product_valid <= cor_valid;
            product_sof <= cor_valid & cor_sof;
            product_sol <= cor_valid & cor_sol;
            product_eol <= cor_valid & cor_eol;
            rat_valid <= product_valid;
            rat_sof <= product_sof;
            rat_sol <= product_sol;
            rat_eol <= product_eol;
        end
    end

    // Frame start of the beat that moves to the output next
    assign rat_sof_next = product_sof;

    hdrm_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (cor_valid),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always @(posedge side_clk) begin
        product_x <= cor_x;
        product_y <= cor_y;
        product_large <= cor_large;
        product_small <= cor_small;
        product_low <= cor_low;
        product_sat <= cor_sat;
    end

    hdrm_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        rat_x <= product_x;
        rat_y <= product_y;
        rat_large <= product_large;
        rat_small <= product_small;
        rat_low <= product_low;
        rat_sat <= product_sat;
    end

    // ------------------------------------------------------------------------
    // Ratio multiply and rounding
    // ------------------------------------------------------------------------

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_scale
            wire [11:0] lane_small;
            wire [15:0] lane_pixel_ratio;
            wire [19:0] low_product;
            wire [19:0] high_product;
            wire [19:0] rounded;
            wire        multiply_clk;
            wire        round_clk;
            reg  [12:0] partial_low;
            reg  [19:0] partial_high;
            reg  [15:0] product_ratio;
            reg  [15:0] lane_ratio;
            reg  [19:0] lane_scaled;

            assign lane_small = cor_small[12*lane+11:12*lane];
            assign lane_pixel_ratio = pixel_ratio[16*lane+15:16*lane];

            // Sc r is split at ratio bit 8 to halve the depth of the product stage
            assign low_product = lane_small * lane_pixel_ratio[7:0];
            assign high_product = lane_small * lane_pixel_ratio[15:8];

            hdrm_clock_gate u_multiply_gate (
                .clk         (clk),
                .enable      (cor_valid & ~cor_low[lane]),
                .test_enable (scan_en),
                .gated_clk   (multiply_clk)
            );

            // Bits below 7 of the low half can't reach the rounded result
            always @(posedge multiply_clk) begin
                partial_low <= low_product[19:7];
                partial_high <= high_product;
                product_ratio <= lane_pixel_ratio;
            end

            // rnd(Sc r, 8) = high + (low >> 8) + low[7]
            assign rounded = partial_high + {8'd0, partial_low[12:1]} + {19'd0, partial_low[0]};

            hdrm_clock_gate u_round_gate (
                .clk         (clk),
                .enable      (product_valid & ~product_low[lane]),
                .test_enable (scan_en),
                .gated_clk   (round_clk)
            );

            always @(posedge round_clk) begin
                lane_scaled <= rounded;
                lane_ratio <= product_ratio;
            end

            assign rat_scaled[20*lane+19:20*lane] = lane_scaled;
            assign rat_ratio[16*lane+15:16*lane] = lane_ratio;
        end
    endgenerate

endmodule
