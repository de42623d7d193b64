#!/usr/bin/env python3
# ============================================================================
# spare_table.py: spare cell table from any placed database
# ============================================================================

import re
import sys

import odb

# Function by cell family. AO22 is the kit's stand-in for a two-input mux.
FUNCTIONS = {
    "INV":       "inv",
    "BUF":       "buf",
    "NAND2":     "nand2",
    "NOR2":      "nor2",
    "AOI22":     "aoi22",
    "OAI22":     "oai22",
    "XOR2":      "xor2",
    "AO22":      "mux2",
    "DFFASRHQN": "dff",
}

NAME = re.compile(r"^spare_(?P<region>.+)_(?P<group>\d+)_(?P<member>[a-z0-9]+)$")
HEADER = ["instance", "cell", "function", "region", "group", "x_um", "y_um", "inputs", "output"]


def function_of(cell):
    family = re.match(r"^([A-Z0-9]+?)xp?\d", cell)
    return FUNCTIONS.get(family.group(1)) if family else None


def spare_rows(block):
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for inst in block.getInsts():
        match = NAME.match(inst.getName())
        if not match:
            continue
        cell = inst.getMaster().getName()
        if cell.startswith("TIE"):
            continue
        function = function_of(cell)
        if function is None:
            raise ValueError(f"{inst.getName()} has an unknown cell {cell}")
        box = inst.getBBox()
        inputs = []
        output = "-"
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isInputSignal():
                inputs.append(f"{iterm.getMTerm().getName()}={net.getName() if net else '-'}")
            elif iterm.isOutputSignal() and net is not None:
                output = f"{iterm.getMTerm().getName()}={net.getName()}"
        rows.append((match.group("region"), int(match.group("group")), inst.getName(), [
            inst.getName(), cell, function, match.group("region"), match.group("group").lstrip("0") or "0",
            f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}", f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}",
            ",".join(inputs), output]))
    return [row for *_, row in sorted(rows)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python spare_table.py DATABASE.odb TABLE.tsv")

    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        sys.exit(f"spare_table.py: cannot read {sys.argv[1]}")
    try:
        rows = spare_rows(db.getChip().getBlock())
    except ValueError as error:
        sys.exit(f"spare_table.py: {error}")
    if not rows:
        sys.exit(f"spare_table.py: no spare cells in {sys.argv[1]}")

    with open(sys.argv[2], "w") as table:
        table.write("\t".join(HEADER) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"spare_table.py: {len(rows)} spare cells written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
