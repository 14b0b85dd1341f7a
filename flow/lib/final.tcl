# Fill, views and parasitics

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/lib/views.tcl
source $flow_dir/$level/route.tcl
# Take the touched-up database, or the one that FINAL_FROM names
set source_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "touchup"}]
open_stage $source_stage
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/func.sdc
set_propagated_clock [all_clocks]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the views before extraction, which drops the router's patches
write_level_views

# Extract and report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# The extraction reaches the timer only through the written file: without this, the reports below were timed
# without wire parasitics and showed no transition violations.
read_spef $build_dir/final.spef
report_level_timing
