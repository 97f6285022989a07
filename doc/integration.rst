===================================
nabeul-agg integration notes
===================================

nabeul-agg is one of the sixteen statistical moment aggregation units of the data-analytics
accelerator. It is a flat ASAP7 block of 261.90 × 130.95 um with six fakeram_256x128 macros,
built for 850 MHz at SS (0.63 V, 100 C), with hold also constrained at FF. The ports, registers and timing
rules are given in the *nabeul-agg interface*, and the design in the *nabeul-agg specification*.

Clocks
======

``clk`` is the accelerator's core clock (1.176 ns), and the block's pass-through and its three
valid/ready ports are timed against it. ``ring_clk`` is the 10 ns clock of the register ring and
is asynchronous to ``clk``. In scan shift both clocks run at 100 MHz. Both clock pins are on the
north edge above the centre, and the root buffer of ``clk`` sits at the centre of the block.
Every port budget is measured from the mean arrival of its clock at the block's registers, so the
chip's clock tree should deliver ``clk`` to the block pin with the latency that its neighbours'
budgets assume. The mean arrivals from the clock pins, on run 10's final database, are:

============ ========= ========= =========
clock        SS        TT        FF
============ ========= ========= =========
``clk``      362.1 ps  264.9 ps  211.1 ps
``ring_clk`` 207.0 ps  149.6 ps  118.4 ps
============ ========= ========= =========

The registers on port paths lie within 55.1 ps of the mean at SS, 46.3 ps at TT and 42.4 ps at FF, against the 58.8 ps
that sign-off allows.

The block is constrained with 35 ps of setup and 8 ps of hold uncertainty on both clocks, a 5%
derate early and late on every path, and 10% on the macros. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs loaded with 10 fF.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` resets the ring node. Both pins are active low and
may change at any time, because each is synchronized inside the block. Each must be held for its
minimum length (*nabeul-agg interface*, section *Resets*). The chip may reset either domain alone.
At power-up both are asserted together, and ``rst_n`` must then stay low for at least four
``ring_clk`` cycles (40 ns), so that the ring reset reaches the ring node before the core leaves
reset.

The result sink must be reset with ``rst_n``. A core reset can cut a result packet short without
``result_last``, and a sink that keeps its own packet state would then misframe the next packet.
The sender of partial states needs no such care, because the merge collector resynchronizes on
``merge_last``.

The pass-through has no reset. Its valid and credit flops are cleared by the accelerator's reset,
because the scanner holds ``pass_in_valid`` and the writer holds ``pass_credit_in`` low for at
least two ``clk`` cycles during it. Neither ``rst_n`` nor ``ring_rst_n`` touches the bus, so the
unit can be reset while the bus carries traffic. In a four-state simulation the pass-through
outputs are unknown until those two cycles have passed.

After ``rst_n`` the unit clears its table for 256 cycles and waits for SEED from the ring node
before it raises ``record_ready`` and ``merge_ready``. While ``ring_rst_n`` is held, this wait does
not end.

Ring position
=============

The block is one node of the daisy-chained register ring. It registers every frame for one
``ring_clk`` cycle and carries no address of its own. The ring master reaches it by the hop count
of the frame, which is the number of nodes between the master and this unit, so the unit's
position in the chain is set by the chip's ring wiring alone. A chain of sixteen units adds sixteen
cycles to a round trip. ``ring_in_valid`` and ``ring_in_frame`` come from the previous node and
``ring_out_valid`` and ``ring_out_frame`` go to the next, each with a budget of 4 ns.

Pins and layers
===============

======= ======= =====================================================================
edge    pins    content
======= ======= =====================================================================
west    559     record and merge inputs and readies, pass-through in, ``pass_credit_out``
east    399     result outputs and ``result_ready``, pass-through out, ``pass_credit_in``
north   122     ring, clocks, resets and scan
======= ======= =====================================================================

The west and east pins are on M4 and M6, and the north pins on M7. Signals inside the block
use M1 to M7, and M8 and M9 carry power only. The pass-through enters at the west and leaves at
the east after exactly two ``clk`` cycles, and its neighbours sit across the die, so its 640 ps
outside budget on each side is the chip's to meet.

Port timing
===========

The budgets are given in the *nabeul-agg interface*, section *Ports*. The table gives the worst
slack of each port group inside the block at each corner, with those budgets applied outside it
(``make check-views`` on run 10's final database, functional mode). ``rst_n`` and ``ring_rst_n`` are
bounded by a maximum delay and have no hold check, and the scan ports are timed in shift mode only.

=================== === ==== ======== ======= ======== ======= ======== =======
group               dir bits SS setup SS hold TT setup TT hold FF setup FF hold
=================== === ==== ======== ======= ======== ======= ======== =======
``merge_last``      in  1    +439.1   +77.3   +515.5   +46.5   +557.2   +29.9
``merge_ready``     out 1    +386.4   +244.2  +471.8   +168.2  +520.9   +124.8
``merge_valid``     in  1    +151.2   +236.7  +311.7   +163.5  +395.9   +120.9
``pass_credit_in``  in  1    +120.8   +180.8  +247.5   +119.4  +315.9   +85.8
``pass_credit_out`` out 1    +328.8   +145.6  +379.6   +100.5  +410.4   +74.0
``pass_in_valid``   in  1    +33.1    +260.0  +185.1   +176.2  +266.9   +130.0
``pass_out_valid``  out 1    +333.5   +142.5  +379.1   +100.5  +406.9   +76.2
``record_ready``    out 1    +328.8   +236.9  +413.0   +165.8  +460.7   +123.1
``record_valid``    in  1    +164.9   +279.8  +300.6   +191.7  +372.9   +140.7
``result_last``     out 1    +341.9   +183.9  +408.0   +121.5  +446.3   +86.4
``result_ready``    in  1    +5.0     +142.7  +136.8   +108.8  +211.6   +92.1
``result_valid``    out 1    +189.2   +312.3  +299.1   +212.0  +361.4   +154.8
``ring_in_valid``   in  1    +4850.5  +45.9   +5186.9  +28.2   +5383.4  +18.6
``ring_out_valid``  out 1    +5803.0  +136.0  +5856.7  +88.2   +5883.1  +63.6
``ring_rst_n``      in  1    +5578.8  --      +5698.5  --      +5771.0  --
``rst_n``           in  1    +69.2    --      +223.3   --      +310.8   --
``merge_data``      in  128  +343.7   +65.2   +452.9   +37.8   +510.1   +21.6
``pass_in_data``    in  256  +227.8   +71.9   +314.7   +43.8   +362.4   +28.2
``pass_in_side``    in  8    +247.1   +76.2   +328.8   +47.2   +373.3   +31.4
``pass_out_data``   out 256  +298.5   +134.6  +362.7   +90.9   +399.6   +66.7
``pass_out_side``   out 8    +307.6   +130.5  +368.2   +88.7   +403.5   +65.3
``record_key``      in  32   +328.5   +95.2   +417.6   +62.1   +467.4   +43.7
``record_x``        in  64   +329.6   +95.2   +418.4   +62.1   +468.1   +43.6
``record_y``        in  64   +320.8   +88.9   +411.9   +57.5   +462.7   +40.0
``result_data``     out 128  +357.5   +86.0   +422.5   +53.9   +460.2   +35.8
``result_kind``     out 2    +277.2   +241.2  +355.6   +167.3  +400.4   +126.7
``ring_in_frame``   in  48   +4744.6  +43.8   +5119.2  +25.0   +5335.5  +13.9
``ring_out_frame``  out 48   +5725.8  +119.2  +5809.4  +78.6   +5848.0  +58.4
``scan_in``         in  9    +312.9   +33.8   +377.7   +28.2   +416.6   +21.9
=================== === ==== ======== ======= ======== ======= ======== =======

The least hold slack at the ports is 13.9 ps at FF, on ``ring_in_frame``, and 21.6 ps on a
``clk`` port (``merge_data``). Hold inside a block timed flat at the chip has read 4 to 6 ps worse
than the block alone, so that margin covers flat timing.

The Liberty models stand for the block without an input driver, since the chip drives the pins
with its own cells and times their delay into the models' pin capacitances. Timed so, each model
agrees with the block within 1.8 ps at every port group and corner (run 12). The table above keeps
sign-off's BUFx4 driver, so it reads input setup 11 to 18 ps lower at SS than a model does with no
driver, and input hold up to 10 ps higher.

The models' setup and hold checks hold the block's 5% derates, since a top's derates reach a
model's delay arcs and not its checks; the clock-to-output arcs are nominal, and the chip's derates
apply to them as to any cell. Each output has two clock-to-output arcs from its clock, the latest
and the earliest; the earliest carries the SDF condition ``earliest`` and no ``when``, so both are
always active, and setup takes the one and hold the other. The setup arcs of ``rst_n`` and
``ring_rst_n`` leave the synchronizers' clock latency out, so the chip should bound both pins as
the block's functional-mode constraints do, with ``set_max_delay -ignore_clock_latency`` (one
``clk`` period for ``rst_n``, one ``ring_clk`` period for ``ring_rst_n``).

Power
=====

The supply pins are the M9 straps of VDD and VSS. The chip connects its own grid to them from
above.

======= ========== ========= ======= =====================================
layer   direction  width     pitch   first straps from the die's corner
======= ========== ========= ======= =====================================
M9      vertical   1.6 um    16.2 um VSS at x = 4.74 um, VDD at 7.94 um
M8      horizontal 0.544 um  16.2 um VSS at y = 5.268 um, VDD at 7.412 um
======= ========== ========= ======= =====================================

Each position is the strap's west or south edge.

Static IR drop inside the block is held below 3% of 0.63 V on each rail, measured from the
M9 pins with each macro counted at 5 mW. Run 10's final database drops 1.10% on VDD and 1.23% (8.6 mV) on VSS. The drops of the chip grid and of the block add, so the
chip's own share of its IR-drop limit must be met at the block's M9 pins.

With no records, the arithmetic, the in-flight table and the pass-through data flops are
clock-gated and the macros are disabled. The clock tree and the pass-through valid and credit
flops keep running.

Scan
====

The block has nine chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``.
``scan_enable`` and ``test_mode`` are held at 0 in functional mode and at 1 during shift, where
``test_mode`` bypasses the reset synchronizers so that both resets act at once. Every
``scan_out`` is gated by ``scan_enable``, so it is 0 in functional mode. Every scan flop is SDFHx1,
which has only an inverting output, so a chain inverts its data when its length is odd.

Hand-off views
==============

The repository's Makefile builds every view from a clean checkout and the installed tools.

============================ ==================================================================
view                         content
============================ ==================================================================
GDS                          layout of the block, with the macros and cells from the ASAP7 kit
LEF                          abstract with the outline, pins and routing blockages
Liberty                      timing model of the block at SS, TT and FF, one corner a session
netlist                      final Verilog netlist after routing and ECOs
SPEF                         extracted parasitics, one file for each corner
SDC                          constraints of the functional and scan shift modes
============================ ==================================================================

The SRAM Liberty of the kit is typical only. Every figure that rests on the macros (their timing
at SS and FF, the power reports and the IR drop) is an estimate, and the block's Liberty model
carries the same caveat.
