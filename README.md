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

Release 2.2 mends three faults of release 2.1's RTL (design review,
section 9): the first word of the last row after a last line sent with
gaps, the noise models of the beats of a stopped last row, and a grid half
marked valid with a tile row unwritten after a short line. Each has its
part in a bench case that fails on release 2.1's RTL. Release 2.2 is
release 2.1's flow (`rev21`) on the mended RTL, with the outline fixed at
RTL freeze and fixes to the routed repair. Its netlist, placement, tree,
routing and pin positions are new, and its outline is release 2.0's.

Release 2.2 passed sign-off in run release-5 (record "Release 2.2",
section 1). `make signoff` from a clean clone of commit `b828b3b` with an
empty build folder built it to detailed routing. Its routed repair stopped
on a state of the tool and ran again in the same folder at commit `f084d6c`,
where every earlier stage was up to date by its key, and `make signoff`
then gave SIGNOFF PASS and passed every own check. Commit `f084d6c` built
to GDS from an empty folder (run rebuild-5b) gave release-5's final database
byte for byte. `signoff --release`
passed on the same build (32 checks). One target of release 2.1 is
missed, and it stands in `signoff/pending`: the new netlist moved 31 of the
75 pins along the west and south edges, by up to 122.88 um, so release 2.2
does not drop in where release 2.1 stands. The outline, the pin edges and
layers and the east edge are unchanged.

Release 2.1 (run release-4c, commit `d62d5b9`) is the previous release.
Every flow variant now builds release 2.2's RTL, so the earlier releases
are rebuilt as signed off only at their release commits: `3ba8315` for
releases 1.0 and 1.1 (`make signoff-1.1`, with the timing ECO of `eco/` and
`make margin`), `8f9abe8` for release 2.0 (`make signoff-2.0`) and `d62d5b9`
for release 2.1, whose final database commit `2f20ff3` rebuilds byte for
byte. Those targets stay in the tree, outside CI, and were not run at head.

## Targets and results

Every figure comes from run release-5 ([run table](runs/runs.rst)) unless
the row says otherwise, with release 2.1's from run release-4c beside it.
Release 2.1's own targets come first, and release 2.2 keeps them.

| Release 2.1 target | Bound | Release 2.1 | Release 2.2 | Check |
|---|---|---|---|---|
| Clock group at full load, typ / slow | 85% of release 2.0's: 15.27 / 12.14 mW | 9.554 / 7.711 mW | 9.873 / 7.984 mW (55.0% / 55.9% of release 2.0's) | `signoff` goal (typ), `make power-targets` |
| Standard cells, full / low light / idle, typ | no higher than release 2.0's (38.633 / 21.535 / 4.889 mW) | 30.427 / 16.477 / 3.858 mW | 31.278 / 17.093 / 3.989 mW | `make power-targets` |
| Standard cells, full / low light / idle, slow | no higher than release 2.0's (31.606 / 17.541 / 3.928 mW) | 25.135 / 13.552 / 3.112 mW | 25.855 / 14.076 / 3.231 mW | `make power-targets` |
| Clock slew, every tree pin, corner and mode | 0.200 ns | 0.164 / 0.112 / 0.087 ns | 0.171 / 0.110 / 0.076 ns slow / typ / fast | `make clock-check` |
| Tree cells added after the clock stage | none | none (4 resized) | none (17 resized) | `make tree-check` |
| Clock buffer fanout | 8 | 8 | 8 | repair's fanout check, `signoff` electrical |
| Clock skew, all sinks, func | 0.450 slow, 0.344 typical, 0.222 fast | 0.398, 0.245, 0.159 | 0.420, 0.251, 0.171 | `make clock-check` |
| Clock insertion delay | 2.7 ns at every corner | 2.273, 1.426, 0.957 | 2.351, 1.464, 0.984 | `make clock-check` |
| Setup, func, slow corner | +0.300 ns | +0.822 | +0.637 | `signoff` goal |
| Hold, fast corner, func and shift | +0.100 ns | +0.150, +0.150 | +0.186, +0.186 | `signoff` goals |
| Interface cells from their pin | 100 um | 76.4 um | 93.4 um (a hold cell on `out_pixel[1]`) | `make io-check` |
| Spare cells | about 1% of the logic, clusters of 30 um | 400 in 80 clusters | 400 in 80 clusters, 0.86% of the logic | `make spare-check` |
| Idle / low light against full load, slow / typ | 15% / 65% | 12.4% / 12.7%, 53.9% / 54.2% | 12.5% / 12.8%, 54.4% / 54.6% | `make power` |
| Pins, pin order, outline, LEF pins | unchanged from release 2.0 | unchanged, LEF byte-equal | **missed**: outline, edges and layers unchanged, 31 of 75 pins moved by up to 122.88 um | `make pins-table-check`, `signoff/pending` |

Every other target holds as before. Power is standard-cell power from each
workload's gate-level run (integration notes, section 7).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Bench, bit-exact against the model | every run passes | 12 of 12 runs pass (15 items), on RTL and on both netlists (24 of 24) | `signoff` bench, gatesim |
| Throughput | 1.0 pixel a cycle | 1.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 22, counted as the specification's section 7.2 gives (the bench prints 23, counting from the cycle that drives the beat) | every bench run |
| Coverage, all runs | 90% lines and branches | 100% lines (813), 100% branches (343) | `signoff` coverage |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control (one survivor, open) | `signoff` mutants |
| Control outputs known after reset, test-mode reset included | no X (four-state) | none unknown | `make xcheck` (Icarus), on the RTL |
| Equivalence with the synthesized netlist | every point | passed | `signoff` equiv |
| Cells | about 32,000 planned, 64,000 ceiling | 33,068 logic cells, 34,859 as `signoff` counts the synthesized netlist, 4,221 scan flops | `signoff` size |
| Utilization at the floorplan | 53% | 53.22% on the outline fixed at RTL freeze | `make check-floorplan` |
| Outline | 1.5:1, fixed at RTL freeze | 1,990.08 x 1,326.78 um, aspect 1.49993 | `make check-floorplan` on the final database, `signoff` goal |
| Setup, every corner, both modes | no negative slack | +0.637 ns func slow; met everywhere | `signoff` slack |
| Hold, every corner and mode | no negative slack | +0.186 ns func and shift fast | `signoff` slack |
| Slew, load and fanout | Liberty's limits | met at every corner | `signoff` electrical |
| Data slew | 1.0 ns | none of 45,376 nets over | `signoff` electrical, `make slew-report` |
| Clock-pin slew, typical corner | 150 ps | 110 ps at the worst tree pin | `signoff` clocks, `make clock-check` |
| Flops behind clock gates | 90% | 98.79% (4,170 of 4,221, the 80 spare flops left out) | `make gating-check` |
| Scan chains | 10, at most 600 flops | 10 of 414 to 423, each flushed in the final netlist | `make scan-check` |
| DRC, LVS, antennas, routing | clean | clean, and the kit's extra DRC rules clean on the same layout (862 rules, 0 markers) | `signoff` drc, lvs, antenna, routing; `signoff/hdrm_extra_rules.toml` |
| Static IR drop | 3% per rail | 0.04%, fed at the TopMetal1 pins | `signoff` ir |

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2
kit in `$PDK_ROOT`. `make mutant-proof` also needs SymbiYosys with Z3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: model test, bench cases, net and four-state checks, `signoff` bench, coverage, mutants and faults, the flow of releases 1.0 and 2.0 to detailed placement with the early sign-off of releases 1.0 and 2.2, floorplan and interface-register checks, scan flush |
| `make signoff` | Release 2.2: release 1.0's stages through placement, release 2.0's placement, the `rev21` stages to GDS, `signoff` with `signoff/hdrm_rev21.toml` and every own check |
| `make signoff-2.0` | Release 2.0's flow in the same way with `signoff/hdrm_rev2.toml`; only its release commit `8f9abe8` rebuilds release 2.0 as signed off |
| `make signoff-1.1` | Release 1.0 to GDS, the ECO on it, `signoff` on both and the own checks on both, as release 1.1 was signed off at its release commit `3ba8315` |
| `make handoff` | Views of release 2.2's database for chip integration in `build/handoff`, each read back |
| `make margin` | Release 1.1's timing ECO alone, on a built base and its sign-off run, at `3ba8315` |
| `make clock-check`, `make gating-check`, `make power`, `make power-targets`, `make scan-check`, `make xcheck`, `make io-check`, `make spare-check`, `make tree-check`, `make rev2-correlation`, `make rev2-grt-correlation`, `make clock-power-split` | Own checks and reports of what `signoff` does not measure |
| `make image` | The layout picture above |
| `make mutant-proof` | Equivalence search on the surviving control mutant |

The implementation flow ([doc/flow.rst](doc/flow.rst)) describes every
target, the folders of the repository and the stage keys.

## Closed and open

Release 2.2 closes R50 to R52, the three faults of release 2.1's RTL
(design review, section 9). Release 2.1 closed R38 to R42 and R48, and the
plan review's R43 to R47 are fixed (sections 7 and 8 there). Release 2.0
closed R26 to R37.

These remain open.

- Release 2.2's pins are not release 2.1's. Release 1.0's placement stage
  places the pins from the netlist's placement, so the mended netlist moved
  31 of the 75 pins (27 west, 4 south) by up to 122.88 um along their edge.
  Pins placed from release 2.0's table would keep them (record "Release
  2.2", section 6).
- The routed repair's first mending round stopped twice on EST-0104, whose
  cause inside the estimator was not found. Release 2.2 needed no mending
  round, so the round's slew repair and the path that gives a round up
  (FLW-1454) have not run on a layout.
- Hold margins cost cells. Release 2.2 has 3,999 hold delay cells against
  release 2.1's 2,557, from the global-route margin of 0.18 ns and round
  1's 0.20 ns. In release 2.1 a trial with 0.15 ns at global route ended
  with 1,030 fewer delay cells and 7 ps less hold on the repair's
  extraction, not signed off (record "Release 2.1", section 8).
- One control mutant, `odd_valid` without its reset, survives and is not
  proved harmless (implementation flow, section 7).
- The testbench numbers output rows by count and cannot leave a beat free.
  The short line part of `lowcount` therefore runs at a height of 131 lines,
  where every row renumbered after the unsent row 127 is exempt, and its
  first frame is built so that a spoiled row has one possible value (record
  "Release 2.2", section 3).
- The reference model starts the last row `P` cycles after the last line's
  first beat for every `P`, while the line timer stops at 65,535 cycles
  (specification, section 7.3). No bench case has a line period that long,
  and none checks the RTL there.
- The three bench parts were run at `LANES` = 2 only outside sign-off, with
  the testbench's lane count changed in a scratch copy, and two tests in
  `model/test_model.py` still assume one lane.
- Left to the chip or not checked: IR drop inside the chip's grid, metal
  fill and density, glitch power, flat timing with the chip (integration
  notes, section 8), the kit's `A_DOUT` limit and what the timing models
  leave out (section 6 there), and read-back of the hand-off views beyond
  OpenSTA, OpenROAD and KLayout.
