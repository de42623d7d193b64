#!/usr/bin/env python3
# ============================================================================
# timing_triage.py: failing and near-failing endpoints by class
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

SIGNOFF_MODES   = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
FLOW_CORNERS    = ("slow", "fast")
CHECKS          = {"setup": "max", "hold": "min"}


class TriageError(Exception):
    pass


# ============================================================================
# Report lines
# ============================================================================

POINT      = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?\s*$")
DESCRIPTOR = re.compile(r"^\s+\((.*)\)\s*$")
FIELD      = re.compile(r"^(Path Group|Path Type|Corner|Scene): (\S.*?)\s*$")
COLUMNS    = re.compile(r"^\s*((Fanout|Cap|Slew|Delay|Time|Incr|Path)\s+)+Description\s*$")
RULE       = re.compile(r"^-{20,}\s*$")
WARNING    = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")
NUMBER     = r"-?(?:\d+\.\d+|\d+)"
ROW        = re.compile(rf"^\s*({NUMBER}(?:\s+{NUMBER})*)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
PIN        = re.compile(r"^(\S+) \((\S+)\)$")
SLACK      = re.compile(r"^slack \((MET|VIOLATED)\)$")
FIXED      = re.compile(r"^(clock \S+ \((rise|fall) edge\)"
                        r"|clock source latency"
                        r"|clock network delay \((propagated|ideal)\)"
                        r"|(input|output) external delay"
                        r"|data (arrival|required) time"
                        r"|library (setup|hold|recovery|removal) time"
                        r"|clock gating (setup|hold) time"
                        r"|(inter-)?clock uncertainty"
                        r"|clock reconvergence pessimism"
                        r"|(max|min)_delay"
                        r"|time borrowed from endpoint"
                        r"|time given to startpoint)$")

CLOCKED    = re.compile(r"^(.*?)(?: clocked by (\S+))?$")
AGAINST    = re.compile(r"^(\w+) check against (rising|falling)-edge clock (\S+)$")
POINT_KIND = re.compile(r"^((rising|falling) edge-triggered flip-flop"
                        r"|(positive|negative) level-sensitive latch"
                        r"|(rising|falling) clock gating-check end-point"
                        r"|input port|output port"
                        r"|internal path (startpoint|endpoint))$")

MEMORY_CELL = re.compile(r"^fakeram")
MEMORY_NAME = re.compile(r"(^|\.)u_(s?ram|memory)(\.|\[|$)")
GATE_CELL   = re.compile(r"^ICG")
GATE_NAME   = re.compile(r"^u_gate_\w+\..*\bu_icg$")


class Path:
    def __init__(self, source, line):
        self.where = f"{source}:{line}"
        self.points = {}
        self.fields = {}
        self.pins = []
        self.awaiting = None
        self.stage = "launch"
        self.time = 0.0
        self.times = {}
        self.slack = None

    def add_row(self, values, description, where):
        """Takes one timed row. The times must add up, which catches a cut or spliced path."""
        time = float(values[-1])
        step = 1.5 * 10.0 ** -len(values[-1].partition(".")[2]) + 1e-9
        if self.stage == "summary":
            known = {"data required time": self.times.get("required"),
                     "data arrival time": -self.times.get("arrival", 0.0)}
            if description in known:
                if abs(time - known[description]) > step:
                    raise TriageError(f"{where}: {description} differs from the path's own")
                self.times["summed"] = self.times.get("summed", 0.0) + time
                self.times[description] = time
                return
            if not SLACK.match(description) or not all(name in self.times for name in known):
                raise TriageError(f"{where}: unexpected row after the required time: {description}")
            sign = 1.0 if self.fields.get("Path Type") == "max" else -1.0
            if abs(sign * self.times["summed"] - time) > 2 * step:
                raise TriageError(f"{where}: slack does not match the arrival and required times")
            self.slack = time
            return

        if len(values) >= 2:
            if abs(self.time + float(values[-2]) - time) > step:
                raise TriageError(f"{where}: time does not follow from the row above")
        elif abs(self.time - time) > step:
            raise TriageError(f"{where}: time does not follow from the row above")
        self.time = time

        pin = PIN.match(description)
        if pin:
            self.pins.append((pin.group(1), pin.group(2), self.stage == "capture"))
        elif description == "data arrival time" and self.stage == "launch":
            self.times["arrival"], self.stage, self.time = time, "capture", 0.0
        elif description == "data required time" and self.stage == "capture":
            self.times["required"], self.stage = time, "summary"
        elif not FIXED.match(description) or description.startswith("data "):
            raise TriageError(f"{where}: unknown or misplaced row: {description}")


def describe(path, side, text):
    """Kind and clock of a start or end point from its bracketed description."""
    match = AGAINST.match(text)
    if match:
        return "register", match.group(3), match.group(1)
    kind, clock = CLOCKED.match(text).groups()
    if not POINT_KIND.match(kind):
        raise TriageError(f"{path.where}: unknown {side} description ({text})")
    return kind, clock, None


def read_paths(source, scale):
    """Every path of one report_checks file, with slacks in ps."""
    try:
        with open(source) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TriageError(f"cannot read {source}: {error.strerror}")

    paths = []
    path = None
    for number, text in enumerate(lines, 1):
        where = f"{source}:{number}"
        point = POINT.match(text)

        # Between paths
        if path is None:
            if not text.strip() or text.startswith("#") or WARNING.match(text) or text.strip() == "No paths found.":
                continue
            if point and point.group(1) == "Startpoint":
                path = Path(source, number)
            elif not paths:
                raise TriageError(f"{where}: not a report_checks path report: {text.strip()}")
            else:
                raise TriageError(f"{where}: line outside any path: {text.strip()}")

        # Path header
        if point:
            side = point.group(1)
            if side in path.points:
                raise TriageError(f"{path.where}: path ends before its slack line (next {side} at line {number})")
            path.points[side] = [point.group(2), point.group(3)]
            path.awaiting = side if point.group(3) is None else None
            continue
        match = DESCRIPTOR.match(text)
        if match and path.awaiting:
            path.points[path.awaiting][1] = match.group(1)
            path.awaiting = None
            continue
        match = FIELD.match(text)
        if match:
            path.fields[match.group(1)] = match.group(2)
            continue
        if not text.strip() or COLUMNS.match(text) or RULE.match(text):
            continue

        # Path rows
        match = ROW.match(text)
        if not match:
            raise TriageError(f"{where}: cannot parse: {text.strip()}")
        path.add_row(match.group(1).split(), match.group(3), where)
        if path.slack is not None:
            path.slack *= scale
            paths.append(finish(path))
            path = None

    if path is not None:
        raise TriageError(f"{path.where}: path ends before its slack line (end of file)")
    return paths


def finish(path):
    """Checks a complete path and fills in its ends."""
    for side in ("Startpoint", "Endpoint"):
        if side not in path.points or path.points[side][1] is None:
            raise TriageError(f"{path.where}: no {side} with its description")
    if path.fields.get("Path Type") not in ("max", "min"):
        raise TriageError(f"{path.where}: path type is not max or min")

    path.start, start_text = path.points["Startpoint"]
    path.end, end_text = path.points["Endpoint"]
    path.start_kind, path.start_clock, _ = describe(path, "start point", start_text)
    path.end_kind, path.end_clock, role = describe(path, "end point", end_text)
    side = path.fields["Path Type"]
    path.check = role or ("setup" if side == "max" else "hold")
    path.side = side

    # Cells of both ends, from the data rows ahead of the arrival time
    data = [(pin, cell) for pin, cell, captured in path.pins if not captured]
    starts = [row for row in data if row[0] == path.start or row[0].startswith(path.start + "/")]
    if not starts:
        raise TriageError(f"{path.where}: no row for start point {path.start}")
    if not data or not (data[-1][0] == path.end or data[-1][0].startswith(path.end + "/")):
        raise TriageError(f"{path.where}: last data row is not end point {path.end}")
    path.start_cell = starts[0][1]
    path.end_pin, path.end_cell = data[-1]
    return path


# ============================================================================
# Classes
# ============================================================================

def unit(name, is_port):
    if is_port:
        return re.sub(r"\[\d+\]$", "", name)
    return name.split(".", 1)[0] if "." in name else "top"


def is_memory(name, cell):
    return bool(MEMORY_CELL.match(cell) or MEMORY_NAME.search(name))


def path_kind(path):
    start_port = path.start_kind == "input port"
    end_port = path.end_kind == "output port"
    if GATE_CELL.match(path.end_cell) or GATE_NAME.match(path.end):
        return "gate enable"
    if start_port or end_port:
        return "port"
    if is_memory(path.start, path.start_cell) or is_memory(path.end, path.end_cell):
        return "memory"
    if path.start_clock and path.end_clock and path.start_clock != path.end_clock:
        return "crossing"
    if path.start_kind.startswith("internal") or path.end_kind.startswith("internal"):
        return "internal"
    return "reg2reg"


def classify(path, mode, corner):
    return (mode, corner, path.check, path.end_clock or path.start_clock or "none", path_kind(path),
            unit(path.start, path.start_kind == "input port"), unit(path.end, path.end_kind == "output port"))


# ============================================================================
# Sources
# ============================================================================

def signoff_sections(folder, modes, corners):
    """(mode, corner, check) -> (report, endpoint list) of a sign-off out folder."""
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        raise TriageError(f"{folder} has no timing/ folder; is it the out folder of a signoff run?")
    sections = {}
    for mode in modes:
        for corner in corners:
            here = os.path.join(timing, mode, corner)
            for check in CHECKS:
                report = os.path.join(here, f"{check}.rpt")
                if not os.path.isfile(report):
                    raise TriageError(f"missing report {report}")
                sections[(mode, corner, check)] = (report, os.path.join(here, "sta.tsv"))
    return sections


def count_endpoints(table, side, limit):
    """Endpoints of the timer's full endpoint list under the limit (None without a list)."""
    if not os.path.isfile(table):
        return None
    below = 0
    with open(table) as handle:
        for number, text in enumerate(handle, 1):
            if not text.startswith("slack\t"):
                continue
            fields = text.rstrip("\n").split("\t")
            try:
                if len(fields) != 7:
                    raise ValueError
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise TriageError(f"{table}:{number}: cannot parse slack row")
            if fields[1] == side and slack < limit:
                below += 1
    return below


def load_signoff(folder, modes, corners, limit):
    endpoints, coverage, per_group = {}, [], defaultdict(int)
    for (mode, corner, check), (report, table) in signoff_sections(folder, modes, corners).items():
        paths = [path for path in read_paths(report, 1000.0) if path.side == CHECKS[check]]
        if not paths:
            raise TriageError(f"no {CHECKS[check]} paths in {report}")
        for path in paths:
            per_group[(report, path.fields.get("Path Group"))] += 1
        reported = keep_worst(endpoints, paths, mode, corner)
        below = sum(1 for slack in reported.values() if slack < limit)
        coverage.append((mode, corner, check, len(paths), below, count_endpoints(table, CHECKS[check], limit)))
    return endpoints, coverage, max(per_group.values())


def load_flow(report, corners, limit):
    endpoints, coverage, per_group = {}, [], defaultdict(int)
    paths = read_paths(report, 1.0)
    for path in paths:
        if "Corner" not in path.fields and "Scene" not in path.fields:
            raise TriageError(f"{path.where}: no Corner line")
        path.corner = path.fields.get("Corner", path.fields.get("Scene"))
        per_group[(path.corner, path.side, path.fields.get("Path Group"))] += 1
    for corner in corners:
        for check, side in CHECKS.items():
            chosen = [path for path in paths if path.corner == corner and path.side == side]
            if not chosen:
                raise TriageError(f"no {side} paths for corner {corner} in {report}")
            reported = keep_worst(endpoints, chosen, "flow", corner)
            below = sum(1 for slack in reported.values() if slack < limit)
            coverage.append(("flow", corner, check, len(chosen), below, None))
    return endpoints, coverage, max(per_group.values())


def keep_worst(endpoints, paths, mode, corner):
    """Keeps the worst path of each end pin; returns this section's end pins and slacks."""
    section = {}
    for path in paths:
        key = (mode, corner, path.side, path.end_pin)
        if key not in endpoints or path.slack < endpoints[key][1].slack:
            endpoints[key] = ((mode, corner), path)
        section[path.end_pin] = min(path.slack, section.get(path.end_pin, path.slack))
    return section


# ============================================================================
# Table
# ============================================================================

def tabulate(endpoints, limit):
    groups = defaultdict(list)
    for (mode, corner), path in endpoints.values():
        if path.slack < limit:
            groups[classify(path, mode, corner)].append(path.slack)
    rows = []
    for key, slacks in groups.items():
        rows.append(key + (len(slacks), min(slacks), sum(slack for slack in slacks if slack < 0)))
    rows.sort(key=lambda row: (row[8], row[:7]))
    return rows


def render(source, label, rows, coverage, most, limit):
    lines = [f"Timing triage of {source} ({label}), endpoints with slack below {limit:+.1f} ps"]
    total = sum(entry[3] for entry in coverage)
    lines.append(f"From {total} reported paths, at most {most} per path group in each report, not every endpoint.")
    lines.append("Endpoints below the limit by report (setup with recovery, hold with removal):")
    for mode, corner, check, paths, below, listed in coverage:
        full = "no full endpoint list" if listed is None else f"{listed} in the full endpoint list (sta.tsv)"
        lines.append(f"  {mode:<6} {corner:<5} {check:<6} paths {paths:3d}, below the limit {below:3d} reported, {full}")
    lines.append("")
    if not rows:
        lines.append(f"No reported endpoint has slack below {limit:+.1f} ps.")
        return "\n".join(lines) + "\n"

    header = ("mode", "corner", "check", "clock", "kind", "start unit", "end unit", "endpoints", "worst_ps", "tns_ps")
    cells = [[str(value) for value in row[:8]] + [f"{row[8]:.1f}", f"{row[9]:.1f}"] for row in rows]
    widths = [max(len(header[column]), *(len(row[column]) for row in cells)) for column in range(len(header))]
    numeric = range(7, 10)

    def line(values):
        return "  ".join(value.rjust(widths[column]) if column in numeric else value.ljust(widths[column])
                         for column, value in enumerate(values)).rstrip()

    lines.append(line(header))
    lines.append("  ".join("-" * width for width in widths))
    lines.extend(line(row) for row in cells)
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Group failing and near-failing timing endpoints by class.")
    parser.add_argument("reports", help="out folder of 'signoff run', or the flow's 6_timing_paths.rpt")
    parser.add_argument("--limit-ps", type=float, default=20.0, help="slack below which an endpoint is listed (20)")
    parser.add_argument("--modes", nargs="+", help="sign-off modes to read (func shift)")
    parser.add_argument("--corners", nargs="+", help="corners to read (SS TT FF, or slow fast for a flow report)")
    parser.add_argument("--out", help="also write the table to this file")
    arguments = parser.parse_args()

    try:
        if os.path.isdir(arguments.reports):
            label = "sign-off run"
            endpoints, coverage, most = load_signoff(arguments.reports, arguments.modes or SIGNOFF_MODES,
                                                     arguments.corners or SIGNOFF_CORNERS, arguments.limit_ps)
        elif os.path.isfile(arguments.reports):
            if arguments.modes:
                raise TriageError("--modes applies to a sign-off folder only; a flow report has one mode")
            label = "flow report"
            endpoints, coverage, most = load_flow(arguments.reports, arguments.corners or FLOW_CORNERS,
                                                  arguments.limit_ps)
        else:
            raise TriageError(f"no report folder or file {arguments.reports}")
    except TriageError as error:
        print(f"timing_triage: error: {error}", file=sys.stderr)
        return 1

    text = render(arguments.reports, label, tabulate(endpoints, arguments.limit_ps),
                  coverage, most, arguments.limit_ps)
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
