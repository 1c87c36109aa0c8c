// ============================================================================
// hdrm_sram_256x64.v
// 256x64 single-port SRAM with read capture register
// ============================================================================

module hdrm_sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        select,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire        macro_select;
    wire [63:0] macro_read_data;
    wire        capture_clk;
    reg         read_pending;

    // The SRAMs are deselected during scan shift
    assign macro_select = select & ~scan_en;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_select),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
    );

    // Read capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= macro_select & ~write;
        end
    end

    hdrm_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // The read takes most of the period, so the word is captured at the pins
    always @(posedge capture_clk) begin
        read_data <= macro_read_data;
    end

endmodule
