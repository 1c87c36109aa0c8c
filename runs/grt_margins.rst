.. ============================================================================
.. grt_margins.rst
.. Repair margins of the global-route stage
.. ============================================================================

=======================================
Global-route margins
=======================================

1. Cause
========

In run route-3 the repair on the routed database (record "Repair on the
routed database") began from a detailed route whose extraction put the
worst setup path at -0.921 ns, slews of up to 4.99 ns on the estimator's
nets and loads of up to 440 fF on the output registers. The global-route
stage before it had repaired the same design to -0.018 ns on its own
parasitics. The net behind the worst path shows why:

::

   net u_estimator/_1887_  (a21oi driving two gates across the grid pair)
   global-route estimate      0.195 pF wire
   extracted, detailed route  0.381 pF  (1,577 um: 1,050 on Metal5, 503 on Metal4)

Its driver lies north of the grid pair and its loads south of it, so the
net runs round the pair's west end, 1.6 mm for a 290 um gap. The global
route saw the detour but gave it half the load.

2. Measurement
==============

``make grt-correlation`` routes the global-route stage's database again,
writes the estimated parasitics as SPEF (``scripts/grt_correlation.tcl``)
and compares each net's load with the extraction of the detailed route that
the repair stage reads (``scripts/cap_ratio.py``). On the databases of run
route-3:

::

   nets: 68296 estimated, 68296 extracted, 62974 in both
   estimate (pF)   nets   median   p90    max   (extracted / estimated)
   >= 0.02          4808     0.81   1.36   4.52
   >= 0.05          1245     0.97   1.66   3.15
   >= 0.1            496     1.08   1.70   2.37
   >= 0.15           224     1.27   1.68   2.34
   >= 0.2             81     1.38   1.66   2.02

Short nets extract lighter than their estimate and long nets heavier. The
nets near the 300 fF limit, above 0.15 pF, extract to 1.27 times the
estimate at the median and 1.68 times at the 90th percentile, and the slow
corner adds 12% to the nominal extraction.

3. Fix
======

The global-route stage now repairs with margins of its own, set by a hook
(``flow/global_route.tcl``, ``PRE_GLOBAL_ROUTE_TCL``) from ``flow/route.mk``
so that the earlier stages keep theirs: 45% on slew and load, which covers
the 90th percentile with the corner (1.68 x 1.12 = 1.88, and 1 / 1.88 is
0.53), 0.2 ns of setup margin and 0.05 ns of hold margin. The repair on the
routed database widened its margins from 15% to 25% on slew and load, and
to 0.1 ns on setup and 0.08 ns on hold.

4. Run route-4
==============

Run route-4 (``make signoff`` at commit ``c5cab59``, eight threads) rebuilt
the stages from the global route on. The global-route stage inserted 346
buffers in 281 nets (141 in 129 before) and ended at +0.074 ns on its own
parasitics. The table compares both runs.

+-----------------------------------+-----------------------+-----------------------+
| Figure                            | route-3               | route-4               |
+===================================+=======================+=======================+
| Routed, before the repair stage   | -0.921 ns setup,      | +0.471 ns setup,      |
| (the flow's nominal extraction)   | -0.018 ns hold,       | -0.058 ns hold,       |
|                                   | 111 slew pins (worst  | 3 slew pins (worst    |
|                                   | 4.99 ns), 65 load     | 2.73 ns), 2 load      |
|                                   | pins                  | pins                  |
+-----------------------------------+-----------------------+-----------------------+
| Setup WNS slow, sign-off          | -0.590 ns, 5          | +0.125 ns             |
|                                   | endpoints             |                       |
+-----------------------------------+-----------------------+-----------------------+
| Hold WNS fast, func and shift     | -0.032, -0.015 ns     | -0.030 ns (6          |
|                                   |                       | endpoints), met       |
+-----------------------------------+-----------------------+-----------------------+
| Slew misses, slow corner          | 65 pins               | none                  |
+-----------------------------------+-----------------------+-----------------------+
| Load misses, slow corner          | 63 pins               | 4 pins                |
+-----------------------------------+-----------------------+-----------------------+

The four loads left over are two grid capture registers' outputs (335 and
330 fF against 300) and two ``A_DOUT`` pins of ``u_grid_even`` (83 and 74 fF
against the SRAM's 64 fF); at the typical and fast corners only the
``A_DOUT`` pins fail. Their capture registers stood up to 320 um from the
pins. The hold misses are on ``A_DIN`` of ``u_lb_small1``; the repair stage
reached +0.015 ns in its own view.
