.. ============================================================================
.. place_trial.rst
.. Trial netlist from synthesis to detailed placement
.. ============================================================================

===============
Placement trial
===============

1. Run
======

The block was taken from the RTL in rtl/ through synthesis, floorplan, scan
stitching, global and detailed placement with ``make ci-flow`` (ORFS, IHP
SG13G2, 8 threads). Timing is read at the slow corner with 5% derates and the
setup uncertainty of 0.25 ns, with ideal clocks. The RTL changed several times
while the flow was brought up, so the figures below belong to the netlist of
the last run and will move with the RTL.

The run table gives one row for the placed design with placement parasitics
and one for the same placement read after a global route in the report session.

+--------------------------------+----------+----------+---------------------+-----------------+---------------------+-----------------+
| stage                          | WNS (ns) | TNS (ns) | hold WNS, fast (ns) | GR overflow     | DRC                 | cell area (um2) |
+================================+==========+==========+=====================+=================+=====================+=================+
| place                          | +0.062   | 0.000    | -0.287              | -               | 0 (check_placement) | 893,392         |
+--------------------------------+----------+----------+---------------------+-----------------+---------------------+-----------------+
| place, global-route parasitics | -0.997   | -226.9   | -0.283              | 0 (18.6% usage) | -                   | -               |
+--------------------------------+----------+----------+---------------------+-----------------+---------------------+-----------------+

Hold is not repaired before the clock tree. Every failing hold endpoint at
placement is an SRAM A_DIN pin (220 at the slow corner), which needs about
1.05 ns of hold at that corner.

2. Synthesis
============

Synthesis keeps the hierarchy, maps with the area script against the slow
views and removes the buffers that ABC adds. The table counts cells and
standard-cell area by instance of the top, without those buffers.

+----------------+-------------------+--------+------------+-------+-------------+
| instance       | module            | cells  | area (um2) | flops | clock gates |
+================+===================+========+============+=======+=============+
| u_config       | hdrm_config       | 996    | 37,669     | 710   | 29          |
+----------------+-------------------+--------+------------+-------+-------------+
| u_correction   | hdrm_correction   | 8,413  | 98,627     | 474   | 10          |
+----------------+-------------------+--------+------------+-------+-------------+
| u_estimator    | hdrm_estimator    | 2,606  | 32,599     | 227   | 9           |
+----------------+-------------------+--------+------------+-------+-------------+
| u_input        | hdrm_input        | 346    | 6,095      | 75    | 2           |
+----------------+-------------------+--------+------------+-------+-------------+
| u_line_buffer  | hdrm_line_buffer  | 1,581  | 44,876     | 745   | 12          |
+----------------+-------------------+--------+------------+-------+-------------+
| u_merge        | hdrm_merge        | 28,893 | 360,734    | 2,120 | 57          |
+----------------+-------------------+--------+------------+-------+-------------+
| u_output       | hdrm_output       | 52     | 2,228      | 43    | 2           |
+----------------+-------------------+--------+------------+-------+-------------+
| u_ratio_interp | hdrm_ratio_interp | 7,628  | 108,781    | 936   | 24          |
+----------------+-------------------+--------+------------+-------+-------------+
| u_reset_sync   | hdrm_reset_sync   | 7      | 145        | 2     | 0           |
+----------------+-------------------+--------+------------+-------+-------------+
| u_statistics   | hdrm_statistics   | 1,945  | 36,847     | 461   | 9           |
+----------------+-------------------+--------+------------+-------+-------------+
| total          |                   | 52,468 | 728,607    | 5,793 | 154         |
+----------------+-------------------+--------+------------+-------+-------------+

ABC added 8,040 buffers (84,883 um2), which are not counted. The netlist is
64% over the planned 32,000 cells and has 5,793 flops against the planned
3,500 to 4,400.

3. Floorplan
============

The outline is sized from the scan-inserted netlist after dead-logic removal,
tie splitting and buffer removal. The table gives the resulting outline.

+--------------------------------+--------------------------------------+
| figure                         | value                                |
+================================+======================================+
| standard cells (scan-inserted) | 58,465 cells, 853,145 um2            |
+--------------------------------+--------------------------------------+
| macros                         | 729,849 um2                          |
+--------------------------------+--------------------------------------+
| core                           | 2133.60 x 1402.38 um                 |
+--------------------------------+--------------------------------------+
| die                            | 2194.08 x 1462.86 um (aspect 1.4999) |
+--------------------------------+--------------------------------------+
| margin                         | 30.24 um on every side               |
+--------------------------------+--------------------------------------+
| utilization                    | 52.91%                               |
+--------------------------------+--------------------------------------+
| utilization after placement    | 54.2%                                |
+--------------------------------+--------------------------------------+

The macros stand as the plan draws them, with a 160.2 um pin gap between
u_lb_small1 and u_stats that ends 122 um west of the centre line. Every pin
edge has at least 385 um of free channel in front of it.

4. Scan
=======

All 5,739 flops are scan flops on ten chains of 573 or 574 flops, stitched
along a Hilbert curve of their placed positions. No chain ends on a stage of
the reset synchroniser. The chains are 124 flops over the plan of 450 and 26
under the limit of 600.

5. Worst paths
==============

The worst setup paths all lie inside the restoring divider of hdrm_merge
(g_lane[*].g_divide[*]), where each stage resolves two quotient bits by two
chained 26-bit subtractions and their multiplexers. The table lists the worst
paths at the slow corner with placement parasitics.

+------------+-------+--------------------------------------------+---------------------------------------------+
| slack (ns) | depth | startpoint                                 | endpoint                                    |
+============+=======+============================================+=============================================+
| 0.062      | 53    | u_merge/g_lane[1].g_divide[0].remainder[0] | u_merge/g_lane[1].g_divide[1].remainder[22] |
+------------+-------+--------------------------------------------+---------------------------------------------+
| 0.096      | 55    | u_merge/g_lane[1].g_divide[1].divisor[1]   | u_merge/g_lane[1].g_divide[2].remainder[19] |
+------------+-------+--------------------------------------------+---------------------------------------------+
| 0.108      | 55    | u_merge/g_lane[1].g_divide[4].remainder[0] | u_merge/g_lane[1].g_divide[5].remainder[8]  |
+------------+-------+--------------------------------------------+---------------------------------------------+
| 0.127      | 56    | u_merge/g_lane[0].g_divide[1].divisor[1]   | u_merge/g_lane[0].g_divide[2].remainder[8]  |
+------------+-------+--------------------------------------------+---------------------------------------------+

With global-route parasitics the same paths read -0.997 ns. Earlier versions
of hdrm_merge failed at placement: stage 3 (stage2_product_high to
g_divide[0] input, 58 levels, -0.675 ns) and the stage-11 product (divisor_10
to stage11_high_product, 65 levels, -1.28 ns).

6. Run times
============

The stage times below were measured on 8 threads of this machine.

+------------------------------------+--------------+
| step                               | time         |
+====================================+==============+
| synthesis                          | 60 to 110 s  |
+------------------------------------+--------------+
| floorplan                          | 8 to 25 s    |
+------------------------------------+--------------+
| placement                          | 140 to 277 s |
+------------------------------------+--------------+
| ci-flow, every stage rebuilt       | 356 s        |
+------------------------------------+--------------+
| ci-flow, synthesis up to date      | 319 s        |
+------------------------------------+--------------+
| make place, every stage up to date | under 1 s    |
+------------------------------------+--------------+

7. Problems met and their fixes
===============================

- The SRAM views give A_DOUT a max_capacitance of "6.4e-14" against a unit of
  1 pF, and the resizer stopped with RSZ-0169. The flow reads run-time copies
  with 0.064 pF. Sign-off reads the kit's views, so these pins will need an
  entry under timing.macro_pin.
- The routability-driven global placement reported 11 to 15% of its tiles
  overflowed and never converged, which cost about two minutes. A global
  route of that placement had no overflow at 18% usage, so routability mode
  was turned off. The placement without it also routes with no overflow.
- Signoff's sdc check wants every port delayed, driven and loaded in every
  mode, and each of those budgets covered by a timing.port entry. False paths
  on idle ports matched no path and failed. The SDCs constrain every port in
  both modes, and signoff/hdrm.toml names the budgets that the specification
  leaves open.
- Timing repair of all failing endpoints at placement took six minutes on an
  earlier netlist. It now works on the worst fifth of them.
- Cells added by the resizer had no supply connection, so the placement hook
  runs global_connect.
- At a TopMetal1 pitch of 50.4 um the static drop on VDD read 2.0% (placement
  parasitics, input activity 0.2, 106 mW at the slow corner). At 37.8 um it
  reads 0.60% on VDD and 0.39% on VSS.
- Each flop without a reset gets a tie cell on RESET_B, 5,153 tie-high cells
  in all.

8. Not run
==========

The clock tree, routing and the post-tree hook (flow/clock.tcl) have not been
run. The full sign-off run has not been made. The drop figures come from
OpenROAD's own analysis at placement, not from sign-off.

