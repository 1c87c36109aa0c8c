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
