source flow/settings.tcl

# one corner a session, because with both loaded the fast model takes the slow corner's clock-to-output
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "CORNER is $corner, not slow, typical or fast"
}

if {$corner eq "typical"} {
  source flow/scripts/typical_libs.tcl
}

read_db $build_dir/final.odb
source $platform/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  if {![file exists $lib]} {
    error "no cell library $lib"
  }
  read_liberty $lib
}
read_liberty $kit(macro_lib)

# constraints without the input driver
# write_timing_model adds the driving cell's delay to every arc from an input, the clock included,
# which the top then counts again with its own driver, so the model is written from a copy without it
set sdc_file $build_dir/timing_model.$corner.sdc
set signed_off [open constraints/$design.func.sdc]
set lines [lmap line [split [read $signed_off] \n] {expr {[regexp {^\s*set_driving_cell\s} $line] ? [continue] : $line}}]
close $signed_off
if {[string match *set_driving_cell* [join $lines \n]]} {
  error "constraints/$design.func.sdc sets a driving cell in a form that is not removed"
}
set copy [open $sdc_file w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set handoff_dir $build_dir/handoff
read_spef $handoff_dir/$design.$corner.spef

# timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$design.$corner.lib
report_worst_slack -max
report_worst_slack -min
