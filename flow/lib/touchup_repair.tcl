# Touch-up repair on an open routed block (sourced by touchup.tcl)
#
# Needs: block, build_dir, flow_dir, level, platform_dir, touchup_sdc, touchup_hold_margin_ps, touchup_setup_margin_ps,
# touchup_ports_on_extracted_clock, detail_route_iterations, the parasitics that the post-route repair extracted
# (${touchup_from}_after.spef), touchup_from and touchup_to, the procedures of repair.tcl, and save_stage,
# write_figures, placement_of, record_placement and legalize_changed_cells. Routing layers and adjustments are set.
# The level's route.tcl may add touchup_slew_margin, touchup_clock_slew_ps and touchup_clock_buffer, which turn on
# the transition and clock steps (with cts_sink_cluster_diameter from its clock.tcl), and touchup_split_slew_ps with
# touchup_split_buffer, which turn on the split step (with touchup_split_clock_slew_ps and touchup_clock_buffer).

# The constraints' clock-path transition limit (ps), which both steppings share
set touchup_clock_limit_ps [clock_path_limit $flow_dir/$level/func.sdc]

# A closing round mends only failures
# With TOUCHUP_ONLY_IF_FAILING set, a layout whose last round met setup, hold and the transition and load limits on
# its own extracted wires is kept as it stands. A round's own changes are timed on estimates until they are routed:
# the top's second round of 8fa718b read hold +5.1 ps before its route and -6.0 ps after it, on a register whose clock
# had gained two split buffers, so the last round checks the routed result and mends it where it fails.
# Time the last round's routed layout on its extracted parasitics, with placement estimates underneath for the nets
# that the repair makes. The parasitics come from the file that the last stage wrote: an extraction in this session
# alters the wiring, and detailed routing then finds kept nets' pins unvisited.
# With touchup_ports_on_extracted_clock, the constraints are read on the extracted clock wires: the port budgets count
# from the register nearest the mean clock arrival, which the constraints pick as they are read. Read before the
# parasitics, they picked it from unloaded clock wires: in the lane's fourth pass a register 19 ps after the mean once
# extracted, so the touch-up passed an output path that sign-off failed by 5.8 ps.
proc time_last_round {} {
  global build_dir touchup_from touchup_ports_on_extracted_clock flow_dir level touchup_sdc
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/${touchup_from}_after.spef
  }
  if {$touchup_ports_on_extracted_clock} {
    set ::clock_tree_built 1
    read_checked_sdc $flow_dir/$level/$touchup_sdc
    set_propagated_clock [all_clocks]
  }
  set ::touchup_extracted_cells [llength [[ord::get_db_block] getInsts]]
}

if {[info exists ::env(TOUCHUP_ONLY_IF_FAILING)] && $::env(TOUCHUP_ONLY_IF_FAILING)} {
  time_last_round
  set setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -violators
  }
  set limit_misses [regexp -all {VIOLATED} $limits]
  # The report lists no clock-network pin against the clock-path limit; stepping B's frozen tree is not repaired.
  if {![info exists ::touchup_keep_clock_tree]} {
    incr limit_misses [llength [clock_pins_over $touchup_clock_limit_ps]]
  }
  puts [format "Touch-up: last round's wires read setup %.1f ps, hold %.1f ps, %d transition or load misses" \
    [expr {$setup_ns * 1e3}] [expr {$hold_ns * 1e3}] $limit_misses]
  if {$setup_ns >= 0 && $hold_ns >= 0 && $limit_misses == 0} {
    puts "Touch-up: nothing fails, the layout is kept as it stands"
    save_stage $touchup_to
    file copy -force $build_dir/${touchup_from}_after.spef $build_dir/${touchup_to}_after.spef
    file copy -force $build_dir/${touchup_from}_drc.rpt $build_dir/${touchup_to}_drc.rpt
    write_figures $touchup_to [dict create \
      level $level \
      cells_changed 0 \
      nets_rerouted 0 \
      wns_before_ns $setup_ns \
      hold_wns_before_ns $hold_ns \
      wns_ns $setup_ns \
      tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
      hold_wns_ns $hold_ns \
      hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    exit
  }
}

# Global routes of every net, which the router keeps while it follows the changes
# Without them in memory, the incremental route ends with guides that leave kept nets' pins unvisited in detailed
# routing.
global_route -congestion_report_file $build_dir/congestion_${touchup_to}_start.rpt -allow_congestion \
  {*}[route_timing_options]
global_route -start_incremental {*}[route_timing_options]

# Time the routed layout on its extracted parasitics and read the constraints on them
time_last_round
set before [dict create \
  wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
  hold_wns_ns [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_worst_slack -max
report_worst_slack -min

# Record cells and connections
set placed_before [record_placement]
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [pins_of $net]
}

# Whether one change cost setup: WNS fell under the guard (ps), or under its old figure where that was less, or TNS
# fell, each by more than 0.1 ps
proc costs_setup {wns_before tns_before wns tns guard_ps} {
  return [expr {$wns < min($wns_before, $guard_ps) - 0.1 || $tns < $tns_before - 0.1}]
}

# Keep a repair step only when it holds setup
# A step that lowers WNS or TNS is taken back: its new buffers are removed and its resized cells get their old
# masters. In the top's third pass the design repair here split lane-drive nets with buffers placed by estimate and
# cost 171 ps of setup, so the touch-up no longer runs the design repair.
# A step whose changes were each gated already is held to the same rule as they were: with guard_ps given, the step is
# kept unless it costs setup under that guard (costs_setup), and with guard_ps "each" it is kept as its changes were.
# With guard_ps "worst" the step is held to WNS alone, which the hold steps use: a hold buffer at a memory's data pin
# lies on the setup path of every source of that pin, so TNS rises while the worst path stays, and a hold miss left
# in place fails sign-off (lane, clean build of 7f665a5: hold -5.1 ps at the edge memory's write data, where the hold
# step took TNS from -1,497 to -1,616 ps at WNS -40.8 ps).
# Held to the rule below, the B lane's transition step of ba8be2d, whose size-ups had each held setup at or above
# 0 ps, was taken back whole at WNS +0.9 ps (from +3.3 ps), which left 147 data nets over 80 ps.
proc gated_step {label command {guard_ps ""}} {
  lassign [setup_figures] wns_before tns_before
  set masters [cell_masters]
  uplevel 1 $command
  lassign [setup_figures] wns tns
  if {$guard_ps eq "each"} {
    set kept 1
  } elseif {$guard_ps eq "worst"} {
    set kept [expr {$wns >= $wns_before - 0.5}]
  } elseif {$guard_ps ne ""} {
    set kept [expr {![costs_setup $wns_before $tns_before $wns $tns $guard_ps]}]
  } else {
    # TNS may move by a thousandth of itself: on the lane's new tree the hold step moved it by 5.4 of 6,519 ps and
    # was taken back, and removing its buffers under the incremental route then stopped the touch-up (GRT-0703).
    set kept [expr {$wns >= $wns_before - 0.5 && $tns >= $tns_before - max(1.0, 0.001 * abs($tns_before))}]
  }
  puts [format "Touch-up step %s: WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, %s" $label $wns_before $wns \
    $tns_before $tns [expr {$kept ? "kept" : "taken back"}]]
  if {!$kept} {
    # A net whose connections a step changed is timed on its placement estimate from then on, and taking the step
    # back does not give it its extracted parasitics again: on the lane's first round of the clean build of 5b2b1c8,
    # two clock splits taken back left WNS at -27.5 ps and TNS at -4,626 ps, from +3.1 and 0 before them, and the
    # hold step that followed read that clock. Where no kept step has changed a connection, the connections are the
    # extraction's again after the take-back, and the file is read once more.
    set added [expr {[llength [[ord::get_db_block] getInsts]] > [dict size $masters]}]
    take_back_step $masters
    if {$added && [info exists ::touchup_extracted_cells] && [dict size $masters] == $::touchup_extracted_cells} {
      foreach corner {SS FF} {
        read_spef -corner $corner $::build_dir/${::touchup_from}_after.spef
      }
      puts "Touch-up step $label: its nets' extracted parasitics read again"
    }
    lassign [setup_figures] wns tns
    puts [format "Touch-up step %s taken back: WNS %.1f ps, TNS %.1f ps" $label $wns $tns]
  }
  return $kept
}

# Repair hold at both corners, then setup
# The margins are in the libraries' time unit (ps). Setup is repaired by sizing and threshold swaps alone: moves that
# add or remove buffers ask the router's routes of the nets that they change, which it has not made yet, and stop
# (GRT-0703 in the lane), and pin swaps could not be taken back.
gated_step hold {repair_timing -hold -hold_margin $touchup_hold_margin_ps -max_buffer_percent 2} worst
gated_step setup {repair_timing -setup -setup_margin $touchup_setup_margin_ps -repair_tns 100 -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_pin_swap}

# Size up the drivers of data nets over the transition limit
# The post-route repair mends transitions before its fresh route, which lengthens some nets afterwards. Sizing keeps
# every wire where it is. Each driver is sized up one step at a time, until its net's pins are the margin (percent)
# inside their limit.
proc stronger_master {master} {
  set pattern {^(.+?)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$}
  if {![regexp $pattern [$master getName] -> family drive fast flavor]} {
    return ""
  }
  set rank [expr {2 * $drive + ($fast eq "f")}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] -> other_family other_drive other_fast other_flavor]} continue
      if {$other_family ne $family || $other_flavor ne $flavor} continue
      set other_rank [expr {2 * $other_drive + ($other_fast eq "f")}]
      if {$other_rank > $rank && ($best eq "" || $other_rank < $best_rank)} {
        set best [$other getName]
        set best_rank $other_rank
      }
    }
  }
  return $best
}
# A driver already at its family's largest drive takes the next faster threshold flavor of the same cell. The lane of
# f2b30de kept OA21x2_ASAP7_75t_R (the largest OA21) at 121.1 ps on its own output pin, into the edge memory's 49 um
# write-data wire, while its load pin read 92.4 ps, so neither this step nor the split step, which reads load pins,
# changed it, and sign-off failed the pin.
proc faster_master {master} {
  set pattern {^(.+)_ASAP7_75t_([A-Z]+)$}
  if {![regexp $pattern [$master getName] -> cell flavor]} {
    return ""
  }
  set next [dict create R L L SL]
  if {![dict exists $next $flavor]} {
    return ""
  }
  set name ${cell}_ASAP7_75t_[dict get $next $flavor]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}
# With kind clock, the nets are those of clock-network pins over the constraints' clock-path limit, which the
# report that the data nets come from does not list.
proc size_up_slow_drivers {margin_percent {kind data}} {
  set violators {}
  if {$kind eq "clock"} {
    foreach entry [clock_pins_over $::touchup_clock_limit_ps] {
      lappend violators [list [lindex $entry 0] $::touchup_clock_limit_ps]
    }
  } else {
    with_output_to_variable report {
      report_check_types -max_slew -violators
    }
    foreach line [split $report \n] {
      if {![string match "*VIOLATED*" $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} continue
      lappend violators [list $pin [lindex $line 1]]
    }
  }
  set aims [dict create]
  foreach entry $violators {
    lassign $entry pin limit
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # Stepping B's tree is frozen: its drivers keep their sizes.
    if {[info exists ::touchup_keep_clock_tree] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set aim [expr {$limit * (1.0 - $margin_percent / 100.0)}]
    if {![dict exists $aims [get_full_name $net]] || $aim < [lindex [dict get $aims [get_full_name $net]] 1]} {
      dict set aims [get_full_name $net] [list $net $aim $limit]
    }
  }
  set sized 0
  dict for {name entry} $aims {
    lassign $entry net aim limit
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    set before [$inst getMaster]
    set slew_before [net_slew $net]
    if {[info exists ::touchup_gate_each_driver]} {
      lassign [setup_figures] wns_before tns_before
    }
    # A larger driver loads its own input nets more. Each step is kept only while every input net stays inside its
    # bound (the limit, or the clock step's aim on a clock net) or, where it was already over, no worse than it was:
    # the top's closing round of ba8be2d sized three inverters on cfg_regs nets to INVx13 and left their drivers'
    # QN nets at up to 148 ps, where sign-off failed them, with no later round to see it.
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      set input_net [get_nets -quiet -of_objects $pin]
      if {$input_net eq ""} continue
      set bound $limit
      if {[[sta::sta_to_db_net $input_net] getSigType] eq "CLOCK"} {
        foreach clock_bound {::touchup_clock_slew_ps ::touchup_clock_pin_bound_ps} {
          if {[info exists $clock_bound]} {
            set bound [expr {min($bound, [set $clock_bound])}]
          }
        }
      }
      lappend inputs [list $input_net [expr {max($bound, [net_slew $input_net])}]]
    }
    while {[net_slew $net] > $aim} {
      set master [stronger_master [$inst getMaster]]
      if {$master eq ""} {
        set master [faster_master [$inst getMaster]]
      }
      if {$master eq ""} break
      set previous [[$inst getMaster] getName]
      replace_cell $cell $master
      set overloaded ""
      foreach entry $inputs {
        lassign $entry input_net bound
        if {[net_slew $input_net] > $bound} {
          set overloaded [get_full_name $input_net]
          break
        }
      }
      if {$overloaded ne ""} {
        replace_cell $cell $previous
        puts [format "Touch-up: %s kept at %s, the next size took its input net %s over %.1f ps" [$inst getName] \
          $previous $overloaded $bound]
        break
      }
    }
    # With touchup_gate_each_driver set, a driver whose new size costs setup gets its old size back
    if {[info exists ::touchup_gate_each_driver] && [$inst getMaster] ne $before} {
      lassign [setup_figures] wns tns
      if {[costs_setup $wns_before $tns_before $wns $tns 0.0]} {
        replace_cell $cell [$before getName]
        puts [format "Touch-up: %s kept as %s, its size-up cost setup (WNS %.1f to %.1f ps)" [$inst getName] \
          [$before getName] $wns_before $wns]
        continue
      }
    }
    if {[$inst getMaster] ne $before} {
      incr sized
      puts [format "Touch-up: %s %s to %s, net %s %.1f to %.1f ps" [$inst getName] [$before getName] \
        [[$inst getMaster] getName] $name $slew_before [net_slew $net]]
    }
  }
  puts "Touch-up: [dict size $aims] $kind nets over the transition limit, $sized drivers sized up"
}
if {[info exists touchup_slew_margin]} {
  gated_step transition {size_up_slow_drivers $touchup_slew_margin} \
    [expr {[info exists ::touchup_gate_each_driver] ? 0.0 : ""}]
  # Clock nets are sized in a step of their own, since a clock driver's size moves the arrivals of its registers:
  # taken back, it leaves the data nets' sizes in place.
  if {![info exists ::touchup_keep_clock_tree]} {
    gated_step clock_transition {size_up_slow_drivers $touchup_slew_margin clock}
  }
}

# Size a new buffer on a clock path to its load
# The constraints hold every pin on a clock path to their clock limit, the buffer's own output among them, and a setup
# slack does not read a clock pin's transition. The buffer steps up its family while its output or a load pin reads
# over the aim, and keeps the last size that does not take its input net over the aim or further over it than it was.
proc size_clock_buffer {buffer aim_ps} {
  set output [get_pins -of_objects $buffer -filter "direction==output"]
  set input [get_pins -of_objects $buffer -filter "direction==input"]
  set output_net [get_nets -of_objects $output]
  set input_net [get_nets -of_objects $input]
  set input_bound [expr {max($aim_ps, [net_slew $input_net])}]
  set inst [sta::sta_to_db_inst $buffer]
  while {[net_slew $output_net] > $aim_ps} {
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} break
    set previous [[$inst getMaster] getName]
    replace_cell $buffer $master
    if {[net_slew $input_net] > $input_bound} {
      replace_cell $buffer $previous
      break
    }
  }
  return [[$inst getMaster] getName]
}

# Hang clock pins at the far end of a long leaf net on a buffer of their own
# Sign-off judges clock-pin transitions at the typical corner, which the touch-up does not load, so a limit at SS
# stands in for that one. The slow pins of one net are grouped by place (within the tree's cluster diameter), and
# each group moves to a new buffer at its centre, so that the long wire drives one input and not the registers.
proc split_slow_clock_sinks {limit_ps diameter_um buffer_cell} {
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit_ps} {
      dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {name pins} $nets {
    # Group the pins around the first pin of each group
    set groups {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set found -1
      for {set i 0} {$i < [llength $groups] && $found < 0} {incr i} {
        lassign [lindex $groups $i] first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= $diameter_um} {
          set found $i
        }
      }
      if {$found < 0} {
        lappend groups [list $x $y [list $pin]]
      } else {
        lassign [lindex $groups $found] first_x first_y members
        lset groups $found [list $first_x $first_y [concat $members [list $pin]]]
      }
    }

    # Buffer each group from its centre
    foreach group $groups {
      set members [lindex $group 2]
      set x 0.0
      set y 0.0
      foreach pin $members {
        lassign [pin_location $pin] pin_x pin_y
        set x [expr {$x + $pin_x / [llength $members]}]
        set y [expr {$y + $pin_y / [llength $members]}]
      }
      # A group far from the net's driver gets its buffer halfway, which halves the wire on each side: at its centre,
      # the whole wire stood in front of the buffer, whose input read 130 ps at the top (clkbuf_split_219578, 8fa718b).
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {[llength $driver] == 1} {
        lassign [pin_location $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $diameter_um} {
          set x [expr {($x + $driver_x) / 2}]
          set y [expr {($y + $driver_y) / 2}]
        }
      }
      set worst [tcl::mathfunc::max {*}[lmap pin $members {get_property $pin slew_max}]]
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $members -location [list $x $y] \
        -buffer_name clkbuf_split_$count -net_name clknet_split_$count
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $members 0]] \
        -filter "direction==output"]]
      set cell [size_clock_buffer $buffer $limit_ps]
      set after [net_slew [get_nets -of_objects [lindex $members 0]]]
      puts [format "Touch-up: %d clock pins of %s at up to %.1f ps moved to %s (%s) at (%.1f, %.1f) um, now up to %.1f ps" \
        [llength $members] $name $worst [get_full_name $buffer] $cell $x $y $after]
      incr count
    }
  }
  puts "Touch-up: $count clock buffers added"
}
if {[info exists touchup_clock_slew_ps]} {
  gated_step clock {split_slow_clock_sinks $touchup_clock_slew_ps $cts_sink_cluster_diameter $touchup_clock_buffer}
}

# Worst setup slack of the paths through a pin (ps); a pin on no constrained path reads 1e6
if {![info exists touchup_split_recoverable_ps]} {
  set touchup_split_recoverable_ps 0.0
}
proc pin_setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

# Split the nets that sizing could not bring inside the transition limit
# A driver at its family's largest size, a delay cell (whose output stage is weak by design) and the long leaf net
# in front of a new clock buffer stay over the limit after the sizing step. Their slow pins move to a buffer halfway
# between the driver and the pins' centre, which halves the wire on each side. Register clock pins are left to the
# clock step. On a clock net the buffer is the clock buffer, and only pins over the clock aim move: a buffer inside
# the tree delays its whole branch, so it goes only where a pin would otherwise break the limit.
proc split_slow_nets {aim_ps clock_aim_ps data_buffer clock_buffer} {
  set register_clocks [dict create]
  set clock_nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    dict set register_clocks [get_full_name $pin] 1
  }
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[dict exists $register_clocks [get_full_name $pin]]} continue
    # Each pin is held to its own net's aim: tested first against the data aim, a clock pin between the clock aim
    # and the data aim was never split (the lane of 5377933 kept clkbuf_group_17/A at 61.5 ps at SS).
    set slew [get_property $pin slew_max]
    if {$slew <= min($aim_ps, $clock_aim_ps)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # A pin that the timer traces into the clock network counts as clock, whatever its net's type.
    set clock [expr {[sta::is_clock $pin] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
    # Stepping B's tree is frozen: its nets take no buffer.
    if {$clock && [info exists ::touchup_keep_clock_tree]} continue
    if {$slew <= ($clock ? $clock_aim_ps : $aim_ps)} continue
    dict lappend nets [get_full_name $net] $pin
    if {$clock} {
      dict set clock_nets [get_full_name $net] 1
    }
  }
  # With touchup_gate_each_split set, each net's worst setup slack through its driver is read on the routed wires
  # before any split, as the figure that its split is held to.
  set slack_before [dict create]
  if {[info exists ::touchup_gate_each_split]} {
    dict for {name pins} $nets {
      set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction==output"]
      if {[llength $driver] == 1} {
        dict set slack_before $name [pin_setup_slack $driver]
      }
    }
  }
  set count 0
  dict for {name pins} $nets {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "Touch-up: net $name has no single driving pin, not split"
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [pin_location $pin] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    set x [expr {($x + $driver_x) / 2}]
    set y [expr {($y + $driver_y) / 2}]
    set clock [dict exists $clock_nets $name]
    set cell [expr {$clock ? $clock_buffer : $data_buffer}]
    set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name slewbuf_split_$count -net_name slewnet_split_$count
    # With one load pin the command ignores -net and its names, so the new buffer is found as the pins' driver.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
      -filter "direction==output"]]
    # On a clock path the buffer is sized to the clock limit, which a setup slack does not read.
    if {$clock} {
      set clock_aim [expr {[info exists ::touchup_clock_slew_ps] ? $::touchup_clock_slew_ps : $clock_aim_ps}]
      set cell [size_clock_buffer $buffer $clock_aim]
    }
    # With touchup_gate_each_split set, the buffer is first sized to its load: each larger size is kept while the
    # worst setup slack through the net's driver gains by it. On the B lane of ba8be2d, 56 of the 59 endpoints that
    # failed setup after the first round's route ran through a split buffer, the worst a BUFx4 taking 70.5 ps to drive
    # 14.6 fF at SS.
    if {!$clock && [info exists ::touchup_gate_each_split]} {
      set buffer_inst [sta::sta_to_db_inst $buffer]
      set slack [pin_setup_slack $driver]
      while {[set master [stronger_master [$buffer_inst getMaster]]] ne ""} {
        set previous [[$buffer_inst getMaster] getName]
        replace_cell $buffer $master
        set larger [pin_setup_slack $driver]
        if {$larger <= $slack + 0.1} {
          replace_cell $buffer $previous
          break
        }
        set slack $larger
      }
      set cell [[$buffer_inst getMaster] getName]
    }
    # With touchup_gate_each_split set, a split is kept only if the worst setup slack through the net's driver, with
    # the split nets on placement estimates, stays at or above the guard or at or above what it was on the routed wires
    # before any split, less touchup_split_recoverable_ps where a later stage recovers setup on the routed wires. Judged against the global figures with the buffer taken out again, each split was held to the
    # net unsplit on estimates, which are pessimistic for a long routed net: the B lane of ba8be2d kept all 584 splits
    # that way, and after their route setup fell from +0.2 to -42.4 ps. Judged against the routed figures with each
    # rejected buffer removed, the gate drifted with each removal (+3.3 to -2.5 ps with the first).
    if {[info exists ::touchup_gate_each_split]} {
      set slack [pin_setup_slack $driver]
      set floor [expr {min([dict get $slack_before $name], $::touchup_gate_each_split) - 0.1 - $::touchup_split_recoverable_ps}]
      if {$slack < $floor} {
        remove_buffers [get_full_name $buffer]
        puts [format "Touch-up: %s not split, its buffer cost setup (slack through its driver %.1f to %.1f ps)" \
          $name [dict get $slack_before $name] $slack]
        continue
      }
    }
    set after [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    set input [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $buffer] {get_property $pin slew_max}]]
    puts [format "Touch-up: %d pins of %s at up to %.1f ps moved to %s (%s) at (%.1f, %.1f) um, now up to %.1f ps, buffer pins up to %.1f ps" \
      [llength $pins] $name $worst [get_full_name $buffer] $cell $x $y $after $input]
    incr count
  }
  puts "Touch-up: $count slow nets split"
}
if {[info exists touchup_split_slew_ps]} {
  gated_step split {split_slow_nets $touchup_split_slew_ps $touchup_split_clock_slew_ps $touchup_split_buffer \
    $touchup_clock_buffer} [expr {[info exists ::touchup_gate_each_split] ? "each" : ""}]
}

# Repair hold again where the steps above took it under the margin
if {[info exists touchup_slew_margin] || [info exists touchup_clock_slew_ps] || [info exists touchup_split_slew_ps]} {
  set hold_ps [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "Touch-up: hold WNS %.1f ps after the transition and clock steps" $hold_ps]
  if {$hold_ps < $touchup_hold_margin_ps} {
    gated_step hold_again {repair_timing -hold -hold_margin $touchup_hold_margin_ps -max_buffer_percent 2} worst
  }
}

# Legalize only new and resized cells
legalize_changed_cells $placed_before

# Route again the new nets, the nets whose pins changed and the nets on a new, resized or moved cell
set changed_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_of $inst]} continue
  incr changed_cells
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
# Route again the nets that the previous stage's router left with a violation
set report [open $build_dir/${touchup_from}_drc.rpt]
set lines [split [read $report] \n]
close $report
foreach line $lines {
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "${touchup_from}_drc.rpt names net $name, which the block does not hold"
    }
    if {![$net isSpecial]} {
      puts "Touch-up: net $name had a router violation, routed again"
      dict set touched $name $net
    }
  }
}
# The repair takes the wires off the nets that it changes; any left on a touched net go too.
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Touch-up: $changed_cells new, resized or moved cells; [dict size $touched] nets to route again ($destroyed still had wires)"
set nets_rerouted [dict size $touched]
source $flow_dir/lib/touchup_route.tcl
