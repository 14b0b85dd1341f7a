# Stepping B views and parasitics

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl

# Open the filled ECO layout in the level's B folder
set build_dir ${build_root}/${level}_b
read_db $build_dir/eco.odb
read_corner_views {SS FF}
set_flow_rules

# Write the views before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
# Leave the cells without logic out of the netlist
set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? $name : [continue]}
}]]
write_verilog -remove_cells $physical $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}

# Read B's constraints on the extracted clock wires
# The port budgets then count from the same register as in sign-off.
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/func_b.sdc
set_propagated_clock [all_clocks]

# Report
report_tns
report_wns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_limits.rpt
write_figures final [dict create \
  level $level \
  wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
  tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  hold_wns_ns [expr {[sta::worst_slack_cmd min] * 1e9}] \
  hold_wns_SS_ns [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e9}] \
  hold_wns_FF_ns [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e9}] \
  hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
  standard_cell_area_um2 [standard_cell_area]]
