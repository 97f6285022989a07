source flow/settings.tcl

# shift-mode hold
# the flow repairs under the functional constraints, where the reset pins have no hold check, so the endpoints
# of the reset pins that miss hold in shift mode are listed here and get delay cells in the change session.
# each corner is timed in a session of its own, as at sign-off
set corner $::env(CORNER)
read_db $build_dir/route.odb
source $platform/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
read_spef $build_dir/eco/routed.spef
set ::clock_tree_built 1
read_sdc constraints/nabeul_agg.shift.sdc
set_propagated_clock [all_clocks]

set listing [open $build_dir/eco/shift_hold_$corner.txt w]
foreach path [find_timing_paths -from [get_ports {rst_n ring_rst_n}] -path_delay min -slack_max $eco(shift_hold_margin) -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $listing [format "%s %.1f" $pin $slack]
  puts [format "shift hold at %s: %s %.1f ps" $corner $pin $slack]
}
close $listing
report_worst_slack -min
