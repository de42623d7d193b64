#!/usr/bin/env python3
# ============================================================================
# trunk_report.py: core_clk trunk, clock domains and gate closure
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import clock_report  # noqa: E402

CORNERS = [("SS", "slow"), ("FF", "fast")]
REGIONS = clock_report.REGIONS
DOMAINS = clock_report.CLOCK_PORTS

# Closure read from the enable and from the gated clock may differ by the
# odd cycle at the ends of the run
CLOSURE_AGREEMENT = 0.005

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"trunk_report.py: {message}")


# ============================================================================
# Inputs
# ============================================================================

# Toggles per second and probability of a 1 at each gate's clock, enable and
# gated clock pins
def read_activity(path):
    wanted = {f"u_gate_{region}.u_gate.u_icg.{pin}": (region, pin)
              for region in REGIONS for pin in ("CLK", "ENA", "GCLK")}
    found = {}
    lines = 0
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match is None:
                fail(f"{path}:{number}: unparsed activity line")
            lines += 1
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[wanted[name]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(f"u_gate_{region}/{pin}" for region, pin in
                     (wanted[name] for name in wanted) if (region, pin) not in found)
    if missing:
        fail(f"{path} has no activity for {', '.join(missing)}")
    return lines, found


def closure(activity, region):
    clock_toggles, _ = activity[(region, "CLK")]
    _, enable_high = activity[(region, "ENA")]
    gated_toggles, _ = activity[(region, "GCLK")]
    if clock_toggles <= 0:
        fail(f"u_gate_{region} has a still clock in the activity")
    closed = 1.0 - enable_high
    from_clock = 1.0 - gated_toggles / clock_toggles
    if abs(closed - from_clock) > CLOSURE_AGREEMENT:
        fail(f"u_gate_{region}: closed {100 * closed:.2f}% of the time by its enable but "
             f"{100 * from_clock:.2f}% of the cycles by its gated clock")
    return closed, from_clock


def measure(args):
    def one(corner):
        label, flow_corner = corner
        options = argparse.Namespace(odb=args.odb, sdc=args.sdc, config=args.config,
                                     spef=args.spef[label])
        return label, clock_report.run_corner(options, flow_corner)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        figures = dict(pool.map(one, CORNERS))
    for label, corner in figures.items():
        try:
            keys = [corner["domains"][port][key] for port in DOMAINS
                    for key in ("sinks", "insertion", "earliest", "flops", "gated")]
            keys += [corner["gates"][region][key] for region in REGIONS
                     for key in ("clock_in", "clock_out", "setup", "hold")]
            keys.append(corner["tied"])
        except (KeyError, TypeError) as error:
            fail(f"the {label} measurement lacks {error}")
    return figures


# ============================================================================
# Report
# ============================================================================

def slack_text(value):
    return "tied" if value is None else f"{value:.1f}"


def report(args, figures, activity_lines, activity):
    lines = [f"core_clk trunk and clock domains of {args.run}",
             f"Parasitics: SS {os.path.basename(args.spef['SS'])}, FF {os.path.basename(args.spef['FF'])}."
             f" Constraints: {os.path.relpath(args.sdc, clock_report.PROJECT_DIR)}.", ""]

    lines.append("Regional gates (ps): clock arrival at CLK and GCLK, enable slack at ENA")
    lines.append(f"  {'corner':<7}{'gate':<9}{'clock_in':>9}{'clock_out':>10}{'setup':>9}{'hold':>8}")
    for label, _ in CORNERS:
        for region in REGIONS:
            gate = figures[label]["gates"][region]
            lines.append(f"  {label:<7}{region:<9}{gate['clock_in']:>9.1f}{gate['clock_out']:>10.1f}"
                         f"{slack_text(gate['setup']):>9}{slack_text(gate['hold']):>8}")
    lines.append("")

    lines.append("Spread of the five gate outputs (ps)")
    for label, _ in CORNERS:
        outputs = [figures[label]["gates"][region]["clock_out"] for region in REGIONS]
        spread = max(outputs) - min(outputs)
        over = "  over the 20 ps target" if spread > clock_report.GATE_SPREAD_MAX_PS else ""
        lines.append(f"  {label:<7}{spread:>6.1f}{over}")
    lines.append("")

    lines.append("Clock domains (ps): insertion is the latest sink, skew the spread of sinks")
    lines.append(f"  {'corner':<7}{'domain':<10}{'sinks':>7}{'insertion':>11}{'earliest':>10}{'skew':>8}")
    for label, _ in CORNERS:
        for port in DOMAINS:
            domain = figures[label]["domains"][port]
            skew = domain["insertion"] - domain["earliest"]
            over = []
            if domain["insertion"] > clock_report.INSERTION_MAX_PS:
                over.append("insertion over 350")
            if skew > clock_report.SKEW_MAX_PS:
                over.append("skew over 80")
            lines.append(f"  {label:<7}{port:<10}{domain['sinks']:>7}{domain['insertion']:>11.1f}"
                         f"{domain['earliest']:>10.1f}{skew:>8.1f}" + (f"  {', '.join(over)}" if over else ""))
    lines.append("")

    core = figures["SS"]["domains"]["core_clk"]
    if (core["gated"], core["flops"]) != (figures["FF"]["domains"]["core_clk"]["gated"],
                                          figures["FF"]["domains"]["core_clk"]["flops"]):
        fail("the two corners count different core_clk flops")
    lines.append(f"Gated share of core_clk flops: {core['gated']} of {core['flops']} "
                 f"({100 * core['gated'] / core['flops']:.1f}%)")
    lines.append("")

    tied = set(figures["SS"]["tied"])
    lines.append(f"Gate closure over the workload, from {os.path.relpath(args.activity, clock_report.PROJECT_DIR)}"
                 f" ({activity_lines} nets and pins)")
    lines.append("  closed is 1 - P(ENA = 1) at the gate; by_gclk is 1 - GCLK toggles / CLK toggles")
    lines.append(f"  {'gate':<9}{'closed':>9}{'by_gclk':>9}  enable")
    for region in REGIONS:
        closed, from_clock = closure(activity, region)
        kind = "tied high" if region in tied else "registered"
        lines.append(f"  {region:<9}{100 * closed:>8.2f}%{100 * from_clock:>8.2f}%  {kind}")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="core_clk trunk report at SS and FF")
    parser.add_argument("odb")
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--activity", required=True, help="workload activity (sign-off activity.tcl)")
    parser.add_argument("--sdc", default=os.path.join(clock_report.PROJECT_DIR, "flow", "constraints", "func.sdc"))
    parser.add_argument("--config", default=os.path.join(clock_report.PROJECT_DIR, "flow", "config.mk"))
    parser.add_argument("--run", required=True, help="the run or database named in the report")
    parser.add_argument("--out")
    args = parser.parse_args()

    args.spef = {"SS": args.spef_ss, "FF": args.spef_ff}
    for path in [args.odb, args.sdc, args.config, args.activity, *args.spef.values()]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.config = os.path.abspath(args.config)
    args.spef = {label: os.path.abspath(path) for label, path in args.spef.items()}

    activity_lines, activity = read_activity(args.activity)
    figures = measure(args)
    text = report(args, figures, activity_lines, activity)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
