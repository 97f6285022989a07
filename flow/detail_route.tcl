source flow/settings.tcl

read_db $build_dir/global_route.odb
set_thread_count $route(threads)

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
# the guides are the global route stage's, which the timing repair there was judged on
if {![grt::have_routes]} {
  error "$build_dir/global_route.odb holds no global route"
}
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build_dir/route.odb

# checks
# a dirty route still goes on to the final views, where sign-off counts its markers
set violations [regexp -all -line {^\s*violation type:} [exec cat $build_dir/reports/route_drc.rpt]]
puts "detailed route violations: $violations"
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.rpt]
puts "antenna violations: $antenna_violations"
