# Loei-HDRM

Loei-HDRM (`hdrm`) is the split-pixel HDR combiner of a 3-megapixel automotive
image sensor. It corrects the small photodiode sample with a 3x3 colour
matrix, scales it to the large photodiode with a ratio interpolated from a
per-tile grid, and merges both samples with noise-optimal weights into a
20-bit linear pixel, one pixel a cycle (30 frames a second). Per-tile
statistics feed an estimator that refreshes the grid every frame. The block
is one flat hardened level in IHP SG13G2 at 120 MHz with six single-port
SRAMs.

![Final layout](runs/hdrm_final.png)

This is **release 1.1**, and the block is **signed off**. Release 1.1 is
release 1.0 with a timing ECO on its routed database (`eco/margin.tcl`),
which buys back margin in clock skew, hold and setup without a new
placement. Run release-2 built it from a clean clone of commit `3ba8315`
with an empty build folder. `make signoff` rebuilt release 1.0 through every
stage to GDS, byte for byte, ran the `signoff` command on it in both modes
at the slow, typical and fast corners with the project's own checks, then
ran the ECO and signed off its result with `signoff/hdrm_margin.toml`, whose
`[frozen]` table holds it to release 1.0's logic, ports, pins, outline and
placement. `make handoff` then wrote the views of the ECO's database for
chip integration and read each of them back, and `signoff run
signoff/hdrm_margin.toml --release` judged the same build. Every verdict
was SIGNOFF PASS (30 checks on release 1.0, 31 on the ECO, 32 in the
release run), and every own check passed. The kit's extra DRC
rules, run once on the ECO's layout (trial margin-3, whose database is
release-2's byte for byte) with a configuration of their own, found no
marker. `signoff/pending` is empty. The record "Release 1.1"
(`runs/release_1_1.rst`) gives the run, the ECO, a comparison with release
1.0, the worst paths and what was not checked, and `doc/integration.rst`
what chip integration needs.

Release 1.0 (commit `5fe0216`, record "Release 1.0") is the base that the
flow's stages build, and `make` still builds it unchanged as the variant
`base`. The ECO is the variant `margin` on top of it.

The RTL is frozen at one lane (specification, section 14), with the die
fixed at 1,990.08 x 1,326.78 um (2,640,398 um2).

## Targets and results

Every figure below comes from run release-2 of the run table in
`runs/runs.rst` (`make signoff` at commit `3ba8315` in a fresh clone with an
empty build folder), on the ECO's database unless the row says otherwise.

The ECO's own targets come first, with release 1.0's figures beside them.

| ECO target | Bound | Release 1.0 | Release 1.1 | Check |
|---|---|---|---|---|
| Clock skew, all sinks, func | 0.450 slow, 0.344 typical, 0.222 fast | 0.544, 0.344, 0.222 | 0.401, 0.262, 0.172 | `make clock-check` with the ECO's bounds |
| Clock insertion delay | 2.7 ns at every corner | 2.236, 1.424, 0.969 | 2.202, 1.401, 0.953 | `make clock-check` |
| Hold, fast corner | +0.100 ns in func and shift | +0.054, +0.054 | +0.118, +0.118 | `signoff` slack |
| Setup, slow corner | +0.300 ns in func, shift met | +0.191, +3.456 | +0.517, +3.457 | `signoff` slack |
| Idle power | 15% of full load | 12.7% slow, 12.9% typical | 12.6% slow, 12.8% typical | `make power` on the ECO netlist |
| Low-light power | 65% of full load | 56.2% slow, 56.5% typical | 56.2% slow, 56.4% typical | `make power` on the ECO netlist |
| Logic, ports, pins, pin order, outline, placement | unchanged from release 1.0 | | unchanged; 384 cells added, 3 resized, none moved or removed | `signoff` frozen |

Every other target holds as release 1.0 has it.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 12 of 12 runs pass (15 items), on RTL and on both netlists | `signoff` bench, gatesim |
| Throughput | 1.0 pixel a cycle | 1.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, below) | `signoff` mutants |
| Control outputs known after reset, test-mode reset included | no X (four-state) | none unknown | `make xcheck` (Icarus), on the RTL |
| Equivalence with the synthesized netlist | every point | passed, ECO netlist and base | `signoff` equiv |
| Cells | about 32,000 planned, 64,000 ceiling | 33,265 logic cells, 35,100 as `signoff` counts the synthesized netlist, 4,193 flops | `signoff` size |
| Utilization at the floorplan | 53% | 53.13% | `make check-floorplan` |
| Outline | 1.5:1, fixed at RTL freeze | 1,990.08 x 1,326.78 um, aspect 1.49993 | `make check-floorplan` on the ECO's database |
| Setup, every corner, both modes | no negative slack | +0.517 ns func slow; met everywhere | `signoff` slack |
| Hold, every corner and mode | no negative slack | +0.118 ns func and shift fast | `signoff` slack |
| Slew, load and fanout | Liberty's limits | met at every corner | `signoff` electrical |
| Clock insertion delay | 2.7 ns | 2.202 slow, 1.401 typical, 0.953 fast | `make clock-check` |
| Clock skew, all sinks | 0.6 ns | 0.401 slow, 0.262 typical, 0.172 fast | `make clock-check` |
| Clock-pin slew, typical corner | 150 ps | 131 ps on the tree's pins, 51 ps at the clock pins as `signoff` reads them | `make clock-check`, `signoff` clocks |
| Flops behind clock gates | 90% | 98.77% (4,088 of 4,139) | `make gating-check` |
| Scan chains | 10, at most 600 flops | 10 of 413 to 414, each flushed in the ECO's netlist | `make scan-check` |
| DRC, LVS, antennas, routing | clean | clean, and the kit's extra DRC rules clean on the same layout | `signoff` drc, lvs, antenna, routing; `signoff/hdrm_extra_rules.toml` |
| Static IR drop | 3% per rail | 0.04% (0.51 mV), fed at the TopMetal1 pins | `signoff` ir |

The power figures are standard-cell power from each workload's own
gate-level run on the ECO's netlist with extracted parasitics, at the slow
and the typical corner (`runs/power_margin.rst`, with the activity behind
each and the change from release 1.0). Full load is 31.81 mW of
standard-cell power at the slow corner and 38.91 mW at the typical one
(48.46 mW in all there, with the SRAMs), 0.25% more than release 1.0's. Low
light rose 0.16% and idle fell 0.5%.

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2
kit in `$PDK_ROOT`. `make mutant-proof` also needs SymbiYosys with Z3.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own test, regenerates the bench cases and compares them
with the committed ones, fails on an implicit or undriven net in the
elaborated RTL (`make net-check`), runs the four-state reset check (`make xcheck`),
runs `signoff run signoff/hdrm.toml --only lock,design,bench,coverage,mutants,faults`,
takes the flow through detailed placement with the early sign-off and the
floorplan check (`make ci-flow`), and flushes a pattern through every scan
chain of the placed netlist (`make scan-check`). From a clean clone with an
empty home folder it passed in about ten minutes at commit `d71c7e7`
(7 passed). The `faults` check plants a unit clock declared after the
generate blocks that use it (`tests/faults/undriven_unit_clock.patch`) and
expects `make net-check` to fail on it.

    make signoff

builds every stage of release 1.0 to GDS under `build/flow` (synthesis,
floorplan, placement, clock tree, global and detailed route, the repair on
the routed database, finishing and GDS), runs `signoff run
signoff/hdrm.toml` with `--record`, and then the own checks: scan flush of
the final netlist, clock insertion delay and skew at three corners in both
modes (`make clock-check`), gated-flop share (`make gating-check`), the
four-state reset check, the floorplan check and the three power workloads at
the slow and the typical corner with their ratios (`make power`). It then
runs the ECO (`make margin`) on that database with sign-off's parasitics of
it, `signoff run signoff/hdrm_margin.toml` with `--record`, and the own
checks again on the ECO's result, with the ECO's skew bounds and the power
change from release 1.0. From an empty build folder (run release-2) the
whole of it took 125 minutes on eight threads, 17 of them in the ECO, while
two other runs shared the machine.

`make handoff` writes the views of the ECO's database for chip integration
into `build/handoff` and reads each of them back (doc/integration.rst, section 6): GDS, abstract
LEF, netlist, sign-off's SPEF of each corner, the SDC of each mode and
corner written by `write_sdc` from a timing session of the final database
(the port budgets resolved to a register clock pin, no file sourced), a
functional timing model of each corner written in a session of its own
without driving cells, and a manifest of sizes and SHA-256 sums. The
read-back fails on a view that can't be read or leaves an object unmatched,
and on port slacks that differ from sign-off's by more than 1 ps; `make
model-check` holds every port arc of each model to the block's own timing
within 1% or 5 ps. `make handoff-check-damaged` and `make
model-check-damaged` show both checks failing on damaged copies.

`make image` draws the layout picture. Two targets compare the flow's view with sign-off's on a built design: `make
grt-correlation` each net's global-route load against its extraction (record
"Global-route margins"), and `make hold-correlation` each hold endpoint at
the fast corner on the flow's and on sign-off's extraction (record "Hold
margin on the routed database"). `make skew-compare` compares
every clock sink's arrival at global route with the routed one. `make
mutant-proof` checks the surviving control mutant against the design
(below).

A stage is rebuilt when the content of its inputs changes. The thread count
is part of every stage key, because runs repeat exactly only at one count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Top-level testbench and the four-state reset check |
| `model/` | Bit-exact reference model and the case generator |
| `tests/cases/` | Generated bench cases (written by `model/generate_cases.py`) |
| `tests/faults/` | Planted faults that the `signoff` faults check expects a test to catch |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the block's own flow Tcl |
| `eco/` | The timing ECO of release 1.1 and its settings |
| `scripts/` | Project checks outside `signoff`, hand-off views and their read-back |
| `formal/` | Equivalence set-up for the surviving mutant |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run records and the layout picture |

## Closed and open at release 1.1

Closed by the ECO, each with its entry in the design review
(`doc/design_review.rst`, section 4):

- The worst setup path started at a single-strength scan flop that drove
  217 fF at 1.365 ns of slew. The flop now has its double-strength twin, its
  path +0.799 ns, and the block's worst setup path +0.517 ns (R23).
- Hold at the fast corner is repaired on sign-off's parasitics and mended on
  an extraction of the routed ECO, and sign-off reads +0.118 ns in both
  modes instead of +0.054 ns (R24).
- Slow-corner skew is 0.401 ns instead of 0.544 ns. Two H-tree buffers
  ahead of the earliest sinks were sized down, and hold into the sinks that
  they slowed was repaired with the rest (R25).

Open. Nothing that sign-off or the own checks measure is open. The items
below are margins, weaknesses or checks that were not made.

- The `in_sof` input register stands 1.27 mm from its west pin behind a hold
  delay cell that drives 147 fF, and the worst output register 450 um from
  its east pin at single strength (R26). Port slacks are +2.3 and +2.5 ns,
  but the interface rests on long internal wires. The ECO keeps the
  placement. The next base-layer revision should place the input and output
  registers along their edges in a placement region, with the hold delay at
  the register, and give the output registers the double-strength flop or a
  buffer at the pin.
- One control mutant survives: the interpolator's `odd_valid` without its
  reset. No bench run within the specification shows it. `make
  mutant-proof` found a difference only after a test-mode reset followed by
  a short line, whose pixels the specification leaves undefined. For
  streams without short lines a bounded check passed 30 cycles deep, and
  the unbounded proof stayed undecided within an hour, so the survivor is
  listed, not proved harmless.
- A second gate level ahead of whole units, tried for idle power, cost
  0.47 ns of insertion delay and broke the 2.7 ns limit (runs fp4 to fp6),
  so idle power is held by the energy of the tree ahead of the bank gates
  instead (record "First pass at one lane").
- The IR drop is fed at every TopMetal1 supply pin of the block, which is
  how the chip's TopMetal2 will reach it; the drop inside the chip's grid is
  not included.
- The SRAM Liberty views give `A_DOUT` a maximum capacitance of 6.4e-14 pF,
  which the flow corrects in a run-time copy to 64 fF. Sign-off holds the
  pins to 64 fF as well, and a chip-level session that reads the kit's
  views unchanged sees every `A_DOUT` over its limit.
- The power figures rest on a zero-delay simulation, so glitch power is not
  counted.
- The timing models carry no on-chip variation and no path exception, so
  the bound from `rst_n` to the reset synchroniser is not in them. They were
  checked at zero input slew and the constraints' 15 fF output load.
- The hand-off views were read back in OpenSTA, OpenROAD and KLayout only.
- The GDS holds no metal fill, and the kit's density rules were not run on
  the block.
