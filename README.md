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

Release 1.1 is signed off. It is release 1.0 with a timing ECO on its
routed database, and run release-2 built it from a clean clone of commit
`3ba8315`, with SIGNOFF PASS on release 1.0, on the ECO and in the release
run (record "Release 1.1"). Release 1.0 still rebuilds unchanged as the
flow variant `base`, and the ECO is the variant `margin`. Release 2.0 is
being built as the variant `rev2` and is not signed off yet.

## Targets and results

Every figure comes from run release-2 ([run table](runs/runs.rst)), on the
ECO's database unless the row says otherwise. The ECO's own targets come
first, with release 1.0's figures beside them.

| ECO target | Bound | Release 1.0 | Release 1.1 | Check |
|---|---|---|---|---|
| Clock skew, all sinks, func | 0.450 slow, 0.344 typical, 0.222 fast | 0.544, 0.344, 0.222 | 0.401, 0.262, 0.172 | `make clock-check` with the ECO's bounds |
| Clock insertion delay | 2.7 ns at every corner | 2.236, 1.424, 0.969 | 2.202, 1.401, 0.953 | `make clock-check` |
| Hold, fast corner | +0.100 ns in func and shift | +0.054, +0.054 | +0.118, +0.118 | `signoff` slack |
| Setup, slow corner | +0.300 ns in func, shift met | +0.191, +3.456 | +0.517, +3.457 | `signoff` slack |
| Idle power | 15% of full load | 12.7% slow, 12.9% typical | 12.6% slow, 12.8% typical | `make power` on the ECO netlist |
| Low-light power | 65% of full load | 56.2% slow, 56.5% typical | 56.2% slow, 56.4% typical | `make power` on the ECO netlist |
| Logic, ports, pins, pin order, outline, placement | unchanged from release 1.0 | | unchanged; 384 cells added, 3 resized, none moved or removed | `signoff` frozen |

Every other target holds as release 1.0 has it. Power is standard-cell
power from each workload's gate-level run (integration notes, section 7).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 12 of 12 runs pass (15 items), on RTL and on both netlists | `signoff` bench, gatesim |
| Throughput | 1.0 pixel a cycle | 1.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, open) | `signoff` mutants |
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

The ECO of release 1.1 closed R23, a single-strength flop at the start of
the worst setup path (now +0.517 ns), R24, hold at the fast corner
(+0.118 ns, was +0.054 ns), and R25, slow-corner skew (0.401 ns, was
0.544 ns), as the design review and the record "Release 1.1" give in their
sections 4. R29, a README that was not short, is closed by this one.

Nothing that sign-off or the own checks measure is open. These remain.

- R26, interface registers far from their pins, R27, the ECO's own targets
  missing from its sign-off configuration, and R28, a base flow that repairs
  on lighter parasitics than sign-off's. Release 2.0 carries their fixes
  (design review, section 5).
- One control mutant, `odd_valid` without its reset, survives and is not
  proved harmless (implementation flow, section 7).
- Idle power rests on the energy of the tree ahead of the bank gates,
  because a second gate level broke the 2.7 ns insertion limit (record
  "First pass at one lane", section 3).
- Left to the chip or not checked: IR drop inside the chip's grid, metal
  fill and density, glitch power, flat timing with the chip (integration
  notes, section 8), the kit's `A_DOUT` limit and what the timing models
  leave out (section 6 there), and read-back of the hand-off views beyond
  OpenSTA, OpenROAD and KLayout (record "Release 1.1", section 8).
