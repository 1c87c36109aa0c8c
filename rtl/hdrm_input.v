// ============================================================================
// hdrm_input.v
// Input registers, beat classification and frame tracking
// ============================================================================

module hdrm_input #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                in_valid,
    input  wire                in_sof,
    input  wire                in_sol,
    input  wire                in_cfg,
    input  wire [12*LANES-1:0] in_large,
    input  wire [12*LANES-1:0] in_small,

    input  wire [10:0]         cfg_width,
    input  wire [10:0]         cfg_height,

    output wire                pixel_valid,
    output wire                pixel_sof,
    output wire                pixel_sol,
    output wire                pixel_last,
    output wire                pixel_final_line,
    output wire [10:0]         pixel_x,
    output wire [10:0]         pixel_y,
    output wire [12*LANES-1:0] pixel_large,
    output wire [12*LANES-1:0] pixel_small,

    output wire                cfg_write,
    output wire [7:0]          cfg_address,
    output wire [15:0]         cfg_data
);

    localparam [10:0] LANE_STEP = LANES;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    wire                sample_clk;
    reg                 valid_q;
    reg                 sof_q;
    reg                 sol_q;
    reg                 cfg_q;
    reg  [12*LANES-1:0] large_q;
    reg  [12*LANES-1:0] small_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
        end
    end

    // The port qualifier drives the gate directly, so no logic lies in front
    // of the sample bank and idle cycles leave it unclocked
    hdrm_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always @(posedge sample_clk) begin
        sof_q   <= in_sof;
        sol_q   <= in_sol;
        cfg_q   <= in_cfg;
        large_q <= in_large;
        small_q <= in_small;
    end

    // ------------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------------

    wire        track_clk;
    reg  [10:0] x_q;
    reg  [10:0] y_q;
    reg         line_open_q;
    reg         final_line_q;

    wire        pixel_beat  = valid_q & ~cfg_q;
    wire        frame_beat  = pixel_beat & sof_q;
    wire        line_beat   = pixel_beat & ~sof_q & sol_q;
    wire        next_beat   = pixel_beat & ~sof_q & ~sol_q;

    // final_line_q is set from reset to the first frame, so line starts are ignored until then
    wire        line_accept = line_beat & ~final_line_q;
    wire        next_accept = next_beat & line_open_q;

    wire [10:0] last_x      = cfg_width - LANE_STEP;
    wire [10:0] next_y      = y_q + 11'd1;
    wire        x_last      = (x_q == last_x);
    wire        next_final  = (next_y == cfg_height - 11'd1);

    assign pixel_valid      = frame_beat | line_accept | next_accept;
    assign pixel_sof        = frame_beat;
    assign pixel_sol        = frame_beat | line_accept;
    assign pixel_last       = next_accept & x_last;
    assign pixel_final_line = line_accept ? next_final : (next_accept & final_line_q);
    assign pixel_x          = pixel_sol ? 11'd0 : x_q;
    assign pixel_y          = frame_beat ? 11'd0 : (line_accept ? next_y : y_q);
    assign pixel_large      = large_q;
    assign pixel_small      = small_q;

    // ------------------------------------------------------------------------
    // Frame and line tracking
    // ------------------------------------------------------------------------

    hdrm_clock_gate u_track_gate (
        .clk         (clk),
        .enable      (pixel_beat),
        .test_enable (scan_en),
        .gated_clk   (track_clk)
    );

    always @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_q          <= 11'd0;
            y_q          <= 11'd0;
            line_open_q  <= 1'b0;
            final_line_q <= 1'b1;
        end else if (frame_beat) begin
            x_q          <= LANE_STEP;
            y_q          <= 11'd0;
            line_open_q  <= 1'b1;
            final_line_q <= 1'b0;
        end else if (line_accept) begin
            x_q          <= LANE_STEP;
            y_q          <= next_y;
            line_open_q  <= 1'b1;
            final_line_q <= next_final;
        end else if (line_beat) begin
            line_open_q  <= 1'b0;
        end else if (next_accept) begin
            x_q          <= x_q + LANE_STEP;
            line_open_q  <= ~x_last;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration beats
    // ------------------------------------------------------------------------

    assign cfg_write   = valid_q & cfg_q;
    assign cfg_address = small_q[11:4];
    assign cfg_data    = {small_q[3:0], large_q[11:0]};

endmodule
