# ============================================================================
# model_compare.py
# Port arcs of the block against its timing model
# ============================================================================

import argparse
import re
import sys

LIMIT_FLOOR = 0.005
LIMIT_SHARE = 0.01
FIELDS = ["port", "kind", "edge", "value", "slack", "pin"]


class Unreadable(Exception):
    pass


def read_table(path, view):
    header = {}
    rows = {}
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if ended:
                raise Unreadable(f"{path}:{number}: line after the end mark")
            if line == "# end":
                ended = True
                continue
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if fields == FIELDS:
                continue
            if len(fields) != len(FIELDS):
                raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
            port, kind, edge, value, slack, pin = fields
            if kind == "none":
                rows.setdefault(port, {})
                continue
            try:
                rows.setdefault(port, {})[(kind, edge)] = (float(value), float(slack), pin)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
    if not ended:
        raise Unreadable(f"{path} ends early, without its end mark")
    if header.get("view") != view:
        raise Unreadable(f"{path} is a table of the {header.get('view', '?')} view, not the {view} view")
    if not rows:
        raise Unreadable(f"{path} holds no port")
    return header, rows


def limit(value):
    return max(LIMIT_FLOOR, LIMIT_SHARE * abs(value))


def arc_label(kind, edge):
    return kind if edge in ("rise", "-") else f"{kind} {edge}"


# Difference: model minus block, so that a positive setup, hold or max
# difference is pessimism of the model and a positive min difference is
# optimism.
def compare(corner, block_path, model_path):
    block_header, block = read_table(block_path, "block")
    model_header, model = read_table(model_path, "model")
    if block_header.get("corner") != model_header.get("corner"):
        raise Unreadable(f"the block table is of {block_header.get('corner')}, "
                         f"the model table of {model_header.get('corner')}")

    rows = []
    notes = []
    for port in sorted(set(block) | set(model), key=port_order):
        block_arcs = block.get(port)
        model_arcs = model.get(port)
        if block_arcs is None or model_arcs is None:
            side = "block" if model_arcs is None else "model"
            rows.append(Row(port, "port", verdict=f"FAIL only in the {side} view"))
            continue
        if not block_arcs and not model_arcs:
            rows.append(Row(port, "no arc", verdict="pass"))
            continue
        for key in sorted(set(block_arcs) | set(model_arcs)):
            label = arc_label(*key)
            if key not in model_arcs:
                rows.append(Row(port, label, block=block_arcs[key][0], verdict="FAIL no arc in the model"))
                continue
            if key not in block_arcs:
                rows.append(Row(port, label, model=model_arcs[key][0], verdict="FAIL no arc in the block"))
                continue
            block_value, block_slack, block_pin = block_arcs[key]
            model_value, model_slack, _ = model_arcs[key]
            row = Row(port, label, block_value, model_value)
            rows.append(row)

            # Both views get the same clock and uncertainty, so the slack
            # moves with the arc unless a path exception of the block acts
            # on it in a way that no arc carries.
            sign = 1 if key[0] in ("min", "through min") else -1
            beyond = (model_slack - block_slack) - sign * row.difference
            if abs(beyond) > row.limit:
                notes.append(f"{port} {label}: slack differs by {beyond * 1000:+.1f} ps beyond the arc "
                             f"({block_pin}), a path exception of the block that the model does not carry")
    return block_header.get("corner", corner), rows, notes


class Row:
    def __init__(self, port, label, block=None, model=None, verdict=None):
        self.port = port
        self.label = label
        self.block = block
        self.model = model
        self.difference = self.limit = None
        self.verdict = verdict
        if block is not None and model is not None:
            self.difference = model - block
            self.limit = limit(block)
            self.verdict = "pass" if abs(self.difference) <= self.limit else "FAIL"


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def number(value, scale=1.0, digits=3):
    return "-" if value is None else f"{value * scale:.{digits}f}"


def table(rows):
    lines = [f"{'port':<16} {'kind':<12} {'block':>9} {'model':>9} {'diff':>8} {'limit':>7}  result"]
    for row in rows:
        lines.append(f"{row.port:<16} {row.label:<12} {number(row.block):>9} {number(row.model):>9} "
                     f"{number(row.difference, 1000, 2):>8} {number(row.limit, 1000, 2):>7}  {row.verdict}")
    return lines


def check(arguments):
    report = []
    summary = []
    failed = False
    for corner, block_path, model_path in arguments.pair:
        try:
            name, rows, notes = compare(corner, block_path, model_path)
        except Unreadable as error:
            summary.append(f"model-check {corner}: FAIL, {error}")
            failed = True
            continue
        report.append(f"Port arcs at {name}, values in ns, difference and limit in ps")
        report += table(rows) + [""]
        compared = [row for row in rows if row.difference is not None]
        failing = [row for row in rows if row.verdict != "pass"]
        if not compared:
            summary.append(f"model-check {name}: FAIL, no arc compared")
            failed = True
            continue
        worst = sorted(compared, key=lambda row: abs(row.difference), reverse=True)
        report.append(f"Worst arcs at {name}")
        report += table(worst[:arguments.worst]) + [""]
        if failing:
            failed = True
            report.append(f"Failing arcs at {name}, the first {min(len(failing), arguments.listed)} "
                          f"of {len(failing)}")
            report += table(failing[:arguments.listed]) + [""]
        if notes:
            report.append(f"Notes at {name}")
            report += notes + [""]
        status = "FAIL" if failing else "PASS"
        summary.append(f"model-check {name}: {status}, {len(compared)} arcs compared, {len(failing)} failing, "
                       f"worst difference {worst[0].difference * 1000:+.2f} ps "
                       f"({worst[0].port} {worst[0].label}, limit {worst[0].limit * 1000:.2f} ps)")

    text = "\n".join(report + summary)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("# Generated by scripts/model_compare.py\n" + text + "\n")
    print("model-check: FAIL" if failed else "model-check: PASS")
    return 1 if failed else 0


# Shifts every value of one timing group of one pin, so that the check can be
# seen to fail on a model that is wrong by a known amount
def damage(arguments):
    with open(arguments.model) as handle:
        lines = handle.read().split("\n")
    pin_start = f'pin("{arguments.pin}")'
    inside_pin = inside_timing = False
    depth = pin_depth = timing_depth = 0
    timing_lines = []
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith(pin_start):
            inside_pin, pin_depth = True, depth
        elif inside_pin and stripped.startswith("timing()"):
            inside_timing, timing_depth, timing_lines = True, depth, []
        if inside_timing:
            timing_lines.append(index)
        depth += line.count("{") - line.count("}")
        if inside_timing and depth == timing_depth:
            inside_timing = False
            if any(f"timing_type : {arguments.timing_type};" in lines[at] for at in timing_lines):
                for at in timing_lines:
                    if "values(" in lines[at]:
                        lines[at] = re.sub(r"-?\d+\.\d+(?:e-?\d+)?",
                                           lambda match: f"{float(match.group()) + arguments.shift:.5f}", lines[at])
                        changed += 1
        if inside_pin and depth == pin_depth:
            inside_pin = False
    if changed == 0:
        sys.exit(f"model-check: FAIL, no {arguments.timing_type} values of pin {arguments.pin} in {arguments.model}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"model-check: {changed} tables of {arguments.pin} {arguments.timing_type} shifted by "
          f"{arguments.shift * 1000:+.1f} ps in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    checking = commands.add_parser("check", help="compare port arc tables, one pair a corner")
    checking.add_argument("--pair", nargs=3, action="append", required=True,
                          metavar=("CORNER", "BLOCK", "MODEL"), help="block and model tables of a corner")
    checking.add_argument("--worst", type=int, default=5, help="rows kept as the worst of a corner")
    checking.add_argument("--listed", type=int, default=20, help="failing rows listed again")
    checking.add_argument("--out", help="report file")

    damaging = commands.add_parser("damage", help="copy a model with one timing group shifted")
    damaging.add_argument("model")
    damaging.add_argument("out")
    damaging.add_argument("--pin", required=True)
    damaging.add_argument("--timing-type", required=True)
    damaging.add_argument("--shift", type=float, required=True, help="ns")

    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    return damage(arguments)


if __name__ == "__main__":
    sys.exit(main())
