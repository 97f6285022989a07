set design nabeul_agg
set build_dir build/nabeul_agg
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set threads 6

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set kit(tech_lef) $platform/lef/asap7_tech_1x_201209.lef
set kit(macro) fakeram_256x128
set kit(macro_lef) $platform/lef/fakeram_256x128.lef
set kit(macro_lib) $platform/lib/NLDM/fakeram_256x128.lib
set kit(tracks) $platform/openRoad/make_tracks.tcl
set kit(rc) $platform/setRC.tcl
set kit(site) asap7sc7p5t
set kit(row_height) 0.27
set kit(site_width) 0.054
set kit(vts) {L SL R}
set kit(cell_lefs) {}
set kit(slow_libs) {}
set kit(fast_libs) {}
foreach vt $kit(vts) {
  lappend kit(cell_lefs) $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach corner {SS FF} {
    set libs {}
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
      lassign [split $group _] name date
      lappend libs $build_dir/lib/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_${date}.lib
    }
    if {$corner eq "SS"} {
      lappend kit(slow_libs) {*}$libs
    } else {
      lappend kit(fast_libs) {*}$libs
    }
  }
}

# synthesis
set synth(issue_interval) 8
if {[info exists ::env(ISSUE_INTERVAL)] && $::env(ISSUE_INTERVAL) ne ""} {
  set synth(issue_interval) $::env(ISSUE_INTERVAL)
}
set synth(period_ps) 1176
# the default ABC script runs fraig, which does not finish on a multiplier array
set synth(abc_script) {+strash;&get,-n;&st;&dch;&nf,{D};&put;buffer,-c;topo;stime,-c;upsize,-c,{D};dnsize,-c,{D};stime,-p}
set synth(map_vts) {L}
set synth(flop_vt) L
set synth(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set synth(sync_modules) {agg_sync agg_reset_sync}
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}

# floorplan
# outline frozen with the RTL: 17,922 um2 of synthesized cells and macros at 53% and 2:1
set floorplan(utilization) 53
set floorplan(die) {0 0 261.900 130.950}
set floorplan(core) {0.540 0.540 261.360 130.410}
set floorplan(macro_channel) 8.0
set floorplan(macro_halo) 2.0
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25
set floorplan(west_ports) {{pass_in_valid pass_in_side* pass_in_data*} {pass_credit_out} {record_valid record_ready record_key* record_x* record_y*} {merge_valid merge_ready merge_last merge_data*}}
set floorplan(east_ports) {{pass_out_valid pass_out_side* pass_out_data*} {pass_credit_in} {result_valid result_ready result_last result_kind* result_data*}}
set floorplan(north_ports) {{ring_in_valid ring_in_frame*} {ring_out_valid ring_out_frame*} {clk rst_n ring_clk ring_rst_n} {scan_enable test_mode scan_in* scan_out*}}
set floorplan(side_layers) {M4 M6}
set floorplan(north_layers) {M7}
set floorplan(pin_length) 0.2

# power grid
set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 2.7
# the M5-to-M8 via stacks take the M8 strap's width as the height of their M6 and M7 pads, and the deck allows
# M6 640 nm across its direction, so the M8 straps are 0.544 um, the widest M6 width in the deck's table below that
set pdn(m8_width) 0.544
set pdn(m8_spacing) 1.6
set pdn(m8_pitch) 16.2
set pdn(m8_offset) 5.0
set pdn(m9_width) 1.6
set pdn(m9_spacing) 1.6
set pdn(m9_pitch) 16.2
set pdn(m9_offset) 5.0
set pdn(m5_m8_cut_pitch) 0.078
set pdn(m8_m9_cut_pitch) 0.114
set pdn(m8_resistance) 8.4e-3
set pdn(m9_resistance) 8.9e-3

# scan
set scan(cell) SDFHx1_ASAP7_75t_R
set scan(and_cell) AND2x2_ASAP7_75t_L
set scan(core_chains) 8
set scan(core_clock) clk
set scan(ring_clock) ring_clk
set scan(row_band) 5.4

# placement
set place(density) 0.62
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
set place(layer_adjustment) 0.25
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *_ASAP7_75t_R}
set place(buffer_cell) BUFx4_ASAP7_75t_L
set place(hold_cells) {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set place(padding) 1
set place(stage_gap) 4.0
set place(stage_height) 20.0
set place(stage_density) 0.7
set place(setup_margin) 0
set place(max_utilization) 70

# clock tree
set cts(leaf_band) 10.8
set cts(sram_buffer) BUFx8_ASAP7_75t_L
set cts(sram_reach) 150.0
set cts(sram_buffer_delay) 30.0
set cts(sram_wire_delay) 0.5

# detailed route
# run 05's first detailed-route pass took 71 minutes at six threads and left 31,248 markers, 18,278 of them on M2,
# where the global route had put 48% of M2's capacity to use against 15% of M5's and 1% of M7's;
# more derating on M2 and M3 moved 23% of M2's demand upwards with no overflow
set route(threads) 12
set route(layer_adjustments) {M2 0.5 M3 0.35}
set route(slew_margin) 20
set route(setup_margin) 60
set route(hold_margin) 10
set route(max_utilization) 75

# engineering change
# repairs on the routed database's extracted parasitics; run 06 read setup 78 ps worse at sign-off than at global route
set eco(threads) 12
set eco(slew_margin) 10
set eco(cap_margin) 10
# the repair session loads both corners, so the SDC's port budgets take a reference register that suits both: on
# run 09's routed database it read the result_ready path to the result output gate at +26.9 ps, and sign-off, one
# corner at a time, at +4.0 ps with a reference register clocked 23.0 ps later. The last round routes every net
# again, which moved slack by up to 7 ps elsewhere, so setup is repaired to 30 ps and hold to 10 ps
set eco(setup_margin) 30
set eco(hold_margin) 10
set eco(max_utilization) 75
set eco(shift_hold_cell) HB2xp67_ASAP7_75t_L
# sign-off timed rst_n earlier against the synchronizer than this flow's shift session does: 25 ps in run 06,
# 28.0 ps in run 09 (both at SS), so the margin takes 35 ps
set eco(shift_hold_margin) 35.0
set eco(shift_hold_step) 15.0
set eco(port_window) 40.0
set eco(port_reach) 60.0
set eco(port_delay_buffer) BUFx4_ASAP7_75t_L
set eco(port_delay_step) 20.0
# run 09's clock round: one pass left 149 markers on 31 nets, and a second attempt on the 60 nets that they
# named left 893; two passes left 3, and a second attempt on the 5 nets that those named left 5. The clock
# round's wiring serves only the extraction that the repair round times on, since that round routes every net
# again (flow/eco_route_full.tcl), so the clock round makes one attempt
set eco(route_passes) 2
set eco(route_attempts) 1

# threshold-voltage swaps
# the hold cells stay free here, since a swap keeps a hold buffer's delay cell and only speeds it up
set swap(setup_margin) 10
# sign-off holds port registers within 58.8 ps of the mean arrival at every corner
set swap(port_window) 50.0
set swap(hold_cells) {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}

# libraries
proc read_libraries {} {
  global kit platform
  source $platform/liberty_suppressions.tcl
  foreach lib $kit(slow_libs) {
    read_liberty $lib
  }
  read_liberty $kit(macro_lib)
}
