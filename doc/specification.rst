.. ============================================================================
.. specification.rst
.. Loei-HDRM design specification
.. ============================================================================

=========================================
Loei-HDRM split-pixel HDR combiner
=========================================

1. Design
=========

Loei-HDRM (``hdrm``) is the split-pixel HDR combiner of a 3-megapixel
automotive image sensor. Every pixel site has a large and a small photodiode.
The block corrects the small sample for its spectral response, scales it to the
large photodiode's sensitivity with a ratio interpolated from a per-tile grid,
and merges both samples with noise-optimal weights into one 20-bit linear
pixel (18 integer and 2 fraction bits). Per-tile statistics of the merged pairs
feed an estimator that refreshes the ratio grid once a frame.

The block is one flat hardened level in IHP SG13G2 with about 32,000 standard
cells and six single-port SRAMs. It runs from one pixel clock ``clk`` at
120 MHz. It sits between the column-readout aggregator (west edge) and the
output formatter (east edge), and has no backpressure in either direction.

Each clock cycle carries ``LANES`` pixel pairs. ``LANES`` is a parameter of the
top module and of every unit that handles pixels, with the values 1 and 2.
The block is built and verified with ``LANES`` = 1, which moves one
1,920-pixel line in 1,920 cycles and gives 30 frames per second with
2,200-cycle lines. Section 13 records the choice. Widths and figures in this
specification are for one lane, and section 3.4 gives the two-lane stream
format.

2. Data flow
============

The units are listed below in data-flow order.

+-----------------------+------------------------------------------------------------+
| Module                | Function                                                   |
+=======================+============================================================+
| ``hdrm_input``        | Input registers, beat and frame tracking                   |
+-----------------------+------------------------------------------------------------+
| ``hdrm_config``       | Configuration decode, shadow and active registers          |
+-----------------------+------------------------------------------------------------+
| ``hdrm_line_buffer``  | Three 512x64 SRAMs, 3x3 small window, large centre sample, |
|                       | border mirroring, line timer for the last row              |
+-----------------------+------------------------------------------------------------+
| ``hdrm_correction``   | Colour estimate and one row of the 3x3 correction matrix   |
+-----------------------+------------------------------------------------------------+
| ``hdrm_ratio_interp`` | Tile position, grid reads, bilinear ratio, small scaling   |
+-----------------------+------------------------------------------------------------+
| ``hdrm_merge``        | Variances, pipelined weight divide, merge and bypasses     |
+-----------------------+------------------------------------------------------------+
| ``hdrm_statistics``   | Per-tile sums and counts, read-modify-write of the SRAM    |
+-----------------------+------------------------------------------------------------+
| ``hdrm_estimator``    | Serial ratio divide, first-order filter, grid half swap    |
+-----------------------+------------------------------------------------------------+
| ``hdrm_output``       | Output registers                                           |
+-----------------------+------------------------------------------------------------+

The wrappers ``hdrm_sram_512x64``, ``hdrm_sram_256x64``, ``hdrm_clock_gate``
and ``hdrm_reset_sync`` hold the kit's macros and cells.

The output row ``r`` is computed while input line ``r + 1`` arrives, because
its 3x3 window needs the line below. The last row of a frame is computed in
vertical blanking from the line buffers alone, starting as section 7.3 gives.

3. Stream format
================

3.1 Input beats
---------------

A beat is a cycle with ``in_valid`` high. A beat with ``in_cfg`` low is a pixel
beat. It carries one pixel of a line, the large sample on ``in_large`` and the
small sample on ``in_small``, and beat ``b`` of the line carries pixel
``x = b``. Samples are 12-bit, unsigned and pedestal-subtracted.

``in_sol`` marks the first beat of each line and ``in_sof`` the first beat of a
frame. A beat with ``in_sof`` high starts a frame and its first line, whatever
``in_sol`` is. ``in_sof`` and ``in_sol`` are read on pixel beats alone.

A beat with ``in_cfg`` high is a configuration write (section 6). Its flags are
ignored, and it is not a pixel beat.

3.2 Frame rules
---------------

A frame has ``HEIGHT`` lines of ``WIDTH`` pixel beats each, where ``WIDTH``
and ``HEIGHT`` are the active register values (section 6). The following
rules apply.

- Pixel beats are ignored after reset until the first ``in_sof``. No output and
  no statistics come from them. Configuration beats are accepted at any time
  after reset.
- Pixel beats of a line beyond ``WIDTH`` are ignored, and so are lines beyond
  ``HEIGHT`` until the next ``in_sof``.
- Pixel beats of a line need not be in consecutive cycles. Row ``r`` meets the
  throughput and latency figures of section 7 when line ``r + 1`` is sent in
  consecutive cycles, and the last row when line ``HEIGHT - 1`` is. With gaps,
  a row's last beat leaves at most 32 cycles after the last beat of the line
  below it, and the last row starts as section 7.3 gives.
- Horizontal blanking: at least 32 cycles without a pixel beat must lie between
  the last beat of a line and the first beat of the next line or frame.
- Vertical blanking: the ``in_sof`` beat of the next frame must come at least
  ``P + 2 E + 64`` cycles after the last row starts (section 7.3), where ``P``
  is the line period (cycles from the first beat of line ``HEIGHT - 2`` to the
  first beat of line ``HEIGHT - 1``) and ``E = 100 * TILES_X + 32`` is the
  longest estimator pass (section 10.3). For a last line sent in consecutive
  cycles and ``P`` up to 65,535 this is ``2 P + 2 E + 64`` cycles after its
  first beat, and for a 1,920 x 1,536 frame with 2,200-cycle lines 7,528
  cycles, under four lines.

A line that starts before the previous line has all its beats is short. The
pixel values and the number of beats of the rows whose windows include a
short line are undefined, and so are the sums and counts that those rows add
to their tile row. A tile row whose last row is not seen complete gets no
estimator pass, so the next grid half is not marked valid (section 10.4). The
block returns to the specified behaviour at the next ``in_sof``.

A frame that is cut short by an ``in_sof`` before all its lines have arrived
ends there. Each output row whose line below has arrived is sent, and the row
of the last line that arrived is not, because the last-row timer runs only
after line ``HEIGHT - 1``.

A frame start that comes earlier than the vertical blanking rule allows has a
defined outcome. The last row of the previous frame stops at that cycle.
Beats of the last row already in the pipeline at the ``in_sof`` beat still
leave, within 32 cycles of it and with the previous frame's values. The rest
are not sent. Estimator passes of the previous frame that
have not finished are abandoned, and the grid halves do not swap at this
frame start (section 10.4).

3.3 Output beats
----------------

The output stream has ``HEIGHT`` rows of ``WIDTH`` beats, and beat ``b`` of a
row carries pixel ``x = b`` on the 20-bit ``out_pixel``. ``out_sof`` is high on
the first beat of row 0, and ``out_sol`` on the first beat of every row. While
``out_valid`` is low, ``out_sof`` and ``out_sol`` are low and ``out_pixel``
holds the value of the last beat (zero after reset).

3.4 Two lanes
-------------

With ``LANES`` = 2, a pixel beat carries two horizontally adjacent pixels of
one line, and lane 0 is the leftmost. Lane ``l`` of beat ``b`` carries pixel
``x = 2 b + l``, in bits ``[12 l + 11 : 12 l]`` of ``in_large`` and
``in_small`` and in bits ``[20 l + 19 : 20 l]`` of ``out_pixel``. A line and a
row then have ``WIDTH / 2`` beats, and the rules of section 3.2 count beats
in that way.

4. Arithmetic
=============

4.1 Notation
------------

All values are integers. ``a >> n`` is an arithmetic right shift (floor division
by ``2^n``, also for negative ``a``). Every narrowing rounds half up:
``rnd(a, n) = (a + 2^(n-1)) >> n``. ``clamp(a, lo, hi)`` limits ``a`` to the
range. A quotient rounds half up as
``div(a, b) = floor((2 a + b) / (2 b))`` for ``b > 0``.

4.2 Pixel coordinates and channels
----------------------------------

Pixel ``(x, y)`` has ``0 <= x < WIDTH`` and ``0 <= y < HEIGHT``. ``s(x, y)`` is
the small sample and ``l(x, y)`` the large one. The Bayer channel is
``c = 2 (y mod 2) + (x mod 2)``, named R (0), Gr (1), Gb (2) and B (3).

4.3 Window and border mirroring
-------------------------------

The 3x3 window around ``(x, y)`` holds ``s(mx(x + i), my(y + j))`` for
``i, j`` in ``{-1, 0, 1}``. Coordinates outside the frame are mirrored about the
edge sample, which keeps the Bayer phase:

- ``mx(-1) = 1`` and ``mx(WIDTH) = WIDTH - 2``
- ``my(-1) = 1`` and ``my(HEIGHT) = HEIGHT - 2``

The centre ``C`` is ``s(x, y)``. ``N``, ``S``, ``W`` and ``E`` are the four
orthogonal neighbours and ``NW``, ``NE``, ``SW`` and ``SE`` the diagonal ones.

4.4 Colour estimate
-------------------

The colour estimate ``(R, G, B)`` of the centre is formed with
``avg2(a, b) = rnd(a + b, 1)`` and ``avg4(a, b, c, d) = rnd(a + b + c + d, 2)``.
Each result is 12 bits.

+---------+--------------------------+--------------------------+--------------------------+
| Centre  | R                        | G                        | B                        |
+=========+==========================+==========================+==========================+
| R       | ``C``                    | ``avg4(N, S, W, E)``     | ``avg4(NW, NE, SW, SE)`` |
+---------+--------------------------+--------------------------+--------------------------+
| Gr      | ``avg2(W, E)``           | ``C``                    | ``avg2(N, S)``           |
+---------+--------------------------+--------------------------+--------------------------+
| Gb      | ``avg2(N, S)``           | ``C``                    | ``avg2(W, E)``           |
+---------+--------------------------+--------------------------+--------------------------+
| B       | ``avg4(NW, NE, SW, SE)`` | ``avg4(N, S, W, E)``     | ``C``                    |
+---------+--------------------------+--------------------------+--------------------------+

4.5 Spectral correction
-----------------------

The matrix ``M`` has signed 2.10 coefficients (12-bit two's complement, range
-2 to +2 less one step). Row ``k`` is 0 for an R centre, 1 for Gr and Gb and
2 for B. The corrected small sample is

``Sc = clamp(rnd(M[k][0] R + M[k][1] G + M[k][2] B, 10), 0, 4095)``

4.6 Ratio interpolation
-----------------------

The grid has ``TILES_X = ceil(WIDTH / 128)`` by ``TILES_Y = ceil(HEIGHT / 128)``
tiles of 128 x 128 pixels, with one unsigned 6.10 ratio ``g(tx, ty, c)`` per tile
and channel. The tile centres lie at ``128 t + 64`` in both directions, also for
a partial last tile. While the current grid half is invalid (section 10.4),
``g(tx, ty, c)`` reads as ``DEFAULT_RATIO[c]`` everywhere.

For a coordinate ``p`` and a tile count ``n`` the lower tile ``t0`` and the
fraction ``f`` (7 bits) are:

- ``u = p - 64``. If ``u < 0`` then ``t0 = 0`` and ``f = 0``.
- Otherwise ``t0 = u >> 7`` and ``f = u mod 128``. If ``t0 >= n - 1`` then
  ``t0 = n - 1`` and ``f = 0``.

With ``(tx0, fx)`` from ``x`` and ``TILES_X``, and ``(ty0, fy)`` from ``y`` and
``TILES_Y``, the ratio of pixel ``(x, y)`` is interpolated vertically first:

``v(t) = rnd(g(t, ty0, c) (128 - fy) + g(t, ty0 + 1, c) fy, 7)``

``r = rnd(v(tx0) (128 - fx) + v(tx0 + 1) fx, 7)``

A term with a zero fraction is zero, so a tile beyond the grid is never read.
``r`` is 16 bits in 6.10.

4.7 Scaled small sample
-----------------------

``Sp = rnd(Sc r, 8)``

``Sp`` is 20 bits in 18.2, the output format (a ratio of 1.0 maps ``Sc`` to
``4 Sc``). Its largest value is 1,048,304.

4.8 Classification
------------------

With ``L = l(x, y)``:

- low light: ``L < LOW_LEVEL``
- saturated: not low light and ``L >= SAT_LEVEL``
- merged: neither

4.9 Noise models and weight
---------------------------

The noise models give the variances of both samples in large-photodiode units.
The gains are unsigned 8.8 and the offsets unsigned integers.

- ``vL = rnd(NOISE_L_GAIN L, 8) + NOISE_L_OFFSET`` (below ``2^21``)
- ``vS = rnd(NOISE_S_GAIN Sc, 8) + NOISE_S_OFFSET`` (below ``2^21``)
- ``r2 = rnd(r r, 10)`` (12.10, below ``2^22``)
- ``vSp = min(rnd(vS r2, 10), 2^23 - 1)``
- ``D = vL + vSp`` (below ``2^24``)

The weight of the scaled small sample is the 0.16 fraction

- ``k = 0`` if ``vL = 0``
- ``k = 65535`` if ``vL > 0`` and ``vSp = 0``
- ``k = min(65535, div(vL 2^16, D))`` otherwise

This is inverse-variance weighting, ``k = vL / (vL + vSp)``, applied to the
small sample because the large sample dominates in most of the range.

4.10 Merged pixel
-----------------

With ``L4 = 4 L``:

+-----------+-----------------------------------------+
| Class     | Output pixel ``P`` (18.2)               |
+===========+=========================================+
| low light | ``L4``                                  |
+-----------+-----------------------------------------+
| saturated | ``Sp``                                  |
+-----------+-----------------------------------------+
| merged    | ``L4 + rnd(k (Sp - L4), 16)``           |
+-----------+-----------------------------------------+

``P`` always lies between ``L4`` and ``Sp``, so it fits 20 bits.

5. Statistics and ratio estimate
================================

5.1 Statistics
--------------

A pixel is counted when it is merged and its samples lie inside the window
``WIN_L_LO <= L <= WIN_L_HI`` and ``WIN_S_LO <= Sc <= WIN_S_HI``. Only merged
pixels are counted, because the correction and scaling banks are held for
bypassed pixels (section 9.2). The pixel adds ``L`` to ``SUM_L``, ``Sc`` to
``SUM_S`` and one to ``COUNT`` of tile ``(x >> 7, y >> 7)`` and channel ``c``.
The sums are 24 bits and the count 13 bits, which no tile can overflow.

Every tile row starts from zero in all four channels of all its tiles. The
statistics of tile row ``ty`` are complete when the last row of the tile row
(``min(128 ty + 127, HEIGHT - 1)``) has been counted.

5.2 Ratio estimate
------------------

When the statistics of tile row ``ty`` are complete, the estimator forms a new
ratio for every tile ``tx`` and channel ``c`` of that row:

- ``old = g(tx, ty, c)`` of the current half, or ``DEFAULT_RATIO[c]`` while the
  current half is invalid
- if ``COUNT < MIN_COUNT`` or ``SUM_S = 0``, the new ratio is ``old``
- otherwise ``q = min(65535, div(SUM_L 2^10, SUM_S))`` and the new ratio is
  ``old + rnd(G (q - old), 8)`` with ``G = min(FILTER_GAIN, 256)``

The estimator uses the active registers of the frame whose statistics it
reads. The new ratio goes to ``g(tx, ty, c)`` of the next half. It lies between
``old`` and ``q``, so it needs no clamp. ``G = 256`` takes the new quotient
alone and ``G = 0`` keeps the old ratio.

6. Configuration
================

6.1 Configuration beats
-----------------------

A configuration beat carries one register write. The address is
``in_small[11:4]`` and the data is ``{in_small[3:0], in_large[11:0]}``. With
``LANES`` = 2, the write is carried in lane 0 and lane 1 is ignored, so the
format is the same for both values.

A write goes to the shadow copy of the register. At every frame start (an
accepted ``in_sof`` beat) all shadow values are copied to the active registers
together, and they govern that frame. A write in any cycle before the
``in_sof`` beat takes effect in that frame, and a later one in the next frame.
Writes to unlisted addresses are ignored. Data bits above a field's width are
ignored. There is no read access.

6.2 Registers
-------------

The registers and their reset values are listed below.

+---------+----------------------+-------+---------+------------------------------------------+
| Address | Name                 | Bits  | Reset   | Meaning                                  |
+=========+======================+=======+=========+==========================================+
| 0x00    | ``WIDTH``            | 10:0  | 1920    | Pixels a line, clamped to 8..1920, bits  |
|         |                      |       |         | 1:0 read as zero                         |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x01    | ``HEIGHT``           | 10:0  | 1536    | Lines a frame, clamped to 2..1536        |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x02    | ``LOW_LEVEL``        | 11:0  | 0       | Low-light level (section 4.8)            |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x03    | ``SAT_LEVEL``        | 11:0  | 4095    | Saturation level                         |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x04    | ``NOISE_L_GAIN``     | 15:0  | 0x0100  | Large noise gain, 8.8                    |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x05    | ``NOISE_L_OFFSET``   | 15:0  | 16      | Large noise offset                       |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x06    | ``NOISE_S_GAIN``     | 15:0  | 0x0100  | Small noise gain, 8.8                    |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x07    | ``NOISE_S_OFFSET``   | 15:0  | 16      | Small noise offset                       |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x08    | ``CCM_RR``           | 11:0  | 0x400   | ``M[0][0]``, signed 2.10                 |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x09    | ``CCM_RG``           | 11:0  | 0       | ``M[0][1]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0A    | ``CCM_RB``           | 11:0  | 0       | ``M[0][2]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0B    | ``CCM_GR``           | 11:0  | 0       | ``M[1][0]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0C    | ``CCM_GG``           | 11:0  | 0x400   | ``M[1][1]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0D    | ``CCM_GB``           | 11:0  | 0       | ``M[1][2]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0E    | ``CCM_BR``           | 11:0  | 0       | ``M[2][0]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x0F    | ``CCM_BG``           | 11:0  | 0       | ``M[2][1]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x10    | ``CCM_BB``           | 11:0  | 0x400   | ``M[2][2]``                              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x11    | ``DEFAULT_RATIO_R``  | 15:0  | 0x4000  | ``DEFAULT_RATIO[0]``, 6.10 (16.0)        |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x12    | ``DEFAULT_RATIO_GR`` | 15:0  | 0x4000  | ``DEFAULT_RATIO[1]``                     |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x13    | ``DEFAULT_RATIO_GB`` | 15:0  | 0x4000  | ``DEFAULT_RATIO[2]``                     |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x14    | ``DEFAULT_RATIO_B``  | 15:0  | 0x4000  | ``DEFAULT_RATIO[3]``                     |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x15    | ``WIN_L_LO``         | 11:0  | 0       | Statistics window, large lower bound     |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x16    | ``WIN_L_HI``         | 11:0  | 4095    | Large upper bound                        |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x17    | ``WIN_S_LO``         | 11:0  | 0       | Corrected small lower bound              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x18    | ``WIN_S_HI``         | 11:0  | 4095    | Corrected small upper bound              |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x19    | ``MIN_COUNT``        | 12:0  | 64      | Fewest pairs for a new ratio             |
+---------+----------------------+-------+---------+------------------------------------------+
| 0x1A    | ``FILTER_GAIN``      | 8:0   | 64      | Filter gain ``G`` in 1/256, above 256    |
|         |                      |       |         | taken as 256                             |
+---------+----------------------+-------+---------+------------------------------------------+

``WIDTH`` below 8 reads as 8 and above 1,920 as 1,920, after its two low bits
are cleared. ``HEIGHT`` below 2 reads as 2 and above 1,536 as 1,536.

7. Timing
=========

7.1 Throughput
--------------

Row ``r`` leaves in consecutive cycles when line ``r + 1`` is sent in
consecutive cycles, and the last row when line ``HEIGHT - 1`` is, so the
block moves one pixel a cycle. A 1,920-pixel line takes 1,920 cycles,
and lines at a 2,200-cycle period give 30 frames per second at 120 MHz. The
figure is measured as the output pixels of each row over the cycles from its
first to its last output beat, inclusive, and must be at least 1.0 pixel a
cycle.

7.2 Latency
-----------

Each output pixel leaves at most one line period plus 32 cycles after its
centre sample arrived. The line period is the time between the first beats of
the centre's line and of the next line (for the last row, the period before
it). Latency is counted from the rising edge that samples the centre beat to
the rising edge after which ``out_valid`` is high with its pixel. Every row of
lines sent in consecutive cycles measures the line period plus 22 cycles,
except the last row after a line period above 65,535 cycles (section 7.3). The
pipeline is budgeted in cycles from the arrival of the window's last
sample to ``out_valid``.

+--------------------------------------------------+--------+
| Stage                                            | Cycles |
+==================================================+========+
| Input register, line-buffer read, window         | 3      |
+--------------------------------------------------+--------+
| Colour estimate, matrix products, sum and clamp  | 3      |
+--------------------------------------------------+--------+
| Ratio multiply and rounding (the ratio is ready  | 2      |
| in parallel)                                     |        |
+--------------------------------------------------+--------+
| Variances, partial products, first weight bit    | 3      |
+--------------------------------------------------+--------+
| Weight divide, two quotient bits a stage         | 7      |
+--------------------------------------------------+--------+
| Last weight bit, rounding, merge products, sum   | 2      |
+--------------------------------------------------+--------+
| Output register                                  | 1      |
+--------------------------------------------------+--------+
| Total (limit 31)                                 | 21     |
+--------------------------------------------------+--------+

The last beat of a row takes one cycle more, because its right neighbour is
mirrored from the window after the line's last beat.

7.3 Last row
------------

The last row of a frame has no line below it. The line timer measures the
line period ``P`` in 16 bits and starts the last row ``P`` cycles after the
first beat of the last line (65,535 cycles when ``P`` is longer), or 33 cycles
after its last beat when the line ends later, and sends it in consecutive
cycles. Its words must be written first, and the ratio interpolator needs a
horizontal blanking to fetch the row's tiles. For a last line sent in
consecutive cycles and ``P`` up to 65,535 the latency of the last row is that
of any other row; for a longer ``P`` the row leaves earlier, within section
7.2's limit.

8. Reset
========

``rst_n`` is active low and asserted asynchronously. It clears the control
state, every pipeline valid bit, the grid half marks and the estimator, and it
sets every shadow and active configuration register to its reset value. SRAM
contents are not cleared, and no SRAM word read before it is written reaches an
output (sections 10.4 and 5.1).

The release is synchronised by two flip-flops. The internal reset ends at the
second rising edge of ``clk`` after ``rst_n`` rises, and the first beat that the
block accepts is the one sampled at the third rising edge. Earlier beats are
ignored. After the release the block waits for an ``in_sof`` (section 3.2).

The minimum reset is ``rst_n`` low across two rising edges of a running
``clk``. That clears the synchroniser's two stages and lets any SRAM access in
flight end before the pipeline restarts. In test mode (``test_mode`` high) the
synchroniser is bypassed and ``rst_n`` acts directly.

9. Clocking and power
=====================

9.1 Clock
---------

One clock ``clk`` of 120 MHz (8.333 ns) drives the whole block. There are no
other clocks and no crossings. In scan shift the same port runs at 25 MHz.

9.2 Clock gating
----------------

Registers are clocked through ``hdrm_clock_gate`` at bank level, one gate for
each enable of a pipeline stage. With ``LANES`` = 2, each lane's arithmetic
banks have gates of their own. The arithmetic banks of the correction, ratio
and merge stages are enabled by the stage's valid bit and not low light, and
the weight banks of the merge also by not saturated, which holds their
operands still for bypassed pixels. Tile position and other state carried
from pixel to pixel is enabled by valid alone. Each unit is otherwise gated on
its own pending work: an input beat, a pipeline valid bit, the line timer's
last row, the estimator's busy flag and a configuration strobe.

In vertical blanking, once the last row has left and the estimator has
finished, every gate is closed and every SRAM is deselected. Past the gates
the clock then reaches only the flip-flops that have none: the reset
synchroniser, the input valid register, the read flags of the SRAM wrappers
and the pipeline flags of the ratio interpolator. At least 90% of the
flip-flops are behind gates. The scan enable drives every gate's test enable.

9.3 Clock tree
--------------

The tree is built in three parts ahead of the tree builder. A trunk of
``sg13g2_buf_16`` buffers runs from the ``clk`` pin up the gap between the
south macros and across to the die centre, with one buffer at the pin and one
every 500 um at most. From the centre an H-tree of four levels reaches 16
taps. Each level splits the sinks below it at their weighted median across
the longer side of their bounding box, and a gate weighs as many as the
registers behind it. A set of sinks that lies on both sides of a macro is
split at the macro instead, so that no branch routes round one. Each node's
buffer sits at the centroid of its sinks. The tree builder then buffers each
tap net and each gated net down to the registers, in clusters of at most
eight sinks because of the Liberty fanout limit.

Clock gates are placed among their registers. A bank with more than 64
registers, or with registers spread over more than 350 um, gets one copy of
its gate for each cluster of registers, with the same enable and test enable.
The copies are made by the flow, so the RTL keeps one gate for each bank.

Registers and SRAM clock pins that hang on a tap without a gate, and small
banks, arrive earlier than the rest. Each such branch gets a chain of clock
buffers at its root, just behind the gate for a bank, until its latency is
within 80 ps of the latency that nine gated branches in ten reach. The latencies are read with global-route
parasitics. The SRAM clock pins get no intended skew, so they are padded to
the same target as the registers.

The part of the tree ahead of the bank gates runs in blanking too, so its
cells are chosen for energy as well as delay. In a padding chain only the
stage at the sinks drives a load: ``sg13g2_buf_16`` for an SRAM clock pin and
``sg13g2_buf_4`` for up to eight other pins. The stages ahead of it drive one
buffer input each and are ``sg13g2_buf_1``, which is as fast there as
``sg13g2_buf_16`` for a thirteenth of its energy a transition. The leaf
buffers that the tree builder places on the tap nets, in front of at most
eight pins, are ``sg13g2_buf_8``, about as fast as ``sg13g2_buf_16`` for half
its energy. Trunk, H-tree and the upper levels of each tree stay
``sg13g2_buf_16``.

The table gives the clock limits. They hold at every corner and in both
modes, over all registers and the six SRAM clock pins.

+----------------------------+--------+
| Figure                     | Limit  |
+============================+========+
| Insertion delay            | 2.7 ns |
+----------------------------+--------+
| Skew                       | 0.6 ns |
+----------------------------+--------+
| Clock-pin slew, typical    | 150 ps |
+----------------------------+--------+

9.4 Power targets
-----------------

Standard-cell power is measured on three workloads at 120 MHz. Full load is a
frame in which every pixel is merged, with 1,920-pixel lines at a 2,200-cycle
period. Low light has the same timing with at least 80% of pixels below
``LOW_LEVEL``, and must take at most 65% of full-load power. Idle is vertical
blanking with the clock running, after the last row has left and the estimator
has finished, and must take at most 15% of full-load power.

10. Memories
============

10.1 Macros
-----------

Each memory is a kit macro in a wrapper, with ``A_DLY`` tied high, the BIST
inputs low and every bit mask high, because every write is a whole word. Each
read word is captured in a register at the macro's pins with no logic before
it, because the 512x64 read takes about 6.8 ns of the 8.333 ns period at the
slow corner with derates. ``A_MEN`` is low while ``scan_en`` is high.

+----------------------------------+----------------------------------+----------------------------------+
| Instance                         | Macro                            | Contents                         |
+==================================+==================================+==================================+
| ``u_lb_small0``, ``u_lb_small1`` | RM_IHPSG13_1P_512x64_c2_bm_bist  | Small lines ``y - 1`` and        |
|                                  |                                  | ``y - 2``, roles swapped a line  |
+----------------------------------+----------------------------------+----------------------------------+
| ``u_lb_large``                   | RM_IHPSG13_1P_512x64_c2_bm_bist  | Large line ``y - 1``             |
+----------------------------------+----------------------------------+----------------------------------+
| ``u_grid_even``, ``u_grid_odd``  | RM_IHPSG13_1P_256x64_c2_bm_bist  | Ratios of even and odd tile      |
|                                  |                                  | rows, both halves                |
+----------------------------------+----------------------------------+----------------------------------+
| ``u_stats``                      | RM_IHPSG13_1P_256x64_c2_bm_bist  | Statistics of two tile rows      |
+----------------------------------+----------------------------------+----------------------------------+

10.2 Line buffers
-----------------

A line-buffer word holds four 16-bit fields, one pixel each, so a 1,920-pixel
line fills 480 words. Each macro makes two accesses in the four beats of a
word: a read of the old word on its first beat and a write of the new word at
the same address on its last. The samples of a word's first three beats are
held in a shift register until the write. The small-line macros swap roles
every line, so the new line overwrites line ``y - 2`` after it has been read.

10.3 Ratio grid and statistics
------------------------------

A grid word holds the four channel ratios of one tile (R in bits 15:0, then
Gr, Gb and B). ``u_grid_even`` holds even tile rows and ``u_grid_odd`` odd ones,
at address ``{half, ty >> 1, tx}`` (1, 3 and 4 bits), so each half of a macro
holds six tile rows of 16 words. Vertical interpolation reads the upper and
the lower tile row in the same cycle from different macros.

A statistics word holds ``SUM_L`` (bits 23:0), ``SUM_S`` (47:24) and ``COUNT``
(60:48) of one tile and channel, at address ``{ty mod 2, tx, c}`` (1, 4 and 2
bits). The first line of a tile row writes all four words of every tile it
crosses, two with that line's sums and two with zeros, and later lines add to
them. The estimator reads the finished tile row from the other half while the
next one accumulates.

An estimator pass over one tile row takes at least ``64 * TILES_X`` and at most
``E = 100 * TILES_X + 32`` cycles.

10.4 Grid halves
----------------

The grid has a current half, which the interpolator reads, and a next half,
which the estimator writes. Each half carries a valid mark.

- Reset marks both halves invalid.
- A half becomes valid when the estimator has finished the passes of every
  tile row of the frame into it. A frame start clears that record.
- At a frame start the halves swap if the next half is valid. The old current
  half then becomes the next half and is marked invalid. Otherwise the
  current half and its mark stay.
- A frame start that changes the effective (clamped) ``WIDTH`` or ``HEIGHT``
  marks both halves invalid and does not swap.
- A frame start abandons estimator passes that have not finished.

So an incomplete half is never swapped in, and no unwritten SRAM word is ever
read as a ratio.

11. Floorplan
=============

The floorplan follows the data flow from the aggregator on the west edge to
the formatter on the east edge. Every SRAM has its pins on one long edge and
stays at R0 (pins south) or MX (pins north), so that Metal5 straps cross its
upright Metal4 supply pins, and every pin edge faces the logic that uses it.
The table gives the macro places in die coordinates of the frozen outline
(section 14).

+-----------------+--------+-----------+--------------------+------------------------------------+
| Instance        | Orient | Pins face | Lower left (um)    | Place                              |
+=================+========+===========+====================+====================================+
| ``u_lb_small0`` | R0     | south     | 30.24, 1,105.02    | North-west corner                  |
+-----------------+--------+-----------+--------------------+------------------------------------+
| ``u_lb_small1`` | MX     | north     | 30.24, 30.24       | South-west corner                  |
+-----------------+--------+-----------+--------------------+------------------------------------+
| ``u_lb_large``  | R0     | south     | 854.88, 1,105.02   | North edge, 40 um east of          |
|                 |        |           |                    | ``u_lb_small0``                    |
+-----------------+--------+-----------+--------------------+------------------------------------+
| ``u_stats``     | MX     | north     | 974.88, 30.24      | South edge, 160 um east of         |
|                 |        |           |                    | ``u_lb_small1``                    |
+-----------------+--------+-----------+--------------------+------------------------------------+
| ``u_grid_even`` | MX     | north     | 1,175.04, 330.54   | East edge, lower half of the       |
|                 |        |           |                    | peninsula                          |
+-----------------+--------+-----------+--------------------+------------------------------------+
| ``u_grid_odd``  | R0     | south     | 1,175.04, 689.64   | East edge, upper half of the       |
|                 |        |           |                    | peninsula                          |
+-----------------+--------+-----------+--------------------+------------------------------------+

The two small-line buffers sandwich the input, window and correction logic at
the west edge, and the input pins lie between them. The large-line buffer
sits east of ``u_lb_small0`` on the north edge, one 40 um channel away.

The grid pair forms a peninsula on the east edge with its pin edges facing
each other across a channel of 240 um. Both read words, their capture
registers, the grid address and the estimator's writes meet in that channel,
and the vertical blend takes the upper and the lower tile row from registers
that stand in the same columns. The channel holds the interpolator, whose
scan-inserted netlist takes 100,000 um2. Between the two 10 um halos the
channel holds 57 whole rows of 784.8 um, 53 once the four rows in front of
the pins are left to the ``A_DIN`` drivers, so the interpolator fills 64% of
them. The lower macro stands 300 um above the core's south edge. About
180 um of rows then remain between the peninsula and ``u_stats`` for the
statistics and the estimator, and the merge (217,000 um2) has the larger
area north of the peninsula, next to the output pins.

Each read word is captured at its macro's pins (section 10.1). The floorplan
places the capture registers before any other standard cell, each at the x of
its ``A_DOUT`` pin, in the third and fourth rows beyond the macro's 10 um halo.
The first two rows are left to the drivers of ``A_DIN`` and their hold
buffers. The registers stay fixed through global placement and are released
to legalisation before the first repair. In the two-lane layout placement had
left some of them 320 um from their pins, which broke the 64 fF load limit of
``A_DOUT``.

The output pins lie on the east edge north of the peninsula. A gap of 160 um
between the two south macros, west of the centre line, holds the clock, reset
and test pins. Soft blockages cover the mouths between the two north macros
and between the two south macros, which the placer would otherwise fill.

The die is 1.5 times as wide as it is tall, and the core is the die less a
uniform margin. Utilization is standard-cell and macro area over core area on
the scan-inserted netlist before the clock tree, and starts at 53%. The
outline is derived from the measured area in section 14 and fixed at RTL
freeze.

12. Test
========

12.1 Scan
---------

Full scan uses ten chains (``scan_in[9:0]`` to ``scan_out[9:0]``) of at most
600 flip-flops each, stitched by placement. The chain lengths of the final
netlist are given in the integration notes, section 5.3.
``scan_en`` shifts, drives the clock gates' test enables and deselects the
SRAMs. ``test_mode`` bypasses the reset synchroniser. Scan shift runs at
25 MHz.

13. Sizing
==========

``LANES`` is set after the first synthesis of the full RTL, to the value whose
cell count comes nearest the planned 32,000 cells. The requirements accept
one lane, at 30 frames per second, in place of two. Both values were
synthesized with the project flow (``make synth``, hierarchy kept, the
synthesis buffers removed from the count) at the commit that introduced the
radix-4 weight divide. The table gives the counts.

+-----------+--------+------------------+-----------+----------------+
| ``LANES`` | Cells  | Cell area (um2)  | Flops     | Pixels a cycle |
+===========+========+==================+===========+================+
| 1         | 33,290 | 478,510          | 4,193     | 1              |
+-----------+--------+------------------+-----------+----------------+
| 2         | 55,342 | 748,289          | 5,793     | 2              |
+-----------+--------+------------------+-----------+----------------+

One lane comes nearer the planned 32,000 cells, so the block is built with
one lane. The throughput goal follows as one pixel a cycle (section 7.1).

The frozen RTL at one lane was synthesized again with ``make synth``. The
table gives the figures of its synthesis statistics as the report prints
them, so they count more than the sizing table.

+------------------+-----------+---------------------------------------------+
| Figure           | Value     | What it counts                              |
+==================+===========+=============================================+
| Cells            | 35,106    | Design-hierarchy count, the six SRAM macros |
|                  |           | and 1,810 buffers added by synthesis        |
|                  |           | included                                    |
+------------------+-----------+---------------------------------------------+
| Chip area (um2)  | 1,231,476 | Every cell, the six SRAM macros included    |
+------------------+-----------+---------------------------------------------+
| Flip-flops       | 4,193     | ``sg13g2_dfrbpq_1`` cells before scan       |
|                  |           | insertion, the only flip-flop type          |
+------------------+-----------+---------------------------------------------+

Less the six macros and the 1,810 buffers the count is 33,290 cells, with
4,193 flip-flops, as in the one-lane row of the sizing table.

At one lane the outline follows from the measured area as section 14
derives it.

14. RTL freeze
==============

The RTL is frozen at one lane from the commit that adds this section. Its
RTL is that of the commit before, which sets ``LANES`` = 1. The reason is
the sizing rule of section 13 with the synthesis report behind it. After
freeze an RTL change needs a reason from a report, a review or a failing
test, and the change is recorded with that reason in the run records.

The outline follows from the scan-inserted netlist before the clock tree,
measured by ``make floorplan`` on the frozen RTL. The table gives the
measured areas.

+------------------------------+----------------+
| Item                         | Area (um2)     |
+==============================+================+
| Standard cells, scan flops   | 568,256        |
| included                     |                |
+------------------------------+----------------+
| Six SRAM macros              | 729,849        |
+------------------------------+----------------+
| Core area at 53%             | 2,449,255      |
+------------------------------+----------------+

The die is 1.5 times as wide as it is tall, and the core is the die less a
uniform margin ``m`` of 30.24 um (eight rows, and a whole number of both
track pitches). For a die height ``H`` the core area is
(1.5 H - 2m)(H - 2m), which equals 2,449,255 um2 at H = 1,328.26 um, or
335.39 rows of 3.78 um in the core. The core height is rounded to whole rows
and the core width to whole sites of 0.48 um, and of the two row counts either
side the one whose utilization is nearer 53% is kept (335 rows give 53.13%,
336 rows 52.81%). The table gives the outline that follows.

+-----------------+----------------------+-----------------------+
| Item            | Size                 | Note                  |
+=================+======================+=======================+
| Core            | 1,929.60 x 1,266.30  | 335 rows, 4,020 sites |
|                 | um                   |                       |
+-----------------+----------------------+-----------------------+
| Die             | 1,990.08 x 1,326.78  | aspect 1.49993        |
|                 | um                   |                       |
+-----------------+----------------------+-----------------------+
| Die area        | 2,640,398 um2        |                       |
+-----------------+----------------------+-----------------------+
| Utilization     | 53.13%               | cells and macros over |
|                 |                      | the core              |
+-----------------+----------------------+-----------------------+

The outline is fixed at these figures. The floorplan check in CI fails when
the die differs from them. A later change of the RTL keeps the outline, so
the floorplan sets the core to 335 rows of 4,020 sites and the utilization
follows the netlist's area (570,591 um2 of standard cells and 53.22% with
release 2.2's RTL).

15. Release 2.0 implementation
==============================

15.1 What stays and what is new
-------------------------------

Release 2.0 places, clocks and routes the block again, as the flow variant
``rev2``, from release 1.0's frozen netlist, floorplan (outline, rows, macro
places and orientations, halos, capture registers), scan chains and pin
placement. Its LEF pins equal release 1.1's, so chip integration can drop
it in where release 1.1 stands. New are the interface registers at their
pins, spare cells and decap (section 15.2), a clock balance by sizing in
the routed repair (section 15.3), and parasitics scaled per corner as sign-off scales
them, with repair margins at every stage and a data slew bound
(section 15.4). The margins come from the flow, with no ECO after routing.
Release 2.0 must meet every locked sign-off limit and the targets in the
table.

==================================================  ========================
Target                                              Limit
==================================================  ========================
Interface cell, pin centre to cell origin           100 um, Manhattan
Output register drive                               ``_2`` or a port buffer
Data slew, every pin, corner and mode               1.0 ns
Setup, func, slow corner                            +0.300 ns
Hold, func and shift, fast corner                   +0.100 ns
Flow's slack against sign-off's, worst 100 setup    20 ps
and hold endpoints of each mode
Skew, all sinks, func, slow / typ / fast            0.450 / 0.344 / 0.222 ns
Insertion delay, every corner                       2.7 ns
Idle / low light against full load, slow and typ    15% / 65%
==================================================  ========================

An interface cell is a register or clock gate that captures an ``in_*``
input or launches an ``out_*`` output, or a cell between it and its pin
(port buffer, delay cell, other buffer or gate), antenna diodes aside.

15.2 Floorplan
--------------

The 28 input pins lie on the west edge from 927.78 to 1,064.70 um and the
23 output pins on the east edge from 848.82 to 867.30 um (pin centres),
most of them 0.84 um apart. Before global placement each of the 51
interface registers is placed in the rows next to its own pin and stays
fixed until the repair that follows. A trace from a pin ends at a clock
pin, so each sample register belongs to its own data pin. ``in_valid``
enables the gate of the input sample bank (``u_input/u_sample_gate``).
The tree stage puts every gate at the centre of its bank, about 120 um from
that pin, so right after the tree the gate moves back into the row of
``in_valid``'s pin, 12 um inside the core edge, and is legalised there.

Each row fills inward from 12 um inside the core edge, and a register takes
the free place nearest its pin, along the row plus across rows. A pin
centre lies 29.88 um from the core edge, so a west register's origin (its
near side) is 41.88 um from the pin in the first column, and an east
register's origin (its far side) 58.68 um for ``sg13g2_sdfrbpq_1``
(16.8 um). A further column adds 16.8 um, as much as four and a half rows,
and the fill spreads about four rows beyond the pins before it opens one.
The table gives the result.

=====  ====  ======================  =============  =======  ==========
Edge   Pins  Cells                   Pin span (um)  Columns  Worst (um)
=====  ====  ======================  =============  =======  ==========
West   28    28 registers, 1 gate    136.92         2        59.9
East   23    23 registers            18.48          2        88.9
=====  ====  ======================  =============  =======  ==========

On the west edge eleven ``in_small`` pins and ``in_large[11]`` lie within
10.08 um, and the worst of their registers stands 59.9 um from its pin. On
the east edge 16 registers fill the first column from 835.38 to 892.08 um
and 7 the second, and the worst stands 30.24 um below its pin in the first.
The 11.1 um that remain cover legalisation and a register that repair sizes to
``sg13g2_sdfrbpq_2``. The 12 um inset of a row holds the port buffer
(``sg13g2_buf_1``, 1.92 um) and 10.08 um for delay cells, room for the
``dlygate4sd3_1`` and ``dlygate4sd1_1`` that a port needs at most
(section 15.3), all within 72.1 um of the pin. Every output register drives
its pin through a port buffer.

Spare cells let a later metal-only fix add or change a few gates or a flop
anywhere in the block, with new wiring only and the base layers kept. They
are placed after the clock tree, one cluster at each point of a
grid of at most 200 um across and 160 um up, 10 x 8 points at
192.96 x 158.29 um. A point on a macro or its halo moves to the nearest
height four rows clear of the halo. A cluster (``spare_<column>_<row>_<index>``)
holds ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_mux2_1`` and the scan flop ``sg13g2_sdfrbpq_1``. Its 15 inputs,
clock and reset among them, are tied low by two ``sg13g2_tielo`` cells, at
most eight each because of the kit's fanout limit of 8. Outputs stay open.
Spares are in no scan chain, carry dont_touch and are left out of the
function's cell count.

The 80 clusters hold 400 spare cells (8,420 um2) and 160 tie cells
(1,161 um2). The spares are 1.20% of the 33,290 logic cells at synthesis
(section 13) and 0.89% of the about 44,800 cells that release 2.0 is
expected to place without fill, delay cells and ties included. A grid of
70 clusters would have given 0.78% of the latter, under the spare check's
lower bound of 0.8% (section 15.5). Neighbouring clusters stand about 193
and 158 um apart. Coverage is measured as the straight-line distance from
a row point to a cluster centre. The soft-blocked mouth between
``u_lb_small0`` and ``u_lb_large`` holds no logic and is left out.

Decap is placed before detailed routing, so that the router lays its Metal1
around it. Placed as fill after routing it broke the kit's Metal1 spacing
rule M1.b, which is why releases 1.0 and 1.1 carry plain fill. Each row gap
takes ``sg13g2_decap_8`` and then ``sg13g2_decap_4`` cells and keeps 4
sites free at each end for antenna diodes and repair buffers. The routed
repair removes decap with the fill and places it again before it routes.

The table sets the area against the 1,619,793 um2 of rows clear of the
macros and halos. The hold allowance adds as many ``dlygate4sd3_1`` as
release 1.1's 1,223 delay cells, since the margins of section 15.4 are
wider than release 1.0's.

====================================================  ==========  ==========
Item                                                  Area (um2)  Of rows
====================================================  ==========  ==========
Standard cells at the floorplan (section 14)          568,256     35.1%
Standard cells of release 1.1                         676,699     41.8%
Spare and tie cells                                   9,581       0.6%
Hold allowance                                        19,971      1.2%
Left for decap, before the kept sites                 914,740     56.5%
====================================================  ==========  ==========

With the macros the cells take 58.7% of the core, against 53.13% at the
floorplan. The decap area will come from release 2.0's route stage. At
62.3 pW/um2 (typical) and 15.5 pW/um2 (slow) of leakage, decap raises
release 1.1's idle share of full load from 12.8% to 12.9% at most.

15.3 Clock plan and balance
---------------------------

The tree is built as in section 9.3, with its padding. The routed repair
(section 15.4) then balances it by sizing, as release 1.1's ECO did on
``clk_htree_0`` (``buf_16`` to ``buf_4``) and ``clk_htree_110`` (to
``buf_8``). With the latest sink fixed, the driver of each topmost subtree
that lies wholly early takes the weaker size of its family that brings the
subtree inside the goal of 0.40 ns, read on the flow's own extraction of
the routed layout at the slow corner. The 0.05 ns left of the 0.450 ns
target covers the clock nets that the repair routes again. Release 1.1's
ECO predicted 0.399 ns in the same way and sign-off read 0.401 ns.

The balance waits for the routed layout because the tree stage's estimate
misplaces the early subtrees. On release 1.0's final database the estimate
(placement parasitics, capacitance scaled by 1.12) spans 1.949 to 2.344 ns
with the 662 sinks below ``clk_htree_0`` inside it (1.979 to 2.263 ns),
where sign-off's extraction puts them at the early end (1.692 to 1.952 ns,
record "Release 1.1", section 4.3). Release 1.1's sized tree reads 0.503 ns
on the estimate against 0.401 ns routed. A first trial of the balance in
the tree stage, on that estimate, sized 32 nodes and raised the estimated
skew from 0.481 to 0.640 ns, because a weaker leaf buffer loads its
driver less and arrives earlier there.

The routed repair also splits a clock buffer that drives more than eight
loads, the kit's fanout limit, into groups of at most eight behind new
buffers of its own cell, before the balance. The tree builder left one such
buffer in release 2.0's run release-3 (record "Release 2.0", section 5.4).

Port budgets count from the mean register arrival. An input register
clocked d after the mean needs at least d + 0.05 ns (hold uncertainty) + its
hold time + 0.10 ns of delay from pin to D at the fast corner, before
derates. The scan flop's hold time there is -0.098 ns (record "Release
1.1", section 5). Release 1.1's latest sink came 0.125 ns after the mean at
the fast corner (integration notes, section 4.1), which asks 0.177 ns, and
the fast skew bound asks at most 0.274 ns. The port buffer gives 0.036 ns,
``dlygate4sd3_1`` 0.240 ns and ``dlygate4sd1_1`` 0.079 ns at light load
(Liberty, fast corner). The 5% derate of the constraints takes a further
0.1 L from the hold check, where L is the mean clock latency (0.839 ns at
the fast corner in release 1.1), and 5% of the pin-to-D delay D, so that
D must reach (0.136 + 1.05 d) / 0.95 ns: 0.388 ns at the skew bound, or
two ``dlygate4sd3_1`` and the buffer. The west inset holds them
(2 x 4.32 + 1.92 um of the 12 um), and a delay cell further from the pin
still lies well inside the 100 um bound, because the registers stand at
most about 60 um from it. The routed repair places them from the real
derated paths. An output register clocked d before the mean keeps its
clock-to-output of about 0.13 ns and the buffer's 0.036 ns, less d, the
derate and 0.05 ns, as hold slack, and needs a delay cell once d passes a
few picoseconds.

The 51 interface registers are about 1% of the 4,145 clock sinks and
hardly move the H-tree's medians. In release 1.0's tree the westmost tap
stood 380 um from the west core edge and the nearest tap north of the grid
peninsula 506 um from the east one. The edge banks hang at the far ends of
those tap nets and are expected to arrive late, where padding does not act.
Release 2.0's tree stage will give their latency against the mean.

15.4 Slew bound and repair margins
----------------------------------

The flow's constraints and sign-off bound every transition to 1.0 ns,
which 131 data nets of release 1.1 passed at the slow corner (129 in
release 1.0). Where a
Liberty limit is lower it holds instead: the SRAM inputs allow 0.595 ns,
and the repair applies its margins to that. Every stage
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off does, and repairs to the margins in the table (ns, and percent of
the slew and load limits).

=============  ===============================  =====  =====  ==========
Stage          Parasitics                       Setup  Hold   Slew, load
=============  ===============================  =====  =====  ==========
Placement      Placement, ideal clocks          0.30   none   20%
Clock tree     Placement                        0.40   0.15   none
Global route   Global route                     0.35   0.15   45%
Routed repair  Own extraction of routed layout  0.35   0.15   10%
Mending        Own extraction of each round     none   0.135  none
=============  ===============================  =====  =====  ==========

The routed repair's extraction uses the kit's rules and sign-off's scaling,
and it read the same +0.118 ns as sign-off on release 1.1's worst hold
path. Its setup margin is the target plus the 0.02 ns correlation limit
and the 0.028 ns by which a new route of the repaired layout lowered slack
at the 99th percentile (record "Hold margin on the routed database",
section 5), 0.348 ns rounded up. Its hold margin is built the same way,
0.10 + 0.02 + 0.028 ns, rounded up to 0.15 ns. Changed nets carry the
placement estimate until routed, which cost 0.085 ns on two SRAM data
inputs in release 1.1 (record "Release 1.1", section 4.2). Each routed
round is therefore extracted, and each endpoint under 0.135 ns
(0.10 + 0.02 + 0.015 ns) gets a delay cell at its pin, whose two short
nets the last 0.015 ns covers.

At global route the hold margin is the target plus the 0.042 ns that
sign-off lost against a global-route view at the 90th percentile of
near-critical endpoints (same record, section 4), 0.142 ns rounded up. Larger
losses, up to 0.157 ns on an SRAM data input, are left to the routed
repair. Nets above 0.15 pF extract to 1.68 times their global-route load at
the 90th percentile (record "Global-route margins", section 2), and with
the 1.12 now in the estimate the 45% margins allow 1.82 times. The setup
margin equals the routed one, so that routing starts from a layout that
holds it. The tree stage adds 0.05 ns of setup for detours that a placement
estimate misses (same record, section 1) and repairs hold to the global
route's margin. Placement repairs setup to the target. Release 1.0
repaired only violations there and after the tree, which let a
single-strength flop at 1.365 ns of slew set its worst path (record
"Release 1.1", section 4.1).

15.5 Checks
-----------

The checks in the table hold the plan, and each fails when it cannot run.

===========================  =================================================
Check                        What it holds
===========================  =================================================
``signoff`` with release     Locked limits, ``max_slew_ns`` of 1.0, goals of
2.0's configuration          0.300 ns on setup and 0.100 ns on hold
                             (section 15.1), frozen ports, pins, pin order and
                             outline
``make io-check``            Interface cells and output drivers, on the placed
                             and the final database
``make spare-check``         Share 0.8% to 1.5% of the function's cells,
                             clusters 30 um in radius with a neighbour within
                             200 um, rows within 150 um, inputs tied, outputs
                             open, no chain
``make setup-correlation``   Worst 100 setup (slow) and hold (fast) endpoints
                             of func and shift, flow against sign-off
``make clock-check``         Skew and insertion delay on sign-off's extraction
``make power``               Idle and low light against full load
===========================  =================================================

The own checks of releases 1.0 and 1.1 that count flops or clock sinks
leave out the spare cells. Otherwise the scan flush would find 80 scan
flops beyond the chain file, and the clock check 80 register clock pins
without a clock. The gated-flop share counts them apart and leaves them
out.

16. Release 2.1 clock energy
============================

16.1 What stays and what is new
-------------------------------

Release 2.1 clocks and routes release 2.0's placed database again, as the
flow variant ``rev21``. Netlist, outline, macro places and orientations,
ports, pin shapes and pin order, the trunk, the H-tree, the interface
registers, spares and decap stay as in release 2.0. New are the tree below
the taps and gates (section 16.3), a tree structure and slew that the clock
stage settles (section 16.4), and a clock transition bound of 0.200 ns at
every tree pin in both modes (``constraints/clock_slew.sdc``). The spare
clusters stand on release 2.0's grid, each cell at its grid point and fixed
there, with the other cells legalised around them.

16.2 Where release 2.0's clock energy goes
------------------------------------------

The clock group is every cell whose output carries the clock. At full load
it takes 17.961 mW of release 2.0's 38.633 mW of standard-cell power at the
typical corner. The table splits it by part of the tree (run release-3b's
power runs, ``make clock-power-split``). Cells count buffers, inverters and
gates; wire is the routed length of the nets that they drive.

==========================  =====  ========  =======  =======  =======  =======
Part                        Cells  Area um2  Wire um  Full     Idle     Full
                                                      typ mW   typ mW   slow mW
==========================  =====  ========  =======  =======  =======  =======
Trunk                       3      136       1,538    0.095    0.095    0.078
H-tree and taps             30     1,243     7,595    0.805    0.805    0.649
Tap nets down to the gates  125    4,870     21,446   2.846    2.846    2.288
Clock gates                 199    6,138     2,530    0.850    0.358    0.655
Gated subtrees              1,138  51,582    122,097  12.835   0.002    10.178
Padding                     69     675       2,160    0.259    0.241    0.210
SRAM branches               21     381       2,911    0.216    0.216    0.177
Dummy loads                 254    1,417     0        0.055    0.013    0.046
Clock group                 1,839  66,442    160,278  17.961   4.575    14.282
==========================  =====  ========  =======  =======  =======  =======

Gated subtrees take 71% of it at full load. Every one of their 1,137
buffers is ``sg13g2_buf_16``, as are 89 of the 125 buffers on the tap nets.
The tree builder takes its buffers from its buffer list, which held
``sg13g2_buf_16`` alone; the leaf buffer setting of section 9.3 only steers
its clustering, so the ``sg13g2_buf_8`` leaves that section 9.3 names were
never built. A gated net also gets a root buffer and a level of leaves even
for a few registers, and a net of more than 64 registers a third level.

16.3 Energy a transition and the changes
----------------------------------------

The table gives the internal energy of one clock cycle (a rise and a fall)
at 0.1 ns of input slew and 20 fF of load, and the input capacitance, at
the typical corner (Liberty). A fully active cell dissipates its energy
times 120 MHz, and every femtofarad that a clock net drives adds
1 fF x (1.2 V)^2 x 120 MHz = 0.173 uW.

================  ==========  ==========  ==================
Cell              Energy pJ   Input fF    At 120 MHz, uW
================  ==========  ==========  ==================
``buf_1``         0.0115      2.26        1.4
``buf_2``         0.0193      2.62        2.3
``buf_4``         0.0360      3.70        4.3
``buf_8``         0.0719      8.57        8.6
``buf_16``        0.1427      17.05       17.1
``slgcp_1``       0.0146      4.98        1.8
================  ==========  ==========  ==================

The gated subtrees ran at 46% of full activity on average at full load
(9.064 mW of internal power over 1,137 buffers of 17.1 uW). Release 2.1
makes four changes below the taps and gates.

1. Every buffer that the tree builder places is ``sg13g2_buf_4``. A leaf
   drives at most eight register clock pins of 2.9 fF and about 100 um of
   wire at 0.2 fF/um, about 45 fF, where ``buf_4`` gives 0.09 ns of slew at
   the slow corner. Internal energy falls to a quarter, and each buffer
   input loads its driver with 13.3 fF less. Expected saving at full load,
   typical corner: 6.8 mW of internal and 1.2 mW of switching power in the
   gated subtrees, and about 1.3 mW on the tap nets.
2. A gate copy serves at most 32 registers (64 in release 2.0). A net of 73
   registers took three levels below its gate in a trial with ``buf_4``
   throughout, and its branch came 0.65 ns after the earliest one at the
   slow corner. A copy costs one gate, 1.8 uW at full activity and 5 fF
   (0.9 uW) on its tap net, less than a ``buf_4`` level. The diameter bound
   of 350 um stays, and it sets most copies: 92 against release 2.0's 72.
3. A node that drives other buffers (a root or an inner level) is then
   sized to ``sg13g2_buf_8``, and the leaves keep ``buf_4``. With ``buf_4``
   throughout, the latest branch passed three ``buf_4`` levels on its tap
   net and three below its gate, about 0.22 ns each at the slow corner, and
   the global-route estimate read 2.631 ns of insertion delay. ``buf_8``
   saves about 0.05 ns a level for 4.3 uW more at full activity, and the
   334 inner nodes cost about 1 mW at full load, 0.3 mW of it in idle.
4. The clock stage sizes up every tree driver whose load pins see more than
   0.160 ns at the slow corner on its estimate, splits a buffer that drives
   more than eight loads, and pads early branches as in section 9.3.

On release 2.0's activity, the clock group of the trial with all four
changes (trial-21f) estimates at 9.821 mW at full load and 3.726 mW in idle
(typical), and 7.953 and 3.010 mW at the slow corner, against 18.246, 4.686,
14.535 and 3.766 mW for release 2.0's tree by the same estimate (placement
parasitics after the tree stage, ``scripts/clock_power_estimate.tcl``;
sign-off read 17.961, 4.575, 14.282 and 3.674 mW on release 2.0's final
layout). The estimate counts activity by pin name, and a tree pin that
release 2.0 lacks takes the activity of the first annotated sink below it.

16.4 Slew, fanout and the routed repair
---------------------------------------

The clock stage settles the tree. After it, no clock-tree cell is added,
removed or split. The routed repair checks that every clock buffer drives at
most eight loads, antenna diodes counted, since their pin has no
``fanout_load`` and Liberty's default of 1 applies, and stops otherwise. It
checks again after its last routed round. It may only size tree cells, in
three steps on its own extraction at the slow corner. A tree driver whose
loads read over 0.185 ns takes the next size of its family. The balance
then brings the latest sinks forward, trying a stronger size for each node
on the path from the latest sink upwards, lowest first, and keeping a size
that lowers the skew without taking the node's driver over 0.185 ns.
Last, the balance of section 15.3 slows the early subtrees, refusing a
weaker size that would take a node's loads over 0.185 ns. In release 2.0
that balance took ``clk_htree_0`` to ``buf_4`` and
``clkbuf_0_u_config/g_shadow[26].write_clk`` to ``buf_1``, whose loads then
saw 0.204 and 0.245 ns at the slow corner. Under the bound a ``buf_4``
node can be slowed by about 0.03 ns at most, a quarter of what release 2.0
took, so the clock stage pads early branches to within 0.04 ns of the
target latency instead of 0.08 ns.

The placement estimate misses part of a routed net's slew. On release 2.0
the worst H-tree pin read 0.153 ns at the tree stage and 0.204 ns routed,
most of it from the sizing above. The tree stage's goal of 0.160 ns leaves
0.040 ns of the bound to routing, about 28 fF on a ``buf_4`` driving
88 fF, and the repair's 0.185 ns leaves 0.015 ns to the nets that it routes
again.

16.5 Latency, skew, hold and idle share
---------------------------------------

Smaller buffers add delay. At the tree stage (slow corner, placement
parasitics) trial-21f reads 2.009 to 2.409 ns of late latency, 0.400 ns of
skew, against 1.904 to 2.387 ns and 0.483 ns for release 2.0's tree at the
same stage, which routed to 2.323 ns and, after the balance, 0.446 ns. With
``buf_4`` at every level the same stage read 2.623 ns and 0.515 ns. The
skew bounds of release 2.0 (0.450, 0.344 and 0.222 ns) stay.

Mean latency rises by about 0.06 ns at the slow corner. Port budgets count from the mean register arrival, so the
inputs' hold budget moves mostly with the latest register against the mean
(section 15.3). The derate's 0.1 L term grows with the mean, by about
0.010 ns at the fast corner, so at the skew bound an input needs
(0.146 + 1.05 d) / 0.95 = 0.399 ns from pin to D, still below the 0.516 ns
of the port buffer and two ``dlygate4sd3_1``. An output register's hold
slack must reach the goal of 0.100 ns, not zero. At d = 0 it is about
0.014 ns, so each output path needs about 0.09 ns more, which one
``dlygate4sd3_1`` gives, as in release 2.0. The hold repair at global route
and after routing works on the new latencies, and the hold goal of
0.100 ns in both modes holds the outcome.

At global route the hold margin is 0.18 ns. On release 2.0 the global-route
estimate read hold up to 0.077 ns better than sign-off did on sign-off's
worst 100 endpoints of func (mean 0.011 ns), and setup 0.023 ns worse on
average, 0.058 ns at most (``make rev2-grt-correlation`` on run
release-3b). The goal plus that gap, rounded up, is repaired there, so that
the routed repair has fewer endpoints to mend. Setup keeps its margin of
0.35 ns, which the estimate's pessimism only widens.

The delay cells of that margin fill the rows behind the west edge, where
the stage's legalisation once pushed a port buffer 47 um inward, to
103.4 um from its pin (run release-4b). Every cell between an ``in_*`` or
``out_*`` pin and its first register, 134 cells, therefore stays FIRM
through the global-route stage, as the interface registers and port
buffers do through placement, and the stage's new cells are legalised
around them.

Idle power hardly moves when the gated subtrees get cheaper, so the idle
share rises as full load falls. With F and I the full and idle
standard-cell power of release 2.0 (38.633 and 4.889 mW typical), and the
estimated fractions of the clock group kept (0.538 at full load, 0.795 in
idle), full load falls to about 30.3 mW and idle to about 3.95 mW, 13.0% of
full load. At the slow corner the same reckoning gives 3.19 of 25.1 mW,
12.7%. Low light keeps about half of the gated subtrees' activity and falls
to about 55%. The idle share has 2 points of margin, so a tree cell that
runs in blanking (trunk, H-tree, tap nets, padding, SRAM branches) must not
grow by more than about 0.6 mW at the typical corner.

16.6 Targets
------------

Every locked limit and every target of section 15.1 holds. The table gives
release 2.1's own targets.

===========================================  ===================================
Target                                       Limit
===========================================  ===================================
Clock group at full load, typ / slow         15.27 / 12.14 mW (85% of release
                                             2.0's)
Standard-cell power of each workload         No higher than release 2.0's
Clock slew, every tree pin, corner and mode  0.200 ns
Clock buffer fanout                          8, as built by the clock stage
Tree cells added after the clock stage       None
Skew, all sinks, func, slow / typ / fast     0.450 / 0.344 / 0.222 ns
Insertion delay, every corner                2.7 ns
===========================================  ===================================

``signoff`` with ``signoff/hdrm_rev21.toml`` holds the locked limits, the
goals of section 15.1, the clock transition bound of the SDC and the clock
group at the typical corner (a goal on ``clock_power_mw``). ``make
clock-check`` holds the skew, insertion delay and clock slew at every tree
pin on sign-off's extraction, ``make power-targets`` the clock group at
both corners and the three workloads against release 2.0's figures, and
``make power`` the idle and low-light shares. ``make tree-check`` compares the tree
cells of the clock stage with the final database and fails on any cell
added or removed.
