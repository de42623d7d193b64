#!/usr/bin/env python3
# ============================================================================
# clock_report.py: clock insertion, skew and the core_clk trunk report
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM    = os.path.join(FLOW_HOME, "platforms", "asap7")

# ============================================================================
# Targets
# ============================================================================

INSERTION_MAX_PS   = 350.0    # every domain
SKEW_MAX_PS        = 80.0     # every domain, spread of sink arrivals
GATE_SPREAD_MAX_PS = 20.0     # the five gate outputs
GATED_SHARE_MIN    = 0.70     # core_clk flops behind a gate

CLOCK_PORTS = ["core_clk", "rxa_clk", "rxb_clk", "tx_clk"]
REGIONS     = ["rxa", "rxb", "solver", "txa", "txb"]

# Leaf gates: one in front of each memory, and the syndrome, buffer and
# correction register groups of each receive path
MEMORY_GATES   = 16
REGISTER_GATES = 2 * 3
LEAF_GATES     = MEMORY_GATES + REGISTER_GATES

# OpenSTA gives an unconstrained pin an infinite slack
UNCONSTRAINED_PS = 1e9


# ============================================================================
# Clock network, inside an OpenROAD session
# ============================================================================

# The output pin of an instance or the driver of a net, or with loads set,
# the first input pin
def output_iterm(owner, loads=False):
    for iterm in owner.getITerms():
        if iterm.isInputSignal() if loads else iterm.isOutputSignal():
            return iterm
    return None


def walk_tree(net, gate_of, sinks, leaves):
    # Sinks below a net, each tagged with the regional gate and the leaf gate
    # above it (or None). Buffers, inverters and every clock gate are
    # followed. A regional gate starts its region, and a leaf gate keeps the
    # region above it.
    stack = [(net, None, None)]
    while stack:
        net, region, leaf = stack.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = inst.getName()
            if master.getName().startswith("ICG"):
                gated = output_iterm(inst).getNet()
                if name in gate_of:
                    below = (gate_of[name], None)
                else:
                    leaves[name] = region
                    below = (region, name)
                if gated is not None:
                    stack.append((gated, *below))
                continue
            if master.isBlock() or master.isSequential():
                sinks.append((iterm, region, leaf))
                continue
            output = output_iterm(inst)
            if output is not None and output.getNet() is not None:
                stack.append((output.getNet(), region, leaf))


def measure(args):
    from openroad import Design, Tech, Timing

    tech = Tech()
    for lib in args.libs:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    tcl = design.evalTclString

    tcl("set ::clock_tree_built 1")
    tcl(f"read_sdc {args.sdc}")
    if args.spef:
        tcl(f"read_spef {args.spef}")
    else:
        tcl(f"source {PLATFORM}/setRC.tcl")
        tcl("set_wire_rc -clock -layer M5")
        tcl("estimate_parasitics -placement")

    # Regional gates by name, leaf gates as every other ICG
    gates = {}
    leaf_names = []
    for inst in block.getInsts():
        name = inst.getName()
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        if name.startswith("u_gate_"):
            gates[name] = name.split(".")[0][len("u_gate_"):]
        else:
            leaf_names.append(name)

    timing = Timing(design)

    # The timer answers in seconds
    def arrival(iterm):
        return 1e12 * timing.getPinArrival(iterm, Timing.Rise, Timing.Max)

    def slack(iterm, minmax):
        value = 1e12 * min(timing.getPinSlack(iterm, rf, minmax) for rf in (Timing.Rise, Timing.Fall))
        return None if abs(value) >= UNCONSTRAINED_PS else value

    def enable_figures(inst, sinks):
        enable = inst.findITerm("ENA")
        arrivals = [arrival(iterm) for iterm in sinks]
        return {
            "clock_in":   arrival(inst.findITerm("CLK")),
            "clock_out":  arrival(inst.findITerm("GCLK")),
            "leaf_low":   min(arrivals) if arrivals else None,
            "leaf_high":  max(arrivals) if arrivals else None,
            "setup":      slack(enable, Timing.Max),
            "hold":       slack(enable, Timing.Min),
        }

    result = {"domains": {}, "gates": {}, "leaf_gates": {}}
    leaf_region = {}
    leaf_sinks = {name: [] for name in leaf_names}
    for port in CLOCK_PORTS:
        mux = output_iterm(block.findBTerm(port).getNet(), loads=True).getInst()
        sinks = []
        walk_tree(output_iterm(mux).getNet(), gates, sinks, leaf_region)
        arrivals = [arrival(iterm) for iterm, _, _ in sinks]
        if not sinks or min(arrivals) <= 0.0:
            sys.exit(f"clock_report.py: {port} has no propagated arrival at its sinks")
        flops = [(region, leaf) for iterm, region, leaf in sinks if not iterm.getInst().getMaster().isBlock()]
        result["domains"][port] = {
            "sinks":      len(sinks),
            "insertion":  max(arrivals),
            "earliest":   min(arrivals),
            "flops":      len(flops),
            "gated":      sum(1 for region, leaf in flops if region is not None or leaf is not None),
            "leaf_gated": sum(1 for region, leaf in flops if leaf is not None),
        }
        for iterm, _, leaf in sinks:
            if leaf is not None:
                leaf_sinks[leaf].append(iterm)
        if port == "core_clk":
            for name, region in gates.items():
                leaves = [iterm for iterm, owner, _ in sinks if owner == region]
                result["gates"][region] = enable_figures(block.findInst(name), leaves)
            free = [arrival(iterm) for iterm, owner, leaf in sinks if owner is None and leaf is None]
            result["ungated"] = {"count": len(free), "low": min(free), "high": max(free)}

    for name in leaf_names:
        memories = [iterm for iterm in leaf_sinks[name] if iterm.getInst().getMaster().isBlock()]
        figures = enable_figures(block.findInst(name), leaf_sinks[name])
        figures.update({
            "kind":     "memory" if memories else "registers",
            "region":   leaf_region.get(name),
            "clocked":  name in leaf_region,
            "sinks":    len(leaf_sinks[name]),
            "memories": [[iterm.getInst().getName().replace("\\", ""), iterm.getMTerm().getName()]
                         for iterm in memories],
        })
        # Reported without the escapes that the database may keep in bracketed names
        result["leaf_gates"][name.replace("\\", "")] = figures

    with open(args.json, "w") as out:
        json.dump(result, out)


# ============================================================================
# Report, outside OpenROAD
# ============================================================================

# The flow's Liberty files for a corner, every flavor included
def corner_libs(config, corner):
    libs = []
    for variable in (f"{corner.upper()}_LIB_FILES",):
        text = subprocess.run(
            ["make", "-s", "-f", os.path.join(FLOW_HOME, "Makefile"),
             f"DESIGN_CONFIG={config}", f"print-{variable}"],
            cwd=PROJECT_DIR, capture_output=True, text=True, check=True).stdout
        line = [line for line in text.splitlines() if line.startswith(variable + ":")][0]
        libs += line.split(":", 1)[1].split()
    return libs


def run_corner(args, corner):
    with tempfile.TemporaryDirectory() as scratch:
        json_file = os.path.join(scratch, "clocks.json")
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", os.path.abspath(__file__),
                   args.odb, "--measure", json_file, "--sdc", args.sdc]
        if args.spef:
            command += ["--spef", args.spef]
        command += ["--libs", *corner_libs(args.config, corner)]
        log = subprocess.run(command, capture_output=True, text=True)
        if log.returncode != 0 or not os.path.exists(json_file):
            sys.stderr.write(log.stdout[-4000:] + log.stderr[-4000:])
            sys.exit(f"clock_report.py: the {corner} corner failed")
        with open(json_file) as data:
            return json.load(data)


# Names in index order, g_memory[2] before g_memory[10]
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def leaf_range(gate):
    if gate["leaf_low"] is None:
        return "none"
    return f"{gate['leaf_low']:.1f} to {gate['leaf_high']:.1f}"


def leaf_count_misses(leaf_gates):
    memory = sum(1 for gate in leaf_gates.values() if gate["kind"] == "memory")
    registers = len(leaf_gates) - memory
    if not leaf_gates:
        return [f"no leaf clock gate in the database, the design has {LEAF_GATES} "
                f"({MEMORY_GATES} memory, {REGISTER_GATES} register group)"]
    if (memory, registers) != (MEMORY_GATES, REGISTER_GATES):
        return [f"leaf gates: {memory} memory and {registers} register group found, "
                f"the design has {MEMORY_GATES} and {REGISTER_GATES}"]
    return []


def report(args):
    misses = []
    lines = []
    for corner in args.corners:
        figures = run_corner(args, corner)
        lines.append(f"Clock trees at the {corner} corner (ps)")
        lines.append(f"  {'domain':<10} {'sinks':>6} {'insertion':>10} {'earliest':>9} {'skew':>7}")
        for port, domain in figures["domains"].items():
            skew = domain["insertion"] - domain["earliest"]
            lines.append(f"  {port:<10} {domain['sinks']:>6} {domain['insertion']:>10.1f} "
                         f"{domain['earliest']:>9.1f} {skew:>7.1f}")
            if domain["insertion"] > INSERTION_MAX_PS:
                misses.append(f"{corner} {port} insertion {domain['insertion']:.1f} ps")
            if skew > SKEW_MAX_PS:
                misses.append(f"{corner} {port} skew {skew:.1f} ps")

        lines.append("")
        lines.append(f"core_clk trunk at the {corner} corner (ps)")
        lines.append(f"  {'gate':<7} {'clock_in':>9} {'clock_out':>10} {'leaves':>17} "
                     f"{'enable_setup':>13} {'enable_hold':>12}")
        outputs = []
        for region in REGIONS:
            gate = figures["gates"][region]
            outputs.append(gate["clock_out"])
            leaves = leaf_range(gate)
            setup, hold = slack_text(gate["setup"]), slack_text(gate["hold"])
            if gate["setup"] is None or gate["hold"] is None:
                misses.append(f"{corner} {region} enable unconstrained")
            elif gate["setup"] < 0 or gate["hold"] < 0:
                misses.append(f"{corner} {region} enable slack {setup} / {hold} ps")
            lines.append(f"  {region:<7} {gate['clock_in']:>9.1f} {gate['clock_out']:>10.1f} "
                         f"{leaves:>17} {setup:>13} {hold:>12}")
        spread = max(outputs) - min(outputs)
        ungated = figures["ungated"]
        lines.append(f"  ungated sinks: {ungated['count']}, {ungated['low']:.1f} to {ungated['high']:.1f}")
        lines.append(f"  spread of gate outputs: {spread:.1f}")
        if spread > GATE_SPREAD_MAX_PS:
            misses.append(f"{corner} gate output spread {spread:.1f} ps")
        lines.append("")

        leaf_gates = figures["leaf_gates"]
        lines.append(f"Leaf gates at the {corner} corner (ps)")
        width = max([len(name) for name in leaf_gates] + [4])
        lines.append(f"  {'gate':<{width}} {'kind':<9} {'region':<7} {'sinks':>5} {'clock_in':>9} "
                     f"{'clock_out':>10} {'leaves':>17} {'enable_setup':>13} {'enable_hold':>12}")
        for name in sorted(leaf_gates, key=natural):
            gate = leaf_gates[name]
            region = gate["region"] or "free"
            leaves = leaf_range(gate)
            if not gate["sinks"]:
                misses.append(f"{corner} {name} drives no register or memory")
            setup, hold = slack_text(gate["setup"]), slack_text(gate["hold"])
            if not gate["clocked"]:
                misses.append(f"{corner} {name} is on no clock tree")
            if gate["setup"] is None or gate["hold"] is None:
                misses.append(f"{corner} {name} enable unconstrained")
            elif gate["setup"] < 0 or gate["hold"] < 0:
                misses.append(f"{corner} {name} enable slack {setup} / {hold} ps")
            lines.append(f"  {name:<{width}} {gate['kind']:<9} {region:<7} {gate['sinks']:>5} "
                         f"{gate['clock_in']:>9.1f} {gate['clock_out']:>10.1f} {leaves:>17} "
                         f"{setup:>13} {hold:>12}")
        if not leaf_gates:
            lines.append("  none")
        lines.append("")

    misses += leaf_count_misses(figures["leaf_gates"])
    memory = sum(1 for gate in figures["leaf_gates"].values() if gate["kind"] == "memory")
    lines.append(f"Leaf gates: {len(figures['leaf_gates'])} ({memory} memory, "
                 f"{len(figures['leaf_gates']) - memory} register group), the design has {LEAF_GATES}")

    core = figures["domains"]["core_clk"]
    share = core["gated"] / core["flops"]
    lines.append(f"Gated share of core_clk flops: {core['gated']} of {core['flops']} ({100 * share:.1f}%)")
    lines.append(f"core_clk flops behind a leaf gate: {core['leaf_gated']}")
    if share < GATED_SHARE_MIN:
        misses.append(f"gated share {100 * share:.1f}%")

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["All clock targets met"]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if misses else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Clock insertion, skew and trunk figures")
    parser.add_argument("odb")
    parser.add_argument("--sdc", default=os.path.join(PROJECT_DIR, "flow", "constraints", "func.sdc"))
    parser.add_argument("--spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--config", default=os.path.join(PROJECT_DIR, "flow", "config.mk"))
    parser.add_argument("--out")
    parser.add_argument("--measure", metavar="JSON", dest="json", help=argparse.SUPPRESS)
    parser.add_argument("--libs", nargs="+", help=argparse.SUPPRESS)
    args = parser.parse_args()
    args.odb = os.path.abspath(args.odb)
    args.sdc = os.path.abspath(args.sdc)
    args.config = os.path.abspath(args.config)
    if args.spef:
        args.spef = os.path.abspath(args.spef)
    if args.json:
        measure(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
