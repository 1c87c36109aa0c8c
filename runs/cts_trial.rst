.. ============================================================================
.. cts_trial.rst
.. Stock clock tree and global route, first trial
.. ============================================================================

=====================================
Clock tree trial
=====================================

1. Cause
========

The placed netlist of run place-2 (record "Merge weight divide") had no
clock tree, so its insertion delay, skew and hold were unknown. This run
takes it through the clock tree and global route, as run cts-1, to give the
first figures against the specification's limits of 2.7 ns insertion delay
and 0.6 ns skew over all sinks (registers and the six SRAM clock pins).

The planned ``sg13g2_buf_16`` trunk and H-tree were not built. The tree is
the stock tree builder's, so that the trunk can be designed from what it
gives.

2. Run
======

``make cts`` and ``make grt`` ran the ORFS steps on eight threads, each
restarting from the previous stage's database. ``make cts`` also rebuilt
synthesis, floorplan and placement, because the synthesis key in the build
folder no longer matched. The thread count is part of every key, and a report
target had just been run with two threads, which is the likely cause. The RTL was unchanged, and the rebuilt placement
has the cell area of place-2 (901,307 um2). The tree step used the settings
below, with hold and setup repaired in the hook after the port budgets are
read against the built tree.

+----------------------------+--------------------------------------------+
| Setting                    | Value                                      |
+============================+============================================+
| Tree builder               | ``clock_tree_synthesis``, stock options    |
+----------------------------+--------------------------------------------+
| ``CTS_CLUSTER_SIZE``       | 8                                          |
+----------------------------+--------------------------------------------+
| ``CTS_BUF_DISTANCE``       | 100 um                                     |
+----------------------------+--------------------------------------------+
| ``SKIP_CTS_REPAIR_TIMING`` | 1, repair in the tree step's hook instead  |
+----------------------------+--------------------------------------------+
| Hold margin, setup margin  | 0.05 ns, 0.0 ns                            |
+----------------------------+--------------------------------------------+
| Global route               | Metal2 to Metal5, adjustment 0.3, repair   |
|                            | of design and timing on its parasitics     |
+----------------------------+--------------------------------------------+

The figures come from ``make clock-report``, which loads one corner per
session, reads the flow's SDC with the tree built, propagates the clock and
uses global-route parasitics. Latency is the late arrival of the rising edge
at each sink, with the 5% derates, and skew is the spread of those latencies
over all 5,745 sinks. The stage times were as follows.

+-------------------+----------+------------------------------------------+
| Stage             | Time (s) | Largest steps                            |
+===================+==========+==========================================+
| Clock tree        | 34       | tree 7, hold repair 9, legalisation      |
+-------------------+----------+------------------------------------------+
| Global route      | 507      | pin access 114, route 35, design repair  |
|                   |          | 108, timing repair 196                   |
+-------------------+----------+------------------------------------------+
| Clock report      | 20       | both corners                             |
+-------------------+----------+------------------------------------------+

3. Tree
=======

The tree builder put the 154 clock gates and the six SRAM clock pins on one
macro tree from ``clk``, and the 51 ungated registers on a second tree
(``clk_regs``). Each gate then received its own tree below it. Only
``sg13g2_buf_16`` was characterised, so every tree cell is that buffer. The
table gives the tree as built.

+------------------------------------+-----------------------------------+
| Figure                             | Value                             |
+====================================+===================================+
| Macro tree (gates and SRAMs)       | 160 sinks in 40 clusters of up to |
|                                    | 4, 71 buffers, 9 in every path,   |
|                                    | mean sink wire 2,328 um           |
+------------------------------------+-----------------------------------+
| Register tree                      | 51 sinks, 31 buffers, 8 in every  |
|                                    | path                              |
+------------------------------------+-----------------------------------+
| Trees below the gates              | 154, of 1 to 5 levels             |
+------------------------------------+-----------------------------------+
| Buffers in all                     | 2,261 ``sg13g2_buf_16``, of which |
|                                    | 187 are delay buffers             |
+------------------------------------+-----------------------------------+
| Dummy loads                        | 279, mostly ``sg13g2_inv_1``      |
+------------------------------------+-----------------------------------+
| Cells from port to sink            | 18 to 24, mean 20.7               |
+------------------------------------+-----------------------------------+
| Sinks behind a clock gate          | 5,688 of 5,745 (99.0%)            |
+------------------------------------+-----------------------------------+
| Hold buffers at the tree step      | 764                               |
+------------------------------------+-----------------------------------+

The delay buffers are chains of up to five ``sg13g2_buf_16`` that the builder
adds to balance short branches, among them every SRAM branch. Legalisation
moved cells by up to 142 um after the tree and 126 um after the hold repair.

4. Clock figures
================

The table gives insertion delay and skew at both corners, after the tree
with placement parasitics and after global route.

+---------------------------+--------------+--------------+--------------+--------------+
| Figure (ns)               | Tree, slow   | Tree, fast   | Routed, slow | Routed, fast |
+===========================+==============+==============+==============+==============+
| Latency min / mean        | 2.960 / 3.190| 1.380 / 1.592| 3.028 / 3.357| 1.398 / 1.666|
+---------------------------+--------------+--------------+--------------+--------------+
| Insertion delay (max)     | 3.385        | 1.745        | 4.634        | 2.747        |
+---------------------------+--------------+--------------+--------------+--------------+
| Skew, all sinks           | 0.425        | 0.364        | 1.606        | 1.349        |
+---------------------------+--------------+--------------+--------------+--------------+
| SRAM clock pins           | 3.112-3.318  | 1.553-1.659  | 3.208-3.700  | 1.579-1.904  |
+---------------------------+--------------+--------------+--------------+--------------+
| Slowest clock-pin slew    | 0.485        | 0.444        | 0.548        | 0.511        |
+---------------------------+--------------+--------------+--------------+--------------+

After global route both limits are missed at both corners. Two branches
stand apart, and the report lines below list the latest branches by gate.

::

   gate                                                sinks      min      max
   u_estimator/u_product_gate/u_cell                      17    4.485    4.634
   u_ratio_interp/u_grid_even/u_capture_gate/u_cell       64    3.849    4.446
   u_estimator/u_diff_gate/u_cell                         17    3.798    3.807

Both gates are placed side by side just north of the grid-macro peninsula
(x 1755 to 1767 um, y 869 to 873 um). The registers of ``u_estimator/product``
lie on both sides of the peninsula. The global route of the net from that
gate's first buffer runs about 1.8 mm round the macros on Metal1 to Metal3,
and the next buffer's stage takes 1.05 ns at the slow corner. The capture
registers of ``u_grid_even`` sit at its pins, south of the peninsula, and
their branch crosses it in three long stages (0.51, 0.33 and 0.29 ns), which
also gives the slowest clock-pin slew. Without those two branches the slow
corner still reads 3.81 ns insertion and 0.78 ns skew.

5. Timing after global route
============================

The table gives slack after global route at each corner, one corner a
session, with the port budgets against that corner's mean arrival.

+---------------------+--------------+-----------+-----------------------+
| Check, corner       | WNS (ns)     | TNS (ns)  | Failing endpoints     |
+=====================+==============+===========+=======================+
| Setup, slow         | -0.030       | -0.038    | 2                     |
+---------------------+--------------+-----------+-----------------------+
| Hold, slow          | +0.083       | 0.000     | 0                     |
+---------------------+--------------+-----------+-----------------------+
| Setup, fast         | +2.725       | 0.000     | 0                     |
+---------------------+--------------+-----------+-----------------------+
| Hold, fast          | -0.002       | -0.002    | 1                     |
+---------------------+--------------+-----------+-----------------------+

The stage's own repair, with both corners in one session, ended at +0.003 ns
setup and +0.050 ns hold, so the single-corner sessions are the stricter
reading. Before that repair, global-route parasitics gave -0.469 ns setup on
122 endpoints and -0.668 ns hold on 540. Global route had no overflow, at
21.9% usage. Its antenna repair found 130 violations and cleared them with
63 diodes. The worst paths are listed below.

::

   slack  startpoint                                     endpoint
  -0.030  u_estimator/g_word[3].ratio[2]                 u_estimator/diff[15]                         setup, slow
  -0.008  u_merge/g_lane[0].stage2_product_low[14]       u_merge/g_lane[0].g_divide[0].remainder_in[3] setup, slow
   0.003  u_merge/g_lane[1].g_divide[4].divisor[1]       u_merge/g_lane[1].g_divide[5].remainder[19]  setup, slow
  -0.002  u_estimator/queue_band[3]                      u_ratio_interp/u_grid_even/read_data[17] SCD hold, fast
   0.010  u_config/cfg_filter_gain[6]                    u_estimator/gain[6]                          hold, fast

The worst setup path is launched at 3.773 ns of clock latency and captured
at 3.439 ns, so 0.33 ns of skew works against it. The worst hold path ends in the
late capture branch of ``u_grid_even``.

6. Buffer distance
==================

In a scratch session the tree was built again from the placed database at
larger buffer distances, with no repair, and read with placement parasitics.
The table compares it with the flow's tree at 100 um.

+------------------------------+------------+------------+------------+
| Figure                       | 100 um     | 200 um     | 300 um     |
+==============================+============+============+============+
| Insertion delay, slow (ns)   | 3.385      | 2.917      | 2.671      |
+------------------------------+------------+------------+------------+
| Skew, slow (ns)              | 0.425      | 0.437      | 0.486      |
+------------------------------+------------+------------+------------+
| Insertion delay, fast (ns)   | 1.745      | 1.598      | 1.518      |
+------------------------------+------------+------------+------------+
| ``sg13g2_buf_16``            | 2,261      | 1,816      | 1,672      |
+------------------------------+------------+------------+------------+
| Cells from port to sink      | 18-24      | 13-20      | 10-16      |
+------------------------------+------------+------------+------------+

At 300 um the insertion delay met the limit with 29 ps to spare before
global route. The tree step and global route were then run again at 300 um
from the same placed database, as a separate flow variant with
``CTS_BUF_DISTANCE=300`` on the command line. The table compares both routed
runs.

+-------------------------------------+--------------+--------------+
| Figure after global route           | 100 um       | 300 um       |
+=====================================+==============+==============+
| Insertion delay, slow / fast (ns)   | 4.634 / 2.747| 3.756 / 2.386|
+-------------------------------------+--------------+--------------+
| Skew, slow / fast (ns)              | 1.606 / 1.349| 1.468 / 1.322|
+-------------------------------------+--------------+--------------+
| Latest sink outside the two         | 3.807        | 2.806        |
| detoured branches, slow (ns)        |              |              |
+-------------------------------------+--------------+--------------+
| Setup WNS slow, hold WNS fast (ns)  | -0.030,      | -0.013,      |
|                                     | -0.002       | +0.026       |
+-------------------------------------+--------------+--------------+
| Hold buffers at the tree step       | 764          | 644          |
+-------------------------------------+--------------+--------------+
| Cell area (um2)                     | 1,028,491    | 994,478      |
+-------------------------------------+--------------+--------------+
| Global-route time (s)               | 507          | 396          |
+-------------------------------------+--------------+--------------+

At 300 um the rest of the tree lies between 2.288 and 2.806 ns at the slow
corner, 0.52 ns of skew, but the two branches behind the detoured gates
still miss both limits. Buffer distance alone does not close the tree.

7. Not run and open
===================

Detailed routing, DRC, the typical corner and the ``signoff`` run were not
made. Clock-pin slew was read only at the slow and fast corners, where the
slowest pin has 0.548 ns. Sign-off's limit of 150 ps applies at the typical
corner and is likely missed, on the detoured branches at least.

The stock tree misses both clock limits after global route. Its macro tree
is nine ``sg13g2_buf_16`` deep at 100 um spacing, its delay chains add up to
five more, and two gate branches cross the grid macros. The planned trunk of
``sg13g2_buf_16`` segments 400 to 600 um long and an H-tree to the gates
must replace the macro tree, and every clock gate must be placed on the same
side of the macros as its registers.
