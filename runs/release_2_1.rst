.. ============================================================================
.. release_2_1.rst
.. Clock-tree energy revision and release run of release 2.1
.. ============================================================================

===============
Release 2.1
===============

1. Release run
==============

Run release-4 built release 2.1 from a fresh clone of commit ``29b792f``
with an empty build folder, on eight threads, and failed one own check::

   run release-4 (commit 29b792f, fresh clone, empty build folder):
   synth 63 s, floorplan 22 s, place 357 s, rev2-place 192 s, rev21-cts 99 s,
   rev21-grt 903 s, rev21-route 3574 s, rev21-repair 1220 s,
   rev21-final 149 s, rev21-gds 7 s
   SIGNOFF PASS hdrm-rev21: 31 passed; not applicable: rebuilt, levels, record
   SPARE-CHECK FAIL: spare_7_0_1 lies 30.9 um from the centre of cluster 7_0
   SPARE-CHECK FAIL: spare_8_0_1 lies 33.9 um from the centre of cluster 8_0
   signoff: 8043 s, failed: spare-check

Sign-off and every other own check passed, with the clock group at
9.648 mW (typical) and 7.789 mW (slow) at full load. The two spare cells
stood in the channel above the statistics SRAM, where the clusters of
columns 6 to 8 move off the macro's halo, and where release 2.1 adds
padding buffers (133 against 90) and gate copies (92 against 72). The clock
stage legalised the spares together with those cells and pushed two NOR
cells out of their clusters. Legalising the spares alone with every other
cell locked was tried on release-4's placement and sent spare flops up to
52 um away, for want of a free span near their points. Commit ``0409a80``
snaps each spare to the site grid at its point, gives it its row's
orientation and keeps it FIRM, and the other cells are legalised around it.
On release-4's placement the tree stage then held every spare within
12.1 um of its cluster's centre. By the rule of finding R38 the fixed flow
was built again from an empty folder as run release-4b.

Run release-4b built the fixed flow from a fresh clone of commit
``0409a80`` with an empty build folder, on eight threads. ``make signoff``
built release 1.0's synthesis, floorplan and placement, release 2.0's
placement, the ``rev21`` stages to GDS, ran ``signoff run
signoff/hdrm_rev21.toml --record`` and every own check. Once the sign-off
run had given its verdict, ``make handoff`` wrote and read back the views,
``make image`` drew the layout picture, and ``signoff run
signoff/hdrm_rev21.toml --release`` judged the same build with its own
output folder, beside the own checks::

   run release-4b (commit 0409a80, fresh clone, empty build folder):
   synth 36 s, floorplan 7 s, place 106 s, rev2-place 138 s, rev21-cts 81 s,
   rev21-grt 576 s, rev21-route 3426 s, rev21-repair 1177 s,
   rev21-final 162 s, rev21-gds 6 s
   SIGNOFF PASS hdrm-rev21: 31 passed; not applicable: rebuilt, levels, record
   IO-CHECK FAIL: in_small[8] port buffer input9005 (sg13g2_buf_1) 103.4 um from the pin
   signoff: 7346 s, failed: io-check
   make handoff: 131 s, failed: none
   signoff run signoff/hdrm_rev21.toml --release: 796 s
   SIGNOFF PASS hdrm-rev21: 32 passed; not applicable: rebuilt, levels

Sign-off passed every check, release 2.1's goals among them (setup
+0.835 ns, hold +0.143 and +0.153 ns, clock group 9.576 mW against
15.27 mW), and every own check passed but one. The interface-register check
found the port buffer of ``in_small[8]`` 103.4 um from its pin, 3.4 um over
the bound. The global-route stage's legalisation moved it from 30.2 um to
77.3 um inside the west core edge, among the hold cells that the stage
inserted to its margin of 0.18 ns. In release-4, with the other placement
of release 2.0's stage (record "Release 2.0", section 9), the same check
passed at 78.9 um. The interface cells were FIRM only through placement's
own legalisation. Release-4b's final database has the SHA-1
``4f94ab4279f29edeff67f44a18b49f0876e04466`` and the GDS
``6dfe72ca0d623d5bc1f09d1833a37e85946a6dae``.

Commit ``d62d5b9`` keeps every cell between an ``in_*`` or ``out_*`` pin
and its first register FIRM through the global-route stage and frees them
before the stage writes its database (``flow/rev21_global_route.tcl``).
Holding only the cells that placement holds, the interface registers and
the port buffers in front of them, was tried first (trial-22a, on
release-4b's clock-stage database). It kept the port buffer of
``in_small[8]`` in place, but the output buffer of ``out_pixel[8]``, which
a placement buffer separates from its register, moved to 96.8 um. Holding
all 134 cells of the interface paths (trial-22c) left every interface cell
where the clock stage had put it, worst 76.4 um, with the stage's other
figures unchanged (setup +0.344 ns and hold +0.176 ns on its own
estimate, no overflow). In release-4b that output buffer had ended at
95.9 um.

Run release-4c built the fixed flow from a fresh clone of commit
``d62d5b9`` with an empty build folder, on eight threads, in the same way
as release-4b::

   run release-4c (commit d62d5b9, fresh clone, empty build folder):
   synth 44 s, floorplan 9 s, place 116 s, rev2-place 145 s, rev21-cts 74 s,
   rev21-grt 538 s, rev21-route 3914 s, rev21-repair 1315 s,
   rev21-final 150 s, rev21-gds 8 s
   SIGNOFF PASS hdrm-rev21: 31 passed; not applicable: rebuilt, levels, record
   IO-CHECK PASS: worst 76.4 um (in_small[9], input9006), limit 100 um
   signoff: 8094 s, failed: none
   make handoff: 112 s, failed: none
   signoff run signoff/hdrm_rev21.toml --release: 807 s
   SIGNOFF PASS hdrm-rev21: 32 passed; not applicable: rebuilt, levels

Sign-off and every own check passed, so release 2.1 is signed off by run
release-4c. The final database has the SHA-1
``b5f415710ee0097c07c26067b58ae7cd833e217f`` and the GDS
``a1d28bca815e531c8a1bf38af0bc6f9b2afd93d7``. The global placement of
release 2.0's stage came out as release-3's and release-4b's
(``3_place.odb`` beginning ``a859b267``), the placement on which trials
21a to 21f ran, so the tree stage repeated trial-21f's figures exactly (92
gate copies, 334 inner buffers sized, padding target 2.049 ns, 117 padding
buffers), and the global-route stage gave trial-22c's interface cells.
From there the layout differs from release-4b's in the cells that the
stage's legalisation placed around the held ones and in what followed from
them. The figures stay close to release-4b's: at the slow corner skew
0.398 against 0.380 ns, insertion delay 2.273 against 2.241 ns, setup
+0.822 against +0.835 ns, and the clock group 9.554 against 9.576 mW at
the typical corner.

2. The revision
===============

Release 2.1 takes release 2.0's placed database (stage ``rev2-place``)
unchanged and clocks and routes it again as the flow variant ``rev21``
(specification, section 16). The trunk, the H-tree and the gate clusters
are built as before, with these changes.

1. Tree builder. Every buffer below the taps and gates is ``buf_4``
   (``flow/rev21_tree.tcl``: buffer list, root and tree buffer), with the
   characterization slew at 0.150 ns. Gate copies serve at most 32
   registers.
2. Clock stage (``flow/rev21_clock.tcl``). A buffer over the fanout limit
   is split, nodes that drive other buffers are sized to ``buf_8``
   (``flow/clock_levels.tcl``), and every tree driver whose loads see more
   than 0.160 ns at the slow corner is sized up (``flow/clock_slew.tcl``),
   before and after the padding. Padding lifts a branch to within 0.04 ns of
   the target latency. The spare cells are then placed on their grid as in
   release 2.0, each snapped to the site grid at its point and kept FIRM,
   and the other cells are legalised around them.
3. Global route, with hold repaired to 0.18 ns (0.15 ns in release 2.0)
   and the cells of the interface paths FIRM through the stage.
4. Routed repair. The fanout check counts antenna diodes and stops the
   repair on a buffer over 8 loads, at the start and after the last round.
   Tree drivers over 0.170 ns are sized up, the balance brings the latest
   paths forward by stronger sizes and then slows early subtrees within
   0.170 ns of slew. Each mending round sizes up tree drivers over 0.190 ns
   on its extraction, and a fourth round may follow. No tree cell is added.

3. Trials
=========

Six trials on release 2.0's placed database, on four threads, led to the
flow above. Each was judged at the tree stage or at global route, with the
clock power estimated on release 2.0's activity
(``scripts/clock_power_estimate.tcl``, placement parasitics after the tree
stage) and the clock figures read by ``scripts/clock_report.tcl`` at the
slow corner. Release 2.0's tree reads 18.246 mW (typical) and 14.535 mW
(slow) of clock group at full load by the same estimate, 2.387 ns of
insertion delay and 0.483 ns of skew at the tree stage, and 2.304 and
0.515 ns at global route.

+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| Trial       | Change                           | Clock,  | Clock,  | Tree stage:     | Global route:   |
|             |                                  | typ mW  | slow mW | insertion /     | insertion /     |
|             |                                  |         |         | skew (ns)       | skew (ns)       |
+=============+==================================+=========+=========+=================+=================+
| trial-21a   | Buffer list ``buf_2``, ``buf_4``,| 12.033  | 9.681   | 2.436 / 0.561   | --              |
|             | ``buf_8``, root ``buf_8``        |         |         |                 |                 |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| trial-21b   | Buffer list ``buf_4``, root      | 11.260  | 9.077   | --              | --              |
|             | ``buf_8``                        |         |         |                 |                 |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| trial-21c   | ``buf_4`` for root and tree      | 8.829   | 7.174   | 2.759 / 0.721   | --              |
|             | levels too                       |         |         |                 |                 |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| trial-21d   | Gate copies of at most 32        | 8.903   | 7.231   | 2.623 / 0.515   | 2.634 / 0.604   |
|             | registers                        |         |         |                 |                 |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| trial-21e   | Padding tolerance 0.04 ns,       | 8.931   | 7.254   | --              | 2.631 / 0.562   |
|             | global-route hold 0.18 ns        |         |         |                 |                 |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+
| trial-21f   | Inner levels ``buf_8``           | 9.821   | 7.953   | 2.409 / 0.400   | 2.355 / 0.430   |
+-------------+----------------------------------+---------+---------+-----------------+-----------------+

- trial-21a let the tree builder choose among three buffers. It chose
  ``buf_8`` for all 1,138 buffers of the gated subtrees, its
  characterization buffer, and the leaf setting had no effect.
- trial-21b gave the builder ``buf_4`` alone but ``buf_8`` as root. The
  builder used the root cell for the tree levels as well, and 872 of the
  1,138 gated-subtree buffers were ``buf_8``.
- trial-21c named ``buf_4`` for root and tree levels, and every buffer was
  ``buf_4`` (clock group 48% of release 2.0's estimate). Insertion delay
  reached 2.759 ns and skew 0.721 ns at the tree stage, because nets of 59
  and 73 registers took three levels below their gates and the latest
  branch was 0.65 ns behind the earliest.
- trial-21d split gate copies at 32 registers (92 copies against 72) and
  took insertion delay to 2.623 ns, but still left the latest branch with
  three ``buf_4`` levels on its tap net and three below its gate (about
  0.22 ns each at the slow corner).
- trial-21e padded to within 0.04 ns of the target (127 padding buffers)
  and repaired hold at global route to 0.18 ns. Insertion delay stood at
  2.631 ns at global route, 0.07 ns inside the limit.
- trial-21f sized the 334 nodes that drive other buffers to ``buf_8``. The
  target latency of the padding fell from 2.172 to 2.049 ns, and at global
  route the slow corner read 2.355 ns of insertion delay and 0.430 ns of
  skew, the typical 1.527 and 0.284 ns, the fast 1.060 and 0.201 ns, with
  +0.589 ns of setup (func, slow), +0.174 ns of hold (func, fast), no
  overflow and no clock pin over 0.160 ns. Its clock group estimates at
  9.828 and 7.960 mW at full load and 3.727 and 3.011 mW in idle.

The routed repair's new steps were replayed on release-3b's routed
database before its repair (the flow's own extraction at the slow corner):
the latest-path pass sized one leaf buffer up and the slew-bounded balance
brought the skew from 0.550 to 0.455 ns with seven nodes resized. The same
replay showed why the mending rounds size up: in release-3b the balance
took ``clk_htree_0`` to ``buf_4`` at 0.168 ns on the start extraction, and
its net came back from the new route with 88 fF of wire against 59 fF,
which gave 0.204 ns at sign-off.

4. Clock power by part of the tree
==================================

The table splits the clock group of run release-3b (release 2.0) and of run
release-4c (release 2.1) by part of the tree, at full load, in low light
and in idle, at the typical and the slow corner (``make clock-power-split``
on each run's six power runs). Cells count buffers, inverters and gates,
and wire is the routed length of the nets that they drive.

+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Part                       | Cells           | Wire (um)       | Full load, typ /  | Low light, typ /    | Idle, typ /         |
|                            | 2.0 / 2.1       | 2.0 / 2.1       | slow (mW), 2.0    | slow (mW), 2.0      | slow (mW), 2.0      |
|                            |                 |                 | and 2.1           | and 2.1             | and 2.1             |
+============================+=================+=================+===================+=====================+=====================+
| Trunk                      | 3 / 3           | 1,538 / 1,500   | 0.095 / 0.078     | 0.095 / 0.078       | 0.095 / 0.078       |
|                            |                 |                 | 0.096 / 0.079     | 0.096 / 0.079       | 0.096 / 0.079       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| H-tree and taps            | 30 / 30         | 7,595 / 7,417   | 0.805 / 0.649     | 0.805 / 0.649       | 0.805 / 0.649       |
|                            |                 |                 | 0.799 / 0.643     | 0.799 / 0.643       | 0.799 / 0.643       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Tap nets down to the gates | 125 / 135       | 21,446 / 23,007 | 2.846 / 2.288     | 2.846 / 2.288       | 2.846 / 2.288       |
|                            |                 |                 | 1.765 / 1.444     | 1.765 / 1.444       | 1.765 / 1.444       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Clock gates                | 199 / 219       | 2,530 / 3,064   | 0.850 / 0.655     | 0.673 / 0.514       | 0.358 / 0.266       |
|                            |                 |                 | 0.778 / 0.597     | 0.633 / 0.481       | 0.391 / 0.287       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Gated subtrees             | 1,138 / 1,122   | 122,097 /       | 12.835 / 10.178   | 7.216 / 5.731       | 0.002 / 0.010       |
|                            |                 | 117,766         | 5.548 / 4.485     | 3.185 / 2.579       | 0.001 / 0.003       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Padding                    | 69 / 93         | 2,160 / 2,422   | 0.259 / 0.210     | 0.247 / 0.201       | 0.241 / 0.196       |
|                            |                 |                 | 0.300 / 0.243     | 0.277 / 0.225       | 0.268 / 0.218       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| SRAM branches              | 21 / 24         | 2,911 / 2,867   | 0.216 / 0.177     | 0.216 / 0.177       | 0.216 / 0.177       |
|                            |                 |                 | 0.211 / 0.172     | 0.211 / 0.172       | 0.211 / 0.172       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Dummy loads                | 254 / 252       | 0 / 0           | 0.055 / 0.046     | 0.033 / 0.028       | 0.013 / 0.010       |
|                            |                 |                 | 0.058 / 0.047     | 0.037 / 0.030       | 0.015 / 0.012       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+
| Clock group                | 1,839 / 1,878   | 160,278 /       | 17.961 / 14.282   | 12.131 / 9.666      | 4.575 / 3.674       |
|                            |                 | 158,044         | 9.554 / 7.711     | 7.002 / 5.653       | 3.544 / 2.857       |
+----------------------------+-----------------+-----------------+-------------------+---------------------+---------------------+

The gated subtrees fell from 12.835 to 5.548 mW at full load at the typical
corner (-57%), with their area from 51,582 to 18,926 um2, and the tap nets
from 2.846 to 1.765 mW (-38%). The plan expected about 8 mW and 1.3 mW
(specification, section 16.3) before the inner levels went to ``buf_8``.
The clock group fell to 53.2% of release 2.0's at the typical corner and to
54.0% at the slow one. Idle fell by 1.03 mW at the typical corner, nearly
all of it on the tap nets, which run in blanking. Release-4b's split was
within 0.03 mW of these figures in every part.

5. Before and after
===================

The table compares run release-3b (release 2.0) with run release-4c
(release 2.1). Timing and port register skew are ``signoff``'s, clock
figures ``make clock-check``'s on sign-off's extraction, cells come from
``make cell-report``, data nets from ``make slew-report``, and power is
standard-cell power (records "Loei-HDRM standard-cell power, release 2.0"
and "Loei-HDRM standard-cell power, release 2.1").

+----------------------------------------------------+----------------------------+------------------------------------------+
| Figure                                             | release-3b                 | release-4c                               |
+====================================================+============================+==========================================+
| Clock group, full load, typ / slow (mW)            | 17.961 / 14.282            | 9.554 / 7.711 (53.2% / 54.0%)            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Full load, typ / slow, standard cells (mW)         | 38.633 / 31.606            | 30.427 / 25.135 (-21.2% / -20.5%)        |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Low light, typ / slow, standard cells (mW)         | 21.535 / 17.541            | 16.477 / 13.552                          |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Idle, typ / slow, standard cells (mW)              | 4.889 / 3.928              | 3.858 / 3.112                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Low light / full load, typ / slow                  | 55.7% / 55.5%              | 54.2% / 53.9%                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Idle / full load, typ / slow                       | 12.7% / 12.4%              | 12.7% / 12.4%                            |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Tree buffers, buf_16 / buf_8 / buf_4 / buf_2 /     | 1,260 / 39 / 25 / 0 / 62   | 39 / 353 / 938 / 0 / 77                  |
| buf_1                                              |                            |                                          |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Dummy loads, antenna diodes on the tree            | 254, 0                     | 252, 1                                   |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Clock gates (copies)                               | 199 (72)                   | 219 (92)                                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Clock tree buffers and inverters, area             | 1,640 (60,303 um2)         | 1,659 (25,670 um2)                       |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Skew, slow / typ / fast (ns)                       | 0.446 / 0.291 / 0.201      | 0.398 / 0.245 / 0.159                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Routed balance's prediction, slow (ns)             | 0.394                      | 0.389                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Insertion delay, slow / typ / fast (ns)            | 2.323 / 1.479 / 1.006      | 2.273 / 1.426 / 0.957                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Port register skew, slow / typ / fast (ns)         | 0.188 / 0.122 / 0.081      | 0.182 / 0.116 / 0.072                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Worst clock-tree pin slew, slow / typ / fast (ns)  | 0.245 / 0.165 / 0.112      | 0.164 / 0.112 / 0.087                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Setup, func, slow / typ / fast (ns)                | +0.861 / +3.102 / +3.579   | +0.822 / +3.212 / +3.650                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Setup, shift, slow / typ / fast (ns)               | +4.536 / +6.051 / +6.917   | +5.036 / +6.331 / +7.077                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold, func, slow / typ / fast (ns)                 | +0.363 / +0.224 / +0.138   | +0.431 / +0.248 / +0.150                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold, shift, slow / typ / fast (ns)                | +0.416 / +0.244 / +0.138   | +0.458 / +0.267 / +0.150                 |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Hold delay cells                                   | 1,718 (28,054 um2)         | 2,557 (41,755 um2)                       |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Cell area, fill and decap excluded (um2)           | 698,239                    | 678,232                                  |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Cells placed, fill and decap excluded              | 45,135                     | 46,024                                   |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Decap cells                                        | 55,882 (692,709 um2)       | 56,652 (701,144 um2)                     |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Wire length (um)                                   | 1,778,367                  | 1,775,744                                |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Data nets over 1.0 ns, slow corner                 | 0 of 43,254                | 0 of 44,119                              |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Interface cells, farthest from the pin (um)        | 86.3                       | 76.4                                     |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Spare cells, farthest from their cluster's centre  | within 30 um               | 12.1 um                                  |
+----------------------------------------------------+----------------------------+------------------------------------------+
| Static IR drop                                     | 0.04%                      | 0.05%                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+
| DRC, LVS, antennas, routing                        | clean                      | clean                                    |
+----------------------------------------------------+----------------------------+------------------------------------------+

Standard-cell power fell by 21% in full load, 23% in low light and 21% in
idle at the typical corner, and by 20%, 23% and 21% at the slow one. At full load
at the typical corner the clock group fell by 8.407 mW, more than the
whole 8.206 mW, since the combinational group rose by 5.3% (6.095 to
6.418 mW) with the added delay cells. The sequential group fell by 0.8%. The idle share
stayed at 12.7% and 12.4%. Setup kept its margin, and hold at the fast
corner gained 12 ps in func and in shift with 839 more delay cells,
which the global-route margin of 0.18 ns put in (finding R41). Skew fell at
every corner and insertion delay by about 0.05 ns. Every tree pin stays
under 0.200 ns at every corner in both modes (``make clock-check``); the
worst at the slow corner, 0.164 ns, is the clock pin of a gate copy, and
the worst at the typical corner is a register clock pin at 0.112 ns.

6. Worst paths and the routed repair
====================================

The worst setup paths in func at the slow corner (+0.822 ns) are the read
words of the small-line SRAMs into their capture registers
(``u_lb_small0/u_macro/A_DOUT[3]`` to ``read_data[3]``), which the SRAM's
read time sets. The worst hold path at the fast corner (+0.150 ns in func
and in shift) is a scan connection of the statistics sums,
``u_statistics/odd_sum_large[11]`` to the ``SCD`` pin of
``even_sum_large[12]``. The line buffer's write words into the ``A_DIN``
pins of ``u_lb_small1`` follow close behind, as in release-4b (+0.143 ns).

The routed repair found the tree within its fanout limit, sized one tree
driver up for slew at its start, brought the latest paths forward by
sizing two leaf buffers of ``u_config/active_clk_copy11`` to ``buf_8``
(0.432 to 0.420 ns), and slowed ``clk_htree_0``'s subtree by taking it to
``buf_8``, to 0.389 ns on its own extraction at the slow corner. Sign-off
read 0.398 ns. It then changed 23 cells and routed 42 nets again and ended
at +0.150 ns of hold on its extraction, above the mending margin of
0.135 ns, so no mending round ran. Its closing line counted 19 cells added
and 5 resized. ``make tree-check`` found the 1,878 tree cells of the clock
stage in the final database with none added or removed and 4 resized.

``make rev2-grt-correlation`` gives the global-route estimate minus
sign-off's slack on sign-off's worst 100 endpoints. Setup in func read
0.025 ns lower at global route on average (0.104 ns at most), hold in func
0.029 ns higher on average and 0.152 ns at most
(``u_lb_small1/u_macro/A_DIN[4]``), and hold in shift 0.024 and 0.093 ns.
Release 2.0's figures were 0.077 and 0.062 ns at most for hold. The gaps
of setup in shift (0.381 ns on average) are recovery checks on the reset
tree, whose buffers the routed stages rebuild.

7. Hand-off and extra rules
===========================

``make handoff`` wrote the 15 views of release-4c's database and read each
back in 112 s. The hand-off LEF is byte for byte release 2.0's (SHA-1
``169d8cb0...``), so ``make pins-table-check`` found the pin table
unchanged, and the timing models came within 3.89, 4.51 and 2.90 ps of the
block's own timing on 143 arcs a corner (slow, typical, fast), each
written and compared in a session with that corner alone. Release-4b's
views gave 4.38, 4.08 and 2.91 ps. The SDC files carry the clock
transition bound (``set_max_transition -clock_path 0.200000 [get_clocks
{clk}]``) and the data slew bound.

The kit's extra DRC rules ran on release-4c's GDS with their own
configuration, ``signoff run signoff/hdrm_extra_rules.toml --only drc -D
results=build/flow/results/ihp-sg13g2/hdrm/rev21 -j 3`` and their own
output folder, started when the GDS stage ended, beside the own checks.
They passed in 2,198 s, 862 KLayout rules, with no marker in any of the
nine marker databases, as they had on release-4b's GDS (2,064 s). The
SRAMs are black boxes there, and density was not checked.

A stricter copy of the kit's antenna deck, which gives a diode credit only
where the diode itself is larger than 0.16 um2, as the notes of ``signoff
help closing`` (section ihp-sg13g2) describe it, ran once on release-4c's
GDS in 725 s. It marked three nets, each on several layers, with cumulative
ratios of 201.0 (a scan input of ``u_config/cfg_tiles_y[1]``), 201.5 (an
input of the mux ``u_statistics/_2312_``) and 203.6 (a gate inside the
layout of the SRAM ``u_stats``, not traced further) against 200. Those notes let a ratio
up to 220 stand, and sign-off's antenna check passed.

8. Failed or not checked
========================

- Run release-4 failed the spare check and run release-4b the
  interface-register check (section 1). Each fix was built again from an
  empty folder, as finding R38 asks, and run release-4c passed every check.
- Release 2.0's rebuild from an empty folder (record "Release 2.0",
  section 9) passed, but its database is not byte-equal to release-3b's,
  because the global placement of release 2.0's stage gives one of two
  results from identical inputs. Runs release-4b and release-4c got the
  same placement, release-4 the other one. The cause, an order of two
  interface registers taken from their memory addresses, was found and
  fixed at commit ``2f20ff3`` (finding R49, record "Release 2.0", section
  9). The release commit ``d62d5b9`` keeps it, so a rebuild there can give
  the other layout. Run rebuild-4c, ``make rev21-gds`` at ``2f20ff3`` in a
  fresh clone with an empty build folder on eight threads (5,790 s), gave a
  final database byte for byte release-4c's (SHA-1 ``b5f41571...``), and
  the same netlist, DEF and routed databases. Its GDS and SPEF differ only
  in their dates (the GDS compared with the date fields of its 272 library
  and structure headers cleared). Its global-route database differed from
  release-4c's (28 bytes longer) in data that neither its DEF nor its guide
  file shows. The sign-off run and the own checks were not repeated on it.
- The trials and the clock power estimate ran on four threads and on
  release 2.0's activity; the estimate read release 2.0's tree 1.6% above
  sign-off at full load (18.246 against 17.961 mW at the typical corner).
- 839 more hold delay cells than release 2.0 came with the global-route
  hold margin of 0.18 ns. Hold at the fast corner gained 12 ps in func, and
  the combinational group rose by 0.323 mW with them (typical, full load).
  Trial-22b ran release-4b's clock-stage database with the interface fix
  and release 2.0's margin of 0.15 ns through the routed repair, on four
  threads. The global-route stage inserted 97 delay cells against 1,198
  (trial-22c, at 0.18 ns), and the routed repair added 91 cells against
  release-4c's 19, which left 1,527 delay cells (24,935 um2) against
  release-4c's 2,557 (41,755 um2), and 661,398 um2 of cells against
  678,232 um2. On the repair's own extraction it ended at
  +0.838 ns of setup and +0.143 ns of hold, against release-4c's +0.822 and
  +0.150 ns. The trial was not signed off and its power was not measured.
  Release 2.1 keeps 0.18 ns as built by release-4c, and the next release
  can take 0.15 ns back on this evidence.
- One antenna diode sits on a clock net (on a net below the fanout limit).
  The fanout check counts it.
- Three nets read antenna ratios of 201.0 to 203.6 against 200 with the
  stricter deck of section 7, and were left as they are.
- Not checked, as for release 2.0: IR drop inside the chip's grid, metal
  fill and density, glitch power, flat timing with the chip, the kit's
  ``A_DOUT`` limit, what the timing models leave out, and read-back of the
  views beyond OpenSTA, OpenROAD and KLayout. The surviving ``odd_valid``
  mutant is still only bounded, not proved.
