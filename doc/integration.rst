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
budgets assume.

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
M9 pins with each macro counted at 5 mW. The drops of the chip grid and of the block add, so the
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
Liberty                      timing model of the block at SS and at FF
netlist                      final Verilog netlist after routing and ECOs
SPEF                         extracted parasitics, one file for each corner
SDC                          constraints of the functional and scan shift modes
============================ ==================================================================

The SRAM Liberty of the kit is typical only. Every figure that rests on the macros (their timing
at SS and FF, the power reports and the IR drop) is an estimate, and the block's Liberty model
carries the same caveat.
