# Threshold swap on the routed wires: the last setup and transition misses mended by the cells' threshold flavour alone
#
# The kit's RVT, LVT and SLVT cells of one name share their outline and pin shapes and differ only in the threshold
# layer, so a swap changes no wire: the stage times the last round's extracted parasitics exactly, before and after,
# and routes nothing. Every earlier closing step that mends setup or transitions changes wires and is timed on
# placement estimates until its route: on stepping B's lane the touch-up's split buffers read +3.1 ps before their
# route and failed by 12.8 ps after it. This stage comes after the last routed round and takes what is left.
#
# A swap goes one flavour faster (R to L, L to SL) and is kept only if it gains what it was made for, the worst setup
# slack through every net that feeds the cell stays at or above its old figure or the aim, and the worst hold slack
# through the cell stays at or above its old figure or the hold margin. Registers, clock cells and memories keep their
# flavour: the clock tree is frozen in stepping B, and a faster register is a hold risk on every path it launches.
#
# Environment: LEVEL, SWAP_FROM (the round whose database and _after.spef are read), SWAP_TO (the saved stage), and
# SWAP_STEPPING=b for stepping B's folder and constraints.

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/route.tcl

set swap_from $::env(SWAP_FROM)
set swap_to $::env(SWAP_TO)
set swap_sdc func.sdc
set swap_hold_margin_ps $touchup_hold_margin_ps
if {[info exists ::env(SWAP_STEPPING)] && $::env(SWAP_STEPPING) eq "b"} {
  source $flow_dir/$level/eco_b.tcl
  set build_dir ${build_root}/${level}_b
  set swap_sdc func_b.sdc
  set swap_hold_margin_ps $eco_b_hold_margin_ps
}
# Endpoints under the touch-up's setup margin are mended (ps)
set swap_setup_aim_ps $touchup_setup_margin_ps
# The stage stops taking SLVT cells at this share of the cells (percent), well inside the specification's quarter
set swap_slvt_bound_pct 10.0

# Open the round and time its extracted wires, with the constraints read on the extracted clock wires so that the
# port budgets count from the same register as in sign-off. No placement estimate is started, so no swap can take a
# net's parasitics from the file to an estimate.
read_db $build_dir/$swap_from.odb
read_corner_views {SS FF}
set_flow_rules
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${swap_from}_after.spef
}
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/$swap_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Cells are named as the database names them, which keeps the escapes of bus brackets that the timer's names drop
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Figures (ps)
proc hold_figures {} {
  return [list [expr {[sta::worst_slack_scene [sta::find_scene SS] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene FF] min] * 1e12}]]
}
proc slack_of {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}
proc slow_data_pins {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report \n] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
proc cell_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
proc state {label} {
  lassign [setup_figures] wns tns
  lassign [hold_figures] hold_ss hold_ff
  set slow [llength [slow_data_pins]]
  puts [format "Threshold swap %s: setup WNS %.1f ps, TNS %.1f ps; hold %.1f ps at SS, %.1f ps at FF; %d pins over their transition limit" \
    $label $wns $tns $hold_ss $hold_ff $slow]
  return [dict create wns_ps $wns tns_ps $tns hold_SS_ps $hold_ss hold_FF_ps $hold_ff slow_pins $slow]
}

# The next faster flavour of a cell, or "" at SLVT, for a combinational cell or buffer outside the clock tree
proc faster_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [dict exists $::registers [$inst getName]]} {
    return ""
  }
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base flavor]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavor eq "R" ? "L" : "SL"}]]
  return [expr {$faster eq "NULL" ? "" : [$faster getName]}]
}

# Worst setup slack through each net that feeds a cell, by driver pin
proc feeding_slacks {cell} {
  set slacks [dict create]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set slacks [get_full_name $driver] [slack_of $driver max]
    }
  }
  return $slacks
}

# Try one swap; keep it if gain is true of the swapped cell and the guards hold
# gain is a script evaluated after the swap with the new figures, returning true if the swap gained.
set swapped [dict create]
set slvt_added 0
proc try_swap {inst gain} {
  global swapped swap_setup_aim_ps swap_hold_margin_ps slvt_added slvt_bound
  set faster [faster_master $inst]
  if {$faster eq ""} {
    return 0
  }
  if {[string match *_SL $faster] && $slvt_added >= $slvt_bound} {
    return 0
  }
  set cell [get_cells [$inst getName]]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set feeding [feeding_slacks $cell]
  set hold_before [tcl::mathfunc::min {*}[lmap pin $output {slack_of $pin min}]]
  set old [[$inst getMaster] getName]
  replace_cell $cell $faster
  set kept [uplevel 1 [list expr $gain]]
  if {$kept} {
    dict for {driver slack} $feeding {
      if {[slack_of [get_pins $driver] max] < min($slack, $swap_setup_aim_ps) - 0.1} {
        set kept 0
        break
      }
    }
  }
  if {$kept} {
    set hold_after [tcl::mathfunc::min {*}[lmap pin $output {slack_of $pin min}]]
    if {$hold_after < min($hold_before, $swap_hold_margin_ps) - 0.1} {
      set kept 0
    }
  }
  if {!$kept} {
    replace_cell $cell $old
    return 0
  }
  if {![dict exists $swapped [$inst getName]]} {
    dict set swapped [$inst getName] $old
  }
  if {[string match *_SL $faster]} {
    incr slvt_added
  }
  return 1
}

set before [state before]
lassign [cell_count] cells slvt_before
set slvt_bound [expr {int($swap_slvt_bound_pct / 100.0 * $cells) - $slvt_before}]
puts [format "Threshold swap: %d cells, %d SLVT (%.2f%%), at most %d more" $cells $slvt_before \
  [expr {100.0 * $slvt_before / $cells}] $slvt_bound]

# Setup: each endpoint under the aim, the cells on its worst path from the launch, as long as it stays under the aim
# Taken by name first, since a path end found before an edit crashes the timer once read after it
proc failing_paths {aim_ps} {
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $aim_ps] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      if {[get_property $pin direction] ne "output"} continue
      lappend cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    }
    lappend paths [list [get_full_name [get_property $end endpoint]] $cells]
  }
  return $paths
}
set setup_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set count 0
  set paths [failing_paths $swap_setup_aim_ps]
  foreach path $paths {
    lassign $path end_name cells
    set end [get_pins -quiet $end_name]
    if {$end eq ""} {
      set end [get_ports -quiet $end_name]
    }
    foreach name $cells {
      set slack [slack_of $end max]
      if {$slack >= $swap_setup_aim_ps} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      if {[try_swap $inst {[slack_of $end max] > $slack + 0.1}]} {
        incr count
      }
    }
  }
  lassign [setup_figures] wns tns
  puts [format "Threshold swap: setup pass %d, %d endpoints under %.1f ps, %d swaps, WNS %.1f ps, TNS %.1f ps" $pass \
    [llength $paths] $swap_setup_aim_ps $count $wns $tns]
  incr setup_swaps $count
  if {$count == 0} break
}

# Transition: the driver of each data pin over its limit, where a faster flavour brings the pin down
set slew_swaps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set count 0
  foreach name [slow_data_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[try_swap $inst {[get_property $pin slew_max] < $slew - 0.1}]} {
        incr count
      }
    }
  }
  puts "Threshold swap: transition pass $pass, $count swaps"
  incr slew_swaps $count
  if {$count == 0} break
}

# The whole stage is held to setup and hold: if it lost either, every swap goes back
set after [state after]
set lost [expr {[dict get $after wns_ps] < min([dict get $before wns_ps], $swap_setup_aim_ps) - 0.1
  || [dict get $after tns_ps] < [dict get $before tns_ps] - 0.1
  || [dict get $after hold_SS_ps] < min([dict get $before hold_SS_ps], $swap_hold_margin_ps) - 0.1
  || [dict get $after hold_FF_ps] < min([dict get $before hold_FF_ps], $swap_hold_margin_ps) - 0.1
  || [dict get $after slow_pins] > [dict get $before slow_pins]}]
if {$lost} {
  puts "Threshold swap: the stage lost setup, hold or transitions, every swap taken back"
  dict for {name master} $swapped {
    replace_cell [get_cells $name] $master
  }
  set swapped [dict create]
  set after [state "taken back"]
}

# The parasitics must still be the file's: read again, the figures must not move
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${swap_from}_after.spef
}
lassign [setup_figures] wns_again tns_again
if {abs($wns_again - [dict get $after wns_ps]) > 0.05 || abs($tns_again - [dict get $after tns_ps]) > 0.05} {
  error [format "the parasitics moved under the swaps: WNS %.2f ps read again as %.2f ps" [dict get $after wns_ps] \
    $wns_again]
}

# Record the swaps and save; the wires are the last round's, so its parasitics and route report serve this stage
set file [open $build_dir/${swap_to}_cells.txt w]
dict for {name master} $swapped {
  puts $file "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $file
save_stage $swap_to
file copy -force $build_dir/${swap_from}_after.spef $build_dir/${swap_to}_after.spef
file copy -force $build_dir/${swap_from}_drc.rpt $build_dir/${swap_to}_drc.rpt
lassign [cell_count] cells slvt_after
set figures [dict create level $level swaps [dict size $swapped] setup_swaps $setup_swaps slew_swaps $slew_swaps \
  slvt_pct [expr {100.0 * $slvt_after / $cells}]]
dict for {key value} $before {
  dict set figures before_$key $value
}
dict for {key value} $after {
  dict set figures $key $value
}
write_figures $swap_to $figures
