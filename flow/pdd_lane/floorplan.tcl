# Lane floorplan

set memory_roles {
  tile       tile              2
  edge       edge              1
  checkpoint ckpt|checkpoint   6
  pointer    ptr|pointer       4
}
set memory_sets [memories_by_role $memory_roles]
set memory_width 16.72
set memory_height 84.0
set row_height 0.27
set site_width 0.054

# Size the outline from the real cell area
# The die must come out about 1.4:1 wide with two lanes stacked on each side of the top's column.
set memory_area [expr {13 * $memory_width * $memory_height}]
set cell_area [expr {[standard_cell_area] * $cell_growth}]
set lane_area [expr {($memory_area + $cell_area) / $target_utilization}]
set linear [expr {($die_aspect * $lane_channel - $column_width) / 2}]
set height [expr {(-$linear + sqrt($linear * $linear + 4 * $die_aspect * $lane_area)) / (2 * $die_aspect)}]
set min_height [expr {2 * $memory_height + 2 * $memory_margin + 6.0 + 2 * $core_margin}]
set height [expr {max($height, $min_height)}]
set height [expr {2 * $core_margin + ceil(($height - 2 * $core_margin) / $row_height) * $row_height}]
set memory_block_width [expr {7 * $memory_width + 3 * $pair_channel + $memory_margin}]
set width [expr {max($lane_area / $height, $memory_block_width + 40.0 + 2 * $core_margin)}]
set width [expr {ceil($width / (2 * $site_width)) * 2 * $site_width}]
puts [format "Lane outline %.3f x %.3f um, %.0f um2 (cells %.0f um2 with growth, memories %.0f um2)" \
  $width $height [expr {$width * $height}] $cell_area $memory_area]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place the memories in columns from the west edge
# Each pair of columns faces a shared pin channel, and the tile column faces the PE array along the east (port) edge.
# Memories are R0 with pins west, MY with pins east; back-to-back columns abut.
set tiles [dict get $memory_sets tile]
set checkpoints [dict get $memory_sets checkpoint]
set pointers [dict get $memory_sets pointer]
set columns [list \
  [list MY [lrange $pointers 2 3] $pair_channel] \
  [list R0 [lrange $pointers 0 1] 0] \
  [list MY [lrange $checkpoints 4 5] $pair_channel] \
  [list R0 [lrange $checkpoints 2 3] 0] \
  [list MY [lrange $checkpoints 0 1] $pair_channel] \
  [list R0 [dict get $memory_sets edge] 0] \
  [list MY $tiles 0] \
]
set south_y [expr {$core_margin + $memory_margin}]
set north_y [expr {$height - $core_margin - $memory_margin - $memory_height}]
set x [expr {$core_margin + $memory_margin}]
foreach column $columns {
  lassign $column orientation insts gap
  place_block [lindex $insts 0] $x $south_y $orientation
  if {[llength $insts] > 1} {
    place_block [lindex $insts 1] $x $north_y $orientation
  }
  set x [expr {$x + $memory_width + $gap}]
}
set logic_west $x

# Limit cell density in the pin channels
# Half of each channel stays free for the memories' input hold buffers, about five a pin.
set x [expr {$core_margin + $memory_margin + $memory_width}]
foreach pair {0 1 2} {
  set box [list [dbu $x] [dbu $south_y] [dbu [expr {$x + $pair_channel}]] [dbu [expr {$north_y + $memory_height}]]]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setMaxDensity 50
  set x [expr {$x + 2 * $memory_width + $pair_channel}]
}
puts [format "Memory block from x %.2f to %.2f um, logic to the east" [expr {$core_margin + $memory_margin}] $logic_west]
