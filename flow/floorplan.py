# ============================================================================
# floorplan.py: frozen die, memory rows and pins
# ============================================================================

import math
import os
import re
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

# The outline was frozen with the RTL: a 2:1 core at 53% starting
# utilization of the frozen synthesis, 317.52 x 158.76 um inside a 2.16 um
# margin. It no longer follows the synthesized area.
CORE_WIDTH      = 317.52   # um
CORE_HEIGHT     = 158.76   # um
CORE_MARGIN     = 2.16     # die edge to core edge, um
ROW_CHANNEL_MIN = 14.0     # a narrower channel gets a placement blockage
SOUTH_CHANNEL   = 16.2     # pin channel between the codeword-buffer pairs, um

# The core height is 1.08 um more than a multiple of 2.16 um (eight rows and
# 45 M4 tracks). The north row is flipped, which moves its M4 pins half a
# track against the south row, and the odd 1.08 um puts both rows on track
# while each sits flush with its core edge.
HEIGHT_STEP     = 2.16
HEIGHT_OFFSET   = 1.08
MACRO_X_STEP    = 0.108    # three M3 tracks and two placement sites
PIN_LENGTH      = 0.192
PIN_PITCH_MAX   = 1.92

# Memory rows: the name fragment of the owning unit and the edge it sits on.
MEMORY_ROWS = [
    ("retransmit", "north"),
    ("buffer",     "south"),
]

# Pin groups: edge, part of the edge (from, to, as a fraction of its length)
# and the ports in order along the edge (south to north, west to east).
PIN_GROUPS = [
    ("west",  0.04, 0.46, [r"rxa_data\[(1[6-9]|2\d|3[01])\]", "rxa_rst_n", "rxa_clk", r"rxa_data\[([0-9]|1[0-5])\]"]),
    ("west",  0.54, 0.96, [r"txa_data\[\d+\]"]),
    ("east",  0.04, 0.46, [r"rxb_data\[(1[6-9]|2\d|3[01])\]", "rxb_rst_n", "rxb_clk", r"rxb_data\[([0-9]|1[0-5])\]"]),
    ("east",  0.54, 0.96, [r"txb_data\[\d+\]"]),
    ("north", 0.48, 0.52, ["tx_rst_n", "tx_clk"]),
    ("south", 0.30, 0.70, [r"scan_in\[\d+\]", "scan_clk", "scan_en", "test_mode",
                           "status_lock_a", "status_uncorrect_a", "rst_n", "core_clk",
                           "status_config_error", "status_uncorrect_b", "status_lock_b",
                           r"scan_out\[\d+\]"]),
]

PIN_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}

# Track offset and pitch across each pin layer, in um, as the platform's
# make_tracks sets them. Pins sit on a track so that the router reaches
# their centres.
PIN_TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


# ============================================================================
# Design query
# ============================================================================

def measure(block):
    dbu = block.getDbUnitsPerMicron()
    cell_area = 0.0
    memories = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            memories.append(inst)
        else:
            cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    return cell_area, memories


def memory_row(inst):
    name = inst.getName()
    edge = None
    for fragment, row_edge in MEMORY_ROWS:
        if fragment in name:
            edge = row_edge
    side = None
    for part in re.split(r"[./]", name):
        found = re.search(r"_([ab])$", part)
        if found:
            side = "west" if found.group(1) == "a" else "east"
            break
    if edge is None or side is None:
        sys.exit(f"floorplan.py: no memory row for {name}")
    return edge, side


# ============================================================================
# Memory rows
# ============================================================================

def place_row(names, edge, side, width, height, channel, core):
    # Banks pair up as (0, 1), (2, 3) and so on, pin edges facing across one
    # channel and backs abutting. Bank 0 sits at the outer end of its half.
    core_left, core_bottom, core_right, core_top = core
    y = core_top - height if edge == "north" else core_bottom
    placed = []
    for pair in range(len(names) // 2):
        stride = pair * (2 * width + channel)
        if side == "west":
            outer_x = core_left + stride
            inner_x = outer_x + width + channel
            outer_pins, inner_pins = "east", "west"
            outer_x = snap_down(outer_x, MACRO_X_STEP, core_left)
            inner_x = snap_down(inner_x, MACRO_X_STEP, core_left)
        else:
            outer_x = core_right - width - stride
            inner_x = outer_x - channel - width
            outer_pins, inner_pins = "west", "east"
            outer_x = snap_down(outer_x, MACRO_X_STEP, core_left)
            inner_x = snap_down(inner_x, MACRO_X_STEP, core_left)
        placed.append((names[2 * pair], outer_x, y, orientation(edge, outer_pins)))
        placed.append((names[2 * pair + 1], inner_x, y, orientation(edge, inner_pins)))
    return placed


def orientation(edge, pins):
    # The memory's pins are on its west edge in R0, with the address and
    # control pins at the top. Rows are flipped so that those face the core.
    if edge == "south":
        return "R0" if pins == "west" else "MY"
    return "MX" if pins == "west" else "R180"


def channels(placed, width, height):
    # Gaps between neighbouring memories of one row, as (x0, y0, x1, y1).
    gaps = []
    for row_y in sorted({y for _, _, y, _ in placed}):
        xs = sorted(x for _, x, y, _ in placed if y == row_y)
        for left, right in zip(xs, xs[1:]):
            if right - (left + width) > 0.5:
                gaps.append((left + width, row_y, right, row_y + height))
    return gaps


# ============================================================================
# Pins
# ============================================================================

def pin_lines(block, die_width, die_height):
    names = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")]
    lines = []
    used = set()
    used_tracks = set()
    for edge, start, end, patterns in PIN_GROUPS:
        ordered = []
        for pattern in patterns:
            matched = sorted((name for name in names if re.fullmatch(pattern, name)), key=natural_key)
            if not matched:
                sys.exit(f"floorplan.py: no port matches {pattern}")
            ordered += matched
        length = die_height if edge in ("west", "east") else die_width
        span = (end - start) * length
        pitch = min(span / len(ordered), PIN_PITCH_MAX)
        first = (start + end) / 2 * length - pitch * (len(ordered) - 1) / 2
        layer = PIN_LAYERS[edge]
        offset, track = PIN_TRACKS[layer]
        for index, name in enumerate(ordered):
            along = offset + round((first + index * pitch - offset) / track) * track
            if (edge, round(along, 3)) in used_tracks:
                sys.exit(f"floorplan.py: {name} shares a track on the {edge} edge")
            used_tracks.add((edge, round(along, 3)))
            if edge == "west":
                location, size = (PIN_LENGTH / 2, along), (PIN_LENGTH, 0.024)
            elif edge == "east":
                location, size = (die_width - PIN_LENGTH / 2, along), (PIN_LENGTH, 0.024)
            elif edge == "south":
                location, size = (along, PIN_LENGTH / 2), (0.024, PIN_LENGTH)
            else:
                location, size = (along, die_height - PIN_LENGTH / 2), (0.024, PIN_LENGTH)
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                         f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")
            used.add(name)
    missing = sorted(set(names) - used, key=natural_key)
    if missing:
        sys.exit(f"floorplan.py: no pin group for {' '.join(missing)}")
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    synth_odb, out_dir = sys.argv[1], sys.argv[2]
    os.makedirs(out_dir, exist_ok=True)

    db = odb.dbDatabase.create()
    odb.read_db(db, synth_odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cell_area, memories = measure(block)
    memory_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                      for inst in memories) / dbu / dbu
    core_width, core_height = CORE_WIDTH, CORE_HEIGHT
    if abs((core_height - HEIGHT_OFFSET) / HEIGHT_STEP - round((core_height - HEIGHT_OFFSET) / HEIGHT_STEP)) > 1e-6:
        sys.exit(f"floorplan.py: core height {core_height} um is off the row and track grid")
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)

    # Memory rows
    rows = {}
    for inst in memories:
        rows.setdefault(memory_row(inst), []).append(inst.getName())
    macro = memories[0].getMaster()
    width = macro.getWidth() / dbu
    height = macro.getHeight() / dbu

    north_count = sum(len(names) for (edge, _), names in rows.items() if edge == "north")
    north_channel = snap_down((core_width - north_count * width) / (north_count // 2 + 1), MACRO_X_STEP)
    if north_channel < 1.0:
        sys.exit(f"floorplan.py: {north_count} memories do not fit a core {core_width:.2f} um wide")

    placed = []
    for (edge, side), names in sorted(rows.items()):
        names.sort(key=natural_key)
        channel = north_channel if edge == "north" else SOUTH_CHANNEL
        placed += place_row(names, edge, side, width, height, channel, core)

    gaps = channels(placed, width, height)
    blocked = [gap for gap in gaps if gap[2] - gap[0] < ROW_CHANNEL_MIN]

    # floorplan.mk
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write("export CORE_AREA = " + " ".join(f"{value:.3f}" for value in core) + "\n")

    # macros.tcl
    with open(os.path.join(out_dir, "macros.tcl"), "w") as out:
        out.write("# Memory rows, written by flow/floorplan.py\n\n")
        for name, x, y, orient in placed:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}\n")
        out.write("\n# Channels under 14 um carry no rows\n")
        out.write("set block [ord::get_db_block]\n")
        for x0, y0, x1, y1 in blocked:
            out.write("odb::dbBlockage_create $block " + " ".join(
                str(round(value * dbu)) for value in (x0, y0, x1, y1)) + "\n")

    # pins.tcl
    with open(os.path.join(out_dir, "pins.tcl"), "w") as out:
        out.write("# Pins by edge, written by flow/floorplan.py\n\n")
        out.write("\n".join(pin_lines(block, die_width, die_height)) + "\n")

    # Summary
    with open(os.path.join(out_dir, "floorplan.txt"), "w") as out:
        out.write(f"cell_area_um2      {cell_area:.1f}\n")
        out.write(f"memory_area_um2    {memory_area:.1f}\n")
        out.write(f"core_um            {core_width:.3f} x {core_height:.3f}\n")
        out.write(f"die_um             {die_width:.3f} x {die_height:.3f}\n")
        out.write(f"utilization_pct    {100 * (cell_area + memory_area) / (core_width * core_height):.1f}\n")
        out.write(f"north_channel_um   {north_channel:.3f}\n")
        out.write(f"south_channel_um   {SOUTH_CHANNEL:.3f}\n")
        out.write(f"blocked_channels   {len(blocked)}\n")
    with open(os.path.join(out_dir, "floorplan.txt")) as summary:
        print(summary.read(), end="")


if __name__ == "__main__":
    main()
