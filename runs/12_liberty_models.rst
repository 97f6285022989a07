Run 12: hand-off Liberty models that time as the block
=======================================================

Run 12 rebuilds only the three Liberty models of run 10's final database and runs the view check
again (`make timing-models check-views test-check-views`, flow of commit 981c92d). No cell or
wire of the block changes.

Before
------

Run 10's view check (runs/10_change_stage_and_swaps.rst) found the models more than 5 ps from the
block's own port timing at 51, 48 and 42 of the 58 group checks at SS, TT and FF. The worst were
input hold (+64.4 ps at SS on ``pass_in_valid``, the model the more optimistic) and output setup
(+44.0 ps on ``record_ready``), with the resets' setup off by +340.0 ps (``rst_n``) and +172.2 ps
(``ring_rst_n``).

Diagnosis
---------

The check was run at SS with one cause taken away at a time (copies of the check's sessions,
not committed):

===================================================== ================ =====================================
block session and model session                       checks over 5 ps what remains
===================================================== ================ =====================================
as in run 10                                          51               inputs, outputs, resets
block without the input driving cell                  44               input setup +19 to +34 ps, input
                                                                       hold +10 to +31, output hold +8 to
                                                                       +20, resets
both also without the derates                         14               output hold +8.1 to +20.8 ps,
                                                                       ``rst_n`` +326.7, ``ring_rst_n``
                                                                       +158.0; inputs 0.0
===================================================== ================ =====================================

Four causes follow, each read in OpenSTA's model writer (search/MakeTimingModel.cc) and seen in
the sessions:

- The block session read the SDC with ``set_driving_cell``, and the models are written without it,
  since a top drives the pins with its own cells. Removing the driver moved output setup to within
  1.8 ps.
- The writer sets the derates aside while it times the block, so every arc is nominal. A top's
  derates reach a model's delay arcs but not its checks, so the input checks were 5% of their
  internal paths too optimistic.
- The writer keeps only the latest arrival for each output's clock-to-output arc, so hold at the
  outputs used the latest delay (8 to 21 ps later than the earliest at SS).
- The resets are bounded by ``set_max_delay -ignore_clock_latency``, and the writer subtracts the
  synchronizer's clock latency from their setup arcs, which a bound without latency never adds back.

A trap was found on the way: a timing query ahead of ``write_timing_model`` left derated arrivals
in place, and the writer read them for the clock-to-output arcs (every one 16 ps later at SS). The
query now follows the writer. With it there, the writer's own model equals run 10's model line for
line, dates aside, at all three corners.

Fix
---

flow/timing_model.tcl, after the writer and in the same one-corner session, sets a delay of 0 on
the related clock at each input and takes each setup and hold margin again with the derates, as
the writer defines them (data arrival less the capture clock's latency plus the check, or the
reverse for hold), taking the largest over the registers reached. The resets' setup margin leaves
the latency out. Then it removes the derates and takes each output's earliest clock-to-output next to
the latest. flow/scripts/model_margins.py writes the margins into the checks and adds an earliest
clock-to-output arc to each output, the latest arc's tables moved by the difference. OpenSTA keeps
only one of two arcs with the same pins, type and condition, so the earliest arc carries the SDF
condition ``earliest`` and no ``when``. The script stops if any arc lacks its margin or any margin
its arc.

The view check now times the block from its SDC without ``set_driving_cell``, as the models are
written. A fifth fault (``output_hold``) makes the earliest arcs of every ``result_data`` bit 20 ps
later.

After
-----

============================= ====== ====== ======
                              SS     TT     FF
============================= ====== ====== ======
group checks over 5 ps        0      0      0
largest difference, setup     1.8    1.7    1.7
largest difference, hold      -1.6   -1.6   -1.6
============================= ====== ====== ======

Every input check and both resets agree to 0.1 ps; the rest is in the outputs, on ``record_ready``
at each corner. `make test-check-views` gave each of the five faults its own failure:
``setup_arc`` -20.0 ps on ``record_key``, ``output_hold`` +17.7 ps on ``result_data`` (the latest
arc takes over where the spoiled earliest one passes it), ``pin_side``, ``missing_cell`` and
``missing_view``. The whole report is in runs/12_reports/check_views.txt.

The three model sessions took 8 minutes 30 seconds side by side (``make -j3``), most of it in the
margins, against about 2 minutes a corner before.

Noticed and left alone
----------------------

- The port slacks of this report are timed without the input driver, as a top times the model. With
  the SDC's BUFx4 driver (run 10's check, sign-off's conditions), input setup reads 11 to 18 ps less
  at SS, input hold up to 10 ps more, and the outputs differ by up to 11 ps either way, partly
  because the register that sets the mean-arrival reference changes with the clock's latency.
- The earliest arcs' ``sdf_cond`` would appear as a COND in an SDF written at the top. No tool here
  writes SDF from the models.
- Output hold in the models stays within 1.6 ps, but the earliest arc's tables are the latest arc's
  moved by one difference, taken at the SDC's 10 fF load; at other loads the two drivers' slopes may
  differ a little.
