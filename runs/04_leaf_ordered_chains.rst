Leaf-ordered chains and the south-west overflow
===============================================

The run took the placed database of run 02's flow at commit 68aa80d through the clock tree stage
of commit 81376d0 and into global routing, with six threads. It was stopped after 50 minutes of
global routing, and a power estimate on its clock tree netlist led to the clock gating of commit
f478bb8.

Clock tree
----------

Each SRAM now has a BUFx8 beside its clock pin, driven from the nearest register leaf net, and
the nine chains are stitched again after the tree, leaf by leaf. Two first attempts were stopped
in timing repair. With ``test_mode`` free, its reset bypass made every reset a path from a clk
input, and ``ring_node.ignored[31]`` read -787.7 ps. With ``scan_enable`` timed as a 530 ps clk
input, the clock gates' SE pins read -274.3 ps. The stage now holds ``test_mode`` at 0 and gives
``scan_enable`` a 6 ns bound with no hold check, as both sign-off modes hold it constant.

================================== =============== ===============
figure                             run 03          run 04
================================== =============== ===============
setup WNS at SS before repair      -116.9 ps       -99.2 ps
setup WNS / TNS at SS, placed      -7.5 / -51.3    -7.5 / -32.2 ps
hold WNS at FF                     +5.3 ps         +1.4 ps
hold buffers                       7,327           2,507
clk register latency at SS         318 to 427 ps   311 to 487 ps
area after the tree                20,403 um2      19,953 um2
================================== =============== ===============

The mean register arrival at SS is 382 ps (placement parasitics). The pass-through input flops
arrive at 401 to 451 ps and the record and merge pin flops at 343 to 396 ps.

Global route
------------

The global route ran 101 extra FastRoute iterations in 50 minutes without converging, where the
placed design had needed six. A route of the same database with five congestion iterations left
77 overflows (M2 26, M4 27, M6 24), all but four in the 20 x 40 um at the south-west corner:

::

  violation type: Horizontal congestion
        srcs: net:_011820_ ... net:pass.first_data\[183\] ... net:pass_in_data[108]
        comment: capacity:16 usage:17 overflow:1
        bbox = (4.5600, 9.1200) - (5.1300, 9.6900) on Layer -

1,286 of the 2,507 hold buffers stand in that corner, between the 559 west pins, which the banks
confine to the lowest 45 um of the edge, and the input registers. The input budgets have a
minimum of 0 ns from the mean arrival, so every input whose register is clocked at or after the
mean needs several BUFx2 at FF.

Power estimate
--------------

The clock tree netlist was simulated on the bench runs workload, idle and quarter, and its power
taken at TT without parasitics (flow/scripts/power_ratio.py). Idle standard-cell power was 21.2%
of full load, against 15%, and quarter load 41.2%, against 40%. 55% of idle power was the root
clock tree and 36% the 920 flops without a clock gate, led by the status counters (192 flops),
the in-flight table's keys and counts (320) and the seed and operation registers.

Next run
--------

Commit f478bb8 puts about 700 of the ungated flops behind clock gates. Commit 938dd92 lets hold
repair use the kit's HB delay cells, which give one cell where buffers needed three to five, and
spreads the pass-through stages over 20 um of height like their pins. The outline is frozen at the
same time, so the next run starts from synthesis.

Not run: detailed routing and every sign-off check after placement.
