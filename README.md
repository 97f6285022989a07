# nabeul-agg

nabeul-agg keeps running statistics of two binary64 variables for each 32-bit key. Records update a
slot by Welford's step, partial states from other units are merged by Chan's formula, and a finalize
command turns every occupied slot into means, variances, correlation and a regression line. The
block is hardened flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with six fakeram_256x128 macros in two
banks of 512 slots. The RTL is frozen (commit f478bb8).

Release 1.1 (tag v1.1) is the commit that records run 13. Its flow is that of commit e572530, on
which `make signoff` ran from a clean checkout (run 13, runs/13_release_1_1.rst): SIGNOFF PASS in
the func and shift modes at SS, TT and FF, every own check passing, and the netlists, layout, SPEF
and Liberty models equal to those behind the figures below. `signoff run --release` passed on that
database. The block is signed off by the sign-off command.

Release 1.0 (commit 79cae3e, tag v1.0) has the same layout. Its Liberty models differed from the
block's port timing by more than 5 ps at 42 to 51 of the 58 group checks a corner, so one own check
of the hand-off failed there (run 11). Release 1.1 carries the models of commit 981c92d, which agree
within 1.8 ps (run 12).

Since release 1.1, the own checks hold a four-state traffic check (`make gate-traffic`, commit
29db965). It takes the final netlist from an unknown state through traffic, and through each
reset at its minimum length in mid-traffic. On run 13's final netlist it passes with two seeds, and
its fault case fails as it must (runs/13_release_1_1.rst). `make signoff` from a clean checkout has
not run with it.

![routed layout](doc/layout.png)

The picture shows run 10's final layout (flow/finish.tcl's picture): bank 0 in the north-west
corner, bank 1 in the north-east corner, the arithmetic between them and the port logic in the
south strip.

## Targets and results

Figures come from run 10 (`make handoff` with the flow of commit c069402 on run 09's
routed database, then `signoff run signoff/nabeul_agg.toml -j 8 --record` and the own checks,
runs/10_change_stage_and_swaps.rst). Coverage and mutants come from the same sign-off run. Runs 11
and 13, `make signoff` from clean checkouts of commits 842e40b and e572530, gave the same figures
and the same layout.

| target | required | measured | state |
|---|---|---|---|
| clock, SS corner | 1.176 ns | setup WNS +5.0 ps at SS, +136.8 at TT, +211.6 at FF (func); +4.74 ns at SS in shift | met |
| hold | 8 ps uncertainty | +13.5 ps at SS, +11.2 at TT, +8.8 at FF, in func and in shift | met |
| throughput | at most 8 cycles per record | 8.000 (bench run `test=workload`) | met |
| bit-exact results | model and RTL agree | bench, gatesim, equiv and rtl pass | met |
| coverage | 90% lines and branches | 100% of 1,121 lines and 523 branches | met |
| mutants | 85% and 70% | 29 of 30 and 20 of 20, one survivor listed below | met |
| clock crossings | listed and synchronized | crossings passes | met |
| port-register skew | 58.8 ps of the mean | 55.1 ps at SS, 46.3 at TT, 42.4 at FF (0 of 966 registers over) | met |
| electrical | Liberty and SDC limits | 0 pins over; worst slew 302.4 ps at SS against 320 | met |
| clock slew at TT | 60 ps | 56.7 ps | met |
| placed cells | about 50,000 | 75,804 with repair and tree cells (64,842 logic cells) | open: over plan |
| outline | 2:1 at 53% | 261.90 x 130.95 um die, frozen; goals pass | met |
| routability | no overflow, clean route | 0 overflow; 0 router markers; routing passes | met |
| DRC | clean | drc passes on 76 of the die's 378 windows (258 rules) | met in the judged windows |
| LVS | clean | lvs passes (metal traced to cell pins; ASAP7 has no device deck) | met |
| static IR drop | 3% per rail | 1.10% on VDD, 1.23% on VSS (8.6 mV) | met |
| power | sign-off power | 57.60 mW, 44.57 mW of it the macros' (estimate: typical-only SRAM model) | measured |
| idle power | at most 15% of full load | 12.06% of full-load standard-cell power, TT, with SPEF | met (own check) |
| quarter-load power | at most 40% of full load | 34.64%, TT, with SPEF; full load within 0.11% of sign-off's standard-cell figure | met (own check) |
| SLVT share | at most 32% | 2.19% of cell area, 3.01% of cells | met (own check) |
| scan | 9 chains, 0 to 7 within 10% | shift simulation passes, 0 wrong bits | met (own check) |
| reset | no control output unknown after reset | four-state simulation passes; four-state traffic with each reset in mid-traffic passes (since 1.1, on run 13's netlist) | met (own check) |
| hand-off views | as the block | LEF, netlist, GDS and SDC pass; Liberty models within 1.8 ps of the block at every port group and corner (runs 12 and 13; v1.0: 42 to 51 of 58 group checks over 5 ps) | met (own check) |

## Open items

- The Liberty models' earliest clock-to-output arcs carry the SDF condition `earliest` (OpenSTA
  keeps only one of two equal arcs), and their tables are the latest arc's moved by one
  difference taken at the 10 fF load (run 12).
- The port-register step of the change stage's clock round (flow/scripts/port_clocks.tcl) finds
  registers by the timer's names, which the database does not know for bus bits, so it looked at
  only 23 of the 1,090 port registers. The swap stage caught the six bus-bit registers that were
  late in run 10; the fix of the step itself redoes both change rounds, and waits for the next full
  run.
- The flow's repair session loads both corners, and its port budgets then take another reference
  register than sign-off does (23 ps apart at SS in run 10). The repair margins and the swap
  stage, which times each corner alone, cover it.
- The register tree `clk_regs` holds 322 ungated registers behind seven delay buffers (162 ps at SS)
  ahead of its root, and its arrivals spread widely. It is not balanced. The change stage's moves
  and swaps bring its port registers within the skew limit, with 3.7 ps to spare at SS.
- The design holds 69,202 cells after synthesis and 75,804 placed, against a plan of about 50,000.
- The issue interval is legal from 8 to 10, not 6 to 10: the mean loop takes 8 cycles with the
  operand registers at both units (the *nabeul-agg specification*, section *Issue frame*).
- A mutant survives that inverts `scan_enable` at the test pin of the merge input register's clock
  gate. It keeps that gate open, so the input registers load in every cycle, but the skid buffer
  reads them only at the edge after an accepted beat, when both hold the same beat. No output can
  show it; it costs only power.
- The four-state reset simulation runs at five `ring_clk` phases with every valid at 0, four of
  them with unknown data inputs. The four-state traffic check runs one order of the three resets,
  each at one point of the traffic, with no SEED write. The scan shift simulation has no delays,
  so shift timing rests on sign-off's shift mode.
- The drc check judges 76 of the die's 378 windows. The whole die has not been run.
- The GCLK outputs of the command crossing's two clock gates (`command_crossing.held_gate.gate` and
  `command_crossing.load_gate.gate`) drive nothing; the view check found them, and they are left as
  they are.
- Every SPEF corner is the same extraction, because ASAP7 has one set of extraction rules.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the
unit benches of the arithmetic, ring and pass-through, `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global placement, the floorplan
and scan check (with its bad-input cases), and `signoff run --early` on the placed database.
`.ci/run` runs these parts four at a time (`make -j 4`), so the placement flow runs beside the
benches and the mutants.

`make signoff` builds every stage from synthesis to the GDS and the hand-off views, runs the
sign-off command on the result, and then the project's own checks (`make own-checks`): the scan shift
simulation through all nine chains, the four-state simulations after reset and in traffic, the idle and quarter-load
power ratios, the Vt mix and the check of the hand-off views, each followed by the bad inputs that it
must reject. Every stage writes a checkpoint and is redone only when the content of its inputs
changes.

Between the detailed route and the finishing stage, `make eco` runs the change stage in two rounds,
each with its own database. The clock round (`make eco-clocks`) puts delay cells on the shift-mode
reset endpoints and moves the late port registers, and routes only the nets that it changed, with
every other net held as it was routed (flow/eco_route.py; `make test-hold-wiring` checks the wire
decoder behind that, with two faults that it must reject). The repair round repairs slew, setup and
hold on the parasitics extracted after it, and then routes the whole block again from the kept guides
(flow/eco_route_full.tcl). `make vt-swap` then times each corner in a session of its own, as
sign-off does, and swaps cells on the last setup misses and the clock leaves of late port registers
to SLVT, on the routed database alone and without touching a wire.

`make handoff` stops after the views: GDS, netlist, LEF, a Liberty model for each of SS, TT and FF
(each written in a session of its own), SPEF per corner, both SDC files and a manifest, in
build/nabeul_agg/handoff/. The power reports and their summary join them in handoff/power/ when the
own checks run. `make check-views` reads those views as an integrator would. `make grid-check`
streams the power grid alone and runs sign-off's drc on it. flow/scripts/compare_builds.py compares two build folders file by file, as a repeated run is
judged (run 13).

In run 10 the change stage's two routes took 30 minutes and 1 hour 10 minutes at 12 threads, and the
sign-off command about 25 minutes at 8. `make signoff` from a clean checkout took 5 hours 8 minutes
in run 11 and 5 hours 20 minutes in run 13 on this machine (15 cores), of which the sign-off command took 43
minutes at 4 with a release run beside it.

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
