# Stepping B timing ECO

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/route.tcl
source $flow_dir/$level/eco_b.tcl

# Take stepping A's frozen layout and write into the level's B folder
set frozen_dir $build_dir
set build_dir ${build_root}/${level}_b
file mkdir $build_dir
set step_start [clock seconds]
set step_times [dict create]
proc step_done {label} {
  global step_start step_times
  set seconds [expr {[clock seconds] - $step_start}]
  dict set step_times $label $seconds
  puts "ECO B: $label took $seconds s"
  set step_start [clock seconds]
}

read_db $frozen_dir/final.odb
read_corner_views {SS FF}
set_flow_rules
set block [ord::get_db_block]

# Take the fill out, so that new and resized cells find room
remove_fillers
set placed_before [record_placement]
set placed_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr placed_cells
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [pins_of $net]
  }
}
step_done read

# Load every net's global route, which the router keeps while it follows the changes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/congestion_eco_start.rpt -allow_congestion {*}[route_timing_options]
global_route -start_incremental {*}[route_timing_options]
step_done global_route

# Time stepping A's extracted wires
# Extracting here instead alters the wiring, after which detailed routing finds kept nets' pins unvisited.
foreach corner {SS FF} {
  read_spef -corner $corner $frozen_dir/final.spef
}

# Read B's constraints on the extracted clock wires, so that the port budgets count from the same register as in sign-off
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/func_b.sdc
set_propagated_clock [all_clocks]
step_done parasitics

# Timing figures (ps)
proc hold_at {corner} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
}
proc setup_within {wns_before tns_before wns tns} {
  global eco_b_setup_guard_ps
  set floor [expr {max(min($wns_before, $eco_b_setup_guard_ps) - 0.5, min($wns_before, 0.0))}]
  return [expr {$wns >= $floor && $tns >= $tns_before - 1.0}]
}
proc setup_kept {wns_before tns_before} {
  return [setup_within $wns_before $tns_before {*}[setup_figures]]
}

# Pins over the transition limit, by net, on data nets or on clock nets
# The ECO repairs data nets only. Clock nets belong to stepping A's frozen tree and are reported.
proc register_clock_pins {} {
  set pins [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}
# The report lists no clock-network pin against the clock-path limit, so clock pins are read from the timer's clock
# network against the limit that the constraints set.
proc slow_pins {{kind data}} {
  global flow_dir level
  if {$kind eq "clock"} {
    set nets [dict create]
    foreach entry [clock_pins_over [clock_path_limit $flow_dir/$level/func.sdc]] {
      lassign $entry pin slew
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict lappend nets [get_full_name $net] [list $pin $slew]
      }
    }
    return $nets
  }
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set clock_pins [register_clock_pins]
  set nets [dict create]
  foreach line [split $report \n] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set clock [expr {[dict exists $clock_pins [get_full_name $pin]] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
    if {$clock == ($kind eq "clock")} {
      dict lappend nets [get_full_name $net] [list $pin [lindex $line 1]]
    }
  }
  return $nets
}
proc worst_slew {nets} {
  set worst 0.0
  dict for {name pins} $nets {
    foreach entry $pins {
      set worst [expr {max($worst, [get_property [lindex $entry 0] slew_max])}]
    }
  }
  return $worst
}

# Area and threshold figures
proc cell_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $cell_area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [dict create slvt_pct [expr {100.0 * $slvt / $cells}] hold_area_pct [expr {100.0 * $hold_area / $area}]]
}

# Report where stepping A stands against B's limits
proc report_state {label} {
  lassign [setup_figures] wns tns
  set data [slow_pins data]
  set clock [slow_pins clock]
  set figures [dict merge [dict create wns_ps $wns tns_ps $tns hold_SS_ps [hold_at SS] hold_FF_ps [hold_at FF] \
    slow_data_nets [dict size $data] worst_data_slew_ps [worst_slew $data] \
    slow_clock_pins [llength [concat {*}[dict values $clock]]] worst_clock_slew_ps [worst_slew $clock]] [cell_figures]]
  puts "ECO B $label: [join [lmap {key value} $figures {format %s=%.2f $key $value}] {, }]"
  return $figures
}
set before [report_state before]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/eco_hold_before.rpt
report_check_types -max_slew -violators > $build_dir/eco_limits_before.rpt
step_done report_before

# Size up the drivers of slow data nets
# Each pass gives every driver over the limit the smallest size of its family whose drive, scaled by its slew against
# the aim, should bring its net inside the aim. On the lane the design repair added 5,257 buffers for the 1,392 slow
# nets and cost 64 ps of setup, so sizing goes first and buffers follow only where it cannot reach.
proc drive_of {name} {
  if {[regexp {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast flavor]} {
    return [list $family $flavor [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]]
  }
  return {}
}
set family_sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set drive [drive_of [$master getName]]
    if {[llength $drive]} {
      dict lappend family_sizes [lrange $drive 0 1] [list [lindex $drive 2] [$master getName]]
    }
  }
}
proc size_for {name factor} {
  global family_sizes
  lassign [drive_of $name] family flavor drive
  if {$family eq ""} {
    return ""
  }
  set sizes [lsort -real -index 0 [dict get $family_sizes [list $family $flavor]]]
  foreach size $sizes {
    if {[lindex $size 0] >= $drive * $factor && [lindex $size 0] > $drive} {
      return [lindex $size 1]
    }
  }
  set largest [lindex $sizes end]
  return [expr {[lindex $largest 0] > $drive ? [lindex $largest 1] : ""}]
}

# Give back changes on paths that lost setup
# A change costs setup on its own nets, and a resized register also through its clock pin, whose load moves the
# arrivals of every register behind the same clock nets. So each failing path gives back the changes on its nets and
# on every clock net between the clock port and its launching and capturing registers: on the lane's stepping B of the
# clean build of 3ea8428, after the first round, the worst path (2.2 ps, where the design read 3.1 ps unsized) had no resized cell on
# its own nets or on its registers' leaf nets.
proc clock_path_nets {pin} {
  set nets {}
  set cell [get_cells -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach candidate [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[sta::is_clock $candidate]} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} break
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} break
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
  }
  return $nets
}
proc cells_on_failing_paths {floor candidates} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $floor] {
    set nets {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets $net
      }
    }
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $pin is_port]} continue
      lappend nets {*}[clock_path_nets $pin]
    }
    # Changes are named as the database names them, which keeps the escapes of bus brackets that the timer's names
    # drop: compared by the timer's names, no register of the lane (u_pe.add_mx_q[3] and the like) was ever found,
    # and every size on a failing path through one was given back only in the last round, with all the others.
    foreach net $nets {
      foreach other [get_pins -of_objects $net] {
        set name [[sta::sta_to_db_inst [get_cells -of_objects $other]] getName]
        if {[dict exists $candidates $name]} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}

# Give back changes until setup holds against the figures before them
# changes holds each changed cell's name; undo is a command that takes a name back. Each round gives back the changes
# on the paths under the floor, and the last round every change left. Returns the changes kept.
proc give_back_failing {label changes undo wns_before tns_before} {
  global eco_b_setup_guard_ps eco_b_give_back_rounds
  set floor [expr {max(min($wns_before, $eco_b_setup_guard_ps) - 0.5, min($wns_before, 0.0))}]
  for {set round 1} {$round <= $eco_b_give_back_rounds && [dict size $changes] && ![setup_kept $wns_before $tns_before]} \
    {incr round} {
    set back [cells_on_failing_paths $floor $changes]
    set all [expr {$round == $eco_b_give_back_rounds || ![llength $back]}]
    if {$all} {
      set back [dict keys $changes]
    }
    foreach name $back {
      {*}$undo $name
      dict unset changes $name
    }
    lassign [setup_figures] wns tns
    puts [format "ECO B: %s round %d gave back %d%s, WNS %.1f ps, TNS %.1f ps" $label $round [llength $back] \
      [expr {$all ? " (all left)" : ""}] $wns $tns]
  }
  return $changes
}

# Size up in up to three passes, then give back sizes until setup holds
proc give_back_size {masters name} {
  replace_cell [get_cells $name] [dict get $masters $name]
}
proc size_slow_drivers {label} {
  global slew_aim eco_b_setup_guard_ps build_dir block
  lassign [setup_figures] wns_before tns_before
  set masters_before [cell_masters]
  set sized [dict create]
  # With eco_b_threshold_first set, every slow net's driver first takes the SLVT cell of its own size, which keeps its
  # outline, so that only the nets still over the aim take a larger cell, which legalization may move. Registers keep
  # their flavour, and the swaps stop at eco_b_slvt_bound_pct of the cells.
  if {[info exists ::eco_b_threshold_first] && $::eco_b_threshold_first} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set registers [dict create]
    foreach cell [all_registers -cells] {
      dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set count 0
    dict for {name entries} [slow_pins] {
      if {100.0 * $slvt / $cells >= $::eco_b_slvt_bound_pct} break
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [dict exists $registers [$inst getName]]} continue
      if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} continue
      replace_cell $cell [$faster getName]
      dict set sized [$inst getName] 1
      incr slvt
      incr count
    }
    puts "ECO B: $label threshold pass gave $count drivers the SLVT cell of their size, [dict size [slow_pins]] data nets still over the limit"
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set count 0
    dict for {name entries} [slow_pins] {
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      set slew [tcl::mathfunc::max {*}[lmap entry $entries {get_property [lindex $entry 0] slew_max}]]
      set master [size_for [[$inst getMaster] getName] [expr {$slew / $slew_aim}]]
      if {$master eq ""} continue
      replace_cell $cell $master
      dict set sized [$inst getName] 1
      incr count
    }
    puts "ECO B: $label sizing pass $pass sized $count drivers"
    if {$count == 0} break
  }
  set sized [give_back_failing "$label sizing" $sized [list give_back_size $masters_before] $wns_before $tns_before]
  set file [open $build_dir/eco_sized_$label.txt w]
  foreach name [lsort [dict keys $sized]] {
    puts $file "$name [dict get $masters_before $name] [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  puts "ECO B: $label sizing kept [dict size $sized] sizes, [dict size [slow_pins]] data nets still over the limit"
}
set slew_aim [expr {80.0 * (1.0 - $eco_b_slew_margin / 100.0)}]
size_slow_drivers first
step_done sizing

# Estimate the nets that the next steps make, and read the extracted wires again over the estimate
# The estimate starts the parasitics estimator, which tracks every later cell swap; a swap before it would leave the
# estimator with invalid nets, and the next repair command would stop with EST-0104.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $frozen_dir/final.spef
}
step_done parasitics_again

# Split the nets still over the limit
# The load pins over the aim move to a buffer halfway between the driver and their centre, which halves the wire on
# each side.
proc new_name {prefix} {
  global block name_index
  while {[$block findInst ${prefix}_[incr name_index]] ne "NULL" || [$block findNet ${prefix}_$name_index] ne "NULL"} {}
  return ${prefix}_$name_index
}
set name_index 0
set new_cells {}
set left {}
# Split one net: returns the new buffer's name, or nothing where no load pin is over the aim
proc split_net {name} {
  global slew_aim eco_b_split_buffer
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set pins [get_pins -of_objects $net -filter "direction==input"]
  set pins [lmap pin $pins {expr {[get_property $pin slew_max] > $slew_aim ? $pin : [continue]}}]
  if {![llength $pins]} {
    return ""
  }
  lassign [pin_location $driver] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_location $pin] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $pins]}]
    set y [expr {$y + $pin_y / [llength $pins]}]
  }
  # Name the new buffer and net, since insert_buffer crashed while it made a name of its own
  insert_buffer -buffer_cell $eco_b_split_buffer -net $net -load_pins $pins \
    -location [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]] \
    -buffer_name [new_name split_buffer] -net_name [new_name split_net]
  # The buffer is the loads' new driver: with one load pin, insert_buffer ignores the names given (RSZ-0069), and the
  # lane's first batch then looked for a buffer that did not exist.
  return [[sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
    -filter "direction==output"]]] getName]
}
# remove_buffers with a name that matches nothing strips every buffer, so the name is checked first
proc remove_split {name} {
  if {[get_cells -quiet $name] eq ""} {
    error "split buffer $name not found"
  }
  remove_buffers $name
}
# The nets are split a batch at a time and each batch is timed as a whole: the splits on paths that lost setup are
# given back as the sizes above are. Timed one split at a time, the lane's 1,394 nets took over ten hours.
set batches 0
set split 0
set slow_nets [dict keys [slow_pins]]
for {set first 0} {$first < [llength $slow_nets]} {incr first $eco_b_split_batch} {
  lassign [setup_figures] wns tns
  set splits [dict create]
  foreach name [lrange $slow_nets $first [expr {$first + $eco_b_split_batch - 1}]] {
    set buffer [split_net $name]
    if {$buffer eq ""} {
      lappend left $name
    } else {
      dict set splits $buffer $name
    }
  }
  set kept [give_back_failing "split batch [incr batches]" $splits remove_split $wns $tns]
  dict for {buffer name} $splits {
    if {[dict exists $kept $buffer]} {
      lappend new_cells $buffer
      incr split
    } else {
      lappend left $name
    }
  }
}
puts "ECO B: $split slow nets split, [llength $left] left: [lrange $left 0 19]"
step_done split

# Delay the capture pins of short paths
# Each endpoint under the margin gets a delay cell in front of its own pin, so that no other load of the launching net
# is slowed. The cell grows one size at a time until the endpoint meets the margin at both corners, and a second or
# third cell follows the first at its largest size. A size that takes the endpoint's setup under the guard is taken
# back, and the endpoint is left to the repair below.
set hold_index 0
foreach inst [$block getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number]} {
    set hold_index [expr {max($hold_index, $number)}]
  }
}
proc new_hold_name {} {
  global hold_index block
  while {[$block findInst hold[incr hold_index]] ne "NULL"} {}
  return hold$hold_index
}
proc delay_capture_pin {pin} {
  global eco_b_hold_margin_ps eco_b_delay_cells eco_b_delay_chain eco_b_setup_guard_ps slew_aim
  set setup_floor [expr {min([get_property $pin slack_max], $eco_b_setup_guard_ps)}]
  set added {}
  while {[get_property $pin slack_min] < $eco_b_hold_margin_ps && [llength $added] < $eco_b_delay_chain} {
    # Start a new cell in front of the pin, at the pin
    set name [new_hold_name]
    insert_buffer -buffer_cell [lindex $eco_b_delay_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [pin_location $pin] -buffer_name $name -net_name [new_name hold_net]
    set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getName] ne $name} {
      $inst rename $name
    }
    lappend added $inst
    if {[get_property $pin slack_max] < $setup_floor} {
      remove_buffers [$inst getName]
      set added [lrange $added 0 end-1]
      break
    }

    # Grow it until the margin is met, setup runs short or its output passes the transition aim
    # The larger HB cells drive weakly by design, so a chain of smaller cells follows where one large cell would be slow.
    set size 0
    while {[get_property $pin slack_min] < $eco_b_hold_margin_ps && $size < [llength $eco_b_delay_cells] - 1} {
      incr size
      replace_cell $cell [lindex $eco_b_delay_cells $size]
      if {[get_property $pin slack_max] < $setup_floor} {
        replace_cell $cell [lindex $eco_b_delay_cells [incr size -1]]
        return $added
      }
      if {[get_property $pin slew_max] > $slew_aim} {
        replace_cell $cell [lindex $eco_b_delay_cells [incr size -1]]
        break
      }
    }
  }
  return $added
}
unset_dont_use [get_lib_cells $eco_b_delay_cells]
set delayed 0
set delay_cells 0
set short {}
# Take the endpoints' names first, since a path end found before an edit crashes the timer once read after it
set ends [lmap end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $eco_b_hold_margin_ps] {get_full_name [get_property $end endpoint]}]
foreach name $ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    lappend short $name
    continue
  }
  set added [delay_capture_pin $pin]
  if {[llength $added]} {
    incr delayed
    incr delay_cells [llength $added]
    lappend new_cells {*}[lmap inst $added {$inst getName}]
  }
  if {[get_property $pin slack_min] < $eco_b_hold_margin_ps} {
    lappend short [get_full_name $pin]
  }
}
puts "ECO B: $delay_cells delay cells at $delayed capture pins, [llength $short] endpoints still under the margin"

# Repair the endpoints that the delay cells could not reach
if {[llength $short]} {
  lassign [setup_figures] wns tns
  set masters [cell_masters]
  repair_timing -hold -hold_margin $eco_b_hold_margin_ps -max_buffer_percent 2
  if {![setup_kept $wns $tns]} {
    puts "ECO B: hold repair cost setup, taken back"
    take_back_step $masters
  }
}
set_dont_use [get_lib_cells $eco_b_delay_cells]
step_done hold

# Recover setup by sizing and threshold swaps alone, if the steps above left any loss
# The split buffers and delay cells are held, so that the repair neither removes nor resizes them.
lassign [setup_figures] wns tns
if {$wns < 0} {
  if {[llength $new_cells]} {
    set_dont_touch [get_cells $new_cells]
  }
  set masters [cell_masters]
  repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -skip_size_down
  if {![setup_kept $wns $tns]} {
    take_back_step $masters
  }
  if {[llength $new_cells]} {
    unset_dont_touch [get_cells $new_cells]
  }
}

# Size up the drivers of nets that the steps above took over the limit again
size_slow_drivers last
set repaired [report_state repaired]
step_done setup

# Legalize only new and resized cells
legalize_changed_cells $placed_before

# Count added, resized and moved cells against stepping A's placement
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    incr added
    continue
  }
  lassign [dict get $placed_before $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set moved_pct [expr {100.0 * $moved / $placed_cells}]
puts [format "ECO B: %d cells added, %d resized, %d moved (%.2f%% of %d placed cells)" $added $resized $moved \
  $moved_pct $placed_cells]
if {$moved_pct > $eco_b_moved_limit} {
  error [format "the ECO moved %.2f%% of the placed cells, over the %.1f%% allowed" $moved_pct $eco_b_moved_limit]
}
step_done legalize

# Route again the new nets, the nets whose pins changed and the nets on a new, resized or moved cell
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_of $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pins_of $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO B: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt {*}[route_timing_options]

# Route every data net afresh along its global route
# In the lane's routed trial, routing again only the nets on changed cells left 809 violations that no pass cleared,
# 317 of them shorts, many naming registers that the ECO had sized up (634 from SDFHx1 to SDFHx2): kept wires of
# untouched nets crossed the larger cells. Every data net is routed again along the global routes held since the start;
# the clock nets keep stepping A's wires unless a changed cell sits on them, so that the frozen tree keeps its delays.
set fresh 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr fresh
}
puts "ECO B: $fresh more data nets routed afresh"

# Route in detail, routing again the nets of pins that the router cannot reach (DRT-1231)
route_in_detail $build_dir/eco_drc.rpt $detail_route_iterations "ECO B"
step_done route

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
save_stage eco
step_done fill

# Report on the new wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
set after [report_state after]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/eco_limits.rpt
set drc_lines [split [read [set file [open $build_dir/eco_drc.rpt]]] \n]
close $file
step_done report_after
set figures [dict create \
  level $level \
  wns_ns [expr {[dict get $after wns_ps] / 1000}] \
  tns_ns [expr {[dict get $after tns_ps] / 1000}] \
  hold_wns_ns [expr {min([dict get $after hold_SS_ps], [dict get $after hold_FF_ps]) / 1000}] \
  hold_wns_SS_ns [expr {[dict get $after hold_SS_ps] / 1000}] \
  hold_wns_FF_ns [expr {[dict get $after hold_FF_ps] / 1000}] \
  worst_data_slew_ps [dict get $after worst_data_slew_ps] \
  slow_data_nets [dict get $after slow_data_nets] \
  worst_clock_slew_ps [dict get $after worst_clock_slew_ps] \
  slow_clock_pins [dict get $after slow_clock_pins] \
  slvt_pct [dict get $after slvt_pct] \
  hold_buffer_area_pct [dict get $after hold_area_pct] \
  cells_added $added \
  cells_resized $resized \
  cells_moved $moved \
  placed_cells $placed_cells \
  moved_pct $moved_pct \
  nets_rerouted [dict size $touched] \
  route_violations [llength [lsearch -all $drc_lines "violation type*"]]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {label seconds} $step_times {
  dict set figures seconds_$label $seconds
}
write_figures eco $figures
