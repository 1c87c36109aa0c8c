.. ============================================================================
.. release_2_0.rst
.. Base-layer revision and release run of release 2.0
.. ============================================================================

===============
Release 2.0
===============

1. Release run
==============

Run release-3 built release 2.0 from a fresh clone of commit ``722b5dd``
with an empty build folder, on eight threads. ``make signoff`` built release
1.0's synthesis, floorplan and placement, the ``rev2`` stages to GDS, ran
``signoff run signoff/hdrm_rev2.toml --record`` and every own check on the
result. ``make handoff`` then wrote the views of release 2.0's database and
read them back, and ``signoff run signoff/hdrm_rev2.toml --release`` judged
the same build with its own output folder. The stage times and the verdict
lines were::

   run release-3 (commit 722b5dd, fresh clone, empty build folder):
   synth 37 s, floorplan 7 s, place 164 s, rev2-place 211 s, rev2-cts 74 s,
   rev2-grt 466 s, rev2-route 4517 s, rev2-repair 1541 s, rev2-final 187 s,
   rev2-gds 8 s
   SIGNOFF FAIL hdrm-rev2 (not signed off): 30 passed; failed: electrical;
   not applicable: rebuilt, levels, record

   run release-3b (commit 8f9abe8, the same clone):
   rev2-repair 1315 s, rev2-final 162 s, rev2-gds 11 s
   SIGNOFF PASS hdrm-rev2: 31 passed; not applicable: rebuilt, levels, record
   make signoff: 3123 s, failed: none
   make handoff: 96 s, failed: none (fourth attempt, section 7)
   signoff run signoff/hdrm_rev2.toml --release: 647 s
   SIGNOFF PASS hdrm-rev2: 32 passed; not applicable: rebuilt, levels

Run release-3 failed sign-off's electrical check on one pin only: a clock
buffer that the tree builder had left driving 16 buffers, against the kit's
fanout limit of 8 (section 5.4). Every other check passed, release 2.0's
goals among them. The fix went into the repair on the routed database, so
``make signoff`` ran again as run release-3b in the same clone at commit
``8f9abe8``. Its stages up to detailed routing were release-3's, since the
keys of their inputs were unchanged, and the repair, finishing and GDS
stages were built anew. Run release-3b is therefore not a build from an
empty folder. A build from an empty folder at ``8f9abe8`` gives the same
stages up to routing, which release-3 built from one, but that was not run
again for lack of time. Two other runs shared the machine with release-3
for most of its route stage.

Every own check of release-3b passed: the clock check with release 2.0's
bounds, gating, the four-state check, the floorplan check, power at both
corners, the scan flush of the final netlist, the interface-register check,
the spare check, the timing correlation, the cell report and the slew
report. The final database has the SHA-1
``44b676fdba498cf8d88f098b5a613e761833381b`` and the GDS
``61f9f839dc21c21b10c2a447c227725cb10809d1``.

``make signoff-1.1`` ran in a fresh clone of commit ``722b5dd`` with an
empty build folder on eight threads, beside release-3. It took 7,716 s and
failed nothing, with SIGNOFF PASS on release 1.0 (30 passed) and on the ECO
(31 passed, the new goals among them). Its final databases have the SHA-1
``f22c3bf75dd8be2927d003aa3f9f4728af6a65be`` (base) and
``7b972124186150d915457c960f82c883d6c6b839`` (ECO), equal to release-2's,
so releases 1.0 and 1.1 still rebuild byte for byte. The commits from
``722b5dd`` to ``8f9abe8`` change the routed repair of release 2.0, the
floorplan check, the cell report and the run table, and no file that the
base or the ECO stages read.

2. The revision
===============

Release 2.0 takes release 1.0's netlist, floorplan (outline, rows, macros,
halos, capture registers), scan chains and pin placement unchanged, and
places, clocks and routes the block again as the flow variant ``rev2``
(specification, section 15). Its stages are these.

1. Placement. The 51 registers that capture an ``in_*`` port or launch an
   ``out_*`` port, found by tracing from each pin to the first register or
   clock gate, are placed in the rows next to their pins before global
   placement (``flow/edges.tcl``), filled from the middle of each pin row
   outward, 12 um inside the core edge on the west and 4 um on the east,
   with two free sites between neighbours. Before repair each port buffer
   goes into the inset in front of its register (``flow/edge_buffers.tcl``),
   and the registers and buffers stay fixed through detailed placement.
   Wire capacitance is scaled by 1.12 at the slow corner and 0.88 at the
   fast one (``flow/corners.tcl``) in every estimate from here on, and setup
   is repaired to 0.3 ns.
2. Clock tree. The tree is built as before. The clock gate that
   ``in_valid`` enables moves back to its pin (``flow/edge_gates.tcl``), the
   early branches are padded, and 80 spare clusters are placed on a grid of
   200 by 160 um (``flow/spares.tcl``). Repair then works to 0.4 ns of
   setup and 0.15 ns of hold.
3. Global route, with repair to 0.35 ns of setup and 0.15 ns of hold and
   the load and slew margins of 45%.
4. Detailed route. Decap goes into the row gaps before the router runs
   (``flow/decap.tcl``), four sites kept free at each end of a gap, then
   antenna repair and fill.
5. Repair on the routed database (``flow/repair.tcl``). The layout is
   extracted with the kit's rules and capacitance scaled per corner as
   sign-off scales it. The clock tree is balanced by sizing the drivers of
   early subtrees to a goal of 0.40 ns, slew, setup (0.35 ns) and hold
   (0.15 ns) are repaired, and the changed nets are routed again. Each
   routed round is extracted, and every endpoint still under 0.135 ns of
   hold gets a delay cell at its pin. Fill takes the last gaps, and the
   final extraction is kept for the timing correlation.

In run release-3b the repair found +0.857 ns of setup and +0.051 ns of
hold on its extraction (the flow's constraints time func and shift
together), split one clock buffer, balanced the tree from 0.550 to
0.394 ns, repaired two slew violations and 104 hold endpoints (77 delay
cells), changed 114 cells and routed 215 nets again. After that round no
endpoint was under the mending margin, and the final extraction read
+0.861 ns of setup and +0.138 ns of hold. Sign-off read the same.

3. Trials
=========

Five trials led to the flow above (run table, runs rev2-1 to rev2-5).

- rev2-1 traced ``in_valid`` through the sample bank's clock gate onto all
  27 sample registers and placed them at its pin, up to 185.5 um from their
  own pins (design review, R30). A trace now ends at a register or a clock
  gate.
- rev2-2 balanced the tree by sizing on the tree stage's estimate. It sized
  32 nodes and took the estimated skew from 0.481 to 0.640 ns (R31), and
  then stopped, because dont_touch was set on the spare tie cells before
  they were connected (ODB-0369). The balance moved to the routed repair.
- rev2-3 was taken through detailed routing and the routed repair on a
  copy of its build. The route ended with no violation after 19 minutes,
  with 55,604 decap cells (688,607 um2), and the repair balanced the tree
  from 0.543 to 0.392 ns by sizing three H-tree and bank buffers, repaired
  80 hold endpoints and ended at +0.783 ns of setup and +0.139 ns of hold on
  its own extraction. Its closing ``filler_placement`` laid fill over the
  decap of the last round (DPL-0033), which the row walk now replaces. A
  sign-off run of its route stage, without the repair, passed DRC, LVS,
  antennas, routing, equivalence, frozen and clocks, and failed on the
  spare cells' supply pins (global_connect skips dont_touch cells), which
  also stopped the IR-drop check, on eight scan-enable pins at 1.06 ns of
  slew and on hold (+0.093 ns), both left to the routed repair.
- rev2-4 found port buffers placed beyond their registers and the detailed
  placer's wire-length pass moving east registers a column away from their
  pins (``out_pixel[11]`` from 74 to 93 um), which the port-buffer step and
  the fixed status through detailed placement cured.
- rev2-5 reached global route with the interface cells at most 75.8 um from
  their pins on the placed database.

4. Before and after
===================

The table compares run release-2 (release 1.1) with run release-3b
(release 2.0). Timing is ``signoff``'s, clock figures are ``make
clock-check``'s and port register skew ``signoff``'s on sign-off's
extraction, cells come from ``make cell-report`` on each final database,
data nets from ``make slew-report`` with sign-off's slow extraction, and
power is standard-cell power (records "Loei-HDRM standard-cell power,
release 1.1" and "Loei-HDRM standard-cell power, release 2.0").

+----------------------------------------------------+----------------------------+------------------------------------------+
| Figure                                             | release-2                  | release-3b                               |
+====================================================+============================+==========================================+
| Skew, slow / typ / fast (ns)                       | 0.401 / 0.262 / 0.172      | 0.446 / 0.291 / 0.201                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Insertion delay, slow / typ / fast (ns)            | 2.202 / 1.401 / 0.953      | 2.323 / 1.479 / 1.006                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Port register skew, slow / typ / fast (ns)         | 0.200 / 0.133 / 0.084      | 0.188 / 0.122 / 0.081                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Setup, func, slow / typ / fast (ns)                | +0.517 / +3.264 / +3.737   | +0.861 / +3.102 / +3.579                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Setup, shift, slow / typ / fast (ns)               | +3.457 / +5.450 / +6.617   | +4.536 / +6.051 / +6.917                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold, func, slow / typ / fast (ns)                 | +0.327 / +0.196 / +0.118   | +0.363 / +0.224 / +0.138                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold, shift, slow / typ / fast (ns)                | +0.346 / +0.196 / +0.118   | +0.416 / +0.244 / +0.138                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Registers, _1 / _2                                 | 4,137 / 2                  | 3,978 / 161                              |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Clock gates                                        | 214                        | 199                                      |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Clock tree buffers and inverters                   | 1,702 (62,902 um2)         | 1,640 (60,303 um2)                       |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold delay cells                                   | 1,223 (19,968 um2)         | 1,718 (28,054 um2)                       |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Port buffers / other buffers                       | 74 / 2,559                 | 70 / 3,315                               |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Spare cells / spare tie cells                      | 0 / 0                      | 400 / 160 (9,580 um2)                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Decap cells                                        | 0                          | 55,882 (692,709 um2)                     |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Fill cells                                         | 266,210                    | 69,293                                   |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Antenna diodes                                     | 203                        | 67                                       |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Cells placed, fill and decap excluded              | 43,541                     | 45,135                                   |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Cell area, fill and decap excluded (um2)           | 676,699                    | 698,239                                  |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Data nets over 1.0 ns, slow corner                 | 131                        | 0 of 43,254                              |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Interface cells, farthest from the pin (um)        | 1,334.5 (a register)       | 86.3 (a port buffer)                     |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Input / output registers, farthest (um)            | 1,334.5 / 454.3            | 60.9 / 76.3                              |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Wire length (um) / vias                            | 1,775,254 / 265,156        | 1,778,367 / 272,544                      |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Full load, typ, standard cells (mW)                | 38.905                     | 38.633 (-0.7%)                           |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Low light, typ, standard cells (mW)                | 21.945                     | 21.535 (-1.9%)                           |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Idle, typ, standard cells (mW)                     | 4.964                      | 4.889 (-1.5%)                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Standard cells, slow, full / low light / idle (mW) | 31.813 / 17.874 / 4.005    | 31.606 / 17.541 / 3.928                  |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Idle / full load, slow / typ                       | 12.6% / 12.8%              | 12.4% / 12.7%                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Low light / full load, slow / typ                  | 56.2% / 56.4%              | 55.5% / 55.7%                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Leakage, typ (mW)                                  | 0.011                      | 0.055                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Static IR drop                                     | 0.04%                      | 0.04%                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| DRC, LVS, antennas, routing                        | clean                      | clean                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Kit's extra DRC rules                              | 0 markers of 862 rules     | 0 markers, the same decks                |
+----------------------------------------------------+----------------------------+------------------------------------------+

Setup gained 0.344 ns in func at the slow corner, from the flow's repairs to
margin and the data slew bound. Hold at the fast corner gained 0.020 ns in
both modes with 495 more delay cells than release 1.1 (8,087 um2), since
every repair stage worked to 0.15 ns. Skew is above release 1.1's at every
corner and inside its bounds, 4 ps so at the slow one (section 5.3). No
workload's power changed by more than 3%. The clock group fell 3.4% at
full load with 62 fewer tree buffers and 15 fewer gate copies, the
combinational group rose 11% with the added delay cells and buffers, and
leakage rose by 0.044 mW with the decap.

5. Findings
===========

5.1 Interface registers at their pins
-------------------------------------

Release 1.1's ``in_large[3]`` register stood 1,334.5 um from its pin, the
``in_sof`` register 1,327.6 um and the ``out_pixel[2]`` register 454.3 um (``make io-check`` on release 1.1's
database, Manhattan distance, which fails it with 99 cells over the bound).
Release 2.0's interface registers stand at most 60.9 um (inputs) and
76.3 um (outputs) from their pins, the ``in_valid`` clock gate 47.3 um, and
the farthest cell between a pin and its register, a port buffer, 86.3 um,
against the bound of 100 um (``make io-check`` on the final database; on
the placed one in CI the farthest is 75.8 um). Every output drives its pin through a port buffer. The registers are
found by tracing from each pin to the first register or clock gate, and the
one clock gate among them, the sample bank's, is enabled by ``in_valid``
directly and stands at that pin after the tree.

5.2 Margins from the flow
-------------------------

Every estimate of release 2.0 carries sign-off's corner scaling, and each
repair works to a margin above the target. The placement repaired setup to +0.345 ns on ideal clocks, the tree stage
reached +0.312 ns of setup against its 0.4 ns margin (the SRAM
``u_lb_small1`` enable path) and +0.150 ns of hold, and the global-route
stage worked to 0.35 and 0.15 ns. The routed repair started from +0.857 ns
of setup and +0.051 ns of hold and ended at +0.861 and +0.138 ns. The
flow's final extraction uses the kit's rules and sign-off's scaling of
1.12 and 0.88, and ``make rev2-correlation`` found no difference at all
between its slacks and sign-off's on the worst 100 setup and hold endpoints
of each mode, so the correlation target holds trivially on the final
database. What it does not show is how far the estimates of the earlier
stages lay from the routed result: the routed repair still found 104 hold
endpoints under 0.15 ns. Hold delay cells number 1,718 (28,054 um2),
against 1,223 (19,968 um2) in release 1.1 and 839 (13,701 um2) in release
1.0, because every stage now repairs to 0.15 ns. No data net slews beyond
1.0 ns at any corner, where release 1.1 had 131 at the slow corner.

5.3 Clock balance
-----------------

The tree stage's estimate misplaced the early subtrees (finding R31), so the
balance by sizing runs in the routed repair, on the flow's own extraction
of the slow corner. In run release-3b it found 0.550 ns of skew (1.712 to
2.262 ns) and sized seven nodes to reach 0.394 ns: ``clk_htree_111``,
``clk_tap_13``, ``clk_htree_100`` and ``clk_tap_9`` from ``buf_16`` to
``buf_8``, ``clk_htree_0`` to ``buf_4``, and two bank buffers to ``buf_1``.
Sign-off's extraction then read 0.446 ns at the slow corner, 0.052 ns
above the prediction and 4 ps inside the bound, where release 1.1's ECO
landed within 2 ps of its own. The difference is the clock nets that the
round routed again, the split branch among them. The balance sized one bank
buffer (``clkbuf_0_u_config/g_shadow[26].write_clk``) from ``buf_16`` to
``buf_1``, and its two loads see 0.245 ns of slew at the slow corner and
0.165 ns at the typical one, above the 150 ps that the clock pins are held
to, while every register and SRAM clock pin stays at or under 117 ps. The
balance should keep a floor on the size of a buffer that drives buffers,
and the goal leaves too little for a round that routes clock nets again.
Both are open.

5.4 A clock buffer over the fanout limit
----------------------------------------

Run release-3 failed sign-off's electrical check on one pin: the tree
builder had left the root buffer of the merge lane's gated product branch
(``clkbuf_0_u_merge/g_lane[0].product_clk_copy1``) driving 16 buffers,
against the kit's fanout limit of 8, which holds on clock nets too. The
trials had not met it, because their clusters came out otherwise. The
routed repair now splits such a buffer's loads into groups of at most eight
by position, each behind a new buffer of the same cell, ahead of the clock
balance (``flow/clock_fanout.tcl``). In release-3b it split that one buffer
into two groups of eight. The fix belongs in the clock stage, where it would
be balanced with the rest of the tree, and is listed open for that reason.

5.5 Decap and the Metal1 spacing rule
-------------------------------------

Release 1.0's route settings held that decap breaks the kit's Metal1
spacing rule (M1.b), so only plain fill was placed. Release 2.0 places
decap before detailed routing: 55,882 cells (``sg13g2_decap_8`` and ``_4``, 692,709 um2) in the row gaps,
four sites kept free at each end, with 69,293 fill cells in what remains. The kit's rule decks, M1.b among
them, report no marker on trial rev2-3 and on release-3b, so the note in
``flow/route.mk`` now says that decap placed before detailed routing is
clean.

5.6 Routing time
----------------

The route stage of run release-3 took 4,517 s against release 1.0's
1,261 s. Detailed routing itself ended without a violation, and five
rounds of antenna repair followed (10, 2, 2, 1 and 1 diodes), each with a
detailed route of the whole block. Two other runs shared the machine.


6. Worst paths
==============

The worst setup path in func at the slow corner (+0.861 ns) runs from the
interpolator's tile row register ``u_ratio_interp/row_tile[0]`` through the
vertical interpolation's adders to ``capture_difference[14]``. The next
ones are the read words of ``u_lb_small1`` into their capture registers
(+0.871 ns), which the SRAM's read time sets. Release 1.1's worst path
started at a single-strength flop at 1.277 ns of slew, and no such driver
is left. The worst hold path at the fast corner (+0.138 ns in both modes)
runs from ``u_correction/cor_small[9]`` to
``u_ratio_interp/product_small[9]``, the endpoint that the routed repair
left at its margin. The worst paths of the asynchronous reset group, from
``u_reset_sync/stage2`` to the configuration registers' reset pins, keep
+3.45 ns of recovery slack.

7. Hand-off and extra rules
===========================

``make handoff`` wrote the views of release 2.0's database into
``build/handoff`` and read each back. Its first attempt failed the
read-back check on every mode and corner, because the hand-off SDC was
written from the mode's own file without ``constraints/slew.sdc``, which
sign-off's configuration adds (``only in sign-off: set_max_transition
1.000000 [current_design]``). The fix passes the extra file to the
hand-off session (commit ``550519d``) and on through the sub-make that
writes the views (``19da481``), and the SDC check now reads
``[current_design]`` as an object query (``636473c``). The fourth attempt
passed in 96 s: 15 views written, every view read back, the timing models
within 6.17, 4.11 and 3.28 ps of the block's own timing on 143 arcs a
corner, and the pin table of the integration notes equal to the hand-off
LEF, so the pins that chip integration sees are release 1.1's. These
commits change only the hand-off scripts and the Makefile's hand-off
variables, which no stage or sign-off check reads.

``signoff run signoff/hdrm_rev2.toml --release -j 8 --out
build/signoff/release`` judged the same build in 647 s with SIGNOFF PASS,
32 checks, ``record`` among them.

The kit's extra DRC rules ran once on release-3b's GDS with their own
configuration, ``signoff run signoff/hdrm_extra_rules.toml --only drc -D
results=build/flow/results/ihp-sg13g2/hdrm/rev2 -j 3`` and its own output
folder. They passed in 1,946 s with no marker in any of the nine marker
databases, with the same decks as release 1.1's run. The SRAMs are black
boxes there, and density was not checked.

8. Failed or not checked
========================

- Run release-3, the build from an empty folder, failed sign-off on one
  clock buffer over the fanout limit. Run release-3b, which passed, reused
  release-3's stages up to detailed routing in the same clone, and no build
  of commit ``8f9abe8`` from an empty folder was run.
- ``make handoff`` of release-3b first failed its read-back check, because
  the hand-off SDC lacked the data slew bound (commit ``550519d`` adds it).
  Two more fixes were needed before it passed (section 7).
- The fanout split of the clock buffer sits in the routed repair and should
  move to the clock stage. The balance sized one bank buffer to ``buf_1``,
  whose loads see 165 ps of slew at the typical corner inside the tree, and
  routed skew at the slow corner (0.446 ns) came within 4 ps of its bound.
- The routed repair's closing line counts every cell as added (45,138),
  because the row walk of the final fill reuses a variable of the repair.
  The cell report gives the real counts.
- The timing correlation compares the flow's final extraction with
  sign-off's, which use the same rules and scaling and agree exactly. The
  accuracy of the earlier stages' estimates is judged only by what the
  routed repair still found (104 hold endpoints under 0.15 ns).
- The own checks that count flops leave spare flops out by their
  ``spare_`` names, and the spare check holds what those names stand for.
- Not checked, as for release 1.1: IR drop inside the chip's grid, metal
  fill and density, glitch power, flat timing with the chip, the kit's
  ``A_DOUT`` limit, what the timing models leave out, and read-back of the
  views beyond OpenSTA, OpenROAD and KLayout. The surviving ``odd_valid``
  mutant is still only bounded, not proved.

9. Rebuild from an empty folder
===============================

Run rebuild-3b is ``make signoff-2.0`` as it stood at the release commit
(``make signoff`` at ``8f9abe8``) in a fresh clone with an empty build
folder on eight threads, in the session that built release 2.1 and beside
its first trials. It built every stage and failed nothing::

   run rebuild-3b (commit 8f9abe8, fresh clone, empty build folder):
   synth 43 s, floorplan 9 s, place 162 s, rev2-place 181 s, rev2-cts 91 s,
   rev2-grt 525 s, rev2-route 4547 s, rev2-repair 2100 s, rev2-final 164 s,
   rev2-gds 11 s
   SIGNOFF PASS hdrm-rev2: 31 passed; not applicable: rebuilt, levels, record
   make signoff: 9566 s, failed: none

Its final database does not equal release-3b's. The SHA-1 is
``c5eead439b2a5c8befc875215ff0d8fd27255452`` against
``44b676fdba498cf8d88f098b5a613e761833381b``, and the GDS
``81c2a3a46f514a277e319dd255e67029aefb377f`` against
``61f9f839dc21c21b10c2a447c227725cb10809d1``. Every database of the base
stages is equal to release-3's (``1_synth.odb``, ``2_floorplan.odb``,
``3_2_place_iop.odb``, ``3_place.odb``), and so are the inputs and the log
of ``rev2-place`` up to the global placer's initial placement, whose first
conjugate-gradient residual already differs. From there every stage
differs. Two more builds of this session ran the same stage with the same
inputs and thread count, release 2.1's runs release-4 and release-4b, each
in a fresh clone. Release-4 gave rebuild-3b's ``3_place.odb`` (SHA-1
beginning ``440469b5``), and release-4b gave release-3's (``a859b267``), as
did a development build of the previous session. The
stage therefore gives one of at least two results from identical inputs,
and which one is not under the flow's control. The base stages' global
placement, the same command without the interface-register step
(``flow/edges.tcl``) ahead of it, repeated in every build. The host was an
``Intel(R) Xeon(R) Processor @ 2.60GHz`` with AVX-512.

The cause was found in the session after. ``flow/edges.tcl`` collected the
registers of each port and sorted them with ``lsort -unique`` on their
database handles, whose text is a memory address. Only ``in_valid`` reaches
two registers, ``u_input/valid_q`` and the sample bank's clock gate, and
their order decides which of them takes the row nearest the pin. The
addresses follow the process environment: three global placements of this
stage on the same inputs at seven threads gave one result, and three with
one more environment variable (10 or 3,000 characters) gave the other, with
the two registers swapped and the first difference in the initial
placement's wire length. A clone at another path gives the flow another
environment. Since commit ``2f20ff3`` the registers are sorted by name, in
decreasing order, which is the order of release-3b's layout. At eight
threads, with and without the extra variable, the stage then gave
release-3b's ``3_place.odb`` (``a859b267``) every time, and so did the
CI run of that commit's records in a clone at another path; increasing
order gave rebuild-3b's (``440469b5``). The release commit ``8f9abe8`` keeps the
handle sort, so a rebuild there still gives one of the two placements.
Release 2.1 built at that commit from an empty folder (run rebuild-4c)
gave release-4c's final database byte for byte.

Rebuild-3b meets release 2.0's targets with different figures: setup
+0.609 ns (func, slow), hold +0.136 ns (func and shift, fast), skew 0.421,
0.263 and 0.170 ns and insertion delay 2.251, 1.418 and 0.961 ns at the
slow, typical and fast corners, clock group 18.190 mW at full load at the
typical corner (17.961 in release-3b), cell area 699,638 um2. Release 2.0
stays the database of release-3b, whose checksums the hand-off manifest of
that run holds. A rebuild gives a layout that passes the same sign-off, not
the same bytes.
