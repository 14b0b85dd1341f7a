# Flat block timing

set root_dir [file normalize [file dirname [info script]]/..]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
source $root_dir/scripts/tool_session.tcl
suppress_msg 1212

# Write a copy of a register library whose clock gates pass the clock whatever their enables
# The kit's clock gates pass the clock only when ENA or SE is 1, and OpenSTA then passes no edge at all once SE is
# held at 1, as in shift mode, which leaves every gated register untimed. Sign-off drops that condition from the
# clock arcs, so the copy does the same: a condition line right after a combinational timing type goes.
proc gate_library {source vt} {
  set file [open $source]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set dropped 0
  set previous ""
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} && [regexp {timing_type : combinational_(rise|fall);} $previous]} {
      incr dropped
      continue
    }
    lappend kept $line
    if {[string trim $line] ne ""} {
      set previous $line
    }
  }
  if {$dropped == 0} {
    error "found no clock gate arc with an enable condition in $source"
  }
  set target ${::report}_SEQ_$vt.lib
  set file [open $target w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "clock gate arcs without an enable condition in $target: $dropped"
  return $target
}

# Read the cell libraries of one corner
# The memories have a typical view only, which the SDC derates by 10%.
phase liberty
if {[catch {read_corner_libraries $corner gate_library} message]} {
  stop liberty $message
}

# Resolve the port budgets as the top's own timing does
# The SDC counts its port delays from the register nearest the mean clock arrival. Flat, the lanes' registers join
# that mean and move it about 75 ps earlier, so this session reads the top with the lane views, as sign-off does,
# and writes the constraints with the register chosen there for the flat session to read.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {[info exists ::env(FLAT_REFERENCE)]} {
  phase reference
  if {[catch {
    read_liberty $::env(FLAT_LANE_VIEW)
    read_db $::env(FLAT_TOP_DB)
    if {$::env(FLAT_TOP_SPEF) ne ""} {
      read_spef $::env(FLAT_TOP_SPEF)
    }
    if {$propagated} {
      set ::clock_tree_built 1
    }
    read_sdc $::env(FLAT_CONSTRAINTS)
    foreach name [array names ::clock_arrival::chosen] {
      puts "port budgets from [lindex [split $name ,] 1]"
    }
    write_sdc -no_timestamp -digits 6 $::env(FLAT_REFERENCE)
  } message]} {
    stop reference $message
  }
  puts "reference written"
  exit
}

# Link both levels as gates
# No lane timing view is read, so every lane instance links to the lane's own netlist.
# Taps have no timing view and link as black boxes, and any other black box fails the run.
phase netlist
if {[catch {
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design pdd_top
} message]} {
  stop netlist $message
}
set lanes [lsort -dictionary [lmap cell [get_cells * -filter "ref_name == pdd_lane"] {get_full_name $cell}]]
puts "lane instances: $lanes"
puts "cells: [llength [get_cells -hierarchical *]]"
if {[llength $lanes] != 4} {
  stop netlist "found [llength $lanes] pdd_lane instances, expected 4"
}

# Annotate each level's parasitics
phase parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics $::env(FLAT_TOP_SPEF) $lanes $::env(FLAT_LANE_SPEF)
} else {
  puts "no parasitics read, so wires count as pin loads only"
}

# Constrain the block with the constraints as the reference session resolved them
phase constraints
if {$propagated} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop constraints $message
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "clocks: [lmap clock [all_clocks] {get_name $clock}], $::env(FLAT_CLOCKS)"

# Time it
phase timing
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
puts "result setup_wns $setup_wns setup_tns $setup_tns setup_failing $setup_failing"
puts "result hold_wns $hold_wns hold_tns $hold_tns hold_failing $hold_failing"

# Count unclocked registers and unconstrained endpoints
phase coverage
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [sta::redirect_string_end]
set file [open $report.setup w]
puts -nonewline $file $text
close $file
set unclocked 0
set unconstrained 0
regexp {There (?:is|are) (\d+) unclocked} $text -> unclocked
regexp {There (?:is|are) (\d+) unconstrained} $text -> unconstrained
puts "result unclocked $unclocked unconstrained $unconstrained"

# Count the nets without parasitics
if {$::env(FLAT_TOP_SPEF) ne ""} {
  phase annotation
  lassign [count_unannotated] loaded whole partial listing
  set file [open $report.annotation w]
  foreach line $listing {
    puts $file $line
  }
  close $file
  puts "result unannotated $loaded unloaded [expr {$whole + $partial - $loaded}] partially_annotated $partial"
}

# Write the worst paths
phase report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded \
  -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded \
  -digits 1 >> $report
puts "flat timing done"
