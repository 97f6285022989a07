Grid via stacks, repair margins and the change stage
=====================================================

Run 08 answers run 06's sign-off misses at their causes in the flow. The power grid is judged on its
own before any routing, the global-route stage repairs with margins on the guides that the detailed
router then follows, and a new change stage repairs the routed database on its extracted
parasitics. The change stage was first tried on run 06's routed database, which was still in the
build cache. The new grid, placement, tree and global route ran with the flow of commit 81cf664; the
routed design of run 08 is not done yet.

Power grid
----------

A via stack from M8 down to M5 gives its M6 and M7 pads the height of the M8 strap, across the
preferred direction of M6 and M7. With run 06's 1.6 um straps the M6 pads were 1.536 um tall, and
the deck allows 640 nm (M6.W.2). The V7 cuts at both ends of each 21-cut column were enclosed by M7
on fewer than two opposite sides (V7.M7.EN.1). The M8 straps are now 0.544 um wide, the widest M6
width in the deck's table below 640 nm, at the same 16.2 um pitch. Each of the 773 stacks then has
7 cuts at 78 nm on V5, V6 and V7, and every stack uses the same three via definitions
(VIA56_7_1_78_78, via6_7_120_544_7_1_78_78 and via7_8_120_544_7_1_78_78, read from the grid-only
database). A stack blocks about 10 M6 tracks instead of 25.

`make grid-check` removes the unplaced cells from the grid database, streams the rest (grid, macros
and taps) and runs sign-off's drc on it. A second variant, 1.6 um straps with the M5-to-M8 vias
limited to 6 rows, was also clean, and was not taken because it keeps the wide M6 blockage.

============================= ============ ============== ==========================================
grid                          windows      M6.W.2         V7.M7.EN.1
============================= ============ ============== ==========================================
run 06 (1.6 um straps)        default 76   195            49
0.544 um straps               default 76   0              0
0.544 um straps               --seed 2     0              0
============================= ============ ============== ==========================================

Each drc run judged 76 of the die's 378 windows and took 15 to 21 minutes on two threads. The
windows that neither draw picked were not judged, but every stack in them uses the same three via
definitions. The grid's IR drop is judged only on the routed design, which is the next run.

Global route
------------

The stage now sets the layer adjustments that the detailed router needs (M2 0.5, M3 0.35), repairs
slew with a 20% margin, setup with 60 ps and hold with 10 ps on global-route parasitics, routes the
repaired placement afresh and writes those guides. Placement and tree are run 06's (the same
scripts give the same cells; the tree stage reads -38.9 ps setup and +10.0 ps hold with 486 hold
buffers, as before).

========================= ================ ================ ===================================
point                     setup WNS        setup TNS        hold WNS
========================= ================ ================ ===================================
before repair             -60.9 ps         -9.13 ns         -3.8 ps
after repair, new route   +26.5 ps         0                -0.4 ps
========================= ================ ================ ===================================

The repair inserted 196 buffers and 179 hold buffers, upsized 279 cells and swapped 2,152 to a
faster threshold voltage. The fresh route has no overflow, with M2 at 54.2%, M3 at 47.7%, M4 at
51.1%, M5 at 18.0%, M6 at 50.2% and M7 at 2.4% of their capacity.

Change stage, tried on run 06
-----------------------------

The stage was run on a copy of run 06's routed database (eight threads, commit 291639c before its
last two fixes). Its own timing of the extracted wires agreed with run 06's sign-off at SS.

========================= ==================================================================
step                      result
========================= ==================================================================
extracted timing          setup -77.9 ps, TNS -1.705 ns; hold -9.6 ps (as sign-off: -77.9
                          and -1.705 at SS, -9.6 at FF)
shift-mode reset hold     3 endpoints within the 25 ps margin (core and ring synchronizer first
                          stages, entry_age[28]), 4 delay cells
slew                      48 buffers on 37 nets
setup repair              136 cells resized (102 Vt swaps, 34 upsized), 15 pin swaps; +10.1 ps
                          on the repair's own estimates, no failing endpoint
hold repair               38 hold buffers, +5.1 ps
incremental route         90 cells added, 515 nets routed again; 5,201 markers after the
                          first pass, then 1,408, 1,282, 4 and 0 after the fifth, in 2 h 58 min
                          at eight threads with a peak of 32.7 GB and 939,850 vias
========================= ==================================================================

The detailed route worked over the whole die, as long as run 06's whole route at twelve threads,
although 515 nets had changed. The routed result was then lost: the script had been edited while
the session was still reading it, and its last command came out as ``invalid command name
"_dir/eco.odb"``, so no database was written and the trial was not run through sign-off. A run
must read a copy of the scripts that stays unchanged until it ends.

The shift session of the flow timed rst_n against the core synchronizer 25 ps later than run
06's sign-off did (+14.9 against -10.1 ps at SS), because the two sessions take the input delay
from different reference registers. The margin for the reset endpoints is therefore 25 ps. The
changed nets carry no extracted parasitics during the repairs (EST-0027), so the repairs' own
figures are estimates until the stage's result is extracted again.

The trial counted every Vt swap as a changed cell, so those cells' nets lost their wires too, and
it moved no port register, because the step compared the mean arrival in ps with arrivals
converted twice. Both are fixed in the committed stage. The port-register step was then run
alone on the same extracted database:

============================ ============ =========================================== ==========
register                     before, ps   new clock                                   after, ps
============================ ============ =========================================== ==========
pass_credit_out              496.7        delaynet_24_clk, 2 delay buffers            325.4
pass_out_valid               442.9        delaynet_3_clk, 2 delay buffers             317.1
result_last                  435.8        clknet_1_1_0_clk_regs, 1 delay buffer       342.5
result_valid                 478.4        clknet_leaf_22_clk                          344.6
pass.first_valid             496.5        delaynet_25_clk, 5 delay buffers            358.7
pass.first_credit            443.2        clknet_leaf_20_clk, 1 delay buffer          313.2
record_in.pin_valid          460.2        clknet_leaf_5_clk                           not read
merge_in.pin_valid           470.6        clknet_leaf_6_clk                           not read
============================ ============ =========================================== ==========

The mean is 362.5 ps at SS, and the limit is 58.8 ps either way. The figures after the move have no
wire on the new clock nets, so they are early by the routed wire's delay.

The first try of the port-register step ran in the tree stage, on placement estimates. Several
registers had no leaf within 60 um near the mean, and it hung them on leaves 80 to 90 ps early,
so the step moved to the change stage, where the arrivals are extracted, and the tree stage is
run 06's again.

The committed stage was run once more on the same database up to its incremental global route,
without the detailed route. It added 109 cells (46 of them hold buffers, 11 delay buffers for the
port registers), resized 148 (118 Vt swaps) and marked 298 nets for routing, against 515 in the
trial. With every net then estimated from the global route, setup read +72.3 ps and hold
-47.3 ps. The new clock and delay nets of the moved registers carry no parasitics while the
repairs run, so the hold repair sees their registers too early, and the hold after the moves is
open until the stage's result is extracted.

Register tree
-------------

After run 08's tree the 322 ungated registers of ``clk_regs`` have a late-arrival mean of 368.7 ps
against 391.9 ps for the 11,428 other registers, but spread from 222 to 487 ps among themselves.
The root of ``clk_regs`` hangs behind seven delay buffers that the tree builder added (182 ps at
SS), and its latest leaves serve the entry_age registers and the port registers. The spread, not
the branch's mean, is the cost in hold buffers, and it is not balanced yet.

Not done
--------

Run 08 has not been routed. The change stage's trial routed clean but wrote no database, so its
result was not run through sign-off. Its detailed route costs as much as a whole route, which must
come down before the stage fits a session beside the main route. The router has no ECO mode of its
own, so the next try routes only the changed nets, with every other net's wiring held as special
wiring in a scratch session and spliced back afterwards. The grid's IR drop and the routed
design's drc are judged only in the next whole run.
