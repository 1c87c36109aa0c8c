// ============================================================================
// hdrm_tb.sv
// Self-checking top-level testbench of the HDR combiner
// ============================================================================
`timescale 1ns / 1ps

module hdrm_tb;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int LANES          = 1;
  localparam int STIM_DEPTH     = 1 << 20;
  localparam int EXPECT_DEPTH   = 1 << 20;
  localparam int MARK_DEPTH     = 256;
  localparam int ROW_DEPTH      = 2048;
  localparam int PREROLL        = 3;
  localparam int RELEASE_CYCLES = 2;
  localparam int LATENCY_SLACK  = 32;
  localparam int STALL_LIMIT    = 200000;
  localparam int OVERRUN_LIMIT  = 10000;
  localparam int FAIL_LIMIT     = 10;
  localparam int WIDTH_RESET    = 1920;
  localparam int HEIGHT_RESET   = 1536;

  localparam logic [71:0] STIM_END   = {72{1'b1}};
  localparam logic [43:0] EXPECT_END = {44{1'b1}};
  localparam logic [39:0] MARK_END   = {40{1'b1}};

  // The case files have room for two lanes, and the bits of absent lanes are zero
  localparam logic [23:0] SAMPLE_LANES = {24{1'b1}} >> (24 - 12 * LANES);
  localparam logic [39:0] PIXEL_LANES  = {40{1'b1}} >> (40 - 20 * LANES);

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                clk;
  logic                rst_n;
  logic                test_mode;
  logic                in_valid;
  logic                in_sof;
  logic                in_sol;
  logic                in_cfg;
  logic [12*LANES-1:0] in_large;
  logic [12*LANES-1:0] in_small;
  logic                out_valid;
  logic                out_sof;
  logic                out_sol;
  logic [20*LANES-1:0] out_pixel;
  logic [9:0]          scan_out;

  hdrm dut (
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
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .scan_in   (10'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  // case files
  logic [71:0] stim_mem    [STIM_DEPTH];
  logic [43:0] expect_mem  [EXPECT_DEPTH];
  logic [39:0] mark_mem    [MARK_DEPTH];
  int          expect_row  [EXPECT_DEPTH];
  int          expect_beat [EXPECT_DEPTH];
  string       case_name;
  real         period_ns;
  int          stim_lines;
  int          stim_cycles;
  int          expect_lines;
  int          mark_lines;
  int          end_cycle;
  int          power_start_cycle;
  int          power_end_cycle;

  // stimulus
  bit          ready;
  bit          finished;
  int          cycle;
  int          stim_index;
  int          repeat_left;
  int          last_progress;
  logic [71:0] word;

  // expected stream
  int fails;
  int expect_index;
  int beats_checked;
  int optional_matched;
  int optional_skipped;

  // reset
  bit                  in_reset;
  int                  release_age;
  int                  release_cycles;
  bit                  frame_since_reset;
  logic [20*LANES-1:0] held_pixel;

  // input frames and lines as the block accepts them
  int shadow_width;
  int shadow_height;
  int input_frame;
  int input_line;
  int frame_start  [$];
  int frame_width  [$];
  int frame_height [$];
  int frame_line0  [$];
  int frame_lines  [$];
  int line_first   [$];
  int line_last    [$];
  int line_beats   [$];

  // output rows
  bit row_open;
  bit row_cut;
  bit row_long;
  int out_row;
  int row_number;
  int row_frame;
  int row_first;
  int row_last;
  int row_beats;
  int row_cycle [ROW_DEPTH];

  // figures
  longint pixels_total;
  longint span_total;
  int     latency_checked;
  int     latency_exempt;
  int     latency_undecided;
  int     latency_worst;
  bit     latency_seen;

  // ==========================================================================
  // Messages
  // ==========================================================================
  task automatic setup_fail(input string message);
    $display("BENCH FAIL setup: %s", message);
    $fatal(1, "BENCH FAIL setup");
  endtask

  task automatic fail_at(input int at, input string message);
    $display("BENCH FAIL cycle %0d: %s", at, message);
    fails = fails + 1;
    if (fails >= FAIL_LIMIT) begin
      $display("hdrm_tb: stopped after %0d failures", fails);
      finish_run(1'b1);
    end
  endtask

  task automatic fail(input string message);
    fail_at(cycle, message);
  endtask

  function automatic string beat_text(input logic [43:0] value);
    string text;
    text = $sformatf("sof %0d sol %0d", value[41], value[40]);
    for (int lane = LANES - 1; lane >= 0; lane--)
      text = {text, $sformatf(" lane%0d 0x%05h", lane, value[20*lane +: 20])};
    return text;
  endfunction

  function automatic string line_text(input int index);
    string kind;
    kind = "";
    if (expect_mem[index][43])
      kind = " optional";
    return $sformatf("row %0d beat %0d, expect word %0d%s", expect_row[index], expect_beat[index], index, kind);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  // $readmemh aborts on a file longer than its array, so lines are counted first
  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) != 0)
      lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic check_size(input string path, input int depth);
    int lines;
    lines = count_lines(path);
    if (lines < 0)
      setup_fail($sformatf("cannot open %s", path));
    if (lines > depth)
      setup_fail($sformatf("%s has %0d lines, more than the bench's %0d", path, lines, depth));
  endtask

  task automatic load_case();
    string dir;
    string path;
    int    leading_reset;
    bit    leading;

    if (!$value$plusargs("case=%s", case_name))
      setup_fail("no +case=NAME given");
    dir = "tests/cases";
    void'($value$plusargs("case_dir=%s", dir));

    // stimulus
    path = {dir, "/", case_name, ".stim"};
    check_size(path, STIM_DEPTH);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '0;
    $readmemh(path, stim_mem);
    stim_lines = -1;
    for (int i = 0; i < STIM_DEPTH && stim_lines < 0; i++) begin
      if (stim_mem[i] == STIM_END)
        stim_lines = i;
    end
    if (stim_lines < 0)
      setup_fail($sformatf("%s has no end line", path));
    stim_cycles   = 0;
    leading_reset = 0;
    leading       = 1'b1;
    for (int i = 0; i < stim_lines; i++) begin
      if (stim_mem[i][50:49] != 2'd0 || (stim_mem[i][47:24] & ~SAMPLE_LANES) != '0
          || (stim_mem[i][23:0] & ~SAMPLE_LANES) != '0)
        setup_fail($sformatf("%s line %0d has reserved bits set: %h", path, i, stim_mem[i]));
      if (leading && !stim_mem[i][55])
        leading_reset += int'(stim_mem[i][71:56]) + 1;
      else
        leading = 1'b0;
      stim_cycles += int'(stim_mem[i][71:56]) + 1;
    end
    if (leading_reset < 4)
      setup_fail($sformatf("%s starts with %0d reset cycles, fewer than 4", path, leading_reset));

    // expected beats
    path = {dir, "/", case_name, ".expect"};
    check_size(path, EXPECT_DEPTH);
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = '0;
    $readmemh(path, expect_mem);
    expect_lines = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_lines < 0; i++) begin
      if (expect_mem[i] == EXPECT_END)
        expect_lines = i;
    end
    if (expect_lines < 0)
      setup_fail($sformatf("%s has no end line", path));
    for (int i = 0; i < expect_lines; i++) begin
      if (expect_mem[i][42] || (expect_mem[i][39:0] & ~PIXEL_LANES) != '0)
        setup_fail($sformatf("%s line %0d has reserved bits set: %h", path, i, expect_mem[i]));
      if (expect_mem[i][41]) begin
        expect_row[i]  = 0;
        expect_beat[i] = 0;
      end else if (expect_mem[i][40]) begin
        expect_row[i]  = (i == 0) ? -1 : expect_row[i-1] + 1;
        expect_beat[i] = 0;
      end else begin
        expect_row[i]  = (i == 0) ? -1 : expect_row[i-1];
        expect_beat[i] = (i == 0) ? -1 : expect_beat[i-1] + 1;
      end
    end

    // markers
    path = {dir, "/", case_name, ".mark"};
    check_size(path, MARK_DEPTH);
    for (int i = 0; i < MARK_DEPTH; i++)
      mark_mem[i] = '0;
    $readmemh(path, mark_mem);
    mark_lines = -1;
    for (int i = 0; i < MARK_DEPTH && mark_lines < 0; i++) begin
      if (mark_mem[i] == MARK_END)
        mark_lines = i;
    end
    if (mark_lines < 0)
      setup_fail($sformatf("%s has no end line", path));
    end_cycle         = -1;
    power_start_cycle = -1;
    power_end_cycle   = -1;
    for (int i = 0; i < mark_lines; i++) begin
      case (mark_mem[i][39:32])
        8'h01:   power_start_cycle = int'(mark_mem[i][31:0]);
        8'h02:   power_end_cycle   = int'(mark_mem[i][31:0]);
        8'h03:   if (end_cycle < 0 || int'(mark_mem[i][31:0]) < end_cycle)
                   end_cycle = int'(mark_mem[i][31:0]);
        default: setup_fail($sformatf("%s line %0d has unknown code %h", path, i, mark_mem[i][39:32]));
      endcase
    end
    if (end_cycle <= 0)
      setup_fail($sformatf("%s has no end-of-run marker", path));
    if (power_start_cycle >= end_cycle || power_end_cycle >= end_cycle)
      setup_fail($sformatf("%s has a power marker after the end of the run", path));
    if (power_start_cycle >= 0 && power_end_cycle >= 0 && power_end_cycle < power_start_cycle)
      setup_fail($sformatf("%s ends its power window before it starts", path));
  endtask

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================
  initial begin
    ready             = 1'b0;
    finished          = 1'b0;
    clk               = 1'b0;
    rst_n             = 1'b1;
    test_mode         = 1'b0;
    in_valid          = 1'b0;
    in_sof            = 1'b0;
    in_sol            = 1'b0;
    in_cfg            = 1'b0;
    in_large          = '0;
    in_small          = '0;
    fails             = 0;
    expect_index      = 0;
    beats_checked     = 0;
    optional_matched  = 0;
    optional_skipped  = 0;
    in_reset          = 1'b0;
    release_age       = 0;
    release_cycles    = RELEASE_CYCLES;
    frame_since_reset = 1'b0;
    held_pixel        = '0;
    shadow_width      = WIDTH_RESET;
    shadow_height     = HEIGHT_RESET;
    input_frame       = -1;
    input_line        = 0;
    row_open          = 1'b0;
    row_cut           = 1'b0;
    row_long          = 1'b0;
    out_row           = -1;
    pixels_total      = 0;
    span_total        = 0;
    latency_checked   = 0;
    latency_exempt    = 0;
    latency_undecided = 0;
    latency_worst     = 0;
    latency_seen      = 1'b0;

    period_ns = 8.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0)
      setup_fail("+period_ns must be positive");
    load_case();
    $display("hdrm_tb: case %s, %0d stimulus lines over %0d cycles, %0d expected beats, end at cycle %0d, period %0.3f ns",
             case_name, stim_lines, stim_cycles, expect_lines, end_cycle, period_ns);

    cycle         = -PREROLL - 1;
    stim_index    = 0;
    repeat_left   = 0;
    last_progress = 0;
    ready         = 1'b1;
    fork
      begin
        #((end_cycle + PREROLL + OVERRUN_LIMIT + 1) * period_ns);
        fail($sformatf("watchdog: the run passed its end marker at cycle %0d by %0d cycles", end_cycle,
                       OVERRUN_LIMIT));
        finish_run(1'b1);
      end
    join_none
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A few edges with rst_n high come before the file, so that the reset in its
  // first words falls on a released synchroniser. Gate-level runs start from
  // random flop values and would otherwise see no reset edge.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle >= 0) begin
      if (cycle == power_start_cycle)
        $display("FIGURE power_start_ns %0.3f", $realtime);
      if (cycle == power_end_cycle)
        $display("FIGURE power_end_ns %0.3f", $realtime);

      if (repeat_left > 0) begin
        repeat_left = repeat_left - 1;
      end else if (stim_index < stim_lines) begin
        word          = stim_mem[stim_index];
        stim_index    = stim_index + 1;
        repeat_left   = int'(word[71:56]);
        last_progress = cycle;
        rst_n     <= word[55];
        in_valid  <= word[54];
        in_cfg    <= word[53];
        in_sof    <= word[52];
        in_sol    <= word[51];
        test_mode <= word[48];
        in_small  <= word[24 +: 12*LANES];
        in_large  <= word[0 +: 12*LANES];
      end else begin
        rst_n    <= 1'b1;
        in_valid <= 1'b0;
        in_cfg   <= 1'b0;
        in_sof   <= 1'b0;
        in_sol   <= 1'b0;
        in_small <= '0;
        in_large <= '0;
      end
    end
  end

  // ==========================================================================
  // Expected stream
  // ==========================================================================
  task automatic skip_optional();
    while (expect_index < expect_lines && expect_mem[expect_index][43]) begin
      expect_index     = expect_index + 1;
      optional_skipped = optional_skipped + 1;
    end
  endtask

  // An optional line that does not match ends its group
  task automatic compare_beat();
    logic [41:0] actual;
    logic [43:0] expected;
    string       text;

    actual = {out_sof, out_sol, 40'(out_pixel)};
    if (expect_index < expect_lines && expect_mem[expect_index][43]) begin
      if (expect_mem[expect_index][41:0] == actual) begin
        expect_index     = expect_index + 1;
        optional_matched = optional_matched + 1;
        return;
      end
      skip_optional();
    end
    if (expect_index >= expect_lines) begin
      fail($sformatf("unexpected beat after the last expected one, output row %0d beat %0d: %s",
                     out_row, row_beats - 1, beat_text({2'b00, actual})));
      return;
    end

    expected = expect_mem[expect_index];
    if (expected[41:0] != actual) begin
      text = $sformatf("beat mismatch at %s:", line_text(expect_index));
      if (expected[41:40] != actual[41:40])
        text = {text, $sformatf(" sof/sol expected %0d/%0d actual %0d/%0d", expected[41], expected[40],
                                actual[41], actual[40])};
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected[20*lane +: 20] != actual[20*lane +: 20])
          text = {text, $sformatf(" x %0d expected 0x%05h actual 0x%05h", LANES * expect_beat[expect_index] + lane,
                                  expected[20*lane +: 20], actual[20*lane +: 20])};
      end
      fail(text);
    end else begin
      beats_checked = beats_checked + 1;
    end
    expect_index = expect_index + 1;
  endtask

  // ==========================================================================
  // Input frames
  // ==========================================================================
  function automatic int clamp_width(input logic [15:0] data);
    int width;
    width = int'({data[10:2], 2'b00});
    if (width < 8)
      width = 8;
    if (width > 1920)
      width = 1920;
    return width;
  endfunction

  function automatic int clamp_height(input logic [15:0] data);
    int height;
    height = int'(data[10:0]);
    if (height < 2)
      height = 2;
    if (height > 1536)
      height = 1536;
    return height;
  endfunction

  task automatic track_input();
    int index;
    if (!rst_n || release_age <= release_cycles || !in_valid)
      return;

    // configuration write
    if (in_cfg) begin
      if (in_small[11:4] == 8'h00)
        shadow_width = clamp_width({in_small[3:0], in_large[11:0]});
      if (in_small[11:4] == 8'h01)
        shadow_height = clamp_height({in_small[3:0], in_large[11:0]});
      return;
    end

    // frame start
    if (in_sof) begin
      if (row_open)
        row_cut = 1'b1;
      frame_start.push_back(cycle);
      frame_width.push_back(shadow_width);
      frame_height.push_back(shadow_height);
      frame_line0.push_back(line_first.size());
      frame_lines.push_back(1);
      line_first.push_back(cycle);
      line_last.push_back(cycle);
      line_beats.push_back(1);
      input_frame       = frame_start.size() - 1;
      input_line        = 0;
      frame_since_reset = 1'b1;
      return;
    end
    if (input_frame < 0)
      return;

    // line start and later beats
    if (in_sol) begin
      input_line = input_line + 1;
      if (input_line >= frame_height[input_frame])
        return;
      line_first.push_back(cycle);
      line_last.push_back(cycle);
      line_beats.push_back(1);
      frame_lines[input_frame] = frame_lines[input_frame] + 1;
    end else if (input_line < frame_height[input_frame]) begin
      index = line_beats.size() - 1;
      if (line_beats[index] < frame_width[input_frame] / LANES) begin
        line_beats[index] = line_beats[index] + 1;
        line_last[index]  = cycle;
      end
    end
  endtask

  function automatic bit line_complete(input int frame, input int line);
    int index;
    if (line < 0 || line >= frame_lines[frame])
      return 1'b0;
    index = frame_line0[frame] + line;
    return line_beats[index] == frame_width[frame] / LANES;
  endfunction

  function automatic bit line_packed(input int frame, input int line);
    int index;
    if (!line_complete(frame, line))
      return 1'b0;
    index = frame_line0[frame] + line;
    return line_last[index] - line_first[index] + 1 == line_beats[index];
  endfunction

  function automatic int line_start(input int frame, input int line);
    return line_first[frame_line0[frame] + line];
  endfunction

  // ==========================================================================
  // Output rows
  // ==========================================================================
  task automatic open_row(input int first);
    row_open   = 1'b1;
    row_cut    = 1'b0;
    row_long   = 1'b0;
    row_number = out_row;
    row_frame  = input_frame;
    row_first  = first;
    row_last   = first;
    row_beats  = 0;
    if (row_frame >= 0 && row_number >= frame_height[row_frame])
      fail($sformatf("output row %0d is beyond HEIGHT %0d of the frame started at cycle %0d",
                     row_number, frame_height[row_frame], frame_start[row_frame]));
  endtask

  task automatic add_row_beat(input int now);
    if (row_beats < ROW_DEPTH)
      row_cycle[row_beats] = now;
    row_beats = row_beats + 1;
    row_last  = now;
    if (row_frame >= 0 && !row_long && row_beats > frame_width[row_frame] / LANES) begin
      row_long = 1'b1;
      fail($sformatf("output row %0d has more than WIDTH/LANES = %0d beats", row_number,
                     frame_width[row_frame] / LANES));
    end
  endtask

  // The row maps to its row number in the latest input frame started before
  // its first beat. A row whose window holds a short line, or whose own or
  // next line came with gaps, has no latency or throughput limit.
  task automatic close_row(input bit cut);
    int frame;
    int height;
    int per_line;
    int period;
    int latency;
    int excess;
    int pixels;
    int span;
    bit last;
    bit exempt;

    if (!row_open)
      return;
    row_open     = 1'b0;
    cut          = cut | row_cut;
    pixels       = row_beats * LANES;
    span         = row_last - row_first + 1;
    pixels_total += longint'(pixels);
    span_total   += longint'(span);

    // mapping
    frame = row_frame;
    if (frame < 0 || row_number < 0) begin
      latency_undecided += pixels;
      return;
    end
    height   = frame_height[frame];
    per_line = frame_width[frame] / LANES;
    last     = (row_number == height - 1);
    if (!cut && row_beats < per_line)
      fail($sformatf("output row %0d ended after %0d beats, WIDTH/LANES is %0d", row_number, row_beats, per_line));
    if (row_number >= frame_lines[frame] || (!last && row_number + 1 >= frame_lines[frame])
        || (last && row_number == 0)) begin
      latency_undecided += pixels;
      return;
    end

    // exemptions
    exempt = 1'b0;
    for (int line = row_number - 2; line <= row_number + 1; line++) begin
      if (line >= 0 && line < height && !line_complete(frame, line))
        exempt = 1'b1;
    end
    if (last)
      exempt |= !line_packed(frame, row_number - 1) || !line_packed(frame, row_number);
    else
      exempt |= !line_packed(frame, row_number) || !line_packed(frame, row_number + 1);
    if (exempt) begin
      latency_exempt += pixels;
      return;
    end

    // throughput
    if (!cut && span != row_beats)
      fail($sformatf("output row %0d of %0d beats took %0d cycles from cycle %0d, from lines sent in consecutive cycles",
                     row_number, row_beats, span, row_first));

    // latency
    if (last)
      period = line_start(frame, row_number) - line_start(frame, row_number - 1);
    else
      period = line_start(frame, row_number + 1) - line_start(frame, row_number);
    for (int beat = 0; beat < row_beats && beat < per_line && beat < ROW_DEPTH; beat++) begin
      latency = row_cycle[beat] - (line_start(frame, row_number) + beat);
      excess  = latency - period;
      if (!latency_seen || excess > latency_worst)
        latency_worst = excess;
      latency_seen    = 1'b1;
      latency_checked += LANES;
      if (excess > LATENCY_SLACK)
        fail_at(row_cycle[beat], $sformatf("latency of row %0d beat %0d (x %0d to %0d) is %0d cycles, line period %0d plus %0d allowed",
                                           row_number, beat, LANES * beat, LANES * beat + LANES - 1, latency, period,
                                           LATENCY_SLACK));
    end
  endtask

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================
  task automatic track_reset();
    if (!rst_n && !in_reset) begin
      close_row(1'b1);
      out_row           = -1;
      input_frame       = -1;
      frame_since_reset = 1'b0;
      shadow_width      = WIDTH_RESET;
      shadow_height     = HEIGHT_RESET;
      held_pixel        = '0;
      skip_optional();
      if (expect_index < expect_lines && !expect_mem[expect_index][41])
        fail($sformatf("reset asserted before the mandatory beat at %s", line_text(expect_index)));
    end
    in_reset = !rst_n;

    // In test mode rst_n bypasses the synchroniser, so the block accepts the
    // beat of the first cycle after the release
    if (!rst_n) begin
      release_age    = 0;
      release_cycles = test_mode ? 0 : RELEASE_CYCLES;
    end else if (release_age <= release_cycles) begin
      release_age = release_age + 1;
    end
  endtask

  task automatic check_output();
    if (!out_valid) begin
      if (out_sof || out_sol)
        fail($sformatf("out_sof %0d out_sol %0d while out_valid is low", out_sof, out_sol));
      if (release_age > release_cycles && out_pixel != held_pixel)
        fail($sformatf("out_pixel changed from 0x%010h to 0x%010h while out_valid is low", held_pixel, out_pixel));
      return;
    end

    last_progress = cycle;
    held_pixel    = out_pixel;
    if (release_age <= release_cycles)
      fail($sformatf("out_valid high while rst_n is low or in the %0d cycles after its release", release_cycles));
    else if (!frame_since_reset)
      fail("out_valid high before the first in_sof after reset");

    // row structure
    if (out_sof && !out_sol)
      fail("out_sof without out_sol");
    if (out_sof || out_sol) begin
      close_row(1'b0);
      if (out_sof)
        out_row = 0;
      else if (out_row >= 0)
        out_row = out_row + 1;
      else
        fail("out_sol before any out_sof since reset");
      open_row(cycle);
    end else if (!row_open) begin
      fail("out_valid beat without out_sol at the start of its row");
    end
    if (row_open)
      add_row_beat(cycle);

    compare_beat();
  endtask

  // Inputs and outputs are sampled mid-cycle, away from the edges
  always @(negedge clk) begin
    if (ready && !finished && cycle >= 0) begin
      track_reset();
      check_output();
      track_input();
      if (cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no stimulus or output progress since cycle %0d", last_progress));
      if (cycle >= end_cycle - 1)
        finish_run(1'b0);
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run(input bit stopped);
    int missing;
    if (finished)
      return;
    finished = 1'b1;
    if (!stopped) begin
      close_row(1'b0);
      skip_optional();
      missing = expect_lines - expect_index;
      if (missing > 0)
        fail($sformatf("%0d expected beats missing at the end marker, the first at %s: %s", missing,
                       line_text(expect_index), beat_text(expect_mem[expect_index])));
    end

    $display("FIGURE cycles %0d", stopped ? cycle + 1 : end_cycle);
    if (span_total > 0)
      $display("FIGURE pixels_per_cycle %0.3f", real'(pixels_total) / real'(span_total));
    if (latency_seen)
      $display("FIGURE latency_max_cycles %0d", latency_worst);
    $display("hdrm_tb: %0d beats checked, %0d optional beats matched, %0d optional beats skipped",
             beats_checked, optional_matched, optional_skipped);
    $display("hdrm_tb: %0d input frames, %0d output pixels over %0d row cycles", frame_start.size(), pixels_total,
             span_total);
    $display("hdrm_tb: latency checked on %0d pixels, %0d exempt after short or gapped lines, %0d not decidable",
             latency_checked, latency_exempt, latency_undecided);
    if (latency_seen)
      $display("hdrm_tb: worst latency is the line period plus %0d cycles, limit %0d", latency_worst, LATENCY_SLACK);
    if (fails == 0 && !stopped) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d checks failed", fails > 0 ? fails : 1);
      $fatal(1, "BENCH FAIL");
    end
  endtask

endmodule
