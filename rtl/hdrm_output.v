// ============================================================================
// hdrm_output.v
// Output stream registers
// ============================================================================

module hdrm_output #(
    parameter LANES = 1
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    input  wire                mrg_valid,
    input  wire                mrg_sof,
    input  wire                mrg_sol,
    input  wire [20*LANES-1:0] mrg_pixel,

    output reg                 out_valid,
    output reg                 out_sof,
    output reg                 out_sol,
    output reg  [20*LANES-1:0] out_pixel
);

    wire flag_clk;
    wire pixel_clk;

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    hdrm_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (mrg_valid | out_valid),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sof   <= 1'b0;
            out_sol   <= 1'b0;
        end else begin
            out_valid <= mrg_valid;
            out_sof   <= mrg_valid & mrg_sof;
            out_sol   <= mrg_valid & mrg_sol;
        end
    end

    // ------------------------------------------------------------------------
    // Pixels
    // ------------------------------------------------------------------------

    // The pixel bank holds between beats, so it is only clocked on a beat
    hdrm_clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (mrg_valid),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    always @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pixel <= {20*LANES{1'b0}};
        end else begin
            out_pixel <= mrg_pixel;
        end
    end

endmodule
