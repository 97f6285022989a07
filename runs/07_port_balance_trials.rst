Port-register clock balance, three trials of the clock tree
===========================================================

Sign-off's clocks check holds every register on a port path within 5% of the period (58.8 ps at
1.176 ns) of the mean register clock arrival, from which the port budgets count. On run 05's
global-route database, with that run's global-route parasitics at SS, the 978 registers on port
paths of ``clk`` lay from -66.0 to +84.2 ps off the mean, and 166 of them more than 58.8 ps off:

================================================ ======= ==============
registers                                        count   off the mean
================================================ ======= ==============
behind the record input gate                     160     -66.0 to -61.8
behind the pass-through first-stage gate         264     -49.9 to -44.2
behind the merge input gate                      129     -47.2 to -40.1
behind the result output gate                    128     -31.9 to -23.5
ungated, on the ``clk_regs`` tree (valids,       about 20  +45.1 to +84.2
credits, readies, result kind and pointers)
================================================ ======= ==============

Inside each gated group the spread is under 5 ps; the groups themselves sit apart, because the tree
builder balances gated against ungated branches coarsely. Run 06, which this session routed and
signed off, has this tree.

The trials added a step to the clock-tree stage: for each clock gate with port registers and each
ungated port register, the mean offset of its port registers is measured, and the gate's or
register's clock pin is moved, in up to four to six measured passes. They ran in a separate build
folder from run 05's placement database, while run 06's detailed route held the memory that a
second detailed route would need, so none of them reached the detailed route. The code of the
last trial is commit b3dcf39 on the branch ``trial/port-balance``; main does not carry it.

======= ================================== =========================== ==================================
trial   move                               after the tree (placement   after the global route's repair
                                           parasitics, SS)             (global-route parasitics)
======= ================================== =========================== ==================================
1       target: the mean. Early groups:    worst 14.9 ps off the mean; not run to the end: the global route
        delay buffers (BUFx4) at the pin.  setup -18.2 ps, hold +9.8;  had not removed its overflow after
        Late ones: a BUFx8 from the tree   1,982 hold cells in all     33 extra iterations; about 650 more
        net, up to 150 um away, whose      (1,295 in run 05)           hold cells than run 05 in the
        arrival estimate is nearest                                    west-edge column
2       target: 30 ps before the mean,     worst -45.3 ps; setup       setup -42.5 ps, hold -57.9 ps
        window 15 ps; otherwise as 1       -70.1 ps, hold +10.0        (TNS -7,012 ps)
3       as 2, but late ones only onto      worst -44.5 ps; setup       setup -41.0 ps, hold -55.1 ps
        leaf nets within 100 um, at the    -48.9 ps, hold +10.0;       (TNS -4,317 ps)
        latest estimate that does not      1,389 hold cells in all
        pass the goal
======= ================================== =========================== ==================================

Trial 1's commit on main was 15dda6f; main reverted it in aa442b5. The tree-stage figures are the
stage's own reports (``report_worst_slack`` and ``report_checks`` after repair); the offsets are
the step's own measurement, with the signoff command's clock-arrival procedures, not a sign-off
figure.

What the trials showed
----------------------

- The target of the mean itself costs input hold: the input budgets have a minimum delay of 0 from
  the mean, so pin registers at the mean need hold cells at the west edge, where run 04's global
  route overflowed. 30 ps before the mean kept the hold cells within 7% of run 05's.
- A buffer's wire to a far tree net is poorly estimated at 0.5 ps/um: a 141 um branch moved the
  record input gate by 15 ps against an estimate of 60. Delay buffers at the pin, one measured step
  at a time, converged in two passes.
- In trials 2 and 3 the global route's repair left hold at -55 to -58 ps, on ``entry_age``
  registers clocked at 388 ps at FF against 220 ps for their launchers. In a session of its own
  with global-route parasitics, ``clkbuf_2_2_0_clk_regs`` drives 57.4 fF and its wire to
  ``clkbuf_leaf_14_clk_regs`` adds about 80 ps at FF. Run 06's tree, built without the step, had
  hold +10.0 ps at the same stage. Which added branch loads that net is not found yet.
- The ``result_ready`` path to the result output gate's enable stays the worst setup path at the
  tree in every trial (-48.9 to -70.1 ps), because that gate's clock comes about 190 ps before its
  registers'.

Next
----

Find the load on ``clknet_2_2_0_clk_regs``, then route trial 3 or its successor and judge the port
skew at sign-off. Run 06's own port skew figure is in runs/06_first_signoff.rst.
