// ============================================================================
// hdrm_correction.v
// Colour estimate and spectral correction of the small sample
// ============================================================================

module hdrm_correction #(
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
    input  wire [LANES*108-1:0]  win_small,
    input  wire [LANES*12-1:0]   win_large,

    input  wire [107:0]          cfg_ccm,
    input  wire [11:0]           cfg_low_level,
    input  wire [11:0]           cfg_sat_level,

    output wire                  cor_valid,
    output wire                  cor_sof,
    output wire                  cor_sol,
    output wire                  cor_eol,
    output wire [10:0]           cor_x,
    output wire [10:0]           cor_y,
    output wire [LANES*12-1:0]   cor_small,
    output wire [LANES*12-1:0]   cor_large,
    output wire [LANES-1:0]      cor_low,
    output wire [LANES-1:0]      cor_sat
);

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    reg  [2:0] stage_valid;
    wire       valid_enable;
    wire       valid_clk;

    assign valid_enable = win_valid | (|stage_valid);

    hdrm_clock_gate u_gate_valid (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'b000;
        end else begin
            stage_valid <= {stage_valid[1:0], win_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Side-band banks
    // ------------------------------------------------------------------------

    wire sideband1_clk;
    wire sideband2_clk;
    wire sideband3_clk;

    hdrm_clock_gate u_gate_sideband1 (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_en),
        .gated_clk   (sideband1_clk)
    );

    hdrm_clock_gate u_gate_sideband2 (
        .clk         (clk),
        .enable      (stage_valid[0]),
        .test_enable (scan_en),
        .gated_clk   (sideband2_clk)
    );

    hdrm_clock_gate u_gate_sideband3 (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (sideband3_clk)
    );

    reg        stage1_sof;
    reg        stage1_sol;
    reg        stage1_eol;
    reg [10:0] stage1_x;
    reg [10:0] stage1_y;
    reg        stage2_sof;
    reg        stage2_sol;
    reg        stage2_eol;
    reg [10:0] stage2_x;
    reg [10:0] stage2_y;
    reg        stage3_sof;
    reg        stage3_sol;
    reg        stage3_eol;
    reg [10:0] stage3_x;
    reg [10:0] stage3_y;

    always @(posedge sideband1_clk) begin
        stage1_sof <= win_sof;
        stage1_sol <= win_sol;
        stage1_eol <= win_eol;
        stage1_x   <= win_x;
        stage1_y   <= win_y;
    end

    always @(posedge sideband2_clk) begin
        stage2_sof <= stage1_sof;
        stage2_sol <= stage1_sol;
        stage2_eol <= stage1_eol;
        stage2_x   <= stage1_x;
        stage2_y   <= stage1_y;
    end

    always @(posedge sideband3_clk) begin
        stage3_sof <= stage2_sof;
        stage3_sol <= stage2_sol;
        stage3_eol <= stage2_eol;
        stage3_x   <= stage2_x;
        stage3_y   <= stage2_y;
    end

    assign cor_valid = stage_valid[2];
    assign cor_sof   = stage3_sof & stage_valid[2];
    assign cor_sol   = stage3_sol & stage_valid[2];
    assign cor_eol   = stage3_eol & stage_valid[2];
    assign cor_x     = stage3_x;
    assign cor_y     = stage3_y;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            localparam LANE_ODD = (lane % 2) == 1;

            // Window samples
            wire [11:0] north_west;
            wire [11:0] north;
            wire [11:0] north_east;
            wire [11:0] west;
            wire [11:0] centre;
            wire [11:0] east;
            wire [11:0] south_west;
            wire [11:0] south;
            wire [11:0] south_east;
            wire [11:0] large_sample;

            assign north_west = win_small[108*lane +  0 +: 12];
            assign north      = win_small[108*lane + 12 +: 12];
            assign north_east = win_small[108*lane + 24 +: 12];
            assign west       = win_small[108*lane + 36 +: 12];
            assign centre     = win_small[108*lane + 48 +: 12];
            assign east       = win_small[108*lane + 60 +: 12];
            assign south_west = win_small[108*lane + 72 +: 12];
            assign south      = win_small[108*lane + 84 +: 12];
            assign south_east = win_small[108*lane + 96 +: 12];
            assign large_sample = win_large[12*lane +: 12];

            // Classification
            wire low_light;
            wire saturated;
            wire colour_enable;

            assign low_light     = large_sample < cfg_low_level;
            assign saturated     = ~low_light & (large_sample >= cfg_sat_level);
            assign colour_enable = win_valid & ~low_light;

            // Neighbour averages
            wire [12:0] horizontal_sum;
            wire [12:0] vertical_sum;
            wire [13:0] orthogonal_sum;
            wire [13:0] diagonal_sum;
            wire [11:0] horizontal_average;
            wire [11:0] vertical_average;
            wire [11:0] orthogonal_average;
            wire [11:0] diagonal_average;

            assign horizontal_sum     = {1'b0, west} + {1'b0, east} + 13'd1;
            assign vertical_sum       = {1'b0, north} + {1'b0, south} + 13'd1;
            assign orthogonal_sum     = {2'b00, north} + {2'b00, south} + {2'b00, west} + {2'b00, east} + 14'd2;
            assign diagonal_sum       = {2'b00, north_west} + {2'b00, north_east} + {2'b00, south_west} + {2'b00, south_east} + 14'd2;
            assign horizontal_average = horizontal_sum[12:1];
            assign vertical_average   = vertical_sum[12:1];
            assign orthogonal_average = orthogonal_sum[13:2];
            assign diagonal_average   = diagonal_sum[13:2];

            // Colour estimate by Bayer channel
            wire        column_odd;
            wire        row_odd;
            wire [11:0] estimate_red;
            wire [11:0] estimate_green;
            wire [11:0] estimate_blue;

            assign column_odd     = win_x[0] ^ LANE_ODD;
            assign row_odd        = win_y[0];
            assign estimate_red   = column_odd ? (row_odd ? diagonal_average : horizontal_average) : (row_odd ? vertical_average : centre);
            assign estimate_green = (column_odd == row_odd) ? orthogonal_average : centre;
            assign estimate_blue  = column_odd ? (row_odd ? centre : vertical_average) : (row_odd ? horizontal_average : diagonal_average);

            // Matrix row by Bayer channel
            wire        green_row;
            wire        blue_row;
            wire [11:0] coefficient_red;
            wire [11:0] coefficient_green;
            wire [11:0] coefficient_blue;

            assign green_row         = column_odd ^ row_odd;
            assign blue_row          = column_odd & row_odd;
            assign coefficient_red   = green_row ? cfg_ccm[36 +: 12] : (blue_row ? cfg_ccm[72 +: 12] : cfg_ccm[ 0 +: 12]);
            assign coefficient_green = green_row ? cfg_ccm[48 +: 12] : (blue_row ? cfg_ccm[84 +: 12] : cfg_ccm[12 +: 12]);
            assign coefficient_blue  = green_row ? cfg_ccm[60 +: 12] : (blue_row ? cfg_ccm[96 +: 12] : cfg_ccm[24 +: 12]);

            // Stage 1 registers
            wire        colour_clk;
            reg  [11:0] stage1_red;
            reg  [11:0] stage1_green;
            reg  [11:0] stage1_blue;
            reg  [11:0] stage1_coefficient_red;
            reg  [11:0] stage1_coefficient_green;
            reg  [11:0] stage1_coefficient_blue;
            reg  [11:0] stage1_large;
            reg         stage1_low;
            reg         stage1_sat;

            hdrm_clock_gate u_gate_colour (
                .clk         (clk),
                .enable      (colour_enable),
                .test_enable (scan_en),
                .gated_clk   (colour_clk)
            );

            // Selecting the matrix row here keeps the mux out of the multiply stage
            always @(posedge colour_clk) begin
                stage1_red               <= estimate_red;
                stage1_green             <= estimate_green;
                stage1_blue              <= estimate_blue;
                stage1_coefficient_red   <= coefficient_red;
                stage1_coefficient_green <= coefficient_green;
                stage1_coefficient_blue  <= coefficient_blue;
            end

            always @(posedge sideband1_clk) begin
                stage1_large <= large_sample;
                stage1_low   <= low_light;
                stage1_sat   <= saturated;
            end

            // Matrix products
            wire signed [11:0] coefficient_red_signed;
            wire signed [11:0] coefficient_green_signed;
            wire signed [11:0] coefficient_blue_signed;
            wire signed [12:0] red_signed;
            wire signed [12:0] green_signed;
            wire signed [12:0] blue_signed;
            wire signed [23:0] product_red;
            wire signed [23:0] product_green;
            wire signed [23:0] product_blue;
            wire               product_enable;

            assign coefficient_red_signed   = stage1_coefficient_red;
            assign coefficient_green_signed = stage1_coefficient_green;
            assign coefficient_blue_signed  = stage1_coefficient_blue;
            assign red_signed               = {1'b0, stage1_red};
            assign green_signed             = {1'b0, stage1_green};
            assign blue_signed              = {1'b0, stage1_blue};
            assign product_red              = coefficient_red_signed * red_signed;
            assign product_green            = coefficient_green_signed * green_signed;
            assign product_blue             = coefficient_blue_signed * blue_signed;
            assign product_enable           = stage_valid[0] & ~stage1_low;

            // Stage 2 registers
            wire        product_clk;
            reg  [23:0] stage2_product_red;
            reg  [23:0] stage2_product_green;
            reg  [23:0] stage2_product_blue;
            reg  [11:0] stage2_large;
            reg         stage2_low;
            reg         stage2_sat;

            hdrm_clock_gate u_gate_product (
                .clk         (clk),
                .enable      (product_enable),
                .test_enable (scan_en),
                .gated_clk   (product_clk)
            );

            always @(posedge product_clk) begin
                stage2_product_red   <= product_red;
                stage2_product_green <= product_green;
                stage2_product_blue  <= product_blue;
            end

            always @(posedge sideband2_clk) begin
                stage2_large <= stage1_large;
                stage2_low   <= stage1_low;
                stage2_sat   <= stage1_sat;
            end

            // Sum, round and clamp
            wire [25:0] correction_sum;
            wire [11:0] corrected;
            wire        corrected_enable;

            assign correction_sum   = {{2{stage2_product_red[23]}}, stage2_product_red} + {{2{stage2_product_green[23]}}, stage2_product_green} + {{2{stage2_product_blue[23]}}, stage2_product_blue} + 26'd512;
            assign corrected        = correction_sum[25] ? 12'd0 : ((|correction_sum[24:22]) ? 12'd4095 : correction_sum[21:10]);
            assign corrected_enable = stage_valid[1] & ~stage2_low;

            // Stage 3 registers
            wire        corrected_clk;
            reg  [11:0] stage3_small;
            reg  [11:0] stage3_large;
            reg         stage3_low;
            reg         stage3_sat;

            hdrm_clock_gate u_gate_corrected (
                .clk         (clk),
                .enable      (corrected_enable),
                .test_enable (scan_en),
                .gated_clk   (corrected_clk)
            );

            always @(posedge corrected_clk) begin
                stage3_small <= corrected;
            end

            always @(posedge sideband3_clk) begin
                stage3_large <= stage2_large;
                stage3_low   <= stage2_low;
                stage3_sat   <= stage2_sat;
            end

            assign cor_small[12*lane +: 12] = stage3_small;
            assign cor_large[12*lane +: 12] = stage3_large;
            assign cor_low[lane]            = stage3_low;
            assign cor_sat[lane]            = stage3_sat;

        end
    endgenerate

endmodule
