# ============================================================================
# handoff_compare.py
# Hand-off SDC and port slacks against sign-off
# ============================================================================

import argparse
import os
import re
import sys

# Standard SDC commands and object queries a hand-off SDC may hold
COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_operating_conditions",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks",
    "get_lib_cells", "get_lib_pins", "all_inputs", "all_outputs",
    "all_clocks", "all_registers", "current_design",
}
CLASSES = (
    ("input setup", "max", "input"),
    ("input hold", "min", "input"),
    ("output setup", "max", "output"),
    ("output hold", "min", "output"),
)


def fail(message):
    sys.exit(f"handoff-check FAIL: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines()
            if line.strip() and not line.lstrip().startswith("#")]


def lint(path, lines):
    for line in lines:
        word = line.split()[0]
        if word not in COMMANDS:
            fail(f"{path}: '{word}' is no SDC constraint: {line[:100]}")
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if "$" in bare:
            fail(f"{path}: Tcl variable in {line[:100]}")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                fail(f"{path}: '{query}' is no object query: {line[:100]}")


# Sign-off writes its effective constraints with capacitance in fF and the
# uncertainty's clock by bare name. The hand-off SDC keeps the Liberty's pF
# and names the clock with get_clocks.
def as_handoff(line):
    line = re.sub(r"^(set_clock_uncertainty .*) ([A-Za-z_][^\s\]}]*)$", r"\1 [get_clocks {\2}]", line)
    match = re.match(r"(set_load -pin_load )(\S+)( .*)", line)
    if not match:
        return line
    return f"{match.group(1)}{float(match.group(2)) / 1000:.6f}{match.group(3)}"


def compare_sdc(arguments):
    name = os.path.basename(arguments.handoff)
    handoff = commands(read_text(arguments.handoff))
    lint(name, handoff)
    if "set_units -time ns -capacitance pF" not in handoff:
        fail(f"{name}: no set_units line")
    handoff = [line for line in handoff if not line.startswith("set_units")]
    effective = [as_handoff(line) for line in commands(read_text(arguments.effective))]
    if not effective:
        fail(f"{arguments.effective} holds no constraint")

    missing = [line for line in effective if line not in handoff]
    extra = [line for line in handoff if line not in effective]
    for line in missing[:5]:
        print(f"  only in sign-off: {line}")
    for line in extra[:5]:
        print(f"  only in hand-off: {line}")
    if missing or extra or len(handoff) != len(effective):
        fail(f"{name}: {len(missing)} constraints missing and {len(extra)} added "
             f"against sign-off's {arguments.effective}")
    print(f"handoff-check: {name}: {len(handoff)} constraints, as sign-off's effective constraints")


# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
def read_table(path):
    ports, rows, worst = {}, [], {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port" and len(fields) >= 3:
            ports[fields[1]] = fields[2]
        elif kind == "slack" and len(fields) == 7:
            side, role, at_port, slack, end, start = fields[1:]
            try:
                rows.append((side, role, end, start, float(slack)))
            except ValueError:
                fail(f"{path}:{number}: unreadable slack '{slack}'")
        elif kind == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif kind == "slack" or kind == "worst" or kind == "port":
            fail(f"{path}:{number}: unreadable {kind} row")
    if "end" not in lines:
        fail(f"{path} ends early")
    if not rows or len(worst) != 2:
        fail(f"{path} holds no slack table")
    return ports, rows, worst


def port_rows(ports, rows):
    found = {}
    for side, role, end, start, slack in rows:
        if ports.get(start) == "input":
            found.setdefault(("input", side, role, end), []).append(slack)
        if ports.get(end) == "output":
            found.setdefault(("output", side, role, end), []).append(slack)
    return {key: min(values) for key, values in found.items()}


def compare_slacks(arguments):
    label = f"{arguments.mode} {arguments.corner}"
    reference_ports, reference_rows, reference_worst = read_table(arguments.reference)
    ports, rows, worst = read_table(arguments.check)
    if reference_ports != ports:
        fail(f"{label}: the netlist's ports differ from sign-off's")

    reference = port_rows(reference_ports, reference_rows)
    checked = port_rows(ports, rows)
    tolerance = arguments.tolerance
    status = 0

    print(f"{'Mode':<6} {'Corner':<6} {'Paths':<13} {'Sign-off':>9} {'Hand-off':>9} {'Endpoints':>9} "
          f"{'Apart ps':>8}  Result")
    for name, side, direction in CLASSES:
        keys = {key for key in reference.keys() | checked.keys() if key[:2] == (direction, side)}
        ours = [checked[key] for key in keys if key in checked]
        theirs = [reference[key] for key in keys if key in reference]
        if not ours or not theirs:
            print(f"{arguments.mode:<6} {arguments.corner:<6} {name:<13} {'-':>9} {'-':>9} {len(keys):>9} "
                  f"{'-':>8}  FAIL, no path")
            status = 1
            continue
        apart = [key for key in keys
                 if key not in checked or key not in reference
                 or abs(checked[key] - reference[key]) > tolerance]
        good = abs(min(ours) - min(theirs)) <= tolerance and not apart
        largest = max((abs(checked[key] - reference[key]) for key in keys
                       if key in checked and key in reference), default=0.0)
        print(f"{arguments.mode:<6} {arguments.corner:<6} {name:<13} {min(theirs):9.4f} {min(ours):9.4f} "
              f"{len(keys):>9} {largest * 1000:8.3f}  {'pass' if good else 'FAIL'}")
        for key in sorted(apart)[:3]:
            print(f"    {key[3]} ({key[2]}): sign-off {reference.get(key, '-')}, hand-off {checked.get(key, '-')}")
        if not good:
            status = 1

    for side, name in (("max", "all setup"), ("min", "all hold")):
        good = abs(worst[side] - reference_worst[side]) <= tolerance
        print(f"{arguments.mode:<6} {arguments.corner:<6} {name:<13} {reference_worst[side]:9.4f} "
              f"{worst[side]:9.4f} {'':>9} {'':>8}  {'pass' if good else 'FAIL'}")
        if not good:
            status = 1
    if status:
        fail(f"{label}: port slacks differ from sign-off's by more than {tolerance * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)

    sdc = commands_parser.add_parser("sdc", help="hand-off SDC against sign-off's effective constraints")
    sdc.add_argument("handoff")
    sdc.add_argument("effective")
    sdc.set_defaults(run=compare_sdc)

    slacks = commands_parser.add_parser("slacks", help="port slacks against sign-off's table")
    slacks.add_argument("reference", help="sign-off's sta.tsv")
    slacks.add_argument("check", help="table of the read-back session")
    slacks.add_argument("--mode", required=True)
    slacks.add_argument("--corner", required=True)
    slacks.add_argument("--tolerance", type=float, default=0.001, help="ns")
    slacks.set_defaults(run=compare_slacks)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
