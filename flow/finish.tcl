source flow/settings.tcl

read_db $build_dir/vt_swap.odb

# fill
# plain fillers only, because decap cells placed after routing can come too close to the wires on M1;
# the filler placer matches each gap's threshold voltage implant, so every flavour is offered
set fill_cells {}
foreach vt $kit(vts) {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose

# supplies of every added cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# final database, DEF and netlist
# the netlist leaves out cells without a function (taps and fillers)
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# GDS and layout picture
set cell_gds {}
foreach vt $kit(vts) {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set image_width 1200
exec klayout -zz -r flow/scripts/stream_gds.py \
  -rd top=$design \
  -rd def_file=$build_dir/final.def \
  -rd gds_file=$build_dir/final.gds \
  -rd technology_file=$platform/KLayout/asap7.lyt \
  -rd layer_properties=$platform/KLayout/asap7.lyp \
  -rd lef_files=[join [concat $kit(tech_lef) $kit(cell_lefs) $kit(macro_lef)]] \
  -rd cell_gds_files=[join $cell_gds] \
  -rd abstracts=$kit(macro) \
  -rd image=$build_dir/layout.png \
  -rd image_width=$image_width \
  >@ stdout 2>@ stderr
