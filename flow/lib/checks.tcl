# Stage checks

# Read constraints, stopping on a name that matches nothing
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::unchecked_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
# An endpoint that only a set_max_delay reaches counts as constrained, as sign-off counts it.
# CHECKS_STRICT=0 reports the rest and goes on, for trial runs.
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  }
  set missing [expr {[info exists ::missing_views] && [llength $::missing_views]}]
  set open {}
  set skipped 0
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "*endpoint*" $name]} continue
    set pins {}
    if {![string match "Warning*" $name]} {
      set pins [get_pins -quiet $name]
    }
    if {[llength $pins]} {
      with_output_to_variable path {
        report_checks -to $pins -format end
      }
      if {[regexp {MET|VIOLATED} $path]} continue
    } elseif {![string match "Warning*" $name]} {
      set pins [get_ports -quiet $name]
    }

    # Skip an endpoint whose every path starts at a block without a view
    # Those paths have no arrival until the view is read. make builds the lane's view before the top's placement (CI
    # from its own placed lane), so only a session started by hand without it skips any, and the early sign-off of
    # the top judges them with the view.
    if {$missing && [llength $pins]} {
      set starts [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled]
      set untimed 0
      foreach start $starts {
        if {![get_property $start is_port] && ![llength [get_lib_cells -quiet */[get_property [get_cells -of_objects $start] ref_name]]]} {
          incr untimed
        }
      }
      if {$untimed && $untimed == [llength $starts]} {
        incr skipped
        continue
      }
    }
    lappend open $name
  }
  if {$skipped} {
    puts "Note: $skipped endpoints are not checked here, since every path to them starts at a block whose view is missing ([join $::missing_views {, }])"
  }
  if {[llength $open]} {
    puts "Unconstrained or unclocked: [join [lrange $open 0 19] {, }][expr {[llength $open] > 20 ? " and [expr {[llength $open] - 20}] more" : ""}]"
    if {![info exists ::env(CHECKS_STRICT)] || $::env(CHECKS_STRICT)} {
      error "timing setup is not clean"
    }
    puts "Note: going on, since CHECKS_STRICT is 0"
    return
  }
  puts "Constraints: every [expr {$skipped ? "other " : ""}]endpoint is constrained"
}

# Stop on a macro that is unplaced, off the grid, rotated or overlapping
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is rotated ([$inst getOrient])"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
        error "macro $name overlaps another"
      }
    }
    lappend boxes $box
  }
  puts "Macros: [llength $boxes] fixed, on the grid and apart"
}

# Stop on a supply pin without a net or an instance off the grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $::build_dir grid_$net.rpt]
  }
  puts "Supplies: every supply pin is on the grid"
}
