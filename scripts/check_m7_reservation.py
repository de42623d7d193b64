#!/usr/bin/env python3
# ============================================================================
# check_m7_reservation.py: no block shape on a reserved M7 track
# ============================================================================

import sys

import odb

# Every third M7 track, starting with the first from the west die edge,
# belongs to the chip's routes across the block.
RESERVED_EVERY = 3
LAYER          = "M7"

conflicts = []


def overlaps_reserved(x_min, x_max, bands):
    # bands are sorted (low, high) spans in DBU
    low, high = 0, len(bands)
    while low < high:
        middle = (low + high) // 2
        if bands[middle][1] <= x_min:
            low = middle + 1
        else:
            high = middle
    return low < len(bands) and bands[low][0] < x_max


def note(bands, layer, box, owner):
    if layer is not None and layer.getName() == LAYER and overlaps_reserved(box.xMin(), box.xMax(), bands):
        conflicts.append(f"{owner}: {LAYER} x {box.xMin()} to {box.xMax()}")


# ============================================================================
# Reserved tracks
# ============================================================================

def reserved_bands(block, layer):
    half = layer.getWidth() // 2
    tracks = block.findTrackGrid(layer).getGridX()
    return [(x - half, x + half) for index, x in enumerate(tracks) if index % RESERVED_EVERY == 0]


def check_obstructions(block, layer, bands):
    die = block.getDieArea()
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
            continue
        if box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            covered.add((box.xMin(), box.xMax()))
    missing = [band for band in bands if band not in covered]
    return len(bands) - len(missing), missing


# ============================================================================
# Shapes
# ============================================================================

# A via's boxes on each layer, placed where the wire puts the via
def via_boxes(shape):
    via = shape.getTechVia() or shape.getVia()
    outline = via.getBBox()
    dx = shape.xMin() - outline.xMin()
    dy = shape.yMin() - outline.yMin()
    for box in via.getBoxes():
        yield box.getTechLayer(), odb.Rect(box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy)


def check_signal_wires(block, bands):
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    for layer, box in via_boxes(shape.shape):
                        note(bands, layer, box, net.getName())
                else:
                    note(bands, shape.layer, shape.shape, net.getName())


def check_special_wires(block, bands):
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    for box in sbox.getViaBoxes([]):
                        note(bands, box.getTechLayer(), box, net.getName())
                else:
                    note(bands, sbox.getTechLayer(), sbox, net.getName())


def check_pins(block, bands):
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                note(bands, box.getTechLayer(), box, f"pin {bterm.getName()}")


def check_cells(block, bands):
    # A cell with M7 geometry is held to its whole outline, which covers
    # every shape inside it.
    db = block.getDataBase()
    layer = db.getTech().findLayer(LAYER)
    with_layer = set()
    for lib in db.getLibs():
        for master in lib.getMasters():
            shapes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    shapes += list(mpin.getGeometry())
            if any(box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER
                   for box in shapes):
                with_layer.add(master.getName())
    for inst in block.getInsts():
        if inst.getMaster().getName() in with_layer:
            note(bands, layer, inst.getBBox(), f"cell {inst.getName()}")


def check_fill(block, bands):
    for fill in block.getFills():
        rect = fill.getRect()
        note(bands, fill.getTechLayer(), rect, "fill")


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit check_m7_reservation.py ODB")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer(LAYER)
    bands = reserved_bands(block, layer)

    obstructed, missing = check_obstructions(block, layer, bands)
    print(f"{LAYER} reserved tracks: {len(bands)}, obstructed over the die height: {obstructed}")
    for band in missing[:10]:
        conflicts.append(f"reserved track at x {band[0]} to {band[1]} has no obstruction")

    check_signal_wires(block, bands)
    check_special_wires(block, bands)
    check_pins(block, bands)
    check_cells(block, bands)
    check_fill(block, bands)

    for conflict in conflicts[:50]:
        print(f"FAIL {conflict}")
    if conflicts:
        print(f"{len(conflicts)} failures of the {LAYER} reservation")
        return 1
    print(f"No shape on a reserved {LAYER} track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
