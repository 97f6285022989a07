"""The change stage's wire-decoding check on a routed database, clean or with a fault in the decoder.

CHECK_DB names the routed database. FAULT, if set, breaks the decoded shapes the way a wrong decoder would:
segment_shift moves every wire segment one database unit east, via_drop leaves out each wire's first via.
The session prints PASS or FAIL and exits non-zero on FAIL, so a fault must make it fail.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
import hold_wiring  # noqa: E402
from openroad import Design, Tech  # noqa: E402

fault = os.environ.get("FAULT", "")
if fault == "segment_shift":
    plain_box = hold_wiring.segment_box

    def shifted_box(net, width, start, end):
        x1, y1, x2, y2 = plain_box(net, width, start, end)
        return (x1 + 1, y1, x2 + 1, y2)

    hold_wiring.segment_box = shifted_box
elif fault == "via_drop":
    plain_shapes = hold_wiring.wire_shapes

    def shapes_without_via(net):
        segments, vias = plain_shapes(net)
        return segments, vias[1:]

    hold_wiring.wire_shapes = shapes_without_via
elif fault:
    raise SystemExit(f"FAIL: unknown fault {fault}")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CHECK_DB"])
nets, mismatches, patches = hold_wiring.check_decoding(design.getBlock())
if nets == 0:
    print(f"FAIL: no routed net in {os.environ['CHECK_DB']}")
    sys.exit(1)
if mismatches:
    print(f"FAIL: {mismatches} of {nets} routed nets decode differently from the path iterator")
    sys.exit(1)
print(f"PASS: {nets} routed nets and {patches} patches decode as the path iterator reads them")
