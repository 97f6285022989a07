source flow/settings.tcl

# the router's patches leave the database in memory when it is extracted, so this session writes no database
read_db $build_dir/route.odb
set eco_dir $build_dir/eco
file mkdir $eco_dir

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $eco_dir/routed.spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted from $build_dir/route.odb"
}
