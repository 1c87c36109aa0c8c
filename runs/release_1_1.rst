.. ============================================================================
.. release_1_1.rst
.. Timing-margin ECO and release run of release 1.1
.. ============================================================================

===============
Release 1.1
===============

1. Release run
==============

Run release-2 built release 1.1 from a fresh clone of commit ``3ba8315``
with an empty build folder, on eight threads. ``make signoff`` built release
1.0's stages to GDS, ran ``signoff run signoff/hdrm.toml`` and the own
checks on it, then ran the timing ECO on release 1.0's final database,
``signoff run signoff/hdrm_margin.toml`` and the own checks on the ECO's
result. ``make handoff`` then wrote the views of the ECO's database and read
them back, and ``signoff run signoff/hdrm_margin.toml --release`` judged the
same build with its own output folder. The stage times and the verdict lines
were::

   synth 49 s, floorplan 11 s, place 161 s, cts 96 s, grt 178 s,
   route 1261 s, eco 1803 s, final 125 s, gds 10 s, margin 1042 s
   SIGNOFF PASS hdrm: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS hdrm-margin: 31 passed; not applicable: rebuilt, levels, record
   make signoff: 7494 s, failed: none
   make handoff: 133 s, failed: none
   SIGNOFF PASS hdrm-margin: 32 passed; not applicable: rebuilt, levels

The release run took 686 s, and ``signoff/pending`` was empty. Two other
runs shared the machine for most of ``make signoff``, so its stage times are
longer than release-1's. Every own check passed. Scan flush, clock-check
(with the ECO's bounds on the ECO), gating, the floorplan check and power at
both corners ran on both databases, and the four-state check on the RTL.
The release run of ``signoff/hdrm_margin.toml`` counts 32 checks,
``frozen`` and ``record`` (20 of 20 figures within 2% of the recorded ones)
among them.

The final database of release 1.0 that this run built has the SHA-1
``f22c3bf75dd8be2927d003aa3f9f4728af6a65be``, the same as the one that a
clean build of commit ``898c1fb`` gave. The base is therefore release 1.0
byte for byte, and its sign-off figures equal release-1's.

2. The ECO
==========

``eco/margin.tcl`` is one stage of its own (``make margin``), written as the
flow variant ``margin`` beside the base. It reads release 1.0's final
database and sign-off's slow and fast parasitics of it, and times both modes
at once with the flow's constraints, which leave scan enable and test mode
free. Changed nets take the placement estimate, and every other net keeps
sign-off's extraction. The steps are these.

1. Clock balance by sizing (finding R25). The latest sink is taken as fixed,
   and the topmost subtrees that lie wholly before the goal's window are
   slowed by the weaker size of the buffer that drives them, trying each
   size in turn and keeping the one that brings the subtree inside the
   window without passing the latest sink.
2. Weak drivers (R23). Every register on a path short of the 0.4 ns setup
   margin whose output slews beyond 1.0 ns at the slow corner takes its
   double-strength twin.
3. Repair. Setup to a margin of 0.4 ns (nothing was short of it after the
   first two steps), then hold to 0.13 ns with every start cell locked.
4. Legalisation of the new cells alone, and route of the nets on new,
   resized or moved cells. Their wires are removed, so the global router
   routes only them and the detailed router keeps every other wire.
5. Mending (R24). The routed round is written, extracted in a session of its
   own with the kit's rules and sign-off's corner scaling of capacitance
   (``eco/extract.tcl``), and read back. Each endpoint still short of
   0.115 ns gets a delay cell at its pin, the smallest of four that meets the
   margin, and its two nets are routed. This repeats once more if needed.
6. Fill cells, and the changes against the start written to
   ``5_4_margin_changes.txt`` in the variant's reports.

The table gives each round of release-2.

+-----------------------+-------------------------+---------------------------+---------------------------+
| Round                 | Parasitics              | Changes                   | Worst slack after, in the |
|                       |                         |                           | ECO's view (setup / hold) |
+=======================+=========================+===========================+===========================+
| Clock balance         | Sign-off's, release 1.0 | ``clk_htree_0`` buf_16 to | skew 0.544 to 0.399 ns    |
|                       |                         | buf_4, ``clk_htree_110``  | (predicted)               |
|                       |                         | buf_16 to buf_8           |                           |
+-----------------------+-------------------------+---------------------------+---------------------------+
| Weak drivers          | Sign-off's, release 1.0 | ``row_parity`` to         | +0.508 / +0.001 ns        |
|                       |                         | ``sdfrbpq_2``             |                           |
+-----------------------+-------------------------+---------------------------+---------------------------+
| Round 1 repair        | Sign-off's, release 1.0 | 382 ``dlygate4sd3_1``;    | +0.508 / +0.128 ns        |
|                       | and placement estimate  | 766 nets routed, 1,637    |                           |
|                       |                         | router markers to 0 in    |                           |
|                       |                         | seven passes              |                           |
+-----------------------+-------------------------+---------------------------+---------------------------+
| Extraction of round 1 | ``eco/extract.tcl``     | none                      | +0.517 / +0.043 ns        |
+-----------------------+-------------------------+---------------------------+---------------------------+
| Round 2 mend          | Round 1's extraction    | ``dlygate4sd2_1`` and     | +0.517 / +0.118 ns        |
|                       |                         | ``dlygate4sd1_1`` at two  |                           |
|                       |                         | SRAM data inputs; 4 nets  |                           |
|                       |                         | routed                    |                           |
+-----------------------+-------------------------+---------------------------+---------------------------+
| Extraction of round 2 | ``eco/extract.tcl``     | none, nothing short of    | +0.517 / +0.118 ns        |
|                       |                         | 0.115 ns                  |                           |
+-----------------------+-------------------------+---------------------------+---------------------------+

In all, 384 cells were added and 3 resized, and no start cell was moved or
removed. The ECO routed 770 nets again, and sign-off counts 1,487 nets whose
wires changed, which includes the neighbours that the detailed router moved
to make room.

Three trial runs on a copy of release 1.0's database decided the final form
(run table).

- margin-1 repaired hold without locking the start cells. The repair's own
  legaliser moved 27 of them to make room, and ``signoff`` ``frozen`` failed
  on placement. Every start cell has stood locked since.
- margin-2 mended hold after routing with ``repair_timing`` on the extracted
  round. It put one buffer on the 7-load output net of the register that
  feeds both short SRAM data inputs, and read +0.118 ns with that net on
  the placement estimate. Routed, the net extracts to 0.120 pF at the fast
  corner, and sign-off read +0.077 ns. The mend now puts a delay cell at
  each short endpoint's own pin, where both nets that change are short.
- margin-3 is the final script. Its database equals release-2's ECO
  database byte for byte, and the kit's extra DRC rules ran on its layout
  (section 7).

3. Before and after
===================

The table compares release-1 with release-2. Timing is ``signoff``'s, clock
figures are ``make clock-check``'s on sign-off's extraction, and power is
standard-cell power (record "Loei-HDRM standard-cell power, release 1.1").

+----------------------------------------------------+--------------------------+------------------------------------+
| Figure                                             | release-1                | release-2                          |
+====================================================+==========================+====================================+
| Skew, slow / typ / fast (ns)                       | 0.544 / 0.344 / 0.222    | 0.401 / 0.262 / 0.172              |
+----------------------------------------------------+--------------------------+------------------------------------+
| Insertion delay, slow / typ / fast (ns)            | 2.236 / 1.424 / 0.969    | 2.202 / 1.401 / 0.953              |
+----------------------------------------------------+--------------------------+------------------------------------+
| Port register skew, slow (ns)                      | 0.173                    | 0.200                              |
+----------------------------------------------------+--------------------------+------------------------------------+
| Setup, func, slow / typ / fast (ns)                | +0.191 / +3.274 / +3.715 | +0.517 / +3.264 / +3.737           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Setup, shift, slow / typ / fast (ns)               | +3.456 / +5.449 / +6.616 | +3.457 / +5.450 / +6.617           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Hold, func, slow / typ / fast (ns)                 | +0.143 / +0.095 / +0.054 | +0.327 / +0.196 / +0.118           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Hold, shift, slow / typ / fast (ns)                | +0.211 / +0.107 / +0.054 | +0.346 / +0.196 / +0.118           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Cells placed, fill excluded                        | 43,157                   | 43,541                             |
+----------------------------------------------------+--------------------------+------------------------------------+
| Cells added / resized / removed / moved            | --                       | 384 / 3 / 0 / 0                    |
+----------------------------------------------------+--------------------------+------------------------------------+
| Nets with changed wires                            | --                       | 1,487 (770 routed anew by the ECO) |
+----------------------------------------------------+--------------------------+------------------------------------+
| Cell area (um2)                                    | 670,482                  | 676,699                            |
+----------------------------------------------------+--------------------------+------------------------------------+
| Wire length (um)                                   | 1,768,051                | 1,775,254                          |
+----------------------------------------------------+--------------------------+------------------------------------+
| Full load, typ, total / standard cells (mW)        | 48.360 / 38.807          | 48.457 / 38.905 (+0.25%)           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Low light, typ, total / standard cells (mW)        | 31.154 / 21.910          | 31.189 / 21.945 (+0.16%)           |
+----------------------------------------------------+--------------------------+------------------------------------+
| Idle, typ, total / standard cells (mW)             | 5.231 / 4.990            | 5.205 / 4.964 (-0.52%)             |
+----------------------------------------------------+--------------------------+------------------------------------+
| Standard cells, slow, full / low light / idle (mW) | 31.734 / 17.845 / 4.025  | 31.813 / 17.874 / 4.005            |
+----------------------------------------------------+--------------------------+------------------------------------+
| Idle / full load, slow / typ                       | 12.7% / 12.9%            | 12.6% / 12.8%                      |
+----------------------------------------------------+--------------------------+------------------------------------+
| Low light / full load, slow / typ                  | 56.2% / 56.5%            | 56.2% / 56.4%                      |
+----------------------------------------------------+--------------------------+------------------------------------+
| Static IR drop                                     | 0.04%                    | 0.04%                              |
+----------------------------------------------------+--------------------------+------------------------------------+
| DRC, LVS, antennas, routing                        | clean                    | clean                              |
+----------------------------------------------------+--------------------------+------------------------------------+
| Kit's extra DRC rules                              | 0 markers of 862 rules   | 0 markers of 862 rules             |
+----------------------------------------------------+--------------------------+------------------------------------+

The clock balance moved the tree's latest sinks 0.034 ns earlier and its
earliest 0.110 ns later at the slow corner. The hold repair's delay cells
add 6,216 um2 of cell area and about 0.1 mW at full load. Idle power fell
by 0.026 mW at the typical corner, and that fall was not traced to its
cause.

4. Findings
===========

4.1 Weak driver on the worst setup path
---------------------------------------

The worst setup path of release 1.0 (+0.191 ns, func, slow corner) started
at the interpolator's row parity register, a single-strength scan flop
(``sg13g2_sdfrbpq_1``) that drove 217 fF at 1.365 ns of slew into four
``buf_1`` stages. The placement logs show why nothing sized it. The
placement's ``repair_design`` works to the Liberty limits of slew,
capacitance and fanout, and the ``buf_1`` stages on the flop's net carry its
names. Its ``repair_timing`` and the one after the tree run at a setup
margin of 0 and report "No setup violations found". The global-route stage
repairs to 0.2 ns on its own estimate, and the flop came out of it at single
strength. The repair on the routed database read a worst setup slack of
+0.474 ns on the flow's nominal extraction before its work and +0.516 ns
after, above its 0.1 ns margin, so the path never stood below a margin that
a repair would act on. Sign-off's slow-corner extraction scales the nominal
capacitance by 1.12, and on it the path read +0.191 ns.

On release 1.0's database with sign-off's slow-corner parasitics, 129 data
nets slew beyond 1.0 ns at their driver (``FLW-1104`` in the ECO's log). The
ECO sizes only the registers among them that lie on a path short of the
0.4 ns setup margin, and the row parity flop was the only one. With
``sg13g2_sdfrbpq_2`` its output slews 0.659 ns and its clock-to-output falls
from 1.243 to 0.791 ns, and its path to ``capture_difference[15]`` has
+0.799 ns. The ``buf_1`` stages stay, since the path no longer limits the
block. The worst setup path of release 1.1 has +0.517 ns (section 5).

4.2 Hold margin between the flow's extraction and sign-off's
-------------------------------------------------------------

Sign-off read +0.054 ns of hold at the fast corner where the repair on the
routed database had worked to 0.1 ns on the flow's own extraction. The ECO
repairs hold on sign-off's fast-corner parasitics instead, in both modes at
once, to 0.13 ns. The clock balance had left the worst hold at +0.001 ns,
and the repair took 382 ``dlygate4sd3_1`` cells. The
changed nets carry the placement estimate until they are routed, and after
round 1 an extraction of the routed layout, made as sign-off makes its own,
read +0.043 ns on two SRAM data inputs whose launching register's net the
repair had lengthened. The mend put a ``dlygate4sd2_1`` and a
``dlygate4sd1_1`` at those two pins, and the extraction of round 2 read
+0.118 ns. Sign-off reads +0.118 ns in func and in shift (section 3).

4.3 Slow-corner skew
--------------------

Sign-off's slow-corner extraction spread the sinks from 1.692 to 2.236 ns.
The record "Release 1.0", section 4, estimated 0.451 or 0.427 ns from padding
the early branches. The ECO's balance looked at the whole tree instead. The
662 sinks below ``clk_htree_0`` arrived between 1.692 and 1.952 ns, so the
whole west half could move 0.14 to 0.28 ns later, and resizing that one
H-tree buffer from ``buf_16`` to ``buf_4`` moved it 0.196 ns. The 837 sinks
below ``clk_htree_110`` arrived from 1.815 ns, and ``buf_8`` there moved
them 0.035 ns. The lighter load on the trunk also took 0.009 ns off the
latest sinks. The balance predicted 0.399 ns (1.828 to 2.227 ns), and the
routed layout reads 0.401 ns (1.802 to 2.202 ns) on sign-off's extraction.
The typical and fast corners gained with it, to 0.262 and 0.172 ns.

Both resized buffers drive the same nets as before, so only the nets at
their pins were laid anew on the tree. Double spacing on the trunk was
not needed and not tried. Hold into every sink that the balance slowed is
covered by the hold repair and the mend, and sign-off's worst hold over all
endpoints at the fast corner is +0.118 ns in both modes.

4.4 Interface registers far from their pins
-------------------------------------------

The ``in_sof`` input register stands 1.27 mm east of its west-edge pin,
near the logic that it feeds, and a hold delay cell 0.63 mm from the pin
drives 147 fF of that wire. The worst output register, ``out_pixel[2]``,
stands 450 um west of its east-edge pin and drives the wire at single
strength. Their port paths have +2.3 and +2.5 ns of setup slack at the slow
corner, so nothing fails, but the interface timing rests on long wires
inside the block, which the chip's routing above them can slow. The ECO
keeps the placement, so no fix was made. For the next revision of the base
layers, a placement region for the input and output registers along their
edges, with the hold delay placed at the register, and the double-strength
flop or an output buffer at the pin for the output registers, would bring
both paths to a few hundred micrometres of wire.

5. Worst paths
==============

The excerpts come from the timing sessions that wrote the hand-off SDC, on
sign-off's extraction of the ECO's database at each corner
(``build/handoff/reports``), shortened to the lines that matter.

The worst setup path, func at the slow corner, runs inside the estimator's
divider with +0.517 ns::

   Startpoint: u_estimator/quotient[16]$_DFF_P_
   Endpoint: u_estimator/remainder[8]$_DFF_P_
     Fanout    Cap    Slew    Delay    Time
          2 0.1261  0.2121   0.3307  0.7647 ^ clk_htree_0/X (sg13g2_buf_4)
                                     2.0129 ^ u_estimator/quotient[16]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
          7 0.2028  1.2771   1.1957  3.2087 ^ u_estimator/quotient[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
            ...                      9.1131 v u_estimator/_3879_/Y (sg13g2_nand2_1)
                                     0.5166  slack (MET)

It starts in the west half, which the clock balance made 0.2 ns later, at
another single-strength flop that slews 1.277 ns. The path stood above the
ECO's 0.4 ns setup margin after the balance, so the flop was left at single
strength. Its double-strength twin would shorten its 1.196 ns of
clock-to-output as it did the row parity flop's.

The worst hold path is the same in func and in shift at the fast corner,
from a shadow configuration register into its active copy, with
+0.118 ns::

   Startpoint: u_config/g_shadow[8].value[6]$_DFF_PN0_
   Endpoint: u_config/cfg_ccm[6]$_DFF_PN0_
     0.7873 ^ u_config/g_shadow[8].value[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.9172 v u_config/cfg_ccm[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     0.8786 ^ u_config/cfg_ccm[6]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                0.0500  clock uncertainty
               -0.0312  clock reconvergence pessimism
               -0.0981  library hold time
                0.1179  slack (MET)

The data path is the launching flop alone, as in release 1.0. The capture
register now arrives 0.091 ns after the launching one, against 0.17 ns
before.

The port paths kept their places and changed little. ``in_sof`` into the
input register has +2.232 ns of setup at the slow corner (+2.299 in release
1.0), ``out_pixel[2]`` from its output register +2.556 ns (+2.493), the
worst input hold path ``scan_in[5]`` at the fast corner in func +0.144 ns,
and the worst output hold path ``out_pixel[18]`` +0.190 ns.

6. Hand-off views
=================

``make handoff`` wrote the views below from the ECO's database and its
sign-off run into ``build/handoff`` and read each of them back (133 s,
failed: none). The table gives their sizes in run release-2, beside release
1.0's.

+-------------------------+--------------+--------------+
| File                    | release-1    | release-2    |
|                         | (bytes)      | (bytes)      |
+=========================+==============+==============+
| ``hdrm.gds``            | 62,858,036   | 63,006,782   |
+-------------------------+--------------+--------------+
| ``hdrm.lef``            | 16,907       | 16,907       |
+-------------------------+--------------+--------------+
| ``hdrm.v``              | 7,250,672    | 7,303,257    |
+-------------------------+--------------+--------------+
| ``hdrm_slow.spef``      | 41,277,391   | 41,451,172   |
+-------------------------+--------------+--------------+
| ``hdrm_typ.spef``       | 41,277,388   | 41,451,169   |
+-------------------------+--------------+--------------+
| ``hdrm_fast.spef``      | 41,277,391   | 41,451,172   |
+-------------------------+--------------+--------------+
| ``hdrm_func_slow.sdc``  | 32,074       | 33,075       |
+-------------------------+--------------+--------------+
| ``hdrm_func_typ.sdc``   | 32,495       | 32,638       |
+-------------------------+--------------+--------------+
| ``hdrm_func_fast.sdc``  | 32,074       | 32,217       |
+-------------------------+--------------+--------------+
| ``hdrm_shift_slow.sdc`` | 32,097       | 33,098       |
+-------------------------+--------------+--------------+
| ``hdrm_shift_typ.sdc``  | 32,518       | 32,661       |
+-------------------------+--------------+--------------+
| ``hdrm_shift_fast.sdc`` | 32,097       | 32,240       |
+-------------------------+--------------+--------------+
| ``hdrm_func_slow.lib``  | 58,425       | 58,425       |
+-------------------------+--------------+--------------+
| ``hdrm_func_typ.lib``   | 58,425       | 58,424       |
+-------------------------+--------------+--------------+
| ``hdrm_func_fast.lib``  | 58,428       | 58,428       |
+-------------------------+--------------+--------------+
| ``manifest.txt``        | 1,443        | 1,443        |
+-------------------------+--------------+--------------+

Every view was read back as before. The GDS has the outline and the 53
masters of the netlist, the LEF 75 signal pins as the netlist, and each SDC
228 constraints as sign-off's effective constraints. With the netlist and
each SPEF and SDC alone, every port group's worst slack equals sign-off's in
both modes at all three corners. ``make model-check`` compared 143 arcs of
each timing model with the block's own timing, worst 4.18 / 4.03 / 3.71 ps,
and ``make pins-table-check`` found the pin table of the integration notes
unchanged. The LEF is the same size, and its pins are release 1.0's.

7. Extra DRC rules
==================

The kit's extra rules ran once on the ECO's layout with the configuration
``signoff/hdrm_extra_rules.toml`` and an output folder of its own, on the
GDS of trial margin-3, whose database, netlist and DEF equal release-2's
byte for byte::

   signoff run signoff/hdrm_extra_rules.toml -D results=<margin-3 results> --only drc -j 3
   PASS  drc          3 of 3 items passed, 6024 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 KLayout rules, and each of the nine marker databases is empty. It
shared the machine with two other runs, which is why it took longer than
release 1.0's 4,615 s. As for release 1.0, the SRAMs are the kit's black
boxes and density was not checked, since the GDS holds no fill.

8. Failed or not checked
========================

Nothing that the release run judged failed. The following were not checked
or are left open.

- The ECO's hold view used the flow's constraints with both test pins free,
  and sign-off then read each mode on its own. Sign-off's figures are the
  ones given.
- The extraction that the mending rounds read is the project's own,
  ``eco/extract.tcl``, with the kit's rules and the same corner scaling as
  sign-off. It matched sign-off's fast-corner hold slack on trial margin-1 to
  0.1 ps on the worst path, and both read +0.118 ns after round 2, but it was
  not compared net by net.
- The clock balance uses only the weaker sizes of the buffers on the tree.
  Padding single branches and double spacing on the trunk, which the record
  "Release 1.0" estimated, were not tried.
- The new worst setup path starts at a single-strength flop that slews
  1.277 ns (section 5), and 128 other data nets slew beyond 1.0 ns at the
  slow corner. The ECO sized only what stood below its setup margin.
- The interface registers of finding R26 stay where they are.
- The power figures rest on a zero-delay simulation, so glitch power,
  which the delay cells could change, is not counted.
- The hand-off views were read back in OpenSTA, OpenROAD and KLayout only.
- The GDS holds no metal fill, and the kit's density rules were not run.
- No flat timing of the block with the chip was run.
