source flow/settings.tcl

read_db $build_dir/final.odb

# LEF abstract
# each layer that the block uses, M1 to M9, is blocked over the whole block, so the top routes around it and joins its supplies at the M9 pins
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
