.. ============================================================================
.. eco.rst
.. Repair on the routed database
.. ============================================================================

=======================================
Repair on the routed database
=======================================

1. Cause
========

After detailed routing, sign-off's extraction puts slew and load above
Liberty's limits on nets that the flow's global-route estimates had passed
(record "First pass to GDS"). The nets either run round the grid pair, which
blocks Metal1 to Metal4 across 250 um of height, or end on the SRAM pins,
whose input slew limit is 0.595 ns at the slow corner. The repair stage
``make eco`` (``flow/eco.tcl``) reads the route stage's result, extracts it,
repairs slew, load, setup and hold, routes the design again and writes the
database that finishing reads.

2. Runs
=======

Run route-2 (commit ``ff913ae``) repaired with the annotated parasitics read
from its own extraction. The resizer ignored them:

::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

It therefore repaired on wire-load models, and the estimator's nets kept
their slew (4.973 ns at ``u_estimator/_4523_/B`` in sign-off). The stage
also extracted once more after the route and only then wrote the database.
Extraction drops the router's patches, so sign-off's routing check found
17,233 Min_Area markers on Metal2, 1,541 on Metal3, 596 on Metal4 and 5
spacing markers, and the kit's deck found 3 of rule M2.b.

Run route-3 (commit ``2a96ed9``) marks the annotated parasitics as those of
routed wires (``est::set_parasitics_src detailed_routing``). The resizer
then needs a global route for the nets it buffers, and a global route over
the old wires stopped with

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
                    'u_merge/_71499_/Y' and net 'u_merge/_28688_' ...
                    found route to 1 pins, expected 2

so the stage removes every signal wire first, routes globally, repairs with
the incremental global route kept up to date, and routes along it. The
database is written before the last extraction. The table compares both
runs as sign-off read them.

+-----------------------------------+-----------------------+-----------------------+
| Figure                            | route-2               | route-3               |
+===================================+=======================+=======================+
| Repairs (slew, load, fanout)      | 77, 75, 16 found;     | 59, 57, 16 found;     |
|                                   | 49 buffers, 42 sized  | 52 buffers, 22 sized  |
+-----------------------------------+-----------------------+-----------------------+
| Setup WNS slow, endpoints         | -0.661 ns, 13         | -0.590 ns, 5          |
+-----------------------------------+-----------------------+-----------------------+
| Hold WNS, worst corner            | +0.022 ns             | -0.032 ns (fast)      |
+-----------------------------------+-----------------------+-----------------------+
| Slew misses, slow corner          | 84 pins, worst 4.973  | 65 pins, worst 2.052  |
|                                   | ns (estimator)        | ns (SRAM A_DIN)       |
+-----------------------------------+-----------------------+-----------------------+
| Load misses, slow corner          | 61 pins               | 63 pins               |
+-----------------------------------+-----------------------+-----------------------+
| Router markers, DRC markers       | 19,375 and 3          | 0 and 0               |
+-----------------------------------+-----------------------+-----------------------+

A third trial, eco-3, repeated route-3 with wider margins (30% on slew and
load, 0.3 ns on setup, 0.1 ns on hold), from the same routed database in a
separate build folder. It was judged by ``signoff run --only
slack,electrical`` only and was not adopted. The table gives its figures
beside route-3.

+-----------------------------------+-----------------------+-----------------------+
| Figure                            | route-3               | eco-3                 |
+===================================+=======================+=======================+
| Own reading after the route       | -0.156 ns setup,      | -0.025 ns setup,      |
| (nominal extraction)              | -0.015 ns hold        | -0.022 ns hold        |
+-----------------------------------+-----------------------+-----------------------+
| Setup WNS slow, endpoints         | -0.590 ns, 5          | -0.542 ns, 7          |
+-----------------------------------+-----------------------+-----------------------+
| Hold WNS fast, func and shift     | -0.032, -0.015 ns     | -0.034, -0.022 ns     |
+-----------------------------------+-----------------------+-----------------------+
| Slew misses, slow corner          | 65 pins, worst 2.052  | 67 pins, worst 4.092  |
|                                   | ns (SRAM A_DIN)       | ns (estimator)        |
+-----------------------------------+-----------------------+-----------------------+
| Load misses, slow corner          | 63 pins               | 44 pins               |
+-----------------------------------+-----------------------+-----------------------+

3. Diagnosis
============

The repair in route-3 sees the routed wires, but the route that follows it
is a new route, so nets the repair left alone can come out longer. Its own
reading after the route was -0.156 ns of setup with nominal extraction,
while sign-off read -0.590 ns at the slow corner on the path through
``u_estimator/place21493``, a ``sg13g2_buf_1`` from placement that drives
371 fF round the grid pair. The SRAM data pins of ``u_grid_even`` and
``u_grid_odd`` are reached from north and south of the pair, so some of
their nets are long whichever way the router turns.

4. Open
=======

Three repairs, on wire-load models, on the extracted parasitics and on the
extracted parasitics with wider margins, each left setup, hold, slew and
load misses of the same kind, because each is followed by a new route. The
remaining misses of route-3 stand in ``signoff/pending``. A repair that
changes only cell sizes, and so keeps the routes, has not been tried, and
neither has a global-route repair with wider margins before the first
detailed route, or a placement that keeps the estimator and the output
registers on one side of the grid pair.

Run route-4 then gave the global-route stage margins from the measured
ratio of extracted to estimated load, so that the detailed route starts
nearly clean and the repair stage has little to do (record "Global-route
margins"). Setup and slew then met at every corner.
