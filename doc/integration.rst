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
level in IHP SG13G2 with 33,265 logic cells, six single-port SRAM macros and,
in the final netlist, 4,139 flip-flops, all of them on scan chains. Release
1.1 is release 1.0 with a timing ECO on its routed database, which sized
three cells and added 384 delay cells without moving any
other. It runs
from the single clock ``clk`` at 120 MHz (8.333 ns). Its ports and their
meaning are given in the interface document, section 1.

Every figure in these notes comes from run release-2 (``make signoff`` at
commit ``3ba8315`` in a fresh clone, SIGNOFF PASS on release 1.0 and on the
ECO, then ``make handoff`` and the release run) on the ECO's database unless
it names another source. Figures marked as measured were taken by the script
named with them, on the lane1-2 build where they did not change since.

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
supply ring, is left out because no pin lies on that edge. The GDS of run
lane1-2 holds no drawn shape in that band. Apart from the band, only
TopMetal2 may cross the block.

The GDS holds no metal fill, so the chip's fill must cover the block's area
as well (section 8).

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
LEF of run release-2 holds them. Positions are strap centres.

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

The static IR drop of the block is 0.51 mV (0.04%) on ``VDD`` and 0.47 mV
(0.04%) on ``VSS``, at 48.4 mW from 1.20 V, the typical corner's power at
full load. The analysis holds every TopMetal1 pin shape at its ideal voltage
over its whole length. It therefore leaves out the drop in the chip's grid,
and the drop along the TopMetal1 straps between the chip's TopVia2 landings.
Both add to the block's own figure. The requirements share the 3% limit on
static drop between the levels of the hierarchy, so the chip's grid down to
the block's pins must keep within the part of the limit that the block does
not use.

The block draws about 40 mA from ``VDD`` at full load at the typical corner
(48.36 mW at 1.20 V, section 7).

4. Clock
========

4.1 Tree
--------

The ``clk`` pin drives a single ``sg13g2_buf_16``, the first buffer of the
block's trunk, whose input lies 11 um east of the pin and 32 um into the
block. From there the trunk, an H-tree and the tree builder's buffers reach
the six SRAM clock pins and 4,139 register clock pins, 4,088 of them behind
the 214 clock gates (specification, section 9.3). The same tree serves the
functional mode and scan shift.

The clock figures of run release-2 (``make clock-check``) are given in the
table below. Insertion delay is the latest arrival at any sink after the
``clk`` pin, and skew is the spread of the late arrivals over all sinks. The
mean register arrival is the mean over the register clock pins of the
midpoint between early and late arrival, and the port budgets count from it
(section 4.2). The pin load is the total capacitance on the ``clk`` net, the
buffer's input and the wire. It was measured with sign-off's extraction by
``scripts/clock_pin_load.tcl`` (``make clock-pin-load``) and is the same on
the ECO's database as on release 1.0's.

+-----------------+-----------------+-----------+---------------------+-------------------+
| Corner          | Insertion delay | Skew (ns) | Mean register       | Pin load (fF)     |
|                 | (ns)            |           | arrival (ns)        |                   |
+=================+=================+===========+=====================+===================+
| slow_1p08V_125C | 2.202           | 0.401     | 1.916               | 21.0              |
+-----------------+-----------------+-----------+---------------------+-------------------+
| typ_1p20V_25C   | 1.401           | 0.262     | 1.218               | 21.6              |
+-----------------+-----------------+-----------+---------------------+-------------------+
| fast_1p32V_m40C | 0.953           | 0.172     | 0.828               | 22.4              |
+-----------------+-----------------+-----------+---------------------+-------------------+

The limits are 2.7 ns of insertion delay and 0.6 ns of skew at every corner
(specification, section 9.3). The arrivals are taken from the ``clk`` pin,
with no source latency and with the driving cell that the block's
constraints put on every input (``sg13g2_buf_4``). The slowest transition at
any pin of the tree is 131 ps at the typical corner, against a limit of
150 ps, at the inputs of the two buffers below the H-tree buffer that the ECO
sized down. Release 1.0 had 2.236, 1.424 and 0.969 ns of insertion delay and
0.544, 0.344 and 0.222 ns of skew.

4.2 Port budgets
----------------

The block's input and output delays count from the mean clock arrival at the
block's own registers, not from the ``clk`` pin. Sign-off resolves each
budget against the clock pin of the register whose arrival is nearest that
mean (``-reference_pin`` in the hand-off SDC). The aggregator's and the
formatter's port registers must therefore be clocked at the same latency as
the block's registers, that is the chip tree's delay to the ``clk`` pin plus
the mean register arrival above, within the 0.6 ns skew limit. An
aggregator register clocked later than that, or a formatter register clocked
earlier, loses the difference from the setup budget at the port. The
opposite offsets come out of the hold margin. The 71 registers at the
block's ports lie within 0.200 ns of the mean at the slow corner. The table
gives the budgets of both modes.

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

4.3 Timing margins
------------------

The worst slacks of the block, as sign-off reads them on its own extraction
of each corner in run release-2, are given in the table below. The setup
figures of scan shift come from its 40 ns period.

+-----------------+------------------+------------------+------------------+------------------+
| Corner          | Setup, func (ns) | Hold, func (ns)  | Setup, shift     | Hold, shift (ns) |
|                 |                  |                  | (ns)             |                  |
+=================+==================+==================+==================+==================+
| slow_1p08V_125C | +0.517           | +0.327           | +3.457           | +0.346           |
+-----------------+------------------+------------------+------------------+------------------+
| typ_1p20V_25C   | +3.264           | +0.196           | +5.450           | +0.196           |
+-----------------+------------------+------------------+------------------+------------------+
| fast_1p32V_m40C | +3.737           | +0.118           | +6.617           | +0.118           |
+-----------------+------------------+------------------+------------------+------------------+

The chip's routing over the block and its own derates come on top of these.
The block holds at least 0.3 ns of setup and 0.1 ns of hold for them, which
release 1.0 did not (+0.191 and +0.054 ns).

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

The block has ten scan chains of 4,139 flip-flops in all, stitched in
placement order. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The
table gives the chain lengths of the final netlist. In run release-2
``make scan-check`` flushed a pattern through every chain of release 1.0's
netlist and of the ECO's.

+----------------------+-------------------+---------------------+
| Chains               | Flip-flops each   | Ports               |
+======================+===================+=====================+
| 0 to 8               | 414               | ``scan_in[0..8]``,  |
|                      |                   | ``scan_out[0..8]``  |
+----------------------+-------------------+---------------------+
| 9                    | 413               | ``scan_in[9]``,     |
|                      |                   | ``scan_out[9]``     |
+----------------------+-------------------+---------------------+

Shift runs with ``scan_en`` and ``test_mode`` high at 25 MHz, and takes 414
cycles to load every chain. The SRAM arrays are not reached by scan and have
no other test access at the ports, because the wrappers tie the macros' BIST
inputs low.

6. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff`` from the ECO's
final database and its sign-off run, and then reads each back in a fresh
session. The GDS and the LEF are read with the kit's views, and the netlist
with each corner's SPEF and each mode's SDC in OpenSTA. The release set was
made by run release-2 of the run table, at commit ``3ba8315``. The table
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

7. Power
========

The power of the three bench workloads at 120 MHz was measured by sign-off
on the final netlist with extracted parasitics, from each workload's own
gate-level run (record "Loei-HDRM standard-cell power, release 1.1", run
release-2). Full
load merges every pixel, low light has 86% of its pixels below
``LOW_LEVEL``, and idle is vertical blanking with the clock running. The
table gives the totals and the SRAMs' part, which is the macro group of the
power report.

+-----------------+-----------+------------+------------+------------+---------------------+
| Corner          | Workload  | Total (mW) | SRAMs (mW) | SRAM share | Standard cells (mW) |
+=================+===========+============+============+============+=====================+
| typ_1p20V_25C   | full load | 48.457     | 9.553      | 19.7%      | 38.905              |
+-----------------+-----------+------------+------------+------------+---------------------+
| typ_1p20V_25C   | low light | 31.189     | 9.244      | 29.6%      | 21.945              |
+-----------------+-----------+------------+------------+------------+---------------------+
| typ_1p20V_25C   | idle      | 5.205      | 0.241      | 4.6%       | 4.964               |
+-----------------+-----------+------------+------------+------------+---------------------+
| slow_1p08V_125C | full load | 39.570     | 7.757      | 19.6%      | 31.813              |
+-----------------+-----------+------------+------------+------------+---------------------+
| slow_1p08V_125C | low light | 25.405     | 7.530      | 29.6%      | 17.874              |
+-----------------+-----------+------------+------------+------------+---------------------+
| slow_1p08V_125C | idle      | 4.340      | 0.335      | 7.7%       | 4.005               |
+-----------------+-----------+------------+------------+------------+---------------------+

The SRAM figures rest on the power tables of the kit's Liberty views of the
macros and are estimates. Leakage of every instance together, macros
included, is 0.011 mW at the typical corner and 0.054 to 0.055 mW at the slow one,
and is counted within the groups above. The ECO's cells raised full-load
standard-cell power by 0.25% and low light by 0.16%, and idle fell by
0.5%. The idle figures hold once the last
row has left and the estimator has finished, when every clock gate is closed
and every SRAM is deselected.

8. Not checked
==============

The items below were not checked on the block or are left to the chip.

- Glitch power is not counted, because the activity comes from a simulation
  without cell delays.
- The IR drop was analysed with every TopMetal1 pin held at its ideal
  voltage, not with the chip's straps and TopVia2 landings. The drop of the
  chip's grid adds to it.
- The chip's TopMetal2 over the block, and its spacing by rule TM2.bR, are
  the chip's and were not checked here.
- The GDS has no metal fill, and the kit's density rules were not checked on
  the block.
- DRC and LVS treat the SRAM macros as black boxes, which are the kit's own.
  The kit's extra DRC rules, which routine sign-off leaves out for a block of
  over 10,000 cells, ran once on the layout of each release and found no
  marker (run records "Release 1.0" and "Release 1.1").
- The timing models are functional only and were not checked against the
  shift mode. Shift timing at chip level takes the netlist with the SPEF and
  the shift SDC.
- Scan capture (``test_mode`` high, ``scan_en`` low) was not timed as a mode
  of its own. Its data paths are the functional ones, and the reset bypass
  is timed in the shift mode.
- The slow and fast extractions scale the kit's nominal capacitance by 1.12
  and 0.88. They are not extractions of process corners.
- No flat timing of the block with the chip has been run. The interfaces are
  checked only against the port budgets of section 4.2.
