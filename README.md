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

## Status

Release 2.0 is signed off. It is release 1.0's netlist, floorplan and pins,
placed, clocked and routed again as the flow variant `rev2`, with the
interface registers at their pins, a data slew bound, margins from the flow
itself, spare cells and decap, and chip integration can drop it in where
release 1.1 stands, since its pins are the same. Run release-3 built it
from a clean clone of commit `722b5dd` and failed sign-off on one clock
buffer over the fanout limit. Run release-3b, `make signoff` at commit
`8f9abe8` in the same clone after the routed repair learnt to split such a
buffer, rebuilt the stages from that repair on and gave SIGNOFF PASS with
every own check passing (record "Release 2.0"). Release 1.1 is the previous
release. `make signoff-1.1` rebuilds it with release 1.0, and at commit
`722b5dd` it reproduced both of their databases byte for byte with SIGNOFF
PASS on each.

## Targets and results

Every figure comes from run release-3b ([run table](runs/runs.rst)) unless
the row says otherwise, with release 1.1's from run release-2 beside it.
Release 2.0's own targets come first.

| Release 2.0 target | Bound | Release 1.1 | Release 2.0 | Check |
|---|---|---|---|---|
| Interface cells from their pin | 100 um | 1,334.5 um (`in_large[3]` register) | 86.3 um (a port buffer); registers 76.3 um | `make io-check` |
| Output drive | buffer or double strength | port buffers | port buffers | `make io-check` |
| Data slew, every pin, corner and mode | 1.0 ns | 131 nets over at the slow corner | none over | `signoff` electrical with `max_slew_ns`, `make slew-report` |
| Setup, func, slow corner | +0.300 ns | +0.517 | +0.861 | `signoff` goal |
| Hold, fast corner, func and shift | +0.100 ns | +0.118, +0.118 | +0.138, +0.138 | `signoff` goals |
| Flow against sign-off, worst 100 setup and hold endpoints a mode | 20 ps | | 0.0 ps | `make rev2-correlation` |
| Clock skew, all sinks, func | 0.450 slow, 0.344 typical, 0.222 fast | 0.401, 0.262, 0.172 | 0.446, 0.291, 0.201 | `make clock-check` |
| Clock insertion delay | 2.7 ns at every corner | 2.202, 1.401, 0.953 | 2.323, 1.479, 1.006 | `make clock-check` |
| Spare cells | about 1% of the logic, clusters 200 um apart | none | 400 in 80 clusters, 0.90% of the placed function cells, 1.20% of the synthesized logic | `make spare-check` |
| Decap | in the free rows, before detailed routing | none | 55,882 cells, 692,709 um2 | `make cell-report`; `signoff` drc |
| Idle power | 15% of full load | 12.6% slow, 12.8% typical | 12.4% slow, 12.7% typical | `make power` |
| Low-light power | 65% of full load | 56.2% slow, 56.4% typical | 55.5% slow, 55.7% typical | `make power` |
| Ports, pins, pin order, outline | unchanged from release 1.0 | unchanged | unchanged | `signoff` frozen |

Every other target holds as before. Power is standard-cell power from each
workload's gate-level run (integration notes, section 7).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 12 of 12 runs pass (15 items), on RTL and on both netlists | `signoff` bench, gatesim |
| Throughput | 1.0 pixel a cycle | 1.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, open) | `signoff` mutants |
| Control outputs known after reset, test-mode reset included | no X (four-state) | none unknown | `make xcheck` (Icarus), on the RTL |
| Equivalence with the synthesized netlist | every point | passed | `signoff` equiv |
| Cells | about 32,000 planned, 64,000 ceiling | 33,265 logic cells, 35,100 as `signoff` counts the synthesized netlist, 4,193 flops | `signoff` size |
| Utilization at the floorplan | 53% | 53.13% | `make check-floorplan` |
| Outline | 1.5:1, fixed at RTL freeze | 1,990.08 x 1,326.78 um, aspect 1.49993 | `make check-floorplan` on the final database |
| Setup, every corner, both modes | no negative slack | +0.861 ns func slow; met everywhere | `signoff` slack |
| Hold, every corner and mode | no negative slack | +0.138 ns func and shift fast | `signoff` slack |
| Slew, load and fanout | Liberty's limits | met at every corner | `signoff` electrical |
| Clock insertion delay | 2.7 ns | 2.323 slow, 1.479 typical, 1.006 fast | `make clock-check` |
| Clock skew, all sinks | 0.6 ns | 0.446 slow, 0.291 typical, 0.201 fast | `make clock-check` |
| Clock-pin slew, typical corner | 150 ps | 117 ps at the SRAM and register clock pins, 79 ps at the worst register as `signoff` reads it; 165 ps at the inputs of two bank buffers inside the tree (open) | `signoff` clocks, `make clock-check` |
| Flops behind clock gates | 90% | 98.77% (4,088 of 4,139, the 80 spare flops left out) | `make gating-check` |
| Scan chains | 10, at most 600 flops | 10 of 413 to 414, each flushed in the final netlist | `make scan-check` |
| DRC, LVS, antennas, routing | clean | clean, and the kit's extra DRC rules clean on the same layout | `signoff` drc, lvs, antenna, routing; `signoff/hdrm_extra_rules.toml` |
| Static IR drop | 3% per rail | 0.04%, fed at the TopMetal1 pins | `signoff` ir |

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2
kit in `$PDK_ROOT`. `make mutant-proof` also needs SymbiYosys with Z3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: model test, bench cases, net and four-state checks, `signoff` bench, coverage, mutants and faults, the flow of releases 1.0 and 2.0 to detailed placement with the early sign-off, floorplan and interface-register checks, scan flush |
| `make signoff` | Release 2.0: release 1.0's netlist, floorplan and pins, the `rev2` stages to GDS, `signoff` with `signoff/hdrm_rev2.toml` and every own check |
| `make signoff-1.1` | Release 1.0 to GDS, the ECO on it, `signoff` on both and the own checks on both, as release 1.1 was signed off |
| `make handoff` | Views of release 2.0's database for chip integration in `build/handoff`, each read back |
| `make margin` | Release 1.1's timing ECO alone, on a built base and its sign-off run |
| `make clock-check`, `make gating-check`, `make power`, `make scan-check`, `make xcheck`, `make io-check`, `make spare-check`, `make rev2-correlation` | Own checks of what `signoff` does not measure |
| `make image` | The layout picture above |
| `make mutant-proof` | Equivalence search on the surviving control mutant |

The implementation flow ([doc/flow.rst](doc/flow.rst)) describes every
target, the folders of the repository and the stage keys.

## Closed and open

Release 2.0 closes R26, interface registers far from their pins (now at
most 76.3 um away), R27, the ECO's targets missing from its sign-off
configuration (both configurations now hold them as goals), R28, a base
flow that repaired on lighter parasitics than sign-off's (release 2.0's
flow holds +0.861 ns of setup and +0.138 ns of hold by itself, with no data
net over 1.0 ns), and R29, a README that was not short, as the design
review gives in its section 5. The plan review's findings R30 to R37 are
fixed (design review, section 6). Release 1.1's ECO had closed R23 to R25.

Nothing that sign-off or the own checks measure is open. These remain.

- The clock balance sized one bank buffer down to `buf_1`, whose two loads
  see 165 ps of slew at the typical corner inside the tree, while every
  register and SRAM clock pin stays at 117 ps or less (79 ps at the worst
  register, as `signoff` reads it). The split of the
  clock buffer over the fanout limit sits in the routed repair, where it
  belongs in the clock stage (record "Release 2.0", sections 5.3 and 5.4).
- One control mutant, `odd_valid` without its reset, survives and is not
  proved harmless (implementation flow, section 7).
- Idle power rests on the energy of the tree ahead of the bank gates,
  because a second gate level broke the 2.7 ns insertion limit (record
  "First pass at one lane", section 3).
- Left to the chip or not checked: IR drop inside the chip's grid, metal
  fill and density, glitch power, flat timing with the chip (integration
  notes, section 8), the kit's `A_DOUT` limit and what the timing models
  leave out (section 6 there), and read-back of the hand-off views beyond
  OpenSTA, OpenROAD and KLayout (record "Release 2.0", section 8).
