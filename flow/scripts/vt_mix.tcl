source flow/settings.tcl

set check_db $::env(CHECK_DB)
read_db $check_db
set block [ord::get_db_block]
set failures 0

# cells by flavour
# taps, fillers and decaps have no function, so they are left out.
# A functional cell whose name gives no flavour fails the check instead of being skipped.
set flavours {L LVT SL SLVT R RVT}
foreach {suffix name} $flavours {
  set cells($suffix) 0
  set area($suffix) 0.0
}
set left_out 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> suffix]} {
    dict incr unknown [$master getName]
    continue
  }
  incr cells($suffix)
  set area($suffix) [expr {$area($suffix) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set total_cells 0
set total_area 0.0
foreach {suffix name} $flavours {
  incr total_cells $cells($suffix)
  set total_area [expr {$total_area + $area($suffix)}]
}
if {$total_cells == 0} {
  puts "FAIL: $check_db holds no functional standard cells"
  exit 1
}

# report
file mkdir $build_dir/reports
set report_file $build_dir/reports/vt_mix_[file rootname [file tail $check_db]].rpt
set report [open $report_file w]
puts $report "threshold voltage mix of $check_db"
puts $report "functional standard cells only: $left_out taps, fillers and decaps and $macros macros left out"
puts $report ""
puts $report [format "%-6s %8s %8s %12s %8s" flavour cells share area_um2 share]
foreach {suffix name} $flavours {
  puts $report [format "%-6s %8d %7.2f%% %12.2f %7.2f%%" $name $cells($suffix) \
    [expr {100.0 * $cells($suffix) / $total_cells}] $area($suffix) [expr {100.0 * $area($suffix) / $total_area}]]
}
puts $report [format "%-6s %8d %8s %12.2f" total $total_cells "" $total_area]
dict for {name count} $unknown {
  puts $report "unknown flavour: $count x $name"
}
close $report
puts [exec cat $report_file]

# limits
set slvt_limit 32.0
set slvt_share [expr {100.0 * $cells(SL) / $total_cells}]
if {$slvt_share > $slvt_limit} {
  puts "FAIL: SLVT is [format %.2f $slvt_share]% of the cells, above $slvt_limit%"
  incr failures
}
dict for {name count} $unknown {
  puts "FAIL: $name has no flavour ($count cells)"
  incr failures
}

if {$failures} {
  puts "vt mix check: $failures failures"
  exit 1
}
puts "vt mix check: passed"
