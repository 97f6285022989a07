Run 09: routed, and the change stage in two rounds that route only their own nets
====================================================================================

Run 09 routes the flow of run 08. The build cache was empty at the start of the session, so every
stage ran again from synthesis, with the flow of commit e52052a (the same stage scripts as run 08 up
to the detailed route). The change stage was rewritten while the detailed route ran: it now has two
rounds, each routing only the nets that it changed (commits 7e7fd94 to 8ece692).

Synthesis to detailed route
---------------------------

Synthesis gave the same netlist as before, byte for byte, with Yosys's built-in read_slang (the
Makefile no longer loads the plug-in). Synthesis to the end of the global route took 35 minutes. The
global route gave the figures of run 08 again: +26.52 ps setup, TNS 0, -0.36 ps hold, no overflow,
19,907 um2 of design area.

The detailed route ran at 12 threads on the global route's guides:

===== ========= =========
pass  markers   minutes
===== ========= =========
0     23,877    21
1     3,675     26
2     2,632     20
3     67        10
4-6   1, 1, 0   3
===== ========= =========

In all 1 h 20 min (2 min 30 s of it pin access) and a peak of 30.8 GB, for 807,002 um of wire and
916,801 vias, with no marker and no antenna violation. For about 20 minutes of pass 1 a second copy
of the flow (a mistaken `make` in another build folder) ran beside it. Run 06's route took 2 h 59 min
for the same cells: its global route had not been repaired on the final adjustments, and its first
pass left 26,243 markers and took 39 minutes.

Timing of the routed database in the flow
-----------------------------------------

The change stage's clock round reads route.odb with its extracted parasitics, both corners in one
session, under the functional constraints with scan_enable free:

============ ============ ========= ============
setup WNS    setup TNS    hold WNS  hold TNS
============ ============ ========= ============
+24.83 ps    0            +0.79 ps  0
============ ============ ========= ============

On run 06's routed database the same session read -77.9 ps, as sign-off did. The shift-mode sessions
(one corner each) list the reset-pin endpoints under the 25 ps margin:

======================================= ======== ========
endpoint                                SS (ps)  FF (ps)
======================================= ======== ========
core_reset_sync.first_stage/D           14.9     14.2
ring_reset_sync.first_stage/D           2.7      -1.3
entry_age[28]$_SDFFE_PP0P_/D            over 25  23.6
======================================= ======== ========

Sign-off timing of the routed database
--------------------------------------

The routed database, finished as it is (fill, supplies, GDS) in a scratch folder, was judged by
`signoff run signoff/nabeul_agg.toml -D layout=FOLDER --only timing -j 3` (32 minutes). This is no
sign-off: the other checks were not run on it, and the change stage's database is what the flow
hands on. Excerpts are in runs/09_route_reports/ (flow/scripts/excerpts.sh; its drc excerpt says
that drc was not run).

========================= ======================== =========================================
item                      run 06 (routed)          run 09 (routed, before the change stage)
========================= ======================== =========================================
setup, func, SS           -77.9 ps, 101 endpoints  +4.0 ps (result_ready to the output gate)
setup, func, TT / FF      met                      +135.0 / +210.1 ps
hold, func, SS / TT / FF  met / met / -9.6 ps      +22.5 / +15.8 / +0.8 ps
hold, shift, SS / TT / FF -10.1 / -1.9 / -9.6 ps   -13.1 / -4.6 / -3.5 ps, 1 endpoint
port-register skew, SS    106.4 ps, 5 registers    84.9 ps, 5 registers (worst pass_credit_out)
slew, SS                  154 pins, 372.5 ps       4 pins, 331.7 ps at _075442_/A
clock skew                179.6 ps                 163.4 ps
other timing checks       pass                     pass (corners, parasitics, sdc, constrained,
                                                   exceptions)
========================= ======================== =========================================

Setup at SS now passes with no change stage: the global-route stage's repairs with a 60 ps margin on
the final guides held through the detailed route, as the flow's own reading (+24.8 ps) foretold. Both
pending rows for setup and functional hold were removed, since nothing fails under them.

The shift-mode hold miss is one endpoint: rst_n to the first stage of the core reset synchronizer.
The port budget's reference is the clock pin of sequencer.entry_y[146] (335.3 ps at SS), and the
synchronizer's clock comes 57.8 ps later, on the clk_regs branch behind seven tree-builder delay
buffers. The flow's shift session read this endpoint at +14.9 ps, 28.0 ps above sign-off (25 ps in
run 06), so the clock round's margin of 25 ps gives it one delay cell where two may be needed.

The port-register skew is the five ungated port registers on the late leaves of clk_regs, as in run
06; the clock round moves them.

Change stage: the clock round
-----------------------------

The clock round (flow/eco.tcl with ECO_ROUND=clocks, commit d35d35a) read route.odb with its
extracted parasitics and made these changes, 14 new cells and 31 nets to route:

- delay cells (HB2xp67) on the reset endpoints under the margin of 25 ps: one at
  core_reset_sync.first_stage/D (14.2 ps at FF in the flow), two at ring_reset_sync.first_stage/D
  (-1.3 ps), one at entry_age[28]$_SDFFE_PP0P_/D (23.6 ps);
- the eight ungated port registers more than 40 ps after the mean (360.9 ps at SS) moved to another
  leaf: result_valid (471.6 ps), merge_in.pin_valid (463.9) and record_in.pin_valid (453.6) to a
  leaf near the mean; result_last (432.4), pass.first_credit (440.5), pass_credit_out (472.3),
  pass_out_valid (440.3) and pass.first_valid (472.1) to an early leaf through one to four delay
  buffers.

Its route holds the 77,088 other routed nets as special wiring. The wire decoder agreed with the
database's path iterator on all of them (142,857 patches, 24 s), and `make test-hold-wiring` on
route.odb gave PASS on 77,105 nets and FAIL, as it must, on both faults (every net mismatched).
Pin access for all cells took 2 min 30 s with every net plain.

=============================== ======== ================= ======================= =========
attempt (commit)                passes   nets routed       markers against round   minutes
=============================== ======== ================= ======================= =========
1 (36b6bce)                     0, 1     31                3                       32
2 (36b6bce)                     0, 1     3 (changed only)  6                       32
1 (574f811)                     0        31                149                     16
2 (574f811)                     0        60 (with held)    893                     17
1 (b20afd5)                     0, 1     31                3                       31
2 (b20afd5)                     0, 1     5 (2 held)        5                       30
=============================== ======== ================= ======================= =========

Each attempt also reported 1,190 to 2,380 markers between held nets only: M1 and M2 spacing between
clock-root nets with a non-default rule and the VSS rails, which the full route had left clean. The
router cannot move special wiring, so these stand-in markers are not fixed and cost each pass after
the first about 13 minutes; clearing the held nets' non-default rule did not remove them on gcd.
The three markers of the first attempt were two M2 shorts between a new clock net and a held net
(port_delay_4 with _011785_, delaynet_10_clk with clknet_leaf_21_clk) and one V3 cut spacing on
delaynet_25_clk: a new buffer's pin lies under a held wire. Routing only the three changed nets
again made it worse (6), so the held nets that such a marker names are now routed again with them
(574f811). With one pass an attempt the markers grew from 149 to 893, and that run was stopped
(b20afd5 goes back to two passes an attempt, with the held neighbours routed again). That run repeated
the first attempt exactly (3 markers, naming 5 nets), and its second attempt, on those 5 nets, left 5
markers. It wrote eco_clocks.odb with them; the 77,086 held nets came back unchanged.

So the held-wiring route does not close the last markers where a new cell's pin lies under an old
wire: in two tries its second attempt did not fall below the first. The clock round's database is
not judged, and the repair round has not run. Next: route those nets with their whole neighbourhood
(every net with a shape in the new cell's box) in the second attempt, or give the change stage a full
detailed route, which on run 09's database would take about as long as its first route (1 h 20 min).
