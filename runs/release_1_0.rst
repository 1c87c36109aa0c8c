.. ============================================================================
.. release_1_0.rst
.. Release run, hand-off views and worst paths
.. ============================================================================

===============
Release 1.0
===============

1. Release run
==============

Run release-1 built release 1.0 from a fresh clone of commit ``5fe0216``
with an empty build folder, on eight threads. It ran ``make signoff``, then
``make handoff`` on that build, then ``signoff run signoff/hdrm.toml
--release`` on the same build with its own output folder (542 s). The stage
times and the two verdict lines were::

   synth 34 s, floorplan 7 s, place 99 s, cts 61 s, grt 159 s,
   route 842 s, eco 1297 s, final 110 s, gds 7 s
   make signoff: 3,673 s, failed: none
   SIGNOFF PASS hdrm: 30 passed; not applicable: frozen, rebuilt, levels, record
   make handoff: 136 s, failed: none
   SIGNOFF PASS hdrm: 31 passed; not applicable: frozen, rebuilt, levels

The final database, netlist and DEF of release-1 are byte for byte those of
run lane1-2, and every figure that ``signoff run --record`` wrote equals
lane1-2's, so ``runs/signoff.csv`` did not change. The GDS differs from
lane1-2's only in the time stamps of its library and cell records (1 and 268
records). The sign-off run now counts 30 checks, because the fault
``undriven_unit_clock`` (finding R21 of the design review) joined them, and
the release run 31 with its record check. The table gives the figures of
the run.

+--------------------------------------+--------------------------------------------+
| Figure                               | release-1                                  |
+======================================+============================================+
| Setup WNS, func, slow / typ / fast   | +0.191 / +3.274 / +3.715 ns                |
+--------------------------------------+--------------------------------------------+
| Hold WNS, fast, func / shift         | +0.054 / +0.054 ns                         |
+--------------------------------------+--------------------------------------------+
| Insertion delay, slow / typ / fast   | 2.236 / 1.424 / 0.969 ns                   |
+--------------------------------------+--------------------------------------------+
| Skew, slow / typ / fast              | 0.544 / 0.344 / 0.222 ns                   |
+--------------------------------------+--------------------------------------------+
| Idle / full load, slow / typ         | 12.7% / 12.9% (limit 15%)                  |
+--------------------------------------+--------------------------------------------+
| Low light / full load, slow / typ    | 56.2% / 56.5% (limit 65%)                  |
+--------------------------------------+--------------------------------------------+
| DRC, LVS, antennas, routing          | clean                                      |
+--------------------------------------+--------------------------------------------+
| Kit's extra DRC rules                | 0 markers of 862 rules (section 5)         |
+--------------------------------------+--------------------------------------------+

2. Hand-off views
=================

``make handoff`` wrote the views below into ``build/handoff`` and read each
of them back. The table gives them with their sizes.

+-------------------------------------------+------------+-------------------------------------------+
| File                                      | Bytes      | Read back                                 |
+===========================================+============+===========================================+
| ``hdrm.gds``                              | 62,858,036 | Top cell ``hdrm``, 267 cells referenced   |
|                                           |            | and defined                               |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm.lef``                              | 16,907     | 1,990.08 x 1,326.78 um, the 75 signal     |
|                                           |            | pins of the netlist, ``VDD`` and ``VSS``  |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm.v``                                | 7,250,672  | Linked in OpenSTA with the kit's views    |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm_slow.spef``, ``hdrm_typ.spef``,    | 41,277,391 | Every loaded net annotated                |
| ``hdrm_fast.spef``                        | 41,277,388 |                                           |
|                                           | 41,277,391 |                                           |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm_func_slow.sdc``,                   | 32,074     | No warning, 228 constraints as sign-off   |
| ``hdrm_func_typ.sdc``,                    | 32,495     | read them, port slacks equal to           |
| ``hdrm_func_fast.sdc``                    | 32,074     | sign-off's                                |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm_shift_slow.sdc``,                  | 32,097     | As the functional files                   |
| ``hdrm_shift_typ.sdc``,                   | 32,518     |                                           |
| ``hdrm_shift_fast.sdc``                   | 32,097     |                                           |
+-------------------------------------------+------------+-------------------------------------------+
| ``hdrm_func_slow.lib``,                   | 58,425     | 143 port arcs each, within 4.3, 3.9 and   |
| ``hdrm_func_typ.lib``,                    | 58,425     | 3.7 ps of the block's own timing          |
| ``hdrm_func_fast.lib``                    | 58,428     |                                           |
+-------------------------------------------+------------+-------------------------------------------+
| ``manifest.txt``                          | 1,443      | Size and SHA-256 of the 15 views          |
+-------------------------------------------+------------+-------------------------------------------+

The netlist is written from the final database rather than taken from the
flow's ``6_final.v``, because that file leaves out the 203 antenna diodes
that sign-off's extraction names. Read against it, the SPEF gave 1,133
warnings, 19 nets were only partly annotated and slacks moved by up to
0.6 ns. The read-back of each SDC at each corner, with the netlist and the
SPEF alone, gave these worst port slacks, equal to sign-off's to 1 ps in
every row::

   Mode   Corner Paths          Sign-off  Hand-off Endpoints Apart ps  Result
   func   slow   input setup      2.2990    2.2990        45    0.000  pass
   func   slow   input hold       0.4458    0.4458        41    0.000  pass
   func   slow   output setup     2.4932    2.4932        33    0.000  pass
   func   slow   output hold      0.4982    0.4982        33    0.000  pass
   func   fast   input hold       0.1356    0.1356        41    0.000  pass
   func   fast   output hold      0.1733    0.1733        33    0.000  pass

The timing models were written with no driving cell on the ports. A model
written with the constraints' ``sg13g2_buf_4`` left on the clock port failed
140 of its 143 arcs, with clock-to-output about 57 ps high. The model of
``out_valid`` at 15 fF gives 3.035 / 1.891 / 1.243 ns of clock-to-output at
the slow, typical and fast corner, against 3.039 / 1.894 / 1.246 ns in the
block.

Both read-back checks were shown to fail on the release-1 build. ``make handoff-check-damaged``
planted a changed GDS cell, a renamed LEF pin, a renamed SPEF net, a
renamed port and deleted lines in two SDC files, and the check named every
one. ``make model-check-damaged`` failed a model with one arc moved by 20 ps
and a typical model compared at the slow corner.

3. Worst paths
==============

The excerpts below come from the timing sessions that wrote the hand-off
SDC, on sign-off's extraction of each corner (``build/handoff/reports``).
Each is shortened to the lines that matter.

3.1 Setup, slow corner, func
----------------------------

The worst setup path runs from the interpolator's row parity register into
its difference capture, with +0.191 ns of slack::

   Startpoint: u_ratio_interp/row_parity$_DFF_PN0_
   Endpoint: u_ratio_interp/capture_difference[15]$_SDFF_PN0_
     Fanout    Cap    Slew    Delay    Time
          8 0.2167  1.3653   1.2433  3.2233 ^ u_ratio_interp/row_parity$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
          7 0.0399  0.2655   0.6648  3.8880 ^ u_ratio_interp/place15602/X (sg13g2_buf_1)
          ...                        4.7526 ^ u_ratio_interp/place15599/X (sg13g2_buf_1)
          ...                        9.3688 v u_ratio_interp/capture_difference[15]$_SDFF_PN0_/D
                                    -0.3715  library setup time
                                     0.1913  slack (MET)

A single-strength scan flop drives 217 fF of wire into a chain of four
``buf_1`` stages that the placement repair built, and 2.77 ns pass before
the first gate of the 22-level subtraction. The double-strength twin
(``sg13g2_sdfrbpq_2``) or a copy of the register near each load would
recover several hundred picoseconds.

3.2 Hold, fast corner, func and shift
-------------------------------------

The worst hold path is the same in both modes, from a shadow configuration
register into its active copy, with +0.054 ns of slack::

   Startpoint: u_config/g_shadow[9].value[5]$_DFF_PN0_
   Endpoint: u_config/cfg_ccm[17]$_DFF_PN0_
     0.7947 ^ u_config/g_shadow[9].value[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
     0.9229 v u_config/cfg_ccm[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
     0.9670 ^ u_config/cfg_ccm[17]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                0.0500  clock uncertainty
               -0.0507  clock reconvergence pessimism
               -0.0978  library hold time
                0.0544  slack (MET)

The data path is the launching flop alone (0.128 ns), with no logic. The
capture clock comes through the active configuration gate and three
``buf_16`` levels below it, 0.17 ns after the shadow register's clock,
which sits one gate and two levels from the same tap. The repair on the
routed database works to a hold margin of 0.1 ns in its own view (record
"Hold margin on the routed database"), and sign-off reads 0.054 ns here.

3.3 Port paths
--------------

The worst input setup path is ``in_sof`` into the input register, with
+2.299 ns at the slow corner::

   5.5241 ^ in_sof (in)                                  3.3 ns after the reference clock pin
   6.9126 ^ hold18007/X (sg13g2_dlygate4sd3_1)           1.3884 ns, 147 fF
   7.2779 ^ u_input/sof_q$_DFF_P_/D (sg13g2_sdfrbpq_1)
            2.2990  slack (MET)

The input register stands 1.27 mm east of its west-edge pin, near the
logic that it feeds, and a hold delay cell 0.63 mm from the pin drives most
of that wire. With a zero minimum input delay counted from the mean register
arrival, the path needs delay of its own to cover the hold time and the
uncertainty, and the repair put it there. The worst input hold path is
``scan_in[9]`` at the fast corner in func, with +0.136 ns.

The worst output setup path is ``out_pixel[2]`` from its output register,
with +2.493 ns at the slow corner::

   2.0021 ^ u_output/out_pixel[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   3.2944 ^ u_output/out_pixel[2]$_DFF_PN0_/Q   1.2922 ns, 222 fF
   3.8213 ^ out_pixel[2] (out)
            2.4932  slack (MET)

The output register stands 450 um west of its east-edge pin, next to the
merge stage, and drives the wire to the pin's buffer at single strength. The worst output
hold path is ``scan_out[1]`` at the fast corner, with +0.173 ns.

3.4 Clock sinks
---------------

The earliest and the latest sink set the skew at every corner. The table
gives their arrivals in func mode (late rising edge, ns).

+-----------------+------------------------------------+-------------------------------------+
| Corner          | Earliest register                  | Latest register                     |
+=================+====================================+=====================================+
| slow_1p08V_125C | 1.692 ``u_lb_small1/read_pending`` | 2.236 ``u_config/cfg_ccm[92]``      |
+-----------------+------------------------------------+-------------------------------------+
| typ_1p20V_25C   | 1.080 ``u_lb_small1/read_pending`` | 1.424 ``u_config/cfg_sat_level[7]`` |
+-----------------+------------------------------------+-------------------------------------+
| fast_1p32V_m40C | 0.747 ``u_lb_small1/read_pending`` | 0.969 ``u_config/cfg_sat_level[7]`` |
+-----------------+------------------------------------+-------------------------------------+

The latest sinks are the active configuration registers, behind the
configuration gate's seventh copy and three buffer levels below it. The
earliest is an
ungated control register of the line buffer, on a short branch in the
south-west. The macro clock pins lie between them (1.810 to 2.104 ns at the
slow corner).

4. Skew after routing
=====================

The clock report takes skew as the spread of the late rising arrival over
all 4,145 sinks in mode func. At the slow corner it read 0.399 ns on the
global-route database with the router's estimate and 0.544 ns on the final
layout with sign-off's extraction. Both figures were reproduced sink by
sink, the first from the router's stored guides, on a tree with the same
cells and connections at both stages.

``make skew-compare`` writes every tree pin's arrival at both stages and
compares them. On the release-1 build it gave::

   figure                 5_1_grt   6_final   change
   late min                 1.820     1.692   -0.128
   late max                 2.220     2.236   +0.017
   skew, all sinks          0.399     0.544   +0.145

Most of the growth is at the early end. The 64 latest registers, behind the
seventh copy of u_config's active gate, arrive 0.017 ns later than
estimated. The 662 sinks below clk_htree_0 arrive 0.07 to 0.17 ns earlier,
the 3,483 below clk_htree_1 between 0.09 ns earlier and 0.06 ns later.
Below the shared trunk, which lost 0.055 ns, the late end gained 0.097 ns
up to its tap buffer, 0.061 ns of it as cell delay from heavier loads and
slower slews, and gave 0.024 ns back below the tap. The early end lost
0.038 ns up to its tap buffer and 0.037 ns in its three padding stages.

The estimate uses one resistance and capacitance per layer. Sign-off's
extraction is coupled, 286,896 coupling capacitors scaled with the rest by
a C_UNIT of 1.12 pF, and the timer grounds coupling at full value. Over the
1,667 tree nets it fits 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via,
against 0.63 to 2.0 ohm/um and 2.5 ohm in the estimate. Its capacitance is
a little below the estimate on Metal2 to Metal4 but 0.165 fF/um on Metal5
against 0.091 fF/um, 44% of it coupling. The clk_htree_1 half runs on
Metal5 beside long signal nets and its own branches, while the other half
and the padding chains run short or on Metal2 and Metal3. Routed lengths on
the trunk and H-tree are within 2% of the Steiner lengths.

The table gives the end figures, the five nets that added the most delay
and the one that lost the most on the early path, with wire capacitance,
guide or routed length, and the driver's cell delay plus wire delay.

======================================  =========================  =========================  ==============
Figure or net                           Global route               Routed                     Change
======================================  =========================  =========================  ==============
Late arrival, min (ns)                  1.820                      1.692                      -0.128
Late arrival, max (ns)                  2.220                      2.236                      +0.017
Skew, all sinks (ns)                    0.399                      0.544                      +0.145
Earliest sink                           u_input/valid_q            u_lb_small1/read_pending   1.830 to 1.692
Latest sink                             u_config/cfg_sat_level[7]  u_config/cfg_ccm[92]       2.219 to 2.236
clk_htree_111_net, 857 sinks            32.8 fF, 293 ohm           76.0 fF (52.6 coupling)    +37.0 ps
                                        382 um, M5 M4              412 ohm, 346 um, M5 M4     cell +28.8
clk_htree_101_net, 895 sinks            42.0 fF, 358 ohm           81.2 fF (38.6 coupling)    +27.2 ps
                                        475 um, M5 M4              496 ohm, 448 um, M5 M4     cell +17.3
clk_htree_11_net, 1,694 sinks           73.9 fF, 645 ohm           136.6 fF (85.5 coupling)   +27.1 ps
                                        684 um, M5 M3 M4           519 ohm, 634 um, M3 M5     cell +19.3
clknet_leaf_2_clk_tap_11_net, 54 sinks  62.9 fF, 574 ohm           91.3 fF (33.9 coupling)    +22.7 ps
                                        626 um, M5 M4 M3           648 ohm, 563 um, M3 M5 M2  cell +5.2
u_grid_odd/clk_pad_net17191, SRAM       37.1 fF, 312 ohm           88.2 fF (57.6 coupling)    +21.7 ps
                                        425 um, M5 M4              316 ohm, 400 um, M5 M3     cell +9.1
clk_htree_000_net, 118 sinks            74.1 fF, 753 ohm           46.5 fF (0.1 coupling)     -22.6 ps
                                        518 um, M3 M5 M2           484 ohm, 463 um, M3 M5 M2  cell -5.8
======================================  =========================  =========================  ==============

No change is made for this release. The figures below come from the routed
arrivals and from copies of sign-off's extraction with the coupling of the
chosen nets halved, as double spacing would roughly give. One buf_1 stage,
0.102 ns as routed, on each of the six branches that start before 1.78 ns
gives 0.451 ns, and 16 stages on 15 branches below 1.80 ns give 0.427 ns,
after which hold into them needs a new check at the fast corner. Double
spacing on the three trunk and fourteen H-tree nets gives 0.501 ns alone
and 0.383 ns with that padding. Layer assignment gains nothing, as the four
layers extract to the same resistance, and a stronger leaf buffer neither,
as leaf stages moved by 3 ps on average. The branch balance at CTS pads on
the global-route estimate, so an estimate correlated with the extraction
would keep its padding right after routing.

The comparison of the two stages reads::

   shared path to clk_trunk_2/X: cell -36 ps, wire -19 ps
   late  branch: cell +22 ps, wire +50 ps  (trunk +0/+6, htree +50/+29, tap +11/+1, buffer -15/+14, gate -23/-1, leaf -0/+1)
   early branch: cell -67 ps, wire -16 ps  (trunk +0/-1, htree -14/-8, tap -8/-7, buffer -8/+0, pad -29/+0, pad-leaf -8/+0)

5. Extra DRC rules
==================

A release of a block over 10,000 cells leaves the kit's extra DRC rules
out, and so does the routine configuration. They were run once on the
release-1 layout with a configuration of their own
(``signoff/hdrm_extra_rules.toml``, which leaves ``signoff/hdrm.toml`` as
it is) and their own output folder, while the release run went on::

   signoff run signoff/hdrm_extra_rules.toml --only drc -j 3 --out <own folder>
   PASS  drc          3 of 3 items passed, 4615 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules, against 590 in the routine run, and every
one of its nine marker databases is empty. The same configuration had
passed the same way on the lane1-2 layout (4,721 s). The SRAM macros are the
kit's black boxes, and density was not checked because the GDS holds no
fill.

6. Not checked
==============

The checks below were not part of release-1.

- The hand-off views were read back in OpenSTA, OpenROAD and KLayout only.
- The timing models were checked in the functional mode, with zero input
  slew and the 15 fF output load of the constraints. They carry no OCV and
  no path exception, so the bound from ``rst_n`` to the reset synchroniser
  is not in them.
- The GDS holds no metal fill, and the kit's density rules were not run.
- No flat timing of the block with the chip was run. The port paths were
  held only to the budgets of the constraints.
