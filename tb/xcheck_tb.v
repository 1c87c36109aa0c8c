// ============================================================================
// xcheck_tb.v
// Unknown-state check of the outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Sizes and timing
    // ------------------------------------------------------------------------

    localparam LANES        = 1;
    localparam HALF_PERIOD  = 4.1665;
    localparam IDLE_CYCLES  = 200;
    localparam FRAME_WIDTH  = 8;
    localparam FRAME_HEIGHT = 4;
    localparam LINE_BEATS   = FRAME_WIDTH / LANES;
    localparam LINE_PERIOD  = 40;
    localparam DRAIN_CYCLES = 1000;
    localparam FRAME_BEATS  = FRAME_HEIGHT * LINE_BEATS;

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg                 clk;
    reg                 rst_n;
    reg                 in_valid;
    reg                 in_sof;
    reg                 in_sol;
    reg                 in_cfg;
    reg  [12*LANES-1:0] in_large;
    reg  [12*LANES-1:0] in_small;
    reg                 scan_en;
    reg                 test_mode;
    reg  [9:0]          scan_in;
    wire                out_valid;
    wire                out_sof;
    wire                out_sol;
    wire [20*LANES-1:0] out_pixel;
    wire [9:0]          scan_out;

    hdrm #(
        .LANES (LANES)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .in_sof    (in_sof),
        .in_sol    (in_sol),
        .in_cfg    (in_cfg),
        .in_large  (in_large),
        .in_small  (in_small),
        .out_valid (out_valid),
        .out_sof   (out_sof),
        .out_sol   (out_sol),
        .out_pixel (out_pixel),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clock
    // ------------------------------------------------------------------------

    initial clk = 1'b0;
    always #HALF_PERIOD clk = ~clk;

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    integer errors;
    integer cycle;
    integer beats;
    integer sof_beats;
    integer sol_beats;
    reg     checking;
    reg     data_seen;

    initial begin
        errors    = 0;
        cycle     = 0;
        beats     = 0;
        sof_beats = 0;
        sol_beats = 0;
        checking  = 1'b0;
        data_seen = 1'b0;
    end

    task count_clear;
        begin
            beats     = 0;
            sof_beats = 0;
            sol_beats = 0;
        end
    endtask

    // A quiet frame would leave the pixel check empty
    task count_check;
        input [8*24-1:0] what;
        begin
            if (beats != FRAME_BEATS || sof_beats != 1 || sol_beats != FRAME_HEIGHT) begin
                errors = errors + 1;
                $display("XCHECK: %0s, expected %0d beats, 1 out_sof, %0d out_sol, got %0d, %0d, %0d",
                         what, FRAME_BEATS, FRAME_HEIGHT, beats, sof_beats, sol_beats);
            end
        end
    endtask

    task report;
        input [8*24-1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("XCHECK: cycle %0d at %0.3f ns, %0s (valid=%b sof=%b sol=%b scan_out=%b pixel=%h)",
                         cycle, $realtime, what, out_valid, out_sof, out_sol, scan_out, out_pixel);
        end
    endtask

    task check_outputs;
        begin
            if (out_valid !== 1'b0 && out_valid !== 1'b1)
                report("out_valid unknown");
            if (out_sof !== 1'b0 && out_sof !== 1'b1)
                report("out_sof unknown");
            if (out_sol !== 1'b0 && out_sol !== 1'b1)
                report("out_sol unknown");
            if (^scan_out === 1'bx)
                report("scan_out unknown");
            if (^out_pixel === 1'bx)
                report("out_pixel unknown");

            // Nothing may leave before the first frame's output
            if (out_valid === 1'b1)
                data_seen = 1'b1;
            if (!data_seen && (out_valid !== 1'b0 || out_sof !== 1'b0 || out_sol !== 1'b0))
                report("flag high before data");

            if (out_valid === 1'b1)
                beats = beats + 1;
            if (out_valid === 1'b1 && out_sof === 1'b1)
                sof_beats = sof_beats + 1;
            if (out_valid === 1'b1 && out_sol === 1'b1)
                sol_beats = sol_beats + 1;
        end
    endtask

    // Outputs change after the rising edge, so they are sampled mid-cycle
    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            check_outputs;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    task idle;
        input integer count;
        integer index;
        begin
            for (index = 0; index < count; index = index + 1) begin
                @(negedge clk);
                in_valid = 1'b0;
                in_sof   = 1'b0;
                in_sol   = 1'b0;
                in_cfg   = 1'b0;
            end
        end
    endtask

    task config_write;
        input [7:0]  address;
        input [15:0] data;
        begin
            @(negedge clk);
            in_valid = 1'b1;
            in_cfg   = 1'b1;
            in_sof   = 1'b0;
            in_sol   = 1'b0;
            in_large = {{12*(LANES-1){1'b0}}, data[11:0]};
            in_small = {{12*(LANES-1){1'b0}}, address, data[15:12]};
        end
    endtask

    // A line period of beats and blanking. The cycle reset_at, if any, holds
    // rst_n low, and the output must be running at it and stop at once.
    task send_line;
        input integer line;
        input integer reset_at;
        integer at;
        integer lane;
        begin
            for (at = 0; at < LINE_PERIOD; at = at + 1) begin
                @(negedge clk);
                rst_n    = 1'b1;
                in_valid = (at < LINE_BEATS);
                in_cfg   = 1'b0;
                in_sof   = (line == 0 && at == 0);
                in_sol   = (at == 0);
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    in_large[12*lane +: 12] = 12'h100 + 16 * line + LANES * at + lane;
                    in_small[12*lane +: 12] = 12'h010 + 16 * line + LANES * at + lane;
                end
                if (at == reset_at) begin
                    if (out_valid !== 1'b1)
                        report("no output beat at reset");
                    rst_n = 1'b0;
                    #1;
                    if (out_valid !== 1'b0 || out_sof !== 1'b0 || out_sol !== 1'b0
                        || out_pixel !== {20*LANES{1'b0}})
                        report("outputs not reset");
                    count_clear;
                end
            end
        end
    endtask

    task configure;
        begin
            config_write(8'h00, FRAME_WIDTH);
            config_write(8'h01, FRAME_HEIGHT);
            config_write(8'h02, 16'd64);
            config_write(8'h03, 16'd4000);
        end
    endtask

    task send_frame;
        input integer reset_line;
        input integer reset_at;
        integer line;
        begin
            for (line = 0; line < FRAME_HEIGHT; line = line + 1)
                send_line(line, line == reset_line ? reset_at : -1);
            @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    initial begin
        rst_n     = 1'b0;
        in_valid  = 1'b0;
        in_sof    = 1'b0;
        in_sol    = 1'b0;
        in_cfg    = 1'b0;
        in_large  = {12*LANES{1'b0}};
        in_small  = {12*LANES{1'b0}};
        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = 10'd0;

        // The reset is asynchronous, so the outputs must be known before any edge
        #1;
        check_outputs;
        checking = 1'b1;

        // Minimum reset: low across two rising edges
        @(posedge clk);
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        idle(IDLE_CYCLES);
        configure;
        idle(8);
        send_frame(-1, -1);
        idle(DRAIN_CYCLES);
        count_check("first frame");

        // Test mode: a one-cycle reset while row 1 leaves
        test_mode = 1'b1;
        idle(8);
        send_frame(2, LINE_BEATS + 20);
        idle(DRAIN_CYCLES);
        if (beats != 0) begin
            errors = errors + 1;
            $display("XCHECK: %0d output beats after a reset in mid-frame", beats);
        end

        // The bypass releases the block at once, so the write in the first
        // cycle after a one-cycle reset takes effect
        count_clear;
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        configure;
        idle(8);
        send_frame(-1, -1);
        idle(DRAIN_CYCLES);
        count_check("test-mode frame");

        // Back in functional mode, after a normal reset
        test_mode = 1'b0;
        idle(8);
        count_clear;
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        idle(2);
        configure;
        idle(8);
        send_frame(-1, -1);
        idle(DRAIN_CYCLES);
        count_check("frame after test mode");

        $display("XCHECK: %0d cycles checked, %0d output beats, %0d errors", cycle, beats, errors);
        if (errors == 0) begin
            $display("XCHECK PASS");
            $finish;
        end else begin
            $display("XCHECK FAIL");
            $fatal(1);
        end
    end

endmodule
