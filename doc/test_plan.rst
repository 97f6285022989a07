======================
nabeul-agg test plan
======================

nabeul-agg is verified at its ports against the reference model in model/. One self-checking
testbench (tb/nabeul_agg_tb.sv) drives the top level from scripts that the model writes
(``python3 model/gen_vectors.py`` writes tests/cases/NAME.hex), and each run is named by its
``+test`` argument. The bench never reads inside the design, so the same runs serve the RTL and
both netlists.

In every run the bench checks the following:

* every result beat against the model, each packet kind in its own order, with ``result_kind``
  constant over a packet and ``result_last`` on its last beat only,
* a result beat held stable until it is taken,
* ``record_ready`` and ``merge_ready`` at 0 from the fourth ``clk`` edge of a core reset until the
  256-cycle clear is over, and ``result_valid`` at 0 in reset,
* every pass-through beat and credit exactly two ``clk`` cycles after it entered,
* every ring frame one ``ring_clk`` cycle after it entered, with reads and writes of this node
  checked against the model, and no frame while the node is in reset,
* ``scan_out`` at 0 while ``scan_enable`` is 0.

Both resets are held from time 0 at their minimum length (40 ns each, *nabeul-agg interface*,
section *Resets*) at the start of every run, from the state in which the simulator starts.
Sign-off runs the bench on the RTL, for coverage and for mutants, and on the synthesized and the
final netlist from three random starts and from all ones.

Runs
====

=============== ==============================================================================
run             content
=============== ==============================================================================
arith           same key back to back, special, tiny, huge and cancelling operands, colliding
                keys, partial states with special fields and every count bit, misframed streams,
                finalize walks, adder sticky boundaries, correlation with m2 = 1e-160
alternate       both inputs saturated with operations that spill, so that their order shows
backpressure    ``result_ready`` low for long stretches, records and partial states waiting
                at a finalize command, and a walk over 12 occupied slots with ``result_ready``
                held low, which must wait for room in the result buffer
seed            SEED written in every ring cycle around records, merges and a walk
ring            frames for other nodes, back-to-back accesses, pending bits, IGNORED
core_reset      ``rst_n`` in each cycle of the issue frame, in each phase of a SEED and a
                COMMAND crossing, and at random points of mixed traffic
merge_reset     ``rst_n`` after each beat of a partial state, and a misframed stream first
ring_reset      ``ring_rst_n`` in each ring cycle of a SEED and a COMMAND crossing, in
                mid-traffic, and both resets together
reset_sweep     scan shift followed by reset, and resets in each cycle of the transfers that
                follow a core reset, alone and together, at the minimum length
workload        2,500 records at full rate, measures cycles per record and gives full-load
                activity
quarter         600 records at a quarter of the full rate, gives quarter-load activity
idle            6,000 idle cycles, gives idle activity
=============== ==============================================================================

The unit benches in tests/unit cover the adder, the multiply-add, the divide and square root unit
and the integer conversion against the model, the ring node with its crossings, and the
pass-through. ``make model-test`` runs the model's own self-test.

Requirements
============

==================================================== ================================================
requirement                                          covered by
==================================================== ================================================
bit-exact binary64 with subnormals flushed           ``arith`` and every result of every run, the
                                                     unit benches of the arithmetic
records for one key back to back without stall       ``arith``, ``workload``
one record per issue interval (N = 8)                ``workload``, 8.000 cycles per record
spills of records and partial states                 ``arith``, ``alternate``, ``backpressure``
merge by Chan's formula, count 0, framing            ``arith``, ``merge_reset``
finalize walk and the work waiting at its command    ``arith``, ``backpressure``, ``seed``, ``ring``
arbitration between records and merges               ``alternate``
result port held back (DR2)                          ``backpressure``
seed rule (DR1)                                      ``seed``
ring registers and pending bits (DR4)                ``ring``, the ring unit bench
pass-through two cycles in every state (DR3)         every run, the pass-through unit bench
correlation for tiny m2 (DR11)                       ``arith``
idle, quarter and full-load activity                 ``idle``, ``quarter``, ``workload``
no control output unknown after reset                four-state reset simulation (below)
no output unknown through resets in mid-traffic      four-state traffic simulation (below)
scan chains shift every flop                         scan shift simulation of the final netlist
==================================================== ================================================

Resets
======

The minimum length is 40 ns for either reset at the functional clock rates. Every reset in the
table is applied at that length unless the row says otherwise, and the records and partial
states after it are checked against the model.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requirement
     - covered by
   * - ``rst_n`` alone in mid-traffic
     - ``core_reset``, at random points of records at full rate, merges and a random
       ``result_ready``, and in each cycle of the issue frame with same-key records in flight.
       ``merge_reset`` after each beat of a partial state.
   * - ``ring_rst_n`` alone in mid-traffic
     - ``ring_reset``, while records and merges stream and ring frames arrive in every cycle.
   * - an access in the first cycle after ``rst_n``
     - ``core_reset``, ``merge_reset`` and ``reset_sweep`` offer records and beats a few cycles
       after the pin rises, during the clear, so the first edge with the readies at 1 takes them.
   * - an access in the first cycle after ``ring_rst_n``
     - ``ring_reset`` reads STATUS in the first ``ring_clk`` cycle that the node handles (0x9
       expected) and writes COMMAND in the next (ignored and counted).
   * - both resets together
     - The start of every run. ``ring_reset``, with the ring reset 0 and 17.3 ns after the core
       reset. ``reset_sweep``, with it 0, 1.3, 4.1, 7.7 and 9.4 ns after, in mid-traffic.
   * - from a random start state
     - The start of every run (random initial values on the RTL, three random starts and all
       ones on each netlist in sign-off). ``reset_sweep`` after a scan shift. The four-state
       reset simulation, from an unknown state.
   * - ``rst_n`` in each cycle of a ring-to-core transfer
     - ``core_reset``, 0 to 63 ``clk`` cycles after a SEED write in steps of 3 and after a COMMAND
       write in steps of 6. ``reset_sweep``, 0 to 127 cycles after the core leaves reset in steps
       of 1, which spans the SEED that the ring sends again.
   * - ``rst_n`` in each cycle of a core-to-ring transfer
     - ``reset_sweep``, 0 to 127 ``clk`` cycles after the core leaves reset, which spans the first
       status transfers.
   * - ``ring_rst_n`` in each cycle of a ring-to-core transfer
     - ``ring_reset``, 0 to 7 ``ring_clk`` cycles into a SEED and a COMMAND crossing.
       ``reset_sweep``, 0 to 13 ring cycles after the core leaves reset.
   * - ``ring_rst_n`` in each cycle of a core-to-ring transfer
     - ``reset_sweep``, 0 to 13 ring cycles after the core leaves reset.
   * - no in-flight entry survives a reset after a scan shift (DR5)
     - ``reset_sweep``, below.

A SEED reaches the core 40 to 100 ``clk`` cycles after a core reset ends, and a crossing returns to
idle within eight edges of each clock, so the sweeps of 128 ``clk`` cycles and 14 ``ring_clk``
cycles cover both transfers. Each reset in the sweeps falls at a random point within its cycle.

Scan shift and reset
--------------------

``reset_sweep`` issues same-key records and three partial states, then stops the inputs and
shifts for 100 cycles at 10 ns with ``test_mode`` and ``scan_enable`` at 1 and random
``scan_in``. In two cases ``ring_clk`` is held low, so only the core chains move, and ``rst_n``
follows alone. It is held for 40 ns after ``ring_clk`` has resumed, because the ring node must
see the core side return to idle. In the other two cases both clocks run, and both resets follow
at their minimum length. A new key in the slot of the records in flight must then claim the slot,
and the old key must spill, so that an entry that survived would show as a wrong spill or a wrong
statistic.

The shifted state is arbitrary, so the result checks pause from the start of the shift until the
core reset has acted, and the ring checks likewise when the ring chain is shifted. The
pass-through checks pause while ``scan_enable`` is 1 and for two cycles after. The RTL has no
scan chains, so on it the shift only opens every clock gate and bypasses the reset synchronizers.
The flops are shifted with random data only in the final netlist, where 100 cycles give each
chained flop the value of the flop 100 places before it or a random bit.

Gate-level reset check
----------------------

The four-state simulation (tests/gate/run_gate.py, ``make gate-reset``) holds both resets for
their minimum length from an unknown state, with every valid input at 0 and ``result_ready`` at 1.
Every control output must be known and idle in every ``clk`` and ``ring_clk`` cycle of the next
1,000 ``clk`` cycles, and both readies must rise. It runs five times, with the first ``ring_clk``
edge at 0.9, 3.4, 6.3, 8.8 and 9.9 ns, which spreads the ring reset over one ring period against
the core reset. The run at 6.3 ns keeps the data inputs at 0, and the other four leave them
unknown.

The four-state traffic simulation (tests/gate/reset_traffic_tb.sv, ``make gate-traffic``) starts
the final netlist from an unknown state with both resets at their minimum length, and then sends
records, partial states, pass-through beats with random credits, ring reads and writes, and a
result port held back in a random quarter of the cycles. In that traffic it pulls ``rst_n`` alone
low for its minimum length after the fourth record, then ``ring_rst_n`` alone during ring reads,
then both together right after a COMMAND write. After the last reset it sends 41 records (one of
them a record spill) and two partial states, writes COMMAND and waits for the walk. From the first
release of ``rst_n`` on, every control output must be known at every ``clk`` and ``ring_clk``
sample, and ``result_data``, ``pass_out_data`` with ``pass_out_side`` and ``ring_out_frame`` in
every cycle whose valid is 1. The registers read over the ring after the walk must be known, the
walk must send at least the ten occupied slots, and one record spill must leave. It runs with two
seeds of the bench's generator. It checks known values only: the result values are checked by the
bench and by gatesim. ``make test-gate-traffic`` makes the ``x`` of one record after the last reset
unknown and passes only if the simulation then reports unknown result data.

Gaps
====

* A mutant that inverts ``scan_enable`` at the test pin of the merge input register's clock gate
  survives. In ``func`` it keeps that gate open, so the pin registers load in every cycle, but the
  skid buffer reads them only at the edge after an accepted beat, when both hold that beat. In
  ``shift`` the RTL and the netlist differ, and a reset follows every shift. No port shows the
  difference, and a check of the registers themselves would have to read inside the design, which
  the bench does not do.
* The four-state traffic simulation runs one order of the three resets, each at one point of the
  traffic, and sends no SEED write. The reset cases at every cycle of a transfer are simulated in
  two states only.
* The shift in the bench has no delays, so shift timing rests on the timing sign-off of the
  ``shift`` mode.
