#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py: sign-off power by unit and by cell class
# ============================================================================

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sums are compared with the report to 0.1 mW
AGREEMENT_MW = 0.1

# Fixed power of each memory, as the sign-off configuration adds it
MACRO_MW = 2.5

RECEIVE_PATHS  = ["u_rx_path_a", "u_rx_path_b"]
TRANSMIT_PATHS = ["u_tx_path_a", "u_tx_path_b"]
RECEIVE_UNITS  = ["u_receive", "u_syndrome", "u_buffer", "u_correction"]
TRANSMIT_UNITS = ["u_transmit", "u_retransmit"]
TOP_UNITS      = ["u_rx_path_a", "u_rx_path_b", "u_solver", "u_tx_path_a", "u_tx_path_b",
                  "u_config", "u_cross_east", "u_cross_west"]

CLOCK      = "clock network"
OTHERS     = "others"
FLAT       = "flat names, unattributed"
OWN_LOGIC  = "(own logic)"

CLASSES = ["memories", "clock-tree cells", "flip-flops", "other logic", "physical cells"]

CLOCK_NAME   = re.compile(r"^(clk_|clkbuf|clkload|cts|delaybuf)|_mux\.u_mux$")
TRUNK_NAME   = re.compile(r"^(clk_trunk_|clk_free_)|_mux\.u_mux$|^u_gate_\w+\.u_gate\.u_icg$")
FLOP_CELL    = re.compile(r"^(DFF|SDF|DHL|DLL)")
ICG_CELL     = re.compile(r"^ICG")
MEMORY_CELL  = re.compile(r"^fakeram")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
REPEATER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    sys.exit(f"power_breakdown.py: FAIL, {message}")


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path} line {number} not parsed: {line[:100]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number} not parsed: {line[:100]!r}")
        if not all(math.isfinite(value) and value >= 0 for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: power not a finite number of at least zero: {line[:100]!r}")
        # The total must be the sum of its parts, which also catches columns in another order
        if abs(internal + switching + leakage - total) > 1e-4 * total + 1e-12:
            fail(f"{path} line {number}: total_w is not the sum of the other columns: {line[:100]!r}")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = {"cell": fields[1], "leakage_mw": 1e3 * leakage, "total_mw": 1e3 * total}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"{path} has no power_mw figure")
    return figures


DUMP_TCL = r"""
read_db $::env(POWER_BREAKDOWN_ODB)
set out [open $::env(POWER_BREAKDOWN_DUMP) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set line [list [$inst getName] [$master getName] [$master getType]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend line "O [$net getSigType] [$net getName]"
        } elseif {[$iterm isInputSignal]} {
            lappend line "I [$net getSigType] [$net getName]"
        }
    }
    puts $out [join $line \t]
}
close $out
puts "DUMPED"
"""


# Masters, outputs and inputs of every instance in the database, by the
# timer's names (without the database's backslashes)
def read_database(path):
    if not Path(path).is_file():
        fail(f"no database {path}")
    with tempfile.TemporaryDirectory(prefix="power_breakdown_") as folder:
        script = Path(folder) / "dump.tcl"
        dump = Path(folder) / "instances.txt"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, POWER_BREAKDOWN_ODB=str(Path(path).resolve()), POWER_BREAKDOWN_DUMP=str(dump))
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                    env=environment, capture_output=True, text=True, timeout=1800)
        except FileNotFoundError:
            fail("openroad is not on the PATH, so the database cannot be read")
        except subprocess.TimeoutExpired:
            fail(f"openroad did not read {path} within 30 minutes")
        if result.returncode != 0 or "DUMPED" not in result.stdout or not dump.is_file():
            fail(f"openroad could not read {path}: {(result.stdout + result.stderr)[-400:]}")
        lines = dump.read_text().splitlines()
    cells = {}
    for line in lines:
        fields = line.split("\t")
        pins = [field.split(" ", 2) for field in fields[3:]]
        if len(fields) < 3 or any(len(pin) != 3 or pin[0] not in ("O", "I") for pin in pins):
            fail(f"database listing not parsed: {line[:100]!r}")
        cells[fields[0].replace("\\", "")] = {
            "master": fields[1],
            "type": fields[2],
            "outputs": [(net.replace("\\", ""), kind) for direction, kind, net in pins if direction == "O"],
            "inputs": [(net.replace("\\", ""), kind) for direction, kind, net in pins if direction == "I"],
        }
    return cells


# ============================================================================
# Cell classes
# ============================================================================

def clock_by_name(name, cell):
    return bool(CLOCK_NAME.search(name) or ICG_CELL.match(cell))


def classify(name, cell, database):
    entry = database.get(name) if database else None
    if entry:
        if entry["type"] == "BLOCK":
            return "memories"
        if entry["type"] in PHYSICAL_TYPES:
            return "physical cells"
        if any(kind == "CLOCK" for _, kind in entry["outputs"]):
            return "clock-tree cells"
        # The tree's dummy loads have no output, and are known by their input
        if not entry["outputs"] and REPEATER_CELL.match(cell) and any(kind == "CLOCK" for _, kind in entry["inputs"]):
            return "clock-tree cells"
    else:
        if MEMORY_CELL.match(cell):
            return "memories"
        if PHYSICAL_CELL.match(cell):
            return "physical cells"
        if clock_by_name(name, cell):
            return "clock-tree cells"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    return "other logic"


# ============================================================================
# Units
# ============================================================================

# (top row, sub-row) of a hierarchical name, or None for a flat one
def unit_of_name(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    top = parts[0]
    if top not in TOP_UNITS:
        return (OTHERS, "")
    if top in RECEIVE_PATHS + TRANSMIT_PATHS:
        return (top, parts[1] if len(parts) > 2 else OWN_LOGIC)
    return (top, "")


def unit_of_net(net):
    scope = net.rsplit(".", 1)[0] if "." in net else ""
    return unit_of_name(scope + ".net") if scope else None


# Each flat cell takes the unit that most of its loads belong to, wave by
# wave back from the named flops and memories. Cells still left then take
# the unit of most of their drivers.
def attribute_flat(units, classes, database):
    drivers, loads = {}, collections.defaultdict(list)
    for name, entry in database.items():
        for net, _ in entry["outputs"]:
            drivers[net] = name
        for net, _ in entry["inputs"]:
            loads[net].append(name)

    def fan_out(name):
        return [load for net, _ in database[name]["outputs"] for load in loads.get(net, [])]

    def fan_in(name):
        return [drivers[net] for net, _ in database[name]["inputs"] if net in drivers]

    def labelled(name):
        return units.get(name) is not None and classes[name] not in ("clock-tree cells", "physical cells")

    counts = collections.Counter()
    waiting = {name for name, unit in units.items()
               if unit is None and classes[name] not in ("clock-tree cells", "physical cells")}

    for name in sorted(waiting):
        named = [unit for unit in (unit_of_net(net) for net, _ in database[name]["outputs"]) if unit]
        if named:
            units[name] = collections.Counter(named).most_common(1)[0][0]
            counts["output net name"] += 1
    waiting = {name for name in waiting if units[name] is None}

    for reason, neighbours, back in (("fan-out", fan_out, fan_in), ("fan-in", fan_in, fan_out)):
        candidates = set(waiting)
        while candidates:
            found = {}
            for name in candidates:
                seen = collections.Counter(units[other] for other in neighbours(name) if labelled(other))
                if seen:
                    found[name] = max(sorted(seen), key=lambda unit: seen[unit])
            units.update(found)
            counts[reason] += len(found)
            waiting -= found.keys()
            candidates = {other for name in found for other in back(name) if other in waiting}
    return counts


# Clock repeaters are grouped by the gate, mux or port at the head of their
# chain. Gates and muxes form a group of their own.
def clock_sources(classes, database):
    drivers = {net: name for name, entry in database.items() for net, _ in entry["outputs"]}
    heads = {}

    def head_above(name):
        chain = []
        while name not in heads:
            entry = database[name]
            if not REPEATER_CELL.match(entry["master"]):
                heads[name] = f"tree from {name.split('.')[0]}"
                break
            if name in chain:
                heads[name] = "tree in a loop"
                break
            chain.append(name)
            upstream = [drivers.get(net) for net, _ in entry["inputs"]]
            upstream = [other for other in upstream if other and classes.get(other) == "clock-tree cells"]
            if not upstream:
                ports = [net for net, _ in entry["inputs"] if net not in drivers]
                heads[name] = f"tree from {ports[0] if ports else 'no driver'}"
                break
            name = upstream[0]
        for link in chain:
            heads[link] = heads[name]
        return heads[name]

    return {name: head_above(name) if REPEATER_CELL.match(database[name]["master"]) else "gates and muxes"
            for name, kind in classes.items() if kind == "clock-tree cells"}


# ============================================================================
# Tables
# ============================================================================

# Rows of (label, mW, cells): each top unit, then its own units
def unit_table(units, power):
    by_unit = collections.defaultdict(lambda: [0.0, 0])
    for name, (top, sub) in units.items():
        for key in (top, (top, sub)):
            by_unit[key][0] += power[name]
            by_unit[key][1] += 1
    expected = {path: RECEIVE_UNITS for path in RECEIVE_PATHS} | {path: TRANSMIT_UNITS for path in TRANSMIT_PATHS}
    rows = []
    for top in TOP_UNITS + [CLOCK, OTHERS, FLAT]:
        if top not in by_unit and top not in TOP_UNITS:
            continue
        rows.append((top, *by_unit[top]))
        found = sorted(key[1] for key in by_unit if isinstance(key, tuple) and key[0] == top and key[1])
        for sub in expected.get(top, []) + [sub for sub in found if sub not in expected.get(top, [])]:
            rows.append(("    " + sub, *by_unit[(top, sub)]))
    return rows, sum(milliwatts for label, milliwatts, _ in rows if not label.startswith(" "))


def table(title, rows, total):
    print(title)
    print(f"  {'':44s} {'mW':>9s} {'share':>7s} {'cells':>7s}")
    for label, milliwatts, cells in rows:
        print(f"  {label:44s} {milliwatts:9.3f} {100 * milliwatts / total:6.2f}% {cells:7d}")
    print(f"  {'total':44s} {total:9.3f} {100.0:6.2f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and by cell class")
    parser.add_argument("instances", help="power/instances.tsv of the sign-off power check")
    parser.add_argument("--report", help="report.json of the same run (default: two folders up from the table)")
    parser.add_argument("--odb", help="the database that was signed off, for clock nets and flat cells")
    parser.add_argument("--macro-mw", type=float, default=MACRO_MW, help="fixed power of each memory (default %(default)s)")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    report = arguments.report or Path(arguments.instances).resolve().parent.parent / "report.json"
    figures = read_figures(report)
    database = read_database(arguments.odb) if arguments.odb else None
    if database is not None and database.keys() != rows.keys():
        missing = sorted(rows.keys() - database.keys())[:3] + sorted(database.keys() - rows.keys())[:3]
        fail(f"the database and the table name different instances, for example {', '.join(missing)}")

    classes = {name: classify(name, row["cell"], database) for name, row in rows.items()}
    memories = sorted(name for name, kind in classes.items() if kind == "memories")

    # Fixed memory power
    listed_mw = sum(row["total_mw"] for row in rows.values())
    if abs(listed_mw + arguments.macro_mw * len(memories) - figures["power_mw"]) <= AGREEMENT_MW:
        fixed_mw = arguments.macro_mw
        print(f"The rows hold {listed_mw:.3f} mW without the fixed {arguments.macro_mw:g} mW of each of "
              f"{len(memories)} memories, which is added here.")
    elif abs(listed_mw - figures["power_mw"]) <= AGREEMENT_MW:
        fixed_mw = 0.0
        print(f"The rows hold {listed_mw:.3f} mW, the fixed memory power included.")
    else:
        fail(f"the rows sum to {listed_mw:.3f} mW, and with {len(memories)} x {arguments.macro_mw:g} mW of memories "
             f"to {listed_mw + arguments.macro_mw * len(memories):.3f} mW, but the report gives power_mw "
             f"{figures['power_mw']:.3f}")
    power = {name: row["total_mw"] + (fixed_mw if name in memories else 0.0) for name, row in rows.items()}
    total_mw = sum(power.values())

    leakage_mw = sum(row["leakage_mw"] for row in rows.values())
    if "leakage_power_mw" in figures and abs(leakage_mw - figures["leakage_power_mw"]) > AGREEMENT_MW:
        fail(f"the rows' leakage sums to {leakage_mw:.3f} mW, the report gives {figures['leakage_power_mw']:.3f}")
    memory_mw = sum(power[name] for name in memories)
    if "macro_power_mw" in figures and abs(memory_mw - figures["macro_power_mw"]) > AGREEMENT_MW:
        fail(f"the memories sum to {memory_mw:.3f} mW, the report gives macro_power_mw {figures['macro_power_mw']:.3f}")

    # Units
    units = {name: (CLOCK, "") if classes[name] == "clock-tree cells"
             else (OTHERS, "") if classes[name] == "physical cells" else unit_of_name(name) for name in rows}
    attributed = attribute_flat(units, classes, database) if database else collections.Counter()
    units = {name: unit or (OTHERS if database else FLAT, "") for name, unit in units.items()}
    if database:
        for name, source in clock_sources(classes, database).items():
            units[name] = (CLOCK, source)
    else:
        for name in rows:
            if units[name][0] == CLOCK:
                units[name] = (CLOCK, "trunk" if TRUNK_NAME.search(name) else "tree")

    unit_rows, units_mw = unit_table(units, power)
    if abs(units_mw - figures["power_mw"]) > AGREEMENT_MW:
        fail(f"the units sum to {units_mw:.3f} mW, the report gives power_mw {figures['power_mw']:.3f}")

    # Classes
    by_class = {kind: [0.0, 0] for kind in CLASSES}
    for name, kind in classes.items():
        by_class[kind][0] += power[name]
        by_class[kind][1] += 1
    if abs(sum(value[0] for value in by_class.values()) - figures["power_mw"]) > AGREEMENT_MW:
        fail("the cell classes do not sum to the report's power_mw")

    print(f"Total {total_mw:.3f} mW, report power_mw {figures['power_mw']:.3f}")
    if database:
        print(f"Clock-tree cells: instances whose output net is of type CLOCK in {arguments.odb}, "
              "and unconnected dummy loads on such nets")
        print("Flat cells attributed by " + ", ".join(f"{reason} {count}" for reason, count in attributed.items()))
        named = {name for name in rows if clock_by_name(name, rows[name]["cell"])}
        typed = {name for name, kind in classes.items() if kind == "clock-tree cells"}
        print(f"Clock cells by name but not by net type: {len(named - typed)} "
              f"({sum(power[name] for name in named - typed):.3f} mW), by net type but not by name: "
              f"{len(typed - named)} ({sum(power[name] for name in typed - named):.3f} mW)")
    else:
        print("Clock-tree cells: by name (clk_*, clkbuf*, clkload*, cts*, delaybuf*, clock muxes) and ICG masters")
    print()

    table("Power by unit (mW)", unit_rows, total_mw)
    table("Power by cell class (mW)", [(kind, *by_class[kind]) for kind in CLASSES], total_mw)

    comparison = [(kind, figures.get(f"{kind}_power_mw")) for kind in ("clock", "sequential", "combinational", "macro", "leakage")]
    print("Report figures (mW): " + "  ".join(f"{kind} {value:.3f}" for kind, value in comparison if value is not None))
    print()

    print("Memories (mW)")
    print(f"  {'':64s} {'rows':>8s} {'fixed':>7s} {'total':>8s} {'share':>7s}")
    groups = collections.defaultdict(lambda: [0.0, 0])
    for name in memories:
        kind = "retransmit bank" if ".u_retransmit." in name else "codeword buffer" if ".u_buffer." in name else "other memory"
        groups[kind][0] += power[name]
        groups[kind][1] += 1
        print(f"  {name:64s} {rows[name]['total_mw']:8.3f} {power[name] - rows[name]['total_mw']:7.3f} "
              f"{power[name]:8.3f} {100 * power[name] / total_mw:6.2f}%")
    for kind, (milliwatts, count) in sorted(groups.items()):
        print(f"  {kind + f' ({count} memories)':64s} {'':8s} {'':7s} {milliwatts:8.3f} {100 * milliwatts / total_mw:6.2f}%"
              f"   {milliwatts / count:.3f} mW each")


if __name__ == "__main__":
    main()
