#!/usr/bin/env python3
# ======================================================================
# flat_report.py           Judges the flat timing sessions of both levels
# ======================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------
# Targets and structure
# ----------------------------------------------------------------------

CORE_INSERTION_PS = 595.0
CORE_SKEW_PS      = 100.0
PORT_WINDOW_PS    = 30.0
LANE_INSERTION_PS = 595.0
LANE_SKEW_PS      = 100.0
SHIFT_PINS_PS     = 30.0
SHIFT_PINS        = ["core_clk", "phy_a_clk", "phy_b_clk"]

LANES      = range(8)
PORT_LANES = {0: [0, 1, 2, 3], 1: [4, 5, 6, 7]}
LANE_CLOCK = {"func_12g": "phy_a_clk", "func_8g": "phy_b_clk"}
MODES      = ["func_12g", "func_8g", "scan_shift"]
CORNERS    = ["slow", "fast"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Session summary
# ----------------------------------------------------------------------

NUMBER = r"(-?[0-9.]+(?:e[+-]?[0-9]+)?)"
SUMMARY_LINES = [
    ("mode",        r"mode (\S+)"),
    ("corner",      r"corner (\S+)"),
    ("netlist",     r"netlist (\S+) (\S+)"),
    ("sdc",         r"sdc (\S+)"),
    ("leaves",      r"leaf_instances (\d+)"),
    ("black_boxes", r"black_boxes (\d+)(?: .*)?"),
    ("spef",        r"spef (\S+) (\S+)"),
    ("unannotated", r"unannotated_drivers (\d+)"),
    ("partial",     r"partially_annotated_drivers (\d+)"),
    ("clock_gates", r"clock_gates (\d+)"),
    ("reference",   r"reference_pin (\S+) (\S+)"),
    ("slew_limit",  r"clock_slew_limit (\S+) (\S+) " + NUMBER),
    ("worst_path",  r"worst_path (setup|hold) " + NUMBER + r" (\S+) (\S+)"),
    ("check",       r"(setup|hold) wns " + NUMBER + r" tns " + NUMBER + r" violations (\d+) listed (\d+)"
                    r" at_sram (\d+) worst_at_sram (\d)"),
    ("outputs",     r"output_registers (\d+)"),
    ("ports",       r"port_registers (\d+)"),
    ("unclocked",   r"unclocked_registers (\d+)(?: .*)?"),
    ("tree_pins",   r"clock_tree_pins (\d+)"),
    ("runtime",     r"runtime_s (\d+)"),
    ("complete",    r"complete"),
]
REPEATED = {"netlist", "spef", "reference", "slew_limit", "worst_path", "check"}


class Session:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.fields = {name: [] for name, _ in SUMMARY_LINES}
        summary = self.folder / "summary.txt"
        if not summary.is_file():
            raise Unreadable(f"{summary} is missing")
        for number, line in enumerate(summary.read_text().splitlines(), 1):
            for name, pattern in SUMMARY_LINES:
                match = re.fullmatch(pattern, line)
                if match:
                    self.fields[name].append(match.groups())
                    break
            else:
                raise Unreadable(f"{summary}:{number}: unparsed line: {line}")
        for name, values in self.fields.items():
            if len(values) > 1 and name not in REPEATED:
                raise Unreadable(f"{summary}: '{name}' appears {len(values)} times")
        if not self.fields["complete"]:
            raise Unreadable(f"{summary}: the session did not complete")
        self.mode = self.one("mode")
        self.corner = self.one("corner")
        if self.folder.name != f"{self.mode}_{self.corner}":
            raise Unreadable(f"{summary}: holds {self.mode} at {self.corner}, not what its folder names")

    def one(self, name):
        values = self.fields[name]
        if len(values) != 1:
            raise Unreadable(f"{self.folder}/summary.txt: no '{name}' line")
        return values[0][0]

    def number(self, name):
        return int(self.one(name))

    def checks(self):
        found = {}
        for check, wns, tns, count, listed, at_sram, worst_at_sram in self.fields["check"]:
            found[check] = {"wns": float(wns), "tns": float(tns), "count": int(count), "listed": int(listed),
                            "at_sram": int(at_sram), "worst_at_sram": worst_at_sram == "1"}
        for check in ("setup", "hold"):
            if check not in found:
                raise Unreadable(f"{self.folder}/summary.txt: no {check} line")
        return found

    def table(self, name, columns):
        path = self.folder / name
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        rows = []
        with path.open() as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != columns:
                raise Unreadable(f"{path}: header {header}, expected {columns}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(columns):
                    raise Unreadable(f"{path}:{number}: unparsed row {row}")
                record = dict(zip(columns, row))
                for column in columns:
                    if column in ("early", "late", "derated_early", "derated_late", "rise", "fall"):
                        try:
                            record[column] = float(record[column])
                        except ValueError:
                            raise Unreadable(f"{path}:{number}: {column} is not a number")
                rows.append(record)
        if not rows:
            raise Unreadable(f"{path} has no rows")
        return rows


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

    def session(self, session):
        label = f"{session.mode} {session.corner}"
        scopes = {scope for scope, _ in session.fields["spef"]}
        missing = {"frltx"} | {f"u_lane{lane}" for lane in LANES}
        missing -= scopes
        self.verdict(not missing, f"{label} parasitics read",
                     "top and all eight lanes" if not missing else f"none for {', '.join(sorted(missing))}")
        unannotated = session.number("unannotated") + session.number("partial")
        self.verdict(unannotated == 0, f"{label} parasitics annotated",
                     f"{unannotated} drivers without full parasitics")
        boxes = session.number("black_boxes")
        self.verdict(boxes == 0, f"{label} netlists linked", f"{boxes} black boxes")
        unclocked = session.number("unclocked")
        self.verdict(unclocked == 0, f"{label} registers clocked", f"{unclocked} register clock pins without a clock")

    def finish(self, out, title):
        self.lines += self.verdicts
        self.text()
        self.text(f"{self.passed} checks passed, {self.failed} failed")
        self.text("FLAT PASS" if self.failed == 0 else "FLAT FAIL")
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(f"{title}\n\n" + "\n".join(self.lines) + "\n")
        print(out.read_text(), end="")
        return 0 if self.failed == 0 else 1


def sessions_for(folders, modes, corners):
    found = {}
    for folder in folders:
        session = Session(folder)
        key = (session.mode, session.corner)
        if key in found:
            raise Unreadable(f"{folder} repeats {session.mode} at {session.corner}")
        found[key] = session
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in found:
                raise Unreadable(f"no session for {mode} at {corner}")
    return [found[(mode, corner)] for mode in modes for corner in corners]


def spread(values):
    return max(values) - min(values)


def partition_sessions(folders, corners):
    found = {}
    for folder in folders:
        session = Session(folder)
        if session.mode != "scan_shift":
            raise Unreadable(f"{folder}: the partition's session holds {session.mode}, not scan_shift")
        if session.corner in found:
            raise Unreadable(f"{folder} repeats the partition at {session.corner}")
        found[session.corner] = session
    return found


# {(pin, load): row}: the partition's own arrival at each cell behind a
# clock pin, from its session alone
def own_loads(judge, session):
    label = f"partition {session.mode} {session.corner}"
    unannotated = session.number("unannotated") + session.number("partial")
    judge.verdict(unannotated == 0, f"{label} parasitics annotated", f"{unannotated} drivers without full parasitics")
    boxes = session.number("black_boxes")
    judge.verdict(boxes == 0, f"{label} netlist linked", f"{boxes} black boxes")
    rows = session.table("partition_clock_loads.csv", ["clock", "pin", "load", "early", "late"])
    found = {}
    for row in rows:
        key = (row["pin"], row["load"])
        if row["clock"] != "scan_clk" or row["pin"] not in SHIFT_PINS or key in found:
            raise Unreadable(f"{session.folder}/partition_clock_loads.csv: unexpected row {row}")
        found[key] = row
    if {pin for pin, _ in found} != set(SHIFT_PINS):
        raise Unreadable(f"{session.folder}/partition_clock_loads.csv: a clock pin has no cell")
    return found


# ----------------------------------------------------------------------
# Flat setup and hold
# ----------------------------------------------------------------------

def judge_timing(judge, sessions):
    judge.text("Setup and hold with propagated clocks and the SDC's derates, in ps. A figure marked")
    judge.text("* comes from a path that starts or ends at an SRAM, whose view is typical only, so")
    judge.text("it is an estimate.")
    judge.text()
    judge.text(f"{'mode':<11} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'viol':>6}"
               f" {'hold WNS':>10} {'hold TNS':>11} {'viol':>6} {'runtime':>8}")
    for session in sessions:
        checks = session.checks()
        cells = []
        for check in ("setup", "hold"):
            figures = checks[check]
            mark = "*" if figures["worst_at_sram"] else " "
            cells.append(f"{figures['wns']:>9.1f}{mark} {figures['tns']:>11.1f} {figures['count']:>6d}")
        judge.text(f"{session.mode:<11} {session.corner:<6} {' '.join(cells)} {session.number('runtime'):>6d} s")
    judge.text()
    judge.text("The SDC's port budgets count from the register nearest the mean clock arrival,")
    judge.text("which flat is taken over the lanes' registers as well as the top's own.")
    judge.text()
    for session in sessions:
        for clock, pin in session.fields["reference"]:
            judge.text(f"{session.mode:<11} {session.corner:<6} {clock:<10} {pin}")
    judge.text()
    judge.text("Worst path of each check; the ten worst of each group are in paths_setup.txt and")
    judge.text("paths_hold.txt, and every violating endpoint in violations_*.txt, in each session's")
    judge.text("folder.")
    judge.text()
    for session in sessions:
        for check, slack, start, end in session.fields["worst_path"]:
            judge.text(f"{session.mode:<11} {session.corner:<6} {check:<5} {float(slack):>9.1f}  {start} -> {end}")
    judge.text()

    for session in sessions:
        judge.session(session)
        for check, figures in session.checks().items():
            if figures["wns"] > 1e6:
                judge.verdict(False, f"{session.mode} {session.corner} {check}", "no path was timed")
                continue
            detail = f"WNS {figures['wns']:.1f} ps, {figures['count']} violating endpoints"
            if figures["at_sram"]:
                detail += f", {figures['at_sram']} of the {figures['listed']} listed at an SRAM (estimate)"
            judge.verdict(figures["count"] == 0 and figures["wns"] >= 0.0,
                          f"{session.mode} {session.corner} {check}", detail)


# ----------------------------------------------------------------------
# Lane output skew
# ----------------------------------------------------------------------

def judge_skew(judge, sessions):
    judge.text("Arrival at the phy_data die pins after the PHY clock's edge, without derates, in")
    judge.text("ps. The lane skew of a port is the largest spread, over its four lanes, of the")
    judge.text("arrival of one bit and one transition. Each lane's earliest and latest pin, the")
    judge.text("port's whole window and the spread of the lane clock at the output registers")
    judge.text("are shown beside it.")
    judge.text()
    judge.text(f"{'mode':<9} {'corner':<6} {'port':>4} {'lane':>4} {'earliest':>9} {'latest':>8} "
               f"{'registers':>10} {'skew':>7}  worst bit")
    results = []
    for session in sessions:
        judge.session(session)
        clock_prefix = LANE_CLOCK[session.mode]
        rows = session.table("phy_data.csv", ["clock", "lane", "bit", "transition", "early", "late"])
        registers = session.table("clock_arrivals.csv", ["clock", "site", "kind", "pin", "early", "late",
                                                         "derated_early", "derated_late"])
        for port, lanes in PORT_LANES.items():
            clock = f"{clock_prefix}{port}"
            port_rows = [row for row in rows if int(row["lane"]) in lanes]
            strays = sorted({row["clock"] for row in port_rows if row["clock"] != clock})
            if strays:
                judge.verdict(False, f"{session.mode} {session.corner} port {port} clocks",
                              f"phy_data also timed from {', '.join(strays)}")
            arrivals = {}
            for row in port_rows:
                if row["clock"] == clock:
                    arrivals.setdefault((int(row["bit"]), row["transition"]), {})[int(row["lane"])] = row
            expected = {(bit, transition) for bit in range(36) for transition in ("rise", "fall")}
            if set(arrivals) != expected or any(set(found) != set(lanes) for found in arrivals.values()):
                raise Unreadable(f"{session.folder}/phy_data.csv: port {port} lacks some bits, "
                                 f"transitions or lanes on {clock}")
            output_clocks = [row for row in registers if row["kind"] == "output" and row["clock"] == clock]
            if len(output_clocks) < 36 * len(lanes):
                raise Unreadable(f"{session.folder}: {len(output_clocks)} output registers on {clock}")

            skew, worst = max((max(row["late"] for row in found.values()) - min(row["early"] for row in found.values()), key)
                              for key, found in arrivals.items())
            timed = [row for found in arrivals.values() for row in found.values()]
            for lane in lanes:
                own = [row for row in timed if int(row["lane"]) == lane]
                own_registers = [row for row in output_clocks if row["site"] == f"lane{lane}"]
                judge.text(f"{session.mode:<9} {session.corner:<6} {port:>4} {lane:>4} "
                           f"{min(row['early'] for row in own):>9.1f} {max(row['late'] for row in own):>8.1f} "
                           f"{spread([row['early'] for row in own_registers] + [row['late'] for row in own_registers]):>10.1f}")
            register_spread = spread([row["early"] for row in output_clocks] + [row["late"] for row in output_clocks])
            judge.text(f"{session.mode:<9} {session.corner:<6} {port:>4} {'all':>4} "
                       f"{min(row['early'] for row in timed):>9.1f} {max(row['late'] for row in timed):>8.1f} "
                       f"{register_spread:>10.1f} {skew:>7.1f}  phy_data[{worst[0]}] {worst[1]}")
            results.append((session, port, skew, worst, register_spread))
    judge.text()
    for session, port, skew, worst, register_spread in results:
        judge.verdict(skew <= LANE_SKEW_PS, f"{session.mode} {session.corner} port {port} lane output skew",
                      f"{skew:.1f} ps on bit {worst[0]} {worst[1]} (limit {LANE_SKEW_PS:.0f}), "
                      f"{register_spread:.1f} ps at the output registers' clock")


# ----------------------------------------------------------------------
# Clock insertion, skew and slew
# ----------------------------------------------------------------------

def judge_clocks(judge, sessions, partition):
    judge.text("Propagated clock arrival at register clock pins after the clock's edge, in ps. It")
    judge.text("includes the delay of the driving cell that the SDC puts ahead of each clock pin.")
    judge.text("Insertion and skew are without derates. The derated column is the latest late")
    judge.text("arrival less the earliest early one with the SDC's derates and no common-path")
    judge.text("credit, so it bounds the derated skew from above. SRAM clock pins are listed apart")
    judge.text("and are estimates, because the SRAM view is typical only.")
    judge.text()

    columns = ["clock", "site", "kind", "pin", "early", "late", "derated_early", "derated_late"]
    core_rows = []
    shift_pin_rows = []
    lane_rows = []
    port_rows = []
    slew_rows = []
    for session in sessions:
        judge.session(session)
        arrivals = session.table("clock_arrivals.csv", columns)
        slews = session.table("clock_slews.csv", ["clock", "site", "pin", "rise", "fall"])
        label = f"{session.mode:<10} {session.corner:<6}"

        if session.mode == "scan_shift":
            scan = [row for row in arrivals if row["clock"] == "scan_clk" and row["kind"] != "sram"]
            if not scan:
                raise Unreadable(f"{session.folder}: no register on scan_clk")
            core_rows.append(f"{label} {'scan_clk':<10} {len(scan):>6d} {min(r['early'] for r in scan):>8.1f} "
                             f"{max(r['late'] for r in scan):>8.1f} {'':>8} "
                             f"{spread([r['early'] for r in scan] + [r['late'] for r in scan]):>7.1f} "
                             f"{spread([r['derated_early'] for r in scan] + [r['derated_late'] for r in scan]):>8.1f}  no target")
            own_session = partition.get(session.corner)
            if own_session is None:
                raise Unreadable(f"no partition session at {session.corner} for the shift clock pins")
            alone = own_loads(judge, own_session)
            loads = session.table("partition_clock_loads.csv", ["clock", "lane", "pin", "load", "early", "late"])
            for lane in LANES:
                rows = [row for row in loads if int(row["lane"]) == lane]
                if any(row["clock"] != "scan_clk" for row in rows):
                    raise Unreadable(f"{session.folder}/partition_clock_loads.csv: lane {lane} has another clock "
                                     f"than scan_clk")
                seen = {(row["pin"], row["load"]) for row in rows}
                if seen != set(alone) or len(seen) != len(rows):
                    raise Unreadable(f"{session.folder}/partition_clock_loads.csv: lane {lane}'s clock pin loads "
                                     f"differ from those of the partition's session {own_session.folder}")
                # Per pin: the top's part (flat less the partition's own
                # wiring) and, for reference, the flat arrival itself
                top = {}
                flat = {}
                for row in rows:
                    own = alone[(row["pin"], row["load"])]
                    early, late = row["early"] - own["early"], row["late"] - own["late"]
                    first, last = top.get(row["pin"], (early, late))
                    top[row["pin"]] = (min(first, early), max(last, late))
                    first, last = flat.get(row["pin"], (row["early"], row["late"]))
                    flat[row["pin"]] = (min(first, row["early"]), max(last, row["late"]))
                difference = max(max(top[pin][side] for pin in SHIFT_PINS) - min(top[pin][side] for pin in SHIFT_PINS)
                                 for side in (0, 1))
                at_cells = max(max(flat[pin][side] for pin in SHIFT_PINS) - min(flat[pin][side] for pin in SHIFT_PINS)
                               for side in (0, 1))
                shift_pin_rows.append(f"{label} {lane:>4d} " + " ".join(
                    f"{top[pin][0]:>8.1f} {top[pin][1]:>8.1f}" for pin in SHIFT_PINS)
                    + f" {difference:>7.1f} {at_cells:>8.1f}")
                judge.verdict(difference <= SHIFT_PINS_PS, f"{session.mode} {session.corner} lane {lane} shift clock pins",
                              f"within {difference:.1f} ps of each other at the pins (budget {SHIFT_PINS_PS:.0f}); "
                              f"{at_cells:.1f} ps at the cells behind them")
        else:
            core = [row for row in arrivals if row["clock"] == "core_clk" and row["kind"] != "sram"]
            lanes_core = [row for row in core if row["site"] != "top"]
            sram = [row for row in arrivals if row["clock"] == "core_clk" and row["kind"] == "sram"]
            if not sram:
                raise Unreadable(f"{session.folder}: core_clk reaches no SRAM")
            if not core or len({row["site"] for row in lanes_core}) != len(LANES):
                raise Unreadable(f"{session.folder}: core_clk does not reach the top and all eight lanes")
            insertion = max(row["late"] for row in core)
            skew = spread([row["early"] for row in core] + [row["late"] for row in core])
            derated = spread([row["derated_early"] for row in core] + [row["derated_late"] for row in core])
            top_late = max(row["late"] for row in core if row["site"] == "top")
            lane_late = max(row["late"] for row in lanes_core)
            core_rows.append(f"{label} {'core_clk':<10} {len(core):>6d} {min(r['early'] for r in core):>8.1f} "
                             f"{top_late:>8.1f} {lane_late:>8.1f} {skew:>7.1f} {derated:>8.1f}  SRAM "
                             f"{min(r['early'] for r in sram):.1f} to {max(r['late'] for r in sram):.1f} (estimate)")
            judge.verdict(insertion <= CORE_INSERTION_PS, f"{session.mode} {session.corner} core_clk insertion",
                          f"{insertion:.1f} ps (limit {CORE_INSERTION_PS:.0f})")
            judge.verdict(skew <= CORE_SKEW_PS, f"{session.mode} {session.corner} core_clk skew",
                          f"{skew:.1f} ps (limit {CORE_SKEW_PS:.0f}), derated bound {derated:.1f} ps")

            for port, lanes in PORT_LANES.items():
                clock = f"{LANE_CLOCK[session.mode]}{port}"
                for lane in lanes:
                    outputs = [row for row in arrivals if row["clock"] == clock and row["kind"] == "output"
                               and row["site"] == f"lane{lane}"]
                    every = [row for row in arrivals if row["clock"] == clock and row["site"] == f"lane{lane}"]
                    if len(outputs) < 36:
                        raise Unreadable(f"{session.folder}: lane {lane} has {len(outputs)} output registers on {clock}")
                    worst = max(row["late"] for row in outputs)
                    lane_rows.append(f"{label} {clock:<10} {lane:>4d} {min(r['early'] for r in outputs):>8.1f} "
                                     f"{worst:>8.1f} {max(r['late'] for r in every):>8.1f}")
                    judge.verdict(worst <= LANE_INSERTION_PS,
                                  f"{session.mode} {session.corner} lane {lane} clock insertion",
                                  f"{worst:.1f} ps to the output registers (limit {LANE_INSERTION_PS:.0f})")

            ports = [row for row in core if row["kind"] == "port"]
            if not ports:
                raise Unreadable(f"{session.folder}: no register on the tunnel or register port paths")
            middle = [(row["early"] + row["late"]) / 2 for row in ports]
            branch_mean = sum(middle) / len(middle)
            deviation = max(max(row["late"] - branch_mean, branch_mean - row["early"]) for row in ports)
            all_mean = sum((row["early"] + row["late"]) / 2 for row in core) / len(core)
            top = [row for row in core if row["site"] == "top"]
            top_mean = sum((row["early"] + row["late"]) / 2 for row in top) / len(top)
            port_rows.append(f"{label} {len(ports):>6d} {branch_mean:>8.1f} {deviation:>9.1f} "
                             f"{branch_mean - top_mean:>+9.1f} {branch_mean - all_mean:>+9.1f}")
            judge.verdict(deviation <= PORT_WINDOW_PS, f"{session.mode} {session.corner} port registers",
                          f"within {deviation:.1f} ps of their mean (limit {PORT_WINDOW_PS:.0f})")

        limits = {}
        for clock, rise_fall, value in session.fields["slew_limit"]:
            for transition in ("rise", "fall"):
                if transition in rise_fall:
                    previous = limits.get((clock, transition), float("inf"))
                    limits[(clock, transition)] = min(previous, float(value))
        clocks = sorted({row["clock"] for row in slews})
        for clock in clocks:
            pins = [row for row in slews if row["clock"] == clock]
            worst = max(max(row["rise"], row["fall"]) for row in pins)
            clock_limits = [limits.get((clock, transition)) for transition in ("rise", "fall")]
            if all(limit is None for limit in clock_limits):
                slew_rows.append(f"{label} {clock:<10} {len(pins):>6d} {worst:>8.1f}  no clock-path limit in the SDC")
                continue
            over = [row for row in pins if any(limit is not None and row[transition] > limit
                                               for transition, limit in zip(("rise", "fall"), clock_limits))]
            shown = "/".join("-" if limit is None else f"{limit:.1f}" for limit in clock_limits)
            slew_rows.append(f"{label} {clock:<10} {len(pins):>6d} {worst:>8.1f}  limit {shown}, {len(over)} pins over")
            detail = f"worst {worst:.1f} ps against {shown} ps (rise/fall), {len(over)} of {len(pins)} pins over"
            if over:
                first = max(over, key=lambda row: max(row["rise"], row["fall"]))
                detail += f", worst at {first['pin']}"
            judge.verdict(not over, f"{session.mode} {session.corner} {clock} clock-path slew", detail)

    judge.text("Core clock (and scan_clk in shift): registers, earliest, latest at the top and in the")
    judge.text("lanes, skew, derated bound.")
    judge.text()
    judge.text(f"{'mode':<10} {'corner':<6} {'clock':<10} {'regs':>6} {'earliest':>8} {'top':>8} {'lanes':>8} "
               f"{'skew':>7} {'derated':>8}")
    for row in core_rows:
        judge.text(row)
    judge.text()
    judge.text("scan_clk at each lane's three clock pins in shift, without derates: the arrival at")
    judge.text("each cell that a pin drives less that cell's arrival in the partition's own session")
    judge.text("of the corner (its SDC's driving cell and its own wiring from the pin), as earliest")
    judge.text("early and latest late over the pin's cells; the spread, the larger over the three")
    judge.text("pins of the early or of the late values, is judged against the partition's budget.")
    judge.text("The last column is the same spread of the flat arrivals at the cells themselves.")
    judge.text()
    judge.text(f"{'mode':<10} {'corner':<6} {'lane':>4} {'core_clk':>17} {'phy_a_clk':>17} {'phy_b_clk':>17} "
               f"{'spread':>7} {'at cells':>8}")
    for row in shift_pin_rows:
        judge.text(row)
    judge.text()
    judge.text("Lane clock from the PHY clock pin through the test mux and the lane's clock switch:")
    judge.text("earliest and latest output register, and latest of all the lane's registers.")
    judge.text()
    judge.text(f"{'mode':<10} {'corner':<6} {'clock':<10} {'lane':>4} {'earliest':>8} {'outputs':>8} {'all':>8}")
    for row in lane_rows:
        judge.text(row)
    judge.text()
    judge.text("Registers on the tunnel and register port paths: count, their mean, the largest")
    judge.text("distance of any of them from it, and that mean less the mean of the top's own")
    judge.text("registers and of all core_clk registers.")
    judge.text()
    judge.text(f"{'mode':<10} {'corner':<6} {'regs':>6} {'mean':>8} {'distance':>9} {'vs top':>9} {'vs all':>9}")
    for row in port_rows:
        judge.text(row)
    judge.text()
    judge.text("Clock-tree pins and their worst slew (ps), with the SDC's clock-path limit.")
    judge.text()
    judge.text(f"{'mode':<10} {'corner':<6} {'clock':<10} {'pins':>6} {'worst':>8}")
    for row in slew_rows:
        judge.text(row)
    judge.text()


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

CHECKS = {
    "timing": (judge_timing, MODES, "Flat setup and hold of frltx with its eight lanes"),
    "skew":   (judge_skew, ["func_12g", "func_8g"], "Lane output skew per port, flat"),
    "clocks": (judge_clocks, MODES, "Clock insertion, skew and slew, flat"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--made-by", required=True)
    parser.add_argument("--modes", help="comma-separated, default every mode of the check")
    parser.add_argument("--corners", default=",".join(CORNERS), help="comma-separated")
    parser.add_argument("--partition", action="append", default=[],
                        help="the partition's own shift session of a corner (clocks check)")
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    function, modes, title = CHECKS[arguments.check]
    judge = Judge()
    judge.text(f"Made by {arguments.made_by} from the sessions in {Path(arguments.sessions[0]).parent}.")
    judge.text()
    try:
        if arguments.modes:
            modes = arguments.modes.split(",")
        sessions = sessions_for(arguments.sessions, modes, arguments.corners.split(","))
        first = sessions[0]
        for level, path in first.fields["netlist"]:
            judge.text(f"netlist {level:<11} {path}")
        for scope, path in first.fields["spef"]:
            judge.text(f"spef    {scope:<11} {path}")
        judge.text()
        if function is judge_clocks:
            function(judge, sessions, partition_sessions(arguments.partition, arguments.corners.split(",")))
        else:
            function(judge, sessions)
    except Unreadable as error:
        judge.verdict(False, "sessions", str(error))
    return judge.finish(arguments.out, title)


if __name__ == "__main__":
    sys.exit(main())
