#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare cell groups of a placed database
# ============================================================================

import collections
import fnmatch
import os
import re
import sys

import odb

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(PROJECT, "scripts"))
from spare_table import NAME, function_of, spare_rows  # noqa: E402

SHARE_MIN     = 0.008
SHARE_MAX     = 0.015
GROUPS_MIN    = 3
REGIONS       = ["solver", "rx_a", "rx_b", "tx_a", "tx_b", "config"]
FUNCTIONS     = ["inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "mux2", "dff"]
HIGH_PINS     = {"SETN", "RESETN"}
LOGIC_TYPES   = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def dont_use():
    with open(os.path.join(PROJECT, "Makefile")) as makefile:
        for line in makefile:
            match = re.match(r"^DONT_USE\s*=\s*(.+)$", line)
            if match:
                return match.group(1).split()
    sys.exit("check_spares.py: no DONT_USE in the Makefile")


# The cells that the clock pins drive (their test multiplexers)
def clock_roots(block):
    roots = set()
    for port in ("core_clk", "rxa_clk", "rxb_clk", "tx_clk"):
        for iterm in block.findBTerm(port).getNet().getITerms():
            if iterm.isInputSignal():
                roots.add(iterm.getInst().getName())
    return roots


# A clock net leads back, through buffers and clock gates, to a clock root.
def clock_net(net, roots):
    for _ in range(64):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return False
        if driver.getName() in roots:
            return True
        master = driver.getMaster().getName()
        if not master.startswith(("BUF", "ICG")):
            return False
        clock_pin = driver.findITerm("CLK") if master.startswith("ICG") else driver.findITerm("A")
        if clock_pin is None or clock_pin.getNet() is None:
            return False
        net = clock_pin.getNet()
    return False


def tie_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        return None
    return drivers[0].getInst().getMaster().getName()


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: openroad -python check_spares.py DATABASE.odb [SPARES_USED.txt]")

    # Spares that a metal patch put to use keep their place and dont_touch,
    # and must drive a net instead of being tied
    used = set()
    if len(sys.argv) == 3:
        try:
            with open(sys.argv[2]) as listing:
                used = set(listing.read().split())
        except OSError as error:
            sys.exit(f"check_spares.py: cannot read {sys.argv[2]}: {error}")
        if not used:
            sys.exit(f"check_spares.py: {sys.argv[2]} names no spare")

    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"check_spares.py: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    roots = clock_roots(block)

    barred = dont_use()
    failures = []
    logic = 0
    spares = []
    found_used = set()
    groups = collections.defaultdict(set)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            if inst.getMaster().getType() in LOGIC_TYPES:
                logic += 1
            continue
        match = NAME.match(name)
        if not match:
            failures.append(f"{name}: name does not give region and group")
            continue
        spares.append(inst)
        cell = inst.getMaster().getName()
        region, group = match.group("region"), int(match.group("group"))
        if not cell.endswith("_ASAP7_75t_R"):
            failures.append(f"{name}: {cell} is not RVT")
        for pattern in barred:
            if fnmatch.fnmatchcase(cell, pattern):
                failures.append(f"{name}: {cell} is barred by {pattern}")
        if inst.getPlacementStatus() != "PLACED":
            failures.append(f"{name}: {inst.getPlacementStatus()}, not PLACED")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                failures.append(f"{name}/{iterm.getMTerm().getName()}: supply not connected")

        if cell.startswith("TIE"):
            if not inst.isDoNotTouch():
                failures.append(f"{name}: tie cell without dont_touch")
            for iterm in inst.getITerms():
                if iterm.isOutputSignal():
                    net = iterm.getNet()
                    if net is None:
                        failures.append(f"{name}: tie output not connected")
                    elif not net.isDoNotTouch():
                        failures.append(f"{net.getName()}: tie net without dont_touch")
            continue

        function = function_of(cell)
        if function is None:
            failures.append(f"{name}: {cell} is no spare function")
            continue
        groups[(region, group)].add(function)
        if function == "dff" and inst.isDoNotTouch():
            failures.append(f"{name}: flop marked dont_touch")
        if function != "dff" and not inst.isDoNotTouch():
            failures.append(f"{name}: gate without dont_touch")

        if name in used:
            found_used.add(name)
            if not any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms()):
                failures.append(f"{name}: listed as used, but its output is open")
            continue

        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isOutputSignal():
                if iterm.getNet() is not None:
                    failures.append(f"{name}/{pin}: output connected to {iterm.getNet().getName()}")
                continue
            net = iterm.getNet()
            if function == "dff" and pin == "CLK":
                if net is None or not clock_net(net, roots):
                    failures.append(f"{name}/CLK: not on a clock net ({net.getName() if net else 'no net'})")
                continue
            expected = "TIEHI" if pin in HIGH_PINS else "TIELO"
            driver = tie_driver(net) if net is not None else None
            if driver is None or not driver.startswith(expected):
                failures.append(f"{name}/{pin}: not tied by {expected} "
                                f"({net.getName() if net else 'no net'}, driver {driver})")

    # Count, regions and groups
    functions = [function_of(inst.getMaster().getName()) for inst in spares]
    count = sum(1 for function in functions if function is not None)
    share = count / logic if logic else 0.0
    if not SHARE_MIN <= share <= SHARE_MAX:
        failures.append(f"{count} spare cells are {100 * share:.2f}% of {logic} logic cells, "
                        f"outside {100 * SHARE_MIN:.1f}% to {100 * SHARE_MAX:.1f}%")
    print(f"{'region':8} {'groups':>7} {'spares':>7}")
    for region in REGIONS:
        region_groups = [key for key in groups if key[0] == region]
        region_spares = sum(1 for inst, function in zip(spares, functions)
                            if function and NAME.match(inst.getName()).group("region") == region)
        print(f"{region:8} {len(region_groups):7d} {region_spares:7d}")
        if len(region_groups) < GROUPS_MIN:
            failures.append(f"region {region}: {len(region_groups)} groups, fewer than {GROUPS_MIN}")
    for region, group in sorted(groups):
        if region not in REGIONS:
            failures.append(f"group {region} {group}: unknown region")
        missing = [function for function in FUNCTIONS if function not in groups[(region, group)]]
        if missing:
            failures.append(f"group {region} {group}: no {' '.join(missing)}")

    # Table from this database
    try:
        rows = spare_rows(block)
    except ValueError as error:
        failures.append(f"spare_table.py: {error}")
        rows = []
    if len(rows) != count:
        failures.append(f"spare_table.py gives {len(rows)} rows for {count} spare cells")

    for name in sorted(used - found_used):
        failures.append(f"{name}: listed as used, but no such spare gate")
    print(f"Spare cells: {count} in {len(groups)} groups, {100 * share:.2f}% of {logic} logic cells")
    if used:
        print(f"In use by the patch: {len(found_used)} ({' '.join(sorted(found_used))})")
    for failure in failures[:25]:
        print(f"  {failure}")
    if len(failures) > 25:
        print(f"  ... {len(failures) - 25} more")
    if failures:
        print(f"spare cells check: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("spare cells check: PASS")


main()
