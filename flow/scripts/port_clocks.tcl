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

# registers on port paths, scan ports left out
proc port_registers {skipped_ports} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    set skipped 0
    foreach pattern $skipped_ports {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set found {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [[get_property $path endpoint] instance]]
    if {$name ne ""} {
      dict set found $name 1
    }
  }
  foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set name [get_full_name [[get_property $path startpoint] instance]]
    if {$name ne ""} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# ungated port registers clocked late move to the leaf that brings their clock pin nearest the mean arrival, or,
# where no leaf in reach comes near it, to the latest early leaf within twice the reach through delay buffers at the pin
proc move_late_port_registers {clock skipped_ports window reach wire_delay delay_cell delay_step} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival $clock slow]
  set delay_master [[ord::get_db] findMaster $delay_cell]
  sta::worst_slack_cmd max
  set leaves {}
  foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaves [list $net $x $y [late_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  }
  set changed {}
  set index 0
  foreach name [port_registers $skipped_ports] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match BUF* [$driver getName]]} {
      continue
    }
    set arrival [late_arrival "$name/CLK"]
    if {$arrival - $mean <= $window} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set nearest {}
    set nearest_gap inf
    set early {}
    set early_arrival -inf
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y leaf_arrival
      set length [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
      if {$length > 2 * $reach} {
        continue
      }
      set estimate [expr {$leaf_arrival + $wire_delay * $length}]
      if {$length <= $reach && abs($estimate - $mean) < $nearest_gap} {
        set nearest_gap [expr {abs($estimate - $mean)}]
        set nearest [list $net $length $estimate]
      }
      if {$estimate < $mean && $estimate > $early_arrival} {
        set early_arrival $estimate
        set early [list $net $length $estimate]
      }
    }
    set old [$pin getNet]
    if {$nearest ne "" && $nearest_gap <= $window / 2} {
      lassign $nearest net length estimate
      $pin disconnect
      $pin connect $net
      lappend changed $old $net
      puts [format "port register %s: %.1f ps against a mean of %.1f, moved to %s %.1f um away, estimated at %.1f ps" \
        $name $arrival $mean [$net getName] $length $estimate]
    } elseif {$early ne ""} {
      lassign $early net length estimate
      set count [expr {max(1, round(($mean - $estimate) / $delay_step))}]
      $pin disconnect
      lappend changed $old $net
      for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $block $delay_master "port_delay_buffer_$index"]
        set output [odb::dbNet_create $block "port_delay_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend changed $output
        set net $output
        incr index
      }
      $pin connect $net
      puts [format "port register %s: %.1f ps against a mean of %.1f, moved to %s %.1f um away, estimated at %.1f ps, with %d delay buffers" \
        $name $arrival $mean [[lindex $early 0] getName] $length $estimate $count]
    } else {
      puts [format "port register %s: %.1f ps against a mean of %.1f, no leaf within %.0f um" $name $arrival $mean [expr {2 * $reach}]]
    }
  }
  return $changed
}
