Run 11: `make signoff` from a clean checkout (release 1.0)
==========================================================

Run 11 is `make signoff` in a fresh clone of commit 842e40b with an empty build folder, started at
07:23 and ended at 12:28 on 2026-12-24 (5 h 8 min wall clock, THREADS as committed: 6 for the
stages, 12 for the detailed routes and the change stage). It built every stage from synthesis to
the hand-off views, ran the sign-off command and then the own checks.

Result
------

- `signoff run signoff/nabeul_agg.toml -j 4`: SIGNOFF PASS, 28 checks passed; lock, frozen,
  antenna, rebuilt, levels and faults not applicable.
- Own checks: scan shift, four-state reset, power ratios, Vt mix and all their fault tests PASS;
  the hand-off view check FAIL (51, 48 and 42 Liberty group checks over 5 ps at SS, TT and FF), as
  listed in signoff/pending. `make signoff` therefore exited with status 2.

Against run 10
--------------

The run repeats run 10, which was built stage by stage over two sessions:

- Every one of the 22 figures in runs/signoff.csv equals the clean run's report (cell area to the
  recorded rounding): setup +5.0 ps and hold +8.8 ps, power 57.60 mW, IR drop 1.23%, 75,804
  placed cells, clock slew 56.7 ps at TT.
- The synthesis netlist, the global-route slacks, the detailed route (807,002 um, 916,801 vias),
  both change rounds' slacks (+24.83/+0.79 ps and +30.65/+10.17 ps), the whole-block route's
  marker counts, the swap list and the final netlist are identical. The SPEF files differ only in
  their date line, and the GDS only in the dates of its library and structure headers (compared
  record by record).
- The own checks give the same figures: idle 12.06% and quarter load 34.64% of full-load
  standard-cell power, 9 chains with 0 wrong bits, 9 control outputs known after reset.

Not run
-------

`signoff run --release` was not repeated on this database; it passed on run 10's database from
commit 1e471a2, whose flow equals this one. The session ran out of time for it.
