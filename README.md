# nabeul-agg

nabeul-agg keeps running statistics of two binary64 variables for each 32-bit key. Records update a
slot by Welford's step, partial states from other units are merged by Chan's formula, and a finalize
command turns every occupied slot into means, variances, correlation and a regression line. The
block is hardened flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with six fakeram_256x128 macros in two
banks of 512 slots. The RTL is frozen (commit f478bb8). The unit is not signed off. Run 06 was its
first routed design, and its whole sign-off run gave SIGNOFF FAIL in drc, slack, clocks and
electrical (runs/06_first_signoff.rst). Run 09 routes the flow of run 08 (a power grid whose via
stacks meet the deck, repair with margins on the final route guides) from a clean build: on its
routed database, before the change stage, sign-off's timing checks pass setup at every corner and
functional hold, and miss one shift-mode hold endpoint, the skew of five port registers and the
slew at four pins (runs/09_route_and_change_rounds.rst). The change stage, which moves those
registers, delays the reset endpoint and repairs slew, routes only the nets that it changes; its
result and the whole sign-off run on it are next.

![routed layout](doc/layout.png)

The picture shows run 09's routed design before the change stage (flow/finish.tcl's picture): bank 0
in the north-west corner, bank 1 in the north-east corner, the arithmetic between them and the port
logic in the south strip.

## Targets and results

Figures come from run 06 (`make handoff` with the flow of commit fb19686, then
`signoff run signoff/nabeul_agg.toml -j 8 --record` and `make own-checks`, runs/06_first_signoff.rst)
unless the row says otherwise. Coverage and mutants come from the same sign-off run. Rows that
name run 09 come from `signoff run signoff/nabeul_agg.toml --only timing` on run 09's routed
database before the change stage (flow of commit e52052a, finished in a scratch folder), which is
no sign-off.

| target | required | measured | state |
|---|---|---|---|
| clock, SS corner | 1.176 ns | run 09, routed, before the change stage: setup WNS +4.0 ps at SS, +135.0 at TT, +210.1 at FF (timing checks only) | met on the routed database; the change stage's result not judged |
| hold | 8 ps uncertainty | run 09, before the change stage: func +0.8 ps at FF; shift -13.1 ps at SS, -4.6 at TT, -3.5 at FF, 1 endpoint (rst_n) | open, in signoff/pending |
| throughput | at most 8 cycles per record | 8.000 (bench run `test=workload`) | met |
| bit-exact results | model and RTL agree | bench, gatesim, equiv and rtl pass | met |
| coverage | 90% lines and branches | coverage passes | met |
| mutants | 26 of 30 and 14 of 20 | mutants passes, one survivor listed below | met |
| clock crossings | listed and synchronized | crossings passes | met |
| port-register skew | 58.8 ps of the mean | run 09, before the change stage: 84.9 ps at SS, 5 of 966 registers over | open, in signoff/pending |
| electrical | Liberty and SDC limits | run 09, before the change stage: 4 pins over 320 ps slew at SS, worst 331.7 ps | open, in signoff/pending |
| placed cells | about 50,000 | 75,473 with repair and tree cells | open: over plan |
| outline | 2:1 at 53% | 261.90 x 130.95 um die, 58.7% after routing, frozen | met |
| routability | no overflow, clean route | run 09: 0 overflow; 0 router markers after 7 passes in 1 h 20 min; run 06: routing passes | met (run 09 not judged by the routing check) |
| DRC | clean | run 06: 198 M6.W.2 and 50 V7.M7.EN.1 markers in 76 of 378 windows; run 08's grid alone: none in two draws of 76 windows (commit acb6431) | grid fixed; routed design of run 08 not judged yet |
| LVS | clean | lvs passes (metal traced to cell pins; ASAP7 has no device deck) | met |
| static IR drop | 3% per rail | 0.66% (4.6 mV) | met |
| power | sign-off power | 57.53 mW, 44.57 mW of it the macros' | measured |
| idle power | at most 15% of full load | 11.50%, TT, with SPEF | met (own check) |
| quarter-load power | at most 40% of full load | 34.26%, TT, with SPEF | met (own check) |
| SLVT share | at most 32% | 0.43% (LVT 83.85%, RVT 15.72%) | met (own check) |
| scan | 9 chains, 0 to 7 within 10% | shift simulation passes, 0 wrong bits | met (own check) |
| reset | no control output unknown after reset | four-state simulation passes | met (own check) |

## Open items

- signoff/pending lists three misses with run 09's figures on its routed database before the change
  stage: one shift-mode hold endpoint (rst_n to the core reset synchronizer), port-register skew and
  slew at SS. The rows for setup at SS and functional hold left the list, since sign-off's timing
  checks found nothing under them on that database. Those figures come from a run of the timing
  checks alone (`--only timing`), not from a whole sign-off run; drc, lvs, power, IR drop and the
  function checks were not run on run 09.
- The change stage's two rounds route only their own nets, with every other net held as special
  wiring. In run 09's clock round (31 nets) the first attempt took 31 minutes (two router passes)
  and left 3 markers on its nets, and a second attempt on the 5 nets that they named left 5
  (runs/09_route_and_change_rounds.rst): a new cell's pin lies under a held wire. The clock round's
  database is not judged, and the repair round has not run, so the change stage is open.
- The flow's shift session reads the rst_n endpoint 28.0 ps later than sign-off (run 09), so the
  clock round's margin is now 35 ps; run 09's clock round ran with 25 ps.
- The port-register clock balance was tried in three clock trees (runs/07_port_balance_trials.rst,
  commit 15dda6f, reverted in aa442b5). The late port registers now move in the change stage,
  on extracted parasitics, and the tree stage is unchanged.
- The register tree `clk_regs` holds 322 ungated registers whose late arrivals spread from 222 to
  487 ps after the tree of run 08, with seven delay buffers (182 ps) ahead of its root. It is not
  balanced yet.
- The design holds 69,202 cells after synthesis and 75,473 placed, against a plan of about 50,000.
- The issue interval is legal from 8 to 10, not 6 to 10: the mean loop takes 8 cycles with the
  operand registers at both units (doc/specification.rst, section Issue frame).
- A mutant survives that inverts `scan_enable` at the test pin of the merge input register's clock
  gate. It keeps that gate open, so the input registers load in every cycle, but the skid buffer
  reads them only at the edge after an accepted beat, when both hold the same beat. No output can
  show it; it costs only power.
- The four-state reset simulation runs at five `ring_clk` phases with every valid at 0, four of
  them with unknown data inputs, but it has no traffic. The scan shift simulation has no delays,
  so shift timing rests on sign-off's shift mode.
- The drc check judges 76 of the die's 378 windows. Run 08's grid was judged alone in two draws
  (152 windows); the whole die has not been run.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the
unit benches of the arithmetic, ring and pass-through, `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global placement, the floorplan
and scan check (with its bad-input cases), and `signoff run --early` on the placed database.
`.ci/run` runs these parts four at a time (`make -j 4`), so the placement flow runs beside the
benches and the mutants.

`make signoff` builds every stage from synthesis to the GDS and the hand-off views, runs the
sign-off command on the result, and then the project's own checks (`make own-checks`): the scan shift
simulation through all nine chains, the four-state simulation after reset, the idle and quarter-load
power ratios and the Vt mix, each followed by the bad inputs that it must reject. In run 06 the detailed route took 2 hours 59 minutes on 12 threads and
the sign-off command 43 minutes on 8. `make handoff` stops after the views: GDS,
netlist, LEF, a Liberty model per corner, SPEF per corner and both SDC files, in
build/nabeul_agg/handoff/. Every stage writes a checkpoint and is redone only when the content of
its inputs changes. Between the detailed route and the finishing stage, `make eco` runs the change
stage in two rounds, each with its own database: the clock round (`make eco-clocks`) puts delay
cells on the shift-mode reset endpoints and moves the late port registers, and the repair round
repairs slew, setup and hold on the parasitics extracted after it. Each round routes only the nets
that it changed, with every other net held as it was routed (flow/eco_route.py), and
`make test-hold-wiring` checks the wire decoder behind that on the routed database, with two faults
that it must reject. `make grid-check`
streams the power grid alone and runs sign-off's drc on it.

On this machine `.ci/run` took 22 minutes 44 seconds from a clean clone of commit ec794a6, with a
detailed route running beside it.

Required tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the simulation models of the macro and the kit cells |
| model/ | bit-exact reference model and the generator of the bench's cases |
| tests/ | generated cases, unit benches, the gate-level scan and reset benches, fault cases of the own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, their settings, and the power ratio and Vt mix scripts |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review, test plan and integration notes |
| runs/ | table of runs, the records of runs that decided something, and report excerpts |
