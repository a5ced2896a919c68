#!/usr/bin/env python3
# ======================================================================
# boundary_compare.py      Judges the flow's partition-output hold on flat
# ======================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Limits and structure
# ----------------------------------------------------------------------

DIFFERENCE_LIMIT_PS = 5.0
FAILURES_SHOWN      = 40

MODES   = ["func_12g", "func_8g", "scan_shift"]
CORNERS = ["slow", "fast"]

FLOW_COLUMNS = ["slack", "partition_pin", "endpoint", "startpoint", "launch_clock", "capture_clock"]
FLAT_COLUMNS = ["partition_pin", "endpoint", "flat_slack", "startpoint", "launch_clock", "capture_clock"]

FLOW_LINES = [
    ("session",     r"session (flow)"),
    ("mode",        r"mode (\S+)"),
    ("corners",     r"corners (.+)"),
    ("database",    r"database (\S+)"),
    ("early",       r"early_views (yes|no)"),
    ("spef",        r"spef (\S+)"),
    ("sdc",         r"sdc (\S+)"),
    ("reference",   r"reference_pin (\S+) (\S+)"),
    ("unannotated", r"unannotated_drivers (\d+)"),
    ("unloaded",    r"unloaded_drivers (\d+)"),
    ("partial",     r"partially_annotated_drivers (\d+)"),
    ("partitions",  r"partitions (\d+)"),
    ("outputs",     r"partition_outputs (\d+)"),
    ("paths",       r"paths (\S+) (\d+) of (\d+) pairs"),
    ("runtime",     r"runtime_s (\d+)"),
    ("complete",    r"complete"),
]

# The flat session's summary begins with the lines of the flat timing
# set-up that it runs.
FLAT_LINES = [
    ("mode",           r"mode (\S+)"),
    ("corner",         r"corner (\S+)"),
    ("netlist",        r"netlist (\S+) (\S+)"),
    ("sdc",            r"sdc (\S+)"),
    ("leaves",         r"leaf_instances (\d+)"),
    ("black_boxes",    r"black_boxes (\d+)(?: .*)?"),
    ("spef",           r"spef (\S+) (\S+)"),
    ("unannotated",    r"unannotated_drivers (\d+)"),
    ("partial",        r"partially_annotated_drivers (\d+)"),
    ("clock_gates",    r"clock_gates (\d+)"),
    ("reference",      r"reference_pin (\S+) (\S+)"),
    ("slew_limit",     r"clock_slew_limit (.+)"),
    ("session",        r"session (flat)"),
    ("path_list",      r"path_list (\S+)"),
    ("listed",         r"listed (\d+)"),
    ("found",          r"found (\d+)"),
    ("boundary_time",  r"boundary_runtime_s (\d+)"),
    ("runtime",        r"runtime_s (\d+)"),
    ("complete",       r"complete"),
]
REPEATED = {"netlist", "spef", "reference", "slew_limit", "paths"}

# A constraint that matches nothing leaves a path untimed on one side.
UNMATCHED = re.compile(r"^(\[WARNING STA-\d+\]|Warning:?( \d+:)?) .* not found")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


class Summary:
    def __init__(self, folder, patterns):
        self.path = Path(folder) / "summary.txt"
        self.fields = {name: [] for name, _ in patterns}
        if not self.path.is_file():
            raise Unreadable(f"{self.path} is missing")
        for line_number, line in enumerate(self.path.read_text().splitlines(), 1):
            for name, pattern in patterns:
                match = re.fullmatch(pattern, line)
                if match:
                    self.fields[name].append(match.groups())
                    break
            else:
                raise Unreadable(f"{self.path}:{line_number}: unparsed line: {line}")
        for name, values in self.fields.items():
            if len(values) > 1 and name not in REPEATED:
                raise Unreadable(f"{self.path}: '{name}' appears {len(values)} times")
        if not self.fields["complete"]:
            raise Unreadable(f"{self.path}: the session did not complete")

        log = Path(folder) / "session.log"
        if not log.is_file():
            raise Unreadable(f"{log} is missing")
        self.unmatched = [line for line in log.read_text(errors="replace").splitlines() if UNMATCHED.match(line)]

    def one(self, name):
        values = self.fields[name]
        if len(values) != 1:
            raise Unreadable(f"{self.path}: no '{name}' line")
        return values[0][0]


def read_table(path, columns):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != columns:
            raise Unreadable(f"{path}: header {header}, expected {columns}")
        for line_number, row in enumerate(reader, 2):
            if len(row) != len(columns) or not all(row):
                raise Unreadable(f"{path}:{line_number}: unparsed row {row}")
            rows.append((f"{path}:{line_number}", dict(zip(columns, row))))
    return rows


def read_flow(folder, mode, corner):
    summary = Summary(folder, FLOW_LINES)
    if summary.one("mode") != mode:
        raise Unreadable(f"{summary.path}: mode {summary.one('mode')}, expected {mode}")
    if corner not in summary.one("corners").split():
        raise Unreadable(f"{summary.path}: no corner {corner}")
    counts = {values[0]: int(values[1]) for values in summary.fields["paths"]}
    if corner not in counts:
        raise Unreadable(f"{summary.path}: no paths line for {corner}")
    paths = []
    for where, row in read_table(Path(folder) / f"paths_{corner}.csv", FLOW_COLUMNS):
        row["slack"] = number(row["slack"], where)
        paths.append(row)
    if len(paths) != counts[corner]:
        raise Unreadable(f"{folder}/paths_{corner}.csv: {len(paths)} rows, the summary counts {counts[corner]}")
    return summary, paths


def read_flat(folder, mode, corner):
    summary = Summary(folder, FLAT_LINES)
    for name, expected in (("session", "flat"), ("mode", mode), ("corner", corner)):
        if summary.one(name) != expected:
            raise Unreadable(f"{summary.path}: {name} {summary.one(name)}, expected {expected}")
    paths = []
    for where, row in read_table(Path(folder) / "boundary_paths.csv", FLAT_COLUMNS):
        row["flat_slack"] = None if row["flat_slack"] == "none" else number(row["flat_slack"], where)
        paths.append(row)
    if len(paths) != int(summary.one("listed")):
        raise Unreadable(f"{folder}/boundary_paths.csv: {len(paths)} rows, the summary lists {summary.one('listed')}")
    return summary, paths


# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

class Judge:
    def __init__(self):
        self.lines = []
        self.verdicts = []
        self.failed = 0
        self.passed = 0

    def text(self, line=""):
        self.lines.append(line)

    def verdict(self, passed, label, detail):
        self.verdicts.append(f"{'PASS' if passed else 'FAIL'}  {label}: {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


def side(difference):
    return "optimistic" if difference > 0 else "pessimistic"


def show(value, width=8, signed=False):
    if value is None:
        return f"{'-':>{width}}"
    return f"{value:+{width}.1f}" if signed else f"{value:{width}.1f}"


# ----------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------

def compare(judge, mode, corner, flow, flat):
    label = f"{mode} {corner}"
    flow_summary, flow_paths = flow
    flat_summary, flat_paths = flat

    unannotated = int(flow_summary.one("unannotated")) + int(flow_summary.one("partial"))
    judge.verdict(unannotated == 0, f"{label} flow parasitics annotated", f"{unannotated} drivers without full parasitics")
    unannotated = int(flat_summary.one("unannotated")) + int(flat_summary.one("partial"))
    judge.verdict(unannotated == 0, f"{label} flat parasitics annotated", f"{unannotated} drivers without full parasitics")
    boxes = int(flat_summary.one("black_boxes"))
    judge.verdict(boxes == 0, f"{label} flat netlists linked", f"{boxes} black boxes")
    for name, summary in (("flow", flow_summary), ("flat", flat_summary)):
        judge.verdict(not summary.unmatched, f"{label} {name} constraints matched",
                      "every object found" if not summary.unmatched else
                      f"{len(summary.unmatched)} not found, first: {summary.unmatched[0]}")
    same_sdc = flow_summary.one("sdc") == flat_summary.one("sdc")
    judge.verdict(same_sdc, f"{label} constraints", f"both sessions read {flow_summary.one('sdc')}" if same_sdc
                  else f"the flow session read {flow_summary.one('sdc')}, the flat session {flat_summary.one('sdc')}")
    judge.verdict(len(flow_paths) > 0, f"{label} boundary paths", f"{len(flow_paths)} listed by the flow session")

    rows = []
    for index, path in enumerate(flow_paths):
        pair = f"{path['partition_pin']} -> {path['endpoint']}"
        if index >= len(flat_paths) or (flat_paths[index]["partition_pin"], flat_paths[index]["endpoint"]) \
                != (path["partition_pin"], path["endpoint"]):
            judge.verdict(False, f"{label} path {pair}", "not in the flat session's list")
            rows.append((path, None, None))
            continue
        theirs = flat_paths[index]
        if theirs["flat_slack"] is None:
            judge.verdict(False, f"{label} path {pair}", "the flat session finds no hold path through the pin to the endpoint")
            rows.append((path, theirs, None))
            continue
        difference = path["slack"] - theirs["flat_slack"]
        if abs(difference) > DIFFERENCE_LIMIT_PS:
            judge.verdict(False, f"{label} path {pair}",
                          f"flow {abs(difference):.1f} ps {side(difference)} (flow {path['slack']:.1f}, flat {theirs['flat_slack']:.1f} ps)")
        rows.append((path, theirs, difference))
    if len(flat_paths) > len(flow_paths):
        judge.verdict(False, f"{label} flat list", f"{len(flat_paths) - len(flow_paths)} rows beyond the flow session's list")

    differences = [(difference, path) for path, _, difference in rows if difference is not None]
    judge.verdict(bool(differences), f"{label} paths compared", f"{len(differences)} of {len(flow_paths)}")
    for name, sign in (("optimism", 1), ("pessimism", -1)):
        worst = max(differences, key=lambda entry: sign * entry[0], default=None)
        if worst is None:
            continue
        difference, path = worst
        detail = "none" if sign * difference <= 0 else f"{abs(difference):.1f} ps at {path['partition_pin']} -> {path['endpoint']}"
        judge.verdict(sign * difference <= DIFFERENCE_LIMIT_PS, f"{label} flow {name}",
                      f"{detail}, limit {DIFFERENCE_LIMIT_PS:.0f} ps")
    worst = max(differences, key=lambda entry: abs(entry[0]), default=None)
    optimism = max((entry[0] for entry in differences), default=None)
    pessimism = min((entry[0] for entry in differences), default=None)
    return {"label": label, "mode": mode, "corner": corner, "early": flow_summary.one("early"),
            "paths": len(flow_paths), "compared": len(differences), "worst": None if worst is None else worst[0],
            "optimism": optimism, "pessimism": pessimism, "rows": rows,
            "runtime": (flow_summary.one("runtime"), flat_summary.one("runtime")),
            "references": (flow_summary.fields["reference"], flat_summary.fields["reference"])}


def write_paths(judge, result):
    judge.text(f"Boundary paths of {result['label']}, in ps: the flow's hold slack, the flat slack through the same")
    judge.text("partition pin to the same endpoint, and their difference (flow less flat).")
    judge.text()
    # Port budgets count from the register nearest the mean clock arrival,
    # which differs where the flat design adds the partitions' registers.
    flow_references, flat_references = result["references"]
    if flow_references or flat_references:
        judge.text("Port budgets count from these clock pins (SDC reference pins):")
        judge.text()
        for name, references in (("flow", flow_references), ("flat", flat_references)):
            for clock, pin in references:
                judge.text(f"  {name:<5} {clock:<12} {pin}")
        judge.text()
    judge.text(f"  {'Flow':>8} {'Flat':>8} {'Diff':>8}   Partition pin -> endpoint (launch > capture in the flow)")
    for path, theirs, difference in result["rows"]:
        flat_slack = None if theirs is None else theirs["flat_slack"]
        judge.text(f"  {show(path['slack'])} {show(flat_slack)} {show(difference, signed=True)}"
                   f"   {path['partition_pin']} -> {path['endpoint']} ({path['launch_clock']} > {path['capture_clock']})")
    judge.text()


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judges the flow's hold at partition outputs against flat timing")
    parser.add_argument("sessions", help="folder with flow/ and flat/ sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--made-by", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    judge = Judge()
    results = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f"{mode} {corner}"
            try:
                flow = read_flow(Path(arguments.sessions) / "flow" / mode, mode, corner)
                flat = read_flat(Path(arguments.sessions) / "flat" / f"{mode}_{corner}", mode, corner)
                results.append(compare(judge, mode, corner, flow, flat))
            except (Unreadable, OSError) as error:
                judge.verdict(False, f"{label} sessions", str(error))

    table = [
        "Each row compares the flow's hold slack on its worst boundary paths (hold paths through an output",
        "pin of a partition view, one per partition pin and endpoint) with flat timing of the same pin and",
        f"endpoint. Figures are in ps, flow less flat, so that a positive figure is the flow's optimism. The",
        f"limit is {DIFFERENCE_LIMIT_PS:.0f} ps either way.",
        "",
        f"  {'Mode':<11} {'Corner':<7} {'Early':<6} {'Paths':>5} {'Found':>5} {'Worst':>8} {'Optimism':>9} {'Pessimism':>10}"
        f"   {'Result':<6} {'Flow s':>6} {'Flat s':>6}",
    ]
    for result in results:
        passed = not any(line.startswith(f"FAIL  {result['label']} ") for line in judge.verdicts)
        table.append(f"  {result['mode']:<11} {result['corner']:<7} {result['early']:<6} {result['paths']:>5} {result['compared']:>5}"
                     f" {show(result['worst'], signed=True)} {show(result['optimism'], 9, True)} {show(result['pessimism'], 10, True)}"
                     f"   {'pass' if passed else 'fail':<6} {result['runtime'][0]:>6} {result['runtime'][1]:>6}")
    table.append("")
    judge.lines += table

    for result in results:
        write_paths(judge, result)

    judge.lines += judge.verdicts
    judge.text()
    judge.text(f"{judge.passed} checks passed, {judge.failed} failed")
    judge.text("BOUNDARY HOLD PASS" if judge.failed == 0 else "BOUNDARY HOLD FAIL")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"Hold at the partition outputs, flow against flat timing (made by {arguments.made_by})\n\n"
                   + "\n".join(judge.lines) + "\n")

    # The summary table and the first failures; the report holds them all.
    print("\n".join(table))
    failures = [line for line in judge.verdicts if line.startswith("FAIL")]
    print("\n".join(failures[:FAILURES_SHOWN]))
    if len(failures) > FAILURES_SHOWN:
        print(f"... and {len(failures) - FAILURES_SHOWN} more failures in {out}")
    print(f"{judge.passed} checks passed, {judge.failed} failed")
    print("BOUNDARY HOLD PASS" if judge.failed == 0 else "BOUNDARY HOLD FAIL")
    return 0 if judge.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
