#!/usr/bin/env python3
# ============================================================================
# layout_figures.py: utilization and threshold-voltage shares of a layout
# ============================================================================

import sys

import odb

SLVT_SHARE_MAX = 0.25

# Physical-only cells, counted apart from the logic
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def flavor(master_name):
    if not master_name.endswith(("_R", "_L", "_SL")):
        return None
    return master_name.rsplit("_", 1)[1]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: layout_figures.py DATABASE.odb")

    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"layout_figures.py: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    dbu   = block.getDbUnitsPerMicron()
    core  = block.getCoreArea()
    die   = block.getDieArea()

    # Cell areas by kind and flavor
    logic_count = 0
    logic_area  = 0.0
    macro_area  = 0.0
    macros      = 0
    physical    = 0
    by_flavor   = {}
    unknown     = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            macros += 1
            continue
        name = master.getName()
        if name.startswith(PHYSICAL_PREFIXES):
            physical += 1
            continue
        tag = flavor(name)
        if tag is None:
            unknown.append(name)
            continue
        logic_count += 1
        logic_area += area
        by_flavor[tag] = by_flavor.get(tag, 0) + 1

    if unknown:
        sys.exit(f"layout_figures.py: no flavor for {len(unknown)} cells, such as {unknown[0]}")
    if logic_count == 0:
        sys.exit("layout_figures.py: no logic cells")

    core_area = core.dx() * core.dy() / dbu / dbu
    die_area  = die.dx() * die.dy() / dbu / dbu

    # Report
    print(f"die                {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um ({die_area:.0f} um2)")
    print(f"core               {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um ({core_area:.0f} um2)")
    print(f"macros             {macros} ({macro_area:.0f} um2)")
    print(f"logic cells        {logic_count} ({logic_area:.0f} um2)")
    print(f"physical cells     {physical}")
    print(f"utilization        {100 * (logic_area + macro_area) / core_area:.1f}% of the core, cells and macros")
    print(f"logic utilization  {100 * logic_area / (core_area - macro_area):.1f}% of the core outside macros")
    for tag in ("R", "L", "SL"):
        count = by_flavor.get(tag, 0)
        print(f"{FLAVORS[tag]:<5} cells         {count} ({100 * count / logic_count:.1f}%)")

    slvt_share = by_flavor.get("SL", 0) / logic_count
    if slvt_share > SLVT_SHARE_MAX:
        print(f"FAIL SLVT share {100 * slvt_share:.1f}% over {100 * SLVT_SHARE_MAX:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share {100 * slvt_share:.1f}% within {100 * SLVT_SHARE_MAX:.0f}%")


main()
