source flow/settings.tcl

read_db $build_dir/pdn.odb

# grid only
# the cells are not placed yet at this stage, so they are removed, and the macros and taps stay with the grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    odb::dbInst_destroy $inst
  }
}
set grid_dir $build_dir/grid
file mkdir $grid_dir
write_db $grid_dir/final.odb
write_def $grid_dir/final.def

set cell_gds {}
foreach vt $kit(vts) {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz -r flow/scripts/stream_gds.py \
  -rd top=$design \
  -rd def_file=$grid_dir/final.def \
  -rd gds_file=$grid_dir/final.gds \
  -rd technology_file=$platform/KLayout/asap7.lyt \
  -rd layer_properties=$platform/KLayout/asap7.lyp \
  -rd lef_files=[join [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lef)]] \
  -rd cell_gds_files=[join $cell_gds] \
  -rd abstracts=$kit(macro) \
  -rd image=$grid_dir/layout.png \
  -rd image_width=1200 \
  >@ stdout 2>@ stderr
