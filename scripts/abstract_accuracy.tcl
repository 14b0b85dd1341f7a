# Abstract accuracy session

set side $::env(ACCURACY_SIDE)
set level $::env(ACCURACY_LEVEL)
set corner $::env(ACCURACY_CORNER)
source [file dirname [info script]]/tool_session.tcl
suppress_msg 1212

# Read the cell libraries of one corner, and the abstract on its side
# The memories have a typical view only, which the context derates by 10%.
phase liberty
if {[catch {
  read_corner_libraries $corner
  if {$side eq "abstract"} {
    read_liberty $::env(ACCURACY_VIEW)
  }
} message]} {
  stop liberty $message
}

# Link the level as gates, or the wrapper around its abstract
# No lane timing view is read on the flat side, so every lane instance of the top links to the lane's netlist.
phase netlist
if {[catch {
  if {$side eq "flat"} {
    if {$level eq "pdd_top"} {
      read_verilog $::env(ACCURACY_LANE_NETLIST)
    }
    read_verilog $::env(ACCURACY_NETLIST)
    link_design $level
  } else {
    read_verilog $::env(ACCURACY_WRAPPER)
    link_design ${level}_abstract
  }
} message]} {
  stop netlist $message
}
set lanes [lsort -dictionary [lmap cell [get_cells -quiet * -filter "ref_name == pdd_lane"] {get_full_name $cell}]]
puts "cells: [llength [get_cells -hierarchical *]]"
if {$side eq "flat" && $level eq "pdd_top"} {
  puts "lane instances: $lanes"
  if {[llength $lanes] != 4} {
    stop netlist "found [llength $lanes] pdd_lane instances, expected 4"
  }
}

# Annotate the extracted parasitics
if {$side eq "flat"} {
  phase parasitics
  read_parasitics $::env(ACCURACY_SPEF) $lanes $::env(ACCURACY_LANE_SPEF)
}

# Read the context constraints
phase constraints
if {[catch {read_sdc $::env(ACCURACY_SDC)} message]} {
  stop constraints $message
}
puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"

# Count the loaded nets without parasitics
if {$side eq "flat"} {
  phase annotation
  lassign [count_unannotated] loaded whole partial
  puts "annotation unannotated_loaded $loaded unannotated $whole partial $partial"
}

# Time every port
# Slack at an input is the worst of every path that starts there. Arrivals at an output are taken from the pin, so
# that a path from an input counts as well as one from a register. A port that is constant or reaches no cell has
# no figures: the timer gives it zero, not infinity.
phase ports
proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.3f $value]
}

proc pick {values compare} {
  set known [lsearch -all -inline -not $values "-"]
  if {[llength $known] == 0} {
    return "-"
  }
  return [tcl::mathfunc::$compare {*}$known]
}

proc port_state {pin neighbours} {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    return constant
  }
  if {[llength $neighbours] <= 1} {
    return unconnected
  }
  return connected
}

set count 0
foreach port [all_inputs -no_clocks] {
  set pin [sta::find_pin [get_name $port]]
  set state [port_state $pin [get_fanout -from $pin -pin_levels 1 -flat]]
  set setup [expr {$state eq "connected" ? [figure $pin slack_max] : "-"}]
  set hold [expr {$state eq "connected" ? [figure $pin slack_min] : "-"}]
  puts "port [get_name $port] input $state setup $setup hold $hold"
  incr count
}
foreach port [all_outputs] {
  set pin [sta::find_pin [get_name $port]]
  set state [port_state $pin [get_fanin -to $pin -pin_levels 1 -flat]]
  set late "-"
  set early "-"
  if {$state eq "connected"} {
    set late [pick [list [figure $pin arrival_max_rise] [figure $pin arrival_max_fall]] max]
    set early [pick [list [figure $pin arrival_min_rise] [figure $pin arrival_min_fall]] min]
  }
  puts "port [get_name $port] output $state late $late early $early"
  incr count
}
puts "ports timed: $count"

# Write the worst paths for a look by hand
phase report
set report $::env(ACCURACY_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap} -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -format full_clock_expanded -digits 1 >> $report
puts "accuracy session done"
