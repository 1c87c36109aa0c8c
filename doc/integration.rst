.. ============================================================================
.. integration.rst
.. Placement, supply, clock and test of hdrm in the chip
.. ============================================================================

=============================
Loei-HDRM integration notes
=============================

1. Design
=========

Loei-HDRM (``hdrm``) is the split-pixel HDR combiner of the image sensor. It
takes the large and the small photodiode sample of each pixel from the
column-readout aggregator on its west edge and sends one merged 20-bit pixel
a cycle to the output formatter on its east edge. It is one flat hardened
level in IHP SG13G2 with 33,068 logic cells, six single-port SRAM macros and,
in the final netlist, 4,221 flip-flops, all of them on scan chains, besides
80 spare flip-flops (section 1.4). It runs from the single clock ``clk`` at
120 MHz (8.333 ns). Its ports and their meaning are given in the interface
document, section 1.

These notes describe release 2.2, which replaces release 2.1. Release 2.2 is
release 2.1's flow, the variant ``rev21`` (specification, section 16), on
RTL that mends three faults of release 2.1 (design review, section 9).
Release 2.1 kept release 2.0's netlist, floorplan, pins and placement and
built the clock tree again for energy. Release 2.0 placed, clocked and
routed release 1.0's netlist again as the variant ``rev2`` (specification,
section 15).

Every figure in these notes comes from run release-5 unless it names another
source. Release 2.2 keeps release 2.0's spares, grid and decap plan, and
sections 1.4 and 3 give release 2.0's figures for them from run release-3b.
Release 2.1's figures, given for comparison, are those of run release-4c.
Run release-5 built release 2.2 with ``make signoff`` from a fresh clone at
commit ``b828b3b`` with an empty build folder up to detailed routing, and
from the routed repair on at commit ``f084d6c`` in the same folder (record
"Release 2.2", section 1). Sign-off gave SIGNOFF PASS on 31 checks, and 32
with ``--release``, and every own check passed. Figures
marked as measured were taken by the script named with them on release-5's
final database.

The outline, the macros, the ports, the pin shapes and their layers and
edges are release 2.1's, which are release 2.0's, but 31 of the 75 pins
moved along their edge: 27 on the west edge and 4 on the south edge, by up
to 122.88 um, with their order within the edge. The east edge is unchanged.
Release 1.0's placement stage places the pins from the placed cells, and the
new netlist placed differently. Release 2.2 therefore does not drop in where
release 2.1 stands: the chip must connect the moved pins anew from the pin
table of section 2, and the hand-off LEF is a new file (section 6). The
function changed in three cases, each a fault
of release 2.1 (design review, section 9, findings R50 to R52):

- The last row after a late last line. The last row starts ``P`` cycles
  after the last line's first beat (65,535 cycles when ``P`` is longer), or
  33 cycles after its last beat when the line ends later (specification,
  section 7.3). Release 2.1 could start it before the row's tiles were
  fetched, and its first word then took the ratios of the row above.
- The values of a stopped last row. Its beats that are in the pipeline at
  the next frame's ``in_sof`` beat leave within 32 cycles with the previous
  frame's values, noise models included (specification, section 3.2).
  Release 2.1 merged them with the new frame's noise models.
- The grid half. A half is marked valid only when every tile row of the
  frame has been written into it (specification, section 10.4). After a
  short line release 2.1 could mark a half valid with a tile row unwritten,
  and the next frame then read SRAM words that were never written.

For a last line sent in consecutive cycles the stream rules are release
2.1's. When the last line ends late, the vertical blanking counts from the
later start of the last row (specification, section 3.2). The mends add 82
flip-flops, so the netlist, the placement, the clock tree and the routing
are new, built by release 2.1's flow. The table compares release 2.2 with
release 2.1.

+--------------------------------+------------------------------+----------------------------------------+
| Item                           | Release 2.1                  | Release 2.2                            |
+================================+==============================+========================================+
| Outline, macros, ports, pin    | Release 2.0's                | The same                               |
| shapes, edges and layers       |                              |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Pin positions and order, LEF   | Release 2.0's, LEF           | 31 of 75 pins moved, up to 122.88 um;  |
|                                | byte-equal                   | new LEF (sections 2 and 6)             |
+--------------------------------+------------------------------+----------------------------------------+
| Function                       | Faults R50 to R52            | Mended (specification, sections 3.2,   |
|                                |                              | 7.3 and 10.4)                          |
+--------------------------------+------------------------------+----------------------------------------+
| Flip-flops, all on scan chains | 4,139                        | 4,221                                  |
+--------------------------------+------------------------------+----------------------------------------+
| Logic cells                    | 33,265                       | 33,068                                 |
+--------------------------------+------------------------------+----------------------------------------+
| Placement                      | Release 2.0's, with the      | New, by release 2.0's placement stage  |
|                                | tree's and the repair's      |                                        |
|                                | cells added                  |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Clock tree and routing         | Built again for energy       | New, by the same flow (section 4.1)    |
+--------------------------------+------------------------------+----------------------------------------+
| Clock transition bound in the  | 0.200 ns on every clock path | The same (section 4.2)                 |
| SDC files                      |                              |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Standard-cell power, full      | 30.427 mW                    | 31.278 mW (section 7)                  |
| load, typical corner           |                              |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Skew, all sinks, slow corner   | 0.398 ns                     | 0.420 ns (section 4.1)                 |
+--------------------------------+------------------------------+----------------------------------------+
| Insertion delay, slow corner   | 2.273 ns                     | 2.351 ns (section 4.1)                 |
+--------------------------------+------------------------------+----------------------------------------+
| Setup, func, slow corner       | +0.822 ns                    | +0.637 ns (section 4.3)                |
+--------------------------------+------------------------------+----------------------------------------+
| Hold, func and shift, fast     | +0.150 and +0.150 ns         | +0.186 and +0.186 ns (section 4.3)     |
| corner                         |                              |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Interface cells, worst         | 76.4 um                      | 93.4 um (section 4.2)                  |
| distance from their pin        |                              |                                        |
+--------------------------------+------------------------------+----------------------------------------+
| Spare cells                    | 400 in 80 clusters, each     | The same (section 1.4)                 |
|                                | kept at its grid point       |                                        |
+--------------------------------+------------------------------+----------------------------------------+

1.1 Outline
-----------

The outline is a rectangle with its origin at the lower-left corner. The
core is the die less a margin of 30.24 um on every side, and no standard cell
or macro lies outside it. The table gives the outline in the coordinates of
the block.

+----------------+--------------------------+------------------------------------+
| Item           | Size (um)                | Lower-left to upper-right (um)     |
+================+==========================+====================================+
| Die            | 1,990.08 x 1,326.78      | (0, 0) to (1,990.08, 1,326.78)     |
+----------------+--------------------------+------------------------------------+
| Core           | 1,929.60 x 1,266.30      | (30.24, 30.24) to                  |
|                |                          | (1,959.84, 1,296.54)               |
+----------------+--------------------------+------------------------------------+
| Supply ring    | 1,962.60 x 1,299.30      | (13.74, 13.74) to                  |
|                | outside edge             | (1,976.34, 1,313.04)               |
+----------------+--------------------------+------------------------------------+

1.2 Layers
----------

Signals are routed on Metal2 to Metal5, and Metal1 carries only the cells'
own wiring and their supply rails. The supply grid uses Metal5 and
TopMetal1. TopMetal2 holds no shape of the block and is left to the chip. The
table gives the use of each layer.

+-----------+---------------------------------------------------+--------------------+
| Layer     | Use in the block                                  | In the LEF         |
+===========+===================================================+====================+
| Metal1    | Cell wiring, standard-cell rails (0.44 um)        | Obstruction        |
+-----------+---------------------------------------------------+--------------------+
| Metal2    | Signal routing, south pins                        | Obstruction, pins  |
+-----------+---------------------------------------------------+--------------------+
| Metal3    | Signal routing, west and east pins                | Obstruction, pins  |
+-----------+---------------------------------------------------+--------------------+
| Metal4    | Signal routing, SRAM supply pins                  | Obstruction        |
+-----------+---------------------------------------------------+--------------------+
| Metal5    | Signal routing, horizontal sides of the supply    | Obstruction        |
|           | ring, supply straps over the SRAMs                |                    |
+-----------+---------------------------------------------------+--------------------+
| TopMetal1 | Supply straps and the vertical sides of the ring  | Obstruction,       |
|           |                                                   | VDD and VSS pins   |
+-----------+---------------------------------------------------+--------------------+
| TopMetal2 | None                                              | Free               |
+-----------+---------------------------------------------------+--------------------+

1.3 Keep-out
------------

The LEF defines no halo around the block. Its obstruction covers Metal1 to
TopMetal1 from the origin to (1,990.08, 1,313.04), which is the bounding box
of the block's shapes. The band of 13.74 um along the north edge, above the
supply ring, is left out because no pin lies on that edge. Release 2.0's
final database has the same bounding box and holds no shape in that band.
Apart from the band, only TopMetal2 may cross the block.

The GDS holds no metal fill, so the chip's fill must cover the block's area
as well (section 8).

1.4 Spare cells
---------------

Release 2.0 carries 400 spare cells, so that a later fix of the logic can be
made in the metal layers alone. They stand in 80 clusters, one at each point
of a grid of 10 x 8 points, 192.96 um across and 158.29 um up, which keeps
within 200 um across and 160 um up (specification, section 15.2). A point on
a macro or its halo moves to the nearest rows clear of it. Every cluster
holds the cells in the table.

+----------------------+--------------+--------+----------------------------+
| Cell                 | In a cluster | In all | Inputs tied low            |
+======================+==============+========+============================+
| ``sg13g2_nand2_1``   | 1            | 80     | A, B                       |
+----------------------+--------------+--------+----------------------------+
| ``sg13g2_nor2_1``    | 1            | 80     | A, B                       |
+----------------------+--------------+--------+----------------------------+
| ``sg13g2_a21oi_1``   | 1            | 80     | A1, A2, B1                 |
+----------------------+--------------+--------+----------------------------+
| ``sg13g2_mux2_1``    | 1            | 80     | A0, A1, S                  |
+----------------------+--------------+--------+----------------------------+
| ``sg13g2_sdfrbpq_1`` | 1            | 80     | D, SCD, SCE, CLK, RESET_B  |
+----------------------+--------------+--------+----------------------------+
| ``sg13g2_tielo``     | 2            | 160    | --                         |
+----------------------+--------------+--------+----------------------------+

Each cluster's 15 inputs, the flop's clock, reset, scan enable and scan
input among them, are tied low by its two ``sg13g2_tielo`` cells, which
drive eight and seven inputs because of the kit's fanout limit of 8. The
outputs are left open. Cells are named ``spare_<column>_<row>_<index>``,
tie cells ``spare_<column>_<row>_tie<index>`` and their nets
``spare_<column>_<row>_low<index>``. Every spare and tie cell carries
dont_touch. The spare flops are in no scan chain, and a fix that uses one
must also connect its clock and reset.

The spares take 8,419 um2 and their tie cells 1,161 um2.
``make spare-check`` read the figures in the table from the final database.
The function's cells are all standard cells except fill, decap, antenna
diodes, spares and their ties. Distances to a cluster are straight lines
from its centre, and the core points lie on a 25 um grid outside the
macros, their 10 um halos and the two soft blockages.

+-------------------------------------------------+---------------+-------------+
| Figure                                          | Bound         | Release 2.0 |
+=================================================+===============+=============+
| Spares against the function's 44,508 cells      | 0.8% to 1.5%  | 0.90%       |
+-------------------------------------------------+---------------+-------------+
| Spare cell to its cluster centre, worst         | 30 um         | 22.0 um     |
+-------------------------------------------------+---------------+-------------+
| Cluster to its nearest neighbour, largest       | 200 um        | 159.8 um    |
+-------------------------------------------------+---------------+-------------+
| Core point to the nearest cluster centre, worst | 150 um        | 126.1 um    |
+-------------------------------------------------+---------------+-------------+

The gated-flop share (``make gating-check``), the scan flush
(``make scan-check``) and the clock check leave the 80 spare flops out and
count them apart.

2. Pins
=======

The signal pins are given in the table below, which is generated from the
hand-off LEF by ``make pins-table``. ``make pins-table-check`` writes the
table again from the LEF into a scratch folder and fails when it differs from
the one shown here. The supply pins are given in section 3.

.. include:: integration_pins.rst

3. Supply
=========

3.1 Supply pins
---------------

The block has one supply ``VDD`` and one ground ``VSS`` at 1.2 V nominal.
The SRAM array supply is tied to ``VDD`` inside the block. Both nets are
pins on TopMetal1 only, in upright straps that run the height of the supply
ring. Each net has 51 straps of 3.2 um on a pitch of 37.8 um, and the two
upright sides of its ring loop, which are 5 um wide. A ``VSS`` strap lies
3.2 um west of each ``VDD`` strap. The table gives the shapes as the hand-off
LEF of release 2.0 holds them, which are release 1.1's. Positions are strap
centres.

+-------------------+-------+------------+------------+--------------------------+----------------------+
| Shapes            | Count | Width (um) | Pitch (um) | x of centres (um)        | y span (um)          |
+===================+=======+============+============+==========================+======================+
| ``VDD`` straps    | 51    | 3.20       | 37.80      | 49.24 to 1,939.24        | 13.74 to 1,313.04    |
+-------------------+-------+------------+------------+--------------------------+----------------------+
| ``VSS`` straps    | 51    | 3.20       | 37.80      | 42.84 to 1,932.84        | 13.74 to 1,313.04    |
+-------------------+-------+------------+------------+--------------------------+----------------------+
| ``VDD`` ring,     | 2     | 5.00       | --         | 16.24 and 1,973.84       | 13.74 to 1,313.04    |
| west and east     |       |            |            |                          |                      |
+-------------------+-------+------------+------------+--------------------------+----------------------+
| ``VSS`` ring,     | 2     | 5.00       | --         | 23.24 and 1,966.84       | 20.74 to 1,306.04    |
| west and east     |       |            |            |                          |                      |
+-------------------+-------+------------+------------+--------------------------+----------------------+

Inside the block the straps reach the standard-cell rails on Metal1 and the
Metal5 straps over the SRAMs, which land on the macros' Metal4 supply pins.

3.2 Chip grid
-------------

The chip's TopMetal2 grid connects to the block by TopVia2 wherever one of
its straps crosses a TopMetal1 pin of the same net. A horizontal TopMetal2
strap that spans the block crosses every upright shape, so it can land on
all 53 shapes of its net. A 3.2 um strap takes one column of TopVia2, which
is 0.9 um wide and needs 0.5 um of TopMetal1 around it (SG13G2 layout rules,
section 5.24).

The chip's straps over the block must keep the kit's wide-line spacing on
TopMetal2. Two TopMetal2 lines need 5 um between them where one of them is
wider than 5 um and they run side by side for more than 50 um (SG13G2 layout
rules, section 5.25, rule TM2.bR). The block has no TopMetal2 of its own, so
only the chip's straps and rings are subject to the rule.

3.3 Static IR drop
------------------

The static IR drop of the block is 0.47 mV (0.04%) on ``VDD`` and 0.46 mV
(0.04%) on ``VSS``, at 48.2 mW from 1.20 V, the typical corner's power at
full load. The analysis holds every TopMetal1 pin shape at its ideal voltage
over its whole length. It therefore leaves out the drop in the chip's grid,
and the drop along the TopMetal1 straps between the chip's TopVia2 landings.
Both add to the block's own figure. The requirements share the 3% limit on
static drop between the levels of the hierarchy, so the chip's grid down to
the block's pins must keep within the part of the limit that the block does
not use.

The block drew about 40 mA from ``VDD`` at full load at the typical corner
in release 2.0 (48.19 mW at 1.20 V). Release 2.2 draws about 34 mA (section
7).

3.4 Decap
---------

Decap cells (``decap_*``) take three quarters of the row area that the
standard cells leave free, 28% of the core, and plain fill takes the gaps
that remain. The table gives the cells of the final database.

+----------------------------+----------+------------+
| Cells                      | Count    | Area (um2) |
+============================+==========+============+
| ``sg13g2_decap_8``         | 52,752   | 669,993    |
+----------------------------+----------+------------+
| ``sg13g2_decap_4``         | 3,130    | 22,716     |
+----------------------------+----------+------------+
| Decap in all               | 55,882   | 692,709    |
+----------------------------+----------+------------+
| Fill (``sg13g2_fill_*``)   | 69,293   | 228,845    |
+----------------------------+----------+------------+

Decap is placed in the row gaps before detailed routing, with four sites
kept free at each end of a gap, so that the router lays its Metal1 around
it. Placed as fill after routing it broke the kit's Metal1 spacing rule
M1.b (specification, section 15.2), which is why release 1.1 carries plain
fill only. Sign-off DRC of run release-3b ran M1.b among the kit's 590
rules and found no marker.

The decap leaks 0.043 mW at the typical corner and 0.011 mW at the slow one
(the Liberty leakage of each cell times its count). The block's leakage rose
from 0.011 to 0.055 mW at the typical corner and from 0.054 to 0.066 mW at
the slow one against release 1.1, nearly all of it the decap's. It raises
the idle share of full load by about 0.1 point (section 7). The decap's
capacitance and its effect on dynamic drop were not measured (section 8).

4. Clock
========

4.1 Tree
--------

The ``clk`` pin drives a single ``sg13g2_buf_16``, the first buffer of the
block's trunk, whose input lies 11 um east of the pin and 32 um into the
block. From there the trunk, an H-tree and the tree builder's buffers reach
the six SRAM clock pins and 4,221 register clock pins, 4,170 of them behind
the 227 clock gates (specification, sections 9.3 and 16). Below the taps
and gates the leaves are ``sg13g2_buf_4`` and the nodes above them
``sg13g2_buf_8``. The same tree serves the functional mode and scan shift.
The routed repair balanced the tree by sizing 17 of its nodes, and added
or removed none (``make tree-check``). The clock pins of the spare flops
are tied low and are not on the tree.

The clock figures of run release-5 (``make clock-check``) are given in the
table below. Insertion delay is the latest arrival at any sink after the
``clk`` pin, and skew is the spread of the late arrivals over all sinks. The
mean register arrival is sign-off's mean over the register clock pins, and
the port budgets count from it (section 4.2).

+-----------------+-----------------+-----------+-------------+-----------------+-----------------+
| Corner          | Insertion delay | Skew (ns) | Skew bound  | Mean register   | Worst tree-pin  |
|                 | (ns)            |           | (ns)        | arrival (ns)    | slew (ns)       |
+=================+=================+===========+=============+=================+=================+
| slow_1p08V_125C | 2.351           | 0.420     | 0.450       | 2.024           | 0.171           |
+-----------------+-----------------+-----------+-------------+-----------------+-----------------+
| typ_1p20V_25C   | 1.464           | 0.251     | 0.344       | 1.268           | 0.110           |
+-----------------+-----------------+-----------+-------------+-----------------+-----------------+
| fast_1p32V_m40C | 0.984           | 0.171     | 0.222       | 0.850           | 0.076           |
+-----------------+-----------------+-----------+-------------+-----------------+-----------------+

The limits are 2.7 ns of insertion delay and 0.6 ns of skew at every corner
(specification, section 9.3), and release 2.2 keeps its skew within the
tighter bounds of the table (specification, section 15.1). The arrivals are
taken from the ``clk`` pin, with no source latency and with the driving
cell that the block's constraints put on every input (``sg13g2_buf_4``).
Every pin of the tree, buffers, gates and the register and SRAM clock pins,
sees at most 0.200 ns of transition at every corner in both modes, the
bound that the SDC files carry. Release 2.1 had 2.273, 1.426 and 0.957 ns
of insertion delay and 0.398, 0.245 and 0.159 ns of skew, and 0.164 ns of
transition inside its tree at the slow corner. The load on the ``clk`` pin
is the trunk's first buffer, as in release 2.0 (20.9 to 22.3 fF measured
there).

4.2 Port budgets
----------------

The block's input and output delays count from the mean clock arrival at the
block's own registers, not from the ``clk`` pin. Sign-off resolves each
budget against the clock pin of the register whose arrival is nearest that
mean (``-reference_pin`` in the hand-off SDC). The aggregator's and the
formatter's port registers must therefore be clocked at the same latency as
the block's registers, that is the chip tree's delay to the ``clk`` pin plus
the mean register arrival of section 4.1, within the 0.6 ns skew limit. An
aggregator register clocked later than that, or a formatter register clocked
earlier, loses the difference from the setup budget at the port. The
opposite offsets come out of the hold margin.

Sign-off's clock check gives the offset from the mean of the port register
furthest from it, among the block's 71 port registers. It is
``u_input/valid_q`` at the slow corner and
``u_merge/g_lane[0].g_divide[1].remainder[8]`` (a scan chain's last
register) at the typical and fast corners, early of the mean in each. The table gives the offsets beside release 2.1's.

+-----------------+-----------------+-----------------+-------------+--------------+
| Corner          | Mean register   | Earliest port   | Offset (ns) | Release 2.1  |
|                 | arrival (ns)    | register (ns)   |             | offset (ns)  |
+=================+=================+=================+=============+==============+
| slow_1p08V_125C | 2.024           | 1.863           | 0.161       | 0.182        |
+-----------------+-----------------+-----------------+-------------+--------------+
| typ_1p20V_25C   | 1.268           | 1.165           | 0.104       | 0.116        |
+-----------------+-----------------+-----------------+-------------+--------------+
| fast_1p32V_m40C | 0.850           | 0.776           | 0.073       | 0.072        |
+-----------------+-----------------+-----------------+-------------+--------------+

The table gives the budgets of both modes.

+---------------------------------+-------+--------------------+--------------------+
| Ports                           | Mode  | Input delay, max / | Output delay, max /|
|                                 |       | min (ns)           | min (ns)           |
+=================================+=======+====================+====================+
| ``in_*``                        | func  | 3.3 / 0.0          | --                 |
+---------------------------------+-------+--------------------+--------------------+
| ``out_*``                       | func  | --                 | 3.75 / 0.0         |
+---------------------------------+-------+--------------------+--------------------+
| ``scan_in``, ``scan_out``       | func  | 3.3 / 0.0          | 3.75 / 0.0         |
+---------------------------------+-------+--------------------+--------------------+
| ``scan_in``, ``scan_out``       | shift | 10.0 / 0.0         | 10.0 / 0.0         |
+---------------------------------+-------+--------------------+--------------------+
| ``in_*``, ``out_*``             | shift | 3.3 / 0.0          | 3.75 / 0.0         |
+---------------------------------+-------+--------------------+--------------------+

Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
15 fF in both modes. The clock has 0.25 ns of setup and 0.05 ns of hold
uncertainty, and 5% derates on cells and wires. The functional period is
8.333 ns, and scan shift runs at 25 MHz (40 ns).

The constraints also bound every transition to 1.0 ns in both modes
(``set_max_transition``), and sign-off holds the bound. No data net
exceeds it at the slow corner (``make slew-report``, 0 of 45,376 nets).
Where a Liberty limit is lower it holds instead. Since release 2.1 a bound of
0.200 ns applies on every clock path (``set_max_transition -clock_path 0.200`` on
``clk``), which the SDC files carry and ``make clock-check`` measures at
every tree pin (section 4.1).

The interface registers stand at their pins. Every register that captures
an ``in_*`` input or launches an ``out_*`` output, and every cell between it
and its pin, must lie within 100 um of the pin, measured from the pin's
centre to the cell's origin (Manhattan). In release 2.2 the farthest is the
hold delay of ``out_pixel[1]`` at 93.4 um, against 76.4 um in release 2.1.
Each input reaches its register through its port buffer and one delay cell,
and each output is driven through a port buffer, with a delay cell before it
on ``out_pixel[0]``, ``out_pixel[10]``, ``out_pixel[12]``,
``out_pixel[14]``, ``out_pixel[15]``, ``out_pixel[16]``, ``out_pixel[17]``,
``out_pixel[18]``, ``out_pixel[19]``, ``out_pixel[1]``, ``out_pixel[2]``,
``out_pixel[3]``, ``out_pixel[4]``, ``out_pixel[6]``, ``out_pixel[7]``,
``out_pixel[9]``, ``out_sof`` and ``out_sol``.

4.3 Timing margins
------------------

The worst slacks of the block, as sign-off reads them on its own extraction
of each corner in run release-5, are given in the table below. The setup
figures of scan shift come from its 40 ns period.

+-----------------+------------------+------------------+------------------+------------------+
| Corner          | Setup, func (ns) | Hold, func (ns)  | Setup, shift     | Hold, shift (ns) |
|                 |                  |                  | (ns)             |                  |
+=================+==================+==================+==================+==================+
| slow_1p08V_125C | +0.637           | +0.493           | +4.326           | +0.536           |
+-----------------+------------------+------------------+------------------+------------------+
| typ_1p20V_25C   | +3.342           | +0.300           | +5.906           | +0.314           |
+-----------------+------------------+------------------+------------------+------------------+
| fast_1p32V_m40C | +3.700           | +0.186           | +6.816           | +0.186           |
+-----------------+------------------+------------------+------------------+------------------+

The chip's routing over the block and its own derates come on top of these.
Release 2.2 holds +0.637 ns of setup and +0.186 ns of hold for them, against
the targets of +0.300 and +0.100 ns, with no ECO. Release 2.1 held +0.822
and +0.150 ns. On the worst 100 setup and the worst 100 hold endpoints of
each mode the flow's own extraction and sign-off's give the same slack
(``make rev2-correlation``, limit 20 ps).

5. Reset and test
=================

5.1 Reset
---------

``rst_n`` is active low. Its assertion is asynchronous and reaches every
register without waiting for a clock edge. Its release passes through a
two-stage synchroniser, so the internal reset ends at the second rising edge
of ``clk`` after ``rst_n`` rises, and the first input beat that the block
accepts is the one sampled at the third. The minimum reset is ``rst_n`` low
across two rising edges of a running ``clk`` (specification, section 8).

The constraints bound the path from the ``rst_n`` pin to every reset pin that
it reaches to 8.333 ns and check no removal at the pin. In functional mode
the pin reaches only the synchroniser. In test mode it reaches every register
through the bypass. The shift constraints assume that the tester moves it
only while the clock is stopped, and check no removal there either.

5.2 Test pins
-------------

Both test pins are held low in functional use. The table gives their
function.

+---------------+---------------------------------------------------------------+
| Pin           | Function when high                                            |
+===============+===============================================================+
| ``scan_en``   | Shifts the scan chains, enables every clock gate through its  |
|               | test enable and deselects the six SRAMs                       |
+---------------+---------------------------------------------------------------+
| ``test_mode`` | Bypasses the reset synchroniser, so that ``rst_n`` acts on    |
|               | every register directly                                       |
+---------------+---------------------------------------------------------------+

5.3 Scan chains
---------------

The block has ten scan chains of 4,221 flip-flops in all, stitched in
placement order. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.
The table gives the chain lengths of the final netlist. In run release-5
``make scan-check`` flushed a pattern through every chain of release 2.2's
final netlist. The 80 spare flops are in no chain.

+----------------------+-------------------+---------------------+
| Chains               | Flip-flops each   | Ports               |
+======================+===================+=====================+
| 0 to 8               | 423               | ``scan_in[0..8]``,  |
|                      |                   | ``scan_out[0..8]``  |
+----------------------+-------------------+---------------------+
| 9                    | 414               | ``scan_in[9]``,     |
|                      |                   | ``scan_out[9]``     |
+----------------------+-------------------+---------------------+

Shift runs with ``scan_en`` and ``test_mode`` high at 25 MHz, and takes 423
cycles to load every chain. The SRAM arrays are not reached by scan and have
no other test access at the ports, because the wrappers tie the macros' BIST
inputs low.

6. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff`` from release
2.2's final database and its sign-off run, and then reads each back in a
fresh session. The GDS and the LEF are read with the kit's views, and the
netlist with each corner's SPEF and each mode's SDC in OpenSTA. The table
gives the views.

+-------------------------------+-------+---------+------------------------------------------------+
| File                          | Mode  | Corner  | Made by                                        |
+===============================+=======+=========+================================================+
| ``hdrm.gds``                  | --    | --      | The final GDS, with the standard cells and the |
|                               |       |         | SRAM macros merged in                          |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm.lef``                  | --    | --      | ``write_abstract_lef -bloat_occupied_layers``  |
|                               |       |         | on the final database                          |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm.v``                    | --    | --      | ``write_verilog`` on the final database, with  |
|                               |       |         | the antenna diodes and without cells that have |
|                               |       |         | no signal pin                                  |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_slow.spef``            | --    | slow    | Sign-off's extraction of the corner            |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_typ.spef``             | --    | typ     | Sign-off's extraction of the corner            |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_fast.spef``            | --    | fast    | Sign-off's extraction of the corner            |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_func_slow.sdc``,       | func  | each    | ``write_sdc`` from a timing session of the     |
| ``hdrm_func_typ.sdc``,        |       |         | final database with the mode's constraints and |
| ``hdrm_func_fast.sdc``        |       |         | sign-off's extraction of the corner            |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_shift_slow.sdc``,      | shift | each    | As the functional files, with the shift        |
| ``hdrm_shift_typ.sdc``,       |       |         | constraints                                    |
| ``hdrm_shift_fast.sdc``       |       |         |                                                |
+-------------------------------+-------+---------+------------------------------------------------+
| ``hdrm_func_slow.lib``,       | func  | each    | Timing model of the corner, one session each,  |
| ``hdrm_func_typ.lib``,        |       |         | with the functional constraints, sign-off's    |
| ``hdrm_func_fast.lib``        |       |         | extraction and no driving cell on the ports    |
+-------------------------------+-------+---------+------------------------------------------------+
| ``manifest.txt``              | --    | --      | Size and SHA-256 of every other file           |
+-------------------------------+-------+---------+------------------------------------------------+

The timing models hold the block's arcs at the nominal delays of their
corner. ``write_timing_model`` leaves the on-chip variation derates aside, so
the chip's own derates apply to the arcs once. Each model was written with no
driving cell on the ports and with an output load of 15 fF, and its arcs are
checked against the block's own timing under the same conditions
(``make model-check``). A model cannot carry a path exception, so the bound
of 8.333 ns from ``rst_n`` to the reset synchroniser, which ignores clock
latency, is not in it. The recovery arc of ``rst_n`` is.

The port budgets in the SDC files are resolved against a register clock pin
of the block (``-reference_pin``), so the files name pins inside ``hdrm`` and
apply with the block as the current design or instance. They name no file
outside the folder. The corners are given in the table below.

+------+------------------+--------------------------+-------------------------------------+
| Name | Standard cells   | SRAM views               | Extraction                          |
+======+==================+==========================+=====================================+
| slow | slow_1p08V_125C  | slow_1p08V_125C          | Kit's OpenRCX rules, C x 1.12       |
+------+------------------+--------------------------+-------------------------------------+
| typ  | typ_1p20V_25C    | typ_1p20V_25C            | Kit's OpenRCX rules                 |
+------+------------------+--------------------------+-------------------------------------+
| fast | fast_1p32V_m40C  | fast_1p32V_m55C          | Kit's OpenRCX rules, C x 0.88       |
+------+------------------+--------------------------+-------------------------------------+

The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
The slow and fast extractions carry their scaling in the ``*C_UNIT`` line of
the SPEF header (1.12 PF and 0.88 PF), with the nominal resistance, so a
reader must honour a capacitance unit other than 1 PF.

The kit's SRAM views give ``A_DOUT`` a maximum capacitance of 6.4e-14 in a
unit of 1 pF. The block was built and signed off with copies that set it to
64 fF, and a chip-level session that reads the kit's files unchanged sees
every ``A_DOUT`` over its limit.

The views of release 2.2 were written by ``make handoff`` on run release-5's
build and every view read back in 97 s. Their LEF differs from release
2.0's and release 2.1's in the 31 pin positions of section 1 (SHA-1
``21a54e80``, against ``169d8cb0``). The first ``make handoff`` failed the
pin-table check against release 2.1's table, and after the table of
section 2 was written again from release-5's LEF the check passed (record
"Release 2.2", section 6). Each timing model was written in a session with its
corner alone, and came within 3.27, 2.94 and 2.97 ps of the block's own
timing on 143 arcs at the slow, typical and fast corners. The netlist, the
GDS, the SPEF and the SDC files are new, and only release 2.2's must be used
with its netlist. The SDC files carry the data slew bound and the clock
transition bound of section 4.2 (``set_max_transition -clock_path 0.200000
[get_clocks {clk}]``). ``signoff run signoff/hdrm_rev21.toml --release``
then judged the same build in an output folder of its own and gave SIGNOFF
PASS on 32 checks.

7. Power
========

The power of the three bench workloads at 120 MHz was measured by sign-off
on the final netlist with extracted parasitics, from each workload's own
gate-level run (record "Loei-HDRM standard-cell power, release 2.2", run
release-5). Full load merges every pixel, low light has 86% of its pixels
below ``LOW_LEVEL``, and idle is vertical blanking with the clock running.
The table gives the standard-cell power beside release 2.1's (run
release-4c, record "Release 2.1", section 5). The SRAMs' part is unchanged,
9.553 mW at full load at the typical corner.

+-----------------+-----------+-------------------+-------------------+--------+
| Corner          | Workload  | Release 2.2,      | Release 2.1,      | Change |
|                 |           | standard cells    | standard cells    |        |
|                 |           | (mW)              | (mW)              |        |
+=================+===========+===================+===================+========+
| typ_1p20V_25C   | full load | 31.278            | 30.427            | +2.8%  |
+-----------------+-----------+-------------------+-------------------+--------+
| typ_1p20V_25C   | low light | 17.093            | 16.477            | +3.7%  |
+-----------------+-----------+-------------------+-------------------+--------+
| typ_1p20V_25C   | idle      | 3.989             | 3.858             | +3.4%  |
+-----------------+-----------+-------------------+-------------------+--------+
| slow_1p08V_125C | full load | 25.855            | 25.135            | +2.9%  |
+-----------------+-----------+-------------------+-------------------+--------+
| slow_1p08V_125C | low light | 14.076            | 13.552            | +3.9%  |
+-----------------+-----------+-------------------+-------------------+--------+
| slow_1p08V_125C | idle      | 3.231             | 3.112             | +3.8%  |
+-----------------+-----------+-------------------+-------------------+--------+

The specification limits idle to 15% and low light to 65% of full-load
standard-cell power at both corners (specification, section 9.4). Release
2.2 has 12.8% and 54.6% at the typical corner and 12.5% and 54.4% at the
slow one, against release 2.1's 12.7%, 54.2%, 12.4% and 53.9%.

The clock group at full load is 9.873 mW at the typical corner and 7.984 mW
at the slow one, against release 2.1's 9.554 and 7.711 mW (+3.3% and +3.5%).
The sequential group is 14.415 and 12.184 mW (-0.3% and -0.2%), and the
combinational group 6.990 and 5.686 mW (+8.9% and +9.1%), which holds 3,999
hold delay cells against release 2.1's 2,557. The split of release 2.1's
clock group by part of the tree is given in the record "Release 2.1",
section 4.

The SRAM figures rest on the power tables of the kit's Liberty views of the
macros and are estimates. Leakage of every instance together, macros
included, is 0.053 mW at the typical corner and 0.064 mW at the slow one,
and is counted within the groups above. The idle figures hold once the last
row has left and the estimator has finished, when every clock gate is
closed and every SRAM is deselected.

8. Not checked
==============

The items below were not checked on the block or are left to the chip.

- Glitch power is not counted, because the activity comes from a simulation
  without cell delays.
- The IR drop was analysed with every TopMetal1 pin held at its ideal
  voltage, not with the chip's straps and TopVia2 landings. The drop of the
  chip's grid adds to it.
- Dynamic IR drop was not analysed, and the capacitance of the decap was
  not measured, so its effect on supply noise is not known.
- The chip's TopMetal2 over the block, and its spacing by rule TM2.bR, are
  the chip's and were not checked here.
- The GDS has no metal fill, and the kit's density rules were not checked on
  the block.
- DRC and LVS treat the SRAM macros as black boxes, which are the kit's own.
  The kit's extra DRC rules, which routine sign-off leaves out for a block
  of over 10,000 cells, ran once on the layout of each release and found no
  marker (run records "Release 1.0", "Release 1.1", "Release 2.0" and
  "Release 2.1", section 7, and "Release 2.2", section 1: 862 rules, 0
  markers).
- The timing models are functional only and were not checked against the
  shift mode. Shift timing at chip level takes the netlist with the SPEF and
  the shift SDC.
- Scan capture (``test_mode`` high, ``scan_en`` low) was not timed as a mode
  of its own. Its data paths are the functional ones, and the reset bypass
  is timed in the shift mode.
- The final netlist is proved equal to the synthesized one. Against the RTL,
  18 of 14,461 compare points rest on 20,000 random cycles and not on a
  proof (17 in release 2.1).
- The spare cells are not exercised by the bench, the equivalence checks or
  scan, which see only their tied inputs. A metal fix that uses them must be
  verified and timed with the fix.
- The slow and fast extractions scale the kit's nominal capacitance by 1.12
  and 0.88. They are not extractions of process corners. The flow's own
  extraction uses the same rules and scaling, so the timing correlation of
  section 4.3 does not test the extraction itself.
- No flat timing of the block with the chip has been run. The interfaces are
  checked only against the port budgets of section 4.2.
