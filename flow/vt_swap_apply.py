"""Flavour swaps listed by the timing session (flow/vt_swap.tcl) made on the routed database alone.

The database is read without the timer or the global router, whose callbacks drop the wires of a swapped cell's
nets, and the session fails unless every swapped cell keeps its outline and every one of its nets its wire.
"""

import os
import sys

import odb

build = os.environ.get("BUILD_DIR", "build/nabeul_agg")
listing = f"{build}/eco/vt_swaps.txt"

database = odb.dbDatabase.create()
odb.read_db(database, f"{build}/eco.odb")
block = database.getChip().getBlock()

swaps = [line.split() for line in open(listing).read().splitlines() if line.strip()]
for fields in swaps:
    if len(fields) != 3:
        sys.exit(f"FAIL: unparsed line in {listing}: {' '.join(fields)}")
    name, before, after = fields
    inst = block.findInst(name.replace("{", "").replace("}", ""))
    master = database.findMaster(after)
    if inst is None or master is None:
        sys.exit(f"FAIL: no cell {name} or no master {after}")
    if inst.getMaster().getName() != before:
        sys.exit(f"FAIL: {name} is {inst.getMaster().getName()}, not {before}")
    old = inst.getMaster()
    if (old.getWidth(), old.getHeight()) != (master.getWidth(), master.getHeight()):
        sys.exit(f"FAIL: {before} and {after} differ in outline")
    box = inst.getBBox()
    place = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getOrient())
    if not inst.swapMaster(master):
        sys.exit(f"FAIL: {name} did not take {after}")
    box = inst.getBBox()
    if (box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getOrient()) != place:
        sys.exit(f"FAIL: {name} moved at its swap")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial() and net.getWire() is None:
            sys.exit(f"FAIL: {net.getName()} lost its wire at the swap of {name}")
    print(f"swapped {name}: {before} to {after}")

odb.write_db(database, f"{build}/vt_swap.odb")
print(f"flavour swaps made: {len(swaps)}")
