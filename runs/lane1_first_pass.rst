.. ============================================================================
.. lane1_first_pass.rst
.. First full pass of the one-lane design
.. ============================================================================

==========================
First pass at one lane
==========================

1. Run
======

Run lane1-1 is one ``make signoff`` at eight threads in a fresh clone with an
empty build folder, started at commit ``14502d7``. The clone was moved to
commit ``aa0c868`` while the repair on the routed database ran. That commit
changes only the bench, the model and the cases, none of them a stage input,
and the sign-off step read it. The whole run took 3,397 s::

   synth 38 s, floorplan 7 s, place 102 s, cts 54 s, grt 123 s,
   route 843 s, eco 1183 s, final 93 s, gds 7 s
   SIGNOFF FAIL hdrm (not signed off): 27 passed; failed: slack, electrical

The two failures are the two-lane rows of ``signoff/pending``, under which
nothing failed any more::

   nothing fails under the pending row hdrm:slack:hold/func/fast_1p32V_m40C: remove the row
   nothing fails under the pending row hdrm:electrical:capacitance/*: remove the row

Every other check passed, DRC and LVS included. The table gives the
figures that ``signoff run --record`` wrote and those of the own checks.

+--------------------------------------+-------------------------------------+
| Figure                               | lane1-1                             |
+======================================+=====================================+
| Setup WNS, slow / typical / fast     | +0.058 / +3.234 / +3.733 ns (func)  |
+--------------------------------------+-------------------------------------+
| Hold WNS, fast, func / shift         | +0.057 / +0.079 ns                  |
+--------------------------------------+-------------------------------------+
| Slew, load and fanout                | met at every corner                 |
+--------------------------------------+-------------------------------------+
| Insertion delay, slow / typ / fast   | 2.213 / 1.413 / 0.965 ns            |
+--------------------------------------+-------------------------------------+
| Skew, slow / typ / fast              | 0.456 / 0.285 / 0.190 ns            |
+--------------------------------------+-------------------------------------+
| Flops behind clock gates             | 98.6% (4,088 of 4,145 sinks)        |
+--------------------------------------+-------------------------------------+
| Cells, cell area                     | 43,183 placed, 675,744 um2          |
+--------------------------------------+-------------------------------------+
| Wirelength, DRC                      | 1.77 m, 0 markers                   |
+--------------------------------------+-------------------------------------+
| Static IR drop                       | 0.04% (0.51 mV)                     |
+--------------------------------------+-------------------------------------+
| Idle / full load, typical / slow     | 18.3% / 17.9% (missed, limit 15%)   |
+--------------------------------------+-------------------------------------+
| Low light / full load, typ / slow    | 59.2% / 58.9% (met, limit 65%)      |
+--------------------------------------+-------------------------------------+

The hold and load misses of the two-lane layout are gone. The repair on the
routed database read its extraction again after its global route (record
"Hold margin on the routed database"), and the capture registers stood at
their pins (record "One-lane floorplan trials").

2. Idle power
=============

Idle power was 7.555 mW of standard-cell power at the typical corner, 7.282
of it in the clock group, against 41.386 mW at full load. Full load had
halved with the lane, while the clock tree ahead of the bank gates, which
runs in blanking, had not. The idle run's instance report
(``instances.tsv`` of the power check) gives the parts of that tree.

+------------------------------------------------+-----------+-----------+
| Part (typical corner, idle)                    | Instances | mW        |
+================================================+===========+===========+
| Padding buffers ahead of early bank gates      | 117       | 2.457     |
+------------------------------------------------+-----------+-----------+
| Tree builder's buffers from the taps to the    | 87        | 2.473     |
| bank gates                                     |           |           |
+------------------------------------------------+-----------+-----------+
| Tree builder's buffers to the ungated flops    | 42        | 0.938     |
| and SRAM clock pins                            |           |           |
+------------------------------------------------+-----------+-----------+
| Trunk, H-tree and taps                         | 33        | 0.947     |
+------------------------------------------------+-----------+-----------+
| Clock gates                                    | 214       | 0.386     |
+------------------------------------------------+-----------+-----------+

Four fifths of it, the padding and the buffers down to the bank gates,
sits between the taps and the 214 bank gates and their copies.

3. Unit gates, not adopted
==========================

The first fix put one gate ahead of each of the seven larger units, with the
union of the unit's bank enables, so that in blanking the clock would stop
at about twenty unit-gate copies. Three trials were taken to global route
(slow corner, global-route parasitics, ``make clock-report``).

+------+------------------------------------------+-----------+---------+-----------+
| Run  | Unit gates                               | Insertion | Skew    | Setup WNS |
|      |                                          | (ns)      | (ns)    | (ns)      |
+======+==========================================+===========+=========+===========+
| fp4  | Copies as for bank gates, each with a    | 2.728     | 0.712   | +0.039    |
|      | tree from the tree builder               |           |         |           |
+------+------------------------------------------+-----------+---------+-----------+
| fp5  | Copies of at most eight bank gates       | 2.687     | 0.723   | +0.204    |
+------+------------------------------------------+-----------+---------+-----------+
| fp6  | Copies of about four bank gates, no tree | 3.355     | 1.499   | +0.153    |
+------+------------------------------------------+-----------+---------+-----------+

A second gate level costs about 0.47 ns of insertion delay here. The kit has
one gating cell (``sg13g2_slgcp_1``, 0.21 ns with its load), and the tree
builder puts two buffer levels even on a net of four pins, so each gate level
brings a gate and two buffers of 0.11 to 0.15 ns. With 2.21 ns at one level,
the 2.7 ns limit cannot take it, and skew rose with it. Without a tree below
the unit gates (fp6), clustering left some copies with many bank gates, and
their clock pins saw 1.15 ns of slew. The unit gates were dropped and the
RTL stays as frozen.

The first attempt also declared the unit clock after the generate blocks
that use it. The simulator of the bench resolved the name to the module's
wire, but synthesis made an undriven net of it in each generate block, and
1,699 of 4,145 register clock pins got no clock at placement. The bench had
passed on that RTL. The wire was then declared at the top of each unit.

4. Energy of the tree ahead of the gates
========================================

The fix adopted keeps one gate level and takes energy out of the parts that
run in blanking. Padding chains on a bank now sit behind its gate, and stop
with it. In each chain only the stage at the sinks drives a load
(``sg13g2_buf_16`` for an SRAM clock pin, ``sg13g2_buf_4`` otherwise), and
the stages ahead of it, which drive one buffer input, are ``sg13g2_buf_1``.
The leaf buffers of the tap nets are ``sg13g2_buf_8``. At the slow corner's
light loads these cells are as fast as ``sg13g2_buf_16`` (Liberty: 0.115 to
0.128 ns at 1 fF) for a thirteenth, a quarter and a half of its energy a
transition. Trial runs fp7 to fp10 took these steps one at a time to global
route and kept the tree within its limits.

5. Second pass
==============

Run lane1-2 is one ``make signoff`` at commit ``5b9deff``, eight threads, in a
fresh clone with an empty build folder and no pending rows. It took
3,926 s::

   synth 45 s, floorplan 9 s, place 158 s, cts 74 s, grt 158 s,
   route 913 s, eco 1362 s, final 98 s, gds 7 s
   SIGNOFF PASS hdrm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   power_ratios: PASS, idle and low light within the specification's limits at every corner
   signoff: 3926 s, failed: none

The table compares the two runs. Power is standard-cell power.

+-------------------------------------+---------------------+---------------------+
| Figure                              | lane1-1             | lane1-2             |
+=====================================+=====================+=====================+
| Verdict                             | FAIL (two stale     | PASS                |
|                                     | pending rows)       |                     |
+-------------------------------------+---------------------+---------------------+
| Setup WNS, slow (ns)                | +0.058              | +0.191              |
+-------------------------------------+---------------------+---------------------+
| Hold WNS, fast, func / shift (ns)   | +0.057 / +0.079     | +0.054 / +0.054     |
+-------------------------------------+---------------------+---------------------+
| Insertion delay, slow (ns)          | 2.213               | 2.236               |
+-------------------------------------+---------------------+---------------------+
| Skew, slow / typ / fast (ns)        | 0.456 / 0.285 /     | 0.544 / 0.344 /     |
|                                     | 0.190               | 0.222               |
+-------------------------------------+---------------------+---------------------+
| Full load, typ / slow (mW)          | 41.386 / 33.763     | 38.807 / 31.734     |
+-------------------------------------+---------------------+---------------------+
| Idle, typ / slow (mW)               | 7.555 / 6.039       | 4.990 / 4.025       |
+-------------------------------------+---------------------+---------------------+
| Idle / full, typ / slow             | 18.3% / 17.9%       | 12.9% / 12.7%       |
+-------------------------------------+---------------------+---------------------+
| Low light / full, typ / slow        | 59.2% / 58.9%       | 56.5% / 56.2%       |
+-------------------------------------+---------------------+---------------------+
| Cell area (um2)                     | 675,744             | 670,482             |
+-------------------------------------+---------------------+---------------------+

Idle clock power fell from 7.282 to 4.719 mW at the typical corner. The
skew at the slow corner rose to 0.544 ns, 0.145 ns above the 0.399 ns that
the same tree read at global route (fp10), so it keeps 56 ps to its limit.
The hold margin of the repair on the routed database held: sign-off read
+0.054 ns at the fast corner in both modes.

6. Not checked
==============

The one-lane runs were not held to the kit's extra DRC rules. The share of
idle power in each part of the new tree was not broken down again.
