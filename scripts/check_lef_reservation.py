#!/usr/bin/env python3
# ============================================================================
# check_lef_reservation.py: reserved M7 tracks open in the LEF abstract
# ============================================================================

import argparse
import bisect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

from check_m7_reservation import LAYER, reserved_bands, via_boxes  # noqa: E402


# ============================================================================
# LEF reading
# ============================================================================

# Rectangles on each layer, in DBU, for the OBS section and for each pin
def read_lef(path, dbu):
    obstructions = {}
    pins = {}
    size = None
    owner = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif keyword == "PIN":
                owner = ("pin", words[1])
            elif keyword == "OBS":
                owner = ("obs", None)
            elif keyword == "END" and len(words) > 1 and owner and owner[0] == "pin" and words[1] == owner[1]:
                owner = None
            elif keyword == "END" and len(words) == 1 and owner and owner[0] == "obs":
                owner = None
            elif keyword == "LAYER" and owner:
                layer = words[1]
            elif keyword == "RECT":
                if owner is None or layer is None:
                    sys.exit(f"{path}:{number}: RECT outside a pin port or OBS")
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    sys.exit(f"{path}:{number}: unparsed RECT: {line.strip()}")
                rect = tuple(round(float(value) * dbu) for value in values)
                if owner[0] == "obs":
                    obstructions.setdefault(layer, []).append(rect)
                else:
                    pins.setdefault(layer, []).append((owner[1], rect))
            elif keyword in ("POLYGON", "VIA") and owner:
                sys.exit(f"{path}:{number}: {keyword} is not handled by this check")
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, obstructions, pins


# ============================================================================
# Coverage of the block's own metal
# ============================================================================

class Cover:
    # Rectangles indexed by their left edge, for the question whether a
    # box lies inside their union
    def __init__(self, rects):
        self.rects = sorted(rects)
        self.lefts = [rect[0] for rect in self.rects]
        self.widest = max((rect[2] - rect[0] for rect in self.rects), default=0)

    def near(self, box):
        start = bisect.bisect_left(self.lefts, box[0] - self.widest)
        end = bisect.bisect_right(self.lefts, box[2])
        return [rect for rect in self.rects[start:end]
                if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]]

    def covers(self, box):
        found = self.near(box)
        if any(r[0] <= box[0] and r[1] <= box[1] and r[2] >= box[2] and r[3] >= box[3] for r in found):
            return True
        edges = sorted({box[0], box[2], *(r[0] for r in found if box[0] < r[0] < box[2]),
                        *(r[2] for r in found if box[0] < r[2] < box[2])})
        for low, high in zip(edges, edges[1:]):
            spans = sorted((r[1], r[3]) for r in found if r[0] <= low and r[2] >= high)
            reach = box[1]
            for bottom, top in spans:
                if bottom > reach:
                    break
                reach = max(reach, top)
            if reach < box[3]:
                return False
        return True


def block_shapes(block, layer_name):
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        for layer, box in via_boxes(shape.shape):
                            if layer is not None and layer.getName() == layer_name:
                                yield net.getName(), box
                    elif shape.layer.getName() == layer_name:
                        yield net.getName(), shape.shape
        for swire in net.getSWires():
            for sbox in swire.getWires():
                boxes = sbox.getViaBoxes([]) if sbox.isVia() else [sbox]
                for box in boxes:
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        yield net.getName(), box


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Reserved M7 tracks in a LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("odb", help="the database that the abstract was written from")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"check_lef_reservation.py: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = db.getTech().findLayer(LAYER)
    spacing = layer.getSpacing()
    die = block.getDieArea()

    size, obstructions, pins = read_lef(args.lef, dbu)
    failures = []
    if size != (die.dx(), die.dy()):
        failures.append(f"SIZE {size} is not the die's {(die.dx(), die.dy())}")

    # A wire on a reserved track needs the minimum space to any shape
    bands = reserved_bands(block, layer)
    clear = [(low - spacing, high + spacing) for low, high in bands]
    lefts = [low for low, _ in clear]
    shapes = [("OBS", rect) for rect in obstructions.get(LAYER, [])]
    shapes += [(f"pin {name}", rect) for name, rect in pins.get(LAYER, [])]
    blocked = set()
    for owner, rect in shapes:
        index = max(bisect.bisect_right(lefts, rect[0]) - 1, 0)
        while index < len(clear) and clear[index][0] < rect[2]:
            if clear[index][1] > rect[0]:
                blocked.add(index)
                if len(failures) < 20:
                    failures.append(f"{owner} on {LAYER} x {rect[0]} to {rect[2]} is within the "
                                    f"space of the reserved track at x {bands[index][0] + (bands[index][1] - bands[index][0]) // 2}")
            index += 1
    print(f"{LAYER} reserved tracks: {len(bands)}, open in the LEF: {len(bands) - len(blocked)}")

    # Every M7 shape of the block lies under an obstruction or a pin
    cover = Cover([rect for _, rect in shapes])
    counted = 0
    uncovered = 0
    for net, box in block_shapes(block, LAYER):
        counted += 1
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if not cover.covers(rect):
            uncovered += 1
            if uncovered <= 10:
                failures.append(f"{net}: {LAYER} shape {rect} lies outside every obstruction and pin")
    if counted == 0:
        failures.append(f"the database has no {LAYER} shape to cover")
    print(f"{LAYER} shapes of the block: {counted}, outside the abstract's obstructions and pins: {uncovered}")

    for failure in failures:
        print(f"FAIL {failure}")
    if blocked:
        print(f"{len(blocked)} reserved {LAYER} tracks are not open")
    if failures:
        return 1
    print(f"Every reserved {LAYER} track is open in {os.path.basename(args.lef)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
