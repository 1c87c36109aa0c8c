// ============================================================================
// proof_top.sv
// Properties of the design and mutant pair
// ============================================================================

module proof_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         in_valid,
    input  wire         in_sof,
    input  wire         in_sol,
    input  wire         in_cfg,
    input  wire [11:0]  in_large,
    input  wire [11:0]  in_small,
    input  wire         test_mode,
    input  wire [9:0]   scan_in,
    input  wire [383:0] macro_data
);

    wire outputs_differ;
    wire pins_differ;
    wire cut_differ;
    wire position_valid;
    wire line_valid;
    wire line_cfg;
    wire line_sof;
    wire line_sol;
    wire line_open;

    // Scan shift is outside functional operation, so scan_en stays low
    hdrm_pair pair (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_sol         (in_sol),
        .in_cfg         (in_cfg),
        .in_large       (in_large),
        .in_small       (in_small),
        .scan_en        (1'b0),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .macro_data     (macro_data),
        .outputs_differ (outputs_differ),
        .pins_differ    (pins_differ),
        .cut_differ     (cut_differ),
        .position_valid (position_valid),
        .line_valid     (line_valid),
        .line_cfg       (line_cfg),
        .line_sof       (line_sof),
        .line_sol       (line_sol),
        .line_open      (line_open)
    );

    // ------------------------------------------------------------------------
    // Input stream
    // ------------------------------------------------------------------------

    // The pixel values of rows after a short line are undefined, so no line
    // starts before the previous one has all its beats
`ifdef LEGAL_LINES
    always @* begin
        assume (!(line_valid && !line_cfg && !line_sof && line_sol && line_open));
    end
`endif

    // ------------------------------------------------------------------------
    // Equivalence
    // ------------------------------------------------------------------------

    // The mutant's blend stage reads the design's column ratios, which is
    // sound while they equal its own at every load
    always @* begin
        assert (!outputs_differ);
        assert (!pins_differ);
        if (position_valid)
            assert (!cut_differ);
    end

endmodule
