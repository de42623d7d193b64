# ============================================================================
# swap_pins.py: exchange the nets of two input pins
# ============================================================================
#
# usage: openroad -python -exit tests/rtl_standin/swap_pins.py IN.odb OUT.odb INSTANCE:PIN:PIN ...
#
# Makes or undoes the pin swaps of timing repair on a copy of a database, for
# the rtl check's cases in runs/release_15a.rst.
import sys

import odb

if len(sys.argv) < 4:
    sys.exit("usage: swap_pins.py IN.odb OUT.odb INSTANCE:PIN:PIN ...")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

for spec in sys.argv[3:]:
    name, first, second = spec.split(":")
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"swap_pins.py: no instance {name}")
    pins = [inst.findITerm(first), inst.findITerm(second)]
    if None in pins:
        sys.exit(f"swap_pins.py: {name} has no pin {first} or {second}")
    nets = [pin.getNet() for pin in pins]
    for pin in pins:
        pin.disconnect()
    pins[0].connect(nets[1])
    pins[1].connect(nets[0])
    print(f"{name} ({inst.getMaster().getName()}): {first} on {nets[1].getName()}, {second} on {nets[0].getName()}")

odb.write_db(db, sys.argv[2])
