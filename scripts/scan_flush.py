#!/usr/bin/env python3
# ============================================================================
# scan_flush.py
# Scan chain flush of the placed hdrm netlist
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
RESULTS   = ROOT / "build/flow/results/ihp-sg13g2/hdrm/base"
SRAM_DIR  = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
LIBERTY   = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

CHAINS     = 10
MAX_LENGTH = 600
MARGIN     = 20


def step(name, command, log, timeout, env=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            sys.exit(f"SCAN FAIL: {name} timed out after {timeout} s (see {log})")
        except FileNotFoundError as error:
            sys.exit(f"SCAN FAIL: {name} could not start ({error})")
    print(f"{name:<10} {time.time() - start:6.1f} s  {log}")
    if result.returncode != 0:
        sys.exit(f"SCAN FAIL: {name} exited with {result.returncode} (see {log})")


def chain_lengths(path):
    lengths = [0] * CHAINS
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
            sys.exit(f"SCAN FAIL: unparsed line in {path}: {line}")
        lengths[int(fields[0])] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the placed netlist")
    parser.add_argument("--odb", type=Path, default=RESULTS / "3_place.odb")
    parser.add_argument("--chains", type=Path, default=RESULTS / "hdrm_scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan")
    parser.add_argument("--expect", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="override the expected length of one chain")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.odb, args.chains, LIBERTY, SRAM_DIR):
        if not path.exists():
            sys.exit(f"SCAN FAIL: missing {path}")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Expected lengths
    expected = chain_lengths(args.chains)
    for item in args.expect:
        match = re.fullmatch(r"(\d+)=(\d+)", item)
        if not match or int(match.group(1)) >= CHAINS:
            sys.exit(f"SCAN FAIL: bad --expect {item}")
        expected[int(match.group(1))] = int(match.group(2))
    cycles = max(expected) + MARGIN

    # Netlist
    netlist = out / "hdrm_scan.v"
    env = dict(os.environ, HDRM_SCAN_ODB=str(args.odb.resolve()), HDRM_SCAN_NETLIST=str(netlist))
    step("netlist", ["openroad", "-exit", "-no_splash", "-threads", str(args.threads),
                     str(ROOT / "scripts/scan_netlist.tcl")],
         out / "netlist.log", 300, env)
    # Spare flops (release 2.0) are in no chain, by design
    names = re.findall(r"^\s*sg13g2_sdf\w+\s+(\S+)", netlist.read_text(), re.MULTILINE)
    spares = [name for name in names if name.lstrip("\\").startswith("spare_")]
    flops = len(names) - len(spares)

    # Cell models
    # read_liberty without -lib turns each cell's function and ff group into
    # behaviour. It leaves out the clock gate, whose model is in tb/scan.
    cells = out / "sg13g2_cells.v"
    step("cells", ["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
         out / "cells.log", 120)

    # Simulator
    sources = [ROOT / "tb/scan/hdrm_scan_tb.sv",
               ROOT / "tb/scan/sg13g2_slgcp_1.v",
               cells,
               SRAM_DIR / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               SRAM_DIR / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
               SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               netlist]
    step("verilator", ["verilator", "--binary", "--timing", "-j", str(args.threads),
                       "--top-module", "hdrm_scan_tb", "-DFUNCTIONAL",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                       "-Mdir", str(out / "obj"), "-o", "hdrm_scan_sim"] + [str(s) for s in sources],
         out / "verilator.log", 900)

    # Flush
    log = out / "flush.log"
    step("flush", [str(out / "obj/hdrm_scan_sim"), f"+cycles={cycles}"], log, 300)
    samples = []
    done = False
    for line in log.read_text().splitlines():
        if line == "SHIFT DONE":
            done = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(samples) \
                    or not all(re.fullmatch(r"[0-9a-f]{3}", field) for field in fields[2:]):
                sys.exit(f"SCAN FAIL: unparsed line in {log}: {line}")
            samples.append((int(fields[2], 16), int(fields[3], 16)))
    if not done or len(samples) != cycles:
        sys.exit(f"SCAN FAIL: flush ended after {len(samples)} of {cycles} cycles")

    # Chain check
    # A chain of N flops returns scan_in bit k as scan_out bit k + N. Every
    # delay up to cycles - MARGIN is tried, so a wrong length is measured too.
    print(f"scan flops in netlist {flops}, in chain file {sum(chain_lengths(args.chains))}, "
          f"{cycles} shift cycles, spare flops left out {len(spares)}")
    streams = set()
    failures = 0
    for chain in range(CHAINS):
        data_in = [(s[1] >> chain) & 1 for s in samples]
        data_out = [(s[0] >> chain) & 1 for s in samples]
        streams.add(tuple(data_in))
        measured = [delay for delay in range(1, cycles - MARGIN + 1)
                    if all(data_out[t] == data_in[t - delay] for t in range(delay, cycles))]
        length = measured[0] if len(measured) == 1 else None
        ok = length is not None and length == expected[chain] and length <= MAX_LENGTH
        failures += not ok
        shown = length if length is not None else ("none" if not measured else "ambiguous")
        print(f"chain {chain}  scan_in[{chain}] -> scan_out[{chain}]  length {shown:>4}  "
              f"expected {expected[chain]:>4}  limit {MAX_LENGTH}  {'PASS' if ok else 'FAIL'}")
    if len(streams) != CHAINS:
        print("patterns are not distinct between chains")
        failures += 1
    if flops != sum(chain_lengths(args.chains)):
        print("scan flop count of the netlist differs from the chain file")
        failures += 1

    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
