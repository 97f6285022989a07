source flow/settings.tcl

read_db $build_dir/cts.odb
set_thread_count $threads

# corners
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $kit(fast_libs) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $kit(macro_lib)
read_liberty -corner fast $kit(macro_lib)
set ::clock_tree_built 1
read_sdc constraints/nabeul_agg.func.sdc
# scan_enable stays free, so that the shift paths get hold repair, while sign-off holds it per mode. test_mode
# stays at 0, because its reset bypass would otherwise time every reset as a path from a clk input
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable] -to [get_ports scan_out*]
# scan_enable is constant in both sign-off modes, so its own paths get a loose bound and no hold repair
set_max_delay 6000 -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
source $kit(rc)
set_dont_use $place(dont_use)

# layers
# signals stay on M2 to M7 as in the kit's own flow, because M1 holds the rails and the cell pins, and M8 and M9 carry only power.
# the detailed router follows these guides, so the derating of M2 and M3 that it needs is set here
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_global_routing_layer_adjustment $place(signal_layers) $place(layer_adjustment)
foreach {layer adjustment} $route(layer_adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# an overflow stops the stage here with its congestion map, ahead of a detailed route that could not finish clean
set congestion_report $build_dir/reports/route_congestion.rpt
set overflow [catch {global_route -congestion_report_file $congestion_report -verbose} message]
save_image -resolution 0.2 -display_option {{Heat Maps/Routing Congestion} true} $build_dir/congestion_route.png
if {$overflow} {
  write_db $build_dir/route_overflow.odb
  error "global route overflows, see $congestion_report and $build_dir/congestion_route.png: $message"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# timing repair on routed estimates
# the margins cover what run 06 lost between these estimates and its extracted wires
repair_design -slew_margin $route(slew_margin) -max_utilization $route(max_utilization)
repair_timing -setup -setup_margin $route(setup_margin) -max_utilization $route(max_utilization)
# the kit bars its delay cells, but each one here stands for three to five buffers at the packed port
# registers in the south-west corner, where buffers alone overflowed the global route
unset_dont_use [get_lib_cells $place(hold_cells)]
repair_timing -hold -hold_margin $route(hold_margin) -max_utilization $route(max_utilization)
set_dont_use [get_lib_cells $place(hold_cells)]
detailed_placement
check_placement -verbose

# global route of the repaired placement
# FastRoute's incremental mode stalled on this many changes, so the guides for the detailed router come from a fresh route
global_route -congestion_report_file $build_dir/reports/route_congestion_repair.rpt -verbose
write_guides $build_dir/route.guide

# reports
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_global_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/route_global_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $build_dir/global_route.odb

