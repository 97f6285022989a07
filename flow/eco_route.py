"""Detailed route of one change-stage round: only the nets that the round changed are routed.

The round's session (flow/eco.tcl) leaves the changed nets unrouted with fresh global-route guides and lists
them. Here pin access is computed for every cell while all nets are still plain, each other routed net is held
as special wiring (flow/scripts/hold_wiring.py), the router runs without a pin-access pass of its own, and the
held nets get their wires back. The session fails if a held wire comes back changed, if a listed net stays
unrouted, or if the decoded shapes of any wire disagree with the database's own path iterator.
"""

import hashlib
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts"))
import hold_wiring  # noqa: E402
from openroad import Design, Tech  # noqa: E402

build = os.environ.get("BUILD_DIR", "build/nabeul_agg")
stage = os.environ["ECO_ROUND"]
source = f"{build}/eco_{stage}_edit.odb"
listing = f"{build}/eco/{stage}_changed.txt"
target = f"{build}/eco.odb" if stage == "repairs" else f"{build}/eco_{stage}.odb"
drc_report = f"{build}/reports/eco_{stage}_drc.rpt"

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/settings.tcl")
design.readDb(source)
block = design.getBlock()
tcl(f"set_thread_count {tcl('set eco(threads)')}")

names = set(open(listing).read().split())
missing = [name for name in names if block.findNet(name) is None]
if missing:
    raise SystemExit(f"{len(missing)} listed nets are not in {source}, such as {missing[:3]}")
routed_before = [name for name in names if block.findNet(name).getWire() is not None]
if routed_before:
    raise SystemExit(f"{len(routed_before)} listed nets still have wires, such as {routed_before[:3]}")

start = time.time()
nets, mismatches, patches = hold_wiring.check_decoding(block)
print(f"wire decoding: {nets} routed nets, {patches} patches, {mismatches} mismatches "
      f"({time.time() - start:.0f} s)")
if mismatches:
    raise SystemExit("the wire decoder disagrees with the database's path iterator")


def digest(net):
    return hashlib.sha256(repr(hold_wiring.shape_key(net)).encode()).hexdigest()


tcl("pin_access")

start = time.time()
digests = {net.getName(): digest(net) for net in block.getNets()
           if not net.isSpecial() and net.getName() not in names and net.getWire() is not None}
held = hold_wiring.hold(block, names)
print(f"held as special wiring: {len(held)} nets; to route: {len(names)} nets ({time.time() - start:.0f} s)")

# markers between two held nets cannot be fixed, since the router does not move special wiring, so its
# passes are capped (eco(route_iterations)) rather than run to its own limit of 64
iterations = tcl("set eco(route_iterations)")
tcl(f"detailed_route -no_pin_access -droute_end_iter {iterations} -output_drc {drc_report} "
    "-drc_report_iter_step 5 -verbose 1")

hold_wiring.release(held)
changed_back = [name for name, value in digests.items() if digest(block.findNet(name)) != value]
guides_back = sum(1 for net, _, guides in held if len(list(net.getGuides())) != len(guides))
if guides_back:
    raise SystemExit(f"{guides_back} held nets came back with another number of guides")
if changed_back:
    raise SystemExit(f"{len(changed_back)} held nets came back changed, such as {changed_back[:3]}")
unrouted = [name for name in names
            if block.findNet(name).getWire() is None and block.findNet(name).getITermCount()
            + block.findNet(name).getBTermCount() > 1]
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets are still unrouted, such as {unrouted[:3]}")
print(f"held nets back unchanged: {len(digests)}; changed nets routed: {len(names)}")

tcl(f"write_db {target}")
# a marker counts against the round if any of its sources is a changed net or no net at all; markers between
# held nets alone come from their special-wiring stand-ins (the held wires are back as they were routed)
with open(drc_report) as report:
    markers = re.findall(r"^\s*violation type:\s*(.*)\n\s*srcs:(.*)$", report.read(), re.M)
changed_markers = held_markers = 0
for kind, sources in markers:
    nets = [source[4:] for source in sources.split() if source.startswith("net:")]
    if not nets or any(net in names for net in nets):
        changed_markers += 1
    else:
        held_markers += 1
print(f"detailed route violations: {changed_markers} on changed nets, {held_markers} between held nets only")
