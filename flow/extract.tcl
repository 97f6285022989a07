source flow/settings.tcl

# the database and DEF are written by the finishing stage, and this session writes neither,
# because extraction drops the router's patches from the database in memory
read_db $build_dir/final.odb

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# one file a corner
# ASAP7 ships a single set of extraction rules with no corner variants, so every corner's SPEF is the same extraction
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
# write_spef only logs a message when nothing was extracted, so an old file is removed first and the new one checked
set spef $handoff_dir/$design.slow.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted from $build_dir/final.odb"
}
foreach corner {typical fast} {
  file copy -force $spef $handoff_dir/$design.$corner.spef
}
