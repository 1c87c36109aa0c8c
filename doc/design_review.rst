.. ============================================================================
.. design_review.rst
.. Findings against the plan and their fixes
.. ============================================================================

=============================
Loei-HDRM design review
=============================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Every finding below held for the plan, and its fix is in the
specification. The last column names the bench run (``+case=NAME``) or the
flow run that shows the fix.

+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                    | Covered by                 |
+=====+=====================================+==========+========================================+============================+
| R1  | A low-light pair inside the         | major    | Only merged pairs inside the window    | ``multiframe`` (low-light  |
|     | statistics window was counted with  |          | are counted, with the corrected small  | level inside the window,   |
|     | the held correction result of the   |          | sample. Arithmetic banks are enabled   | frames 2 and 3 bit-exact)  |
|     | pixel before, so the next frame's   |          | by valid and not low light, carried    |                            |
|     | ratio was wrong.                    |          | state by valid alone.                  |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R2  | A blanket blanking clock gate       | minor    | Each unit is gated on its own pending  | ``workload`` and ``idle``  |
|     | stopped the last row, the last tile |          | work. The idle window starts after the | (last row and grid writes  |
|     | row's estimate and late line-buffer |          | estimator has finished.                | complete in blanking)      |
|     | writes.                             |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R3  | The estimator filtered against      | major    | An invalid current half reads as       | ``lowcount``, and gate     |
|     | unwritten grid words and added onto |          | ``DEFAULT_RATIO`` for the filter too,  | simulation from random     |
|     | unwritten statistics words, so the  |          | and the first line of a tile row       | starts                     |
|     | first frames depended on power-up   |          | writes its statistics words.           |                            |
|     | contents.                           |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R4  | A dark tile gave a quotient above   | major    | The quotient saturates at the 6.10     | ``divide``                 |
|     | the 6.10 range, which wrapped, and  |          | maximum. A zero small sum, like a low  |                            |
|     | a zero small sum divided by zero.   |          | count, keeps the current ratio.        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R5  | A one-line last tile row finishes   | minor    | The minimum vertical blanking covers   | ``blanking`` (minimum and  |
|     | while the previous pass still runs, |          | two estimator passes after the last    | shorter blanking)          |
|     | so one pass of blanking was too     |          | line and the last row. An earlier      |                            |
|     | short.                              |          | frame start abandons the passes and    |                            |
|     |                                     |          | does not swap the halves.              |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R6  | An early clock tap on the SRAMs     | major    | No intended skew at the macros. Hold   | ``make clock-check`` and   |
|     | spent half of the 0.6 ns skew       |          | padding is budgeted on the macro       | sign-off timing of the     |
|     | budget.                             |          | inputs.                                | routed layout (route-3)    |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R7  | Short buffer spacing gave 2.5 to    | major    | A buf_16 trunk of 400 to 600 um        | ``make clock-check`` at    |
|     | 3.5 ns of insertion delay, and the  |          | segments to the die centre and an      | three corners on the       |
|     | clock pin lay under a macro.        |          | H-tree. A gap of at least 150 um       | routed layout (route-3)    |
|     |                                     |          | between the south macros holds the     |                            |
|     |                                     |          | clock, reset and test pins.            |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R8  | Three quotient bits a stage need    | minor    | Two bits a stage, eight stages for     | Placed timing at the slow  |
|     | 8.17 ns of the 8.333 ns period.     |          | the 16-bit weight.                     | corner                     |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R9  | 4,100 to 4,400 flip-flops in eight  | minor    | Ten chains.                            | ``make scan-check`` on the |
|     | chains came too close to 600 a      |          |                                        | final netlist              |
|     | chain.                              |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R10 | A 1.5:1 core with a ring margin is  | minor    | The die is 1.5:1 and the core is the   | Floorplan check in CI      |
|     | not a 1.5:1 die, and the pin        |          | die less a uniform margin. Pin         |                            |
|     | position formula held for half the  |          | positions come from the LEF.           |                            |
|     | bits.                               |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R11 | A line holds two Bayer channels, so | major    | The first line of a tile row writes    | ``blanking`` (one-line     |
|     | clearing on each line's own         |          | all four channel words of every tile,  | last tile row) and every   |
|     | channels left the other two adding  |          | with zeros for the two channels absent | multi-frame run            |
|     | onto an old tile row, and a         |          | from it.                               |                            |
|     | one-line last tile row never        |          |                                        |                            |
|     | cleared them.                       |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R12 | The first frame start after reset,  | major    | A half becomes valid only when the     | ``frame_cut``              |
|     | or one after a frame cut short,     |          | pass of the frame's last tile row has  |                            |
|     | swapped in a half that the          |          | written it. A swap happens only to a   |                            |
|     | estimator had not filled.           |          | valid half, and marks the old current  |                            |
|     |                                     |          | half invalid.                          |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R13 | Pixel beats between a mid-frame     | minor    | After reset every pixel beat is        | ``reset``                  |
|     | reset and the next frame start had  |          | ignored until the first ``in_sof``.    |                            |
|     | no defined result.                  |          | Configuration beats are accepted.      |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+

2. One-lane floorplan and clock plan
====================================

The floorplan and clock plan of the one-lane core (specification, sections 9
to 11 and 14) were reviewed in the same way, from the requirements and those
sections alone. The review checked the outline, macro places, channels,
capture rows, pin ranges, scan chain lengths, the tree's stage count and the
capture and write paths without a fault, and found the three below. Runs
fp2 and fp3 are trial runs to global route, and lane1-2 is the
``make signoff`` run at one lane that passed sign-off (run table).

+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                    | Covered by                 |
+=====+=====================================+==========+========================================+============================+
| R14 | Full load was still defined with    | major    | Full load and low light use            | ``workload`` and           |
|     | 1,920-pixel lines at a 1,100-cycle  |          | 2,200-cycle lines (1,920 beats and 280 | ``lowlight`` at 2,200      |
|     | period, which one lane cannot carry |          | of blanking), which gives 30 frames a  | cycles a line, ``make      |
|     | (1,920 beats a line), so both power |          | second with 1,818-line frames.         | power`` in lane1-2         |
|     | ratios had no valid workload.       |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R15 | The grid peninsula joins the area   | medium   | A tree node that falls on a macro is   | Tree reports of fp2 and    |
|     | north of it, its channel and the    |          | moved off it: to the free west end for | fp3 (no node on a macro;   |
|     | area south of it only at its west   |          | a peninsula macro, else to the nearest | 2.207 ns, 0.373 ns at the  |
|     | end. With sinks weighted by unit    |          | edge facing the core.                  | slow corner in fp3), and   |
|     | area, H-tree nodes fell inside both |          |                                        | ``make clock-check`` in    |
|     | grid macros, and one edge needed    |          |                                        | lane1-2                    |
|     | about 800 um round the west end.    |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R16 | The 220 um grid channel held 52     | minor    | The channel is 240 um, and the lower   | Global route of fp3 (no    |
|     | whole rows, 48 once the rows in     |          | grid macro stands 300 um above the     | overflow), lane1-2         |
|     | front of the pins were left free,   |          | core's south edge.                     |                            |
|     | so the interpolator filled 70% of   |          |                                        |                            |
|     | them, not the stated 64%.           |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+

3. Sign-off review
==================

The signed-off block, its hand-off and its records were reviewed once more
before release 1.0, against the requirements' deliverables and sign-off
rules. Each finding below was shown on the repository as it stood after run
lane1-2. Release-1 is the ``make signoff`` run from a clean clone that made
the release set (run table).

+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                    | Covered by                 |
+=====+=====================================+==========+========================================+============================+
| R17 | The hand-off SDC files were the     | major    | Each mode's SDC is written at each     | ``make handoff`` in        |
|     | project's constraints, which source |          | corner by ``write_sdc`` from a timing  | release-1: every hand-off  |
|     | the sign-off command's helper from  |          | session of the final database with the | SDC read with the netlist  |
|     | its installed path. A chip-level    |          | mode's constraints and sign-off's      | and SPEF alone, every      |
|     | timing session with the hand-off    |          | parasitics. The port budgets resolve   | object matched, port slack |
|     | folder and the kit alone stopped at |          | to a register clock pin of the block   | equal to sign-off's        |
|     | the ``source`` line.                |          | (``-reference_pin``).                  |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R18 | The Liberty models came from the    | medium   | One functional model per corner, each  | ``make model-check`` in    |
|     | flow's nominal extraction and the   |          | in a session of its own, from the      | release-1: every port arc  |
|     | flow's SDC, which leaves the test   |          | functional constraints and sign-off's  | against block-level timing |
|     | pins free, so shift and bypass arcs |          | parasitics, with no driving cell on    | of the same corner         |
|     | were mixed into the functional      |          | the ports.                             |                            |
|     | model.                              |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R19 | The run records gave slacks but no  | minor    | The release record quotes the worst    | Record "Release 1.0"       |
|     | path, so what limits the block was  |          | setup, hold and port paths and the     |                            |
|     | not on record.                      |          | earliest and latest clock sinks.       |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R20 | The kit's extra DRC rules had not   | medium   | They run once on the release layout    | Record "Release 1.0",      |
|     | been run on the one-lane layout.    |          | with a configuration of their own.     | section "Extra DRC rules"  |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R21 | A unit clock declared after the     | medium   | ``make net-check`` in CI fails on an   | CI, and the sign-off fault |
|     | generate blocks that use it passed  |          | implicit net or an undriven net bit in | ``undriven_unit_clock``    |
|     | the RTL bench, while synthesis left |          | the elaborated RTL.                    | (the faulty unit as a      |
|     | 1,699 register clock pins without a |          |                                        | patch to a copy)           |
|     | clock. CI did not see it.           |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R22 | Slow-corner skew rose from 0.399 ns | minor    | None for 1.0. The release record says  | Record "Release 1.0",      |
|     | at global route to 0.544 ns routed, |          | where the 0.145 ns came from and what  | section "Skew after        |
|     | 56 ps inside the 0.6 ns limit, with |          | would recover it.                      | routing"                   |
|     | no account of the cause.            |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+

4. Release 1.0 review
=====================

Release 1.0 was read once more for margin before tape-out. Sign-off had
passed it, but three figures stood close to what the chip's routing over the
block could take away, and one interface case rested on long internal wires.
Each finding below was shown on the release-1 database. Release-2 is the
``make signoff`` run from a clean clone that made release 1.1, whose timing
ECO on the release 1.0 database (``eco/margin.tcl``) carries the fixes (run
table).

+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                    | Covered by                 |
+=====+=====================================+==========+========================================+============================+
| R23 | The worst setup path (+0.191 ns,    | medium   | The ECO gives every register on a path | Release-2: ``signoff``     |
|     | slow corner) starts at a            |          | short of its 0.4 ns setup margin whose | slack and ``frozen``       |
|     | single-strength scan flop that      |          | output slews beyond 1.0 ns the         | (sizes only in logic),     |
|     | drives 217 fF at 1.365 ns of slew.  |          | double-strength twin. Only the row     | record "Release 1.1",      |
|     | Placement repair works only on      |          | parity flop qualified. Its path now    | section 4.1                |
|     | violations (margin 0 at placement   |          | has +0.799 ns, and the worst setup     |                            |
|     | and after the tree, 0.2 ns on the   |          | path of the block +0.517 ns.           |                            |
|     | global-route estimate), and the     |          |                                        |                            |
|     | routed repair read +0.474 ns on the |          |                                        |                            |
|     | flow's nominal extraction, so       |          |                                        |                            |
|     | nothing sized it. 129 data nets     |          |                                        |                            |
|     | slew beyond 1.0 ns at their driver  |          |                                        |                            |
|     | at the slow corner.                 |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R24 | Hold at the fast corner was         | medium   | The ECO repairs hold in both modes on  | Release-2: ``signoff``     |
|     | +0.054 ns as sign-off reads it,     |          | sign-off's fast-corner parasitics to   | slack, record "Release     |
|     | while the routed repair worked to   |          | 0.13 ns, routes the changed nets, then | 1.1", section 4.2          |
|     | 0.1 ns on the flow's extraction.    |          | extracts the routed round as sign-off  |                            |
|     |                                     |          | does and puts a delay cell at each pin |                            |
|     |                                     |          | still under 0.115 ns.                  |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R25 | Slow-corner skew of 0.544 ns left   | major    | The ECO balances the tree by sizing:   | Release-2: ``make          |
|     | 56 ps of the 0.6 ns that the        |          | each round slows the topmost early     | clock-check`` against the  |
|     | neighbours' budgets assume of the   |          | subtrees by the weaker size of their   | ECO's bounds, ``signoff``  |
|     | shared tree.                        |          | driving buffer that brings them inside |                            |
|     |                                     |          | a 0.40 ns goal. Two H-tree buffers     | slack for hold into the    |
|     |                                     |          | were resized. Hold into the slowed     | slowed sinks, record       |
|     |                                     |          | sinks is repaired with the rest.       | "Release 1.1", section 4.3 |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+
| R26 | The ``in_sof`` register stands      | minor    | None in the ECO, which keeps the       | Record "Release 1.1",      |
|     | 1.27 mm from its west pin behind a  |          | placement. Closed by release 2.0       | section 4.4, release-3b    |
|     | hold delay cell that drives 147 fF, |          | (section 5).                           |                            |
|     | and the worst output register       |          |                                        |                            |
|     | 450 um from its east pin at single  |          |                                        |                            |
|     | strength. Port slacks are +2.3 and  |          |                                        |                            |
|     | +2.5 ns, so the interface rests on  |          |                                        |                            |
|     | long internal wires.                |          |                                        |                            |
+-----+-------------------------------------+----------+----------------------------------------+----------------------------+


5. Release 2.0 review
=====================

Release 1.1, its flow and its README were read once more before release
2.0, which the flow builds as the variant ``rev2`` and whose sign-off run is
release-3b.

+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                          | Covered by                 |
+=====+=====================================+==========+==============================================+============================+
| R27 | The ECO's own targets are not in    | minor    | ``[[goal]]`` entries in the release 1.1      | The ``signoff`` goals in   |
|     | its sign-off configuration.         |          | configuration, with a minimum of 0.300 on    | runs signoff-1.1 rebuild   |
|     | ``signoff/hdrm_margin.toml``        |          | ``setup_slack_func_slow_1p08V_125C_ns`` and  | (``make signoff-1.1``) and |
|     | includes the locked limits and a    |          | of 0.100 on                                  | release-3b                 |
|     | ``[frozen]`` table, but setup of    |          | ``hold_slack_func_fast_1p32V_m40C_ns`` and   |                            |
|     | +0.3 ns (func, slow corner) and     |          | ``hold_slack_shift_fast_1p32V_m40C_ns``.     |                            |
|     | hold of +0.1 ns (fast corner, func  |          | Release 2.0's configuration has the same     |                            |
|     | and shift) are judged only by       |          | goals from its first run.                    |                            |
|     | reading figures, so a rebuild that  |          |                                              |                            |
|     | lost them would still give SIGNOFF  |          |                                              |                            |
|     | PASS.                               |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R28 | The base flow loses margin that     | medium   | Release 2.0's flow repairs after the clock   | Release-3 (the release 2.0 |
|     | sign-off then finds missing.        |          | tree, at global route and after routing to   | run) and the timing        |
|     | Placement repair acts only on       |          | the margins, on parasitics scaled per corner | correlation checks         |
|     | violations, the global-route repair |          | as sign-off scales them. Its constraints     |                            |
|     | works on its estimate, and the      |          | bound data slew to 1.0 ns.                   |                            |
|     | repair on the routed database reads |          |                                              |                            |
|     | the flow's nominal extraction,      |          |                                              |                            |
|     | while sign-off scales capacitance   |          |                                              |                            |
|     | by 1.12 at the slow corner and 0.88 |          |                                              |                            |
|     | at the fast one. Release 1.0 signed |          |                                              |                            |
|     | off at +0.191 ns setup and          |          |                                              |                            |
|     | +0.054 ns hold, and the ECO needed  |          |                                              |                            |
|     | 382 delay cells (6,216 um2) and a   |          |                                              |                            |
|     | weak-driver pass. The worst setup   |          |                                              |                            |
|     | path of release 1.1 (+0.517 ns)     |          |                                              |                            |
|     | starts at another single-strength   |          |                                              |                            |
|     | flop at 1.277 ns of slew            |          |                                              |                            |
|     | (``u_estimator/quotient[16]``), and |          |                                              |                            |
|     | 128 other data nets slew beyond     |          |                                              |                            |
|     | 1.0 ns.                             |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R29 | The README is not short. It runs to | medium   | The README keeps the design, the picture, a  | The README itself          |
|     | several pages of run detail, use    |          | short status, the targets, the tools, the    |                            |
|     | notes and open items, where the     |          | commands and the closed and open items. Run  |                            |
|     | requirements ask for a short README |          | detail and use notes move to the run         |                            |
|     | that opens with the design, one     |          | records, the integration notes and the       |                            |
|     | small layout picture and a table of |          | implementation flow.                         |                            |
|     | targets against measured results.   |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+

Release 2.0 also closes finding R26, because its flow places the interface
registers at their pins and an interface-register check holds them there.

6. Release 2.0 plan review
==========================

The plan of release 2.0 (specification, section 15) was worked through
once while it was written and then by a reviewer who had only the
requirements and the plan. The table gives the faults found, with their
failing cases. None was rated serious. Each medium one has a run or check
of release 2.0 that covers it.

+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| No. | Failing case                          | Severity | Fix                                          | Covered by                 |
+=====+=======================================+==========+==============================================+============================+
| R30 | The first placement of release 2.0    | medium   | A trace ends at a register or a clock gate.  | make io-check on the       |
|     | traced ``in_valid`` through the       |          | The gate is moved to the pin of ``in_valid`` | placed database (CI) and   |
|     | sample bank's clock gate onto all 27  |          | after the tree, since the tree builder puts  | on release-3b's final one  |
|     | sample registers and placed them at   |          | it at the centre of its bank, about 120 um   |                            |
|     | its pin, up to 185.5 um from their    |          | away.                                        |                            |
|     | own pins (``in_small[10]``).          |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R31 | Balance by sizing on the tree stage's | medium   | Balance by sizing in the routed repair, on   | make clock-check with      |
|     | estimate misplaces the early          |          | the flow's own extraction of the slow        | bounds 0.450, 0.344 and    |
|     | subtrees. A trial sized 32 nodes and  |          | corner, to a goal of 0.40 ns, as the release | 0.222 ns on release-3b     |
|     | took the estimated skew from 0.481 to |          | 1.1 ECO did (0.399 ns predicted, 0.401 ns    |                            |
|     | 0.640 ns. On release 1.0 the estimate |          | routed).                                     |                            |
|     | puts the sinks under ``clk_htree_0``  |          |                                              |                            |
|     | at 1.979 to 2.263 ns, inside the      |          |                                              |                            |
|     | spread, where sign-off puts them      |          |                                              |                            |
|     | early (1.692 to 1.952 ns).            |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R32 | The input hold budget left out the 5% | medium   | Budget with the derate, D >= (0.136 + 1.05   | signoff hold goals (func   |
|     | derate. With L = 0.839 ns of mean     |          | d) / 0.95 ns. The routed repair times        | and shift, fast corner, at |
|     | fast latency the check loses 0.1 L =  |          | derated paths, and the west inset holds two  | least 0.100 ns) and make   |
|     | 0.084 ns, so an input register 0.222  |          | ``dlygate4sd3_1`` beside the port buffer.    | io-check on release-3b     |
|     | ns late needs 0.388 ns from pin to D, |          |                                              |                            |
|     | more than the buffer and the two      |          |                                              |                            |
|     | delay cells that the plan counted     |          |                                              |                            |
|     | (0.355 ns).                           |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R33 | 350 spares are 0.78% of the about     | medium   | A 10 x 8 grid, 200 um across and 160 um up:  | make spare-check on        |
|     | 44,800 cells that release 2.0 will    |          | 400 spares, 1.20% of the synthesized logic   | release-3b                 |
|     | place, delay cells and ties included, |          | and 0.89% of the placed cells.               |                            |
|     | under the spare check's 0.8% bound.   |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R34 | The spare coverage rule named no      | minor    | The specification states straight-line       | make spare-check on        |
|     | metric and no exemption. Over the     |          | distance from a row point to a cluster       | release-3b                 |
|     | rows the worst point lies 132 um from |          | centre and leaves the soft-blocked mouth,    |                            |
|     | a cluster in a straight line but 187  |          | which holds no logic, out. The denser grid   |                            |
|     | um by Manhattan distance, and the     |          | of R33 lowers both.                          |                            |
|     | soft-blocked north mouth reaches      |          |                                              |                            |
|     | about 227 um.                         |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R35 | The hold margins of the routed repair | medium   | Routed repair hold 0.15 ns (0.10 + 0.02 +    | signoff hold goals and     |
|     | (0.13 ns) and of mending (0.115 ns)   |          | 0.028) and mending 0.135 ns (0.10 + 0.02 +   | make rev2-correlation on   |
|     | left out the 20 ps by which the flow  |          | 0.015).                                      | release-3b                 |
|     | may differ from sign-off, which the   |          |                                              |                            |
|     | setup margin counts. An endpoint      |          |                                              |                            |
|     | mended to +0.116 ns could read +0.096 |          |                                              |                            |
|     | ns at sign-off.                       |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R36 | The data slew bound of 1.0 ns is      | minor    | The lower limit holds at every pin. The      | signoff electrical on      |
|     | looser than the SRAM inputs' Liberty  |          | repair applies its margins to it, and        | release-3b                 |
|     | limit of 0.595 ns.                    |          | signoff judges Liberty's limits as well as   |                            |
|     |                                       |          | the SDC's.                                   |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R37 | Spare flops have their clock tied     | minor    | Both checks and the gated-flop share leave   | make scan-check, clock-    |
|     | low. The scan flush would count them  |          | flops named ``spare_*`` out and say how      | check, gating-check and    |
|     | against the chain file and the clock  |          | many. The spare check holds their ties and   | spare-check on release-3b  |
|     | check would stop on clock pins        |          | keeps them out of the chains.                |                            |
|     | without a clock.                      |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+

7. Release 2.1 review
=====================

Release 2.0 (run release-3b) was read once more before release 2.1, which
the flow builds as the variant ``rev21`` and whose sign-off run is
release-4c. R48 was found by run release-4b, and R49 by placement trials
after it.

+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                          | Covered by                 |
+=====+=====================================+==========+==============================================+============================+
| R38 | Release 2.0's sign-off is not a     | medium   | Release 2.0 rebuilt by ``make signoff`` in a | Run rebuild-3b (record     |
|     | build from an empty folder. Run     |          | fresh clone of its release commit with an    | "Release 2.0", section 9)  |
|     | release-3b reused release-3's       |          | empty build folder at 8 threads, and its     |                            |
|     | stages up to detailed routing, and  |          | final database's SHA-1 compared with         |                            |
|     | no build of the release commit from |          | release-3b's. A release run that fails and   |                            |
|     | an empty folder was run.            |          | is fixed is run again from an empty folder.  |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R39 | The tree's structure is changed     | medium   | The clock stage splits a buffer over the     | make tree-check and make   |
|     | after routing. The fanout split ran |          | fanout limit and sizes tree drivers for a    | clock-check with the clock |
|     | in the routed repair, and the       |          | slew goal of 0.160 ns. The routed repair     | slew bound, on release-4   |
|     | balance took                        |          | checks fanout, may only size tree cells, and |                            |
|     | ``clkbuf_0_u_config/g_shadow[26].`` |          | refuses a weaker size over 0.170 ns          |                            |
|     | ``write_clk`` to ``buf_1`` and      |          | (specification, section 16.4).               |                            |
|     | ``clk_htree_0`` to ``buf_4``, so    |          |                                              |                            |
|     | their loads saw 0.245 and 0.204 ns  |          |                                              |                            |
|     | at the slow corner. Routed skew     |          |                                              |                            |
|     | came out 0.446 ns against a         |          |                                              |                            |
|     | predicted 0.394 ns, 4 ps inside its |          |                                              |                            |
|     | bound.                              |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R40 | Clock energy. No split of the clock | medium   | The split at full load, low light and idle   | make clock-power-split and |
|     | power by part of the tree existed   |          | (specification, section 16.2). Every buffer  | make power-targets on      |
|     | at full load. Every buffer that the |          | of the tree builder is ``buf_4``, gate       | release-4                  |
|     | tree builder placed was ``buf_16``, |          | copies serve at most 32 registers            |                            |
|     | because its buffer list held that   |          | (section 16.3).                              |                            |
|     | cell alone, and gated subtrees took |          |                                              |                            |
|     | 12.835 of 17.961 mW. A gated net    |          |                                              |                            |
|     | gets a root and a level of leaves   |          |                                              |                            |
|     | even for a few registers.           |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R41 | The flow-to-sign-off correlation    | minor    | ``make rev2-grt-correlation`` reports the    | make rev2-grt-correlation  |
|     | holds trivially on the final        |          | global-route estimate against sign-off on    | on release-3b and          |
|     | database, where both use the same   |          | sign-off's worst 100 endpoints of each check | release-4                  |
|     | extraction.                         |          | and mode, with no bound. On release-3b hold  |                            |
|     |                                     |          | in func read up to 0.077 ns better at global |                            |
|     |                                     |          | route (mean 0.011 ns), so release 2.1        |                            |
|     |                                     |          | repairs hold there to 0.18 ns.               |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R42 | The routed repair's closing line    | minor    | The count reads a copy of the repair's       | The repair log of          |
|     | counts every cell as added, because |          | snapshot that the fill does not overwrite.   | release-4 against the cell |
|     | the final fill's row walk reuses    |          |                                              | report                     |
|     | the snapshot's variable name.       |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R48 | Interface cells move at global      | medium   | Every cell between an ``in_*`` or ``out_*``  | make io-check on           |
|     | route. In run release-4b the        |          | pin and its first register (134 cells) stays | trial-22c and release-4c:  |
|     | global-route stage's                |          | FIRM through the global-route stage and is   | worst 76.4 um              |
|     | legalisation, among the hold        |          | freed before the stage writes its database.  |                            |
|     | cells of its 0.18 ns margin,        |          | Holding only the registers and port buffers  |                            |
|     | moved the port buffer of            |          | that placement holds left an output buffer   |                            |
|     | ``in_small[8]`` 47 um inward, to    |          | behind a placement buffer free, and it moved |                            |
|     | 103.4 um from its pin against       |          | to 96.8 um (trial-22a).                      |                            |
|     | the bound of 100 um.                |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R49 | A rebuild is not byte-equal.        | medium   | The registers of a port are sorted by name,  | Placement trial-22d, six   |
|     | Release 2.0's placement stage gave  |          | in decreasing order, the order of the        | runs; rebuild-4c (record   |
|     | one of two layouts from identical   |          | released layouts (commit ``2f20ff3``).       | "Release 2.1", section 8)  |
|     | inputs, because ``flow/edges.tcl``  |          |                                              |                            |
|     | sorted ``in_valid``'s two registers |          |                                              |                            |
|     | by their handles, whose text is a   |          |                                              |                            |
|     | memory address that follows the     |          |                                              |                            |
|     | process environment.                |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+


8. Release 2.1 plan review
==========================

The plan of release 2.1 (specification, section 16) was given with the
requirements to one reviewer who had no part in it, to hunt faults against
the budgets. The table gives the faults found, with their failing cases,
and the plan has been fixed as stated.

+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| No. | Failing case                          | Severity | Fix                                          | Covered by                 |
+=====+=======================================+==========+==============================================+============================+
| R43 | The routed balance cannot reach its   | serious  | The balance first brings the latest paths    | make clock-check at all    |
|     | goal under the slew bound. Release    |          | forward by stronger sizes, lowest node       | corners on release-4; the  |
|     | 2.0's two large moves (``clk_htree_0``|          | first. The clock stage pads early branches   | balance's predicted skew   |
|     | to ``buf_4``, a gated root to         |          | to within 0.04 ns of the target, not 0.08.   | beside sign-off's in the   |
|     | ``buf_1``, 0.133 ns each) are refused |          | A replay on release 2.0's routed database    | record "Release 2.1"       |
|     | at 0.185 ns, a ``buf_4`` node can be  |          | brought 0.550 ns to 0.455 ns.                |                            |
|     | slowed by about 0.027 ns at most, and |          |                                              |                            |
|     | the tree stage reads 0.515 ns against |          |                                              |                            |
|     | release 2.0's 0.483 ns.               |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R44 | An antenna diode on a full clock net  | medium   | The fanout check counts diodes, runs at the  | The repair's fanout checks |
|     | breaks the fanout limit of 8. The     |          | start of the routed repair (after the        | and signoff electrical on  |
|     | diode's pin has no ``fanout_load``,   |          | route's antenna repair) and after its last   | release-4                  |
|     | so Liberty's default of 1 counts it,  |          | round, and stops the repair. Release 2.0 had |                            |
|     | and a leaf of eight pins with one     |          | no diode on a clock net.                     |                            |
|     | diode reads 9.                        |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R45 | A clock slew overrun after routing    | medium   | The repair sizes up any tree driver over     | make clock-check with the  |
|     | cannot be repaired. 0.040 ns of       |          | 0.170 ns before its balance and, in each     | 0.200 ns bound at every    |
|     | slack to the bound is 28 fF on a      |          | mending round, any over 0.190 ns on that     | corner and mode on         |
|     | ``buf_4`` driving 88 fF. In release   |          | round's extraction; a fourth round may       | release-4                  |
|     | 2.0 a resized H-tree net came back    |          | follow. The balance refuses a weaker size    |                            |
|     | from its new route with 48% more wire |          | over 0.170 ns.                               |                            |
|     | (59 to 88 fF).                        |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R46 | No check held "no tree cell added     | minor    | ``make tree-check`` compares the tree cells  | make tree-check on         |
|     | after the clock stage" on the final   |          | of the clock stage with the final database.  | release-4; it fails on     |
|     | database.                             |          |                                              | release-3b (2 added)       |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+
| R47 | The output hold text compared slack   | minor    | The text states the 0.100 ns goal and the    | signoff hold goals on      |
|     | with zero. At d = 0 an output path    |          | delay cell that each output path needs, and  | release-4                  |
|     | has about 0.014 ns, so each needs     |          | the derate's 0.010 ns on inputs.             |                            |
|     | about 0.09 ns of delay for the goal.  |          |                                              |                            |
|     | The input budget loses 0.010 ns to    |          |                                              |                            |
|     | the derate on the larger mean.        |          |                                              |                            |
+-----+---------------------------------------+----------+----------------------------------------------+----------------------------+


9. Release 2.2 review
=====================

Release 2.2 mends three faults of release 2.1's RTL that directed stimulus at
the ports showed, each at ``LANES`` = 1 and 2 (R50 to R52). Its flow is
release 2.1's, and R53 to R55 were found by its trial and release runs.

+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| No. | Failing case                        | Severity | Fix                                          | Covered by                 |
+=====+=====================================+==========+==============================================+============================+
| R50 | A last line sent with gaps spoils   | major    | The last row starts no earlier than 33       | Bench case ``blanking``,   |
|     | the first word of the last row.     |          | cycles after the last line's last beat,      | its late last line part;   |
|     | With the last beat later than about |          | as a next line could (specification,         | it fails on release 2.1's  |
|     | six cycles before the line's first  |          | section 7.3). The vertical blanking rule     | RTL                        |
|     | beat + P, the line timer started    |          | counts from the last row's start.            |                            |
|     | the last row in the next cycle,     |          |                                              |                            |
|     | before the ratio interpolator had   |          |                                              |                            |
|     | fetched the new row's tiles, so     |          |                                              |                            |
|     | x = 0 to 3 took the ratios of row   |          |                                              |                            |
|     | ``HEIGHT - 2``'s channels.          |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R51 | The beats of a stopped last row     | major    | The merge takes the four noise registers     | Bench case ``frame_cut``,  |
|     | that leave after the ``in_sof`` beat|          | when a frame's first beat enters its         | its stopped last row part; |
|     | were merged with the new frame's    |          | first stage. Every other stage reads its     | it fails on release 2.1's  |
|     | noise registers, which the merge's  |          | registers where a frame start drops          | RTL                        |
|     | first stage read from the active    |          | tokens, or drops the old frame's tokens      |                            |
|     | registers five stages after the     |          | itself (the statistics).                     |                            |
|     | point where a frame start drops     |          |                                              |                            |
|     | tokens.                             |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R52 | A half with an unwritten tile row   | major    | The next half is marked valid only when      | Bench case ``lowcount``,   |
|     | was swapped in. A short first line  |          | every tile row of the frame has had its      | its short line part; it    |
|     | of tile row 1 ended row 127 unseen, |          | pass into it (specification,                 | fails on release 2.1's RTL |
|     | so tile row 0 got no pass, yet the  |          | section 10.4).                               |                            |
|     | last tile row's pass marked the     |          |                                              |                            |
|     | next half valid, and the next       |          |                                              |                            |
|     | frame read SRAM words never         |          |                                              |                            |
|     | written.                            |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R53 | The outline moved with the          | major    | The floorplan sets the core to the           | make check-floorplan and   |
|     | netlist's area. The floorplan       |          | frozen 335 rows of 4,020 sites, and the      | the die area goal of       |
|     | derived it at 53% utilization, so   |          | utilization follows the netlist              | ``signoff`` on release-5   |
|     | the 82 flip-flops of the mends      |          | (specification, section 14).                 |                            |
|     | gave one row more (1,995.84 x       |          |                                              |                            |
|     | 1,330.56 um), and sign-off's die    |          |                                              |                            |
|     | area goal failed (trial-23).        |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R54 | The routed repair stopped at its    | major    | Round 1 repairs with the margins that        | The repair log of          |
|     | first mending round with EST-0104,  |          | the route took from it (slew 25%, hold       | release-5 at ``f084d6c``   |
|     | a path that no earlier release had  |          | 0.20 ns in ``rev21``), and a mending         | (no mending round          |
|     | reached (release-5, twice). Short   |          | round whose first edit stops on EST-0104     | needed)                    |
|     | sessions did not reproduce the      |          | is given up before any cell changes          |                            |
|     | estimator's state.                  |          | (FLW-1454).                                  |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
| R55 | A net that round 1 buffered came    | medium   | Round 1's slew margin of 25%, and a          | ``signoff`` electrical on  |
|     | back from its route at 1.07 ns of   |          | mending round also repairs slew on its       | release-5                  |
|     | slew against the 1.0 ns bound, and  |          | extraction.                                  |                            |
|     | the mending rounds mended only hold |          |                                              |                            |
|     | and the tree's slew.                |          |                                              |                            |
+-----+-------------------------------------+----------+----------------------------------------------+----------------------------+
