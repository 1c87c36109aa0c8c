.. ============================================================================
.. floorplan_lane1.rst
.. Floorplan trials of the one-lane core
.. ============================================================================

==================================
One-lane floorplan trials
==================================

1. Cause
========

At one lane the core shrinks from 2,145.12 x 1,409.94 um to 1,929.60 x
1,266.30 um while the six SRAMs stay, so two of them must still stand off the
core's edges. The two-lane layout put the grid pair back to back on the east
edge. Its two read words left on opposite sides, the interpolator had to
reach round the pair, and placement left some capture registers up to
320 um from their pins, which broke the 64 fF load limit of ``A_DOUT``
(route-4). Moving those registers after global placement cost setup and
slew (route-5, route-5b).

The one-lane floorplan turns the grid pair face to face across a channel
that holds the interpolator, and fixes every capture register at its pin
before global placement (specification, section 11). Three trials were run
from the working tree before the floorplan was committed, in a build folder
of their own at eight threads, up to global route.

2. Fence for the interpolator (fp1)
===================================

The first trial fenced the interpolator into the 220 um channel with a
group region. Global placement kept its 6,672 cells inside and warned that
the region was full::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.

After repair at placement, 396 cells of the interpolator's nets stood
outside the channel, all of them repair buffers (``u_ratio_interp/place*``),
some beyond the macros (``place16191`` at 1,715.5, 332.6 um). The buffers
join no group, and the detailed placer keeps every cell that is not a
member out of a group's region. Their wires then ran across the macros,
where only Metal5 is free. A global route of the placed design with five
congestion iterations ended at 1,717 overflows, 1,174 of them on Metal4,
in bins over the grid macros, and the clock stage's own global route was
still in maze routing after ten minutes, when it was stopped. The fence was
dropped.

3. Open channel (fp2, fp3)
==========================

Without the fence the same five-iteration probe ended at 86 overflows and a
wirelength of 2.11 m (2.63 m with the fence), and the flow's global route
had none. The interpolator still filled the channel, drawn by its fixed
capture registers and the grid address pins.

The review of the one-lane plan (design review, R16) then showed that the
220 um channel held 52 whole rows, so the interpolator filled 70% of those
not left to the ``A_DIN`` drivers. Run fp3 widened the channel to 240 um by
lowering the lower grid macro to 300 um above the core's edge, and moved
clock-tree nodes off macros (R15). No node fell on a macro in either run.
The table gives the figures of both at global route, after the flow's
repair, with global-route parasitics. The clock figures are those of
``make clock-report``.

+-----------------------------------+---------------------+---------------------+
| Figure                            | fp2 (220 um)        | fp3 (240 um)        |
+===================================+=====================+=====================+
| Global-route overflow             | 0                   | 0                   |
+-----------------------------------+---------------------+---------------------+
| Setup WNS, slow (ns)              | +0.220              | +0.206              |
+-----------------------------------+---------------------+---------------------+
| Hold WNS, fast (ns)               | +0.053              | +0.049              |
+-----------------------------------+---------------------+---------------------+
| Insertion delay, slow / fast (ns) | 2.222 / 1.027       | 2.207 / 0.995       |
+-----------------------------------+---------------------+---------------------+
| Skew, slow / fast (ns)            | 0.452 / 0.212       | 0.373 / 0.167       |
+-----------------------------------+---------------------+---------------------+
| Slew and load violations          | 0                   | 0                   |
+-----------------------------------+---------------------+---------------------+
| Fanout violations                 | not read            | 3                   |
+-----------------------------------+---------------------+---------------------+

Run fp3 had 42,755 cells of 670,005 um2 at global route. Its three fanout
violations (fanout 9 and 10 against 8, on repair buffers) are left to the
repair on the routed database. The floorplan check passed on fp3 once its
new capture-register test allowed 60 um: the registers stand 21 to 25 um
from their pin edge, and packing shifts some by a register width, which
put three of ``u_lb_large`` at 40 to 44 um against a first limit of 40.

4. Not checked
==============

Neither trial was routed in detail or read by the sign-off command. The
densities north and south of the peninsula were not measured.
