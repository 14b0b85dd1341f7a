# Post-route repair at both corners

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/$level/route.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/lib/skew.tcl

# The detailed route's passes, and how many of them the post-route repair takes
# A level may stop this route before the router's tile passes (eco_route_iterations); the nets at any violation left
# are then routed again in a fresh session (below).
if {![info exists eco_route_iterations]} {
  set eco_route_iterations $detail_route_iterations
}

# Nets named at the violations of a detailed route's report
proc violation_nets {report} {
  set block [ord::get_db_block]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "Post-route repair: net $name of $report not found"
    }
    if {![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Time the routed layout
# The kit has one set of extraction rules, so both corners read the same parasitics.
# The placement estimate goes first, so that the repair estimates the wires of the nets that it changes: with the
# extracted parasitics alone it timed them by wire-load models (EST-0027), that is with no wire, and its buffers
# then missed setup and transition once routed. The extracted parasitics then replace the estimate on every net.
proc extract_both {file} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $file
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $file
  }
}

# A route that ended with violations is routed on in a fresh session
# With ECO_RESUME set, the saved database, whose nets at the violations have lost their wires, is opened, routed
# globally and in detail, and reported. The top's post-route repair of the clean build of f2b30de (at 80ad184) held
# one M3 spacing violation from its 30th pass to its 52nd, and its 53rd pass, the router's first on stubborn tiles,
# printed nothing for 55 minutes after 80%; at the top's touch-up, a fresh session's route of a net without wires
# ended with 0 violations in 11 minutes.
set eco_resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]
if {$eco_resume} {
  open_routed_stage eco_unrouted
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_report_file $build_dir/congestion_eco_resume.rpt {*}[route_timing_options]
  detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
  set left [llength [violation_nets $build_dir/eco_drc.rpt]]
  puts "Post-route repair: the fresh session's route left violations on $left nets"
} else {

open_routed_stage routed
set block [ord::get_db_block]

# Time the routed layout
extract_both $build_dir/eco_before.spef
report_worst_slack -max
report_worst_slack -min

# Record the placement, so that only new and resized cells are legalized after the repair
set placed_before [record_placement]

# Repair hold at both corners, then setup
lift_late_port_registers $port_skew_limit_ps
remove_loadless_clock_buffers
# A changed clock connection leaves the parasitics inconsistent for the repair (EST-0104) until they are read again.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_before.spef
}

# Buffer scan_en, which the case analysis hid from the earlier repairs
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The margin is in the libraries' time unit (ps); a value in seconds would give no margin at all.
# A level may free the kit's delay cells for this repair alone, which the flow's usable cells otherwise bar.
if {[llength $hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
if {[llength $hold_delay_cells]} {
  set_dont_use [get_lib_cells $hold_delay_cells]
}
# Clone no gates here, since clones left 90 inputs over the transition limit in the lane's second run
repair_timing -setup -repair_tns 100 -skip_gate_cloning
# Repair transitions again on the repaired netlist
# Hold buffers (BUFx2) and the repaired paths left up to 221 ps of data transition at SS against 120 ps after the
# fresh route; the margin keeps the new wires inside the limit once routed.
repair_design -slew_margin $eco_slew_margin

# Legalize only new and resized cells: every other cell stays where its wires end
legalize_changed_cells $placed_before

# Route every signal net again
# Routing only the changed nets around the kept wires stopped the router on nets it had kept (DRT "pin not
# visited", then checkConnectivity and a crash), so the repaired placement is routed afresh, with the cells that
# the repair left alone still in place.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set options [list -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $build_dir/congestion_eco.rpt {*}[route_timing_options]]
if {$route_allow_congestion} {
  lappend options -allow_congestion
}
pin_access
global_route {*}$options
detailed_route -output_drc $build_dir/eco_drc.rpt -verbose 1 -drc_report_iter_step 10 \
  -droute_end_iter $eco_route_iterations

# Take the wires off the nets at the violations left, save, and end with exit code 3 for a route in a fresh session
set nets [violation_nets $build_dir/eco_drc.rpt]
if {[llength $nets]} {
  foreach net $nets {
    puts "Post-route repair: violation left on [$net getName]; its wires are taken off"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  save_stage eco_unrouted
  exit 3
}
}
check_placement -verbose

# Save before extraction, which drops the router's patches (7 M2 patches were missing from the GDS otherwise)
save_stage eco

# Report
extract_both $build_dir/eco_after.spef
report_worst_slack -max
report_worst_slack -min
write_figures eco [dict create \
  level $level \
  routed_in_fresh_session $eco_resume \
  wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
  tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  hold_wns_ns [expr {[sta::worst_slack_cmd min] * 1e9}] \
  hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
