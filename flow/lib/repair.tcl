# Repair procedures of the closing stages

# Pins of a net, by instance and terminal name
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# The clock-path transition limit that a level's constraints set (ps)
proc clock_path_limit {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s} $text -> limit]} {
    error "$sdc sets no clock-path transition limit"
  }
  return $limit
}

# Pins that the timer traces into the clock network, over a transition limit, with their slews (ps)
# report_check_types -max_slew lists no pin against set_max_transition -clock_path: on the lane's tree stage of the
# clean build of 3ea8428, with the clock-path limit set to 30 ps, it listed none of the 2,428 clock-network pins over
# it.
proc clock_pins_over {limit_ps} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

# Setup WNS and TNS (ps)
# Time the whole design first: after cell swaps the incremental figures can be stale (the lane's B swap read WNS
# -653.5 ps where no path failed, and +3.5 ps once timed again).
proc setup_figures {} {
  sta::find_timing_cmd 1
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Cells by name with their masters
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Take a repair step back: remove its new cells and give resized cells their old masters
proc take_back_step {masters} {
  set block [ord::get_db_block]
  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    }
  }
  foreach name $added {
    remove_added_buffer [$block findInst $name]
  }
  if {[llength [$block getInsts]] != [dict size $masters]} {
    error "taking back a repair step left [llength [$block getInsts]] cells against [dict size $masters]"
  }
}

# Remove a buffer that a repair step added, putting its loads back on its input net
# The resizer's remove_buffers asks the global router to merge the routes of the buffer's two nets, and a buffer added
# since the last global route has none, so the touch-up stopped with GRT-0703 when it took back its hold step (lane,
# clean build of 7f665a5). The database edit leaves the driver's net as it was before the step, and the incremental
# route sees only a net whose pins changed. A buffer that drives a block pin is left to remove_buffers.
proc remove_added_buffer {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a buffer, so its repair step cannot be taken back"
  }
  set source_net [[lindex $inputs 0] getNet]
  set load_net [[lindex $outputs 0] getNet]
  if {$source_net eq "NULL" || $load_net eq "NULL" || [llength [$load_net getBTerms]]} {
    remove_buffers [$inst getName]
    return
  }
  foreach iterm [$load_net getITerms] {
    if {[[$iterm getInst] getName] ne [$inst getName]} {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  [lindex $inputs 0] disconnect
  [lindex $outputs 0] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $load_net
}

# Worst transition on a net (s)
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Centre of a pin (um)
proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Route in detail, taking the wires off a net whose pin the router finds no access to, and routing again
# An incremental detailed route on a routed block can stop with DRT-1231 (a pin without an access point): stepping B's
# lane ECO stopped so twice on nets that it had not touched, and the top's first touch-up round of the clean build of
# 5377933 once (u_ingress.load_last[7]/D). The named pin's net loses its wires. With on_unreachable given, that command
# is called with the pin (the touch-up saves its database and ends, to route in a fresh session: touchup_route.tcl);
# without it the route runs again in the same session, up to three times. Both times the route went on in the same
# session, it ended with violations that no pass cleared (809 in B's lane trial, 274 at the top). The router's
# messages are copied into a string, since the log file did not yet hold the message when it was read.
proc route_in_detail {drc_report iterations label {on_unreachable {}}} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $iterations} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$attempt > 3 || ![string match "*DRT-1231*" $message] || ![llength $found]} {
      error $message
    }
    set pin [lindex $found end]
    set inst [$block findInst [string range $pin 0 [string last / $pin]-1]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} [string range $pin 0 [string last / $pin]-1]]]
    }
    set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $on_unreachable]} {
      puts "$label: route stopped on $pin, net [$net getName] without wires"
      {*}$on_unreachable $pin
      error "$label: $on_unreachable returned"
    }
    puts "$label: route stopped on $pin, net [$net getName] routed again"
  }
}
