source flow/settings.tcl
source flow/scripts/port_clocks.tcl

# two rounds, each with its own database and route: "clocks" puts delay cells on the shift-mode reset endpoints
# and moves the late port registers, on the routed database's parasitics; "repairs" fixes slew, setup and hold
# on the parasitics extracted after the first round, so that the moved registers' new clock wires are timed
set round $::env(ECO_ROUND)
set eco_dir $build_dir/eco
if {$round eq "clocks"} {
  set source_db $build_dir/route.odb
  set spef $eco_dir/routed.spef
} elseif {$round eq "repairs"} {
  set source_db $build_dir/eco_clocks.odb
  set spef $eco_dir/clocks.spef
} else {
  error "ECO_ROUND is $round, not clocks or repairs"
}
read_db $source_db
set block [ord::get_db_block]
set_thread_count $eco(threads)

# corners and routed parasitics
define_corners slow fast
source $platform/liberty_suppressions.tcl
foreach lib $kit(slow_libs) {
  read_liberty -corner slow $lib
}
foreach lib $kit(fast_libs) {
  read_liberty -corner fast $lib
}
read_liberty -corner slow $kit(macro_lib)
read_liberty -corner fast $kit(macro_lib)
set ::clock_tree_built 1
read_sdc constraints/nabeul_agg.func.sdc
# scan_enable stays free, so that the shift paths get hold repair, while sign-off holds it per mode. test_mode
# stays at 0, because its reset bypass would otherwise time every reset as a path from a clk input
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable] -to [get_ports scan_out*]
# scan_enable is constant in both sign-off modes, so its own paths get a loose bound and no hold repair
set_max_delay 6000 -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]
set_propagated_clock [all_clocks]
source $kit(rc)
set_dont_use $place(dont_use)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators > $eco_dir/${round}_electrical_before.rpt

# state before the change
# a swap between threshold-voltage flavours keeps the cell's layout, so it counts as unchanged here
proc cell_state {inst} {
  return [list [regsub {_(L|SL|R)$} [[$inst getMaster] getName] ""] [$inst getLocation]]
}

proc net_signature {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

global_route -start_incremental

if {$round eq "clocks"} {
  # shift-mode hold
  # each reset-pin endpoint that misses hold under the shift constraints gets delay cells for its worst miss,
  # ahead of the repairs, so that setup repair sees them
  unset_dont_use [get_lib_cells $place(hold_cells)]
  set delay_master [lindex [get_lib_cells $eco(shift_hold_cell)] 0]
  set inserted 0
  set worst {}
  foreach corner {slow fast} {
    set listing [open $eco_dir/shift_hold_$corner.txt]
    foreach line [split [string trim [read $listing]] "\n"] {
      if {$line eq ""} {
        continue
      }
      lassign $line pin slack
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $listing
  }
  dict for {pin slack} $worst {
    set count [expr {int(ceil(($eco(shift_hold_margin) - $slack) / $eco(shift_hold_step)))}]
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell [get_full_name $delay_master] -load_pins [get_pins $pin] \
        -buffer_name shift_hold_buffer_$inserted -net_name shift_hold_$inserted
      incr inserted
    }
    puts [format "shift hold: %s at %.1f ps, %d delay cells" $pin $slack $count]
  }
  set_dont_use [get_lib_cells $place(hold_cells)]

  # late port registers
  set skipped_ports [list $scan(core_clock) $scan(ring_clock) scan_enable test_mode scan_in* scan_out*]
  set moved_clocks [move_late_port_registers $scan(core_clock) $skipped_ports $eco(port_window) $eco(port_reach) \
    $cts(sram_wire_delay) $eco(port_delay_buffer) $eco(port_delay_step)]
} else {
  set moved_clocks {}
  # repairs on routed parasitics
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin) -max_utilization $eco(max_utilization)
  repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $eco(max_utilization)
  # the kit bars its delay cells, but each one here stands for three to five buffers at the packed port
  # registers in the south-west corner
  unset_dont_use [get_lib_cells $place(hold_cells)]
  repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $eco(max_utilization)
  set_dont_use [get_lib_cells $place(hold_cells)]
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# legalizing
# cells that kept their layout and place are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed wiring
# every net whose pins changed, or whose cells were added, resized or moved, loses its wires and is routed again
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net])} {
    dict set changed $name $net
  }
}
foreach net $moved_clocks {
  dict set changed [$net getName] $net
}
set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr cells_added
  }
}
puts "cells added: $cells_added, nets routed again: [dict size $changed]"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# routing
# the changed nets get guides here; flow/eco_route.py routes them alone, with every other net held as it is
global_route -end_incremental -congestion_report_file $eco_dir/${round}_congestion.rpt -verbose
set listing [open $eco_dir/${round}_changed.txt w]
puts $listing [join [lsort [dict keys $changed]] "\n"]
close $listing
write_db $build_dir/eco_${round}_edit.odb
