source flow/settings.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]

# corners
# setup is repaired at the slow corner and hold at the fast one; the SRAM has one view, used at both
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
read_sdc constraints/nabeul_agg.func.sdc
# scan_enable stays free, so that the shift paths get hold repair, while sign-off holds it per mode. test_mode
# stays at 0, because its reset bypass would otherwise time every reset as a path from a clk input
unset_case_analysis [get_ports scan_enable]
set_false_path -from [get_ports scan_enable] -to [get_ports scan_out*]
# scan_enable is constant in both sign-off modes, so its own paths get a loose bound and no hold repair
set_max_delay 6000 -from [get_ports scan_enable]
set_false_path -hold -from [get_ports scan_enable]

# parasitics
# the kit estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19
source $kit(rc)
set_wire_rc -clock -layer M5
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set_dont_use $place(dont_use)
estimate_parasitics -placement

# SRAM clock pins
# the tree builder puts macros on a tree of their own, which clocks them well ahead of the registers around them,
# so their clock pins leave the clock net while the tree is built and join the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# clock tree
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
# no dummy loads: with two corners loaded the builder finds no master for its dummy inverter (CTS-0118)
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# scan chains
# consecutive flops on different clock leaves need hold buffers on the scan input, so the chains are stitched
# again leaf by leaf: chains 0 to 7 take the clk leaves from west to east in eight parts of equal flop count,
# and each chain visits its leaves in bands from south to north, alternating direction
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {items band} {
  set ordered {}
  foreach item $items {
    lassign $item value x y
    set row [expr {int($y / $band)}]
    lappend ordered [list $value [expr {$row % 2 ? -$x : $x}] $row]
  }
  return [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] {lindex $item 0}]
}

proc leaf_groups {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set located {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend located [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  return $located
}

# leaves in bands, and the flops of each leaf nearest first from where the chain stands
proc chain_flops {groups band} {
  set flops {}
  set here {}
  foreach members [snake $groups $band] {
    set left [lmap inst $members {concat [list $inst] [centre $inst]}]
    if {$here eq ""} {
      set here [lrange [lindex $left 0] 1 2]
    }
    while {[llength $left]} {
      set best 0
      set distance inf
      set index 0
      foreach item $left {
        set length [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
        if {$length < $distance} {
          set distance $length
          set best $index
        }
        incr index
      }
      set item [lindex $left $best]
      lappend flops [lindex $item 0]
      set here [lrange $item 1 2]
      set left [lreplace $left $best $best]
    }
  }
  return $flops
}

set clock_flops {}
foreach clock [list $scan(core_clock) $scan(ring_clock)] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $scan(cell)} {
      lappend flops $inst
    }
  }
  dict set clock_flops $clock $flops
}
set band [ord::microns_to_dbu $cts(leaf_band)]
set ordered {}
foreach group [lsort -integer -index 1 [leaf_groups [dict get $clock_flops $scan(core_clock)]]] {
  set located [lmap inst [lindex $group 0] {concat [list $inst] [centre $inst]}]
  lappend ordered {*}[lmap item [lsort -integer -index 1 $located] {lindex $item 0}]
}
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan(core_chains)} {incr chain} {
  set first [expr {$chain * $count / $scan(core_chains)}]
  set last [expr {($chain + 1) * $count / $scan(core_chains) - 1}]
  lappend chains [chain_flops [leaf_groups [lrange $ordered $first $last]] $band]
}
lappend chains [chain_flops [leaf_groups [dict get $clock_flops $scan(ring_clock)]] $band]

set chain 0
foreach flops $chains {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set previous [[$inst findITerm Y] getNet]
    }
  }
  if {$previous eq ""} {
    error "scan_in\[$chain\] has no port buffer"
  }
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  puts "chain $chain: [llength $flops] flops"
  incr chain
}

# buffers that the old chains left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match *clock* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "buffers without loads removed: $removed"

# root buffer place
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts [format "clock root %s at %.1f %.1f um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
write_db $build_dir/cts_tree.odb

# constraints with the built tree
# port budgets count from the mean clock arrival, which exists only now
estimate_parasitics -placement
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
estimate_parasitics -placement

# SRAM clocks
# each SRAM gets a clock buffer of its own beside its pin, driven from the tree net that brings the pin
# nearest the mean register arrival, because the nearest register leaf can lie 100 um away and clock it late
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set latest -1
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

set target [mean_clock_arrival $scan(core_clock) slow]
sta::worst_slack_cmd max
set candidates {}
foreach {pin root} $sram_clocks {
  if {[dict exists $candidates $root]} {
    continue
  }
  set found_nets {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set arrival [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$arrival >= 0} {
          lappend found_nets [list $net $driver_x $driver_y $arrival]
        }
      }
    }
  }
  dict set candidates $root $found_nets
}
set sram_buffer_master [[ord::get_db] findMaster $cts(sram_buffer)]
set index 0
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set chosen {}
  set best inf
  foreach candidate [dict get $candidates $root] {
    lassign $candidate net driver_x driver_y arrival
    set length [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$length > $cts(sram_reach)} {
      continue
    }
    set estimate [expr {$arrival + $cts(sram_buffer_delay) + $cts(sram_wire_delay) * $length}]
    if {abs($estimate - $target) < $best} {
      set best [expr {abs($estimate - $target)}]
      set chosen [list $net $length $estimate]
    }
  }
  if {$chosen eq ""} {
    error "[[$pin getInst] getName] has no clock tree net within $cts(sram_reach) um"
  }
  lassign $chosen parent length estimate
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro [[$pin getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] - [ord::microns_to_dbu [expr {$floorplan(macro_halo) + 1.0}]] - [$sram_buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro xMax] + [ord::microns_to_dbu [expr {$floorplan(macro_halo) + 1.0}]]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clock from %s, %.1f um away, estimated at %.1f ps against %.1f" [[$pin getInst] getName] [$parent getName] $length $estimate $target]
  incr index
}
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {pin root} $sram_clocks {
  set name "[[$pin getInst] getName]/clk"
  puts [format "%s arrives at %.1f ps" $name [late_arrival $name]]
}
report_worst_slack -max
report_worst_slack -min

# timing repair
set setup_margin 0
set hold_margin 10
set max_utilization 75
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
# the kit bars its delay cells, but each one here stands for three to five buffers at the packed port
# registers in the south-west corner, where buffers alone overflowed the global route
unset_dont_use [get_lib_cells $place(hold_cells)]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
set_dont_use [get_lib_cells $place(hold_cells)]
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold.rpt
report_clock_skew -setup -scenes slow -digits 1 > $build_dir/reports/cts_skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $build_dir/reports/cts_skew.rpt
report_clock_latency -scenes slow -digits 1 > $build_dir/reports/cts_latency.rpt
puts [exec cat $build_dir/reports/cts_skew.rpt]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area

write_db $build_dir/cts.odb
