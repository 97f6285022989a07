source flow/settings.tcl

# threshold-voltage swaps
# the repair round times both corners in one session, where the port budgets take another reference register
# than sign-off takes, one corner at a time: run 10 read setup at +30.7 ps there and -18.5 ps at sign-off. Here
# each corner is timed alone, and setup misses at SS are mended by swapping cells to a faster flavour, which
# keeps every cell's outline, pins and wires
set corner $::env(CORNER)
if {$corner eq "slow"} {
  set source_db $build_dir/eco.odb
} elseif {$corner eq "fast"} {
  set source_db $build_dir/vt_swap.odb
} else {
  error "CORNER is $corner, not slow or fast"
}
read_db $source_db
set block [ord::get_db_block]
set_thread_count $eco(threads)
source $platform/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
read_spef $build_dir/eco/final_route.spef
set ::clock_tree_built 1
read_sdc constraints/nabeul_agg.func.sdc
set_propagated_clock [all_clocks]
source $kit(rc)
set_dont_use $place(dont_use)
unset_dont_use [get_lib_cells $swap(hold_cells)]
report_worst_slack -max
report_worst_slack -min

if {$corner eq "slow"} {
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # a swap in this session marks the cell's nets for the global router, which crashes unless its incremental
  # mode is open, and the swapped cells' wires are lost, so this session only lists the swaps and
  # flow/vt_swap_apply.py makes them on the database alone
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $swap(setup_margin)

  # late port registers
  # the clock buffer that drives each port register clocked later than the window after the mean arrival swaps
  # to the fastest flavour, which pulls every register on that leaf earlier by a few ps
  source flow/scripts/port_clocks.tcl
  proc mid_arrival {pin_name clock} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> name] && $name eq $clock} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
  }
  set mean [mean_clock_arrival $scan(core_clock)]
  set skipped_ports [list $scan(core_clock) $scan(ring_clock) scan_enable test_mode scan_in* scan_out*]
  set late_drivers {}
  # the database's names escape the brackets of bus bits, and the timer's do not
  foreach name [port_registers $skipped_ports] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrival [mid_arrival "$name/CLK" $scan(core_clock)]
    if {$arrival eq "" || $arrival - $mean <= $swap(port_window)} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend late_drivers [[$iterm getInst] getName] [format "%s %.1f" $name $arrival]
      }
    }
  }
  dict for {driver registers} $late_drivers {
    set inst [$block findInst $driver]
    set before [[$inst getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_(L|R)$} $before _SL]]
    if {![string match BUF* $before] || $faster eq "NULL" || [$faster getName] eq $before} {
      puts "late port registers on $driver ($before), which has no faster flavour: $registers"
      continue
    }
    replace_cell $driver [$faster getName]
    puts "late port registers on $driver, swapped to [$faster getName]: $registers"
  }
  sta::worst_slack_cmd max
  foreach name [dict keys $late_drivers] {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set register [[$iterm getInst] getName]
        puts [format "%s now at %.1f ps against a mean of %.1f" $register [mid_arrival "$register/CLK" $scan(core_clock)] $mean]
      }
    }
  }
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min

  # every swap keeps the cell's layout
  set swapped 0
  set listing [open $build_dir/eco/vt_swaps.txt w]
  foreach inst [$block getInsts] {
    set before [dict get $masters_before [$inst getName]]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    if {[regsub {_(L|SL|R)$} $before ""] ne [regsub {_(L|SL|R)$} $after ""]} {
      error "[$inst getName] went from $before to $after, which is no flavour swap"
    }
    puts "swap [$inst getName]: $before to $after"
    puts $listing [list [$inst getName] $before $after]
    incr swapped
  }
  close $listing
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "the swaps added or removed cells"
  }
  puts "flavour swaps: $swapped"
} else {
  # hold at FF after the swaps
  set hold [sta::worst_slack_cmd min]
  if {$hold < 0} {
    error [format "hold at FF is %.1f ps after the swaps" [expr {$hold * 1e12}]]
  }
}
