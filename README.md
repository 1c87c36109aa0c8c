# Loei-HDRM

Loei-HDRM (`hdrm`) is the split-pixel HDR combiner of a 3-megapixel automotive
image sensor. It corrects the small photodiode sample with a 3x3 colour
matrix, scales it to the large photodiode with a ratio interpolated from a
per-tile grid, and merges both samples with noise-optimal weights into a
20-bit linear pixel, two pixels a cycle. Per-tile statistics feed an estimator
that refreshes the grid every frame. The block is one flat hardened level in
IHP SG13G2 at 120 MHz with six single-port SRAMs.

![Final layout](runs/hdrm_final.png)

The block is **not signed off**. `make signoff` takes it from a clean
checkout through every stage to GDS and runs the `signoff` command in both
modes at the slow, typical and fast corners, and the project's own checks.
The last such run (route-4) passed 27 of the command's checks, DRC and LVS
included, and every own check. It met setup at every corner and Liberty's
slew limits, and missed hold at the fast corner by 0.030 ns on six SRAM data
inputs and the load limits on four pins at the grid SRAMs. Each miss stands
in `signoff/pending` with its figure and cause, so the command's verdict is
SIGNOFF OPEN. `runs/signoff.csv` holds the figures that the command wrote
with `--record` in that run.

The RTL is frozen (specification, section 14), with the die fixed at
2,205.60 x 1,470.42 um.

## Targets and results

Every figure below comes from run route-4 of the run table in
`runs/runs.rst` (`make signoff` at commit `c5cab59`), unless the row names
another run.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | 11 runs pass | 11 of 11 pass, on RTL and on both netlists | `signoff` bench, gatesim |
| Throughput | 2.0 pixels a cycle | 2.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines, 99.7% branches (one branch, below) | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | `signoff` mutants |
| Control outputs known after reset | no X (four-state) | none unknown | `make xcheck` (Icarus) |
| Cells | about 32,000 planned, 64,000 ceiling | 63,815 in the synthesized netlist as `signoff` counts them; 55,342 without synthesis buffers | `signoff` size; `make synth` |
| Utilization at the floorplan | 53% | 52.99% | `make check-floorplan` |
| Outline | 1.5:1, fixed at RTL freeze | 2,205.60 x 1,470.42 um, aspect 1.49998 | `make check-floorplan` |
| Setup, every corner, both modes | no negative slack | +0.125 ns func slow; met everywhere | `signoff` slack |
| Hold, every corner and mode | no negative slack | -0.030 ns func fast (6 endpoints, SRAM `A_DIN`); shift met | `signoff` slack (missed) |
| Slew, load and fanout | Liberty's limits | slew and fanout met; load over on 4 pins at the slow corner, 2 typical, 1 fast | `signoff` electrical (missed) |
| Clock insertion delay | 2.7 ns | 2.310 slow, 1.476 typical, 1.011 fast | `make clock-check` |
| Clock skew, all sinks | 0.6 ns | 0.491 slow, 0.311 typical, 0.205 fast | `make clock-check` |
| Clock-pin slew, typical corner | 150 ps | 121 ps (clock branch of `u_grid_odd`) | `signoff` clocks, `make clock-check` |
| Flops behind clock gates | 90% | 99.11% (5,688 of 5,739) | `make gating-check` |
| Scan chains | 10, at most 600 flops | 10 of 573 to 574, each flushed in the final netlist | `make scan-check SCAN_STAGE=6_final` |
| DRC, LVS, antennas, routing | clean | clean (DRC without the kit's extra rules; route-1 also passed those) | `signoff` drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.04% (0.46 mV), fed at the TopMetal1 pins | `signoff` ir |
| Idle power | 15% of full load | 11.8% (7.36 mW) | `make power` |
| Low-light power | 65% of full load | 52.3% (32.75 mW) | `make power` |

The power figures are standard-cell power at the typical corner from each
workload's own gate-level run on the final netlist with extracted parasitics
(`runs/power.rst`, with the activity behind each). Full load is 62.59 mW of standard-cell power and 79.80 mW in all.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own test, regenerates the bench cases and compares them
with the committed ones, runs the four-state reset check (`make xcheck`),
runs `signoff run signoff/hdrm.toml --only lock,design,bench,coverage,mutants`,
takes the flow through detailed placement with the early sign-off and the
floorplan check (`make ci-flow`), and flushes a pattern through every scan
chain of the placed netlist (`make scan-check`).

    make signoff

builds every stage to GDS under `build/flow` (synthesis, floorplan,
placement, clock tree, global and detailed route, the repair on the routed
database, finishing and GDS), runs `signoff run signoff/hdrm.toml` with
`--record`, and then the own checks: scan flush of the final netlist, clock
insertion delay and skew at three corners in both modes (`make
clock-check`), gated-flop share (`make gating-check`), the four-state reset
check, the floorplan check and the three power workloads with their ratios
(`make power`). From an empty build folder (run clean-1) the whole of it
took 100 minutes on eight threads, 61 of them in detailed routing and the
repair on the routed database. `make handoff`
gathers GDS, abstract LEF, a timing model for each corner, netlist, SPEF and
SDC in `build/handoff`, `make image` draws the layout picture, and `make grt-correlation` compares
each net's global-route load estimate with the extraction of the detailed
route (record "Global-route margins"). The
timing models are written one corner a session from the flow's SDC and the
flow's nominal extraction, and the SPEF files are sign-off's.

Run clean-1 was one `make signoff` in a fresh clone with an empty build
folder (commit `a58e811`); it reproduced run route-3's figures exactly. Run
route-4 rebuilt the stages from the global route on in the build folder of
route-3.

A stage is rebuilt when the content of its inputs changes. The thread count
is part of every stage key, because runs repeat exactly only at one count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Top-level testbench |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases (written by `model/generate_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the block's own flow Tcl |
| `scripts/` | Project checks outside `signoff` |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, design review |
| `runs/` | Run records and the layout picture |

## Open items

- Hold at the fast corner misses by 0.030 ns on six data inputs of
  `u_lb_small1`. The repair on the routed database reaches +0.015 ns in its
  own view, and the route after it and the fast corner's lower extraction
  take the rest (record "Global-route margins").
- Load exceeds the limits on four pins at the slow corner: two outputs of
  the grid capture registers (335 and 330 fF against 300) and two `A_DOUT`
  pins of `u_grid_even` (83 and 74 fF against the SRAM's 64 fF). Placement
  left some capture registers up to 320 um from their SRAM pins. Moving
  them to their pins after global placement cured those two pins but lost
  setup, slew and clock-pin slew elsewhere (runs route-5 and route-5b,
  record "Capture registers at the SRAM pins"), so it was not adopted.
- The global-route stage repairs with margins of 45% on slew and load,
  taken from the measured ratio of extracted to estimated load on long nets
  (`make grt-correlation`). Its hold margin stays at 0.05 ns.
- Cell count is 55,342 without synthesis buffers (63,815 as `signoff`
  counts the synthesized netlist, against its ceiling of 64,000), mostly in
  the merge. One lane comes nearest the planned 32,000 (33,290 cells), but it
  halves the throughput below the 2.0 pixels a cycle that the sign-off goal
  and the specification require, so two lanes are kept (specification,
  section 13).
- Routine sign-off runs leave out the kit's extra DRC rules, as a release of
  a block over 10,000 cells does. Run route-1 passed them; route-3 and
  route-4 were not held to them.
- The IR drop is fed at every TopMetal1 supply pin of the block, which is
  how the chip's TopMetal2 will reach it; the drop inside the chip's grid is
  not included.
- One control mutant survives: the interpolator's `odd_valid` without its
  reset. It follows a reset flag one cycle later and only loads registers
  that are reloaded before use, so no bench run can see it. This rests on
  reasoning, not a proof.
- The bench never raises `test_mode`, so the reset synchroniser's test
  bypass is the one uncovered branch of the RTL. The scan flush runs in test
  mode on the netlist, but without delays, so it shows connectivity only.
- The SRAM Liberty views give `A_DOUT` a maximum capacitance of 6.4e-14 pF,
  which the flow corrects in a run-time copy to 64 fF. Sign-off holds the
  pins to 64 fF as well (two misses in route-4, above).
- The power figures rest on a zero-delay simulation, so glitch power is not
  counted, and only the typical corner is reported.
