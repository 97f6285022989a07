source flow/settings.tcl

# typical corner
# the flow's own Liberty copies are SS and FF only, so the TT files are read from the kit
set kit_libs $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $kit_libs/asap7sc7p5t_${name}_${vt}_TT_nldm_${date}.lib.gz
  }
  read_liberty $kit_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $kit(macro_lib)

# netlist and constraints
read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lef)] {
  read_lef $lef
}
read_verilog $::env(POWER_NETLIST)
link_design $design
read_sdc constraints/nabeul_agg.func.sdc
if {$::env(POWER_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
} else {
  puts "POWER without parasitics: wire capacitance is left out"
}

# activity of the bench window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# reports
report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 6 -format json > $::env(POWER_JSON)
report_power -digits 6 -format json -instances [get_cells *] > $::env(POWER_INSTANCES)
