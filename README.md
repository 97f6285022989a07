# nabeul-agg

nabeul-agg keeps running statistics of two binary64 variables for each 32-bit key. Records update a
slot by Welford's step, partial states from other units are merged by Chan's formula, and a finalize
command turns every occupied slot into means, variances, correlation and a regression line. The
block is hardened flat on ASAP7 at 850 MHz (SS, 0.63 V, 100 C) with six fakeram_256x128 macros in two
banks of 512 slots. The RTL is frozen (commit f478bb8). The unit is not signed off. Its first full
pass (run 05) reached detailed routing, and the whole sign-off run on a routed database is open.

![placed layout](doc/layout.png)

The picture shows the placed design of run 02, from before RTL freeze: bank 0 in the north-west
corner, bank 1 in the north-east corner, the arithmetic between them and the port logic in the
south strip. The routed picture comes with the first finished route.

## Targets and results

Figures come from run 05 (`make handoff` with the flow of commits 938dd92, 2cf5e7d and 4ecb6af,
runs/05_first_route.rst) unless the row says otherwise. Timing figures there are the flow's own,
on placement or global-route parasitics, and not sign-off's. The function checks of sign-off ran
on run 05's global-route database, whose netlist the detailed route does not change, and so did
the own scan, reset, power and Vt checks. Coverage and mutants come from `make signoff-function` on commit f478bb8's RTL.

| target | required | measured | state |
|---|---|---|---|
| clock, SS corner | 1.176 ns | setup WNS -38.9 ps after the clock tree, +0.1 ps after repair on global routes | open: not routed; one path from `result_ready` misses |
| hold, FF corner | 8 ps uncertainty | +10.0 ps after repair on global routes | open: not routed |
| throughput | at most 10 cycles per record | 8.000 (bench run `test=workload`) | met on RTL |
| bit-exact results | model and RTL agree | all 11 bench runs pass; gatesim, equiv and rtl pass on the netlist | met |
| coverage | 90% lines and branches | 100% of lines, 99.4% of branches | met |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20, one survivor listed below | met |
| clock crossings | listed and synchronized | crossings passed, three schemes | met on the netlist |
| placed cells | about 50,000 | 72,057 without taps at placement | open: 44% above plan |
| outline | 2:1 at 53% | 261.90 x 130.95 um die, 52.9% at floorplan, frozen | met |
| routability | no overflow, clean route | 0 overflow at global route; 31,248 markers after the first detailed-route pass | open |
| SLVT share | at most 32% | 0.43% after global route (326 of 75,473 cells; LVT 83.9%, RVT 15.7%) | met before routing |
| scan | 9 chains, 0 to 7 within 10% | 1,420 or 1,421 flops on chains 0 to 7, 366 on chain 8; shift simulation passes | met on the netlist |
| reset | no control output unknown after reset | four-state simulation passes with rst_n at 40 ns | met on the netlist |
| idle power | at most 15% of full load | 11.6%, TT, without parasitics | estimate |
| quarter-load power | at most 40% of full load | 34.3%, TT, without parasitics | estimate |
| static IR drop | 3% per rail | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

## Open items

- The whole sign-off run on a routed database is not done. The detailed route of run 05 was still
  in its second pass at the end of the working session, after 31,248 markers in the first.
  Timing, clock and port skew, electrical rules, power, IR drop, DRC and LVS are therefore not
  judged yet, and there is no GDS, SPEF or hand-off view of the frozen design.
- One setup path misses after the clock tree by 38.9 ps: `result_ready` reaches the enable of the
  result output register's clock gate, whose clock arrives early. `result_ready` is not registered
  at the pin, which the RTL freeze kept.
- The register clock latency spreads from 276 to 487 ps at SS, which is likely to fail the
  port-register skew limit of sign-off once it is judged.
- The design holds 69,208 cells after synthesis and 72,057 at placement, against a plan of about
  50,000. The issue interval moves the count by under 2% (runs/01_trial_synthesis.rst), so it
  stays at 8.
- The issue interval is legal from 8 to 10, not 6 to 10: the mean loop takes 8 cycles with the
  operand registers at both units (doc/specification.rst, section Issue frame).
- The power ratios are estimates on the global-route netlist without parasitics; the script that
  makes them requires the SPEF of the routed design for a final figure.
- A mutant survives that inverts `scan_enable` at the test pin of the merge input register's clock
  gate. It keeps that gate open, so the input registers load in every cycle, but the skid buffer
  reads them only at the edge after an accepted beat, when both hold the same beat. No output can
  show it; it costs only power.
- The four-state reset simulation covers idle inputs and one `ring_clk` phase, and the scan shift
  simulation has no delays, so shift timing rests on sign-off's shift mode.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, the
unit benches of the arithmetic, ring and pass-through, `signoff run --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global placement, the floorplan
and scan check (with its bad-input cases), and `signoff run --early` on the placed database.

`make signoff` builds every stage from synthesis to the GDS and the hand-off views, runs the
sign-off command on the result, and then the project's own checks (`make own-checks`): the scan shift
simulation through all nine chains, the four-state simulation after reset, the idle and quarter-load
power ratios and the Vt mix, each followed by the bad inputs that it must reject. It takes several
hours on six threads, most of it in the detailed route. `make handoff` stops after the views: GDS,
netlist, LEF, a Liberty model per corner, SPEF per corner and both SDC files, in
build/nabeul_agg/handoff/. Every stage writes a checkpoint and is redone only when the content of
its inputs changes.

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
| doc/ | specification, interface, design review and integration notes |
| runs/ | table of runs, the records of runs that decided something, and report excerpts |
