#!/usr/bin/env python3
# ============================================================================
# cap_ratio.py
# Extracted load against the global route's estimate, net by net
# ============================================================================
"""Compares each net's total capacitance in two SPEF files: the global
route's estimate (scripts/grt_correlation.tcl) and the extraction of the
detailed route. Prints the ratio extracted/estimated by the estimate's size.
Fails when either file is missing, has no nets, or the two share none."""

import sys


def load(path):
    names, caps, in_map = {}, {}, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if not caps:
        sys.exit(f"cap_ratio: no *D_NET in {path}")
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cap_ratio.py ESTIMATE.spef EXTRACTED.spef")
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    common = [n for n in estimate if n in extracted and estimate[n] > 0]
    if not common:
        sys.exit("cap_ratio: the two files share no net")
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
    print("estimate (pF)   nets   median   p90    max   (extracted / estimated)")
    for low in (0.02, 0.05, 0.1, 0.15, 0.2):
        ratios = sorted(extracted[n] / estimate[n] for n in common if estimate[n] >= low)
        if not ratios:
            print(f">= {low:<5}          0")
            continue
        p50 = ratios[len(ratios) // 2]
        p90 = ratios[int(len(ratios) * 0.9)]
        print(f">= {low:<5} {len(ratios):12d} {p50:8.2f} {p90:6.2f} {ratios[-1]:6.2f}")


if __name__ == "__main__":
    main()
