.. ============================================================================
.. release_2_2.rst
.. RTL mends and release run of release 2.2
.. ============================================================================

===============
Release 2.2
===============

1. Release run
==============

Run release-5 is the release run of release 2.2. ``make signoff`` in a
fresh clone of commit ``b828b3b`` with an empty build folder, on eight
threads, built release 1.0's synthesis, floorplan and placement, release
2.0's placement and the ``rev21`` stages to detailed routing, and stopped
in the routed repair (section 5). After the repair's fixes, the clone was
moved to commit ``f084d6c`` and ``make signoff`` ran again in the same
folder. No input of the stages up to detailed routing differs between the
two commits, so each of them was up to date by its key, and the repair,
the finishing stages, the sign-off run and every own check ran anew. The
kit's extra DRC rules ran on the GDS beside the sign-off run, and ``make
handoff`` and ``signoff run signoff/hdrm_rev21.toml --release`` followed
on the same build::

   run release-5 (commit b828b3b, fresh clone, empty build folder):
   synth 40 s, floorplan 8 s, place 110 s, rev2-place 127 s, rev21-cts 79 s,
   rev21-grt 482 s, rev21-route 2519 s
   continued at commit f084d6c in the same folder:
   rev21-repair 1349 s, rev21-final 139 s, rev21-gds 7 s
   SIGNOFF PASS hdrm-rev21: 31 passed; not applicable: rebuilt, levels, record
   IO-CHECK PASS: worst 93.4 um (out_pixel[1], hold22361), limit 100 um
   SPARE-CHECK PASS: 400 spares in 80 clusters, 0.86 % of the function, worst coverage 125.9 um
   Tree cells: 1986 before, 1986 after, 0 added, 0 removed, 17 resized
   power-targets: PASS
   signoff: 2884 s, failed: none
   make handoff: 102 s, failed: pins-table-check (section 6)
   signoff run signoff/hdrm_rev21.toml --release: 754 s
   SIGNOFF PASS hdrm-rev21: 32 passed; not applicable: rebuilt, levels
   signoff run signoff/hdrm_extra_rules.toml --only drc: PASS drc 3 of 3, 862 KLayout rules, 0 markers, 1891 s
   make handoff at commit 134584c (pin table of release-5's LEF): 97 s, failed: none

The routed repair's round 1 repaired hold to 0.20 ns and slew to a margin
of 25%, added 1,296 cells and resized 28, and routed 2,580 nets again. On
its extraction after that route, setup stood at +0.637 ns and hold at
+0.186 ns, with no pin over its slew limit, so no mending round ran::

   Repair after round 1
   worst slack max 0.637
   worst slack min 0.186
   [INFO FLW-1451] Repair: 1296 cells added, 28 resized, 2580 nets routed again.

Sign-off read the same slacks: setup +0.637 ns in func at the slow corner,
and hold +0.186 ns in func and shift at the fast corner. The final database
has the SHA-1 ``0fe1c6e5164e4dbfd68e005222927df77f0f15e9`` and the GDS ``6c3e1eca3943160fd69116fd3225a708c9f00b2f``.

The table compares release 2.2 with release 2.1 (run release-4c).

+--------------------------------------+-----------------------+-----------------------+
| Figure                               | Release 2.1           | Release 2.2           |
+======================================+=======================+=======================+
| Setup, func, slow (ns)               | +0.822                | +0.637                |
+--------------------------------------+-----------------------+-----------------------+
| Hold, func and shift, fast (ns)      | +0.150, +0.150        | +0.186, +0.186        |
+--------------------------------------+-----------------------+-----------------------+
| Skew slow / typ / fast (ns)          | 0.398 / 0.245 / 0.159 | 0.420 / 0.251 / 0.171 |
+--------------------------------------+-----------------------+-----------------------+
| Insertion slow / typ / fast (ns)     | 2.273 / 1.426 / 0.957 | 2.351 / 1.464 / 0.984 |
+--------------------------------------+-----------------------+-----------------------+
| Worst clock-tree pin slew, slow (ns) | 0.164                 | 0.171                 |
+--------------------------------------+-----------------------+-----------------------+
| Clock group, full load, typ / slow   | 9.554 / 7.711         | 9.873 / 7.984         |
| (mW)                                 |                       |                       |
+--------------------------------------+-----------------------+-----------------------+
| Standard cells, full load, typ /     | 30.427 / 25.135       | 31.278 / 25.855       |
| slow (mW)                            |                       |                       |
+--------------------------------------+-----------------------+-----------------------+
| Idle / low light share, typ          | 12.7% / 54.2%         | 12.8% / 54.6%         |
+--------------------------------------+-----------------------+-----------------------+
| Hold delay cells                     | 2,557                 | 3,999                 |
+--------------------------------------+-----------------------+-----------------------+
| Cell area (um2)                      | 678,232               | 706,700               |
+--------------------------------------+-----------------------+-----------------------+
| Wire (um)                            | 1,775,744             | 1,884,159             |
+--------------------------------------+-----------------------+-----------------------+
| Utilization at the floorplan         | 53.13%                | 53.22%                |
+--------------------------------------+-----------------------+-----------------------+
| Interface cells, worst (um)          | 76.4                  | 93.4                  |
+--------------------------------------+-----------------------+-----------------------+
| Flip-flops on the chains             | 4,139                 | 4,221                 |
+--------------------------------------+-----------------------+-----------------------+

Setup fell by 0.185 ns and keeps 0.337 ns over the sign-off goal of
+0.300 ns. The worst path is the ratio square of the merge's first stage
(``u_ratio_interp/rat_ratio[12]`` to
``u_merge/g_lane[0].stage1_ratio_square[20]``), to which the mends add no
logic, so the loss follows the new placement. Hold rose with round 1's margin,
at the cost of 1,442 more delay cells and 4% more cell area. The idle and
low-light shares stay under their limits of 15% and 65%.

2. The mends
============

Directed stimulus at the ports showed three faults of release 2.1's RTL,
each at ``LANES`` = 1 and 2 (design review, section 9). Commit ``5858473``
mends them in one change of the RTL, and the flow is release 2.1's.

1. Late last line (R50). The line timer armed the last row at the last
   line's last beat and started it once ``P`` cycles had passed since the
   line's first beat. A last line that ended later than about ``P - 6``
   cycles after its first beat therefore started the row in the next
   cycle. The end of row ``HEIGHT - 2`` starts the ratio interpolator's
   six-phase row prefetch, and the last row's first window token arrived at
   phase 2, before the new row's tiles were fetched and blended. Lines sent
   in consecutive cycles never reach it, because their 32 cycles of
   horizontal blanking give the prefetch its time. ``hdrm_line_buffer``
   now also counts 32 cycles from the last beat (``tail_count``), so the
   last row's first beat comes at least 33 cycles after the last line's
   last beat, as a next line's could. The vertical-blanking rule counts
   from the last row's start (specification, sections 3.2 and 7.3).
2. Stopped last row (R51). A frame start drops the tokens in the line
   buffers, and the beats past that point still leave, the last 18 cycles
   after the ``in_sof`` beat. The first stage of ``hdrm_merge`` read the
   four noise registers from the active registers, which the ``in_sof``
   beat overwrites five stages ahead of it. The merge now takes them into
   registers of its own when a frame's first beat moves to its first stage
   (``rat_sof_next`` of ``hdrm_ratio_interp``). Every other reader of an
   active register was checked for the same pattern. The correction reads
   its matrix and levels where the tokens are dropped, the statistics stop
   accepting at the frame start, the estimator abandons its passes, and the
   ratio interpolator's fetches for the new frame land five or more cycles
   after the last old token has read its columns.
3. Short line at a tile row's first line (R52). The short line 128 ended
   row 127 early, so ``hdrm_statistics`` never reported tile row 0 complete
   and its pass never ran, yet ``hdrm_estimator`` marked the next half
   valid at the end of the last tile row's pass. The estimator now records
   the tile rows written into the next half since the frame start
   (``band_written``) and marks the half valid only when every tile row of
   the frame is in it (specification, section 10.4).

The mends add 82 flip-flops (6 in the line timer, 64 in the merge, 12 in
the estimator).

3. Bench parts
==============

Each fault is covered by a part appended, after a reset, to the bench case
that it belongs to, generated by ``model/generate_cases.py`` from the
reference model. The sign-off command takes at most 12 bench runs, and
there were 12, so no case was added. The model follows the specification's
new rules: the last row's start after a late last line, the beats of a
stopped last row (those whose window closed at least 4 cycles before the
``in_sof`` beat are required, the next three are optional), a half valid
only with every tile row's pass, and short lines whose rows are left free.
The table gives each part and its failure on release 2.1's RTL (commit
``f378f33``). On the mended RTL all 12 runs pass.

+----------------+--------------------------------+---------------------------------------------+
| Case, part     | Stimulus                       | First failure on release 2.1's RTL          |
+================+================================+=============================================+
| ``blanking``,  | ``WIDTH`` 64, ``HEIGHT`` 4; a  | cycle 162116: row 3 beat 0, x 0 expected    |
| late last line | grid with a ratio a channel;   | 0x01013, actual 0x01f53                     |
|                | frame 2 saturated, its line 3  |                                             |
|                | with 40 idle cycles before     |                                             |
|                | beat 63                        |                                             |
+----------------+--------------------------------+---------------------------------------------+
| ``frame_cut``, | ``WIDTH`` 64, ``HEIGHT`` 4;    | cycle 134793: row 3 beat 46, x 46 expected  |
| stopped last   | new noise registers written    | 0x0282f, actual 0x1a437                     |
| row            | after line 3; ``in_sof`` 54    |                                             |
|                | beats into the last row        |                                             |
+----------------+--------------------------------+---------------------------------------------+
| ``lowcount``,  | ``WIDTH`` 8, ``HEIGHT`` 131,   | cycle 70538: row 0 beat 0, x 0 expected     |
| short line     | ``FILTER_GAIN`` 0; line 128 of | 0x002c0, actual 0x00295                     |
|                | one beat; frame 2 saturated    |                                             |
+----------------+--------------------------------+---------------------------------------------+

The short line part uses ``HEIGHT`` 131, not 136. Both RTL versions send no
beat of row 127, whose window holds the short line, and the testbench
numbers output rows by count, so every later row is judged as the row
above it. With 136 lines the renumbered rows of tile row 1 fail the latency
check on the mended RTL too, and with 131 every renumbered row is exempt as
one whose window holds the short line. The part's first frame is low light
with one large sample down each column, so that a spoiled row reads one
value whatever line the buffers hold, because the testbench cannot leave a
beat free. Inside ``lowcount`` the grid words that the part must not read
hold the case's own estimates, not power-up contents, so the part fails on
the old RTL in the same way from every SRAM start (zeros, all ones and four
random starts were run).

At ``LANES`` = 2 the three parts were run in a scratch copy with the model
and generator at two lanes and the testbench's lane count set to 2 (two
lines of the locked testbench changed in the copy only). All 12 cases
passed on the mended RTL, and on release 2.1's RTL only ``blanking``,
``frame_cut`` and ``lowcount`` failed, each in its appended part (late last
line at x 0 to 7 and 9, stopped last row at beats 19 to 22, short line from
row 0). The stopped last row part first counted pixels as beats and did not
stop the row at two lanes, which commit ``45a85a8`` mends. Two tests of
``model/test_model.py`` still count one-lane beats and fail at two lanes.
Those runs used Verilator with the bench's own clock-gate model and are not
part of sign-off.

4. Trial-23 and the outline
===========================

Run trial-23 was ``make signoff`` from a fresh clone of commit ``5858473``
(the RTL mends alone) with an empty build folder on six threads, started
while the bench parts were written, to find what the new netlist does to the
flow::

   run trial-23 (commit 5858473, fresh clone, empty build folder, 6 threads):
   synth 38 s, floorplan 9 s, place 113 s, rev2-place 131 s, rev21-cts 88 s,
   rev21-grt 765 s, rev21-route 2088 s, rev21-repair 2030 s,
   rev21-final 191 s, rev21-gds 13 s
   FAIL  goals        6 of 7 items passed
   SIGNOFF FAIL hdrm-rev21 (not signed off): 29 passed; failed: goals
   FAIL  die 1995.84 x 1330.56 um equals the outline fixed at RTL freeze (1990.08 x 1326.78 um)
   signoff: 7552 s, failed:signoff-run check-floorplan

The floorplan stage derived the outline from the netlist's area at 53%
utilization, as at RTL freeze. The 82 flip-flops of the mends took the core
from 335 to 336 rows, so the die grew by 5.76 x 3.78 um, and sign-off's
``die_area_um2`` goal and the floorplan check's frozen outline failed. Every
other check passed: setup +0.677 ns (func, slow), hold +0.147 ns (fast),
cell area 686,390 um2, interface cells 83.0 um from their pins at worst,
spares, tree, scan, four-state, power targets and correlation. Commit
``b828b3b`` sets the core to the frozen 335 rows of 4,020 sites, which gives
the frozen outline at 53.22% utilization (specification, section 14), and
the release run was started again from it.

5. Runs of the routed repair
============================

Run release-5 built release 2.2 from a fresh clone of commit ``b828b3b``
with an empty build folder on eight threads. Every stage up to detailed
routing finished, and the routed repair stopped at its first mending
round::

   run release-5 (commit b828b3b, fresh clone, empty build folder):
   synth 40 s, floorplan 8 s, place 110 s, rev2-place 127 s, rev21-cts 79 s,
   rev21-grt 482 s, rev21-route 2519 s
   Repair after round 1
   worst slack max 0.444
   worst slack min 0.105
   u_estimator/place17808/A                1.00    1.07   -0.07 (VIOLATED)
   [ERROR EST-0104] inconsistent parasitics state
   Error: repair.tcl, 247 EST-0104
   signoff: 4800 s, failed:rev21-gds

Round 1 had repaired slew, fanout, setup and hold on the routed database's
extraction and routed its 93 nets. On the extraction after that route, hold
stood at +0.105 ns, under the mending margin of 0.135 ns, and nine pins of
one net that round 1 had buffered for fanout (``fanout21892``) read 1.06 to
1.07 ns against the 1.0 ns bound. So the first mending round started, and
its first resizer edit stopped with EST-0104. No earlier release reached a
mending round: release-4c ended round 1 at +0.150 ns.

Commit ``73dfe42`` put a fresh placement estimate before each mending
round's extraction, and commit ``e3d684b`` let a mending round repair slew
as well. The repair stage was run again in release-5's folder at
``e3d684b``, where every stage up to detailed routing was up to date by its
key, and stopped in the same place::

   [INFO FLW-1453] Mending round 2: 9 pins over their slew limit.
   [ERROR EST-0104] inconsistent parasitics state
   Error: repair.tcl, 267 EST-0104

Short sessions on release-5's routed database, each with a resizer edit
before and after buffer insertion, cell moves, diode creation, wire removal,
``remove_fillers`` and a fresh estimate, did not reproduce the state, so its
cause inside the estimator is not known. Commit ``f084d6c`` makes round 1
repair with the margins that the route took from it, so that no mending
round should be needed, and lets a mending round whose first edit stops on
EST-0104 be given up before any cell changes (FLW-1454). Round 1 repairs
slew to a margin of 25% (10% before), and hold to 0.20 ns in the ``rev21``
variant (0.15 ns).

6. Pins
=======

``make handoff`` on release-5 wrote and read back every view, and its
model check passed (worst 3.27, 2.94 and 2.97 ps at the slow, typical and
fast corners on 143 arcs each), but the pin-table check failed::

   pins-table-check FAIL: doc/integration_pins.rst differs from the table of build/handoff/hdrm.lef
   handoff: 102 s, failed: pins-table-check

Release 1.0's placement stage places the pins (``flow/pins.tcl`` gives each
group its edge and range, and the pin placer takes the positions from the
placed cells), so the new netlist gave new positions. Against release 2.1's
table, 31 of the 75 pins moved along their edge, 27 on the west edge and 4
on the south edge, by up to 122.88 um, and their order within the edge
changed. No pin changed its edge or layer, and the east edge is unchanged.
The sign-off command's ``[frozen]`` table compares the pins with the base
stages' placed database of the same run, which moved with them, so it
passed. The hand-off LEF is therefore not release 2.0's (SHA-1
``21a54e80``, against ``169d8cb0``), and release 2.2 does not drop in where
release 2.1 stands. Commit ``134584c`` regenerates the pin table from
release-5's LEF, and the miss of release 2.1's target of unchanged pins
stands in ``signoff/pending``. Pins placed at the positions of release
2.0's table, as the outline is kept at RTL freeze, would close it; that
takes every stage from placement on again and was not run.

7. Not run or open
==================

- Release-5's stages up to detailed routing ran at commit ``b828b3b`` and
  the rest at ``f084d6c`` in the same folder, by the stage keys. Run
  rebuild-5b built commit ``f084d6c`` to GDS from an empty folder in
  another clone on eight threads (4,125 s, repair 1,345 s). Its final
  database (SHA-1 ``0fe1c6e5164e4dbfd68e005222927df77f0f15e9``), netlist
  and DEF equal release-5's byte for byte, and its GDS equals release-5's
  but for the dates in its library and structure headers. Sign-off and the
  own checks were not repeated on it.
- Release 2.2 needed no mending round, so the round's slew repair and the
  path that gives a round up on EST-0104 (FLW-1454) have not run on a
  layout, and the estimator state behind EST-0104 was not found.
- The pins moved (section 6), which stands in ``signoff/pending``.
- The stricter antenna deck of the kit's antenna rules was not run on
  release 2.2's GDS, and ``make signoff-2.0`` and ``make signoff-1.1`` were
  not run at head.
- The bench parts ran at ``LANES`` = 2 outside sign-off only (section 3).
