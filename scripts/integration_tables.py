#!/usr/bin/env python3
# ============================================================================
# integration_tables.py: pin, clock and scan tables for chip integration
# ============================================================================

import argparse
import collections
import os
import re
import sys

EDGES = ["west", "east", "south", "north"]


def fail(message):
    sys.exit(f"integration_tables.py: {message}")


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# ============================================================================
# Pins, from the LEF abstract
# ============================================================================

def read_pins(path):
    size = None
    pins = {}
    name = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"use": None, "direction": None, "shapes": []}
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "OBS":
                break
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins


def edge_of(shape, size):
    _, x_low, y_low, x_high, y_high = shape
    if x_low <= 0.0:
        return "west", (y_low + y_high) / 2
    if x_high >= size[0]:
        return "east", (y_low + y_high) / 2
    if y_low <= 0.0:
        return "south", (x_low + x_high) / 2
    if y_high >= size[1]:
        return "north", (x_low + x_high) / 2
    return None, None


def pin_table(path):
    size, pins = read_pins(path)
    groups = collections.OrderedDict()
    supplies = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {name} has {len(pin['shapes'])} shapes")
        edge, position = edge_of(pin["shapes"][0], size)
        if edge is None:
            fail(f"signal pin {name} is on no edge")
        bus = re.sub(r"\[\d+\]$", "", name)
        layer = pin["shapes"][0][0]
        groups.setdefault((edge, bus, layer), []).append((position, name, pin["direction"]))

    rows = []
    for edge in EDGES:
        for (side, bus, layer), members in sorted(groups.items(), key=lambda item: min(p for p, *_ in item[1])):
            if side != edge:
                continue
            members.sort()
            positions = [member[0] for member in members]
            steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
            pitch = "" if not steps else (f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}")
            label = bus if len(members) == 1 else f"{bus}[{len(members) - 1}:0]"
            rows.append([edge, label, members[0][2].lower(), layer, len(members),
                         f"{positions[0]:.3f} to {positions[-1]:.3f}" if len(members) > 1 else f"{positions[0]:.3f}",
                         pitch])
    pins_text = table(["Edge", "Pins", "Dir", "Layer", "Count", "Center, um", "Pitch, um"], rows)

    rows = []
    for name, pin in supplies:
        layers = sorted({shape[0] for shape in pin["shapes"]})
        xs = sorted(shape[1] for shape in pin["shapes"])
        steps = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        widths = sorted({round(shape[3] - shape[1], 4) for shape in pin["shapes"]})
        spans = sorted({(shape[2], shape[4]) for shape in pin["shapes"]})
        rows.append([name, pin["use"].lower(), "/".join(layers), len(pin["shapes"]),
                     "/".join(f"{width:g}" for width in widths),
                     "/".join(f"{step:g}" for step in steps),
                     f"{xs[0]:.3f} to {xs[-1]:.3f}",
                     "; ".join(f"{low:g} to {high:g}" for low, high in spans)])
    supply_text = table(["Pin", "Use", "Layer", "Straps", "Width, um", "Pitch, um", "x, um", "y, um"], rows)
    return size, pins_text, supply_text


# ============================================================================
# Clock insertion, from the Liberty views
# ============================================================================

def clock_paths(path):
    text = open(path).read()
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{\n      direction : input;\n      clock : true;(.*?)\n    \}\n', text, re.S):
        for kind, rise, fall in re.findall(
                r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\);"
                r"\s*\}\s*cell_fall\(scalar\) \{\s*values\(\"([-\d.]+)\"\);", body):
            found[(pin, kind)] = float(rise)
    if not found:
        fail(f"{path} has no clock tree path")
    return found


def clock_table(views):
    rows = []
    libs = {}
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            path = os.path.join(views, f"repeater_pcs_{mode}_{corner}.lib")
            if not os.path.isfile(path):
                fail(f"missing {path}")
            libs[(mode, corner)] = clock_paths(path)
    clocks = sorted({pin for paths in libs.values() for pin, _ in paths})
    for clock in clocks:
        for mode in ("func", "shift"):
            cells = []
            for corner in ("ss", "ff"):
                paths = libs[(mode, corner)]
                if (clock, "min") in paths:
                    cells.append(f"{paths[(clock, 'min')]:.1f} to {paths[(clock, 'max')]:.1f}")
                else:
                    cells.append("")
            if any(cells):
                rows.append([clock, mode, *cells])
    return table(["Clock port", "Mode", "SS, ps (min to max)", "FF, ps (min to max)"], rows)


# ============================================================================
# Scan chains
# ============================================================================

# Each chain's polarity as scripts/scan_shift.py measured it on the netlist
def read_polarity(path):
    polarity = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"chain\s+(\d+)\s+length\s+\d+\s+(true|inverting)\s+\d+ bits\s+PASS", line)
            if match:
                polarity[int(match.group(1))] = match.group(2)
    if not polarity:
        fail(f"{path} has no passing chain")
    return polarity


def scan_table(path, polarity):
    chains = collections.OrderedDict()
    with open(path) as tsv:
        header = tsv.readline().split()
        if header != ["chain", "domain", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(tsv, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line")
            chain, domain, position, instance = fields
            entry = chains.setdefault(int(chain), {"domain": domain, "flops": []})
            if entry["domain"] != domain:
                fail(f"chain {chain} mixes {entry['domain']} and {domain}")
            entry["flops"].append((int(position), instance))
    rows = []
    for chain, entry in sorted(chains.items()):
        flops = sorted(entry["flops"])
        if [position for position, _ in flops] != list(range(len(flops))):
            fail(f"chain {chain} has gaps in its positions")
        if chain not in polarity:
            fail(f"chain {chain} did not pass the shift test")
        rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", entry["domain"], len(flops), polarity[chain]])
    total = sum(row[4] for row in rows)
    return len(rows), total, table(["Chain", "Input", "Output", "Domain", "Flops", "Polarity"], rows)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Integration tables from the views")
    parser.add_argument("views", help="folder of make views")
    parser.add_argument("--scan", required=True, help="scan_chains.tsv of the run")
    parser.add_argument("--shift", required=True, help="scripts/scan_shift.py report of the run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size, pins_text, supply_text = pin_table(os.path.join(args.views, "repeater_pcs.lef"))
    clocks_text = clock_table(args.views)
    chains, flops, scan_text = scan_table(args.scan, read_polarity(args.shift))

    with open(args.out, "w") as out:
        out.write(f".. Generated by scripts/integration_tables.py (make views) from the views of {args.run}\n\n")
        out.write(f"Outline {size[0]:g} x {size[1]:g} um.\n\nSignal pins:\n\n{pins_text}\n\n")
        out.write(f"Supply pins:\n\n{supply_text}\n\n")
        out.write(f"Clock insertion in the Liberty views:\n\n{clocks_text}\n\n")
        out.write(f"Scan chains ({chains} chains, {flops} flops):\n\n{scan_text}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
