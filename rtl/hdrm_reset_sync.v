// ============================================================================
// hdrm_reset_sync.v
// Reset synchroniser with test-mode bypass
// ============================================================================

module hdrm_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan needs direct control of every reset, so test mode bypasses both stages
    assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
