#!/usr/bin/env python3
# ============================================================================
# power_ratios.py
# Standard-cell power ratios of the three power workloads
# ============================================================================
import argparse
import contextlib
import hashlib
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

ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}


class InputError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# One signoff power run
# ----------------------------------------------------------------------------

def read_run(folder, case, corner_name):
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
    # The database as the check read it, since report.json names no file
    # outside the project
    database_path = folder / "layout" / "final.odb"
    if not database_path.is_file():
        raise InputError("%s: no layout/final.odb" % folder)
    run["database"] = digest(database_path)

    run.update(read_activity(folder, case))
    run["mode"], run["corner"] = corner(run)
    run["annotated"] = annotated(run)
    if run["corner"] != corner_name:
        raise InputError("%s: the power check ran at corner %s, not %s"
                         % (report_path, run["corner"], corner_name))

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

    # Gate-level runs without delays repeat exactly, so a digest tells whether
    # two corners counted the same activity
    activity_path = folder / "activity" / "activity.tcl"
    if not activity_path.is_file():
        raise InputError("%s: no activity/activity.tcl" % folder)

    return {
        "case": case,
        "activity": digest(activity_path),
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


def corner_conditions(name):
    match = re.match(r"(slow|typ|fast)_(\d+)p(\d+)V_(m?\d+)C$", name)
    if match is None:
        raise InputError("corner %s gives no supply and temperature" % name)
    role, volts, fraction, temperature = match.groups()
    return ROLES[role], "%s.%s" % (volts, fraction), temperature.replace("m", "-")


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
    parser.add_argument("--out", required=True,
                        help="signoff --out folders, less -CORNER-CASE, as scripts/power.mk names them")
    parser.add_argument("--corner", action="append", required=True,
                        help="power corner, as signoff names it (once for each corner)")
    parser.add_argument("--results", required=True,
                        help="flow result folder that the runs judged (-D results)")
    parser.add_argument("--report", help="reStructuredText summary to write")
    parser.add_argument("--title", default="Loei-HDRM standard-cell power",
                        help="title of the reStructuredText summary")
    parser.add_argument("--config", default="signoff/hdrm.toml",
                        help="sign-off configuration that the runs used")
    parser.add_argument("--reference",
                        help="--out of earlier runs of the same cases, to give the change from them")
    options = parser.parse_args(argv)
    corners = list(dict.fromkeys(options.corner))

    # Runs
    folders = {}
    runs = {}
    errors = []
    for corner_name in corners:
        for name, case, _, _ in WORKLOADS:
            folder = "%s-%s-%s" % (options.out, corner_name, case)
            folders[corner_name, name] = folder
            try:
                run = read_run(folder, case, corner_name)
                run["cell_mw"] = standard_cell_mw(run)
                runs[corner_name, name] = run
            except InputError as error:
                errors.append(str(error))
    reference = {}
    if options.reference:
        for corner_name in corners:
            for name, case, _, _ in WORKLOADS:
                folder = "%s-%s-%s" % (options.reference, corner_name, case)
                try:
                    run = read_run(folder, case, corner_name)
                    run["cell_mw"] = standard_cell_mw(run)
                    reference[corner_name, name] = run
                except InputError as error:
                    errors.append("reference %s" % error)
    conditions = {}
    for corner_name in corners:
        try:
            conditions[corner_name] = corner_conditions(corner_name)
        except InputError as error:
            errors.append(str(error))
    results_path = Path(options.results).absolute()
    if results_path.is_relative_to(ROOT):
        results_path = results_path.relative_to(ROOT)
    database = {"path": results_path / "6_final.odb"}
    if (ROOT / database["path"]).is_file():
        database["digest"] = digest(ROOT / database["path"])
    else:
        errors.append("%s: no such database" % database["path"])
    if errors:
        for error in errors:
            print("power_ratios: ERROR %s" % error, file=sys.stderr)
        return 2

    # Agreement between runs
    for run in runs.values():
        if run["status"] != "pass":
            errors.append("%s: the power check reports %s" % (run["folder"], run["status"]))
    if len({run["database"] for run in runs.values()}) != 1:
        errors.append("the runs read different databases")
    for run in runs.values():
        for source, stated in run["report"].get("inputs", {}).items():
            if source.endswith(".odb") and stated != database["digest"]:
                errors.append("%s: read %s with sha256 %s, not the database now at %s"
                              % (run["folder"], source, stated[:16], database["path"]))
    if len({(run["mode"], run["period_ns"]) for run in runs.values()}) != 1:
        errors.append("the runs differ in mode or clock period")
    for name, case, _, _ in WORKLOADS:
        counted = {(run["activity"], run["from_ns"], run["to_ns"], run["annotated"])
                   for (_, workload), run in runs.items() if workload == name}
        if len(counted) != 1:
            errors.append("case %s gives different activity at the corners %s"
                          % (case, ", ".join(corners)))

    # Pixel classes
    shares = {name: class_shares(case) for name, case, _, _ in WORKLOADS}
    if shares["full"][2] < 1.0:
        errors.append("case workload merges only %.1f%% of its pixels" % (100 * shares["full"][2]))
    if shares["lowlight"][0] < LOW_LIGHT_MIN:
        errors.append("case lowlight has only %.1f%% low-light pixels" % (100 * shares["lowlight"][0]))

    # Ratios
    results = []
    for corner_name in corners:
        full_mw = runs[corner_name, "full"]["cell_mw"]
        for name, case, limit, _ in WORKLOADS:
            if limit is None:
                continue
            ratio = runs[corner_name, name]["cell_mw"] / full_mw if full_mw > 0 else float("inf")
            results.append((corner_name, name, ratio, limit, ratio <= limit))

    # Tables
    corner_rows = [[corner_name] + list(conditions[corner_name]) for corner_name in corners]
    corner_header = ["Corner", "Role", "Supply (V)", "Temperature (C)"]

    activity_rows = []
    for name, case, _, pixels in WORKLOADS:
        run = runs[corners[0], name]
        classes = "%.1f / %.1f / %.1f" % tuple(100 * share for share in shares[name])
        activity_rows.append([
            name, case,
            "%.3f" % run["from_ns"], "%.3f" % run["to_ns"],
            "%.1f" % run["figures"]["workload_ns"],
            classes if pixels else "none in the window",
            run["annotated"],
        ])
    activity_header = ["Workload", "Bench case", "From (ns)", "To (ns)", "workload_ns",
                       "Low light / saturated / merged (%)", "Pins annotated"]

    power_rows = []
    for corner_name in corners:
        for name, _, _, _ in WORKLOADS:
            run = runs[corner_name, name]
            power_rows.append([corner_name, name]
                              + ["%.3f" % run["figures"][key] for key in
                                 ("power_mw", "macro_power_mw", "clock_power_mw",
                                  "sequential_power_mw", "combinational_power_mw",
                                  "leakage_power_mw")]
                              + ["%.3f" % run["cell_mw"]])
    power_header = ["Corner", "Workload", "Total (mW)", "Macro (mW)", "Clock (mW)",
                    "Sequential (mW)", "Combinational (mW)", "Leakage (mW)",
                    "Standard cell (mW)"]

    change_header = ["Corner", "Workload", "Reference total (mW)", "Total (mW)",
                     "Reference standard cell (mW)", "Standard cell (mW)", "Change (%)"]
    change_rows = []
    for corner_name in corners:
        for name, _, _, _ in WORKLOADS:
            if (corner_name, name) not in reference:
                continue
            before = reference[corner_name, name]
            after = runs[corner_name, name]
            change_rows.append([corner_name, name,
                                "%.3f" % before["figures"]["power_mw"],
                                "%.3f" % after["figures"]["power_mw"],
                                "%.3f" % before["cell_mw"], "%.3f" % after["cell_mw"],
                                "%+.2f" % (100 * (after["cell_mw"] / before["cell_mw"] - 1))])

    ratio_header = ["Ratio", "Standard-cell power", "Limit", "Result"]
    ratio_tables = {}
    for corner_name, name, ratio, limit, met in results:
        ratio_tables.setdefault(corner_name, []).append(
            [name + " / full", "%.1f %%" % (100 * ratio), "%.0f %%" % (100 * limit),
             "met" if met else "MISSED"])

    print(rst_table(corner_header, corner_rows))
    print()
    print(rst_table(activity_header, activity_rows))
    print()
    print(rst_table(power_header, power_rows))
    print()
    if change_rows:
        print(rst_table(change_header, change_rows))
        print()
    for corner_name in corners:
        print("Corner %s" % corner_name)
        print(rst_table(ratio_header, ratio_tables[corner_name]))
        print()

    missed = [row for row in results if not row[4]]
    for error in errors:
        print("power_ratios: ERROR %s" % error, file=sys.stderr)
    for corner_name, name, ratio, limit, _ in missed:
        print("power_ratios: FAIL %s at %.1f%% of full load at corner %s, limit %.0f%%"
              % (name, 100 * ratio, corner_name, 100 * limit), file=sys.stderr)

    if options.report:
        tables = {
            "corners": (corner_header, corner_rows),
            "activity": (activity_header, activity_rows),
            "power": (power_header, power_rows),
            "change": (change_header, change_rows),
            "ratios": {corner_name: (ratio_header, ratio_tables[corner_name])
                       for corner_name in corners},
        }
        write_report(Path(options.report), runs, corners, folders, database, tables,
                     errors, missed, options.config, options.reference, options.title)

    if errors:
        return 2
    if missed:
        return 1
    print("power_ratios: PASS, idle and low light within the specification's limits "
          "at every corner")
    return 0


def write_report(path, runs, corners, folders, database, tables, errors, missed,
                 config="signoff/hdrm.toml", reference=None,
                 title="Loei-HDRM standard-cell power"):
    first = runs[corners[0], "full"]
    commands = ["signoff run " + config + " --only power -D power_case=%s"
                " -D power_corner=%s -D results=%s --out %s -j 2"
                % (case, corner_name, database["path"].parent, folders[corner_name, name])
                for corner_name in corners
                for name, case, _, _ in WORKLOADS]

    text = []

    def paragraph(words):
        text.extend(textwrap.wrap(words, 79, break_on_hyphens=False))
        text.append("")

    def heading(title, rule="="):
        text.extend([title, rule * len(title), ""])

    def table(header, rows):
        text.append(rst_table(header, rows))
        text.append("")

    # Banner
    text.append(".. " + "=" * 76)
    text.append(".. %s" % path.name)
    text.append(".. Standard-cell power of the final netlist")
    text.append(".. " + "=" * 76)
    text.append(".. Generated by scripts/power_ratios.py from the report.json of each")
    text.append(".. signoff power run (make power). Do not edit.")
    text.append("")
    text.extend(["=" * len(title), title, "=" * len(title), ""])

    # Method
    heading("1. Method")
    paragraph("Power is given by the signoff power check on the final netlist with "
              "extracted parasitics, in mode %s with the clock at %.3f ns, at each corner "
              "of the following table." % (first["mode"], first["period_ns"]))
    table(*tables["corners"])
    paragraph("Glitches are not counted. Each workload takes its activity from a "
              "gate-level run of the testbench without cell delays, counted between the "
              "power_start_ns and power_end_ns figures that its case prints. Signoff "
              "repeats that run for every corner, and the activity of a workload is "
              "required to be the same at each. Standard-cell power is the total less "
              "the macro and pad groups, which is the sum of the clock, sequential and "
              "combinational groups. The six SRAMs form the macro group.")
    paragraph("The database is %s, checked by signoff %s. The runs are listed below."
              % ("%s (sha256 %s)" % (database["path"], database["digest"][:16]),
                 first["report"].get("version", "unknown")))
    for command in commands:
        text.append("- ``%s``" % command)
    text.append("")

    # Activity
    heading("2. Activity")
    paragraph("The activity behind each workload is given in the following table. Pixel "
              "classes are those of the reference model over the case's frame. The idle "
              "window starts at the end of the vertical blanking that the specification "
              "requires after the last line, by which the estimator has finished its "
              "passes.")
    table(*tables["activity"])

    # Power
    heading("3. Power")
    paragraph("The power groups of each corner and workload are given in the following "
              "table. Leakage covers every instance, macros included.")
    table(*tables["power"])
    if tables["change"][1]:
        paragraph("The change of each workload's power from the runs in %s, on the same "
                  "cases, is given in the following table." % reference)
        table(*tables["change"])

    # Ratios
    heading("4. Ratios")
    paragraph("Both ratios to full load must meet the specification's limits at every "
              "corner.")
    for corner_name in corners:
        role = corner_conditions(corner_name)[0]
        paragraph("At the %s corner (%s) the ratios are compared with the limits in the "
                  "following table." % (role, corner_name))
        table(*tables["ratios"][corner_name])
    if errors or missed:
        paragraph("The following items failed.")
        for error in errors:
            text.append("- %s" % error)
        for corner_name, name, ratio, limit, _ in missed:
            text.append("- %s takes %.1f%% of full-load power at corner %s, over the "
                        "limit of %.0f%%" % (name, 100 * ratio, corner_name, 100 * limit))
        text.append("")

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
