#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: gate-level shift test of every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME   = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR     = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

TOP       = "repeater_pcs"
BENCH_TOP = "scan_shift_tb"
CHAINS    = 16
MARGIN    = 256
SEED      = 7
FLAVORS   = ["RVT", "LVT", "SLVT"]
TIMEOUT_S = 3600

BENCH_FILES = [
    os.path.join(PROJECT_DIR, "tests", "scan", "icg_cells.sv"),
    os.path.join(PROJECT_DIR, "tb", "fakeram_256x64.sv"),
    os.path.join(PROJECT_DIR, "tests", "scan", "scan_shift_tb.sv"),
]

BUFFER   = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {TIMEOUT_S} s (log {log_path})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log_path})")


# ============================================================================
# Netlist
# ============================================================================

TOKEN   = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self):
        self.modules   = []
        self.instances = {}    # name: (master, {pin: [net, ...]})
        self.aliases   = []    # (target, source) from assign
        self.ports     = {}    # net: direction


def read_netlist(path):
    with open(path) as source:
        tokens = TOKEN.findall(COMMENT.sub(" ", source.read()))
    netlist = Netlist()
    count   = len(tokens)

    def expect(index, token):
        if index >= count or tokens[index] != token:
            found = tokens[index] if index < count else "end of file"
            raise CheckError(f"{path}: expected '{token}', found '{found}'")
        return index + 1

    def skip_statement(index):
        while index < count and tokens[index] != ";":
            index += 1
        return index + 1

    # One net, a bit of a bus, a constant or a concatenation
    def expression(index):
        if tokens[index] == "{":
            nets  = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                nets.extend(part)
                if tokens[index] == ",":
                    index += 1
            return nets, index + 1
        if tokens[index] in (")", ","):
            return [], index
        name  = tokens[index].lstrip("\\")
        index += 1
        if index + 2 < count and tokens[index] == "[" and tokens[index + 2] == "]":
            name  += f"[{tokens[index + 1]}]"
            index += 3
        return [name], index

    # Port widths, so that scan_out[3] and its siblings are known as ports
    def declaration(index, direction):
        index += 1
        width = None
        if tokens[index] == "[":
            width  = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        while tokens[index] != ";":
            if tokens[index] != ",":
                name = tokens[index].lstrip("\\")
                if width is None:
                    netlist.ports[name] = direction
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        netlist.ports[f"{name}[{bit}]"] = direction
            index += 1
        return index + 1

    index = 0
    while index < count:
        token = tokens[index]
        if token == "module":
            netlist.modules.append(tokens[index + 1].lstrip("\\"))
            index = skip_statement(index)
        elif token in ("input", "output", "inout"):
            index = declaration(index, token)
        elif token in ("wire", "reg", "tri", "supply0", "supply1"):
            index = skip_statement(index)
        elif token == "endmodule":
            index += 1
        elif token == "assign":
            target, index = expression(index + 1)
            index = expect(index, "=")
            source, index = expression(index)
            index = expect(index, ";")
            netlist.aliases.extend(zip(source, target))
        else:
            master = token
            name   = tokens[index + 1].lstrip("\\")
            index  = expect(index + 2, "(")
            pins   = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                index = expect(index, ".")
                pin   = tokens[index]
                index = expect(index + 1, "(")
                nets, index = expression(index)
                index = expect(index, ")")
                pins[pin] = nets
            index = expect(index + 1, ";")
            netlist.instances[name] = (master, pins)

    if netlist.modules != [TOP]:
        raise CheckError(f"{path}: expected one flat module {TOP}, found {', '.join(netlist.modules) or 'none'}")
    return netlist


def write_netlist(database, netlist_path):
    out_dir = os.path.dirname(netlist_path)
    script  = os.path.join(out_dir, "write_netlist.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {{{database}}}\nwrite_verilog {{{netlist_path}}}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out_dir, "write_netlist.log"))
    if not os.path.isfile(netlist_path):
        raise CheckError(f"openroad wrote no {netlist_path}")
    return netlist_path


# ============================================================================
# Chain tracing
# ============================================================================

def trace_chains(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for source, target in netlist.aliases:
        aliases.setdefault(source, []).append(target)

    # Everything that a net reaches through buffers and inverters: scan
    # inputs of flops and output ports, each with its inversion
    def reach(net):
        stops = []
        stack = [(net, 0)]
        seen  = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if netlist.ports.get(net) == "output":
                stops.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                master, pins = netlist.instances[name]
                if pin == "SI":
                    stops.append(("flop", name, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    flip = 1 if INVERTER.match(master) else 0
                    for output in pins.get("Y", []):
                        stack.append((output, inverted ^ flip))
            for target in aliases.get(net, []):
                stack.append((target, inverted))
        return stops

    scan_flops = {name for name, (master, pins) in netlist.instances.items() if "SI" in pins}
    chains     = []
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inverters": 0, "error": None}
        net   = f"scan_in[{index}]"
        if netlist.ports.get(net) != "input":
            chain["error"] = f"no input port {net}"
            chains.append(chain)
            continue

        while True:
            stops = [stop for stop in reach(net) if stop[0] == "flop" or stop[1].startswith("scan_out[")]
            if len(stops) != 1:
                names = ", ".join(stop[1] for stop in stops) or "nothing"
                chain["error"] = f"{net} reaches {names} after {len(chain['flops'])} flops"
                break
            kind, name, inverted = stops[0]
            chain["inverters"] += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["error"] = f"ends at {name}"
                break
            if name in chain["flops"]:
                chain["error"] = f"loops back to {name}"
                break
            chain["flops"].append(name)
            outputs = netlist.instances[name][1].get("QN", [])
            if not outputs:
                chain["error"] = f"{name} has no QN net"
                break
            net = outputs[0]
        chains.append(chain)

    chained    = {flop for chain in chains for flop in chain["flops"]}
    unchained  = sorted(scan_flops - chained)
    return chains, unchained


def compare_table(chains, table_path):
    listed = {}
    with open(table_path) as table:
        header = table.readline().split()
        if header != ["chain", "domain", "position", "instance"]:
            raise CheckError(f"{table_path}: unexpected header {' '.join(header)}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            # The database escapes brackets in names (data\[3\]), and the
            # netlist writes them plain.
            if len(fields) == 4:
                name = re.sub(r"\\(.)", r"\1", fields[3])
                listed.setdefault(int(fields[0]), []).append((int(fields[2]), name))

    misses = []
    for chain in chains:
        expected = [name for position, name in sorted(listed.get(chain["index"], []))]
        traced   = chain["flops"]
        if expected == traced:
            continue
        position = next((i for i, (a, b) in enumerate(zip(expected, traced)) if a != b), min(len(expected), len(traced)))
        misses.append(f"chain {chain['index']:2d} differs from the chain table at position {position} "
                      f"({len(expected)} flops listed, {len(traced)} traced)")
    return misses


# ============================================================================
# Models and simulation
# ============================================================================

def write_cell_models(netlist, out_dir):
    libraries = []
    for flavor in FLAVORS:
        found = {}
        for path in sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_*_{flavor}_TT_nldm_2*.lib*"))):
            group = os.path.basename(path).split("_")[1]
            found[group] = path
        if not found:
            raise CheckError(f"no {flavor} Liberty files in {LIB_DIR}")
        libraries.extend(found.values())

    cells    = os.path.join(out_dir, "cells.v")
    commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    run(["yosys", "-q", "-p", f"{commands} write_verilog -noattr {cells}"], os.path.join(out_dir, "cells.log"))

    # Cells without signal pins (taps, fillers, decaps) get empty modules.
    # Any other cell without a model stops the run.
    modelled = set()
    for path in [cells] + BENCH_FILES:
        with open(path) as source:
            text = source.read()
        modelled.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        modelled.update(re.findall(r"^`SCAN_ICG_MODEL\((\w+)\)", text, re.M))
    physical = {}
    for master, pins in netlist.instances.values():
        if master not in modelled:
            physical[master] = physical.get(master, True) and not pins
    unknown = sorted(master for master, empty in physical.items() if not empty)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")

    stubs = os.path.join(out_dir, "stubs.v")
    with open(stubs, "w") as output:
        for master in sorted(physical):
            output.write(f"module {master};\nendmodule\n")
    return [cells, stubs]


def simulate(simulator, sources, pattern_path, sample_path, out_dir):
    plusargs = [f"+pattern={pattern_path}", f"+samples={sample_path}"]
    if simulator == "verilator":
        # The model runs for a second, so the C++ is built without
        # optimization. At -Os the build took 520 s of the 760.
        build_dir = os.path.join(out_dir, "verilator")
        run(["verilator", "--binary", "-j", "2", "--top-module", BENCH_TOP, "-Mdir", build_dir,
             "-o", "scan_shift_sim", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
             "--timescale", "1ns/1ps", "--x-assign", "fast", "--x-initial", "fast",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
            os.path.join(out_dir, "compile.log"))
        run([os.path.join(build_dir, "scan_shift_sim")] + plusargs, os.path.join(out_dir, "simulate.log"))
    else:
        program = os.path.join(out_dir, "scan_shift.vvp")
        run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", program] + sources, os.path.join(out_dir, "compile.log"))
        run(["vvp", "-n", program] + plusargs, os.path.join(out_dir, "simulate.log"))


def read_samples(sample_path, cycles):
    if not os.path.exists(sample_path):
        raise CheckError(f"the simulation wrote no {sample_path}")
    with open(sample_path) as samples:
        lines = samples.read().split()
    if len(lines) < 2 or lines[-2] != "end" or lines[-1] != str(cycles) or len(lines) != cycles + 3:
        raise CheckError(f"{sample_path} is incomplete")

    # One list of bits per chain, None where the simulator gave X or Z
    bits = [[] for _ in range(CHAINS)]
    for word in lines[:-2]:
        if len(word) != CHAINS:
            raise CheckError(f"{sample_path}: unexpected sample {word}")
        for chain in range(CHAINS):
            digit = word[CHAINS - 1 - chain]
            bits[chain].append(int(digit) if digit in "01" else None)
    return bits


# The shortest delay and the inversion at which scan_out follows scan_in
# exactly, to help with a miss
def best_fit(pattern, observed):
    for delay in range(len(observed) - 16):
        cycles = range(delay, min(len(observed), len(pattern) + delay))
        for inverted in (0, 1):
            if all(observed[cycle] == pattern[cycle - delay] ^ inverted for cycle in cycles):
                return delay, inverted
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain at gate level.")
    parser.add_argument("design", help="placed or routed database (.odb) or its netlist (.v)")
    parser.add_argument("--out", default=os.path.join(PROJECT_DIR, "build", "scan"))
    parser.add_argument("--table", help="chain table to compare (default: scan_chains.tsv beside the design)")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--margin", type=int, default=MARGIN, help="bits shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    started = time.time()
    passed  = True
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    design  = os.path.abspath(arguments.design)
    for stale in ("netlist.v", "pattern.hex", "samples.txt", "chains.tsv"):
        path = os.path.join(out_dir, stale)
        if os.path.exists(path) and path != design:
            os.remove(path)

    try:
        # Netlist
        if not os.path.isfile(design):
            raise CheckError(f"no file {design}")
        if design.endswith(".odb"):
            netlist_path = write_netlist(design, os.path.join(out_dir, "netlist.v"))
        else:
            netlist_path = design
        netlist = read_netlist(netlist_path)
        print(f"netlist      {netlist_path}, {len(netlist.instances)} instances")

        # Chains
        chains, unchained = trace_chains(netlist)
        with open(os.path.join(out_dir, "chains.tsv"), "w") as output:
            output.write("chain\tposition\tinstance\n")
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    output.write(f"{chain['index']}\t{position}\t{flop}\n")
        if unchained:
            passed = False
            print(f"unchained    {len(unchained)} scan flops, first {unchained[0]}")

        table = arguments.table or os.path.join(os.path.dirname(design), "scan_chains.tsv")
        if os.path.isfile(table):
            misses = compare_table(chains, table)
            print(f"chain table  {table}, {'matches' if not misses else 'differs'}")
            for miss in misses:
                print(f"             {miss}")
            passed = passed and not misses
        elif arguments.table:
            raise CheckError(f"no file {arguments.table}")
        else:
            print("chain table  none beside the design, chains traced from the netlist only")

        # Pattern
        lengths = [len(chain["flops"]) for chain in chains]
        cycles  = max(lengths) + arguments.margin
        generator = random.Random(arguments.seed)
        pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
        pattern_path = os.path.join(out_dir, "pattern.hex")
        with open(pattern_path, "w") as output:
            for cycle in range(cycles):
                word = sum(pattern[chain][cycle] << chain for chain in range(CHAINS))
                output.write(f"{word:04x}\n")

        # Simulation
        sources = write_cell_models(netlist, out_dir) + [netlist_path] + BENCH_FILES
        sample_path = os.path.join(out_dir, "samples.txt")
        simulate(arguments.simulator, sources, pattern_path, sample_path, out_dir)
        observed = read_samples(sample_path, cycles)

        # Check, from the cycle at which the first pattern bit reaches scan_out
        for chain in chains:
            index    = chain["index"]
            length   = len(chain["flops"])
            inverted = (length + chain["inverters"]) % 2
            checked  = range(length, cycles + (1 if length else 0))
            misses   = [cycle for cycle in checked
                        if observed[index][cycle] != pattern[index][cycle - length] ^ inverted]
            result   = "PASS" if not misses and chain["error"] is None else "FAIL"
            passed   = passed and result == "PASS"

            parity = "inverting" if inverted else "true"
            print(f"chain {index:2d}     length {length:5d}  {parity:9s}  {len(checked):5d} bits  {result}")
            if chain["error"]:
                print(f"             trace: {chain['error']}")
            if misses:
                fit  = best_fit(pattern[index], observed[index])
                seen = f"delay {fit[0]}, {'inverting' if fit[1] else 'true'}" if fit else "no delay"
                print(f"             {len(misses)} bits differ from cycle {misses[0]} on, and scan_out follows scan_in with {seen}")
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"error        {error}")
        passed = False

    print(f"time         {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
