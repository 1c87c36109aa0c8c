.. ============================================================================
.. interface.rst
.. Ports, registers and shared resources of Loei-HDRM
.. ============================================================================

===========================
Loei-HDRM interface
===========================

1. Ports
========

The block has one clock, one reset, an input stream from the aggregator, an
output stream to the formatter and the test ports. It is built and verified
with ``LANES`` = 1, one pixel a beat, and the widths below are for that value.

+---------------+-----+-------+-------+-----------------------------------------------+
| Port          | Dir | Width | Edge  | Meaning                                       |
+===============+=====+=======+=======+===============================================+
| ``clk``       | in  | 1     | south | Pixel clock, 120 MHz                          |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``rst_n``     | in  | 1     | south | Reset, active low, asynchronous assertion     |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_valid``  | in  | 1     | west  | Beat qualifier                                |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_sof``    | in  | 1     | west  | Start of frame, on a pixel beat               |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_sol``    | in  | 1     | west  | Start of line, on a pixel beat                |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_cfg``    | in  | 1     | west  | The beat is a configuration write             |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_large``  | in  | 12    | west  | Large sample                                  |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``in_small``  | in  | 12    | west  | Small sample                                  |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``out_valid`` | out | 1     | east  | Output beat qualifier                         |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``out_sof``   | out | 1     | east  | First beat of row 0                           |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``out_sol``   | out | 1     | east  | First beat of every row                       |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``out_pixel`` | out | 20    | east  | Merged pixel, unsigned 18.2                   |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``scan_en``   | in  | 1     | south | Scan shift enable                             |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``test_mode`` | in  | 1     | south | Test mode, bypasses the reset synchroniser    |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``scan_in``   | in  | 10    | south | Scan chain inputs                             |
+---------------+-----+-------+-------+-----------------------------------------------+
| ``scan_out``  | out | 10    | south | Scan chain outputs                            |
+---------------+-----+-------+-------+-----------------------------------------------+

With ``LANES`` = 2, ``in_large`` and ``in_small`` are 24 bits and
``out_pixel`` is 40 bits, one field a lane with lane 0 in the low bits
(specification, section 3.4). No other port depends on ``LANES``.

In functional use ``scan_en`` and ``test_mode`` are low. Inputs are sampled on
the rising edge of ``clk`` and outputs change after it. Every output comes
from a register.

2. Input stream
===============

A cycle with ``in_valid`` high is a beat. Its kind follows from ``in_cfg`` and
the flags as shown below.

+--------------+------------+------------+------------------------------------------+
| ``in_cfg``   | ``in_sof`` | ``in_sol`` | Beat                                     |
+==============+============+============+==========================================+
| 1            | any        | any        | Configuration write                      |
+--------------+------------+------------+------------------------------------------+
| 0            | 1          | any        | First pixel beat of a frame and its line |
+--------------+------------+------------+------------------------------------------+
| 0            | 0          | 1          | First pixel beat of a line               |
+--------------+------------+------------+------------------------------------------+
| 0            | 0          | 0          | Next pixel beat of the line              |
+--------------+------------+------------+------------------------------------------+

A pixel beat carries the next pixel of its line, so a line of ``WIDTH`` pixels
takes ``WIDTH`` beats. A configuration beat carries one register write in the
format of the specification, section 6.1. The frame, line and blanking rules,
and the outcome where they are broken, are given in the specification,
section 3.2. The block never stalls the stream.

3. Output stream
================

The output stream has the format of the specification, section 3.3. The
formatter must accept a beat in every cycle. Row ``r`` comes out in
consecutive cycles, one pixel a cycle, when line ``r + 1`` is sent in
consecutive cycles, and the last row when line ``HEIGHT - 1`` is. Between
rows and frames ``out_valid`` is low, ``out_sof`` and ``out_sol`` are low, and
``out_pixel`` holds its last value.

4. Registers
============

The registers are written by configuration beats and are listed in the
specification, section 6.2. Every register has a shadow copy and an active
copy. A write changes the shadow copy in the cycle after its beat. An
accepted ``in_sof`` beat copies every shadow value to its active copy in the
same cycle, and the frame that it starts uses the active values alone.

5. Shared resources
===================

Where two requests can meet on one address or resource, the outcome is given
below.

+----------------------------------+----------------------------------------------------------+
| Meeting                          | Outcome                                                  |
+==================================+==========================================================+
| Configuration write and frame    | They can't fall in one cycle, because each is a beat. A  |
| start                            | write in any earlier cycle is in effect for the frame,   |
|                                  | and a write in any later cycle for the next frame.       |
+----------------------------------+----------------------------------------------------------+
| Two writes to one register       | The later write wins.                                    |
| before a frame start             |                                                          |
+----------------------------------+----------------------------------------------------------+
| Grid SRAM: interpolator reads    | The interpolator reads the current half and has          |
| against estimator reads and      | priority. The estimator reads the current half and writes|
| writes                           | the next one in free cycles. The halves never share an   |
|                                  | address, so the order is free and no value depends on it.|
+----------------------------------+----------------------------------------------------------+
| Statistics SRAM: accumulation    | Accumulation reads and writes the half of the current    |
| against estimator reads          | tile row and has priority. The estimator reads the half  |
|                                  | of the finished tile row in free cycles. A pass ends     |
|                                  | long before its half is reused two tile rows later, so   |
|                                  | the order is free.                                       |
+----------------------------------+----------------------------------------------------------+
| Frame start while the estimator  | The unfinished passes are abandoned and the halves do    |
| is busy                          | not swap. The interpolator keeps the current half and its|
|                                  | mark for the new frame.                                  |
+----------------------------------+----------------------------------------------------------+
| Frame start while the last row   | The last row stops. Its beats already in the pipeline at |
| is being sent                    | the ``in_sof`` beat still leave, within 32 cycles of it  |
|                                  | and with the previous frame's values, and the rest are   |
|                                  | not sent. The new frame starts normally.                 |
+----------------------------------+----------------------------------------------------------+
| Frame start that changes the     | Both halves are marked invalid, so the new frame and the |
| frame size                       | estimator use ``DEFAULT_RATIO``.                         |
+----------------------------------+----------------------------------------------------------+
| Line-buffer word read and write  | A word holds four pixels. The old word is read on its    |
|                                  | first beat and the new word written on its last, the     |
|                                  | fourth (the second with ``LANES`` = 2), so no read sees  |
|                                  | a new value.                                             |
+----------------------------------+----------------------------------------------------------+

6. Reset
========

The reset is described in the specification, section 8. While the block is in
reset, or waiting for the first ``in_sof`` after it, no pixel beat is accepted
and ``out_valid`` stays low. A reset in mid-frame drops the rest of the frame
and the output rows in flight. The first ``in_sof`` after the release starts a
new frame with the grid halves invalid.
