.. ============================================================================
.. hold_margin.rst
.. Hold margin of the repair on the routed database
.. ============================================================================

=======================================
Hold margin on the routed database
=======================================

1. Views of hold
================

The repair stage (``make eco``, ``flow/eco.tcl``) extracts the routed
database with the flow's nominal rules, removes every signal wire, routes
globally and repairs hold with a margin of 0.08 ns (``flow/eco.mk``). It
times under the implementation constraints with the slow and fast corners
loaded in one session. The design is then routed again and extracted once
more. Sign-off extracts every corner itself and times hold in mode func at
the fast corner, one corner a session. Its fast extraction uses the same
rules, scales capacitance by 0.88 and sets its own via resistances.

In run route-4 (commit ``c5cab59``) the repair ended at +0.015 ns in its own
view (RSZ-0064), the flow's extraction after the new route read -0.011 ns,
and sign-off read -0.030 ns in mode func at the fast corner (TNS -0.120 ns,
six endpoints). Every figure below is from the databases and the sign-off
run of route-4.

2. Measurement
==============

``make hold-correlation`` times hold in mode func (``constraints/func.sdc``)
at the fast corner alone on the final database, once with the flow's
extraction after the repair (``5_4_eco_after.spef``) and once with
sign-off's fast extraction (``scripts/hold_correlation.tcl``). Clocks are
propagated, analysis is on-chip variation with the SDC's 5% derates and
0.05 ns hold uncertainty, and recovery, removal and clock-gating checks are
on, as in sign-off. ``scripts/hold_compare.py`` joins the two tables by
endpoint. Each session takes about 25 s at four threads.

::

   make hold-correlation HOLD_OUT=/var/cache/hdrm/hold

   view       worst      TNS  failing    timed
   flow      -0.004   -0.008        3    13155
   sign-off  -0.030   -0.120        6    13155

The session on sign-off's extraction gives -0.030305 ns and a TNS of
-0.119636 ns, equal to sign-off's own figures in every printed digit, and
each of the 13,155 endpoints agrees with sign-off to 1 fs.

3. Flow's extraction against sign-off's
=======================================

The difference is the flow's slack minus sign-off's, so a positive value is
slack that sign-off does not give. An endpoint is near-critical when its
slack is under 0.15 ns in either view. The table gives the distribution.

==============================  =======  ========  ========  ========
Endpoints                         Count    Median       p90     Worst
==============================  =======  ========  ========  ========
Near-critical, all                1,466     0.001     0.004     0.038
Near-critical, SRAM pins             75     0.015     0.034     0.038
Near-critical, register pins      1,391     0.001     0.004     0.015
Every endpoint                   13,155     0.004     0.044     0.103
==============================  =======  ========  ========  ========

The extractions agree on register paths and differ on the SRAM pins, whose
nets are long. The six endpoints that fail at sign-off are all SRAM data
inputs, four of them on ``u_lb_small1``. Sign-off takes 0.022 to 0.028 ns
more from each than the flow's extraction.

4. Repair's view against sign-off
=================================

The eco log gives the step from the repair's view to the extraction after
the new route as +0.015 to -0.011 ns, or 0.026 ns. The two figures belong
to different endpoints. The repair's worst was ``u_config/cfg_low_level[8]``
(+0.012 ns after the route, +0.014 ns at sign-off), while the worst after
the route is ``A_DIN[10]`` of ``u_lb_small1``.

The repair's own view was therefore read endpoint by endpoint. A scratch
session, not kept in the repository, repeated the stage's steps on the
route stage's database up to and through the hold repair, and ended exactly
as the eco log did (+0.015 ns, RSZ-0064). The table gives the six failing
endpoints in that view (repair), in the flow's extraction before the repair
and after the new route, both under the implementation constraints with
both corners loaded (before, after), in mode func at the fast corner alone
(func), and at sign-off. Loss is the repair's view minus sign-off.

======================================  ======  ======  ======  ======  ========  ======
Endpoint (``u_line_buffer/``)           Before  Repair  After   Func    Sign-off  Loss
======================================  ======  ======  ======  ======  ========  ======
``u_lb_small1/u_macro/A_DIN[10]``       -0.017   0.127  -0.011  -0.004    -0.030   0.157
``u_lb_small1/u_macro/A_DIN[6]``        -0.010   0.124  -0.009  -0.003    -0.028   0.152
``u_lb_small1/u_macro/A_DIN[5]``        -0.009   0.116  -0.007  -0.001    -0.027   0.143
``u_lb_large/u_macro/A_DIN[42]``         0.020   0.137   0.004   0.009    -0.017   0.154
``u_lb_small1/u_macro/A_DIN[11]``        0.002   0.142   0.010   0.016    -0.012   0.154
``u_lb_small0/u_macro/A_DIN[56]``        0.055   0.086   0.009   0.017    -0.005   0.091
======================================  ======  ======  ======  ======  ========  ======

All six stood above the 0.08 ns margin in the repair's view and were not
repaired, although the stage's own extraction put three of them below zero
before the repair. Their view changed when the stage routed globally, before
any repair (``A_DIN[10]`` from -0.017 to +0.127 ns, and ``A_DIN[4]`` of
``u_lb_small1`` from +0.038 to -0.443 ns, the repair's first worst in the
eco log). Reading the extraction again after the global route restored the
extracted slack on all eight endpoints read. The new route itself moved
``A_DIN[10]`` by +0.006 ns.

Over the 1,466 near-critical endpoints, the loss from the repair's view to
sign-off is 0.009 ns at the median, 0.042 ns at p90, 0.128 ns at p99 and
0.221 ns at worst. On the 75 SRAM pins among them it is 0.073 ns at the
median and 0.137 ns at p90. Of the endpoints that the repair left under
0.15 ns, the worst loss is that of ``A_DIN[10]``, 0.157 ns.

5. Proposed margin
==================

A hold margin of 0.16 ns is proposed for the repair on the routed database
as it stands. It covers the worst loss on an endpoint that the repair left
under 0.15 ns (0.157 ns) and the p90 loss on the near-critical SRAM pins
(0.137 ns). The sum taken from the eco log, the worst near-critical
difference (0.038 ns) plus the log's step (0.026 ns), gives 0.064 ns. That
is less than the 0.08 ns of route-4 and does not cover its misses, because
the log's step understates the step on the SRAM data pins (0.077 to
0.138 ns on the six). Note that 2,384 endpoints lie under 0.16 ns in the
repair's final view of route-4, against 12 under 0.08 ns, so the wider
margin adds many delay cells, most of them on register paths that the
repair already sees within 0.033 ns (p90) of sign-off.

If the stage reads its extraction again after the global route, the
repair starts from the extracted slack on the nets that it leaves alone.
The margin then needs to cover only the extraction difference and the
change that the new route makes. The worst difference is 0.038 ns, and the
new route lowered the slack of endpoints that the repair did not need to
touch by 0.028 ns at p99 (one outlier, ``A_DIN[1]`` of ``u_grid_even``,
fell by 0.29 ns from +0.443 ns). That sum is 0.066 ns, which the present
0.08 ns covers. A repair run with the extraction read again has not been
made.

6. Checks of the measurement
============================

The target was run on five bad inputs, and each failed with exit 2. A missing
sign-off SPEF and a missing sign-off run stopped it before any session
(``hold-correlation FAIL: ... not found``, and ``no fast-corner extraction``).
A copy of sign-off's SPEF whose header names another design stopped its
session with FLW-0995. A sign-off SPEF cut after 20,000 of its 68,656
nets, and the extraction of another layout of the design from a separate
build folder, stopped the session with FLW-0997 (48,656 and 6,511 loaded
drivers without parasitics).

7. Change adopted
=================

The repair on the routed database reads its extraction again after its
global route, so that only the nets it changes take the global route's
estimate, and its hold margin is 0.1 ns: the worst near-critical extraction
difference (0.038 ns) and the new route's 99th percentile (0.028 ns), with
0.03 ns for the estimated nets of the new buffers. The wider margin of
section 5 was not taken, because it would repair some 2,400 endpoints that
the flow already sees within 0.033 ns of sign-off. The first one-lane run,
lane1-1, is the first with this change.

Sign-off read +0.057 ns (lane1-1) and +0.054 ns (lane1-2) of hold slack at
the fast corner on the one-lane layout, in both modes, with this margin.
