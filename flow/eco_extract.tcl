source flow/settings.tcl

# the router's patches leave the database in memory when it is extracted, so this session writes no database
# ECO_DB names the routed database (route or eco_clocks) and ECO_SPEF the parasitics file that it gives
set source_db $build_dir/$::env(ECO_DB).odb
read_db $source_db
set eco_dir $build_dir/eco
file mkdir $eco_dir

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $eco_dir/$::env(ECO_SPEF).spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics extracted from $source_db"
}
