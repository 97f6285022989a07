source flow/settings.tcl

read_db $build_dir/global_route.odb
set_thread_count $route(threads)

# clocks, so that the global route keeps the clock nets on their own layers
read_libraries
set ::clock_tree_built 1
read_sdc constraints/nabeul_agg.func.sdc
set_propagated_clock [all_clocks]
source $kit(rc)

# global route again
# the repair moved cells after the first global route, and FastRoute's incremental mode stalled on that many
# changes, so the guides come from a fresh route of the repaired placement
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_global_routing_layer_adjustment $place(signal_layers) $place(layer_adjustment)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/route_congestion_repair.rpt -verbose
write_guides $build_dir/route.guide

# antennas
# the diode repair needs the technology's antenna rules, which ASAP7 does not give, so the check alone runs there
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build_dir/route.odb

# checks
# a dirty route still goes on to the final views, where sign-off counts its markers
set violations [regexp -all -line {^\s*violation type:} [exec cat $build_dir/reports/route_drc.rpt]]
puts "detailed route violations: $violations"
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
puts "antenna violations: $antenna_violations"
