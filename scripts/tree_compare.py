#!/usr/bin/env python3
# ============================================================================
# tree_compare.py
# Clock tree cells of two stages compared
# ============================================================================
"""tree_compare.py BEFORE.tsv AFTER.tsv, two tables of clock_parts.py.
Fails when a tree cell was added or removed between them. Sizes may
differ, and each change of cell is listed."""

import csv
import sys


def read(name):
    with open(name) as handle:
        rows = csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t")
        table = {row["instance"]: row for row in rows if row["instance"] != "clk"}
    if not table:
        sys.exit("tree-check FAIL: no tree cells in %s" % name)
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tree_compare.py BEFORE.tsv AFTER.tsv")
    before, after = read(sys.argv[1]), read(sys.argv[2])
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name]["cell"] != after[name]["cell"])
    print("Tree cells: %d before, %d after, %d added, %d removed, %d resized"
          % (len(before), len(after), len(added), len(removed), len(resized)))
    for name in resized:
        print("  resized  %-60s %s -> %s" % (name, before[name]["cell"], after[name]["cell"]))
    for name in added:
        print("  added    %-60s %s" % (name, after[name]["cell"]))
    for name in removed:
        print("  removed  %-60s %s" % (name, before[name]["cell"]))
    if added or removed:
        print("tree-check: FAIL")
        return 1
    print("tree-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
