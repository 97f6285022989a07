Run 13: `make signoff` from a clean checkout (release 1.1)
==========================================================

Run 13 is `make signoff` in a fresh clone of commit e572530 with an empty build folder, started at
15:01 and ended at 20:21 on 2026-12-24 (5 h 20 min wall clock, THREADS as committed: 6 for the stages,
12 for the detailed routes and the change stage). Commit e572530 holds the flow of release 1.0
(commit 842e40b) and the Liberty model fix of commit 981c92d, so every stage ran, from synthesis to
the hand-off views, then the sign-off command and the own checks.

Result
------

- `signoff run signoff/nabeul_agg.toml -j 4`: SIGNOFF PASS, its last line::

    SIGNOFF PASS nabeul_agg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  The checks, in the order that the command printed them (times left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  macros       7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed

  Its figures line is the same text as that of the release run on the main build folder below,
  and each figure equals run 10's in runs/signoff.csv to the printed rounding: setup +5.014 ps,
  hold +8.779 ps, power 57.604 mW, 69,202 cells after synthesis, 11,345 um2 of cells.
- Own checks (`make own-checks`, the log's lines), all passing: idle 12.06% and quarter load
  34.64% of full-load standard-cell power, 9 chains with 0 wrong bits, the Liberty models within
  5 ps of the block at all 32 port groups of each corner::

    gate-scan: PASS
    test-gate-scan: PASS
    gate-reset: PASS
    test-gate-reset: PASS
    power-ratio: PASS
    test-power-ratio: PASS
    vt-mix: PASS
    test-vt-mix: PASS
    check-views: PASS
    test-check-views: PASS

- `make signoff` exited with status 0.

Stage times, from the logs' times of the clean clone:

================================== ===========
stage                              ended at
================================== ===========
synthesis to global route          15:37
detailed route (7 passes)          16:55
clock round and its route          17:36
repair round and whole-block route 18:55
swaps, finish, abstract            18:59
Liberty models, three corners      19:11
sign-off command                   19:54
own checks                         20:21
================================== ===========

Against run 10 and run 12
-------------------------

flow/scripts/compare_builds.py compares run 13's build folder with the main build folder, which
holds run 10's final database and run 12's Liberty models::

    synth.v: identical (9,357,268 bytes)
    final.v: identical (10,073,400 bytes)
    final.def: identical (127,751,720 bytes)
    route.guide: identical (25,006,377 bytes)
    handoff/nabeul_agg.v: identical (10,073,400 bytes)
    handoff/nabeul_agg.lef: identical (171,980 bytes)
    handoff/nabeul_agg.func.sdc: identical (4,747 bytes)
    handoff/nabeul_agg.shift.sdc: identical (2,503 bytes)
    handoff/nabeul_agg.slow.lib: identical (1,319,258 bytes)
    handoff/nabeul_agg.typical.lib: identical (1,317,180 bytes)
    handoff/nabeul_agg.fast.lib: identical (1,314,980 bytes)
    handoff/nabeul_agg.slow.spef: equal but the *DATE line (5,449,787 lines)
    handoff/nabeul_agg.typical.spef: equal but the *DATE line (5,449,787 lines)
    handoff/nabeul_agg.fast.spef: equal but the *DATE line (5,449,787 lines)
    final.gds: equal but the dates of BGNLIB and BGNSTR (15,175,874 records)
    handoff/nabeul_agg.gds: equal but the dates of BGNLIB and BGNSTR (15,175,874 records)
    0 of 16 files differ or are missing

So run 13 repeats run 10's layout and run 12's models exactly. Every figure of runs/signoff.csv
is that of run 10; the record check of the release run below compares them.

Release run
-----------

`signoff run signoff/nabeul_agg.toml --release -j 4` on a copy of run 13's build folder, in a
clone of commit e572530 beside it (its own output folder, started at 19:13 while the plain run and
the own checks ran, ended at 19:56, 42 minutes): SIGNOFF PASS, its last line::

    SIGNOFF PASS nabeul_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its lock check compared the project's limits with the locked ones (2 of 2 items), and its record
check found every main figure within 2% of runs/signoff.csv (24 of 24 items).

The same release run on the main build folder (run 10's database with run 12's models), from
commit e572530, passed at 16:03 the same day in 46 minutes with 29 checks, its lock and record
checks among them. The plain run of `make signoff` in a clone outside the project's workspace
finds no locked limits beside it and gives lock as not applicable; the release runs compared the
lock.

Since the run
-------------

The four-state traffic check (`make gate-traffic`, test plan section *Gate-level reset check*)
was written while run 13 ran, and is not part of commit e572530. On run 13's final netlist it
passes with both seeds (8,516 samples each, 113 records and 18 partial-state beats taken, the last
walk 10 statistics packets, 80 s), and its fault case fails as it must (result data unknown at 7
samples).
