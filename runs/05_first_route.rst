Frozen RTL to the detailed route
================================

The run is `make handoff` on the frozen RTL, with the flow of commit 938dd92 through placement,
of commit 2cf5e7d for the clock tree and global route, and of commit 4ecb6af for the detailed
route, on six threads. It reached the second pass of the detailed route when the working session
ended, so no whole sign-off run of the routed design exists yet.

Clock tree
----------

The SRAM clock buffers are now driven from the tree net whose timed arrival, with an estimate of
the buffer and its wire, comes nearest the mean register arrival. The first try of this run, with
the nearest register leaf as in run 04, clocked the SRAMs at 465 to 592 ps against a mean of
368 ps at SS, because 700 fewer ungated flops had left that tree thin.

================================== =============== ===============
figure                             run 04          run 05
================================== =============== ===============
setup WNS at SS before repair      -99.2 ps        -176.1 ps
setup WNS / TNS at SS after repair -7.5 / -32.2    -38.9 / -49.4 ps
hold WNS at FF after repair        +1.4 ps         +10.1 ps
hold buffers                       2,507           486
SRAM clock arrival at SS           not measured    366 to 392 ps
register latency at SS             311 to 487 ps   276 to 487 ps
area after the tree                19,953 um2      19,846 um2
================================== =============== ===============

The setup miss left after repair is one path, from ``result_ready`` to the enable of the clock
gate of the result output register, whose clock arrives early because the gate drives its own
subtree:

::

  Startpoint: result_ready (input port clocked by clk)
  Endpoint: result_out.output_gate.gate
                               -39.2   slack (VIOLATED)

Global route
------------

The global route needed 9 extra iterations and ended with no overflow (951,263 um of wire), where
run 04 had not converged in 101. Before repair it read setup -64.7 ps and hold -0.9 ps on its own
parasitics, and repair reached +0.1 ps and +10.0 ps with 60 buffers, 246 resized cells and 165 hold
buffers.

Detailed route
--------------

The detailed route starts from a fresh global route of the repaired placement (951,263 um, no
overflow, 1.2 minutes). Its first pass took 71 minutes on six threads and 26 GB, and left
31,248 markers on 810,653 um of wire and 987,491 vias, most of them end-of-line keep-outs and
shorts on M2:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    417      0    438      0      6      0     44      0
  EOL                  0      0   1940      0    375      0    252      0     28      0      6      0      0
  Metal Spacing      166      0    737      0   1946      0    932      0    227      0     99      0     10
  Recheck             12      0   3278      0   2279      0    973      0    294      0     90      0     32
  Short                0      1   2384     71    411     14    824     66    291      7     67     12     26
  eolKeepOut           0      0   9939      0   1237      0   1167      0    129      0     18      0      3

The route was in its second pass when the session ended. A first attempt of the stage failed at
once on the deprecated layer options of detailed_route, which set_routing_layers replaces.

Function of the netlist
-----------------------

The netlist does not change from the global route to the final database. On the global-route
database, `signoff run --only size,structure,crossings,gatesim,equiv,rtl` passed all six checks
(equiv in 2 minutes, gatesim in 8, rtl in 10.5). The project's own checks on the same netlist:

============================================ ===================================================
check                                        result
============================================ ===================================================
scan shift, 9 chains at 100 MHz              PASS, 2,907 cycles, 0 wrong bits
four-state reset, 40 ns rst_n                PASS, readies at clk cycle 259, 1,117 samples
idle / full standard-cell power              11.60% (limit 15%), without parasitics
quarter / full standard-cell power           34.27% (limit 40%), without parasitics
Vt mix of 75,473 functional cells            LVT 83.85%, SLVT 0.43%, RVT 15.72%
============================================ ===================================================

The run's power figures at TT, without parasitics, are 10.05 mW of standard-cell power at full
load (14.52 mW for the six macros), 1.17 mW at idle and 3.44 mW at quarter load. The root clock
tree is 0.66 mW (56%) of the idle figure. Each own check was also seen to fail on its bad
inputs: a missing idle window and a stripped activity file for the power script, an SLVT share of
35% and a cell of unknown flavour for the Vt mix.

Next run
--------

The detailed route restarts from the run's global-route database. The ``result_ready`` path
arrives at the output clock gate's enable at 1,325.5 ps, against a gate clock at 224.5 ps, which is
170 ps ahead of the 394.5 ps that the input budget counts from, and the ICG's setup of 79 ps. A
delay on that gate's clock moves its output registers too, so the output budget and the
port-register skew are to be read at sign-off before either a clock-side or an RTL fix is chosen.

Not run
-------

Detailed routing did not finish, so fill, the GDS, extraction, the hand-off views and every
sign-off check after placement but the function checks above are still to run: timing in both
modes at the slow and fast corners, clocks and port skew, electrical rules, power, IR drop, DRC,
LVS and antennas. The power ratios and the Vt mix have not run on a routed netlist with SPEF.
runs/signoff.csv is not written yet.
