// ============================================================================
// sg13g2_slgcp_1.v
// Behavioural clock gate for scan simulation
// ============================================================================
// Yosys read_liberty skips the kit's integrated clock gate, so this stands in
// for it: a latch open while CLK is low, ANDed with CLK.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
