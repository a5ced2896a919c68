#!/usr/bin/env python3
# ======================================================================
# model_compare.py         Judges hand-off models against their levels
# ======================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Limits and structure
# ----------------------------------------------------------------------

OPTIMISM_LIMIT_PS   = 5.0
CLOCK_SLEW_LIMIT_PS = 0.5
LOAD_LIMIT_FF       = 0.001
PATH_COUNT          = 100
FAILURES_SHOWN      = 40

LEVELS  = ["frltx_lane", "frltx"]
MODES   = ["func_12g", "func_8g", "scan_shift"]
CORNERS = ["slow", "fast"]
CHECKS  = ["setup", "hold"]

# The supply pins of a model are plain pins without arcs, and the
# netlists have no supply ports.
SUPPLY_PINS = {"VDD", "VSS"}

PIN_COLUMNS = ["pin", "direction", "kind", "setup", "hold", "setup_from", "setup_to", "setup_clock",
               "hold_from", "hold_to", "hold_clock", "slew_rise", "slew_fall", "load"]
PATH_COLUMNS = ["check", "slack", "startpoint", "endpoint", "clock"]

# The kit's own Liberty files give the first warning on every read. In
# shift, the clock gates' test enables are held at 0 against scan_mode,
# as for the models, which gives the second.
EXPECTED_WARNINGS = [
    re.compile(r"Warning 1212: \S+/asap7sc7p5t_\S+\.lib\.gz line \d+, timing group from output port\."),
    re.compile(r"Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin \S+/u_icg/SE\."),
]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

SUMMARY_LINES = [
    ("session",     r"session (model|reference)"),
    ("level",       r"level (\S+)"),
    ("mode",        r"mode (\S+)"),
    ("corner",      r"corner (\S+)"),
    ("model",       r"model (\S+)"),
    ("early",       r"early_model (\S+)"),
    ("sdc",         r"sdc (\S+)"),
    ("wrapper",     r"wrapper (\S+)"),
    ("netlist",     r"netlist (\S+) (\S+)"),
    ("leaves",      r"leaf_instances (\d+)"),
    ("black_boxes", r"black_boxes (\d+)(?: .*)?"),
    ("spef",        r"spef (\S+) (\S+)"),
    ("unannotated", r"unannotated_drivers (\d+)"),
    ("partial",     r"partially_annotated_drivers (\d+)"),
    ("reference",   r"reference_pin (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)"),
    ("left_out",    r"sdc_left_out (.+)"),
    ("left_count",  r"sdc_lines_left_out (\d+)"),
    ("pins",        r"pins (\d+)"),
    ("runtime",     r"runtime_s (\d+)"),
    ("complete",    r"complete"),
]
REPEATED = {"netlist", "spef", "reference", "left_out"}


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


class Session:
    def __init__(self, folder, kind, level, mode, corner):
        self.folder = Path(folder)
        self.kind = kind
        self.fields = {name: [] for name, _ in SUMMARY_LINES}
        summary = self.folder / "summary.txt"
        if not summary.is_file():
            raise Unreadable(f"{summary} is missing")
        for line_number, line in enumerate(summary.read_text().splitlines(), 1):
            for name, pattern in SUMMARY_LINES:
                match = re.fullmatch(pattern, line)
                if match:
                    self.fields[name].append(match.groups())
                    break
            else:
                raise Unreadable(f"{summary}:{line_number}: unparsed line: {line}")
        for name, values in self.fields.items():
            if len(values) > 1 and name not in REPEATED:
                raise Unreadable(f"{summary}: '{name}' appears {len(values)} times")
        if not self.fields["complete"]:
            raise Unreadable(f"{summary}: the session did not complete")
        for name, expected in (("session", kind), ("level", level), ("mode", mode), ("corner", corner)):
            if self.one(name) != expected:
                raise Unreadable(f"{summary}: {name} {self.one(name)}, expected {expected}")
        self.warnings = self.read_warnings()
        self.pins = self.read_pins()
        if len(self.pins) != int(self.one("pins")):
            raise Unreadable(f"{self.folder}/pins.csv: {len(self.pins)} rows, the summary counts {self.one('pins')}")
        self.paths = self.read_paths()

    def one(self, name):
        values = self.fields[name]
        if len(values) != 1:
            raise Unreadable(f"{self.folder}/summary.txt: no '{name}' line")
        return values[0][0]

    def read_warnings(self):
        log = self.folder / "session.log"
        if not log.is_file():
            raise Unreadable(f"{log} is missing")
        found = []
        for line in log.read_text(errors="replace").splitlines():
            if re.match(r"(Warning|Error)\b", line) and not any(pattern.fullmatch(line) for pattern in EXPECTED_WARNINGS):
                found.append(line)
        return found

    def read_table(self, name, columns):
        path = self.folder / name
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        rows = []
        with path.open() as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != columns:
                raise Unreadable(f"{path}: header {header}, expected {columns}")
            for line_number, row in enumerate(reader, 2):
                if len(row) != len(columns):
                    raise Unreadable(f"{path}:{line_number}: unparsed row {row}")
                rows.append((f"{path}:{line_number}", dict(zip(columns, row))))
        return rows

    def read_pins(self):
        pins = {}
        for where, row in self.read_table("pins.csv", PIN_COLUMNS):
            if row["direction"] not in ("input", "output") or row["kind"] not in ("clock", "constant", "data"):
                raise Unreadable(f"{where}: unparsed row {row}")
            for column in ("setup", "hold", "slew_rise", "slew_fall", "load"):
                row[column] = number(row[column], where)
            if None in (row["slew_rise"], row["slew_fall"], row["load"]):
                raise Unreadable(f"{where}: no slew or load")
            if row["pin"] in pins:
                raise Unreadable(f"{where}: {row['pin']} repeats")
            pins[row["pin"]] = row
        if not pins:
            raise Unreadable(f"{self.folder}/pins.csv has no rows")
        return pins

    def read_paths(self):
        paths = []
        for where, row in self.read_table("paths.csv", PATH_COLUMNS):
            if row["check"] not in CHECKS:
                raise Unreadable(f"{where}: unparsed row {row}")
            row["slack"] = number(row["slack"], where)
            paths.append(row)
        for check in CHECKS:
            if not (self.folder / f"paths_{check}_inputs.txt").is_file():
                raise Unreadable(f"{self.folder}/paths_{check}_inputs.txt is missing")
        return paths


# ----------------------------------------------------------------------
# Model and constraints
# ----------------------------------------------------------------------

def single_valued_pins(model):
    """Pins with a check or delay arc that is one value, not a table."""
    pins = set()
    pin = None
    timing_type = None
    for line in Path(model).read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
            continue
        if re.match(r"\s*(rise|fall)_constraint\(scalar\)|\s*cell_(rise|fall)\(scalar\)", line) \
                and timing_type and not timing_type.endswith("clock_tree_path"):
            pins.add(pin)
    return pins


def bounded_pins(sdc, names):
    """Ports that a set_max_delay of the SDC starts from."""
    pins = set()
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"\s*set_max_delay\s.*-from \[get_ports (\{[^}]*\}|\S+)\]", line)
        if not match:
            continue
        for pattern in match.group(1).strip("{}").split():
            expression = re.escape(pattern).replace(r"\*", ".*")
            pins |= {name for name in names if re.fullmatch(expression, name)}
    return pins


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


def difference(model, reference):
    if model is None or reference is None:
        return None
    return model - reference


def show(value, width=8):
    return f"{'-' if value is None else f'{value:.1f}':>{width}}"


# ----------------------------------------------------------------------
# One level, mode and corner
# ----------------------------------------------------------------------

def compare(judge, level, mode, corner, model, reference, summary):
    label = f"{level} {mode} {corner}"

    unannotated = int(reference.one("unannotated")) + int(reference.one("partial"))
    judge.verdict(unannotated == 0, f"{label} parasitics annotated",
                  f"{unannotated} drivers without full parasitics")
    boxes = int(reference.one("black_boxes"))
    judge.verdict(boxes == 0, f"{label} netlists linked", f"{boxes} black boxes")
    for session in (model, reference):
        judge.verdict(not session.warnings, f"{label} {session.kind} session log",
                      "no warning" if not session.warnings else
                      f"{len(session.warnings)} warnings, first: {session.warnings[0]}")

    same_sdc = model.one("sdc") == reference.one("sdc")
    judge.verdict(same_sdc, f"{label} constraints", f"both sessions read {model.one('sdc')}" if same_sdc
                  else f"the model session read {model.one('sdc')}, the reference {reference.one('sdc')}")

    model_arrivals = {(clock, pin): (float(early), float(late)) for clock, pin, early, late in model.fields["reference"]}
    reference_arrivals = {(clock, pin): (float(early), float(late)) for clock, pin, early, late in reference.fields["reference"]}
    same = model_arrivals.keys() == reference_arrivals.keys() and all(
        abs(model_arrivals[key][side] - reference_arrivals[key][side]) < 0.01 for key in model_arrivals for side in (0, 1))
    judge.verdict(same, f"{label} reference pins", f"{len(reference_arrivals)} taken over by the model session"
                  if same else "the model session's reference arrivals differ from the reference session's")

    # Pins of both sessions
    model_names = set(model.pins) - SUPPLY_PINS
    reference_names = set(reference.pins)
    for name in sorted(reference_names - model_names):
        judge.verdict(False, f"{label} pin {name}", "missing in the model session")
    for name in sorted(model_names - reference_names):
        judge.verdict(False, f"{label} pin {name}", "missing in the reference session")
    supplies = sorted(set(model.pins) & SUPPLY_PINS)
    for name in supplies:
        timed = model.pins[name]["setup"] is not None or model.pins[name]["hold"] is not None
        judge.verdict(not timed, f"{label} supply pin {name}", "timed in the model session" if timed else "not timed")
    names = sorted(model_names & reference_names)

    special = single_valued_pins(model.one("model")) | bounded_pins(model.one("sdc"), names)

    rows = []
    worst = {}
    for name in names:
        ours, theirs = model.pins[name], reference.pins[name]
        if ours["direction"] != theirs["direction"] or ours["kind"] != theirs["kind"]:
            judge.verdict(False, f"{label} pin {name}",
                          f"{ours['direction']} {ours['kind']} in the model, {theirs['direction']} {theirs['kind']} in the reference")
            continue
        row = {"pin": name, "direction": ours["direction"], "kind": ours["kind"], "special": name in special}
        for check in CHECKS:
            row[check] = (ours[check], theirs[check], difference(ours[check], theirs[check]))
            if theirs[check] is not None and ours[check] is None:
                judge.verdict(False, f"{label} {check} {name}", f"no check in the model, {theirs[check]:.1f} ps in the reference")
            delta = row[check][2]
            if delta is None:
                continue
            # A pin under set_max_delay is bounded from the port, while
            # its model arc is a check against the clock pin, so the two
            # slacks are listed and not judged.
            if row["special"]:
                continue
            for sign, kind in ((1, "optimism"), (-1, "pessimism")):
                if sign * delta > worst.get((check, kind), (0.0, None))[0]:
                    worst[(check, kind)] = (sign * delta, name)
            if delta > OPTIMISM_LIMIT_PS:
                judge.verdict(False, f"{label} {check} {name}",
                              f"model {delta:.1f} ps optimistic (model {ours[check]:.1f}, reference {theirs[check]:.1f} ps)")

        # Like conditions: the same slew at each timed input and the same
        # load at each output.
        row["slew"] = max(abs(ours["slew_rise"] - theirs["slew_rise"]), abs(ours["slew_fall"] - theirs["slew_fall"]))
        timed = any(value is not None for check in CHECKS for value in row[check][:2])
        row["judged_slew"] = ours["direction"] == "input" and (timed or ours["kind"] == "clock")
        if abs(ours["load"] - theirs["load"]) > LOAD_LIMIT_FF:
            judge.verdict(False, f"{label} load at {name}", f"{ours['load']:.3f} fF in the model session, {theirs['load']:.3f} fF in the reference")
        # The models' clock arcs are tables over the slew at the clock pin,
        # which the hand-off SDC sets as a ramp. A driving cell there gives
        # each session its own slew.
        if ours["kind"] == "clock" and row["slew"] > CLOCK_SLEW_LIMIT_PS:
            judge.verdict(False, f"{label} clock slew at {name}",
                          f"{ours['slew_rise']:.1f} / {ours['slew_fall']:.1f} ps (rise / fall) in the model session,"
                          f" {theirs['slew_rise']:.1f} / {theirs['slew_fall']:.1f} ps in the reference")
        rows.append(row)

    compared = sum(1 for row in rows if any(row[check][2] is not None for check in CHECKS))
    judge.verdict(compared > 0, f"{label} pins compared", f"{compared} of {len(names)} pins with a slack in both sessions")
    clocks = [row for row in rows if row["kind"] == "clock"]
    if not clocks:
        judge.verdict(False, f"{label} clock slews", "no clock pin in both sessions")
    elif all(row["slew"] <= CLOCK_SLEW_LIMIT_PS for row in clocks):
        judge.verdict(True, f"{label} clock slews", f"{len(clocks)} clock pins within {CLOCK_SLEW_LIMIT_PS} ps of the reference")
    for check in CHECKS:
        optimism = worst.get((check, "optimism"))
        if optimism is None or optimism[0] <= OPTIMISM_LIMIT_PS:
            detail = "none" if optimism is None else f"{optimism[0]:.1f} ps at {optimism[1]}"
            judge.verdict(True, f"{label} {check} optimism", f"{detail}, within {OPTIMISM_LIMIT_PS:.0f} ps")

    summary.append((level, mode, corner, len(names), compared, worst,
                    max((row["slew"] for row in rows if row["judged_slew"]), default=0.0)))
    return rows


def write_pins(judge, label, rows, model, reference):
    judge.text(f"Pins of {label}, in ps: the slack in the model session, in the reference session, and the model's")
    judge.text("optimism (model less reference). The slew column gives the larger difference of the rise and")
    judge.text("fall slews at the pin between the sessions.")
    judge.text()
    header = f"  {'Pin':<24} {'Dir':<6} {'Kind':<5} {'Setup':>8} {'Ref':>8} {'Diff':>8}   {'Hold':>8} {'Ref':>8} {'Diff':>8}   {'Slew':>5}"
    for title, selection in (("Pins", [row for row in rows if not row["special"]]),
                             ("Pins under set_max_delay or with single-valued arcs", [row for row in rows if row["special"]])):
        judge.text(f"{title}:")
        judge.text()
        judge.text(header)
        for row in selection:
            judge.text(f"  {row['pin']:<24} {row['direction']:<6} {row['kind']:<5}"
                       f" {show(row['setup'][0])} {show(row['setup'][1])} {show(row['setup'][2])}"
                       f"   {show(row['hold'][0])} {show(row['hold'][1])} {show(row['hold'][2])}   {row['slew']:5.1f}")
        if not selection:
            judge.text("  (none)")
        judge.text()

    judge.text(f"Worst {PATH_COUNT} boundary paths of {label} in the reference session, with the model's slack at")
    judge.text("the boundary pin of each:")
    judge.text()
    judge.text(f"  {'Check':<6} {'Slack':>8} {'Model':>8} {'Diff':>8}   Startpoint -> endpoint (clock)")
    for check in CHECKS:
        for path in [path for path in reference.paths if path["check"] == check][:PATH_COUNT]:
            pin = path["startpoint"] if path["startpoint"] in model.pins else path["endpoint"]
            ours = model.pins.get(pin, {}).get(check)
            judge.text(f"  {check:<6} {show(path['slack'])} {show(ours)} {show(difference(ours, path['slack']))}"
                       f"   {path['startpoint']} -> {path['endpoint']} ({path['clock']})")
    judge.text()


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Judges hand-off models against their levels in full")
    parser.add_argument("sessions", help="folder with model/ and reference/ sessions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--made-by", required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    arguments = parser.parse_args()

    judge = Judge()
    summary = []
    details = []
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                label = f"{level} {mode} {corner}"
                name = f"{level}_{mode}_{corner}"
                try:
                    model = Session(Path(arguments.sessions) / "model" / name, "model", level, mode, corner)
                    reference = Session(Path(arguments.sessions) / "reference" / name, "reference", level, mode, corner)
                    rows = compare(judge, level, mode, corner, model, reference, summary)
                    details.append((label, rows, model, reference))
                except (Unreadable, OSError) as error:
                    judge.verdict(False, f"{label} sessions", str(error))

    table = [
        "Each row compares one level's hand-off model, in a wrapper under the hand-off SDC of its mode,",
        "with the level in full under the same SDC. Figures are in ps; optimism is the model's slack",
        "less the reference's, and pessimism the reverse, over the pins that are not under set_max_delay.",
        "The slew column gives the largest difference of the slew at a timed input or clock pin between",
        "the two sessions. At a data input it is reported and not judged, since the slacks carry its",
        f"effect, and at a clock pin it must be within {CLOCK_SLEW_LIMIT_PS} ps, since the models take the clock slew as given.",
        "",
        f"  {'Level':<11} {'Mode':<11} {'Corner':<7} {'Pins':>5} {'Timed':>6}   {'Setup optimism':<32}"
        f" {'Hold optimism':<32} {'Setup pessimism':<32} {'Hold pessimism':<32} {'Slew':>5}",
    ]
    for level, mode, corner, pins, compared, worst, slew in summary:
        cells = []
        for key in (("setup", "optimism"), ("hold", "optimism"), ("setup", "pessimism"), ("hold", "pessimism")):
            value = worst.get(key)
            cells.append(f"{'-' if value is None else f'{value[0]:6.1f} {value[1]}':<32}")
        table.append(f"  {level:<11} {mode:<11} {corner:<7} {pins:>5} {compared:>6}   {' '.join(cells)} {slew:5.1f}")
    table.append("")
    judge.lines += table

    for label, rows, model, reference in details:
        write_pins(judge, label, rows, model, reference)

    judge.lines += judge.verdicts
    judge.text()
    judge.text(f"{judge.passed} checks passed, {judge.failed} failed")
    judge.text("HANDOFF COMPARE PASS" if judge.failed == 0 else "HANDOFF COMPARE FAIL")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"Hand-off models against their levels at the pins (made by {arguments.made_by})\n\n"
                   + "\n".join(judge.lines) + "\n")
    # The summary table and the first failures; the report holds them all.
    print("\n".join(table))
    failures = [line for line in judge.verdicts if line.startswith("FAIL")]
    print("\n".join(failures[:FAILURES_SHOWN]))
    if len(failures) > FAILURES_SHOWN:
        print(f"... and {len(failures) - FAILURES_SHOWN} more failures in {out}")
    print(f"{judge.passed} checks passed, {judge.failed} failed")
    print("HANDOFF COMPARE PASS" if judge.failed == 0 else "HANDOFF COMPARE FAIL")
    return 0 if judge.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
