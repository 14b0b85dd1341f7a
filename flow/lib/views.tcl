# Views and reports of a finished level

# Write the database, the DEF and the netlists
# The cells without logic stay out of the netlist without supplies.
proc write_level_views {} {
  global build_dir
  save_stage final
  write_def $build_dir/final.def
  set physical [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? $name : [continue]}
  }]]
  write_verilog -remove_cells $physical $build_dir/final.v
  write_verilog -include_pwr_gnd $build_dir/final_pg.v
}

# Report timing and limits, and write the level's figures with any extra ones after the hold WNS
proc report_level_timing {{extra {}}} {
  global build_dir level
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
    {*}$extra \
    hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    standard_cell_area_um2 [standard_cell_area]]
}
