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

This is **release 1.0**, and the block is **signed off**. Run release-1
built it from a clean clone of commit `5fe0216` with an empty build folder.
`make signoff` took it through every stage to GDS, ran the `signoff`
command in both modes at the slow, typical and fast corners, and ran the
project's own checks. `make handoff` then wrote the views for chip
integration and read each of them back, and `signoff run
signoff/hdrm.toml --release` judged the same build. Both verdicts were
SIGNOFF PASS (30 checks passed in the first, 31 in the release run), and
every own check passed, the three power workloads at both power corners
among them. The kit's extra DRC rules, run once on the release layout with
a configuration of their own, found no marker. `signoff/pending` is empty, and `runs/signoff.csv`
holds the figures that the command wrote with `--record` in that run. The
record "Release 1.0" (`runs/release_1_0.rst`) gives the run, the hand-off
views, the worst paths and what was not checked, and
`doc/integration.rst` what chip integration needs.

The RTL is frozen at one lane (specification, section 14), with the die
fixed at 1,990.08 x 1,326.78 um (2,640,398 um2).

## Targets and results

Every figure below comes from run release-1 of the run table in
`runs/runs.rst` (`make signoff` at commit `5fe0216` in a fresh clone with an
empty build folder), unless the row names another run. Its database is
byte for byte that of the earlier run lane1-2, and so are its figures.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 12 of 12 runs pass (15 items), on RTL and on both netlists | `signoff` bench, gatesim |
| Throughput | 1.0 pixel a cycle | 1.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, below) | `signoff` mutants |
| Control outputs known after reset, test-mode reset included | no X (four-state) | none unknown | `make xcheck` (Icarus) |
| Cells | about 32,000 planned, 64,000 ceiling | 33,265 logic cells, 35,100 as `signoff` counts the synthesized netlist, 4,193 flops | `signoff` size |
| Utilization at the floorplan | 53% | 53.13% | `make check-floorplan` |
| Outline | 1.5:1, fixed at RTL freeze | 1,990.08 x 1,326.78 um, aspect 1.49993 | `make check-floorplan` |
| Setup, every corner, both modes | no negative slack | +0.191 ns func slow; met everywhere | `signoff` slack |
| Hold, every corner and mode | no negative slack | +0.054 ns func and shift fast | `signoff` slack |
| Slew, load and fanout | Liberty's limits | met at every corner | `signoff` electrical |
| Clock insertion delay | 2.7 ns | 2.236 slow, 1.424 typical, 0.969 fast | `make clock-check` |
| Clock skew, all sinks | 0.6 ns | 0.544 slow, 0.344 typical, 0.222 fast | `make clock-check` |
| Clock-pin slew, typical corner | 150 ps | 111 ps on the tree's pins, 52 ps at the clock pins as `signoff` reads them | `make clock-check`, `signoff` clocks |
| Flops behind clock gates | 90% | 98.77% (4,088 of 4,139) | `make gating-check` |
| Scan chains | 10, at most 600 flops | 10 of 413 to 414, each flushed in the final netlist | `make scan-check SCAN_STAGE=6_final` |
| DRC, LVS, antennas, routing | clean | clean, and the kit's extra DRC rules clean on the same layout | `signoff` drc, lvs, antenna, routing; `signoff/hdrm_extra_rules.toml` |
| Static IR drop | 3% per rail | 0.04% (0.51 mV), fed at the TopMetal1 pins | `signoff` ir |
| Idle power | 15% of full load | 12.7% slow (4.03 mW), 12.9% typical (4.99 mW) | `make power` |
| Low-light power | 65% of full load | 56.2% slow (17.85 mW), 56.5% typical (21.91 mW) | `make power` |

The power figures are standard-cell power from each workload's own
gate-level run on the final netlist with extracted parasitics, at the slow
and the typical corner (`runs/power.rst`, with the activity behind each).
Full load is 31.73 mW of standard-cell power at the slow corner and 38.81 mW
at the typical one (48.36 mW in all there, with the SRAMs).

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
empty home folder it passed in about eight minutes at commit `5fe0216`
(7 passed). The `faults` check plants a unit clock declared after the
generate blocks that use it (`tests/faults/undriven_unit_clock.patch`) and
expects `make net-check` to fail on it.

    make signoff

builds every stage to GDS under `build/flow` (synthesis, floorplan,
placement, clock tree, global and detailed route, the repair on the routed
database, finishing and GDS), runs `signoff run signoff/hdrm.toml` with
`--record`, and then the own checks: scan flush of the final netlist, clock
insertion delay and skew at three corners in both modes (`make
clock-check`), gated-flop share (`make gating-check`), the four-state reset
check, the floorplan check and the three power workloads at the slow and
the typical corner with their ratios (`make power`). From an empty build
folder (run release-1) the whole of it took 61 minutes on eight threads, 36
of them in detailed routing and the repair on the routed database.

`make handoff` writes the views for chip integration into `build/handoff`
and reads each of them back (doc/integration.rst, section 6): GDS, abstract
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
| `scripts/` | Project checks outside `signoff`, hand-off views and their read-back |
| `formal/` | Equivalence set-up for the surviving mutant |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run records and the layout picture |

## Closed and open at release 1.0

Closed for this release, each with its entry in the design review
(`doc/design_review.rst`, section 3):

- The hand-off SDC files stand alone. Each mode's SDC is written at each
  corner from a timing session of the final database, with the port budgets
  resolved to a register clock pin, and read back with the netlist and
  SPEF alone gives sign-off's port slacks (R17).
- The timing models are functional, one a corner, from sign-off's
  extraction with no driving cell on the ports, and every port arc is
  within 4.3 ps of the block's own timing (R18).
- The worst paths and the clock sinks that set the skew are on record
  (record "Release 1.0", section 3) (R19).
- The kit's extra DRC rules ran once on the release layout
  (`signoff/hdrm_extra_rules.toml`): 862 rules, no marker (R20).
- CI fails on an implicit or undriven net in the elaborated RTL, and a
  sign-off fault shows it catching the faulty unit clock of the first
  one-lane attempt (R21).
- The growth of slow-corner skew after routing, from 0.399 to 0.544 ns, is
  explained in the record "Release 1.0", section 4, with what would recover
  it (R22).

Open. Nothing that sign-off or the own checks measure is open. The items
below are margins, weaknesses or checks that were not made.

- Slow-corner skew is 0.544 ns against the 0.6 ns limit. Sign-off's
  coupled extraction slowed the Metal5 branches of one half of the H-tree
  and sped up the short branches that the tree builder had padded on the
  global-route estimate.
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
