#!/usr/bin/env python3
# ============================================================================
# check_shift_exceptions.py: proof of the shift-mode hold exceptions
# ============================================================================

import argparse
import gzip
import itertools
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR   = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
FLAVORS   = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Flops whose D pins shift.sdc excepts from hold, as its patterns name them
TARGETS = re.compile(r"first_stage|^u_rx_path_[ab]\.u_receive\.held_word")

BUFFER   = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUTS  = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)

    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
        aliases[left] = right

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, cell)
    return instances, drivers, aliases


def trace_enable(net, drivers, aliases, instances, port):
    inversions = 0
    seen = set()
    while net != port:
        if net in seen:
            raise CheckError(f"loop at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise CheckError(f"net {net} has no driver and is not {port}")
        name, cell = drivers[net]
        if INVERTER.match(cell):
            inversions += 1
        elif not BUFFER.match(cell):
            raise CheckError(f"net {net} is driven by {name} ({cell}), not a buffer or inverter")
        net = instances[name][1].get("A", "")
    return inversions


# ============================================================================
# Cell function
# ============================================================================

def next_state(cell):
    flavor = FLAVORS[cell.rsplit("_", 1)[1]]
    path = os.path.join(LIB_DIR, f"asap7sc7p5t_SEQ_{flavor}_TT_nldm_220123.lib")
    with open(path) as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise CheckError(f"{cell} not found in {path}")
    match = re.compile(r'ff \((\w+),\w+\)\s*\{[^}]*next_state\s*:\s*"([^"]+)"').search(text, start)
    if not match:
        raise CheckError(f"no next_state for {cell}")
    return match.group(2)


def ignores_d_in_shift(expression):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for d, si in itertools.product((False, True), repeat=2):
        value = eval(python, {}, {"D": d, "SI": si, "SE": True})
        if value != eval(python, {}, {"D": not d, "SI": si, "SE": True}):
            return False
    return True


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift-mode hold exceptions on the final netlist")
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    try:
        instances, drivers, aliases = read_netlist(args.netlist)
        targets = sorted(name for name in instances if TARGETS.search(name))
        if not targets:
            raise CheckError("no first_stage or held_word flop in the netlist")

        functions = {}
        failures = []
        for name in targets:
            cell, pins = instances[name]
            if not cell.startswith("SDFH"):
                failures.append(f"{name}: {cell} is not a scan flop")
                continue
            if cell not in functions:
                functions[cell] = ignores_d_in_shift(next_state(cell))
            if not functions[cell]:
                failures.append(f"{name}: {cell} reads D with SE at 1")
                continue
            try:
                inversions = trace_enable(pins.get("SE", ""), drivers, aliases, instances, args.port)
            except CheckError as error:
                failures.append(f"{name}: SE {error}")
                continue
            if inversions % 2:
                failures.append(f"{name}: SE is {args.port} inverted")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"flops checked  {len(targets)}")
    print(f"cells          {', '.join(sorted(functions))}")
    if failures:
        print(f"SHIFT EXCEPTIONS FAIL: {len(failures)} of {len(targets)} flops")
        return 1
    print("SHIFT EXCEPTIONS PASS: every excepted D pin is unused while scan_en is 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
