.. ============================================================================
.. merge_divider.rst
.. Radix-4 weight divide against global-route timing
.. ============================================================================

=====================================
Merge weight divide at global route
=====================================

1. Cause
========

The first placed netlist (run place-1, in the record of the placement trial) met setup
at the slow corner with placement parasitics by 0.062 ns, but read -0.997 ns
once the same placement was globally routed. Every one of the 446 failing
endpoints lay in the weight divide of ``hdrm_merge``. Each divide stage
resolved its two quotient bits through two chained 26-bit trial
subtractions and their multiplexers, 53 to 56 logic levels.

::

   slack depth  startpoint                                       endpoint
   0.062    53  u_merge/g_lane[1].g_divide[0].remainder[0]       u_merge/g_lane[1].g_divide[1].remainder[22]
   0.096    55  u_merge/g_lane[1].g_divide[1].divisor[1]         u_merge/g_lane[1].g_divide[2].remainder[19]

2. Fix
======

Each stage now forms the three trials 4R - D, 4R - 2D and 4R - 2D - D in
parallel and selects the largest multiple that fits, so the two bits cost one
carry chain and a four-way select. The triple is formed inside each stage by
one carry-save row instead of a registered 3D, because carrying 3D down the
pipeline added 400 flip-flops and put the scan chains at 614 flops, over the
specification's 600. The last quotient bit and the rounding bit are one more
radix-4 digit in stage 11. The latency stays at 12 cycles.

3. Result
=========

Both runs are ``make place`` on eight threads, slow corner, 5% derates,
0.25 ns setup uncertainty. The table compares them.

+-------------------------------+-------------------+-------------------+
| Figure                        | Before (place-1)  | After (place-2)   |
+===============================+===================+===================+
| Placed WNS / TNS (ns)         | +0.062 / 0.000    | +0.572 / 0.000    |
+-------------------------------+-------------------+-------------------+
| Global-route WNS / TNS (ns)   | -0.997 / -226.9   | -0.284 / -3.104   |
+-------------------------------+-------------------+-------------------+
| Failing endpoints, global     | 446               | 27                |
| route                         |                   |                   |
+-------------------------------+-------------------+-------------------+
| ``hdrm_merge`` cells          | 28,893            | 31,757            |
+-------------------------------+-------------------+-------------------+
| Block cells                   | 52,468            | 55,342            |
+-------------------------------+-------------------+-------------------+
| Flip-flops                    | 5,793             | 5,793             |
+-------------------------------+-------------------+-------------------+
| Die (um)                      | 2194.08 x 1462.86 | 2205.60 x 1470.42 |
+-------------------------------+-------------------+-------------------+

After the change the worst paths at global route are in ``u_estimator``
(-0.28 ns, one ``o21ai_1`` driving a 0.21 pF net) and in stage 11 of the
merge (-0.247 ns). Both are left to timing repair after the clock tree.

4. Notes
========

The flow's area script for the logic mapper carries no delay target, so the
``-D 8333`` option changes nothing, and adders are mapped as ripple-carry
chains. That is why logic outside the divide moved by 0.6 to 0.8 ns between
the runs. The clock tree, routing and hold repair were not run.
