==========================
nabeul-agg design review
==========================

The plan was reviewed twice against the requirements. Each finding below comes with the concrete case that
breaks the plan, and the plan was changed as stated. The tests are runs of the top-level
testbench, named by their ``+test`` argument, and the other entries are flow and sign-off runs. A
test or run marked pending does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 35 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A finalize empties the table while a record for key K is in flight with a slot hashed from
       the old seed. The new seed takes effect, and the next record for K claims another slot, so
       the next finalize reports K twice.
     - serious
     - The slot is hashed at issue from the seed in effect, and a new seed takes effect only
       while issue is held, nothing is in flight and no slot is occupied.
     - ``seed``
   * - DR2
     - With ``result_ready`` low and one free entry, a record issues and then spills two beats,
       and the fixed schedule cannot stall it.
     - serious
     - An operation issues only when the free entries less the beats reserved in flight cover its
       worst case of 2, 3 or 4 beats.
     - ``backpressure``
   * - DR3
     - A bus beat that arrives during the clear or during a reset of this unit alone is lost, and
       the scanner never gets its credit back.
     - serious
     - The pass-through stages have no reset and are never held.
     - ``core_reset``, with the bus checked in every run
   * - DR4
     - SEED and COMMAND written in consecutive ``ring_clk`` cycles meet one crossing in flight, so
       the second is lost or tears the held data. A STATUS read right after COMMAND reads idle.
     - serious
     - A ring-side pending bit for each crossing, reported as busy. SEED while pending is sent
       later with the last value, and COMMAND while pending or finalizing is ignored and counted.
     - ``ring``
   * - DR5
     - The reset arrives while a stage's valid is 0, so its clock gate stays closed and an
       in-flight entry survives to be forwarded into the next record.
     - serious
     - Every clock-gate enable includes the synchronous reset.
     - ``core_reset`` (each cycle of the issue frame), ``reset_sweep`` (a scan shift with
       same-key records in flight, then ``rst_n`` alone or both resets)
   * - DR6
     - After a reset of this unit alone the collector starts counting at the sender's second
       beat, and every later partial state is shifted by one beat.
     - serious
     - A ``merge_last`` input frames the partial states, and the result sink is reset with
       ``rst_n``.
     - ``merge_reset``
   * - DR7
     - A correctly rounded quotient needs about 28 radix-4 iterations of 250 to 340 ps, 7 to 9 ns,
       while a frame of 6 to 8 cycles lasts 7.1 to 9.4 ns.
     - serious
     - The divider takes one operation per frame and returns it a fixed number of frames later,
       with more than one operation in flight.
     - ``workload`` (cycles per record), ``arith`` (same key back to back), and run 02 of the
       run records (placement meets setup at SS with ideal clocks, divider included), and run
       06's sign-off timing (routed, extracted), where the divider's worst endpoint meets setup
       at SS by 6.7 ps
   * - DR8
     - The 534 wires of the outer macros and the 292 record and merge operands would share the
       1,312 M6 tracks over a bank with the M8 via stacks.
     - serious
     - Operands run through the south strip, outer macros escape through channels kept free by
       soft blockages, and the M8 pitch over the banks is at least 15 um.
     - run 02 of the run records: no global-route overflow, M6 over an inner macro 33% of its
       1,312 tracks
   * - DR9
     - A partial state with count 0 gives w = 0/0 and writes NaN means under a count of 0.
     - minor
     - Such a partial state is discarded and counted.
     - ``arith``
   * - DR10
     - Merges had no hash and no exact conversion of counts.
     - minor
     - Hashing at issue serves both sources, ``agg_int_to_fp`` converts counts exactly, and the
       merge order is written out.
     - ``arith``
   * - DR11
     - With m2_x = m2_y = 1e-160 the product m2_x × m2_y flushes to zero and the correlation is
       infinite.
     - minor
     - The correlation divides by sqrt(m2_x) × sqrt(m2_y).
     - ``arith`` (m2_x = m2_y = 1e-160 from a partial state and from records, checked against
       the model)
   * - DR12
     - A registered ready stays at 1 for the first edge of a reset, so a transfer completes into
       logic that is being reset.
     - minor
     - Every ready is cleared one edge before the logic behind it is reset (see R2-3).
     - ``core_reset``, ``merge_reset``
   * - DR13
     - A short core reset leaves a stale acknowledge that completes a new request at once.
     - minor
     - Each sender's acknowledge synchronizer resets to the value that cannot complete a
       handshake, and each reset has a minimum length.
     - ``core_reset``, ``ring_reset``, ``reset_sweep`` (each reset in each cycle of the transfers
       after a core reset)
   * - DR14
     - One clear write per frame takes 256 frames instead of 256 cycles.
     - minor
     - The clear writes every cycle in both banks.
     - ``core_reset``
   * - DR15
     - SDFHx1 clock-to-QN and setup take 100 to 115 ps at SS, more than the plan allowed.
     - minor
     - Stage and port budgets are restated from the library figures, about 965 ps per stage and
       510 ps from a record pin.
     - run 06's sign-off timing in func: every port path meets its budget at SS, TT and FF,
       the least setup slack 4.7 ps (``result_ready`` to the output clock gate at SS) and the
       least hold slack 10.0 ps (``pass_in_valid`` at FF)
   * - DR16
     - Hold buffers at the 828 SRAM inputs and from scan repair add several thousand cells after
       placement, which the cell count left out.
     - minor
     - N is chosen on the expected placed count, and the channels have room for the buffers.
     - run 02 of the run records: 72,572 placed cells before the clock tree and hold repair, so
       the design stays above the planned count (open)
   * - R2-1
     - After a reset, or after a short packet, the collector discarded the next good partial state
       while it searched for a ``merge_last``.
     - serious
     - The collector expects beat 1 after reset and after every ``merge_last``. An early
       ``merge_last`` discards only the short packet, and a third beat without ``merge_last``
       discards through the next ``merge_last``.
     - ``merge_reset``, ``arith``
   * - R2-2
     - A finalize could leave out records already accepted, or wait for ever on a partial state
       of which only one or two beats had arrived.
     - serious
     - Accepted records and complete partial states issue before the walk. A partial state with
       one or two beats is kept and finished after the walk.
     - ``backpressure``
   * - R2-3
     - Asserting ``rst_n`` cleared ``record_ready`` and ``merge_ready`` asynchronously, between
       clock edges.
     - serious
     - Reset assertion is synchronized too, and the readies are cleared one ``clk`` edge before
       the logic behind them is reset. The readies change only at ``clk`` edges.
     - ``core_reset``
   * - R2-4
     - A steady record stream could keep complete partial states waiting without limit.
     - serious
     - When both wait, the kind other than the last issued one wins.
     - ``alternate``
   * - R2-5
     - Flush to zero was undefined for a result that rounds up to 2^−1022.
     - minor
     - Round with unbounded exponent, then flush below 2^−1022.
     - model self-test, the unit benches of the multiply-add and adder (results that round up
       to 2^−1022), and ``arith`` (the two records of the review case, whose c_xy is 2^−1022)
