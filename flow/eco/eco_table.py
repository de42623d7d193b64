#!/usr/bin/env python3
# ============================================================================
# eco_table.py: ECO figures table, hold guard and sign-off gate
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

STAGES = [("base", "before"), ("vt", "after swaps"), ("final", "after ECO")]

ROWS = [
    ("setup worst slack, SS func (ps)", "slow_func", "setup_ws_ps"),
    ("setup TNS, SS func (ps)", "slow_func", "setup_tns_ps"),
    ("setup failing endpoints, SS func", "slow_func", "setup_failing"),
    ("hold worst slack, FF func (ps)", "fast_func", "hold_ws_ps"),
    ("hold worst slack, FF shift (ps)", "fast_shift", "hold_ws_ps"),
    ("hold failing endpoints, FF func", "fast_func", "hold_failing"),
    ("hold failing endpoints, FF shift", "fast_shift", "hold_failing"),
    ("pins over slew limit, SS func", "slow_func", "slew_pins"),
    ("pins over cap limit, SS func", "slow_func", "cap_pins"),
    ("signal nets", "slow_func", "signal_nets"),
    ("nets without a wire", "slow_func", "unrouted_nets"),
    ("cells without fill", "slow_func", "logic_cells"),
    ("instances", "slow_func", "instances"),
]


def read_figures(path):
    if not path.is_file():
        sys.exit(f"eco_table: no figures file {path}")
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            sys.exit(f"eco_table: unreadable line in {path}: {line!r}")
        figures[parts[0]] = float(parts[1])
    return figures


def figure(reports, stage, session, key):
    figures = read_figures(reports / f"{stage}_{session}.txt")
    if key not in figures:
        sys.exit(f"eco_table: {key} missing from {stage}_{session}.txt")
    return figures[key]


def text(value):
    return f"{int(value):,}" if value == int(value) else f"{value:.2f}"


def table(reports, stages):
    width = max(len(label) for label, _, _ in ROWS)
    lines = [f"{'':{width}}" + "".join(f"{title:>14}" for key, title in STAGES if key in stages)]
    for label, session, key in ROWS:
        cells = [text(figure(reports, stage, session, key)) for stage, _ in STAGES if stage in stages]
        lines.append(f"{label:{width}}" + "".join(f"{cell:>14}" for cell in cells))
    return "\n".join(lines)


def hold_guard(reports, margin):
    failed = False
    for session in ("fast_func", "fast_shift"):
        before = figure(reports, "base", session, "hold_ws_ps")
        after = figure(reports, "vt", session, "hold_ws_ps")
        floor = min(before, margin)
        verdict = "pass" if after >= floor else "FAIL"
        print(f"hold {session}: {before:.2f} ps before, {after:.2f} ps after the swaps, floor {floor:.2f}: {verdict}")
        failed |= after < floor
    return not failed


SIGNOFF_FIGURES = ["setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns",
                   "drc_violations", "placed_cells"]


def signoff_result(path, gating):
    """Sign-off's verdict on the variant; the gating checks must pass"""
    if not path.is_file():
        sys.exit(f"eco_table: no sign-off report {path}")
    report = json.loads(path.read_text())
    checks = report.get("checks", {})
    passed = True
    for name, check in checks.items():
        print(f"{name:12} {check['status']}")
        for item in check.get("items", []):
            if item["status"] != "pass":
                print(f"    {item['name']}: {item['text'][:160]}")
    for name in gating:
        if checks.get(name, {}).get("status") != "pass":
            print(f"sign-off check {name} did not pass")
            passed = False
    for key in SIGNOFF_FIGURES:
        print(f"{key:24} {report.get('figures', {}).get(key, 'absent')}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path)
    parser.add_argument("--stages", default="base,vt,final")
    parser.add_argument("--hold-margin", type=float)
    parser.add_argument("--signoff", type=Path, help="report.json of a sign-off run on the variant")
    parser.add_argument("--gating", default="drc,lvs")
    arguments = parser.parse_args()
    if arguments.signoff is not None:
        sys.exit(0 if signoff_result(arguments.signoff, arguments.gating.split(",")) else 1)
    if arguments.hold_margin is not None:
        sys.exit(0 if hold_guard(arguments.reports, arguments.hold_margin) else 1)
    print(table(arguments.reports, arguments.stages.split(",")))


if __name__ == "__main__":
    main()
