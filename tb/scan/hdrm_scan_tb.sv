// ============================================================================
// hdrm_scan_tb.sv
// Scan flush of the stitched hdrm netlist
// ============================================================================
`timescale 1ns / 1ps

module hdrm_scan_tb;

  localparam int  CHAINS      = 10;
  localparam real HALF_PERIOD = 20.0;

  int cycles;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  [39:0]       out_pixel;
  wire               out_valid;
  wire               out_sof;
  wire               out_sol;

  logic [31:0] state [CHAINS];

  hdrm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_sof    (1'b0),
    .in_sol    (1'b0),
    .in_cfg    (1'b0),
    .in_large  (24'd0),
    .in_small  (24'd0),
    .out_valid (out_valid),
    .out_sof   (out_sof),
    .out_sol   (out_sol),
    .out_pixel (out_pixel),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Shift clock
  // ==========================================================================
  initial clk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Flush
  // ==========================================================================
  // Each chain gets its own xorshift32 stream. scan_out is sampled and the
  // next scan_in bit is driven on the falling edge, so a chain of N flops
  // returns bit k at sample k + N.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "missing +cycles=N");
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
    end

    rst_n     = 1'b1;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
      end
      $display("SHIFT %0d %03h %03h", cycle, scan_out,
               {state[9][0], state[8][0], state[7][0], state[6][0], state[5][0],
                state[4][0], state[3][0], state[2][0], state[1][0], state[0][0]});
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
      end
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
