# ============================================================================
# eco_route.py: route the changed nets with every other wire held
# ============================================================================

# The router's first pass covers the whole die even for a few nets (about
# 40 GB and two hours in run eco-04). Here every net that keeps its wire
# becomes a special net whose shapes are special wires, so the router sees
# them as fixed metal and routes only the changed nets. The block comes
# from the DEF, since the router crashed on such nets in a block read from
# the odb, and the DEF keeps no routing layer range, so it is given here.
# Only the changed nets' routing leaves this session, as DEF.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

environment = os.environ
results = environment["RESULTS_DIR"]
log_path = os.path.join(environment["LOG_DIR"], "eco_route.log")

tech = Tech()
tech.readLef(environment["TECH_LEF"])
tech.readLef(environment["SC_LEF"])
for lef in environment.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(results, "eco_placed.def"))
block = design.getBlock()

with open(os.path.join(results, "eco_nets.txt")) as listing:
    routed = set(listing.read().split())


# ============================================================================
# Held nets
# ============================================================================

def hold_net(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, piece.point.getX(), piece.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()


def release_net(net):
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    for iterm in net.getITerms():
        iterm.clearSpecial()


held = {}
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    name = net.getName()
    if name in routed or net.getWire() is None:
        continue
    hold_net(net)
    held[name] = net
print(f"Nets held as special wiring: {len(held)}")
print(f"Nets to route: {len(routed)}")

design.evalTclString(f"set_routing_layers -signal {environment['MIN_ROUTING_LAYER']}-{environment['MAX_ROUTING_LAYER']}")
design.evalTclString(f"read_guides {os.path.join(results, 'eco_route.guide')}")

# The router starts only with room for its peak, and waits for it
def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1048576
    sys.exit("no MemAvailable in /proc/meminfo")


waited = 0
while available_gb() < float(environment["ECO_ROUTE_MEMORY_GB"]):
    if waited >= int(environment["ECO_ROUTE_WAIT_MINUTES"]):
        sys.exit(f"{available_gb():.1f} GB available after {waited} minutes")
    print(f"Waiting for memory: {available_gb():.1f} GB available", flush=True)
    time.sleep(60)
    waited += 1


# ============================================================================
# Detailed route
# ============================================================================

# A pin without an access point (DRT-1231) stops the router (runs eco-01 to
# eco-04). The nets of that pin's cell are released and routed as well.
def blocked_pins():
    if not os.path.exists(log_path):
        return set()
    with open(log_path) as log:
        return set(re.findall(r"DRT-1231\]?\s+Pin (\S+) does not have access point", log.read()))


drc_report = os.path.join(environment["REPORTS_DIR"], "eco_route_drc.rpt")
attempts = int(environment["ECO_ROUTE_ATTEMPTS"])
cleared = set()
for attempt in range(1, attempts + 1):
    try:
        design.evalTclString(f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1")
        break
    except Exception as error:
        sys.stdout.flush()
        pins = blocked_pins() - cleared
        if attempt == attempts or not pins:
            sys.exit(f"detailed route failed on attempt {attempt}: {error}")
        for pin in pins:
            cleared.add(pin)
            name = pin.rsplit("/", 1)[0]
            inst = block.findInst(name) or block.findInst(name.replace("\\", ""))
            if inst is None:
                sys.exit(f"detailed route stopped on {pin}, which names no instance")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is not None and net.getName() in held:
                    release_net(held.pop(net.getName()))
                    routed.add(net.getName())
                    print(f"Net released after DRT-1231: {net.getName()} on {pin}")

with open(os.path.join(results, "eco_nets.txt"), "w") as listing:
    listing.write("\n".join(sorted(routed)) + "\n")


# ============================================================================
# Routed nets out
# ============================================================================

design.writeDef(os.path.join(results, "eco_routed.def"))
