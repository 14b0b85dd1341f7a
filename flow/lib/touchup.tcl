# Post-route touch-up: a second repair on the routed wires, routing again only what it changes
#
# The post-route repair routes every signal net afresh, clock nets too, which moves slack by 20 to 30 ps. Its last
# misses are mended here on the final wires: every net that this repair leaves alone keeps its wires, and a net that
# it changes, or that reaches a new, resized or moved cell, is routed again inside the kept wiring.

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/route.tcl
source $flow_dir/$level/clock.tcl

# Take the post-route database, or the last round's with TOUCHUP_FROM
set touchup_from [expr {[info exists ::env(TOUCHUP_FROM)] ? $::env(TOUCHUP_FROM) : "eco"}]
set touchup_to [expr {[info exists ::env(TOUCHUP_TO)] ? $::env(TOUCHUP_TO) : "touchup"}]

# Open the post-route database
# With touchup_ports_on_extracted_clock set, the constraints are read only after the extracted parasitics
# (touchup_repair.tcl), so that the port budgets count from the same register as in sign-off.
if {![info exists touchup_ports_on_extracted_clock]} {
  set touchup_ports_on_extracted_clock 0
}
if {$touchup_ports_on_extracted_clock} {
  read_db $build_dir/$touchup_from.odb
  read_corner_views {SS FF}
  set_flow_rules
} else {
  open_routed_stage $touchup_from
}
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/lib/touchup_repair.tcl
