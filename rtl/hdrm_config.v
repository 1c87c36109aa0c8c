// ============================================================================
// hdrm_config.v
// Configuration decode, shadow and active registers
// ============================================================================

module hdrm_config (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cfg_write,
    input  wire [7:0]   cfg_address,
    input  wire [15:0]  cfg_data,
    input  wire         frame_strobe,

    output reg          frame_start,
    output reg          size_changed,

    output reg  [10:0]  cfg_width,
    output reg  [10:0]  cfg_height,
    output reg  [3:0]   cfg_tiles_x,
    output reg  [3:0]   cfg_tiles_y,
    output reg  [11:0]  cfg_low_level,
    output reg  [11:0]  cfg_sat_level,
    output reg  [15:0]  cfg_noise_l_gain,
    output reg  [15:0]  cfg_noise_l_offset,
    output reg  [15:0]  cfg_noise_s_gain,
    output reg  [15:0]  cfg_noise_s_offset,
    output reg  [107:0] cfg_ccm,
    output reg  [63:0]  cfg_default_ratio,
    output reg  [11:0]  cfg_win_l_lo,
    output reg  [11:0]  cfg_win_l_hi,
    output reg  [11:0]  cfg_win_s_lo,
    output reg  [11:0]  cfg_win_s_hi,
    output reg  [12:0]  cfg_min_count,
    output reg  [8:0]   cfg_filter_gain
);

    localparam REGISTERS       = 27;

    localparam REG_WIDTH       = 8'h00;
    localparam REG_HEIGHT      = 8'h01;
    localparam REG_LOW_LEVEL   = 8'h02;
    localparam REG_SAT_LEVEL   = 8'h03;
    localparam REG_L_GAIN      = 8'h04;
    localparam REG_L_OFFSET    = 8'h05;
    localparam REG_S_GAIN      = 8'h06;
    localparam REG_S_OFFSET    = 8'h07;
    localparam REG_CCM         = 8'h08;
    localparam REG_RATIO       = 8'h11;
    localparam REG_WIN_L_LO    = 8'h15;
    localparam REG_WIN_L_HI    = 8'h16;
    localparam REG_WIN_S_LO    = 8'h17;
    localparam REG_WIN_S_HI    = 8'h18;
    localparam REG_MIN_COUNT   = 8'h19;
    localparam REG_FILTER_GAIN = 8'h1A;

    // ------------------------------------------------------------------------
    // Reset values
    // ------------------------------------------------------------------------

    function [15:0] reset_value;
        input [7:0] address;
        begin
            case (address)
                8'h00:   reset_value = 16'd1920;
                8'h01:   reset_value = 16'd1536;
                8'h02:   reset_value = 16'd0;
                8'h03:   reset_value = 16'd4095;
                8'h04:   reset_value = 16'h0100;
                8'h05:   reset_value = 16'd16;
                8'h06:   reset_value = 16'h0100;
                8'h07:   reset_value = 16'd16;
                8'h08:   reset_value = 16'h0400;
                8'h0C:   reset_value = 16'h0400;
                8'h10:   reset_value = 16'h0400;
                8'h11:   reset_value = 16'h4000;
                8'h12:   reset_value = 16'h4000;
                8'h13:   reset_value = 16'h4000;
                8'h14:   reset_value = 16'h4000;
                8'h16:   reset_value = 16'd4095;
                8'h18:   reset_value = 16'd4095;
                8'h19:   reset_value = 16'd64;
                8'h1A:   reset_value = 16'd64;
                default: reset_value = 16'd0;
            endcase
        end
    endfunction

    function integer field_bits;
        input [7:0] address;
        begin
            case (address)
                8'h00:   field_bits = 11;
                8'h01:   field_bits = 11;
                8'h04:   field_bits = 16;
                8'h05:   field_bits = 16;
                8'h06:   field_bits = 16;
                8'h07:   field_bits = 16;
                8'h11:   field_bits = 16;
                8'h12:   field_bits = 16;
                8'h13:   field_bits = 16;
                8'h14:   field_bits = 16;
                8'h19:   field_bits = 13;
                8'h1A:   field_bits = 9;
                default: field_bits = 12;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < REGISTERS; index = index + 1) begin : g_shadow
            localparam [7:0]  ADDRESS = index;
            localparam        BITS    = field_bits(ADDRESS);
            localparam [15:0] RESET   = reset_value(ADDRESS);

            // The two low bits of WIDTH always read as zero, so they are not stored
            localparam        LOW     = (ADDRESS == REG_WIDTH) ? 2 : 0;

            wire              write_clk;
            wire              write_enable = cfg_write & (cfg_address == ADDRESS);
            reg  [BITS-1:LOW] value;

            hdrm_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (scan_en),
                .gated_clk   (write_clk)
            );

            always @(posedge write_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= RESET[BITS-1:LOW];
                end else begin
                    value <= cfg_data[BITS-1:LOW];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Frame size clamps
    // ------------------------------------------------------------------------

    wire [10:0] width_word  = {g_shadow[REG_WIDTH].value, 2'b00};
    wire [10:0] height_word = g_shadow[REG_HEIGHT].value;
    wire [8:0]  gain_word   = g_shadow[REG_FILTER_GAIN].value;

    wire [10:0] width_next  = (width_word < 11'd8) ? 11'd8 :
                              (width_word > 11'd1920) ? 11'd1920 : width_word;
    wire [10:0] height_next = (height_word < 11'd2) ? 11'd2 :
                              (height_word > 11'd1536) ? 11'd1536 : height_word;
    wire [3:0]  tiles_x     = width_next[10:7] + {3'd0, |width_next[6:0]};
    wire [3:0]  tiles_y     = height_next[10:7] + {3'd0, |height_next[6:0]};
    wire [8:0]  gain_next   = (gain_word > 9'd256) ? 9'd256 : gain_word;

    wire        size_differs = (width_next != cfg_width) | (height_next != cfg_height);

    // ------------------------------------------------------------------------
    // Active registers
    // ------------------------------------------------------------------------

    wire active_clk;

    hdrm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (frame_strobe),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_width          <= 11'd1920;
            cfg_height         <= 11'd1536;
            cfg_tiles_x        <= 4'd15;
            cfg_tiles_y        <= 4'd12;
            cfg_low_level      <= 12'd0;
            cfg_sat_level      <= 12'd4095;
            cfg_noise_l_gain   <= 16'h0100;
            cfg_noise_l_offset <= 16'd16;
            cfg_noise_s_gain   <= 16'h0100;
            cfg_noise_s_offset <= 16'd16;
            cfg_ccm            <= {12'h400, 36'd0, 12'h400, 36'd0, 12'h400};
            cfg_default_ratio  <= {4{16'h4000}};
            cfg_win_l_lo       <= 12'd0;
            cfg_win_l_hi       <= 12'd4095;
            cfg_win_s_lo       <= 12'd0;
            cfg_win_s_hi       <= 12'd4095;
            cfg_min_count      <= 13'd64;
            cfg_filter_gain    <= 9'd64;
        end else begin
            cfg_width          <= width_next;
            cfg_height         <= height_next;
            cfg_tiles_x        <= tiles_x;
            cfg_tiles_y        <= tiles_y;
            cfg_low_level      <= g_shadow[REG_LOW_LEVEL].value;
            cfg_sat_level      <= g_shadow[REG_SAT_LEVEL].value;
            cfg_noise_l_gain   <= g_shadow[REG_L_GAIN].value;
            cfg_noise_l_offset <= g_shadow[REG_L_OFFSET].value;
            cfg_noise_s_gain   <= g_shadow[REG_S_GAIN].value;
            cfg_noise_s_offset <= g_shadow[REG_S_OFFSET].value;
            cfg_ccm            <= {g_shadow[REG_CCM+8].value,
                                   g_shadow[REG_CCM+7].value,
                                   g_shadow[REG_CCM+6].value,
                                   g_shadow[REG_CCM+5].value,
                                   g_shadow[REG_CCM+4].value,
                                   g_shadow[REG_CCM+3].value,
                                   g_shadow[REG_CCM+2].value,
                                   g_shadow[REG_CCM+1].value,
                                   g_shadow[REG_CCM].value};
            cfg_default_ratio  <= {g_shadow[REG_RATIO+3].value,
                                   g_shadow[REG_RATIO+2].value,
                                   g_shadow[REG_RATIO+1].value,
                                   g_shadow[REG_RATIO].value};
            cfg_win_l_lo       <= g_shadow[REG_WIN_L_LO].value;
            cfg_win_l_hi       <= g_shadow[REG_WIN_L_HI].value;
            cfg_win_s_lo       <= g_shadow[REG_WIN_S_LO].value;
            cfg_win_s_hi       <= g_shadow[REG_WIN_S_HI].value;
            cfg_min_count      <= g_shadow[REG_MIN_COUNT].value;
            cfg_filter_gain    <= gain_next;
        end
    end

    // ------------------------------------------------------------------------
    // Frame start
    // ------------------------------------------------------------------------

    wire start_clk;

    hdrm_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (frame_strobe | frame_start),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start  <= 1'b0;
            size_changed <= 1'b0;
        end else begin
            frame_start  <= frame_strobe;
            size_changed <= frame_strobe & size_differs;
        end
    end

endmodule
