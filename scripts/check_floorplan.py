# ============================================================================
# check_floorplan.py: placed design against the floorplan and scan targets
# ============================================================================

import re
import sys
import tomllib

import odb

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = (52.0, 54.0)   # cells and memories at synthesis, over the core
ASPECT          = 2.0
ASPECT_SLACK    = 0.01
HALO_UM         = 2.0            # rows and cells keep this far from a memory
ROW_CHANNEL_MIN = 14.0           # narrower channels between memories carry no rows
CHAINS          = 16

CLOCK_ROOTS = {
    "u_core_mux": "core_clk",
    "u_rxa_mux":  "rxa_clk",
    "u_rxb_mux":  "rxb_clk",
    "u_tx_mux":   "tx_clk",
}

# Memory rows: unit name fragment, edge, and the orientations allowed there.
MEMORY_ROWS = [
    ("retransmit", "north", {"MX", "R180"}),
    ("buffer",     "south", {"R0", "MY"}),
]
PINS_WEST = {"R0", "MX"}

# Pin sides: port pattern, edge, part of the edge as fractions of its length.
PIN_SIDES = [
    (r"rxa_.*",                          "west",  0.0,  0.5),
    (r"txa_data\[\d+\]",                 "west",  0.5,  1.0),
    (r"rxb_.*",                          "east",  0.0,  0.5),
    (r"txb_data\[\d+\]",                 "east",  0.5,  1.0),
    (r"tx_clk|tx_rst_n",                 "north", 0.4,  0.6),
    (r"core_clk|rst_n|status_.*",        "south", 0.25, 0.75),
    (r"scan_.*|test_mode",               "south", 0.25, 0.75),
]
PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

failures = []


def fail(message):
    failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


# ============================================================================
# Die and utilization
# ============================================================================

def check_outline(block, synth_block, dbu, limits):
    die = block.getDieArea()
    die_area = die.dx() * die.dy() / dbu / dbu
    goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        fail(f"the limits give {len(goals)} die_area_um2 goals, expected one")
    elif die_area > goals[0]:
        fail(f"die is {die_area:.0f} um2, over the frozen outline's {goals[0]}")
    print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {die_area:.0f} um2")

    core = block.getCoreArea()
    width = core.dx() / dbu
    height = core.dy() / dbu
    if abs(width / height - ASPECT) > ASPECT * ASPECT_SLACK:
        fail(f"core is {width:.2f} x {height:.2f} um, not {ASPECT:.0f}:1")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in synth_block.getInsts()) / dbu / dbu
    utilization = 100 * area / (width * height)
    if not UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1]:
        fail(f"starting utilization is {utilization:.1f}%, outside {UTILIZATION_PCT}")
    print(f"core {width:.2f} x {height:.2f} um, starting utilization {utilization:.1f}%")


# ============================================================================
# Memories, channels and keep-outs
# ============================================================================

def check_memories(block, dbu):
    core = block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    m4_tracks = set(block.findTrackGrid(block.getDb().getTech().findLayer("M4")).getGridY())
    rows = {}

    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        found = [(edge, orients) for fragment, edge, orients in MEMORY_ROWS if fragment in name]
        side = next((match.group(1) for part in re.split(r"[./]", name)
                     if (match := re.search(r"_([ab])$", part))), None)
        if len(found) != 1 or side is None:
            fail(f"memory {name} belongs to no memory row")
            continue
        edge, orients = found[0]
        bbox = inst.getBBox()
        if edge == "north" and bbox.yMax() != core.yMax():
            fail(f"memory {name} is not flush with the north core edge")
        if edge == "south" and bbox.yMin() != core.yMin():
            fail(f"memory {name} is not flush with the south core edge")
        if ((bbox.xMin() + bbox.xMax()) / 2 < middle) != (side == "a"):
            fail(f"memory {name} is not on the {'west' if side == 'a' else 'east'} half")
        if inst.getOrient() not in orients:
            fail(f"memory {name} is {inst.getOrient()}, expected one of {sorted(orients)}")
        for iterm in inst.getITerms():
            if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None:
                pin = iterm.getBBox()
                if (pin.yMin() + pin.yMax()) // 2 not in m4_tracks:
                    fail(f"memory {name} pin {iterm.getMTerm().getName()} is off the M4 tracks")
                    break
        rows.setdefault(edge, []).append(inst)

    # Each memory's pin edge faces its partner's across one channel.
    channels = []
    for edge, insts in rows.items():
        insts.sort(key=lambda inst: inst.getBBox().xMin())
        partnered = set()
        for left, right in zip(insts, insts[1:]):
            left_box, right_box = left.getBBox(), right.getBBox()
            gap = (left_box.xMax(), left_box.yMin(), right_box.xMin(), left_box.yMax())
            if left.getOrient() not in PINS_WEST and right.getOrient() in PINS_WEST:
                partnered.update((left.getName(), right.getName()))
                channels.append(gap)
            elif gap[2] - gap[0] > 0.5 * dbu:
                channels.append(gap)
        for inst in insts:
            if inst.getName() not in partnered:
                fail(f"memory {inst.getName()} has no partner facing its pins")
    return channels


def check_keepouts(block, channels, dbu):
    halo = round(HALO_UM * dbu)
    memories = [box(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    kept = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in memories]
    row_boxes = [box(row.getBBox()) for row in block.getRows()]

    for row in row_boxes:
        if any(overlaps(row, area) for area in kept):
            fail(f"a row at y = {row[1] / dbu:.3f} um lies inside a memory keep-out")
            break
    for channel in channels:
        width = (channel[2] - channel[0]) / dbu
        has_rows = any(overlaps(row, channel) for row in row_boxes)
        if width < ROW_CHANNEL_MIN and has_rows:
            fail(f"channel at x = {channel[0] / dbu:.3f} um is {width:.2f} um wide and has rows")

    # Before legalization a cell may still straddle a memory's edge, so only
    # a legal placement is held to the keep-outs.
    row_heights = {row[1] for row in row_boxes}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    if not all(inst.getBBox().yMin() in row_heights for inst in cells):
        print("cells are not legalized yet, so only rows are held to the keep-outs")
        return
    for inst in cells:
        if any(overlaps(box(inst.getBBox()), area) for area in kept):
            fail(f"cell {inst.getName()} lies in a memory keep-out")
            break


# ============================================================================
# Pins and layers
# ============================================================================

def check_pins(block, dbu):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for shape in shapes}
            if layers != {"M7"}:
                fail(f"supply pins of {name} are on {sorted(layers)}, not M7 alone")
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes")
            continue
        shape = shapes[0]
        x = (shape.xMin() + shape.xMax()) / 2
        y = (shape.yMin() + shape.yMax()) / 2
        edge = ("west" if shape.xMin() == die.xMin() else "east" if shape.xMax() == die.xMax() else
                "south" if shape.yMin() == die.yMin() else "north" if shape.yMax() == die.yMax() else None)
        along = (y - die.yMin()) / die.dy() if edge in ("west", "east") else (x - die.xMin()) / die.dx()
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], name)), None)
        if rule is None:
            fail(f"pin {name} has no side")
        elif edge != rule[1] or not rule[2] <= along <= rule[3]:
            fail(f"pin {name} is on {edge} at {along:.2f}, expected {rule[1]} {rule[2]}-{rule[3]}")
        elif shape.getTechLayer().getName() != PIN_LAYERS[edge]:
            fail(f"pin {name} is on {shape.getTechLayer().getName()}, expected {PIN_LAYERS[edge]}")


def m7_shapes(block):
    # Every M7 shape of the block: supply straps, pins and routed wires.
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M7":
                    yield net.getName(), box(shape)
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.layer.getName() == "M7":
                        yield net.getName(), box(shape.shape)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getName() == "M7":
                    yield bterm.getName(), box(shape)


def check_layers(block, settings, limits):
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    if settings.get("MAX_ROUTING_LAYER") != top:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    tech = block.getDb().getTech()
    highest = tech.findLayer(supply_top).getRoutingLevel()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getRoutingLevel() > highest:
                    fail(f"supply wire of {net.getName()} on {layer.getName()}, above {supply_top}")
                    return


def check_reservation(block, dbu):
    tech = block.getDb().getTech()
    m7 = tech.findLayer("M7")
    die = block.getDieArea()
    half = m7.getWidth() // 2
    space = m7.getSpacing()
    reserved = block.findTrackGrid(m7).getGridX()[::3]
    obstructed = {(shape.xMin() + shape.xMax()) // 2
                  for shape in (obstruction.getBBox() for obstruction in block.getObstructions())
                  if shape.getTechLayer().getName() == "M7"
                  and shape.yMin() <= die.yMin() and shape.yMax() >= die.yMax()
                  and shape.xMin() <= shape.xMax() - 2 * half}
    missing = [x for x in reserved if x not in obstructed]
    if missing:
        fail(f"{len(missing)} of {len(reserved)} reserved M7 tracks are not obstructed, "
             f"the first at x = {missing[0] / dbu:.3f} um")

    # A chip wire of minimum width on a reserved track must keep its spacing
    # to every M7 shape of the block.
    pitch = reserved[1] - reserved[0]
    first = reserved[0]
    for owner, (x0, _, x1, _) in m7_shapes(block):
        index = round(((x0 + x1) / 2 - first) / pitch)
        for track in (first + (index - 1) * pitch, first + index * pitch, first + (index + 1) * pitch):
            if x0 < track + half + space and track - half - space < x1:
                fail(f"M7 shape of {owner} at x = {x0 / dbu:.3f} um lies on the reserved track "
                     f"at {track / dbu:.3f} um")
                return


# ============================================================================
# Scan chains
# ============================================================================

drivers = {}


def driver(net):
    key = net.getId()
    if key not in drivers:
        drivers[key] = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return drivers[key]


def is_buffer(master):
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"
              and mterm.getIoType() == "INPUT"]
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None and len(inputs) == 1


def input_of(inst):
    return next(iterm for iterm in inst.getITerms()
                if iterm.isInputSignal() and iterm.getSigType() == "SIGNAL")


def output_of(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


domains_of_nets = {}


def clock_domain(flop):
    net = flop.findITerm("CLK").getNet()
    if net is not None and net.getId() not in domains_of_nets:
        domains_of_nets[net.getId()] = trace_clock(net)
    return domains_of_nets.get(net.getId()) if net is not None else None


def trace_clock(net):
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return ports[0] if ports else None
        inst = source.getInst()
        root = inst.getName().split(".")[0]
        if root in CLOCK_ROOTS:
            return CLOCK_ROOTS[root]
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst.getMaster()):
            net = input_of(inst).getNet()
        else:
            return None
    return None


def data_source(iterm):
    # The flop that drives this pin, through buffers and inverters only.
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if not is_buffer(inst.getMaster()):
            return inst
        net = input_of(inst).getNet()
    return None


def next_loads(net):
    # Scan inputs on this net, seen through buffers and inverters.
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_buffer(inst.getMaster()) and output_of(inst).getNet() is not None:
                pending.append(output_of(inst).getNet())
    return found, pending


def reaches_port(net, port):
    pending = [net]
    while pending:
        current = pending.pop()
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst.getMaster()) and output_of(inst).getNet():
                pending.append(output_of(inst).getNet())
    return False


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    domains = {inst.getName(): clock_domain(inst) for inst in flops}
    for name, domain in domains.items():
        if domain is None:
            fail(f"scan flop {name} has no functional clock")
            return

    # The scan_en net and every net that its buffer tree drives
    enable_nets = set()
    pending = [block.findBTerm("scan_en").getNet()]
    while pending:
        net = pending.pop()
        enable_nets.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and is_buffer(inst.getMaster()) and output_of(inst).getNet():
                pending.append(output_of(inst).getNet())
    for inst in flops:
        net = inst.findITerm("SE").getNet()
        if net is None or net.getId() not in enable_nets:
            fail(f"scan flop {inst.getName()} SE is not driven by scan_en")
            break

    seen = set()
    lengths = []
    for index in range(CHAINS):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        chain = []
        while True:
            loads, _ = next_loads(net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop.getName() in seen:
                fail(f"chain {index} passes {flop.getName()} twice")
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        if not chain:
            fail(f"scan_in[{index}] reaches no scan flop")
            continue
        if net is None or not reaches_port(net, f"scan_out[{index}]"):
            fail(f"chain {index} does not end on scan_out[{index}]")
        chain_domains = {domains[flop.getName()] for flop in chain}
        if len(chain_domains) != 1:
            fail(f"chain {index} crosses clock domains {sorted(chain_domains)}")
        last = chain[-1]
        source = data_source(last.findITerm("D"))
        if (source is not None and source.getName() in domains
                and domains[source.getName()] != domains[last.getName()]):
            fail(f"chain {index} ends on {last.getName()}, a synchronizer's first stage")
        lengths.append(len(chain))

    left = len(flops) - len(seen)
    if left:
        fail(f"{left} of {len(flops)} scan flops are on no chain")
    if lengths:
        print(f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")


# ============================================================================
# Main
# ============================================================================

def main():
    placed_odb, synth_odb, config, limits_file = sys.argv[1:5]

    db = odb.dbDatabase.create()
    odb.read_db(db, placed_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    synth_db = odb.dbDatabase.create()
    odb.read_db(synth_db, synth_odb)

    with open(config) as text:
        settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", text.read(), re.M))
    with open(limits_file, "rb") as text:
        limits = tomllib.load(text)

    check_outline(block, synth_db.getChip().getBlock(), dbu, limits)
    channels = check_memories(block, dbu)
    check_keepouts(block, channels, dbu)
    check_pins(block, dbu)
    check_layers(block, settings, limits)
    check_reservation(block, dbu)
    check_chains(block)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
