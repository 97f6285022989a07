source flow/settings.tcl

# detailed route of the repair round, over every net
# the held-wiring route (flow/eco_route.py) left 3 to 5 markers on run 09's clock round, where new cells' pins lie
# under old wires, and did not converge in a second attempt, so the last round routes the whole block again: every
# signal wire is destroyed, and the router works from the guides, the global route stage's for unchanged nets and
# the round's incremental global route for the changed ones
read_db $build_dir/eco_repairs_edit.odb
set_thread_count $eco(threads)
set block [ord::get_db_block]

set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "signal wires destroyed: $destroyed"
if {[llength $unguided]} {
  error "[llength $unguided] nets have no guides, such as [lrange $unguided 0 2]"
}

detailed_route -output_drc $build_dir/reports/eco_repairs_drc.rpt -drc_report_iter_step 5 -verbose 1
write_db $build_dir/eco.odb

# checks
# a dirty route still goes on to the final views, where sign-off counts its markers
set violations [regexp -all -line {^\s*violation type:} [exec cat $build_dir/reports/eco_repairs_drc.rpt]]
puts "detailed route violations: $violations"
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
puts "antenna violations: $antenna_violations"
