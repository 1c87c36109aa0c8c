// ============================================================================
// hdrm_line_buffer.v
// Line buffers, 3x3 window, border mirroring and line timer
// ============================================================================

module hdrm_line_buffer #(
    parameter LANES = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 pixel_valid,
    input  wire                 pixel_sof,
    input  wire                 pixel_sol,
    input  wire                 pixel_last,
    input  wire                 pixel_final_line,
    input  wire [10:0]          pixel_x,
    input  wire [10:0]          pixel_y,
    input  wire [12*LANES-1:0]  pixel_large,
    input  wire [12*LANES-1:0]  pixel_small,

    input  wire [10:0]          cfg_width,
    input  wire [10:0]          cfg_height,

    output reg                  win_valid,
    output reg                  win_sof,
    output reg                  win_sol,
    output reg                  win_eol,
    output reg  [10:0]          win_x,
    output reg  [10:0]          win_y,
    output reg  [108*LANES-1:0] win_small,
    output reg  [12*LANES-1:0]  win_large
);

    localparam [10:0] LANE_STEP  = LANES;
    localparam [1:0]  WORD_LAST  = (LANES == 1) ? 2'd3 : 2'd2;
    localparam        SLOT_SHIFT = LANES / 2;
    localparam        HELD       = 12 * (4 - LANES);
    localparam        BEAT       = 12 * LANES;
    localparam        SPAN       = 12 * (LANES + 2);

    genvar lane;
    genvar row;
    genvar field;

    // ------------------------------------------------------------------------
    // Line timer
    // ------------------------------------------------------------------------

    wire        count_clk;
    wire        period_clk;
    wire        timer_clk;
    reg  [15:0] period_count;
    reg  [15:0] period;
    reg         counting;
    reg         armed;
    reg         running;
    reg         role;
    reg  [10:0] virtual_x;
    reg  [5:0]  tail_count;

    wire [10:0] last_x       = cfg_width - LANE_STEP;
    wire        line_start   = pixel_valid & pixel_sol;
    wire        final_start  = line_start & pixel_final_line;
    wire        final_done   = pixel_valid & pixel_last & pixel_final_line;
    wire [16:0] period_next  = {1'b0, period_count} + 17'd1;
    wire        period_full  = &period_count;

    // The last row starts P cycles after the last line's first beat, and no
    // earlier than a next line could after the last beat. Its words must be
    // written first, and the ratio interpolator needs a horizontal blanking
    // to fetch the row's tiles.
    wire        tail_done    = tail_count[5];
    wire        launch       = armed & tail_done & (period_next >= {1'b0, period}) & ~pixel_sof;
    wire        virtual_beat = running & ~pixel_sof;
    wire        virtual_last = (virtual_x == last_x);
    wire        virtual_stop = virtual_beat & virtual_last;

    // Line period counter
    hdrm_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (line_start | (counting & ~period_full)),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_count <= 16'd0;
        end else if (line_start) begin
            period_count <= 16'd1;
        end else begin
            period_count <= period_next[15:0];
        end
    end

    // Period of the last two lines
    hdrm_clock_gate u_period_gate (
        .clk         (clk),
        .enable      (final_start),
        .test_enable (scan_en),
        .gated_clk   (period_clk)
    );

    always @(posedge period_clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= 16'd0;
        end else begin
            period <= period_count;
        end
    end

    // Last row sequencing and buffer roles
    wire beat_line_start = line_start | (virtual_beat & (virtual_x == 11'd0));
    wire beat_role       = role ^ beat_line_start;

    hdrm_clock_gate u_timer_gate (
        .clk         (clk),
        .enable      (line_start | final_done | armed | running),
        .test_enable (scan_en),
        .gated_clk   (timer_clk)
    );

    always @(posedge timer_clk or negedge rst_n) begin
        if (!rst_n) begin
            counting   <= 1'b0;
            armed      <= 1'b0;
            running    <= 1'b0;
            role       <= 1'b0;
            virtual_x  <= 11'd0;
            tail_count <= 6'd0;
        end else begin
            counting   <= (counting | line_start) & ~launch;
            armed      <= (armed | final_done) & ~launch & ~pixel_sof;
            running    <= (running | launch) & ~virtual_stop & ~pixel_sof;
            role       <= beat_role;
            virtual_x  <= launch ? 11'd0 : (virtual_beat ? virtual_x + LANE_STEP : virtual_x);
            tail_count <= final_done ? 6'd1 : ((armed & ~tail_done) ? tail_count + 6'd1 : tail_count);
        end
    end

    // ------------------------------------------------------------------------
    // Beat descriptor
    // ------------------------------------------------------------------------

    // Line 0 only fills the buffers. Every later line and the last row give
    // one window token a beat.
    wire        beat_token         = (pixel_valid & (pixel_y != 11'd0)) | virtual_beat;
    wire [10:0] beat_x             = pixel_valid ? pixel_x : virtual_x;
    wire [10:0] beat_y             = pixel_valid ? pixel_y : cfg_height;
    wire        beat_first         = pixel_valid ? pixel_sol : (virtual_x == 11'd0);
    wire        beat_last          = pixel_valid ? pixel_last : virtual_last;
    wire        beat_top_live      = pixel_valid & (pixel_y == 11'd1);
    wire        beat_bottom_stored = ~pixel_valid;

    // ------------------------------------------------------------------------
    // Line-buffer access
    // ------------------------------------------------------------------------

    wire            word_clk;
    reg  [HELD-1:0] word_small;
    reg  [HELD-1:0] word_large;
    wire [63:0]     small_write_data;
    wire [63:0]     large_write_data;
    wire [63:0]     small0_data;
    wire [63:0]     small1_data;
    wire [63:0]     large_data;

    wire        word_first    = (beat_x[1:0] == 2'd0);
    wire        word_last     = (beat_x[1:0] == WORD_LAST);
    wire        read_request  = beat_token & word_first;
    wire        write_request = pixel_valid & word_last;
    wire [8:0]  word_address  = beat_x[10:2];

    // Samples of a word before its last beat
    hdrm_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (pixel_valid & ~word_last),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    generate
        if (LANES == 1) begin : g_word_shift
            always @(posedge word_clk) begin
                word_small <= {pixel_small, word_small[HELD-1:12]};
                word_large <= {pixel_large, word_large[HELD-1:12]};
            end
        end else begin : g_word_load
            always @(posedge word_clk) begin
                word_small <= pixel_small;
                word_large <= pixel_large;
            end
        end
    endgenerate

    wire [47:0] small_word = {pixel_small, word_small};
    wire [47:0] large_word = {pixel_large, word_large};

    generate
        for (field = 0; field < 4; field = field + 1) begin : g_write_field
            assign small_write_data[16*field +: 16] = {4'd0, small_word[12*field +: 12]};
            assign large_write_data[16*field +: 16] = {4'd0, large_word[12*field +: 12]};
        end
    endgenerate

    // The live line overwrites the small buffer of line y - 2 once read
    hdrm_sram_512x64 u_lb_small0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (read_request | (write_request & ~beat_role)),
        .write      (write_request & ~beat_role),
        .address    (word_address),
        .write_data (small_write_data),
        .read_data  (small0_data)
    );

    hdrm_sram_512x64 u_lb_small1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (read_request | (write_request & beat_role)),
        .write      (write_request & beat_role),
        .address    (word_address),
        .write_data (small_write_data),
        .read_data  (small1_data)
    );

    hdrm_sram_512x64 u_lb_large (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .select     (read_request | write_request),
        .write      (write_request),
        .address    (word_address),
        .write_data (large_write_data),
        .read_data  (large_data)
    );

    // ------------------------------------------------------------------------
    // Read alignment stages
    // ------------------------------------------------------------------------

    wire              control_clk;
    wire              access_clk;
    wire              read_clk;
    wire              history_clk;
    reg               access_valid;
    reg               read_valid;
    reg               flush;
    reg  [10:0]       access_x;
    reg  [10:0]       access_y;
    reg               access_first;
    reg               access_last;
    reg               access_top_live;
    reg               access_bottom_stored;
    reg               access_role;
    reg  [BEAT-1:0]   access_live;
    reg  [10:0]       read_x;
    reg  [10:0]       read_y;
    reg               read_first;
    reg               read_last;
    reg               read_top_live;
    reg               read_bottom_stored;
    reg               read_role;
    reg  [BEAT-1:0]   read_live;
    reg  [3*BEAT-1:0] previous_columns;
    reg  [35:0]       earlier_columns;
    reg  [BEAT-1:0]   previous_large;
    reg  [10:0]       previous_x;
    reg  [10:0]       previous_y;
    reg               previous_first;
    reg               previous_last;
    reg               previous_top_live;

    // A frame start drops every token not yet formed, which stops a last row
    wire token = ((read_valid & ~read_first) | flush) & ~pixel_sof;

    hdrm_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (beat_token | access_valid | read_valid | flush | win_valid),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid   <= 1'b0;
            read_valid   <= 1'b0;
            flush     <= 1'b0;
            win_valid <= 1'b0;
            win_sof   <= 1'b0;
            win_sol   <= 1'b0;
            win_eol   <= 1'b0;
        end else begin
            access_valid   <= beat_token;
            read_valid   <= access_valid & ~pixel_sof;
            flush     <= read_valid & read_last & ~pixel_sof;
            win_valid <= token;
            win_sof   <= token & previous_first & previous_top_live;
            win_sol   <= token & previous_first;
            win_eol   <= token & previous_last;
        end
    end

    hdrm_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (beat_token),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always @(posedge access_clk) begin
        access_x             <= beat_x;
        access_y             <= beat_y;
        access_first         <= beat_first;
        access_last          <= beat_last;
        access_top_live      <= beat_top_live;
        access_bottom_stored <= beat_bottom_stored;
        access_role          <= beat_role;
        access_live          <= pixel_small;
    end

    hdrm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_x             <= access_x;
        read_y             <= access_y;
        read_first         <= access_first;
        read_last          <= access_last;
        read_top_live      <= access_top_live;
        read_bottom_stored <= access_bottom_stored;
        read_role          <= access_role;
        read_live          <= access_live;
    end

    // ------------------------------------------------------------------------
    // Current beat columns
    // ------------------------------------------------------------------------

    // The wrapper's capture register holds the word of this beat, because
    // the next word is never read before the following beat
    wire [63:0]       upper_word  = read_role ? small1_data : small0_data;
    wire [63:0]       centre_word = read_role ? small0_data : small1_data;
    wire [1:0]        slot        = read_x[1:0] >> SLOT_SHIFT;
    wire [3*BEAT-1:0] current_columns;
    wire [BEAT-1:0]   current_large;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_current
            wire [11:0] upper_sample  = upper_word[16*(LANES*slot+lane) +: 12];
            wire [11:0] centre_sample = centre_word[16*(LANES*slot+lane) +: 12];
            wire [11:0] live_sample   = read_live[12*lane +: 12];

            assign current_columns[12*lane +: 12]        = read_top_live ? live_sample : upper_sample;
            assign current_columns[BEAT+12*lane +: 12]   = centre_sample;
            assign current_columns[2*BEAT+12*lane +: 12] = read_bottom_stored ? upper_sample : live_sample;
            assign current_large[12*lane +: 12]          = large_data[16*(LANES*slot+lane) +: 12];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column history
    // ------------------------------------------------------------------------

    hdrm_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    generate
        for (row = 0; row < 3; row = row + 1) begin : g_history
            always @(posedge history_clk) begin
                previous_columns[BEAT*row +: BEAT] <= current_columns[BEAT*row +: BEAT];
                earlier_columns[12*row +: 12]   <= previous_columns[BEAT*row+BEAT-12 +: 12];
            end
        end
    endgenerate

    always @(posedge history_clk) begin
        previous_large    <= current_large;
        previous_x        <= read_x;
        previous_y        <= read_y;
        previous_first    <= read_first;
        previous_last     <= read_last;
        previous_top_live <= read_top_live;
    end

    // ------------------------------------------------------------------------
    // Window token
    // ------------------------------------------------------------------------

    wire token_clk;

    hdrm_clock_gate u_token_gate (
        .clk         (clk),
        .enable      ((read_valid & ~read_first) | flush),
        .test_enable (scan_en),
        .gated_clk   (token_clk)
    );

    // A span holds columns x - 1 to x + LANES of one row. At the line ends
    // column -1 reads column 1 and column WIDTH reads column WIDTH - 2.
    generate
        for (row = 0; row < 3; row = row + 1) begin : g_span
            wire [SPAN-1:0] raw   = {current_columns[BEAT*row +: 12], previous_columns[BEAT*row +: BEAT], earlier_columns[12*row +: 12]};
            wire [11:0]     right = flush ? raw[12*(LANES-1) +: 12] : raw[12*(LANES+1) +: 12];
            wire [SPAN-1:0] wide  = {right, raw[SPAN-13:0]};
            wire [11:0]     left  = previous_first ? wide[24 +: 12] : wide[11:0];
            wire [SPAN-1:0] span  = {wide[SPAN-1:12], left};

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                always @(posedge token_clk) begin
                    win_small[108*lane+36*row +: 36] <= span[12*lane +: 36];
                end
            end
        end
    endgenerate

    always @(posedge token_clk) begin
        win_x     <= previous_x;
        win_y     <= previous_y - 11'd1;
        win_large <= previous_large;
    end

endmodule
