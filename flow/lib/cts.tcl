# Clock tree and repair

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/$level/clock.tcl
open_stage placed

# Take the memories off the tree builder's macro tree
# It would clock them apart from the registers that they talk to, so they join the register tree after it is built.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend memory_clocks $pin [$pin getNet]
  $pin disconnect
}

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter -apply_ndr none

# Hang each memory on the nearest leaf net of its own clock
foreach {pin net} $memory_clocks {
  set inst [$pin getInst]
  lassign [$inst getLocation] x y
  set best $net
  set distance -1
  foreach candidate [[ord::get_db_block] getNets] {
    if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} continue
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < 0 || $d < $distance} {
        set distance $d
        set best $candidate
      }
    }
  }
  $pin connect $best
}

# Time the built tree and read the constraints again, so that port delays count from the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
repair_timing -hold -hold_margin [expr {$hold_margin_ps * 1e-12}]
detailed_placement
check_placement -verbose

report_clock_skew
report_tns
report_wns
report_worst_slack -min
save_stage cts
