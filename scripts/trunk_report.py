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

# Activity names escape brackets, and the database may too
def plain(name):
    return name.replace("\\", "")


# Toggles per second and probability of a 1 at each wanted pin, keyed as in
# WANTED (activity name to key)
def read_activity(path, wanted):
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
            name = plain(match.group(1))
            if name in wanted:
                found[wanted[name]] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(name for name, key in wanted.items() if key not in found)
    if missing:
        fail(f"{path} has no activity for {', '.join(missing)}")
    return lines, found


def regional_pins():
    return {f"u_gate_{region}.u_gate.u_icg.{pin}": (region, pin)
            for region in REGIONS for pin in ("CLK", "ENA", "GCLK")}


# A memory gate's memory clock pin is keyed as its pin "memory"
def leaf_pins(leaf_gates):
    wanted = {}
    for name, gate in leaf_gates.items():
        for pin in ("CLK", "ENA", "GCLK"):
            wanted[f"{plain(name)}.{pin}"] = (name, pin)
        for memory, pin in gate["memories"]:
            wanted[f"{plain(memory)}.{pin}"] = (name, "memory")
    return wanted


# A leaf gate's clock stops with its region too, so its gated clock may be
# closed more often than its own enable says, never less. A memory's select
# can be high in a cycle whose edge the region's gate holds back.
def closure(label, clock_toggles, enable_high, gated_toggles, leaf=False):
    if clock_toggles <= 0:
        fail(f"{label} has a still clock in the activity")
    closed = 1.0 - enable_high
    from_clock = 1.0 - gated_toggles / clock_toggles
    below = closed - from_clock > CLOSURE_AGREEMENT
    above = from_clock - closed > CLOSURE_AGREEMENT
    if below or (above and not leaf):
        fail(f"{label}: closed {100 * closed:.2f}% of the time by its enable but "
             f"{100 * from_clock:.2f}% of the cycles by its gated clock")
    return closed, from_clock


def regional_closure(activity, region):
    clock_toggles, _ = activity[(region, "CLK")]
    _, enable_high = activity[(region, "ENA")]
    gated_toggles, _ = activity[(region, "GCLK")]
    return closure(f"u_gate_{region}", clock_toggles, enable_high, gated_toggles)


# A leaf gate's closed share is counted over core_clk cycles, like a regional
# gate's, so its gated clock is divided by the free clock at the regional
# gate above rather than by its own clock pin, which stops with the region.
def leaf_closure(activity, leaf_activity, name, gate):
    core_toggles, _ = activity[(gate["region"] or REGIONS[0], "CLK")]
    clock_toggles, _ = leaf_activity[(name, "CLK")]
    _, enable_high = leaf_activity[(name, "ENA")]
    gated_toggles, _ = leaf_activity[(name, "GCLK")]
    closed, from_clock = closure(plain(name), core_toggles, enable_high, gated_toggles, leaf=True)
    passed = gated_toggles / clock_toggles if clock_toggles > 0 else None
    memory_runs = None
    if gate["kind"] == "memory":
        memory_runs = leaf_activity[(name, "memory")][0] / core_toggles
    return closed, from_clock, passed, memory_runs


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
                    for key in ("sinks", "insertion", "earliest", "flops", "gated", "leaf_gated")]
            keys += [corner["gates"][region][key] for region in REGIONS
                     for key in ("clock_in", "clock_out", "setup", "hold")]
            keys += [gate[key] for gate in corner["leaf_gates"].values()
                     for key in ("kind", "region", "clock_in", "clock_out", "setup", "hold", "memories")]
        except (KeyError, TypeError) as error:
            fail(f"the {label} measurement lacks {error}")
    for miss in clock_report.leaf_count_misses(figures["SS"]["leaf_gates"]):
        fail(miss)
    if set(figures["SS"]["leaf_gates"]) != set(figures["FF"]["leaf_gates"]):
        fail("the two corners find different leaf gates")
    return figures


# ============================================================================
# Report
# ============================================================================

def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def share_text(value):
    return "-" if value is None else f"{100 * value:.2f}%"


def report(args, figures, activity_lines, activity, leaf_activity):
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
                 f"({100 * core['gated'] / core['flops']:.1f}%), {core['leaf_gated']} behind a leaf gate")
    lines.append("")

    lines.append(f"Gate closure over the workload, from {os.path.relpath(args.activity, clock_report.PROJECT_DIR)}"
                 f" ({activity_lines} nets and pins)")
    lines.append("  closed is 1 - P(ENA = 1) at the gate; by_gclk is 1 - GCLK toggles / CLK toggles")
    lines.append(f"  {'gate':<9}{'closed':>9}{'by_gclk':>9}")
    for region in REGIONS:
        closed, from_clock = regional_closure(activity, region)
        lines.append(f"  {region:<9}{100 * closed:>8.2f}%{100 * from_clock:>8.2f}%")
    lines.append("")

    leaf_gates = figures["SS"]["leaf_gates"]
    width = max(len(plain(name)) for name in leaf_gates)
    lines.append("Leaf gate closure over the workload, in core_clk cycles")
    lines.append("  by_gclk is 1 - GCLK toggles / core_clk toggles at the regional gate above; passed is")
    lines.append("  GCLK toggles / CLK toggles at the leaf gate; memory_clock is the memory's clock pin")
    lines.append("  toggles / core_clk toggles")
    lines.append(f"  {'gate':<{width}} {'kind':<9} {'region':<7}{'closed':>9}{'by_gclk':>9}"
                 f"{'passed':>9}{'memory_clock':>13}")
    for name in sorted(leaf_gates, key=clock_report.natural):
        gate = leaf_gates[name]
        closed, from_clock, passed, memory_runs = leaf_closure(activity, leaf_activity, name, gate)
        lines.append(f"  {plain(name):<{width}} {gate['kind']:<9} {gate['region'] or 'free':<7}{100 * closed:>8.2f}%"
                     f"{100 * from_clock:>8.2f}%{share_text(passed):>9}{share_text(memory_runs):>13}")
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

    activity_lines, activity = read_activity(args.activity, regional_pins())
    figures = measure(args)
    _, leaf_activity = read_activity(args.activity, leaf_pins(figures["SS"]["leaf_gates"]))
    text = report(args, figures, activity_lines, activity, leaf_activity)
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
