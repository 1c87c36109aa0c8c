#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Standard-cell power ratios of the three power workloads
# ============================================================================
import argparse
import contextlib
import io
import json
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Workload, bench case, ceiling as a share of full load, pixels in the window
WORKLOADS = (
    ("full",     "workload", None, True),
    ("lowlight", "lowlight", 0.65, True),
    ("idle",     "idle",     0.15, False),
)

GROUPS  = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
PARTS   = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
NEEDED  = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns") + GROUPS + PARTS

# Rounding of the reported figures
TOLERANCE_MW = 0.01

LOW_LIGHT_MIN = 0.80


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# One signoff power run
# ----------------------------------------------------------------------------

def read_run(folder, case):
    folder = Path(folder)
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise InputError("%s: no report.json" % folder)
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise InputError("%s: %s" % (report_path, error))

    check = report.get("checks", {}).get("power")
    if check is None:
        raise InputError("%s: the power check did not run" % report_path)

    # A check's figures carry their value in a table, the run's are bare numbers
    figures = dict(report.get("figures", {}))
    for name, figure in check.get("figures", {}).items():
        figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    missing = [name for name in NEEDED if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError("%s: no figure %s" % (report_path, ", ".join(missing)))

    run = {
        "folder": folder,
        "report": report,
        "status": check.get("status", "missing"),
        "items": check.get("items", []),
        "notes": check.get("notes", []),
        "figures": figures,
    }
    run.update(read_activity(folder, case))
    run["mode"], run["corner"] = corner(run)
    run["annotated"] = annotated(run)

    window_ns = run["to_ns"] - run["from_ns"]
    if abs(figures["workload_ns"] - window_ns) > 2 * run["period_ns"]:
        raise InputError("%s: workload_ns %.1f is not the window of %.1f ns"
                         % (report_path, figures["workload_ns"], window_ns))
    return run


def read_activity(folder, case):
    command_path = folder / "activity" / "run.log.cmd"
    log_path = folder / "activity" / "run.log"
    if not command_path.is_file() or not log_path.is_file():
        raise InputError("%s: no activity run (activity/run.log and its .cmd)" % folder)
    command = command_path.read_text()
    log = log_path.read_text()

    arguments = dict(re.findall(r"\+(\w+)=(\S+)", command))
    if "period_ns" not in arguments:
        raise InputError("%s: no +period_ns in the activity run" % folder)
    if arguments.get("case") != case:
        raise InputError("%s: the activity comes from case %s, not %s"
                         % (folder, arguments.get("case"), case))
    printed = dict(re.findall(r"^FIGURE (power_\w+_ns) (\S+)$", log, re.M))
    if not re.search(r"^BENCH PASS\s*$", log, re.M) or re.search(r"^BENCH FAIL", log, re.M):
        raise InputError("%s: the activity run did not pass" % log_path)

    window = []
    for option, figure in (("so_from_ns", "power_start_ns"), ("so_to_ns", "power_end_ns")):
        if option not in arguments or figure not in printed:
            raise InputError("%s: no power window (+%s, FIGURE %s)" % (folder, option, figure))
        if abs(float(arguments[option]) - float(printed[figure])) > 0.001:
            raise InputError("%s: window %s %s differs from FIGURE %s %s"
                             % (folder, option, arguments[option], figure, printed[figure]))
        window.append(float(arguments[option]))

    return {
        "case": case,
        "period_ns": float(arguments["period_ns"]),
        "from_ns": window[0],
        "to_ns": window[1],
    }


def standard_cell_mw(run):
    figures = run["figures"]
    total = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    groups = sum(figures[name] for name in GROUPS)
    if abs(total - groups) > TOLERANCE_MW + 0.001 * abs(total):
        raise InputError("%s: power_mw less macro and pad power is %.4f mW, but the clock, "
                         "sequential and combinational groups add up to %.4f mW"
                         % (run["folder"], total, groups))
    return total


def item_text(run, name):
    for item in run["items"]:
        if item.get("name") == name:
            return item.get("text", "")
    raise InputError("%s: the power check has no item %s" % (run["folder"], name))


def annotated(run):
    match = re.search(r"([\d.]+) ?%.* of (\d+) pins", item_text(run, "annotated"))
    if match is None:
        raise InputError("%s: no annotated share in the power check" % run["folder"])
    return "%s %% of %s" % (match.group(1), format(int(match.group(2)), ","))


def corner(run):
    match = re.search(r"mode (\S+), corner (\S+)", item_text(run, "total"))
    if match is None:
        raise InputError("%s: no mode and corner in the power check" % run["folder"])
    return match.groups()


# ----------------------------------------------------------------------------
# Pixel classes of the bench cases
# ----------------------------------------------------------------------------

def class_shares(case):
    sys.path.insert(0, str(ROOT / "model"))
    sys.dont_write_bytecode = True
    import generate_cases

    build = getattr(generate_cases, "case_" + case)
    with contextlib.redirect_stdout(io.StringIO()):
        model = build().model
    counts = [0, 0, 0]
    for frame in model.frames:
        for index in range(3):
            counts[index] += frame.classes[index]
    total = sum(counts) or 1
    return [count / total for count in counts]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    head = rule.replace("-", "=")
    line = lambda cells: "| " + " | ".join(c.ljust(w) for c, w in zip(cells, widths)) + " |"
    out = [rule, line(header), head]
    for row in rows:
        out += [line(row), rule]
    return "\n".join(out)


def main(argv):
    parser = argparse.ArgumentParser(description="Standard-cell power ratios of the power runs")
    parser.add_argument("--full", required=True, help="signoff --out folder of case workload")
    parser.add_argument("--lowlight", required=True, help="signoff --out folder of case lowlight")
    parser.add_argument("--idle", required=True, help="signoff --out folder of case idle")
    parser.add_argument("--report", help="reStructuredText summary to write")
    options = parser.parse_args(argv)

    # Runs
    folders = {"full": options.full, "lowlight": options.lowlight, "idle": options.idle}
    runs = {}
    errors = []
    for name, case, _, _ in WORKLOADS:
        try:
            run = read_run(folders[name], case)
            run["cell_mw"] = standard_cell_mw(run)
            runs[name] = run
        except InputError as error:
            errors.append(str(error))
    if errors:
        for error in errors:
            print("power_ratios: ERROR %s" % error, file=sys.stderr)
        return 2

    for name, _, _, _ in WORKLOADS:
        if runs[name]["status"] != "pass":
            errors.append("%s: the power check reports %s" % (runs[name]["folder"], runs[name]["status"]))
    databases = set()
    for run in runs.values():
        inputs = run["report"].get("inputs", {})
        databases.add(tuple(sorted((path, digest) for path, digest in inputs.items()
                                   if path.endswith(".odb"))))
    if len(databases) != 1:
        errors.append("the three runs read different databases")
    if len({(run["mode"], run["corner"], run["period_ns"]) for run in runs.values()}) != 1:
        errors.append("the three runs differ in mode, corner or clock period")

    # Pixel classes
    shares = {name: class_shares(case) for name, case, _, _ in WORKLOADS}
    if shares["full"][2] < 1.0:
        errors.append("case workload merges only %.1f%% of its pixels" % (100 * shares["full"][2]))
    if shares["lowlight"][0] < LOW_LIGHT_MIN:
        errors.append("case lowlight has only %.1f%% low-light pixels" % (100 * shares["lowlight"][0]))

    # Ratios
    full_mw = runs["full"]["cell_mw"]
    results = []
    for name, case, limit, _ in WORKLOADS:
        if limit is None:
            continue
        ratio = runs[name]["cell_mw"] / full_mw if full_mw > 0 else float("inf")
        results.append((name, case, ratio, limit, ratio <= limit))

    # Tables
    activity_rows = []
    for name, case, _, pixels in WORKLOADS:
        run = runs[name]
        figures = run["figures"]
        classes = "%.1f / %.1f / %.1f" % tuple(100 * share for share in shares[name])
        activity_rows.append([
            name, case,
            "%.3f" % run["from_ns"], "%.3f" % run["to_ns"],
            "%.1f" % figures["workload_ns"],
            classes if pixels else "none in the window",
            run["annotated"],
        ])
    activity_header = ["Workload", "Bench case", "From (ns)", "To (ns)", "workload_ns",
                       "Low light / saturated / merged (%)", "Pins annotated"]

    power_rows = []
    for name, case, _, _ in WORKLOADS:
        figures = runs[name]["figures"]
        power_rows.append([name] + ["%.3f" % figures[key] for key in
                                    ("power_mw", "macro_power_mw", "clock_power_mw",
                                     "sequential_power_mw", "combinational_power_mw",
                                     "leakage_power_mw")]
                          + ["%.3f" % runs[name]["cell_mw"]])
    power_header = ["Workload", "Total (mW)", "Macro (mW)", "Clock (mW)", "Sequential (mW)",
                    "Combinational (mW)", "Leakage (mW)", "Standard cell (mW)"]

    ratio_rows = [[name + " / full", "%.1f %%" % (100 * ratio), "%.0f %%" % (100 * limit),
                   "met" if met else "MISSED"] for name, case, ratio, limit, met in results]
    ratio_header = ["Ratio", "Standard-cell power", "Limit", "Result"]

    for header, rows in ((activity_header, activity_rows), (power_header, power_rows),
                         (ratio_header, ratio_rows)):
        print(rst_table(header, rows))
        print()

    missed = [row for row in results if not row[4]]
    for error in errors:
        print("power_ratios: ERROR %s" % error, file=sys.stderr)
    for name, case, ratio, limit, _ in missed:
        print("power_ratios: FAIL %s at %.1f%% of full load, limit %.0f%%"
              % (name, 100 * ratio, 100 * limit), file=sys.stderr)

    if options.report:
        write_report(Path(options.report), runs, folders, activity_header, activity_rows,
                     power_header, power_rows, ratio_header, ratio_rows, errors, missed)

    if errors:
        return 2
    if missed:
        return 1
    print("power_ratios: PASS, idle and low light within the specification's limits")
    return 0


def write_report(path, runs, folders, activity_header, activity_rows, power_header,
                 power_rows, ratio_header, ratio_rows, errors, missed):
    full = runs["full"]["report"]
    databases = sorted({"%s (sha256 %s)" % (source, digest[:16])
                        for run in runs.values()
                        for source, digest in run["report"].get("inputs", {}).items()
                        if source.endswith(".odb")})
    # As scripts/power.mk runs them, with the result folder of the database
    results = sorted({str(Path(source).parent)
                      for run in runs.values()
                      for source in run["report"].get("inputs", {})
                      if source.endswith(".odb")})
    commands = ["signoff run signoff/hdrm.toml --only power -D power_case=%s"
                " -D results=%s --out %s -j 2"
                % (case, ",".join(results) or "unknown", folders[name])
                for name, case, _, _ in WORKLOADS]

    text = []

    def paragraph(words):
        text.extend(textwrap.wrap(words, 79, break_on_hyphens=False))
        text.append("")

    def heading(title, rule="="):
        text.extend([title, rule * len(title), ""])

    # Banner
    text.append(".. " + "=" * 76)
    text.append(".. %s" % path.name)
    text.append(".. Standard-cell power of the final netlist")
    text.append(".. " + "=" * 76)
    text.append(".. Generated by scripts/power_ratios.py from the report.json of each")
    text.append(".. signoff power run (make power). Do not edit.")
    text.append("")
    title = "Loei-HDRM standard-cell power"
    text.extend(["=" * len(title), title, "=" * len(title), ""])

    # Method
    heading("1. Method")
    paragraph("Power is given by the signoff power check on the final netlist with "
              "extracted parasitics, in mode %s at corner %s with the clock at %.3f ns. "
              "Glitches are not counted. Each workload "
              "takes its activity from its own gate-level run of the testbench, counted "
              "between the power_start_ns and power_end_ns figures that its case prints. "
              "Standard-cell power is the total less the macro and pad groups, which is "
              "the sum of the clock, sequential and combinational groups. The six SRAMs "
              "form the macro group." % (runs["full"]["mode"], runs["full"]["corner"],
                                          runs["full"]["period_ns"]))
    paragraph("The database is %s, checked by signoff %s. The runs are listed below."
              % (", ".join(databases) or "not stated", full.get("version", "unknown")))
    for command in commands:
        text.append("- ``%s``" % command)
    text.append("")

    # Activity
    heading("2. Activity")
    paragraph("The activity behind each figure is given in the following table. Pixel "
              "classes are those of the reference model over the case's frame. The idle "
              "window starts at the end of the vertical blanking that the specification "
              "requires after the last line, by which the estimator has finished its "
              "passes.")
    text.append(rst_table(activity_header, activity_rows))
    text.append("")

    # Power
    heading("3. Power")
    paragraph("The power groups of each run are given in the following table. Leakage "
              "covers every instance, macros included.")
    text.append(rst_table(power_header, power_rows))
    text.append("")
    paragraph("The ratios to full load are compared with the specification's limits in "
              "the following table.")
    text.append(rst_table(ratio_header, ratio_rows))
    text.append("")
    if errors or missed:
        paragraph("The following items failed.")
        for error in errors:
            text.append("- %s" % error)
        for name, case, ratio, limit, _ in missed:
            text.append("- %s takes %.1f%% of full-load power, over the limit of %.0f%%"
                        % (name, 100 * ratio, 100 * limit))
        text.append("")

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
