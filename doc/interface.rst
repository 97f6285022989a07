=====================
nabeul-agg interface
=====================

nabeul-agg keeps running statistics of two binary64 variables for each 32-bit key in a table of
512 slots. Records and partial states enter on two valid/ready ports on the west edge, and
statistics and spills leave on one valid/ready result port on the east edge. Configuration and
status are reached through the accelerator's register ring on the north edge. The scanner-to-writer
bus crosses the block from west to east and is not touched by the unit.

The values in every result are bit-exact to the order of operations and the arithmetic rules of
the *nabeul-agg specification*, sections *Operation order* and *Arithmetic*. N stands for the issue
interval, which is given in the specification, section *Issue frame*.

Clocks and modes
================

========== ========= ========= =====================================================
clock      func      shift     domain
========== ========= ========= =====================================================
clk        1.176 ns  10 ns     record, merge, result and pass-through ports, core
ring_clk   10 ns     10 ns     register ring
========== ========= ========= =====================================================

The two clocks are asynchronous to each other. In the functional mode (``func``) ``scan_enable``
and ``test_mode`` are held at 0. In scan shift (``shift``) both are held at 1, every clock gate is
open and both reset synchronizers are bypassed. Everything below describes ``func``.

Ports
=====

The budget is the part of the clock period that is used outside the block, measured from the mean
clock arrival at the block's registers. In ``shift`` every port has a budget of 4 ns, and the test
ports are used only there.

==================== === ===== ========= ======= ===============================================
port                 dir width clock     budget  meaning
==================== === ===== ========= ======= ===============================================
clk                  in  1     none      none    core clock
ring_clk             in  1     none      none    register ring clock
rst_n                in  1     async     none    core reset, active low
ring_rst_n           in  1     async     none    ring reset, active low
record_valid         in  1     clk       530 ps  a record is offered
record_ready         out 1     clk       530 ps  the unit takes a record at this edge
record_key           in  32    clk       530 ps  key
record_x             in  64    clk       530 ps  x, binary64
record_y             in  64    clk       530 ps  y, binary64
merge_valid          in  1     clk       470 ps  a beat of a partial state is offered
merge_ready          out 1     clk       470 ps  the unit takes a beat at this edge
merge_data           in  128   clk       470 ps  beat data
merge_last           in  1     clk       470 ps  last beat of a partial state
result_valid         out 1     clk       590 ps  a result beat is offered
result_ready         in  1     clk       590 ps  the sink takes the beat at this edge
result_data          out 128   clk       590 ps  beat data
result_kind          out 2     clk       590 ps  packet kind, constant over a packet
result_last          out 1     clk       590 ps  last beat of a packet
pass_in_valid        in  1     clk       640 ps  bus beat from the scanner
pass_in_data         in  256   clk       640 ps  bus data
pass_in_side         in  8     clk       640 ps  bus sideband
pass_credit_out      out 1     clk       640 ps  credit returned to the scanner
pass_out_valid       out 1     clk       640 ps  bus beat to the writer
pass_out_data        out 256   clk       640 ps  bus data
pass_out_side        out 8     clk       640 ps  bus sideband
pass_credit_in       in  1     clk       640 ps  credit from the writer
ring_in_valid        in  1     ring_clk  4 ns    a ring frame is offered
ring_in_frame        in  48    ring_clk  4 ns    ring frame
ring_out_valid       out 1     ring_clk  4 ns    a ring frame is passed on
ring_out_frame       out 48    ring_clk  4 ns    ring frame
scan_enable          in  1     none      shift   scan shift, 0 in ``func``
test_mode            in  1     none      shift   test mode, 0 in ``func``
scan_in              in  9     both      shift   chain inputs (chains 0 to 7 on clk, 8 on ring_clk)
scan_out             out 9     both      shift   chain outputs, 0 while ``scan_enable`` is 0
==================== === ===== ========= ======= ===============================================

Every record, merge and result signal is registered next to its pin. ``record_ready`` and
``merge_ready`` are flop outputs, and ``result_valid``, ``result_data``, ``result_kind`` and
``result_last`` come straight from the output register. The pins are placed 559 on the west edge,
399 on the east edge and 122 on the north edge.

Transfers
=========

A transfer happens at a rising edge of ``clk`` at which valid and ready are both 1. The sender may
raise valid without waiting for ready, and once it has raised valid it keeps valid and the data
stable until the transfer. The unit's ready can rise and fall in any cycle, independent of valid.
``result_valid`` stays at 1 with ``result_data``, ``result_kind`` and ``result_last`` stable until
the sink takes the beat, and ``result_ready`` can change in any cycle. Every functional output of
the block changes only at a clock edge, reset included.

With the result port not held back and no partial states arriving, the unit takes one record per
N cycles on average for any sequence of keys, same key back to back included. With
``result_ready`` at 1 and the unit otherwise idle, the sink takes the first beat of a record spill
10 to N + 9 edges after the edge that takes the record, and the first beat of a partial spill 11 to
N + 10 edges after the edge that takes its third beat, so at most 17 and 18 edges at the chosen N.
The frame phase at the take sets the time within that range.

Records
=======

One transfer carries one record (``record_key``, ``record_x``, ``record_y``). A record updates the
slot of its key by Welford's step. A slot that is empty is claimed for the key. A record whose
slot holds another key, or holds the key with a count of 2^32 − 1, leaves the unit unchanged as a
record spill and leaves the slot as it was.

Partial states
==============

A partial state is the 384-bit state of one slot of another unit, sent as three beats in the slot
format. ``merge_last`` is 1 on the third beat and 0 on the others.

===== ================================= ==========
beat  bits 127:64                       bits 63:0
===== ================================= ==========
1     key (127:96), count (95:64)       mean_x
2     mean_y                            m2_x
3     m2_y                              c_xy
===== ================================= ==========

The count is an unsigned integer and the other fields are binary64.

The collector expects beat 1 after a reset and after every beat with ``merge_last`` at 1. It frames
the beats as follows:

* A beat with ``merge_last`` at 1 in place of beat 1 or 2 ends a short packet. The beats of that
  packet are discarded, one framing error is counted, and the next beat is taken as beat 1.
* A third beat with ``merge_last`` at 0 starts an overlong packet. Every beat up to and including
  the next beat with ``merge_last`` at 1 is discarded, and one framing error is counted.

A correctly framed partial state is merged into the slot of its key by Chan's formula. A partial
state with a count of 0 is discarded and counted, and it changes nothing else. A partial state
whose slot holds another key, or whose count added to the slot's count exceeds 2^32 − 1, leaves
unchanged as a partial spill.

Results
=======

A result packet is 2, 3 or 4 beats long. ``result_kind`` is constant over a packet and
``result_last`` is 1 on its last beat only. The beats of one packet are contiguous, and packets
leave in the order in which their operations issued.

===== =============== ===== ====================================================
kind  packet          beats content
===== =============== ===== ====================================================
0     statistics      4     one finalized slot
1     record spill    2     a record as received
2     partial spill   3     a partial state as received, beat for beat
3     none            none  never sent
===== =============== ===== ====================================================

Statistics (kind 0):

===== ================================= ============
beat  bits 127:64                       bits 63:0
===== ================================= ============
1     key (127:96), count (95:64)       mean_x
2     mean_y                            var_x
3     var_y                             correlation
4     slope                             intercept
===== ================================= ============

Record spill (kind 1):

===== ================================= ============
beat  bits 127:64                       bits 63:0
===== ================================= ============
1     key (127:96), 0 (95:64)           x
2     y                                 0
===== ================================= ============

A partial spill repeats the three beats of the partial state exactly as they were received, and its
third beat carries ``result_last``.

Pass-through
============

The scanner-to-writer bus passes through two stages of flops on ``clk``. ``pass_out_valid``,
``pass_out_data`` and ``pass_out_side`` after edge t + 1 equal ``pass_in_valid``,
``pass_in_data`` and ``pass_in_side`` sampled at edge t, and ``pass_credit_out`` after edge t + 1
equals ``pass_credit_in`` sampled at edge t. A beat that the scanner drives in cycle c therefore
reaches the writer in cycle c + 2. This holds in every state of the unit, through a
reset of either domain and through the slot clear, a finalize walk and back-pressure on any other
port. Data and sideband are only defined in a cycle in which ``pass_out_valid`` is 1. The stages
have no reset. Their valid and credit flops are cleared when the scanner and the writer hold
``pass_in_valid`` and ``pass_credit_in`` at 0 for at least two cycles, which the accelerator's reset
does.

Register ring
=============

A ring frame is 48 bits wide.

======= ======= ===================================================
bits    field   meaning
======= ======= ===================================================
47      write   1 for a write, 0 for a read
46      done    1 once a node has executed the access
45:40   hop     number of nodes still to pass before the target
39:32   address register address
31:0    data    write data, or read data once done is 1
======= ======= ===================================================

The node registers every frame for one ``ring_clk`` cycle, so ``ring_out_valid`` and
``ring_out_frame`` follow ``ring_in_valid`` and ``ring_in_frame`` by exactly one edge. A frame can
be offered at every edge. A frame with done at 0 and hop at 0 is executed by this node, which sets
done and, for a read, replaces the data with the register value. A write leaves the data as it
was. A frame with done at 0 and any other hop is passed on with hop decremented by one. A frame
with done at 1 is passed on unchanged. ``ring_in_frame`` is ignored while ``ring_in_valid`` is 0.

======== ========== ====== ======= ===============================================================
address  name       access reset   meaning
======== ========== ====== ======= ===============================================================
0x00     SEED       RW     0       hash seed, sent to the core
0x01     COMMAND    W      0       writing bit 0 as 1 starts a finalize walk, reads 0
0x02     STATUS     R      0x9     state of the unit, see below
0x03     RECORDS    R      0       records issued (updated, claimed or spilled)
0x04     SPILLS     R      0       record spills and partial spills
0x05     MERGES     R      0       partial states merged into a slot
0x06     FINALIZED  R      0       slots sent by a finalize walk
0x07     OCCUPIED   R      0       slots occupied now, 0 to 512
0x08     DISCARDED  R      0       partial states discarded for a count of 0
0x09     FRAMING    R      0       merge framing errors
0x0A     IGNORED    R      0       COMMAND writes ignored
======== ========== ====== ======= ===============================================================

A write to another address, or to a read-only register, is executed and has no effect. A read of
another address returns 0. Both set done. A COMMAND write with bit 0 at 0 has no effect and is not
counted in IGNORED. Counters are 32 bits wide and wrap. RECORDS to FRAMING are counted in the core
and reset by ``rst_n``. SEED, IGNORED and the pending bits are held on the ring side and reset by
``ring_rst_n``.

=== ==================== ================================================================
bit name                 meaning
=== ==================== ================================================================
0   busy                 OR of bits 1 to 6
1   finalize running     a finalize walk has started and not yet reopened the inputs
2   clearing             the slot table clear after a core reset is running
3   seed pending         a SEED value is crossing to the core or waits to be sent
4   command pending      a COMMAND is crossing to the core
5   seed waiting         a seed has reached the core and has not yet taken effect
6   work                 a record or partial state is in flight or queued, the collector
                         holds beats of an unfinished partial state or discards an overlong
                         one, or result beats wait to leave
=== ==================== ================================================================

Bits 31:7 read 0. Bits 1, 2, 5 and 6 and the counters RECORDS to FRAMING are read from ring-side
copies that the core refreshes continuously through a clock crossing, so while the core is out of
reset they trail it by a few ``ring_clk`` cycles. Bits 3 and 4 are set by the write itself and are
cleared only when the crossing has completed and a refresh started after its completion has
arrived. A STATUS read issued right after a SEED or COMMAND write therefore reports busy. After a
ring reset STATUS reads 0x9 (busy, seed pending) until the second refresh after the reset has
arrived. Bits 1, 2, 5 and 6 then follow the copies, and bit 3 stays set until the reset SEED's
crossing has completed and a refresh started after it has arrived.

Hash
====

The slot of a key depends on the seed in effect in the core:

#. v = (key + seed) mod 2^32
#. slot = v[8:0] ⊕ v[17:9] ⊕ v[26:18] ⊕ {0000, v[31:27]}

The addition makes the slot depend on the seed through the carries, so a pair of keys that share
a slot under one seed is split by most others. A fold of the key alone would keep every such pair
together under every seed. The 512 values of v that share bits 31:9 fill all 512 slots.

Slots 0 to 255 are bank 0 and slots 256 to 511 are bank 1. The seed in effect is 0 after a core
reset until the first seed from the ring arrives, which takes effect at once.

Finalize
========

A write of 1 to COMMAND bit 0 starts a finalize walk once the command has reached the core.
``record_ready`` and ``merge_ready`` are then held at 0. Records already taken and partial states
whose three beats have been taken are issued first, and all work in flight completes. The walk then
visits slots 0 to 511 in order. Every occupied slot sends one statistics packet and is cleared, and
an empty slot sends nothing. The inputs then reopen. A seed waiting in the core takes effect at the
first frame after the walk, unless another seed reaches the core in the cycle of that frame's
decision (section *Where requests meet*). A partial state of which one or two beats were taken before the walk is
kept, and its remaining beats are taken after the walk. Statistics therefore leave in slot order,
after every spill of the work that was taken before the walk.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - records for one slot back to back
     - Each record issues in the frame after the one before and sees the slot state left by it.
       The result equals the records applied one after another in the order taken. A record with
       another key spills if an earlier record, in flight or written, holds the slot.
   * - records and partial states, each stream
     - Records issue in the order taken, and partial states issue in the order completed.
   * - a record and a partial state both waiting
     - At a frame boundary at which both can issue, the kind other than the last issued record or
       merge wins, so neither waits for more than one operation of the other kind. The winner keeps
       its turn while the result reservation holds it back, and the other kind does not pass it.
       The record wins the first such tie after a core reset. The interleaving of the two streams
       is otherwise free, because it depends on the cycle at which each becomes ready to issue.
   * - a record and a partial state on one slot
     - A merge issues only when no record is in flight and nothing issues until its write-back is
       done, so each sees the complete effect of the other in issue order.
   * - finalize against records and merges
     - Work taken before the inputs close is applied and appears in the walk. A partial state with
       one or two beats taken is finished after the walk and applied to the emptied table.
   * - SEED written while its crossing is pending
     - The ring copy is updated and sent once the crossing is idle. The last write wins, and
       intermediate values may never reach the core.
   * - SEED reaching the core
     - The first seed after a core reset takes effect at once. A later seed waits (STATUS bit 5)
       and takes effect at the first frame decision at which the clear is done, no slot is
       occupied, nothing is issuing or in flight and no other seed arrives in the same cycle. That
       frame issues nothing else, and records and partial states that wait are hashed with the new
       seed. This is the case
       right after every finalize walk, and also whenever the table is empty and idle. A seed that
       reaches the core while one waits replaces it. Until then the old seed hashes every record
       and partial state.
   * - a write of 1 to COMMAND bit 0 while a command is pending or a walk runs
     - The write is ignored and counted in IGNORED. The state seen is the ring-side pending bit and
       the latest refreshed copy of bit 1. Such a write after a ring reset before the second
       refresh has arrived is ignored in the same way.
   * - COMMAND during the clear after a core reset
     - The walk starts once the clear is done and sends nothing, because the table is empty. The
       inputs open after the walk and the seed transfer.
   * - result port held back
     - An operation issues only when the free beats of the 16-beat result buffer, less the beats
       reserved by operations in flight, cover its worst case (record 2, merge 3, finalize step 4).
       A record releases its 2 beats when it updates instead of spilling. No beat is lost, and the
       unit stops issuing and lets ``record_ready`` and ``merge_ready`` fall when the buffer cannot
       cover the next operation.

Resets
======

Each domain has its own reset. ``rst_n`` resets the core, its counters and the slot table, and
``ring_rst_n`` resets the ring node, SEED, IGNORED and the pending bits. Either reset pin can be
asserted and released at any time relative to either clock. Its assertion and its release are both
synchronized to the domain's clock.

============== ============================================ ============================
reset          minimum assertion                            what it clears
============== ============================================ ============================
``rst_n``      8 ``clk`` cycles and 4 ``ring_clk`` cycles   core, result buffer, slots
``ring_rst_n`` 4 ``ring_clk`` cycles and 3 ``clk`` cycles   ring node
============== ============================================ ============================

The longer of the two figures applies, so ``rst_n`` must stay low for at least 40 ns and
``ring_rst_n`` for at least 40 ns at the functional clock rates. In ``shift`` the synchronizers
are bypassed and each reset acts at the first edge of its clock that samples the pin low.

Core reset
----------

Edges are counted from the first rising edge of ``clk`` that samples ``rst_n`` low (edge 1). A pin
that changes between two edges is sampled by the next one. Near an edge the pin can be sampled one
edge later.

======= ==================================== ==================================================
edge    ``record_ready`` and ``merge_ready``  core
======= ==================================== ==================================================
1, 2    unchanged                            running, transfers complete as usual
3       cleared after this edge              running, a transfer at this edge is still taken
4 on    0                                    reset at every edge until it leaves reset
======= ==================================== ==================================================

The reset at edge 4 discards the slot table and everything taken at or before edge 3 that has not
left on the result port.
A result beat offered before edge 4 is taken as usual at any edge up to and including edge 4, and
``result_valid`` is 0 after edge 4. A result packet can therefore be cut short without
``result_last``, so the result sink must be reset with ``rst_n``.

After ``rst_n`` rises, the core leaves reset after the third edge that samples the pin high. The
slot table is then cleared with one write to every slot in both banks (256 cycles), and the ring
node sends its SEED value to the core, which takes it at once. ``record_ready`` and
``merge_ready`` stay at 0 through the reset, the clear and the seed transfer, and they rise at the
edge after both are done. The first edge at which they are 1 takes a record and beat 1 of a partial
state. The number of cycles until then is not fixed, because it depends on the ring crossing.
It is at least 256 cycles and grows without bound while the ring is in reset. STATUS bit 2 is 1
during the clear.

A core reset alone leaves SEED, IGNORED and the pass-through untouched. All counters RECORDS to
FRAMING restart at 0. No refresh is sent while the core is in reset, so STATUS bits 1, 2, 5 and 6
and the counters RECORDS to FRAMING keep the values of the last refresh sent before the reset until
the first refresh sent after the core leaves it has arrived. A SEED or COMMAND crossing in flight at
the core reset is completed or dropped. A COMMAND that completes runs its walk after the clear and
sends nothing. The collector takes the first beat after the reset as beat 1, so the rest of a
partial state cut by the reset ends as a short packet and counts one framing error.

Ring reset
----------

Edges are counted from the first rising edge of ``ring_clk`` that samples ``ring_rst_n`` low. If the
node had left its previous reset, a frame taken at edges 1 to 3 is handled and passed on at the
following edge; otherwise frames are dropped until the node leaves reset. From edge 4 until the node
leaves reset, ``ring_out_valid`` is 0 and every frame offered is dropped. After the pin rises, the
node leaves reset after the third edge that samples it high, and the frame offered at the next edge
is handled.

A ring reset alone leaves the core running. SEED returns to 0, and the ring node sends this value
to the core as soon as the crossing is idle, where it waits like any other seed (section *Where
requests meet*). A SEED or COMMAND crossing in flight at the ring reset is completed or dropped.
The counters RECORDS to FRAMING read 0 until the second refresh after the reset has arrived,
STATUS reads as section *Register ring* states, and a write of 1 to COMMAND bit 0 before then is
ignored and counted in IGNORED.

Both resets
-----------

With both resets asserted, the core waits after its clear until the ring has left reset and sent
SEED, which is then 0. The pass-through is not touched by either reset.

Scan
====

``scan_out`` is held at 0 while ``scan_enable`` is 0. In ``shift`` chains 0 to 7 are clocked by
``clk`` and chain 8 by ``ring_clk``. Every flop of the scan chains is a scan flop with an inverting
output, so a chain inverts data when its flop count is odd.
