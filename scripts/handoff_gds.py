# ============================================================================
# handoff_gds.py
# Hand-off GDS read back in KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"handoff-check FAIL: hdrm.gds: {message}")


def netlist_masters(path):
    masters = set()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", line)
                if match and match.group(1) not in keywords:
                    masters.add(match.group(1))
    except OSError as error:
        fail(str(error))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hdrm")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may be empty")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(str(error).splitlines()[0])

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"top cells {tops}, expected only {arguments.top}")
    top = layout.top_cell()

    box = top.dbbox()
    width, height = arguments.die
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail(f"top cell spans {box.width():.3f} x {box.height():.3f} um, the die {width} x {height} um")

    # Every referenced cell must hold shapes or cells of its own. The SRAM
    # bit-cell kit places a few placeholder cells that are empty by design.
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    reached = [layout.cell(index) for index in top.called_cells()]
    ghosts = [cell.name for cell in reached if cell.is_ghost_cell()]
    if ghosts:
        fail(f"{len(ghosts)} referenced cells are not defined: {', '.join(sorted(ghosts)[:5])}")
    empty = [cell.name for cell in reached if cell.is_empty()
             and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        fail(f"{len(empty)} referenced cells are empty: {', '.join(sorted(empty)[:5])}")

    names = {cell.name for cell in reached}
    masters = netlist_masters(arguments.netlist)
    if not masters:
        fail(f"no instance found in {arguments.netlist}")
    absent = sorted(masters - names)
    if absent:
        fail(f"{len(absent)} cells of the netlist are not in the GDS: {', '.join(absent[:5])}")

    print(f"handoff-check: hdrm.gds: top cell {arguments.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{len(reached)} cells referenced and defined, the {len(masters)} masters of hdrm.v among them")


if __name__ == "__main__":
    main()
