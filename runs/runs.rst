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

+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| Run        | Stage reached    | WNS (ns) | TNS (ns) | Hold WNS | Overflow | DRC   | Cell area   | Record               |
|            |                  |          |          | (ns)     |          |       | (um2)       |                      |
+============+==================+==========+==========+==========+==========+=======+=============+======================+
| place-1    | detailed         | +0.062   | 0.000    | -0.287   | 0        | --    | 893,392     | Placement trial      |
|            | placement        |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| place-2    | detailed         | +0.572   | 0.000    | -0.288   | 0        | --    | 901,307     | Merge weight divide  |
|            | placement        |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| cts-1      | global route     | -0.030   | -0.038   | -0.002   | 0        | --    | 1,028,491   | Clock tree trial     |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-1    | GDS, sign-off    | -0.856   | -8.680   | -0.200   | 0        | 0     | 1,030,521   | First pass to GDS    |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| tree-5     | global route     | -0.018   | -0.027   | +0.049   | 0        | --    | --          | Clock tree with      |
|            |                  |          |          |          |          |       |             | trunk and H-tree     |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-2    | GDS, sign-off    | -0.661   | -4.052   | +0.022   | 0        | 3     | 1,009,162   | Repair on the routed |
|            |                  |          |          |          |          |       |             | database             |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-3    | GDS, sign-off    | -0.590   | -1.799   | -0.032   | 0        | 0     | 1,008,984   | Repair on the routed |
|            |                  |          |          |          |          |       |             | database             |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| clean-1    | GDS, sign-off    | -0.590   | -1.799   | -0.032   | 0        | 0     | 1,008,984   | Run table, section 3 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-4    | GDS, sign-off    | +0.125   | 0.000    | -0.030   | 0        | 0     | 1,013,511   | Global-route margins |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-5    | repair stage     | +0.420   | 0.000    | -0.202   | 0        | --    | --          | Capture registers at |
|            | (GRT-0116)       |          |          |          |          |       |             | the SRAM pins        |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| route-5b   | GDS, sign-off    | -0.436   | -1.430   | -0.027   | 0        | 0     | --          | Capture registers at |
|            |                  |          |          |          |          |       |             | the SRAM pins        |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp1        | placement, probe | --       | --       | --       | 1,717    | --    | --          | One-lane floorplan   |
|            | global route     |          |          |          |          |       |             | trials               |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp2        | global route     | +0.220   | 0.000    | +0.053   | 0        | --    | --          | One-lane floorplan   |
|            |                  |          |          |          |          |       |             | trials               |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp3        | global route     | +0.206   | 0.000    | +0.049   | 0        | --    | 670,005     | One-lane floorplan   |
|            |                  |          |          |          |          |       |             | trials               |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| lane1-1    | GDS, sign-off    | +0.058   | 0.000    | +0.057   | 0        | 0     | 675,744     | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp4        | global route     | +0.039   | 0.000    | +0.030   | 0        | --    | --          | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp5        | global route     | +0.204   | 0.000    | --       | 0        | --    | --          | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp6        | global route     | +0.153   | 0.000    | --       | 0        | --    | --          | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| fp10       | global route     | +0.206   | 0.000    | +0.050   | 0        | --    | --          | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| lane1-2    | GDS, sign-off    | +0.191   | 0.000    | +0.054   | 0        | 0     | 670,482     | First pass at one    |
|            |                  |          |          |          |          |       |             | lane                 |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-1  | GDS, sign-off,   | +0.191   | 0.000    | +0.054   | 0        | 0     | 670,482     | Release 1.0          |
|            | hand-off,        |          |          |          |          |       |             |                      |
|            | release          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| margin-1   | ECO to GDS,      | +0.517   | 0.000    | +0.040   | 0        | --    | 676,670     | Release 1.1          |
|            | sign-off in part |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| margin-2   | ECO to GDS,      | +0.517   | 0.000    | +0.077   | 0        | --    | 676,686     | Release 1.1          |
|            | sign-off in part |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| margin-3   | ECO to GDS,      | +0.517   | 0.000    | +0.118   | 0        | 0     | 676,699     | Release 1.1          |
|            | sign-off in part |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-2  | GDS, ECO,        | +0.517   | 0.000    | +0.118   | 0        | 0     | 676,699     | Release 1.1          |
|            | sign-off of      |          |          |          |          |       |             |                      |
|            | both, hand-off,  |          |          |          |          |       |             |                      |
|            | release          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rev2-1     | detailed         | +0.390   | 0.000    | --       | --       | --    | 592,489     | Release 2.0          |
|            | placement        |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rev2-2     | clock tree,      | --       | --       | --       | --       | --    | --          | Release 2.0          |
|            | stopped          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rev2-3     | global route;    | +0.780   | 0.000    | +0.150   | 0        | 0     | --          | Release 2.0          |
|            | route, sign-off  |          |          |          |          |       |             |                      |
|            | in part          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rev2-4     | clock tree       | +0.592   | 0.000    | +0.150   | --       | --    | 695,447     | Release 2.0          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rev2-5     | global route     | +0.312   | 0.000    | +0.150   | 0        | --    | --          | Release 2.0          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-3  | GDS, sign-off    | +0.861   | 0.000    | +0.138   | 0        | 0     | 698,132     | Release 2.0          |
|            | (failed on one   |          |          |          |          |       |             |                      |
|            | fanout)          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-3b | GDS from the     | +0.861   | 0.000    | +0.138   | 0        | 0     | 698,239     | Release 2.0          |
|            | routed repair,   |          |          |          |          |       |             |                      |
|            | sign-off, hand-  |          |          |          |          |       |             |                      |
|            | off, release     |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rebuild-3b | GDS, sign-off    | +0.609   | 0.000    | +0.136   | 0        | 0     | 699,638     | Release 2.0          |
|            | from an empty    |          |          |          |          |       |             |                      |
|            | folder           |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21a  | clock tree       | +0.413   | 0.000    | +0.150   | --       | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21b  | clock tree       | --       | --       | --       | --       | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21c  | clock tree       | +0.717   | 0.000    | --       | --       | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21d  | global route     | +0.584   | 0.000    | --       | 0        | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21e  | global route     | +0.540   | 0.000    | +0.167   | 0        | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-21f  | global route     | +0.589   | 0.000    | +0.174   | 0        | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-4  | GDS, sign-off    | +0.786   | 0.000    | +0.150   | 0        | 0     | 678,266     | Release 2.1          |
|            | (own spare       |          |          |          |          |       |             |                      |
|            | check failed)    |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-4b | GDS, sign-off,   | +0.835   | 0.000    | +0.143   | 0        | 0     | 678,275     | Release 2.1          |
|            | hand-off,        |          |          |          |          |       |             |                      |
|            | release (own     |          |          |          |          |       |             |                      |
|            | interface check  |          |          |          |          |       |             |                      |
|            | failed)          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-22a  | global route     | +0.344   | 0.000    | +0.176   | 0        | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-22c  | global route     | +0.344   | 0.000    | +0.176   | 0        | --    | --          | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-22b  | routed repair    | +0.838   | 0.000    | +0.143   | 0        | --    | 661,398     | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-4c | GDS, sign-off,   | +0.822   | 0.000    | +0.150   | 0        | 0     | 678,232     | Release 2.1          |
|            | hand-off,        |          |          |          |          |       |             |                      |
|            | release          |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-22d  | global and       | --       | --       | --       | --       | --    | --          | Release 2.0          |
|            | detailed         |          |          |          |          |       |             |                      |
|            | placement (ten   |          |          |          |          |       |             |                      |
|            | runs)            |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rebuild-4c | GDS              | --       | --       | --       | 0        | --    | 678,232     | Release 2.1          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| trial-23   | GDS, sign-off    | +0.677   | 0.000    | +0.147   | 0        | 0     | 686,391     | Release 2.2          |
|            | (die area goal   |          |          |          |          |       |             |                      |
|            | and floorplan    |          |          |          |          |       |             |                      |
|            | check failed)    |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rebuild-5  | detailed routing | --       | --       | --       | 0        | --    | --          | Release 2.2          |
|            | (stopped)        |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| rebuild-5b | GDS              | --       | --       | --       | 0        | --    | 706,700     | Release 2.2          |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+
| release-5  | GDS, sign-off,   | +0.637   | 0.000    | +0.186   | 0        | 0     | 706,700     | Release 2.2          |
|            | hand-off,        |          |          |          |          |       |             |                      |
|            | release (repair  |          |          |          |          |       |             |                      |
|            | run again at     |          |          |          |          |       |             |                      |
|            | f084d6c)         |          |          |          |          |       |             |                      |
+------------+------------------+----------+----------+----------+----------+-------+-------------+----------------------+

Timing up to cts-1 and tree-5 is read after the flow's own repair with
global-route or placement parasitics, one corner a session. The routed runs
are read by the sign-off command on its own extraction, with hold the worst
of every corner and both modes. Their DRC column counts the markers of the
kit's decks, and route-1 was also held to the kit's extra rules. Run route-1
used the stock clock tree; route-2 and route-3 use the trunk and H-tree and
differ in the repair on the routed database; route-4 adds repair margins to
the global-route stage. The overflow of the routed runs is that of their
global route. Route-5 and route-5b tried capture registers moved to their
SRAM pins and were not adopted; route-5's figures are the flow's extraction
before the repair stage, where it stopped.

The runs from fp1 on are of the one-lane design on its own outline. Runs fp1
to fp3 tried its floorplan (fp1 with the interpolator fenced, from a probe
global route of the placed design), fp4 to fp6 a second gate level for each
unit, and fp7 to fp10 the cells of the clock tree ahead of the gates, of
which fp10 is the one adopted. Their hold column is the fast corner with
global-route parasitics. Runs lane1-1 and lane1-2 are ``make signoff`` in a
fresh clone with an empty build folder, and lane1-2 gave SIGNOFF PASS.
Run release-1 is the release run: ``make signoff``, ``make handoff`` and
``signoff run --release`` on one build from a fresh clone, whose database is
byte for byte lane1-2's. Its DRC column includes the kit's extra rules.
Runs margin-1 to margin-3 are trials of the timing ECO on a copy of release
1.0's database, each taken to GDS and judged by the sign-off command's logic,
timing and layout groups. Run release-2 is the release run of release 1.1:
``make signoff`` with the ECO and both sign-off configurations, ``make
handoff`` and ``signoff run --release`` on one build from a fresh clone. Its
ECO database is byte for byte margin-3's, on whose layout the kit's extra
rules ran. Their rows give the ECO's figures. The sign-off figures of the
last such run are in ``runs/signoff.csv``, which ``signoff run --record``
writes, one row group for each configuration, and earlier runs' figures are
in that file's history.

Runs rev2-1 to rev2-5 are trials of release 2.0's flow (record "Release
2.0", section 3). Their timing is the flow's own: rev2-1 after the placement
repair on ideal clocks, rev2-3 after the routed repair on the flow's
extraction of a copy of its build, rev2-4 and rev2-5 after the tree stage's
repair. Run release-3 is ``make signoff`` of release 2.0 from a fresh clone
with an empty build folder, which failed sign-off only on one clock buffer
over the fanout limit. Run release-3b is ``make signoff`` in the same clone
after the fix, which reused release-3's stages up to detailed routing, then
``make handoff`` and ``signoff run --release``. Beside them,
``make signoff-1.1`` in a fresh clone rebuilt releases 1.0 and 1.1 byte for
byte.

Run rebuild-3b is ``make signoff`` of release 2.0 at its release commit in
a fresh clone with an empty build folder; it passed, but its database is
not byte-equal to release-3b's (record "Release 2.0", section 9). Runs
trial-21a to trial-21f are trials of release 2.1's tree on release 2.0's
placement, on four threads (record "Release 2.1", section 3); their timing
is the flow's own at the stage reached, with hold at the fast corner for
21e and 21f and at the slow one for 21a. Runs release-4 and release-4b are
``make signoff`` of release 2.1 from fresh clones with empty build folders.
Release-4 failed only the spare check; release-4b, after its fix, failed
only the interface-register check, and ``make handoff`` and ``signoff run
--release`` passed on its build. Trials 22a and 22c ran release 2.1's
global-route stage on release-4b's clock-stage database, on eight threads,
with the interface cells held in two ways; their timing is the stage's own
estimate after repair. Trial-22b took the same database through the
routed repair with release 2.0's global-route hold margin of 0.15 ns, on
four threads; its timing is the repair's own extraction, which gives
sign-off's slack on the worst 100 endpoints (``make rev2-correlation``). Run release-4c is ``make signoff`` of the fix from a
fresh clone with an empty build folder, and passed every check, with
``make handoff`` and ``signoff run --release``. Trial-22d ran release 2.0's
placement stage ten times on release-4c's inputs: six global placements
with and without an extra environment variable, which found why the stage
gave one of two layouts, and four full placements of the fix (record
"Release 2.0", section 9). Run rebuild-4c is ``make rev21-gds`` at the fix's
commit in a fresh clone with an empty build folder; its final database is
byte for byte release-4c's, so its figures are release-4c's (record
"Release 2.1", section 8).

Runs trial-23, rebuild-5 and release-5 build release 2.2, release 2.1's
flow on the mended RTL (record "Release 2.2"). Trial-23 is ``make signoff``
of the RTL mends alone in a fresh clone with an empty build folder, on six
threads, and failed only on the outline, which had moved with the netlist's
area. Run release-5 is ``make signoff`` from a fresh clone with an empty
build folder after the outline fix. It stopped in the routed repair, whose
fixed stage then ran in the same folder with every earlier stage up to date
by its key, followed by the sign-off run, the own checks, ``make handoff``
and ``signoff run --release``. Rebuild-5 built the stages up to detailed
routing again from an empty folder in another clone and gave release-5's
routed databases byte for byte; it was stopped in the repair stage of a
commit that was then replaced. Run rebuild-5b is ``make rev21-gds`` at
commit ``f084d6c`` in a fresh clone with an empty build folder; its final
database is byte for byte release-5's, so its figures are release-5's
(record "Release 2.2", section 7).

2. Checks of the flow
=====================

The floorplan check (``make check-floorplan``) was run once with the
utilization target set to 60% on the place-2 database. It failed on the
utilization item and passed the other 37, which shows that it fails on a bad
input. A clean clone with an empty home folder ran ``.ci/run`` to the end,
with every target passing and ``make ci-flow`` taking 386 s. Run in the same
way at commit ``d71c7e7``, ``make ci`` passed all seven of its targets in
about ten minutes.

3. Run from an empty build folder
=================================

Run clean-1 is one ``make signoff`` at commit ``a58e811`` in a fresh clone
with an empty build folder, on eight threads. It built every stage from
synthesis to GDS, ran the sign-off command in both modes at the three
corners and the own checks, and ended with exit status 0 after 100 minutes:

::

   synth 70 s, floorplan 10 s, place 174 s, cts 123 s, grt 340 s,
   route 1502 s, eco 2138 s, final 153 s, gds 10 s
   SIGNOFF OPEN hdrm (not signed off): 27 passed; open: slack, electrical

Its sign-off figures, the records that ``make signoff`` writes
(``runs/signoff.csv``, ``runs/power.rst``) and every own check's result
equal those of run route-3, which was built in steps in one build folder:
the flow repeats exactly at a fixed thread count.
