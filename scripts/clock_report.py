#!/usr/bin/env python3
# ============================================================================
# clock_report.py: clock insertion, skew and the core_clk trunk report
# ============================================================================

import argparse
import json
import os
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
GATED_SHARE_MIN    = 0.70     # core_clk flops behind a regional gate

CLOCK_PORTS = ["core_clk", "rxa_clk", "rxb_clk", "tx_clk"]
REGIONS     = ["rxa", "rxb", "solver", "txa", "txb"]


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


def walk_tree(net, gate_of, region, sinks):
    # Sinks below a net, each tagged with the regional gate above it (or
    # None). Buffers and inverters are followed, and a clock gate starts its
    # region.
    stack = [(net, region)]
    while stack:
        net, region = stack.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if inst.getName() in gate_of:
                stack.append((output_iterm(inst).getNet(), gate_of[inst.getName()]))
                continue
            if master.isBlock() or master.isSequential():
                sinks.append((iterm, region))
                continue
            output = output_iterm(inst)
            if output is not None and output.getNet() is not None:
                stack.append((output.getNet(), region))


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

    gates = {}
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().getName().startswith("ICG") and name.startswith("u_gate_"):
            gates[name] = name.split(".")[0][len("u_gate_"):]

    # A tied enable holds the kit's ICG in a state that OpenSTA passes no
    # rising edge through, so it is set to don't-care as in the flow.
    tied = set()
    for name, region in gates.items():
        driver = output_iterm(block.findInst(name).findITerm("ENA").getNet())
        if driver.getInst().getMaster().getName().startswith("TIE"):
            tcl(f"set_logic_dc [get_pins {name}/ENA]")
            tied.add(region)

    timing = Timing(design)

    # The timer answers in seconds
    def arrival(iterm):
        return 1e12 * timing.getPinArrival(iterm, Timing.Rise, Timing.Max)

    def slack(iterm, minmax):
        return 1e12 * min(timing.getPinSlack(iterm, rf, minmax) for rf in (Timing.Rise, Timing.Fall))

    result = {"domains": {}, "gates": {}, "tied": sorted(tied)}
    for port in CLOCK_PORTS:
        mux = output_iterm(block.findBTerm(port).getNet(), loads=True).getInst()
        sinks = []
        walk_tree(output_iterm(mux).getNet(), gates, None, sinks)
        arrivals = [arrival(iterm) for iterm, _ in sinks]
        if not sinks or min(arrivals) <= 0.0:
            sys.exit(f"clock_report.py: {port} has no propagated arrival at its sinks")
        flops = [region for iterm, region in sinks if not iterm.getInst().getMaster().isBlock()]
        result["domains"][port] = {
            "sinks":      len(sinks),
            "insertion":  max(arrivals),
            "earliest":   min(arrivals),
            "flops":      len(flops),
            "gated":      sum(1 for region in flops if region is not None),
            "closable":   sum(1 for region in flops if region is not None and region not in tied),
        }
        if port == "core_clk":
            for name, region in gates.items():
                inst = block.findInst(name)
                enable = inst.findITerm("ENA")
                leaves = [arrival(iterm) for iterm, owner in sinks if owner == region]
                result["gates"][region] = {
                    "clock_in":   arrival(inst.findITerm("CLK")),
                    "clock_out":  arrival(inst.findITerm("GCLK")),
                    "leaf_low":   min(leaves),
                    "leaf_high":  max(leaves),
                    "setup":      None if region in tied else slack(enable, Timing.Max),
                    "hold":       None if region in tied else slack(enable, Timing.Min),
                }
            free = [arrival(iterm) for iterm, owner in sinks if owner is None]
            result["ungated"] = {"count": len(free), "low": min(free), "high": max(free)}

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
            leaves = f"{gate['leaf_low']:.1f} to {gate['leaf_high']:.1f}"
            if gate["setup"] is None:
                setup, hold = "tied", "tied"
            else:
                setup, hold = f"{gate['setup']:.1f}", f"{gate['hold']:.1f}"
                if gate["setup"] < 0 or gate["hold"] < 0:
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

    core = figures["domains"]["core_clk"]
    # Only a gate whose enable can close counts towards the share
    share = core["closable"] / core["flops"]
    lines.append(f"Flops behind any gate: {core['gated']} of {core['flops']} "
                 f"({100 * core['gated'] / core['flops']:.1f}%)")
    lines.append(f"Gated share of core_clk flops: {core['closable']} of {core['flops']} ({100 * share:.1f}%)")
    if share < GATED_SHARE_MIN:
        misses.append(f"gated share {100 * share:.1f}%")
    if figures["tied"]:
        lines.append(f"Gates with a tied enable: {' '.join(figures['tied'])}")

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
