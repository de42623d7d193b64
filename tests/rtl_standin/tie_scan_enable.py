#!/usr/bin/env python3
# ============================================================================
# tie_scan_enable.py: a probe of signoff's rtl check (run rtl-05)
# ============================================================================
#
# usage: openroad -python tie_scan_enable.py IN.odb OUT.odb
#
# Moves the SE pin of every SDFH scan flop from the scan_en tree to the
# output of one new TIELOx1 cell, so that the netlist itself holds SE at 0
# and no hold of the check's configuration is needed for it. The result is
# judged by ``signoff run signoff/repeater_pcs.toml -D variant=NAME --only
# rtl`` with OUT.odb put where that variant's 6_final.odb is read. It is a
# probe only: no flow stage and no check of the project runs it.

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tie = odb.dbInst.create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "probe_se_tie")
core = block.getCoreArea()
tie.setLocation(core.xMin(), core.yMin())
tie.setPlacementStatus("PLACED")
net = odb.dbNet.create(block, "probe_se_low")
tie.findITerm("L").connect(net)
count = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        se = inst.findITerm("SE")
        se.disconnect()
        se.connect(net)
        count += 1
if count == 0:
    sys.exit("probe: no SDFH flop in the database")
print(f"probe: {count} SE pins tied low")
odb.write_db(db, sys.argv[2])
