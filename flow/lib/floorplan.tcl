# Floorplan

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl

# Read the netlist
read_abstracts
read_timing_views
read_verilog $build_dir/synth.v
link_design $design
read_checked_sdc $flow_dir/$level/func.sdc
set_flow_rules

# Outline and macros
source $flow_dir/$level/floorplan.tcl

# Give each tie pin its own tie cell, since synthesis shares one per module
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Leave the new tie cells to global placement
# Their loads are not placed yet, so repair_tie_fanout puts them at the core's corner, inside a lane at the top.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "TIE*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Taps
# Rows stop 1 um short of every macro, which is the memories' keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Power grid, then pins clear of its straps
source $flow_dir/$level/pdn.tcl
source $flow_dir/$level/pins.tcl

# Check, report and save
check_macros
report_design_area
save_stage floorplan
write_def $build_dir/floorplan.def
