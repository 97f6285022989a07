source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_lef $kit(macro_lef)
read_libraries
read_verilog $build_dir/synth.v
link_design $design

# outline
# fixed at RTL freeze from the synthesized area at the planned utilization and a 2:1 aspect
set block [ord::get_db_block]
initialize_floorplan -site $kit(site) -die_area $floorplan(die) -core_area $floorplan(core)
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
lassign $floorplan(core) core_x1 core_y1 core_x2 core_y2
puts [format "synthesized area %.1f um2 fills %.1f%% of the frozen core" $area [expr {100.0 * $area / (($core_x2 - $core_x1) * ($core_y2 - $core_y1))}]]
source $kit(tracks)
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# banks
# the six SRAMs are found by master; the first level where their names differ is the bank, the next one the macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(macro)} {
    lappend macros [split [$inst getName] .]
  }
}
if {[llength $macros] != 6} {
  error "expected six $kit(macro) instances, found [llength $macros]"
}
set level 0
while {[llength [lsort -unique [lmap path $macros {lindex $path $level}]]] == 1} {
  incr level
}
set banks [lsort -dictionary -unique [lmap path $macros {lindex $path $level}]]
if {[llength $banks] != 2} {
  error "the SRAMs do not split into two banks at level $level: $banks"
}
set bank_macros {}
foreach bank $banks {
  set names {}
  foreach path $macros {
    if {[lindex $path $level] eq $bank} {
      lappend names [join $path .]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != 3} {
    error "bank $bank holds [llength $names] SRAMs"
  }
  lappend bank_macros $names
}

# macro placement
# macro 0 of each bank is the inner one; bank 0 is mirrored so that every pin edge faces east into its channel or the datapath
set master [[ord::get_db] findMaster $kit(macro)]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set step [expr {$macro_width + $floorplan(macro_channel)}]
# place_macro moves the pins up onto the next M4 track, so ask for one track lower to stay in the core
set macro_bottom [expr {$core_top - $macro_height - 0.048}]
lassign $bank_macros west_bank east_bank
foreach index {0 1 2} {
  place_macro -macro_name [lindex $west_bank $index] -orientation MY \
    -location [list [expr {$core_left + (2 - $index) * $step}] $macro_bottom]
  place_macro -macro_name [lindex $east_bank $index] -orientation R0 \
    -location [list [expr {$core_right - $macro_width - (2 - $index) * $step}] $macro_bottom]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# channel keep-outs
foreach index {0 1} {
  set west_channel [expr {$core_left + $macro_width + $index * $step}]
  set east_channel [expr {$core_right - $macro_width - $floorplan(macro_channel) - $index * $step}]
  foreach left [list $west_channel $east_channel] {
    create_blockage -soft -region [list $left $macro_bottom [expr {$left + $floorplan(macro_channel)}] $core_top]
  }
}

# taps
tapcell -distance $floorplan(tap_distance) -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# pins
# each side takes its interfaces in the order of the settings, spread evenly and alternating between the side's layers
suppress_message PPL 70
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set side_top [expr {$macro_bottom - $floorplan(macro_halo)}]
set north_left [expr {$core_left + 3 * $macro_width + 2 * $floorplan(macro_channel) + $floorplan(macro_halo)}]
set north_right [expr {$core_right - 3 * $macro_width - 2 * $floorplan(macro_channel) - $floorplan(macro_halo)}]
foreach {edge groups layers low high} [list \
    west $floorplan(west_ports) $floorplan(side_layers) $core_bottom $side_top \
    east $floorplan(east_ports) $floorplan(side_layers) $core_bottom $side_top \
    north $floorplan(north_ports) $floorplan(north_layers) $north_left $north_right] {
  set names {}
  foreach group $groups {
    foreach pattern $group {
      set matched {}
      foreach port [get_ports $pattern] {
        lappend matched [get_name $port]
      }
      lappend names {*}[lsort -dictionary $matched]
    }
  }
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    if {[llength $layers] * $pitch < [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]} {
      error "the $edge side is too short for [llength $names] pins"
    }
    set along [expr {$low + ($index + 0.5) * $pitch}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list $die_left $along] -pin_size [list $floorplan(pin_length) $width] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $die_right $along] -pin_size [list $floorplan(pin_length) $width] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer -location [list $along $die_top] -pin_size [list $width $floorplan(pin_length)] -force_to_die_boundary
      }
    }
    incr index
  }
}

report_design_area
write_db $build_dir/floorplan.odb
