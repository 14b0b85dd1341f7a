# Lane views for the top

source [file dirname [info script]]/setup.tcl

# Write the physical abstract from the floorplan, whose pins and supply straps are final
if {$::env(STAGE) eq "floorplan"} {
  read_db $build_dir/floorplan.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

  # Cut each supply strap into pieces of one M7 strap pitch
  # A block's current is drawn at the middle of each supply pin shape, so whole straps would load the top's grid at one line.
  set piece 10.8
  set file [open $build_dir/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] && $x2 - $x1 > 2 * $piece} {
      set count [expr {int(round(($x2 - $x1) / $piece))}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x1 + ($x2 - $x1) * $index / $count}]
        set right [expr {$x1 + ($x2 - $x1) * ($index + 1) / $count}]
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
      }
      continue
    }
    lappend out $line
  }
  set file [open $build_dir/$design.lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "Wrote $build_dir/$design.lef"
  exit
}

# Write the timing view of the lane at one corner
# Each corner gets a session of its own, since with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
set writing_views 1
read_db $build_dir/$::env(STAGE).odb
read_timing_views $corner
set built [expr {$::env(STAGE) in {cts final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_checked_sdc $flow_dir/$level/func.sdc
set_flow_rules
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$::env(STAGE) eq "final"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
set view $build_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# Stop at the timer's own view where only its arcs are judged
# CI checks the top's constraints against views of its own untimed lane, whose delays mean nothing, and measuring the
# margins would take over two minutes a corner.
if {[info exists ::env(LANE_VIEW_MARGINS)] && !$::env(LANE_VIEW_MARGINS)} {
  puts "Wrote $view without measured margins"
  exit
}

# Measure each input's setup and hold margins with the lane's derates
# write_timing_model sets the derates aside while it measures, and the top derates no check arc, so a view would leave
# the lane's own variation out of every path into it. The margins count from the port, without the driver's delay.
proc check_margins {port side edge} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

set margins {}
foreach port [all_inputs -no_clocks] {
  foreach side {max min} role {setup hold} {
    foreach edge {rise fall} {
      set margin [check_margins $port $side $edge]
      if {$margin ne ""} {
        dict set margins [get_name $port] $role $edge $margin
      }
    }
  }
}
puts "Measured check margins at [dict size $margins] inputs"

# Measure the early and the late clock-to-output of each output, without derates
# write_timing_model keeps only the late arrival, which a top would then use for hold from a lane output as well.
unset_timing_derate
proc register_arrival {port side edge} {
  foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    set start [get_property [lindex [get_property $end points] 0] pin]
    if {![get_property $start is_port]} {
      return [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
  return ""
}

set early {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set late [register_arrival $port max $edge]
    set soon [register_arrival $port min $edge]
    if {$late ne "" && $soon ne ""} {
      dict set early [get_name $port] $edge [expr {$soon - $late}]
    }
  }
}
puts "Measured early clock-to-output at [dict size $early] outputs"

# Rewrite the view with the derated margins and an early copy of each clock-to-output arc
# A Liberty view holds one delay for each arc, so the early and the late copy stand under the conditions clk and !clk,
# which no analysis can resolve: the timer then takes the early copy for hold and the late one for setup.
proc shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    return $line
  }
  set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

proc rewrite_group {pin group} {
  global margins early
  set type ""
  regexp {timing_type : (\w+);} [join $group \n] -> type
  set role [string map {_rising ""} $type]
  if {$role in {setup hold} && [dict exists $margins $pin $role]} {
    set edge ""
    set out {}
    foreach line $group {
      regexp {(rise|fall)_constraint} $line -> edge
      if {$edge ne "" && [dict exists $margins $pin $role $edge] && [regexp {^(\s*values\(")} $line -> head]} {
        set line [format {%s%.5f");} $head [dict get $margins $pin $role $edge]]
        set edge ""
      }
      lappend out $line
    }
    return $out
  }
  if {$type eq "rising_edge" && [dict exists $early $pin]} {
    set late {}
    set soon {}
    set edge ""
    foreach line $group {
      if {[regexp {cell_(rise|fall)} $line -> found]} {
        set edge $found
      } elseif {[regexp {_transition} $line]} {
        set edge ""
      }
      lappend late $line
      if {$edge ne "" && [dict exists $early $pin $edge]} {
        set line [shift_values $line [dict get $early $pin $edge]]
      }
      lappend soon $line
      if {[regexp {^(\s*)related_pin} $line -> indent]} {
        lappend late "${indent}when : \"clk\";"
        lappend soon "${indent}when : \"!clk\";"
      }
    }
    return [concat $late $soon]
  }
  return $group
}

set file [open $view]
set lines [split [read $file] \n]
close $file
set out {}
set pin ""
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
    } else {
      lappend out $line
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    lappend out {*}[rewrite_group $pin $group]
  }
}
set file [open $view w]
puts -nonewline $file [join $out \n]
close $file
puts "Wrote $view"
