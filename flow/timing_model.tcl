source flow/settings.tcl

# one corner a session, because with both loaded the fast model takes the slow corner's clock-to-output
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  error "CORNER is $corner, not slow, typical or fast"
}

if {$corner eq "typical"} {
  source flow/scripts/typical_libs.tcl
}

read_db $build_dir/final.odb
source $platform/liberty_suppressions.tcl
foreach lib $kit(${corner}_libs) {
  if {![file exists $lib]} {
    error "no cell library $lib"
  }
  read_liberty $lib
}
read_liberty $kit(macro_lib)

# constraints without the input driver and without the input delays
# write_timing_model adds the driving cell's delay to every arc from an input, the clock included,
# which the top then counts again with its own driver, so the model is written from a copy without it.
# The writer sets its own input delays, and the check margins below set a delay of 0 on the related clock,
# so the copy leaves out the block's input delays; the writer sets the output delays aside itself
set sdc_file $build_dir/timing_model.$corner.sdc
set signed_off [open constraints/$design.func.sdc]
set lines [lmap line [split [read $signed_off] \n] {
  expr {[regexp {^\s*(set_driving_cell|set_input_delay)\s} $line] ? [continue] : $line}
}]
close $signed_off
foreach command {set_driving_cell set_input_delay} {
  if {[string match *$command* [join $lines \n]]} {
    error "constraints/$design.func.sdc uses $command in a form that is not removed"
  }
}
set copy [open $sdc_file w]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set handoff_dir $build_dir/handoff
read_spef $handoff_dir/$design.$corner.spef

# timing model
# OpenSTA's writer sets the derates aside, so its arcs are nominal, and it gives each output one
# clock-to-output arc, the latest. A top derates a model's delay arcs but not its checks, so the
# check arcs are taken again below with the block's derates, and each output gets a second,
# earliest arc; flow/scripts/model_margins.py writes both into the hand-off model
set raw_model $build_dir/timing_model.$corner.raw.lib
# the writer times the block with the derates set aside, but it reads the clock-to-output arrivals without
# timing them again, so no timing query may come before it: one would leave derated arrivals in place
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model
report_worst_slack -max
report_worst_slack -min

# the model's arcs: pin, related clock and timing type
set model [open $raw_model]
set arcs {}
set pin ""
set related ""
foreach line [split [read $model] \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
    set related $name
  } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type] && $related ne ""} {
    if {$type ni {setup_rising hold_rising rising_edge}} {
      error "$raw_model: $pin has a $type arc from $related, which the margins do not cover"
    }
    lappend arcs [list $pin $related $type]
  }
}
close $model

# reset pins bounded by set_max_delay -ignore_clock_latency: their setup arcs leave the clock latency out,
# so that the same bound at the top gives the block's slack
set ignore_latency {}
foreach line $lines {
  if {[regexp {^\s*set_max_delay\s+-ignore_clock_latency\s+\S+\s+-from\s+\[get_ports\s+([\w\[\]]+)\]\s*$} $line -> port]} {
    lappend ignore_latency $port
  } elseif {[regexp -- {-ignore_clock_latency.*-from\s+\[get_ports} $line]} {
    error "$sdc_file: unparsed bound: $line"
  }
}

# check margins with the derates: a delay of 0 on the related clock at each input, and for each input edge
# the largest margin over the registers that it reaches, as the writer takes it
set inputs [dict create]
foreach arc $arcs {
  lassign $arc pin related type
  if {$type ne "rising_edge"} {
    dict set inputs $pin $related 1
  }
}
dict for {pin clocks} $inputs {
  set add {}
  foreach clock [dict keys $clocks] {
    set_input_delay 0 -clock $clock {*}$add [get_ports $pin]
    set add -add_delay
  }
}
set margins [open $build_dir/timing_model.$corner.margins w]
puts $margins "# check margins and earliest clock-to-output delays for flow/scripts/model_margins.py, written by flow/timing_model.tcl"
foreach arc $arcs {
  lassign $arc pin related type
  if {$type eq "rising_edge"} {
    continue
  }
  set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
  foreach edge {rise fall} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
      if {[$end target_clk_edge] eq "NULL" || [get_name [$end target_clk]] ne $related} {
        continue
      }
      set data [sta::time_sta_ui [$end data_arrival_time]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set check [sta::time_sta_ui [$end margin]]
      if {$delay eq "max"} {
        set value [expr {$pin in $ignore_latency ? $data + $check : $data - $latency + $check}]
      } else {
        set value [expr {$latency - $data + $check}]
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      error "no $type path from $pin ($edge) to a register on $related, though the model has the arc"
    }
    puts $margins [format "%s %s %s %s %.5f" $pin $related $type $edge $worst]
  }
}

# earliest clock-to-output, nominal as the writer's latest one, kept as the shift from the latest
unset_timing_derate
foreach arc $arcs {
  lassign $arc pin related type
  if {$type ne "rising_edge"} {
    continue
  }
  foreach edge {rise fall} {
    set arrival(max) ""
    set arrival(min) ""
    foreach delay {max min} {
      foreach end [find_timing_paths -${edge}_to [get_ports $pin] -path_delay $delay -group_path_count 4 -endpoint_path_count 1] {
        set start [get_property $end startpoint_clock]
        if {$start eq "" || [get_name $start] ne $related} {
          continue
        }
        set value [sta::time_sta_ui [$end data_arrival_time]]
        if {$arrival($delay) eq "" || ($delay eq "max" ? $value > $arrival($delay) : $value < $arrival($delay))} {
          set arrival($delay) $value
        }
      }
      if {$arrival($delay) eq ""} {
        error "no $delay path from $related to $pin ($edge), though the model has the arc"
      }
    }
    puts $margins [format "%s %s min_rising_edge %s %.5f" $pin $related $edge [expr {$arrival(min) - $arrival(max)}]]
  }
}
close $margins
puts "timing model: [llength $arcs] arcs, margins in $build_dir/timing_model.$corner.margins"
