#!/usr/bin/env python3
# ============================================================================
# unswap_scan.py: the final database with every scan flop put back to its
# plain twin, for the comparison with the RTL
# ============================================================================
#
# usage: openroad -python unswap_scan.py FINAL.odb OUT.odb [--mutate]
#
# The scan swap (flow/scan/swap_flops.tcl) replaces each DFFHQNx<n> by
# SDFHx<n> of the same flavour on the same D, CLK and QN nets. The kit's
# Liberty gives SDFH the next state SE ? SI : D and DFFHQN the next state D,
# both with the output QN, so with SE at 0 the two cells have one function.
# This script undoes the swap, and first proves that SE is 0 in functional
# mode: each SE pin must hang on the scan_en port through buffers alone
# (scan_en is held at 0 in the func mode). Any other cell in that tree, an
# SDFH of an unknown size or a missing pin fails the script.
#
# --mutate is the check's bad input: it also gives the gate in front of one
# flop of the configuration unit the complement function, so that the
# comparison must fail.

import re
import sys

import odb

SCAN = re.compile(r"^SDFHx([0-9])_ASAP7_75t_([A-Z]+)$")
BUFFER = re.compile(r"^(BUFx[0-9a-z_]+|HB[0-9]xp67)_ASAP7_75t_[A-Z]+$")


def fail(message):
    print(f"unswap: FAIL ({message})")
    sys.exit(1)


# Nets that carry scan_en: the port's net and every net behind a buffer of it
def scan_enable_nets(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        fail("no scan_en port")
    nets = set()
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        nets.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and BUFFER.match(master):
                out = iterm.getInst().findITerm("Y")
                if out is not None and out.getNet() is not None:
                    pending.append(out.getNet())
    return nets


COMPLEMENT = {"NAND2": "AND2", "AND2": "NAND2", "NOR2": "OR2", "OR2": "NOR2",
              "INV": "BUF", "BUF": "INV", "XOR2": "XNOR2", "XNOR2": "XOR2"}


# The bad input: the gate that drives the D pin of the configuration unit's
# first flop gets the complement function
def mutate(db, block):
    for inst in block.getInsts():
        if not inst.getName().startswith("u_config.") or not inst.getMaster().isSequential():
            continue
        d = inst.findITerm("D")
        if d is None or d.getNet() is None:
            continue
        for iterm in d.getNet().getITerms():
            if not iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            match = re.match(r"^([A-Z]+[0-9]?)(x.*)$", master)
            if match and match.group(1) in COMPLEMENT:
                gate = db.findMaster(COMPLEMENT[match.group(1)] + match.group(2))
                if gate is not None and [m.getName() for m in gate.getMTerms()] == \
                        [m.getName() for m in iterm.getInst().getMaster().getMTerms()]:
                    iterm.getInst().swapMaster(gate)
                    print(f"unswap: mutated {iterm.getInst().getName()} ({master}, D of "
                          f"{inst.getName()}) to {gate.getName()}")
                    return
    fail("no gate in the configuration unit to mutate")


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] != "--mutate"):
        print("usage: unswap_scan.py FINAL.odb OUT.odb [--mutate]")
        sys.exit(2)
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        fail(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    enable_nets = scan_enable_nets(block)

    swaps = []
    for inst in block.getInsts():
        match = SCAN.match(inst.getMaster().getName())
        if not match:
            continue
        se = inst.findITerm("SE")
        if se is None or se.getNet() is None or se.getNet().getName() not in enable_nets:
            fail(f"{inst.getName()}: SE is not on the scan_en buffer tree")
        twin = db.findMaster(f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            fail(f"{inst.getName()}: no DFFHQN twin of {inst.getMaster().getName()}")
        swaps.append((inst, twin))
    if not swaps:
        fail("no scan flop in the database")

    for inst, twin in swaps:
        name = inst.getName()
        nets = {}
        for pin in ("D", "CLK", "QN"):
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                fail(f"{name}: pin {pin} is not connected")
            nets[pin] = iterm.getNet()
        odb.dbInst_destroy(inst)
        plain = odb.dbInst_create(block, twin, name)
        for pin, net in nets.items():
            plain.findITerm(pin).connect(net)

    if len(sys.argv) == 4:
        mutate(db, block)

    if not odb.write_db(db, sys.argv[2]):
        fail(f"cannot write {sys.argv[2]}")
    print(f"unswap: {len(swaps)} scan flops put back to their plain twins, "
          f"SE on the scan_en tree of {len(enable_nets)} nets")


main()
