# ============================================================================
# clock_power_split.py
# Clock power by part of the tree
# ============================================================================

"""Join the tree parts of clock_parts.py with the instance power of one or
more power runs (sign-off's or clock_power_estimate.tcl's) and print one
table a run. Every cell of a run's clock group must belong to a part."""

import argparse
import csv
import sys

PARTS = [
    ("trunk", "Trunk"),
    ("htree", "H-tree and taps"),
    ("tap", "Tap nets down to the gates"),
    ("gate", "Clock gates"),
    ("gated", "Gated subtrees"),
    ("padding", "Padding"),
    ("sram", "SRAM branches"),
    ("loads", "Dummy loads"),
]


def read_parts(name):
    with open(name) as handle:
        rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        return {row["instance"]: row for row in rows}


def split(parts, folder):
    with open(f"{folder}/power/clocks.log") as handle:
        group = {line.split()[2] for line in handle if line.startswith("GROUP clock ")}
    if not group:
        sys.exit(f"clock_power_split: no clock group in {folder}/power/clocks.log")
    power = {}
    seen = set()
    with open(f"{folder}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["instance"] in parts:
                part = parts[row["instance"]]["part"]
                power[part] = power.get(part, 0.0) + float(row["total_w"]) * 1e3
            seen.add(row["instance"])
    missing = sorted(name for name in group if name not in parts)
    if missing:
        sys.exit(f"clock_power_split: {len(missing)} clock-group cells of {folder} in no part, first {missing[0]}")
    absent = sorted(name for name in parts if name != "clk" and name not in seen)
    if absent:
        sys.exit(f"clock_power_split: {len(absent)} tree cells without power in {folder}, first {absent[0]}")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parts", required=True, help="tree parts of the database")
    parser.add_argument("--run", action="append", required=True, help="LABEL=FOLDER of a power run")
    args = parser.parse_args()
    parts = read_parts(args.parts)
    cells, area, wire = {}, {}, {}
    for name, row in parts.items():
        part = row["part"]
        wire[part] = wire.get(part, 0.0) + float(row["wire_um"])
        if name == "clk":
            continue
        cells[part] = cells.get(part, 0) + 1
        area[part] = area.get(part, 0.0) + float(row["area_um2"])
    runs = []
    for item in args.run:
        label, folder = item.split("=", 1)
        runs.append((label, split(parts, folder)))

    header = f"{'Part':<28} {'Cells':>6} {'Area um2':>9} {'Wire um':>9}" + "".join(f" {label:>12}" for label, _ in runs)
    print(header)
    print("-" * len(header))
    for key, title in PARTS:
        if key not in cells and key not in wire:
            continue
        line = f"{title:<28} {cells.get(key, 0):>6} {area.get(key, 0.0):>9.0f} {wire.get(key, 0.0):>9.0f}"
        line += "".join(f" {power.get(key, 0.0):>12.3f}" for _, power in runs)
        print(line)
    line = f"{'Clock group':<28} {sum(cells.values()):>6} {sum(area.values()):>9.0f} {sum(wire.values()):>9.0f}"
    line += "".join(f" {sum(power.values()):>12.3f}" for _, power in runs)
    print(line)
    print("Power in mW by run: " + ", ".join(label for label, _ in runs))


if __name__ == "__main__":
    main()
