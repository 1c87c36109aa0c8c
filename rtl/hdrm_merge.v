// ============================================================================
// hdrm_merge.v
// Noise-optimal merge of large and scaled small samples
// ============================================================================

module hdrm_merge #(
    parameter LANES = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 rat_valid,
    input  wire                 rat_sof,
    input  wire                 rat_sof_next,
    input  wire                 rat_sol,
    input  wire [LANES*12-1:0]  rat_large,
    input  wire [LANES*12-1:0]  rat_small,
    input  wire [LANES*16-1:0]  rat_ratio,
    input  wire [LANES*20-1:0]  rat_scaled,
    input  wire [LANES-1:0]     rat_low,
    input  wire [LANES-1:0]     rat_sat,

    input  wire [15:0]          cfg_noise_l_gain,
    input  wire [15:0]          cfg_noise_l_offset,
    input  wire [15:0]          cfg_noise_s_gain,
    input  wire [15:0]          cfg_noise_s_offset,

    output wire                 mrg_valid,
    output wire                 mrg_sof,
    output wire                 mrg_sol,
    output wire [LANES*20-1:0]  mrg_pixel
);

    localparam STAGES        = 12;
    localparam DIVIDE_STAGES = 7;

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    reg  [STAGES-1:0] stage_valid;
    wire [STAGES:0]   valid_chain;
    wire              valid_enable;
    wire              valid_clk;

    assign valid_chain  = {stage_valid, rat_valid};
    assign valid_enable = rat_valid | (|stage_valid);

    hdrm_clock_gate u_gate_valid (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {STAGES{1'b0}};
        end else begin
            stage_valid <= valid_chain[STAGES-1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Noise models of the frame in stage 1
    // ------------------------------------------------------------------------

    // A frame start updates the active registers while up to 18 cycles of the
    // previous frame's beats are still ahead of stage 1. The models are taken
    // when the frame's first beat moves to the stage's input, so every beat
    // uses those of its own frame.
    wire        noise_clk;
    reg  [15:0] noise_l_gain;
    reg  [15:0] noise_l_offset;
    reg  [15:0] noise_s_gain;
    reg  [15:0] noise_s_offset;

    hdrm_clock_gate u_gate_noise (
        .clk         (clk),
        .enable      (rat_sof_next),
        .test_enable (scan_en),
        .gated_clk   (noise_clk)
    );

    always @(posedge noise_clk or negedge rst_n) begin
        if (!rst_n) begin
            noise_l_gain   <= 16'h0100;
            noise_l_offset <= 16'd16;
            noise_s_gain   <= 16'h0100;
            noise_s_offset <= 16'd16;
        end else begin
            noise_l_gain   <= cfg_noise_l_gain;
            noise_l_offset <= cfg_noise_l_offset;
            noise_s_gain   <= cfg_noise_s_gain;
            noise_s_offset <= cfg_noise_s_offset;
        end
    end

    // ------------------------------------------------------------------------
    // Side-band banks
    // ------------------------------------------------------------------------

    // Index 0 is the input, index s the register of stage s
    wire [STAGES-1:0]          sof_chain;
    wire [STAGES-1:0]          sol_chain;
    wire [STAGES*LANES*12-1:0] large_chain;
    wire [STAGES*LANES-1:0]    low_chain;
    wire [STAGES*LANES-1:0]    sat_chain;

    assign sof_chain[0]              = rat_sof;
    assign sol_chain[0]              = rat_sol;
    assign large_chain[LANES*12-1:0] = rat_large;
    assign low_chain[LANES-1:0]      = rat_low;
    assign sat_chain[LANES-1:0]      = rat_sat;

    genvar stage;

    generate
        for (stage = 1; stage < STAGES; stage = stage + 1) begin : g_sideband

            wire                sideband_clk;
            reg                 sof;
            reg                 sol;
            reg [LANES*12-1:0]  large_sample;
            reg [LANES-1:0]     low;
            reg [LANES-1:0]     sat;

            hdrm_clock_gate u_gate_sideband (
                .clk         (clk),
                .enable      (valid_chain[stage-1]),
                .test_enable (scan_en),
                .gated_clk   (sideband_clk)
            );

            always @(posedge sideband_clk) begin
                sof          <= sof_chain[stage-1];
                sol          <= sol_chain[stage-1];
                large_sample <= large_chain[LANES*12*(stage-1) +: LANES*12];
                low          <= low_chain[LANES*(stage-1) +: LANES];
                sat          <= sat_chain[LANES*(stage-1) +: LANES];
            end

            assign sof_chain[stage]                        = sof;
            assign sol_chain[stage]                        = sol;
            assign large_chain[LANES*12*stage +: LANES*12] = large_sample;
            assign low_chain[LANES*stage +: LANES]         = low;
            assign sat_chain[LANES*stage +: LANES]         = sat;

        end
    endgenerate

    // Output bank
    wire output_clk;
    reg  output_sof;
    reg  output_sol;

    hdrm_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (valid_chain[STAGES-1]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_sof <= sof_chain[STAGES-1];
        output_sol <= sol_chain[STAGES-1];
    end

    assign mrg_valid = stage_valid[STAGES-1];
    assign mrg_sof   = output_sof & stage_valid[STAGES-1];
    assign mrg_sol   = output_sol & stage_valid[STAGES-1];

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    genvar lane;
    genvar step;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane

            // Per-stage class and bank enables
            wire [STAGES-1:0] low;
            wire [STAGES-1:0] sat;
            wire [STAGES-1:0] weight_enable;
            wire [STAGES-1:0] scaled_enable;
            wire [11:0]       large_9;
            wire [11:0]       large_11;

            for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_class
                assign low[stage]           = low_chain[LANES*stage + lane];
                assign sat[stage]           = sat_chain[LANES*stage + lane];
                assign weight_enable[stage] = valid_chain[stage] & ~low[stage] & ~sat[stage];
                assign scaled_enable[stage] = valid_chain[stage] & ~low[stage];
            end

            assign large_9  = large_chain[LANES*12*9 + 12*lane +: 12];
            assign large_11 = large_chain[LANES*12*11 + 12*lane +: 12];

            // ----------------------------------------------------------------
            // Scaled small sample delay
            // ----------------------------------------------------------------

            wire [20*10-1:0] scaled_chain;

            assign scaled_chain[19:0] = rat_scaled[20*lane +: 20];

            for (stage = 1; stage < 10; stage = stage + 1) begin : g_scaled

                wire       scaled_clk;
                reg [19:0] scaled;

                hdrm_clock_gate u_gate_scaled (
                    .clk         (clk),
                    .enable      (scaled_enable[stage-1]),
                    .test_enable (scan_en),
                    .gated_clk   (scaled_clk)
                );

                always @(posedge scaled_clk) begin
                    scaled <= scaled_chain[20*(stage-1) +: 20];
                end

                assign scaled_chain[20*stage +: 20] = scaled;

            end

            // ----------------------------------------------------------------
            // Stage 1: noise variances and squared ratio
            // ----------------------------------------------------------------

            wire [11:0] large_in;
            wire [11:0] small_in;
            wire [15:0] ratio_in;
            wire [28:0] large_noise_sum;
            wire [28:0] small_noise_sum;
            wire [31:0] ratio_square_sum;

            assign large_in = rat_large[12*lane +: 12];
            assign small_in = rat_small[12*lane +: 12];
            assign ratio_in = rat_ratio[16*lane +: 16];

            // The offsets are added above the rounding point, which equals
            // adding them after the shift and lets each sum be one multiply-add
            assign large_noise_sum  = noise_l_gain * large_in + {5'd0, noise_l_offset, 8'h80};
            assign small_noise_sum  = noise_s_gain * small_in + {5'd0, noise_s_offset, 8'h80};
            assign ratio_square_sum = ratio_in * ratio_in + 32'd512;

            wire        stage1_clk;
            reg  [20:0] stage1_variance_large;
            reg  [20:0] stage1_variance_small;
            reg  [21:0] stage1_ratio_square;

            hdrm_clock_gate u_gate_stage1 (
                .clk         (clk),
                .enable      (weight_enable[0]),
                .test_enable (scan_en),
                .gated_clk   (stage1_clk)
            );

            always @(posedge stage1_clk) begin
                stage1_variance_large <= large_noise_sum[28:8];
                stage1_variance_small <= small_noise_sum[28:8];
                stage1_ratio_square   <= ratio_square_sum[31:10];
            end

            // ----------------------------------------------------------------
            // Stage 2: partial products of the scaled small variance
            // ----------------------------------------------------------------

            wire [31:0] product_high;
            wire [31:0] product_low;

            assign product_high = stage1_variance_small * stage1_ratio_square[21:11];
            assign product_low  = stage1_variance_small * stage1_ratio_square[10:0] + 32'd512;

            wire        stage2_clk;
            reg  [20:0] stage2_variance_large;
            reg  [31:0] stage2_product_high;
            reg  [31:0] stage2_product_low;

            hdrm_clock_gate u_gate_stage2 (
                .clk         (clk),
                .enable      (weight_enable[1]),
                .test_enable (scan_en),
                .gated_clk   (stage2_clk)
            );

            always @(posedge stage2_clk) begin
                stage2_variance_large <= stage1_variance_large;
                stage2_product_high   <= product_high;
                stage2_product_low    <= product_low;
            end

            // ----------------------------------------------------------------
            // Stage 3: scaled variance, divisor and first quotient bit
            // ----------------------------------------------------------------

            // With S = vS r2 + 512 and vSp = S >> 10 below saturation, the
            // divisor vL + vSp and the first trial vL - vSp are taken as
            // three-operand sums of the partial products, so neither waits
            // for the saturation decision.
            wire [42:0] scaled_variance_sum;
            wire        scaled_variance_saturated;
            wire [33:0] divisor_wide;
            wire [34:0] first_trial_wide;
            wire [23:0] divisor_saturated;
            wire [23:0] divisor_sum;
            wire        first_bit;
            wire [23:0] first_remainder;

            assign scaled_variance_sum       = {stage2_product_high, 11'd0} + {11'd0, stage2_product_low};
            assign scaled_variance_saturated = |scaled_variance_sum[42:33];
            assign divisor_wide              = {stage2_product_high[22:0], 11'd0} + {2'd0, stage2_product_low} + {3'd0, stage2_variance_large, 10'd0};
            assign first_trial_wide          = {4'd0, stage2_variance_large, 10'h3FF} - {stage2_product_high[23:0], 11'd0} - {3'd0, stage2_product_low};
            assign divisor_saturated         = {3'd0, stage2_variance_large} + 24'h7FFFFF;
            assign divisor_sum               = scaled_variance_saturated ? divisor_saturated : divisor_wide[33:10];

            // The first step of vL * 2^16 / D compares 2 vL with vL + vSp,
            // which is the sign of vL - vSp
            assign first_bit       = ~scaled_variance_saturated & ~first_trial_wide[34];
            assign first_remainder = first_bit ? first_trial_wide[33:10] : {2'd0, stage2_variance_large, 1'b0};

            wire        stage3_clk;
            reg  [23:0] stage3_divisor;
            reg  [23:0] stage3_remainder;
            reg         stage3_quotient;

            hdrm_clock_gate u_gate_stage3 (
                .clk         (clk),
                .enable      (weight_enable[2]),
                .test_enable (scan_en),
                .gated_clk   (stage3_clk)
            );

            always @(posedge stage3_clk) begin
                stage3_divisor   <= divisor_sum;
                stage3_remainder <= first_remainder;
                stage3_quotient  <= first_bit;
            end

            // ----------------------------------------------------------------
            // Stages 4 to 10: radix-4 restoring divide
            // ----------------------------------------------------------------

            // Each stage subtracts D, 2 D and 3 D from 4 R in parallel and keeps
            // the largest multiple that fits, which gives two quotient bits.
            // 3 D is not registered, to stay within the specification's scan
            // chain length. Its trial 4 R - 2 D - D costs one carry-save row
            // ahead of the carry chain.
            // Index 0 is stage 3, index i the register of stage 3 + i.
            wire [24*(DIVIDE_STAGES+1)-1:0] divisor_chain;
            wire [24*(DIVIDE_STAGES+1)-1:0] remainder_chain;
            wire [16*(DIVIDE_STAGES+1)-1:0] quotient_chain;

            assign divisor_chain[23:0]   = stage3_divisor;
            assign remainder_chain[23:0] = stage3_remainder;
            assign quotient_chain[15:0]  = {15'd0, stage3_quotient};

            for (step = 0; step < DIVIDE_STAGES; step = step + 1) begin : g_divide

                localparam QUOTIENT_BITS = 2*step + 3;

                wire [23:0] divisor_in;
                wire [23:0] remainder_in;
                wire [26:0] trial_single;
                wire [26:0] trial_double;
                wire [26:0] trial_triple;
                wire        fits_single;
                wire        fits_double;
                wire        fits_triple;
                wire [1:0]  digit;
                wire [23:0] remainder_next;

                assign divisor_in     = divisor_chain[24*step +: 24];
                assign remainder_in   = remainder_chain[24*step +: 24];
                assign trial_single   = {1'b0, remainder_in, 2'b00} - {3'd0, divisor_in};
                assign trial_double   = {1'b0, remainder_in, 2'b00} - {2'd0, divisor_in, 1'b0};
                assign trial_triple   = {1'b0, remainder_in, 2'b00} - {2'd0, divisor_in, 1'b0} - {3'd0, divisor_in};
                assign fits_single    = ~trial_single[26];
                assign fits_double    = ~trial_double[26];
                assign fits_triple    = ~trial_triple[26];
                assign digit          = {fits_double, fits_triple | (fits_single & ~fits_double)};
                assign remainder_next = fits_triple ? trial_triple[23:0] :
                                        fits_double ? trial_double[23:0] :
                                        fits_single ? trial_single[23:0] :
                                                      {remainder_in[21:0], 2'b00};

                wire                     divide_clk;
                reg [23:0]               divisor;
                reg [23:0]               remainder;
                reg [QUOTIENT_BITS-1:0]  quotient;

                hdrm_clock_gate u_gate_divide (
                    .clk         (clk),
                    .enable      (weight_enable[step+3]),
                    .test_enable (scan_en),
                    .gated_clk   (divide_clk)
                );

                always @(posedge divide_clk) begin
                    divisor   <= divisor_in;
                    remainder <= remainder_next;
                    quotient  <= {quotient_chain[16*step +: QUOTIENT_BITS-2], digit};
                end

                assign divisor_chain[24*(step+1) +: 24]   = divisor;
                assign remainder_chain[24*(step+1) +: 24] = remainder;
                assign quotient_chain[16*(step+1) +: 16]  = {{(16-QUOTIENT_BITS){1'b0}}, quotient};

            end

            // Stage 10 difference of the scaled small and the large sample
            wire [19:0] scaled_9;
            wire [20:0] difference;
            wire        difference_clk;
            reg  [20:0] stage10_difference;

            assign scaled_9   = scaled_chain[20*9 +: 20];
            assign difference = {1'b0, scaled_9} - {7'd0, large_9, 2'b00};

            hdrm_clock_gate u_gate_difference (
                .clk         (clk),
                .enable      (scaled_enable[9]),
                .test_enable (scan_en),
                .gated_clk   (difference_clk)
            );

            always @(posedge difference_clk) begin
                stage10_difference <= difference;
            end

            // ----------------------------------------------------------------
            // Stage 11: last quotient bit, rounding and upper product
            // ----------------------------------------------------------------

            wire [23:0] divisor_10;
            wire [23:0] remainder_10;
            wire [14:0] quotient_10;
            wire        last_fits_single;
            wire        last_fits_double;
            wire        last_fits_triple;
            wire        last_bit;
            wire        round_up;
            wire        divisor_zero;
            wire        weight_saturated;
            wire [1:0]  low_weight;

            assign divisor_10       = divisor_chain[24*DIVIDE_STAGES +: 24];
            assign remainder_10     = remainder_chain[24*DIVIDE_STAGES +: 24];
            assign quotient_10      = quotient_chain[16*DIVIDE_STAGES +: 15];
            assign last_fits_single = {2'd0, remainder_10, 2'b00} >= {4'd0, divisor_10};
            assign last_fits_double = {2'd0, remainder_10, 2'b00} >= {3'd0, divisor_10, 1'b0};
            assign last_fits_triple = {2'd0, remainder_10, 2'b00} >= {3'd0, divisor_10, 1'b0} + {4'd0, divisor_10};

            // The last bit and the round-half-up increment form one more
            // radix-4 digit. The increment is set when twice the final
            // remainder reaches D, that is for an odd digit.
            assign last_bit = last_fits_double;
            assign round_up = last_fits_triple | (last_fits_single & ~last_fits_double);

            // The weight is split as k = 2 q + w, with q the upper 15 quotient
            // bits and w the last bit plus the rounding increment, so the
            // product q d runs in parallel with the last step. D is zero only
            // when vL and vSp are both zero, where k must be zero. vSp = 0
            // alone divides to all ones and saturates to 65535.
            assign divisor_zero     = ~|divisor_10;
            assign weight_saturated = last_bit & round_up & (&quotient_10);
            assign low_weight       = divisor_zero ? 2'd0 : (weight_saturated ? 2'd1 : {1'b0, last_bit} + {1'b0, round_up});

            // A saturated pixel takes q = 32768 (k = 65536), which gives Sp.
            // The product is split over the two bytes of q.
            wire        [15:0] high_weight;
            wire signed [8:0]  high_weight_upper;
            wire signed [8:0]  high_weight_lower;
            wire signed [20:0] difference_signed;
            wire signed [28:0] upper_product;
            wire signed [28:0] lower_product;

            assign high_weight       = sat[10] ? 16'h8000 : {1'b0, quotient_10};
            assign high_weight_upper = {1'b0, high_weight[15:8]};
            assign high_weight_lower = {1'b0, high_weight[7:0]};
            assign difference_signed = stage10_difference;
            assign upper_product     = high_weight_upper * difference_signed;
            assign lower_product     = high_weight_lower * difference_signed;

            wire        weight_clk;
            wire        product_clk;
            reg  [1:0]  stage11_low_weight;
            reg         stage11_weight_zero;
            reg  [28:0] stage11_upper_product;
            reg  [28:0] stage11_lower_product;
            reg  [20:0] stage11_difference;

            hdrm_clock_gate u_gate_weight (
                .clk         (clk),
                .enable      (weight_enable[10]),
                .test_enable (scan_en),
                .gated_clk   (weight_clk)
            );

            hdrm_clock_gate u_gate_product (
                .clk         (clk),
                .enable      (scaled_enable[10]),
                .test_enable (scan_en),
                .gated_clk   (product_clk)
            );

            always @(posedge weight_clk) begin
                stage11_low_weight  <= low_weight;
                stage11_weight_zero <= divisor_zero;
            end

            always @(posedge product_clk) begin
                stage11_upper_product <= upper_product;
                stage11_lower_product <= lower_product;
                stage11_difference    <= stage10_difference;
            end

            // ----------------------------------------------------------------
            // Stage 12: merge
            // ----------------------------------------------------------------

            // Terms from banks held for a bypassed pixel are masked, so a
            // low-light pixel gives L4 and a saturated one Sp
            wire        merged_11;
            wire        high_kept;
            wire [37:0] upper_term;
            wire [37:0] lower_term;
            wire [37:0] difference_term;
            wire [37:0] difference_double_term;
            wire [37:0] merge_offset;
            wire [37:0] merge_sum;

            assign merged_11              = ~low[11] & ~sat[11];
            assign high_kept              = ~low[11] & ~(merged_11 & stage11_weight_zero);
            assign upper_term             = high_kept ? {stage11_upper_product, 9'd0} : 38'd0;
            assign lower_term             = high_kept ? {{8{stage11_lower_product[28]}}, stage11_lower_product, 1'b0} : 38'd0;
            assign difference_term        = (merged_11 & stage11_low_weight[0]) ? {{17{stage11_difference[20]}}, stage11_difference} : 38'd0;
            assign difference_double_term = (merged_11 & stage11_low_weight[1]) ? {{16{stage11_difference[20]}}, stage11_difference, 1'b0} : 38'd0;
            assign merge_offset           = {8'd0, large_11, 2'b00, 16'h8000};
            assign merge_sum              = upper_term + lower_term + difference_term + difference_double_term + merge_offset;

            reg [19:0] output_pixel;

            always @(posedge output_clk) begin
                output_pixel <= merge_sum[35:16];
            end

            assign mrg_pixel[20*lane +: 20] = output_pixel;

        end
    endgenerate

endmodule
