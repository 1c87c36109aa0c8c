#!/usr/bin/env python3
# ============================================================================
# power_targets.py
# Release power against the previous release's figures
# ============================================================================
"""Read the six power runs of `make power` (three workloads at two corners)
and hold them to a previous release: the clock group at full load at most
--clock-share of its figure at each corner, and the standard-cell power of
each workload no higher than its figure. The previous figures are given on
the command line as CORNER:WORKLOAD=MW (standard cells) and CORNER=MW (clock
group at full load)."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import WORKLOADS, InputError, read_run, standard_cell_mw  # noqa: E402


def parse(items, with_workload):
    values = {}
    for item in items:
        try:
            key, value = item.split("=", 1)
            values[tuple(key.split(":")) if with_workload else key] = float(value)
        except ValueError:
            raise InputError("unreadable figure '%s'" % item)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="prefix of the power runs' folders")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--cell", nargs="+", required=True, help="CORNER:WORKLOAD=MW of the previous release")
    parser.add_argument("--clock", nargs="+", required=True, help="CORNER=MW, clock group at full load")
    parser.add_argument("--clock-share", type=float, required=True)
    options = parser.parse_args()

    failed = []
    rows = []
    try:
        cell = parse(options.cell, True)
        clock = parse(options.clock, False)
        for corner_name in options.corner:
            for name, case, _, _ in WORKLOADS:
                if (corner_name, name) not in cell:
                    raise InputError("no previous figure for %s at %s" % (name, corner_name))
                run = read_run("%s-%s-%s" % (options.out, corner_name, case), case, corner_name)
                if run["status"] != "pass":
                    raise InputError("the power check of %s at %s did not pass" % (name, corner_name))
                now = standard_cell_mw(run)
                before = cell[corner_name, name]
                # The previous figures are given to 1 uW
                met = round(now, 3) <= before
                rows.append(("cells, " + name, corner_name, before, now, before, met))
                if not met:
                    failed.append("%s at %s: %.3f mW over %.3f mW" % (name, corner_name, now, before))
                if name == "full":
                    if corner_name not in clock:
                        raise InputError("no previous clock figure at %s" % corner_name)
                    bound = options.clock_share * clock[corner_name]
                    now = run["figures"]["clock_power_mw"]
                    met = now <= bound
                    rows.append(("clock group, full", corner_name, clock[corner_name], now, bound, met))
                    if not met:
                        failed.append("clock group at %s: %.3f mW over %.3f mW" % (corner_name, now, bound))
    except InputError as error:
        print("power-targets FAIL: %s" % error)
        return 1

    print("%-20s %-16s %10s %10s %10s  %s" % ("Figure", "Corner", "Before", "Now", "Bound", "Result"))
    for figure, corner_name, before, now, bound, met in rows:
        print("%-20s %-16s %10.3f %10.3f %10.3f  %s" % (figure, corner_name, before, now, bound,
                                                         "met" if met else "MISSED"))
    for line in failed:
        print("power-targets MISSED: " + line)
    print("power-targets: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
