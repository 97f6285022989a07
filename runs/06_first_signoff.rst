First routed design and whole sign-off run
==========================================

The run is `make handoff` with the flow of commit fb19686. Run 05's global-route database was
reused: the key of every stage up to it was unchanged. The detailed route, fill, GDS, SPEF, LEF
and Liberty views followed, then `signoff run signoff/nabeul_agg.toml -j 8 --record` and
`make own-checks`. The sign-off figures come from that run's report, and short excerpts are in
runs/06_reports/ (written by flow/scripts/excerpts.sh).

Detailed route
--------------

In run 05 the first pass took 71 minutes at six threads and left 18,278 of its 31,248 markers on
M2. The global route had used 48% of M2 and 15% of M5. The stage's fresh global route now derates
M2 by 0.5 and M3 by 0.35, and reads the constraints, so that it finds the 1,949 clock nets and
keeps them on M4 to M7. It runs at a pinned 12 threads. The global route then used 55.6% of the
smaller M2 and 19.4% of M5, with no overflow. M2's demand fell from 309,302 to 237,687.

===== ========= =========
pass  markers   minutes
===== ========= =========
0     26,243    39
1     4,202     58
2     2,612     42
3     61        22
4-6   7, 7, 0   18
===== ========= =========

In all, 2 hours 59 minutes and a peak of 32.1 GB, for 814,106 um of wire and 938,801 vias, with no
marker and no antenna violation. Fill placed 426,268 fillers.

![routed layout](../doc/layout.png)

Sign-off
--------

SIGNOFF FAIL, 24 checks passed and 4 failed (drc, slack, clocks and electrical). The whole run
took 43 minutes. Figures: 75,473 placed cells, 11,302 um2 of cells, 58.7% utilisation, 57.53 mW
in all with 44.57 mW for the six macros, IR drop 0.66% (4.6 mV), clock slew 51.8 ps at TT, clock
skew 179.6 ps.

=========================== ==================================================================
failed item                 figure
=========================== ==================================================================
setup/func/SS               -77.9 ps, 101 of 24,422 endpoints, 1.705 ns in all:
                            issue.operation_age[1] to fma_a[54]
hold/func/FF                -9.6 ps, 2 endpoints: pass.first_data[87] to pass.first_valid/SI
hold/shift/SS, TT, FF       -10.1, -1.9, -9.6 ps: rst_n to core_reset_sync.first_stage/D (SS,
                            TT), the same scan input (FF)
port_skew/func/SS, TT, FF   106.4, 94.4, 86.6 ps against 58.8: 5 of 966 port registers,
                            worst pass_credit_out at 469 ps against a mean of 362.5 (SS)
slew, both modes, 3 corners 154 (SS), 76 (TT) and 89 (FF) pins over 320 ps, worst 372.5 ps
drc rule/M6.W.2             198 markers: M6 pads 1.536 um tall in the grid's M5-to-M8 via stacks
drc rule/V7.M7.EN.1         50 markers: V7 cuts of the same stacks
=========================== ==================================================================

The drc check ran the deck on 76 of the die's 378 windows, so the full count of both rules is
larger. 33,520 markers of 14 other rules, which stock blocks break too, are not judged. Each miss
stands in signoff/pending with its figure.

The own checks, on the final netlist and the typical SPEF, all passed, and each rejected its bad
inputs:

========================================= =====================================================
check                                     result
========================================= =====================================================
scan shift, 9 chains at 100 MHz           PASS, 2,907 cycles, 0 wrong bits
four-state reset                          PASS, 9 control outputs known at 1,117 samples
idle / full standard-cell power           11.50% (limit 15%)
quarter / full standard-cell power        34.26% (limit 40%)
full-load cells against sign-off          12.94 mW against 12.95 mW, -0.12% (tolerance 5%)
Vt mix                                    LVT 83.85%, SLVT 0.43%, RVT 15.72% of 75,473 cells
========================================= =====================================================

Diagnosis
---------

- Setup and slew: repair last ran on global-route estimates (+0.1 ps there). With routed
  parasitics the worst paths are internal (multiply-add operands, SRAM write data). The result_ready
  path, the worst after the clock tree, is no longer among them.
- Hold: three endpoints miss by 10 ps or less. At SS in shift mode, rst_n reaches the reset
  synchronizer's first stage with no flow repair, because the flow times only func.
- Port skew: only five ungated port registers on the late ``clk_regs`` tree are over. The trials
  in runs/07 moved every port group; the figures here show that moving those five would have been
  enough.
- DRC: the M6 and V7 markers lie under the M8 straps at the M5 strap pitch (5.4 um), so they come
  from the power grid's via stacks, not from signal routing.

Next run
--------

An ECO stage on the routed database: repair_design and repair_timing on each corner's SPEF, hold
cells at the three endpoints, the five late port registers moved to earlier leaf nets, then an
incremental route. The power grid's M5-to-M8 connection needs via stacks with M6 and M7 pads that
stay within the deck's widths. That changes the grid, so the route is redone from the power grid.
