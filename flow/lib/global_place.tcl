# Global placement

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/lib/scan.tcl
open_stage floorplan

# Place
set bins [expr {$place_bin_grid ? [list -bin_grid_count $place_bin_grid] : {}}]
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1 {*}$bins

# Connect the supplies of the buffers that timing-driven placement added
global_connect

# Drop the channels' density limits
# The detailed placer takes any blockage as full, and the limits have done their work once cells are spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Stitch scan chains by location
stitch_scan_chains $chain_ports $synchronizer_inputs

# Legalize, so that the stage can be checked on its own
detailed_placement

# Check, report and save
check_macros
check_supplies
check_constraints
report_design_area
save_stage global
