"""Detailed route of the change stage's clock round: only the nets that the round changed are routed.

The round's session (flow/eco.tcl) leaves the changed nets unrouted with fresh global-route guides and lists
them. Here pin access is computed for every cell while all nets are still plain, each other routed net is held
as special wiring (flow/scripts/hold_wiring.py), the router runs without a pin-access pass of its own, and the
held nets get their wires back. Each attempt is the router's first passes only; the nets that a marker
against the round names are routed again alone in the next attempt. The session fails if a held wire comes back changed, if a listed net stays
unrouted, or if the decoded shapes of any wire disagree with the database's own path iterator.
"""

import hashlib
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scripts"))
import hold_wiring  # noqa: E402
from openroad import Design, Tech  # noqa: E402
import odb  # noqa: E402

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

digests = {net.getName(): digest(net) for net in block.getNets()
           if not net.isSpecial() and net.getName() not in names and net.getWire() is not None}


supplies = {net.getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}


def classify(report_name, routed):
    """Markers against the round (a source among the nets just routed, or no net at all) and the signal nets
    that they name, routed or held. Markers between held nets alone come from their special-wiring
    stand-ins: the router cannot move those shapes, and the held wires go back as they were routed."""
    with open(report_name) as report:
        markers = re.findall(r"^\s*violation type:\s*(.*)\n\s*srcs:(.*)$", report.read(), re.M)
    against, held_only, named = 0, 0, set()
    for _, sources in markers:
        marker_nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        if not marker_nets or any(net in routed for net in marker_nets):
            against += 1
            # a held net in such a marker loses its wire too: a new cell's pin can lie under its wiring
            named.update(net for net in marker_nets if net not in supplies)
        else:
            held_only += 1
    return against, held_only, named


# each attempt is the router's first eco(route_passes) passes, the first over the whole die: markers between
# held nets cannot be fixed, and each later pass spends about 13 minutes on them, so the nets that a marker
# against the round names, held ones among them, are routed again alone in the next attempt, up to
# eco(route_attempts)
attempts = int(tcl("set eco(route_attempts)"))
passes = int(tcl("set eco(route_passes)"))
to_route = set(names)
rerouted = []
for attempt in range(1, attempts + 1):
    start = time.time()
    held = hold_wiring.hold(block, to_route)
    print(f"attempt {attempt}: held as special wiring: {len(held)} nets; to route: {len(to_route)} nets "
          f"({time.time() - start:.0f} s)")
    report_name = f"{drc_report}.{attempt}"
    tcl(f"detailed_route -no_pin_access -droute_end_iter {passes - 1} -output_drc {report_name} -verbose 1")
    hold_wiring.release(held)
    if any(len(list(net.getGuides())) != len(guides) for net, _, guides in held):
        raise SystemExit("held nets came back with another number of guides")
    against, held_only, named = classify(report_name, to_route)
    print(f"attempt {attempt}: {against} markers against the round, naming {len(named)} nets; "
          f"{held_only} between held nets only ({time.time() - start:.0f} s)")
    if not named or attempt == attempts:
        break
    for name in named:
        net = block.findNet(name)
        if not list(net.getGuides()):
            raise SystemExit(f"{name} has no guides left to route it again")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        digests.pop(name, None)
    to_route = named
    rerouted.append(named)

changed_back = [name for name, value in digests.items() if digest(block.findNet(name)) != value]
if changed_back:
    raise SystemExit(f"{len(changed_back)} held nets came back changed, such as {changed_back[:3]}")
rerouted_held = set().union(*rerouted) - names
unrouted = [name for name in names | rerouted_held
            if block.findNet(name).getWire() is None and block.findNet(name).getITermCount()
            + block.findNet(name).getBTermCount() > 1]
if unrouted:
    raise SystemExit(f"{len(unrouted)} changed nets are still unrouted, such as {unrouted[:3]}")
print(f"held nets back unchanged: {len(digests)}; changed nets routed: {len(names)}; "
      f"held nets routed again for markers: {len(rerouted_held)}")

tcl(f"write_db {target}")
shutil.copyfile(report_name, drc_report)
print(f"detailed route violations: {against} against the round, {held_only} between held nets only "
      f"(attempt {attempt})")
