=========================
nabeul-agg specification
=========================

nabeul-agg is the statistical moment aggregation unit of the data-analytics accelerator, which
carries sixteen of them. It keeps, for each 32-bit key, the count, the means of two binary64
variables x and y, their sums of squared deviations and their co-moment. Records update a slot by
Welford's step, partial states from other units are combined by Chan's pairwise formula, and a
finalize command turns every occupied slot into means, population variances, correlation and a
regression line. The block is hardened flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with about
50,000 placed cells and six fakeram_256x128 macros. It has one level, ``nabeul_agg``, which is
also the top module.

What is seen at the ports and registers, including the hash and the outcome wherever requests
meet, is specified in the *nabeul-agg interface*.

Units
=====

================================= ===============================================================
module                            function
================================= ===============================================================
nabeul_agg                        top, port registers, unit wiring
agg_record_in                     record skid buffer
agg_merge_in                      three-beat collector, framing check and skid buffer
agg_issue                         frame counter, arbitration, seeded hash, result reservation,
                                  in-flight table, forwarding selects, clock-gate enables
agg_sequencer                     schedules of the update, merge and finalize steps, with operand
                                  and result routing
agg_slot_bank                     one bank of three ``agg_sram_256x128`` and its read register
agg_fp_add                        binary64 adder, 2 stages
agg_fp_fma                        binary64 fused multiply-add, radix-4 Booth array, 4 stages
agg_fp_divsqrt                    binary64 divide and square root, one operation per frame
agg_int_to_fp                     exact 32-bit count to binary64, combinational
agg_finalize                      slot walker and statistics beat assembly
agg_result_out                    result buffer and output register
agg_pass                          pass-through bus and credit, two stages each way
agg_ring_node                     ring frame decode and forwarding, SEED, IGNORED, pending bits,
                                  status copies
agg_cdc_handshake                 four-phase request and acknowledge crossing with held data
agg_status                        core counters and status snapshot
agg_clock_gate                    wrapper of ICGx1_ASAP7_75t_R
agg_sync                          two-flop synchronizer
agg_reset_sync                    reset synchronizer
agg_sram_256x128                  wrapper of fakeram_256x128
================================= ===============================================================

The package ``agg_pkg`` holds the adder and multiply-add latencies, the divider latency as a
function of the issue interval, and the constants used by the arithmetic units.

Clocks, resets and modes
========================

=========== ========= ========= ===========================================================
clock       func      shift     domain
=========== ========= ========= ===========================================================
clk         1.176 ns  10 ns     slot pipeline, arithmetic, ports, pass-through
ring_clk    10 ns     10 ns     ring node, SEED, IGNORED, pending bits, status copies
=========== ========= ========= ===========================================================

The clocks are asynchronous in both modes. Every clock carries 35 ps of setup and 8 ps of hold
uncertainty, and every path is derated by 5% early and late. In ``func`` ``scan_enable`` and
``test_mode`` are 0. In ``shift`` both are 1, both clocks run at 100 MHz, every clock gate is open
and both reset synchronizers are bypassed.

Each domain has its own active-low reset pin (``rst_n``, ``ring_rst_n``). ``agg_reset_sync``
synchronizes both its assertion and its release through three plain flops (DFFHQNx1), two
synchronizer stages and one more, which are kept out of the scan chains. It gives two active-high
outputs. ``reset_early`` follows the second stage and clears only ``record_ready`` and
``merge_ready``. ``reset`` follows the third stage and resets the rest of the domain one edge
later, so the readies are low at every edge at which the logic behind them is in reset. With
``test_mode`` at 1 both outputs follow the pin directly. All other flops use a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. Valids, state machines, counters and control
are reset, and data registers are not.

The minimum assertion of each reset is given in the *nabeul-agg interface*, section *Resets*. The
synchronizer takes up to four edges of its own clock to reset the logic, one of them for the
uncertain sample of an asynchronous pin. The other side of each crossing must then see the reset
side return to idle through its own two-flop synchronizer, which takes up to three edges of the
other clock. Hence ``ring_rst_n`` needs 3 ``clk`` cycles. ``rst_n`` needs 4 ``ring_clk``
cycles, one more than that, because at power-up both resets are asserted together and the ring
node's request flops are unknown until the ring reset has reached them, which takes up to four
``ring_clk`` edges. The core must not leave reset before then, or it samples an unknown request
and can start a SEED or COMMAND transfer of its own. A single edge in reset clears every reset flop, gated groups included, so the 8 ``clk``
cycles of ``rst_n`` cover the four edges of the synchronizer and leave the rest as margin.

After ``reset`` is released in the core, zeros are written to every word of both banks in 256
consecutive cycles, because no read is pending then. The ring node sends SEED again when a
status snapshot shows that the core has no seed loaded, and the inputs open once the clear and the
seed transfer are both done.

Slot table and memories
=======================

The 512 slots are addressed by the hash of the key and the seed in effect (*nabeul-agg interface*,
section *Hash*). Slot bit 8 selects the bank and bits 7:0 the word. Each bank is three
fakeram_256x128 macros behind ``agg_sram_256x128``, which together hold one 384-bit slot per word.

======= =============================== ==========
macro   bits 127:64                     bits 63:0
======= =============================== ==========
0       key tag (127:96), count (95:64) mean_x
1       mean_y                          m2_x
2       m2_y                            c_xy
======= =============================== ==========

The slot format is the partial-state format of the merge port. A count of 0 marks an empty slot,
and an empty slot holds zeros. The macros are single-port and write whole words, so a slot is
always written whole. A macro is enabled only in a cycle in which it is read or written. Read data
is captured in a register in the cycle after the read.

Issue frame
===========

Work issues in frames of N cycles, where N is the parameter ``ISSUE_INTERVAL`` of ``nabeul_agg``.
**N is 8.** The requirements allow 6 to 10. The mean loop with its two operand registers takes
8 cycles (section *Record schedule*), so the design accepts 8 to 10 and ``agg_issue`` asserts this
range. The value is the one whose expected placed cell count, including scan, repair and hold
buffers, comes nearest 50,000 at the first synthesis, and it is checked at the first placement. Elsewhere in this document the issue interval is written as N.

At most one operation issues in a frame: a record update, a merge or a finalize step. The frame
counter of ``agg_issue`` decides at offset N − 2, hashes the chosen operation's key with the seed
in effect at offset N − 1, for records and merges alike, and reads the slot at offset 0 of the next
frame. Each bank has one read cycle and one write cycle at fixed offsets in the frame, so a
write-back never meets a read.

Records follow a fixed modulo-N schedule, so consecutive records overlap in the arithmetic units
and the memories, and a record issues in every frame for any key pattern. Every record in flight
has an entry in the in-flight table with its slot index and its newest state. A record whose slot
matches an entry takes that state instead of the SRAM read data, and this covers the tag, the count
and every field. The forwarding select is registered one cycle ahead, so only a two-input
multiplexer lies on the loop.

A merge issues only when no record is in flight, and nothing issues until its write-back is done.
It runs its own microsequence on the adder, the multiply-add and the divider, and a finalize step
is exclusive in the same way. Forwarding therefore serves records only. An operation that ends
D cycles after its read lets the next one issue ceil((D + 3) / N) frames after its own issue.

============================ ====================================== ============ ===========
operation                    ends after (cycles from the read)      D, chosen N  frames
============================ ====================================== ============ ===========
record                       overlaps, one per frame                             1
merge                        L_div + 24                             41           6
partial spill                5                                      5            1
finalize step, empty slot    3                                      3            1
finalize step, occupied      F + L_div + 4                          65           9
============================ ====================================== ============ ===========

F is the input time of the correlation division, the later of 11 + N + L_div and 4 + 5N. The
divisions and square roots of a finalize step enter the divider N cycles apart, at 4, 4 + N,
4 + 2N, 4 + 3N, 4 + 4N and F, so the divider takes one operation per frame here too. The four
statistics beats are pushed in the four cycles after the last result, and the slot is written with
zeros in the first of them. A walk therefore takes 512 + 8k frames at the chosen N, where k is the
number of occupied slots.

Arbitration
-----------

At a frame boundary ``agg_issue`` chooses among a record at the head of the record skid buffer, a
partial state complete in the collector and a finalize step. A finalize in progress owns every
frame until the walk is done. When a record and a partial state both wait, the kind other than the
last issued record or merge wins, and the record wins the first tie after a reset. The winner
keeps its turn until the result reservation and, for a merge, the drain of the records in flight
let it issue. The outcomes seen at the ports are listed in the *nabeul-agg interface*, section *Where
requests meet*.

Finalize walk
-------------

A command that reaches the core closes both inputs through the registered readies. Records in the
record skid buffer and a partial state already complete in the collector still issue, under the
usual arbitration, and so does a partial state that the beats already taken complete. Once nothing
is queued or in flight, ``agg_finalize`` walks slots 0 to 511 in order with one finalize step per
slot, and every occupied slot is written back as zeros. A partial state of which only one or two
beats were taken stays in the collector through the walk. At the end of the walk the inputs reopen,
so the collector then receives the rest of that partial state, and a waiting seed takes effect at
the next frame decision.

Result reservation
------------------

The fixed schedule cannot stall an operation in flight, so space for its results is reserved at
issue. ``agg_issue`` keeps the number of beats reserved by operations in flight. An operation
issues only when the free entries of the result buffer, less the reserved beats, cover its worst
case.

================ ============ ==============================================================
operation        worst case   release
================ ============ ==============================================================
record           2 beats      3 cycles after the read if it updates, else beat by beat as
                              its spill is pushed 3 and 4 cycles after the read
merge            3 beats      3 cycles after the read if it merges, else beat by beat as its
                              spill is pushed
finalize step    4 beats      3 cycles after the read for an empty slot, else beat by beat
                              as its statistics are pushed
================ ============ ==============================================================

Seed rule
---------

The first seed that reaches the core after a core reset is loaded at once, because the table is
being cleared and the inputs are closed. A later seed is held as waiting. It takes effect at a
frame decision at which the clear is done, no slot is occupied, nothing is issuing or in flight and
no other seed arrives, and that decision issues nothing else. This holds right after every
finalize walk and whenever the table is empty and idle. Until then the old seed hashes every
operation, so one key never occupies two slots. A seed that arrives while another waits replaces
it.

Record schedule
---------------

A record's times are counted in cycles from its slot read, which is at frame offset 0. Every unit
samples its operands from a register that ``agg_sequencer`` loads one cycle earlier. With
A = L_div + 2, where L_div is the divider latency (section *Divide and square root*), the schedule
of ``agg_sequencer`` is as follows. The last column gives the values for the chosen N.

================================== ========= ================== ================ ==============
step                               unit      input              result           chosen N
================================== ========= ================== ================ ==============
decision                           issue     −2                                  −2
hash                               issue     −1                                  −1
slot read                          bank      0                  2                0, 2
tag compare, n + 1                 issue     2                                   2
spill beats or release             result    3 and 4                             3, 4
r = 1/(n + 1)                      divider   4                  4 + L_div        4, 21
dx                                 adder     A                  A + 2            19, 21
dy                                 adder     A + 1              A + 3            20, 22
mean_x'                            fma       A + 3              A + 7            22, 26
mean_y'                            fma       A + 4              A + 8            23, 27
ex                                 adder     A + N + 2          A + N + 4        29, 31
ey                                 adder     A + N + 3          A + N + 5        30, 32
m2_x'                              fma       A + N + 5          A + N + 9        32, 36
m2_y'                              fma       A + N + 6          A + N + 10       33, 37
c_xy'                              fma       A + N + 7          A + N + 11       34, 38
write-back                         bank      W                                   39
================================== ========= ================== ================ ==============

W is A + N + 12, or one more when that is a multiple of N, so the write never falls on the read
offset. At the chosen N the frame offsets (times modulo N) are 0 for the read and 7 for the write,
4 for the divider, 3, 4, 5 and 6 for the adder and 6, 7, 0, 1 and 2 for the multiply-add, so no
two records meet on a unit or a bank port. ex and ey wait N cycles beyond the means so that their
adder offsets do not fall on those of dx and dy. r returns in the cycle in which the mean operands
are loaded, which sets A.

The mean loop runs from the multiply-add result mean_x' of one record to the dx operand register of
the next record on the same slot, one frame later. It holds the operand register of the adder
(1 cycle), the adder (2), the operand register of the multiply-add (1) and the multiply-add (4),
8 cycles in all, so N cannot be lower than 8. At N = 8 the mean leaves the multiply-add in the
cycle in which the next record loads dx, and a registered select takes it straight from the
multiply-add output. At a larger N the new state passes through the next record's in-flight entry.
The loop of m2_x, m2_y and c_xy through the multiply-add alone and the count loop are shorter. The
four adder and five multiply-add inputs of a record alone would allow N = 6, so the loop sets the
limit.

A record holds its in-flight entry from its read to its write-back, so the table has
floor(W / N) + 1 entries, 5 at the chosen N. A record that spills pushes its two beats 3 and 4
cycles after the read and frees its entry at W like any other, so the schedule is the same for
every record.

Operation order
===============

The reference model and the RTL follow this order exactly, and every step rounds once. add, fma,
div and sqrt are the binary64 operations of the section *Arithmetic*, and int_to_fp converts an
unsigned 32-bit integer exactly. A negated operand has its sign bit flipped, so x − y is
add(x, −y).

Record
------

A record (key, x, y) meets the slot state (n, mean_x, mean_y, m2_x, m2_y, c_xy), which is all zero
for an empty slot. It spills if the slot is occupied by another key or n is 2^32 − 1. Otherwise:

#. r = div(1.0, int_to_fp(n + 1))
#. dx = x − mean_x and dy = y − mean_y
#. mean_x' = fma(dx, r, mean_x) and mean_y' = fma(dy, r, mean_y)
#. ex = x − mean_x' and ey = y − mean_y'
#. m2_x' = fma(dx, ex, m2_x), m2_y' = fma(dy, ey, m2_y) and c_xy' = fma(dx, ey, c_xy)
#. n' = n + 1 and the tag is the key

Merge
-----

A partial state B with count n_b of 0 is discarded. Otherwise B meets slot A (n_a, mean_ax,
mean_ay, m2_ax, m2_ay, c_axy). B spills if the slot is occupied by another key or n_a + n_b exceeds
2^32 − 1. An empty slot goes through the same steps with n_a = 0 and zero fields.

#. n_t = n_a + n_b in integer arithmetic
#. w = div(int_to_fp(n_b), int_to_fp(n_t))
#. dx = mean_bx − mean_ax and dy = mean_by − mean_ay
#. mean_x' = fma(dx, w, mean_ax) and mean_y' = fma(dy, w, mean_ay)
#. t = fma(int_to_fp(n_a), w, −0.0)
#. ux = fma(dx, t, −0.0) and uy = fma(dy, t, −0.0)
#. sx = m2_ax + m2_bx, sy = m2_ay + m2_by and sc = c_axy + c_bxy
#. m2_x' = fma(ux, dx, sx), m2_y' = fma(uy, dy, sy) and c_xy' = fma(ux, dy, sc)
#. n' = n_t and the tag is the key

Finalize step
-------------

An occupied slot (n, mean_x, mean_y, m2_x, m2_y, c_xy) with f = int_to_fp(n) gives:

#. var_x = div(m2_x, f) and var_y = div(m2_y, f)
#. sqx = sqrt(m2_x) and sqy = sqrt(m2_y)
#. p = fma(sqx, sqy, −0.0)
#. correlation = div(c_xy, p)
#. slope = div(c_xy, m2_x)
#. intercept = fma(−slope, mean_x, mean_y)

The statistics packet carries key, n, mean_x, mean_y, var_x, var_y, correlation, slope and
intercept, and the slot is then written with zeros. The two square roots keep the correlation free
of overflow and underflow for any stored m2, where the product m2_x × m2_y could leave the range.

Arithmetic
==========

Every operation is binary64 with rounding to nearest, ties to even.

* A subnormal input is read as a zero of the same sign.
* A result is rounded to 53 significant bits with an unbounded exponent range. If the rounded
  magnitude is below 2^−1022 it is flushed to zero with its sign kept. A value that rounds up to
  exactly 2^−1022 is kept as the smallest normal number.
* A rounded magnitude above the largest finite number gives infinity of the result's sign.
* Every NaN result is the canonical quiet NaN 0x7FF8000000000000. NaN inputs give this NaN, and no
  payload is propagated.
* An exact zero result follows the rounding rules of IEEE 754 for nearest even. x − x is +0,
  (+0) + (−0) is +0 and (−0) + (−0) is −0. In an fma the exact zero sum follows the same rule with
  the product's sign.
* inf − inf, 0 × inf (also inside an fma), 0/0, inf/inf and the square root of a negative nonzero
  number give the canonical NaN. sqrt(−0) is −0. x/0 with x finite and nonzero is infinity with the
  sign of the quotient.
* int_to_fp is exact for every unsigned 32-bit integer.

The reference model computes each operation with exact rational arithmetic and rounds it
explicitly by these rules. Its self-test includes the values on both sides of 2^−1022.

Divide and square root
======================

``agg_fp_divsqrt`` takes one division or square root in any N consecutive cycles, and its result
returns exactly ``divsqrt_latency(N)`` cycles after the operands, as defined in ``agg_pkg``. A
quotient or root in (1/4, 1) needs q = 55 radix-2 digits, the last of them the round bit. The
remainder is kept in carry-save form. The unit holds U = floor(c / N) + 1 iterative units that take
operations in turn, and each retires

   s = min(4, ceil(q / (2N − 1)))

digits per cycle, so an iteration takes c = ceil(q / s) cycles. With one cycle to load the operands
and two to round and pack the result, the latency is L_div = c + 3.

===== ============= ============= ========= =======
N     s (digits)    c (cycles)    L_div     U
===== ============= ============= ========= =======
6     4             14            17        3
7     4             14            17        3
8     4             14            17        2
9     4             14            17        2
10    3             19            22        2
===== ============= ============= ========= =======

Four steps are planned as the most that fit in the stage budget of about 965 ps at SS, which the
placed timing of the divider checks. A lower N therefore needs a third iterative unit and a higher N fewer digits
per cycle, which is where N moves the size of the block most. The divider sets the record latency
through step 3 of the record order, which waits for r, so L_div adds holding registers and
in-flight table entries but no loop length.

Result buffer
=============

``agg_result_out`` holds 16 beats in a queue between its push register and its output register.
At each frame decision the free entries, less the beats reserved, must cover the next operation's
worst case of up to 4 beats. A record releases its reservation, or pushes its spill, within 4
cycles of its read, which is inside its own frame, and merges and finalize steps are exclusive,
so at most one reservation is open at a decision. With the sink ready in every cycle, a beat spends
2 cycles in the push register and the queue before it reaches the output register, so at most the
4 beats of the previous frame are still queued. The worst reservation plus the beats held by this
output latency is 4 + 4 = 8 entries, which keeps the full rate with a ready sink. The depth of 16
doubles it, so a stream of spilling records keeps issuing through a sink stall of seven frames,
14 beats, before the reservation holds it back.

Pass-through
============

The scanner-to-writer bus (256 data bits, 8 sideband bits and valid) passes ``agg_pass`` in exactly
two ``clk`` stages, and the credit passes east to west in two stages as well. The stages have no
reset and are never held by the clear, a finalize or any busy state, so a reset of this unit alone
does not touch the bus. This is the one exception to the rule that a reset clears its domain. The
accelerator's own reset clears the stages, because the scanner and the writer hold valid and credit
low for at least two cycles. The data and sideband flops of each stage are clock-gated by that
stage's incoming valid, with the gate's clear tied to 0. The valid and credit flops are not gated.
The first stage stands in the south-west corner and the second in the south-east corner, so the
long hop between them has a whole cycle.

Register ring and crossings
===========================

``agg_ring_node`` runs on ``ring_clk``. It registers every frame for one cycle, executes the frames
addressed to it and passes the others on, as the *nabeul-agg interface*, section *Register ring*,
describes. It holds SEED, IGNORED, the two pending bits and the ring-side copies of the core status.

Three instances of ``agg_cdc_handshake`` carry data between the domains. Each is a four-phase
request and acknowledge handshake with the data held in a source register and loaded into a
destination register when the request arrives. Request and acknowledge each cross through
``agg_sync``.

============ ============= ======= ============================================================
crossing     direction     width   content
============ ============= ======= ============================================================
seed         ring to core  32      SEED
command      ring to core  1       finalize request
status       core to ring  229     status bits and counters, sent again as soon as idle
============ ============= ======= ============================================================

A request takes up to three edges of the destination clock to arrive and one more to be
acknowledged, and the acknowledge takes up to three edges of the source clock to return. The return
to idle repeats both. A transfer therefore takes up to eight edges of each clock, and while the core
is out of reset the status copies on the ring side are refreshed at least every 90 ns. Each side
returns to idle when it is reset alone. The source's acknowledge synchronizer resets to 1, so after
a source reset no request starts until the destination has dropped an acknowledge that may still be
on its way back, and a stale acknowledge never completes a new request.

============== =========================================================================
snapshot bits  content
============== =========================================================================
0              finalize running
1              clearing
2              seed waiting
3              work in flight or queued, beats of an unfinished partial state held, an
               overlong packet being discarded, or result beats waiting to leave
4              seed loaded, 0 from a core reset until a seed has arrived after it
36:5           RECORDS
68:37          SPILLS
100:69         MERGES
132:101        FINALIZED
164:133        OCCUPIED
196:165        DISCARDED
228:197        FRAMING
============== =========================================================================

A pending bit is set by the SEED write or the accepted COMMAND write. It is cleared when the
acknowledge has returned and two snapshots have arrived after it, because the first of them may
have been sampled before the acknowledge. After a ring reset the copies count as valid from the
second snapshot, for the same reason. The ring node sends SEED after its own reset and whenever a
snapshot that follows the last transfer shows seed loaded at 0, which happens after every core
reset.

Clock gating and power
======================

Clock gates are instantiated in the RTL through ``agg_clock_gate``, which wraps ICGx1 with the
enable ORed with the domain's synchronous reset. A gated group therefore sees the reset even when
its stage is idle. There is one gate per register group of a pipeline stage, for each stage of the
adder, the multiply-add and the divider, the holding registers, the in-flight entries and the
pass-through data. Each enable comes from that stage's own valid flop, so no enable runs from the
issue logic across the datapath. Operands are held in registers rather than isolated by AND gates,
to keep gates off the critical paths.

Registers that load rarely have gates of their own as well: the key, slot and count fields of
each in-flight entry open on their write, the operation counts on their load, the seed registers
on a seed arrival or change, and each status counter on its event. With no records the arithmetic
units, the in-flight table, the counters and the pass-through data flops are gated and the macros
are disabled. Standard-cell power when idle must stay at or under 15% of the
full-load power, and at a quarter of the full record rate at or under 40%, with the pass-through
idle in all three runs. Full load is the testbench's sustained workload.

Scan
====

Full scan replaces every flop except the reset synchronizers and the synchronizer stages by
SDFHx1, which has only an inverting output. Scan insertion is an OpenROAD database script, because
the stock scan replacement does not handle the ASAP7 library. Chains 0 to 7 are on ``clk`` and
balanced within 10%, and chain 8 is on ``ring_clk``. The chains are stitched by location after
global placement, and no chain ends on the first stage of a synchronizer. Each ``scan_out`` leaves
through an AND with ``scan_enable``.

Floorplan
=========

The outline is a rectangle twice as wide as tall, sized so that the standard cells and the macros
fill 53% of the core as ``initialize_floorplan`` counts utilization.

================================ =================================
item                             area
================================ =================================
standard cells (estimate)        6,500 um²
six macros of 16.72 × 84 um      8,427 um²
sum                              14,927 um²
core at 53%                      28,164 um²
================================ =================================

With a width of twice the height, the height is the square root of 28,164 / 2, which is 118.7 um.
The core is therefore about 238 × 119 um. The outline is fixed at RTL freeze from the measured
cell area.

RTL freeze
----------

The RTL was frozen at commit f478bb8. Its synthesis holds 69,208 instances with 17,922 um² of
cells and macros as ``initialize_floorplan`` counts them, and the outline below holds that area at
52.9%. It stands in the flow settings and no longer follows the netlist. A later RTL change needs
a reason from a report, a review finding or a failing test.

====== ================================ ================= ============
area   corners, um                      size, um          area, um²
====== ================================ ================= ============
die    (0, 0) to (261.90, 130.95)       261.90 × 130.95   34,295.8
core   (0.54, 0.54) to (261.36, 130.41) 260.82 × 129.87   33,872.7
====== ================================ ================= ============

Bank 0 stands in the north-west corner and bank 1 in the north-east corner, flush with the north
edge and with the west and east edges. The macros are upright (84 um tall). Their signal pins lie
on M4 along one long side, and they face the datapath, so bank 0 is mirrored about the vertical
axis and bank 1 is not. Only the inner macro of each bank faces the centre directly. Each outer
macro faces a channel of 5 um between it and its neighbour, where its 267 pins rise to M6 and
cross the inner macro. About 700 hold buffers at the 138 inputs of a macro fill 1.2 um of the
channel at half density, and the rest is pin access. Soft blockages keep other logic out of the
channels. A bank is then 3 × 16.72 + 2 × 5 = 60.2 um wide, and the centre between the banks is
about 118 um wide.

The multiply-add, the adder, the divider and the in-flight table fill the centre, with the
multiplier array in the middle. The strip of 119 − 84 = 35 um along the south edge carries the
pass-through and the port logic, under the multiplier. The record, merge and pass-through pins are
spread along the west edge and reach their port registers in the south-west corner, and the
operands travel east through the south strip. Results leave from the south-east corner in the same
way. The macros block M1 to M4 only, so the wires of the pins beside a bank turn south on M5 and M7.

M6 over a bank carries the 534 wires of its two outer macros on 84 / 0.064 = 1,312 tracks, which
is 41%. The record and merge operands must therefore not cross the banks. M6 demand over each
bank is read at the first global route. Ring, clock, reset and scan pins lie on the north edge
above the centre, and the clock root buffer sits at the centre of the die.

Pins
----

==================================== ====== ====== ======
group                                west   east   north
==================================== ====== ====== ======
record (valid, key, x, y, ready)     162
merge (valid, data, last, ready)     131
pass-through in (valid, data, side)  265
pass_credit_out                      1
result (valid, data, kind, last)            132
result_ready                                1
pass-through out (valid, data, side)        265
pass_credit_in                              1
ring (valid and frame each way)                    98
clocks and resets                                  4
scan_enable, test_mode                             2
scan_in, scan_out                                  18
sum                                  559    399    122
==================================== ====== ====== ======

The west edge is the short side, so its 559 pins stand at an average pitch of 119 / 559 = 0.21 um,
split between M4 and M6. The east edge has 0.30 um, and the 122 north pins fit easily in the
118 um above the centre. Signals are routed on M1 to M7.

Power grid
==========

M1 and M2 follow-pin rails feed the cells. M5 straps cross the rails and the macros' M4 supply
pins. An M8 and M9 mesh carries power across the block, and the M9 straps are the block's supply
pins. M6 and M7 carry no straps. A via stack from M8 down to M5 gives its M6 and M7 pads the
height of the M8 strap, across the preferred direction of M6, where the design rules allow at most
640 nm. The M8 straps are therefore 0.544 um wide and 1.6 um on M9, both at a pitch of 16.2 um.
Every stack blocks about 10 M6 tracks under its strap. The M8 pitch over the banks is at least
15 um, so at most six straps cross a bank, and with 60 blocked tracks M6 over a bank stays near
46% of its 1,312 tracks. The tracks taken by the stacks are counted in the routing budget.

Static IR drop must stay under 3% of 0.63 V, which is 18.9 mV, on each of VDD and VSS, with each
macro counted at 5 mW. The six macros alone draw about 48 mA. The block is hardened flat, so its
whole share of the drop is this limit. The figures for the macros rest on a typical-only model
and are estimates.

Timing budget
=============

A stage at SS has 1176 ps. The SDFHx1 clock-to-QN takes 73 to 90 ps and its setup 22 to 30 ps.

================================================== ==========
item                                               ps
================================================== ==========
period                                             1176
setup (worst)                                      −30
uncertainty                                        −35
left for clock-to-QN and data                      1111
after the 5% late derate (÷ 1.05)                  1058
clock-to-QN (worst)                                −90
capture clock early derate beyond the common path  about −3
logic and wire                                     about 965
================================================== ==========

A port register gets the period less the outside budget and the same margins. An input path also
carries the BUFx4 driver of the pin, about 25 ps, and the 5% early derate of the whole clock
latency of its register, about 15 ps, because the outside budget is measured from the mean clock
arrival.

=============== ========= ================================================= =========
port            outside   inside                                            left
=============== ========= ================================================= =========
record in       530 ps    (1176 − 530 − 30 − 35) / 1.05 − 25 − 15            about 510 ps
merge in        470 ps    (1176 − 470 − 30 − 35) / 1.05 − 25 − 15            about 570 ps
result in       590 ps    (1176 − 590 − 30 − 35) / 1.05 − 25 − 15            about 455 ps
pass in         640 ps    (1176 − 640 − 30 − 35) / 1.05 − 25 − 15            about 410 ps
result out      590 ps    (1176 − 590 − 35) / 1.05 − 90 − 15                 about 420 ps
pass out        640 ps    (1176 − 640 − 35) / 1.05 − 90 − 15                 about 370 ps
=============== ========= ================================================= =========

Each figure runs from the pin to the first flop, or from the last flop to the pin. The ring ports
have 4 ns of a 10 ns period, which leaves more than 5 ns. Hold at the fast corner needs about
50 ps at every SRAM input, about five buffers each, which are counted in the cell estimate and
placed in the channels.
