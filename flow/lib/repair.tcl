# Repair procedures of the closing stages

# Pins of a net, by instance and terminal name
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
}

# Setup WNS and TNS (ps)
proc setup_figures {} {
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
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    }
  }
  if {[llength $added]} {
    remove_buffers {*}$added
  }
  if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters]} {
    error "taking back a repair step left [llength [[ord::get_db_block] getInsts]] cells against [dict size $masters]"
  }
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
