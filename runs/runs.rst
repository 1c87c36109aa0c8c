.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

==================
Loei-HDRM runs
==================

1. Run table
============

Each row is one run of the flow that decided something. The record titled in
the last column gives its cause, fix and figures. Timing is at the slow corner
with 5% derates and 0.25 ns setup uncertainty. Hold is at the fast corner.

+------------+------------------+----------+----------+----------+----------+-----+-------------+----------------------+
| Run        | Stage reached    | WNS (ns) | TNS (ns) | Hold WNS | Overflow | DRC | Cell area   | Record               |
|            |                  |          |          | (ns)     |          |     | (um2)       |                      |
+============+==================+==========+==========+==========+==========+=====+=============+======================+
| place-1    | detailed         | +0.062   | 0.000    | -0.287   | 0        | --  | 893,392     | Placement trial      |
|            | placement        |          |          |          |          |     |             |                      |
+------------+------------------+----------+----------+----------+----------+-----+-------------+----------------------+
| place-2    | detailed         | +0.572   | 0.000    | -0.288   | 0        | --  | 901,307     | Merge weight divide  |
|            | placement        |          |          |          |          |     |             |                      |
+------------+------------------+----------+----------+----------+----------+-----+-------------+----------------------+
| cts-1      | global route     | -0.030   | -0.038   | -0.002   | 0        | --  | 1,028,491   | Clock tree trial     |
+------------+------------------+----------+----------+----------+----------+-----+-------------+----------------------+

Hold is not repaired before the clock tree, and detailed routing has not
been run, so no DRC count exists yet. For the placed runs the overflow is
from a global route of the placed database in the report session, whose
parasitics give a WNS of -0.997 ns for place-1 and -0.284 ns for place-2.
Run cts-1 is read after the flow's global route and repair, with
propagated clocks and one corner loaded per session. Its stock clock tree
misses the insertion delay and skew limits (4.634 ns and 1.606 ns at the
slow corner).

2. Checks of the flow
=====================

The floorplan check (``make check-floorplan``) was run once with the
utilization target set to 60% on the place-2 database. It failed on the
utilization item and passed the other 37, which shows that it fails on a bad
input. A clean clone with an empty home folder ran ``.ci/run`` to the end,
with every target passing and ``make ci-flow`` taking 386 s.
