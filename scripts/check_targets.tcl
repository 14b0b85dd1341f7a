# Target measurements

set root_dir [file normalize [file dirname [info script]]/..]
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
source $root_dir/scripts/tool_session.tcl

# Open the database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc microns {dbu} {
  return [expr {double($dbu) / $::unit}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc measured {name args} {
  puts "measured $name $args"
}

if {$::env(CHECK_GEOMETRY)} {
  puts "measuring areas and cell counts"

  # Sort the instances
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set lane_area 0
  set memory_area 0
  set cell_area 0
  set logic_cells 0
  set slvt_cells 0
  set hold_area 0
  set hold_buffers 0
  set lanes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "pdd_lane"} {
      set lane_area [expr {$lane_area + [area_of $master]}]
      lappend lanes $inst
      continue
    }
    if {[$master isBlock]} {
      set memory_area [expr {$memory_area + [area_of $master]}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr logic_cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
    # Take hold buffers by the name that repair_timing -hold gives them
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + [area_of $master]}]
    }
  }
  measured utilization core_um2 $core_area lanes_um2 $lane_area memories_um2 $memory_area cells_um2 $cell_area
  measured slvt cells $logic_cells slvt $slvt_cells
  measured hold_buffers count $hold_buffers area_um2 $hold_area cells_um2 $cell_area

  # Measure the gaps around each lane
  # A stacked pair shares a vertical channel, and the column starts at the first row of the top's own cells.
  if {$level eq "pdd_top"} {
    puts "measuring lane channels"
    measured lanes count [llength $lanes]
    foreach lane $lanes {
      set box [$lane getBBox]
      set facing [expr {[$lane getOrient] eq "MY" ? "west" : "east"}]
      set stacked ""
      foreach other $lanes {
        if {$other eq $lane} continue
        set obox [$other getBBox]
        if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
        if {[$obox yMin] >= [$box yMax]} {
          set gap [microns [expr {[$obox yMin] - [$box yMax]}]]
          if {$stacked eq "" || $gap < [lindex $stacked 1]} {
            set stacked [list [$other getName] $gap]
          }
        }
      }
      if {$stacked ne ""} {
        measured channel from [$lane getName] to [lindex $stacked 0] um [lindex $stacked 1]
      }
      set nearest ""
      foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} continue
        if {$facing eq "east" && [$rbox xMin] >= [$box xMax]} {
          set gap [microns [expr {[$rbox xMin] - [$box xMax]}]]
        } elseif {$facing eq "west" && [$rbox xMax] <= [$box xMin]} {
          set gap [microns [expr {[$box xMin] - [$rbox xMax]}]]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
      if {$nearest eq ""} {
        set nearest none
      }
      measured channel from [$lane getName] to column um $nearest
    }
  }

  # Record the pin order that the flow asks for
  # The flow's own pin script is read with a stand-in for place_edge_pins, so that it lists the order and moves nothing.
  puts "measuring pins"
  set build_root $root_dir/build
  # Keep this session's corner, which the top's settings reuse as a loop variable
  set session_corner $corner
  source $root_dir/flow/$level/setup.tcl
  source $root_dir/flow/lib/objects.tcl
  set corner $session_corner
  if {$level eq "pdd_top"} {
    set column_west 0
    set column_east inf
    foreach lane $lanes {
      if {[$lane getOrient] eq "R0"} {
        set column_west [expr {max($column_west, [[$lane getBBox] xMax])}]
      } else {
        set column_east [expr {min($column_east, [[$lane getBBox] xMin])}]
      }
    }
    set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
    set column_width [microns [expr {$column_east - $column_west}]]
  }
  set group 0
  proc place_edge_pins {names edge layers from to {length 0.5}} {
    global group
    incr group
    puts "group $group $edge [join $layers ,]"
    foreach name $names {
      puts "wanted $group $name"
    }
  }
  source $root_dir/flow/$level/pins.tcl

  # Report where each pin is
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edges {}
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts "pin [$bterm getName] [[$box getTechLayer] getName] [join [concat $edges none] ,] $x $y"
        set placed 1
      }
    }
    if {!$placed} {
      puts "pin [$bterm getName] none none 0 0"
    }
  }
}

# Read the timing views of one corner
if {$corner ne ""} {
  puts "reading $corner timing views"
  read_corner_libraries $corner
  if {$level eq "pdd_top"} {
    set lane_lib $::env(CHECK_LANE_BUILD)/pdd_lane_$corner.lib
    if {[file exists $lane_lib]} {
      read_liberty $lane_lib
    } else {
      puts "note: $lane_lib is missing, so the lanes are black boxes here"
    }
  }

  # Propagate the clock over extracted or estimated wires
  # Clock wires are charged at M5, as in the flow, since the tree is built there.
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    measured parasitics source spef
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    measured parasitics source placement
  }

  # Find the registers on port paths
  # Leave out scan_en, which case analysis holds in this mode.
  # Clock gates, memories and lanes are no registers here.
  puts "tracing port paths at $corner"
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set blocks [[$inst getMaster] getName] 1
    }
  }
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[dict exists $blocks [get_property $cell ref_name]]} continue
    dict set flops [get_full_name $cell] $cell
  }
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set port_flops {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $name]} {
      dict set port_flops $name input
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flops $name]} {
      dict set port_flops $name [expr {[dict exists $port_flops $name] ? "both" : "output"}]
    }
  }

  # Take each clock arrival midway between early and late, which cancels the derates
  proc arrival {cell} {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_register_clock]} continue
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || $late eq ""} {
        return ""
      }
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  set total 0.0
  set counted 0
  dict for {name cell} $flops {
    set time [arrival $cell]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr counted
    }
  }
  measured all_registers corner $corner count $counted mean_ps [expr {$counted ? $total / $counted : "none"}]
  set unclocked 0
  dict for {name side} $port_flops {
    set time [arrival [dict get $flops $name]]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    puts "arrival $corner $side $time $name"
  }
  measured port_registers corner $corner count [dict size $port_flops] unclocked $unclocked
  set tree_buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr tree_buffers
    }
  }
  set period [get_property [get_clocks core_clk] period]
  measured clock corner $corner period_ps $period tree_buffers $tree_buffers

  # Count the pins over the transition limits, clock pins apart
  # A clock pin is one that the timer traces into the clock network. Every other pin, ports and macro pins among
  # them, counts as data.
  if {$::env(CHECK_TRANSITION) ne ""} {
    puts "measuring transitions at $corner"
    lassign $::env(CHECK_TRANSITION) slew_limit(data) slew_limit(clock)
    foreach kind {data clock} {
      set slew_pins($kind) 0
      set slew_worst($kind) 0.0
      set slew_over($kind) {}
    }
    set port_pins [lmap port [get_ports *] {sta::get_port_pin $port}]
    foreach pin [concat $port_pins [get_pins -hierarchical *]] {
      set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
      set slew [get_property $pin slew_max]
      incr slew_pins($kind)
      set slew_worst($kind) [expr {max($slew_worst($kind), $slew)}]
      if {$slew > $slew_limit($kind)} {
        lappend slew_over($kind) [list $slew [get_full_name $pin]]
      }
    }
    foreach kind {data clock} {
      measured transition_$kind corner $corner limit_ps $slew_limit($kind) pins $slew_pins($kind) \
        over [llength $slew_over($kind)] worst_ps $slew_worst($kind)
      foreach entry [lrange [lsort -real -decreasing -index 0 $slew_over($kind)] 0 19] {
        puts "slow $kind [format %.1f [lindex $entry 0]] [lindex $entry 1]"
      }
    }
  }
}

puts "measurements done"
