.. ============================================================================
.. clock_tree.rst
.. Trunk, H-tree and branch balance against the stock tree
.. ============================================================================

=======================================
Clock tree with trunk and H-tree
=======================================

1. Cause
========

The stock tree of run cts-1 (record "Clock tree trial") missed both clock
limits after global route, with 4.634 ns of insertion delay and 1.606 ns of
skew at the slow corner. Its macro tree was nine ``sg13g2_buf_16`` deep at
100 um spacing, and two gates sat on the far side of the grid macros from
their registers. The first routed database of this pass, made with the same
stock tree, read as follows in ``make clock-check`` on sign-off's own
extraction.

+---------+-----------------+-----------+---------------------------+
| Corner  | Insertion (ns)  | Skew (ns) | Slowest clock-pin slew    |
+=========+=================+===========+===========================+
| slow    | 4.183           | 1.486     | 0.487 ns                  |
+---------+-----------------+-----------+---------------------------+
| typical | 2.867           | 1.137     | 0.423 ns                  |
+---------+-----------------+-----------+---------------------------+
| fast    | 2.089           | 0.894     | 0.367 ns                  |
+---------+-----------------+-----------+---------------------------+

Sign-off's clocks check failed on the clock-pin slew at the typical corner:

::

   fail slew/func/typ_1p20V_25C: 423.38 ps (at most 150),
        u_ratio_interp/u_grid_even/read_data[63]$_DFF_P_/CLK; 40 of 5739 pins over

2. Fix
======

The clock stage now builds the planned structure before the tree builder
runs (``flow/clock_tree.tcl``, ``flow/clock_balance.tcl``, specification
section 9.3).

- Gate copies. A bank with more than 64 registers or spread over more than
  350 um gets a copy of its gate for each k-means cluster of its registers,
  and registers on both sides of a macro are never in one cluster. The 154
  gates of the netlist gained 100 copies.
- Trunk. Three ``sg13g2_buf_16`` from the pin in the south gap (831.84,
  30.24) over 976 um to the die centre (1102.56, 733.32).
- H-tree. Four levels of recursive bisection at the weighted median, split at
  a macro where the sinks lie on both of its sides, to 16 taps. The tree
  builder then buffers only the tap nets and the gated nets.
- Balance. Branches earlier than the latency that nine gated branches in
  ten reach, by more than 80 ps, get a chain of ``sg13g2_buf_16`` at their
  root, about 100 ps a stage.

3. Trials
=========

Each trial started from the same placed database. The figures are the late
latencies of every register and SRAM clock pin with global-route parasitics
at the slow corner, read by a scratch script, except where noted.

+------------+----------------------------------------+-----------+---------+--------+
| Trial      | Change                                 | Insertion | Skew    | Setup  |
|            |                                        | (ns)      | (ns)    | WNS    |
+============+========================================+===========+=========+========+
| cts-1      | stock tree, 100 um buffer distance     | 4.634     | 1.606   | -0.030 |
+------------+----------------------------------------+-----------+---------+--------+
| tree-e1    | trunk, H-tree, gate copies, no balance | 2.869     | 1.386   | --     |
+------------+----------------------------------------+-----------+---------+--------+
| tree-e3    | balance on placement parasitics        | 2.289     | 0.453   | --     |
+------------+----------------------------------------+-----------+---------+--------+
| tree-1     | as tree-e3, in the flow with repair    | 2.413     | 0.576   | -0.094 |
+------------+----------------------------------------+-----------+---------+--------+
| tree-5     | balance on global-route parasitics     | 2.342     | 0.490   | -0.018 |
+------------+----------------------------------------+-----------+---------+--------+

In tree-e1 the registers without a gate and the six SRAM clock pins arrived
about 0.6 ns before the gated registers, and a branch routed round the grid
macros arrived last. In tree-1 the padded chains read short: they were sized
on placement parasitics, which put the gated branches later than the global
route does, so 179 registers stayed at 1.8 to 1.9 ns. Run tree-5 reads the
latencies on a global route of the whole design before padding. Its fast
corner gives 1.113 ns insertion and 0.273 ns skew, and hold slack +0.049 ns.
The slowest clock-pin slew is 0.143 ns at the slow corner (``u_stats`` clock
pin), which is below sign-off's typical-corner limit of 150 ps even before
the corner is taken into account.

Two balance attempts failed. Padding with the incremental global route
active legalised the placement after every insertion and ran for 15 minutes
before it was stopped. A second global route after the first round of
padding stopped with ``GRT-0116 Global routing finished with congestion``,
because it routed on top of the first. The balance is therefore one round on
one global route.

4. Open
=======

The balance target and the 80 ps tolerance were set once and not varied.
The trials tree-1 and tree-5 ran with six threads in a separate build folder,
so they differ slightly from a run at the pinned eight threads. The final
figures are those of ``make clock-check`` on the routed database, in the
README.
