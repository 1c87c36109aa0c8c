.. ============================================================================
.. first_pass.rst
.. First route to GDS and sign-off with the stock tree
.. ============================================================================

=======================================
First pass to GDS
=======================================

1. Run
======

Run route-1 took the RTL of the radix-4 weight divide through every stage to
GDS with the stock clock tree of run cts-1, so that each sign-off check has a
first figure. It used eight threads (``make gds``). The route stage's
settings were new: fill cells without decap, and global-route capacity
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.
The table gives the stage times.

+------------------+----------+-----------------------------------------+
| Stage            | Time (s) | Result                                  |
+==================+==========+=========================================+
| Global route     | 495      | 0 overflow at 24.3% usage               |
+------------------+----------+-----------------------------------------+
| Detailed route   | 1,372    | 0 markers after the antenna repair      |
+------------------+----------+-----------------------------------------+
| Final and GDS    | 153      | flow's IR drop 3.5 mV on VDD, 4.9 mV on |
|                  |          | VSS                                     |
+------------------+----------+-----------------------------------------+

The database was copied aside and judged by the full sign-off run
(``signoff run signoff/hdrm.toml -D results=... -j 6``). The table gives the
checks that failed.

+-------------+---------------------------------------------------------------+
| Check       | Sign-off's line                                               |
+=============+===============================================================+
| electrical  | slew/func/slow: 127 pins over; worst u_estimator/_4541_/B     |
|             | 4.9 ns (at most 2.507). capacitance/func/slow: 102 pins over; |
|             | worst u_output/out_sol Q 534 fF (at most 300)                 |
+-------------+---------------------------------------------------------------+
| slack       | setup/func/slow: -0.856 ns, u_grid_even/read_data[16] to      |
|             | capture_difference[15]; hold/func/fast: -0.183 ns,            |
|             | u_estimator/tile_state[0] to return_slot[1] SCD               |
+-------------+---------------------------------------------------------------+
| clocks      | slew/func/typ: 423.38 ps (at most 150), u_grid_even/          |
|             | read_data[63] CLK; 40 of 5739 pins over                       |
+-------------+---------------------------------------------------------------+

Every other check that finished passed: lock, design, size, bench,
structure, crossings, equiv, antenna, coverage, placement, grid, parasitics,
corners, constrained, macros, exceptions, sdc, power, gatesim, routing, ir,
mutants and lvs.

2. Diagnosis
============

The slew and capacitance misses sit on nets that cross the grid macros. The
worst, ``u_estimator/_1773_``, runs from an ``o21ai_1`` at y = 873 um, north
of the grid pair, to two loads at y = 578 um, south of it, and the router
takes it round the pair's west end. The output register ``out_sol`` lies
south of the pair and its output buffer north of it, at the east pins. The
stage's repair had fixed 66 slew and 12 capacitance misses on global-route
estimates, which are below sign-off's extraction on such detours.

The setup miss is the stock tree's late branch behind the ``u_grid_even``
capture gate (record "Clock tree with trunk and H-tree"), and the hold
misses are scan-input paths between branches whose latencies differ by up to
1.5 ns.

3. Fix
======

The planned clock tree replaces the stock one, and a repair stage on the
routed database (``make eco``, ``flow/eco.tcl``) was added. It extracts the
routed wires, repairs slew, capacitance, setup and hold with margins of 15%
and 0.05 ns, and routes the design again. A first trial of that stage on
this database repaired 85 slew, 65 capacitance and 12 fanout misses with 46
buffers and 45 resized cells, and 59 hold misses with 57 buffers. Its
incremental route of the changed nets failed in two ways:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1648.485, 611.1)
                    end=(1648.56, 611.23), layer Metal2 on net
                    u_ratio_interp/u_grid_even/macro_read_data[22]
   [INFO DRT-0199]   Number of violations = 411169.

The router cannot read back its own off-grid jogs at the SRAM and block pins,
and with those nets' wires removed the incremental route of 2,744 nets ended
its first pass with 411,169 markers. The stage therefore removes every signal
wire and routes the repaired netlist afresh.

4. Not run
==========

The DRC decks' figures are added to the run table when the run finishes. The
project's own clock check on this database is in the record "Clock tree with
trunk and H-tree".
