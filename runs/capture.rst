.. ============================================================================
.. capture.rst
.. Capture registers at the SRAM pins
.. ============================================================================

=======================================
Capture registers at the SRAM pins
=======================================

1. Cause
========

Run route-4 missed the load limits on four pins. Two are ``A_DOUT`` pins of
``u_grid_even`` (83 and 74 fF at the slow corner against the SRAM's 64 fF),
two the outputs of grid capture registers (335 and 330 fF against 300). The
specification (section 10.1) captures every read word in a register at the
macro's pins, but global placement pulls some capture registers towards the
logic that reads them. A probe of route-4's final database measured, for
each SRAM, the capture registers more than 100 um from the ``A_DOUT`` pin
that drives them:

::

   u_grid_even  11, worst 321 um     u_lb_small0   7, worst 142 um
   u_grid_odd   17, worst 236 um     u_lb_small1  15, worst 165 um
   u_lb_large   21, worst 310 um     u_stats      19, worst 328 um

2. Fix tried
============

``flow/capture.tcl``, sourced before the placement repair
(``PRE_RESIZE_TCL``), moves each register that an ``A_DOUT`` pin drives
to the rows in front of that pin, in pin order, two rows deep, and leaves
detailed placement to make the rows legal. On the global placement of
route-4, followed by detailed placement alone, all 333 capture registers
then stood within 34 um of their pins, and the legalised wire length rose by
3% (2,293,414 um against 2,226,963 um), since the registers' outputs now
cross to the logic that reads them.

3. Runs
=======

Run route-5 built the design with this step from an empty build folder,
together with a hold margin of 0.1 ns at the global route and margins of
30%, 30%, 0.1 ns and 0.15 ns on the routed database.

- The global-route stage ended at +0.162 ns on its own parasitics
  (route-4: +0.074 ns).
- The detailed route's extraction, before the repair stage, read +0.420 ns
  setup, -0.202 ns hold, 31 slew pins and 8 load pins: 440 fF on
  ``u_output/out_pixel[19]`` Q and up to 430 fF on grid capture outputs
  (route-4: +0.471 ns, -0.058 ns, 3 and 2).
- The repair stage found 1,448 hold endpoints, inserted 160 hold buffers
  and 34 other buffers, and then stopped:

  ::

     [ERROR GRT-0116] Global routing finished with congestion.

  The buffers on the SRAM data inputs compete with the capture registers
  for the rows in front of the same pins.

Run route-5b redid the repair stage on route-5's detailed route, with the
incremental global route allowed to leave local overflow to the detailed
router and the margins of route-4 (25%, 25%, 0.1 ns, 0.08 ns).
The repair stage then routed to 0 markers, and sign-off read the result:

+-----------------------------------+-----------------------+-----------------------+
| Figure                            | route-4               | route-5b              |
+===================================+=======================+=======================+
| ``A_DOUT`` load misses            | 2 pins (83 fF)        | none                  |
+-----------------------------------+-----------------------+-----------------------+
| Setup WNS slow                    | +0.125 ns             | -0.436 ns, 8          |
|                                   |                       | endpoints (estimator) |
+-----------------------------------+-----------------------+-----------------------+
| Hold WNS fast                     | -0.030 ns func, shift | -0.027 ns func and    |
|                                   | met                   | shift (scan input)    |
+-----------------------------------+-----------------------+-----------------------+
| Slew misses, slow corner          | none                  | 20 pins, worst        |
|                                   |                       | u_grid_even A_DIN[33] |
|                                   |                       | 2.111 ns              |
+-----------------------------------+-----------------------+-----------------------+
| Load misses, slow corner          | 4 pins                | 10 pins, worst grid   |
|                                   |                       | capture output 445 fF |
+-----------------------------------+-----------------------+-----------------------+
| Clock-pin slew, typical           | 121 ps                | 320 ps on 4 pins      |
|                                   |                       | (clocks check fails)  |
+-----------------------------------+-----------------------+-----------------------+

4. Decision
===========

Not adopted. Moving the capture registers to their pins after global
placement cures the ``A_DOUT`` loads but leaves the rest of the placement
as it was built round the old positions: the registers' outputs now cross
the die, the rows in front of the pins are shared with the hold buffers of
the SRAM inputs, and the estimator's paths round the grid pair came back.
The flow stays that of route-4. The trial's files are in the history
(commits ``6d32833`` and ``1823b87``, kept by a merge that takes none of
their changes). A placement that fixes the capture registers before global
placement, so that the rest is placed round them, and leaves the rows
nearest the data pins to the input side, has not been tried.
