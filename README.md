# Loei-HDRM

Loei-HDRM (`hdrm`) is the split-pixel HDR combiner of a 3-megapixel automotive
image sensor. It corrects the small photodiode sample with a 3x3 colour
matrix, scales it to the large photodiode with a ratio interpolated from a
per-tile grid, and merges both samples with noise-optimal weights into a
20-bit linear pixel, two pixels a cycle. Per-tile statistics feed an estimator
that refreshes the grid every frame. The block is one flat hardened level in
IHP SG13G2 at 120 MHz with six single-port SRAMs.

![Placed layout](runs/hdrm_place.png)

The block is **not signed off**. It has been taken through detailed placement
and a first trial of the stock clock tree and global route. Detailed routing,
GDS and the full `signoff` run have not been made.

## Targets and results

Every figure below comes from the run named beside it, on the RTL of commit
`24b47b5` (run place-2 of the run table in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, bit-exact against the model | 11 runs pass | 11 of 11 pass | `signoff run --only lock,design,bench` |
| Throughput | 2.0 pixels a cycle | 2.000 | bench run `case=workload` |
| Latency from centre sample | line period + 32 cycles | line period + 23 | every bench run |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | `signoff run --only mutants` |
| Control outputs known after reset | no X (four-state) | none unknown | `make xcheck` (Icarus) |
| Coverage | 90% lines and branches | 100% lines, 99.7% branches | `signoff run --only coverage` |
| Cells (without ABC buffers) | about 32,000 planned, 64,000 ceiling | 55,342 | `make synth` |
| Utilization at the floorplan | 53% | 52.99% | `make floorplan` |
| Die aspect | 1.5 | 1.4999 (2205.60 x 1470.42 um) | `make floorplan` |
| Placed setup WNS, slow corner | no worse than -0.42 ns | +0.572 ns (-0.284 ns with global-route parasitics) | `make place` |
| Global-route overflow | 0 | 0 | `make place` report |
| Scan chains | 10, at most 600 flops | 10 of 573 to 574, each flushed | `make scan-check` (Verilator, placed netlist) |
| Clock insertion delay, skew | 2.7 ns, 0.6 ns | 4.634 ns, 1.606 ns at the slow corner after global route (stock tree, missed) | `make clock-report` (run cts-1) |
| Setup and hold after global route | no negative slack | setup -0.030 ns slow, hold -0.002 ns fast | `make clock-report` (run cts-1) |
| Static IR drop | 3% | 0.60% VDD, 0.39% VSS (OpenROAD at place-1, estimate) | `make place` |
| Idle and low-light power | 15% and 65% of full load | not run | |
| Setup and hold at sign-off, every mode and corner | no negative slack | not run | |
| DRC, LVS, antennas | clean | not run | |

## Tools

The project needs the `signoff` command (its sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Python 3 (standard library only) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own test, regenerates the bench cases and compares them
with the committed ones, runs the four-state reset check (`make xcheck`), runs `signoff run signoff/hdrm.toml --only
lock,design,bench,mutants`, and takes the flow through detailed placement with
the early sign-off and the floorplan check (`make ci-flow`, about seven minutes on
eight threads), then flushes a pattern through every scan chain of the placed
netlist (`make scan-check`). `make place` alone builds the placed database under
`build/flow`.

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

- Cell count is 55,342 against the planned 32,000, mostly in the merge
  (31,757). One lane comes nearest the plan (33,290 cells), but it halves
  the throughput below the 2.0 pixels a cycle that the sign-off goal and the
  specification require, so two lanes are kept (specification, section 13).
- The stock clock tree (run cts-1) misses both clock limits: 4.634 ns of
  insertion delay and 1.606 ns of skew at the slow corner after global
  route. Two clock gates were placed on the far side of the grid macros from
  their registers, and the tree is nine `buf_16` levels deep. The planned
  trunk and H-tree are not built yet.
- Detailed routing, GDS and the full `signoff` run have not been made.
- One control mutant survives: the interpolator's `odd_valid` without its
  reset. It follows a reset flag one cycle later and only loads registers
  that are reloaded before use, so no bench run can see it. This rests on
  reasoning, not a proof.
- The bench never raises `test_mode`, so the reset synchroniser's test
  bypass is the one uncovered branch of the RTL. The scan flush runs in test
  mode on the netlist, but without delays, so it shows connectivity only.
- The SRAM Liberty views give `A_DOUT` a maximum capacitance of 6.4e-14 pF,
  which the flow corrects in a run-time copy. Sign-off reads the kit's view.
