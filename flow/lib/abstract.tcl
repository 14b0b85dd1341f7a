# Lane views for the top

source [file dirname [info script]]/setup.tcl

# Write the physical abstract from the floorplan, whose pins and supply straps are final
if {$::env(STAGE) eq "floorplan"} {
  read_db $build_dir/floorplan.odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
  puts "Wrote $build_dir/$design.lef"
  exit
}

# Write the timing view of the placed lane at one corner
# Each corner gets a session of its own, since with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
set writing_views 1
read_db $build_dir/$::env(STAGE).odb
read_timing_views $corner
read_checked_sdc $flow_dir/$level/func.sdc
set_flow_rules
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $build_dir/${design}_$corner.lib
puts "Wrote $build_dir/${design}_$corner.lib"
