# Clock trunk and block feeds of a level with hardened blocks (sourced by cts.tcl)

# Time the whole design on placement estimates after netlist edits
# After buffers are added by odb, an update of the timing reads some of their pins' slews from before the edit: the
# trunk of the clean build of 1554d54 read 12.6 ps on the tree's root input, which its global route read at 44.1 ps
# and its own placement estimates at 51.0 ps.
proc time_placed_clock {} {
  global flow_dir level
  read_checked_sdc $flow_dir/$level/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing_cmd 1
}

# Centre of a list of pins (database units)
proc loads_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Group the loads of a net by place
# A load joins the first group whose first load lies within reach (Manhattan); each group is a list of loads.
proc group_loads_by_place {loads reach} {
  set groups {}
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    set placed 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [pin_centre [lindex $groups $g 0]] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $reach} {
        lset groups $g end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $iterm] }
  }
  return $groups
}

# Buffer the trunk from the port's buffer to the tree
# The tree builder stands the top of its tree among the registers, far from the clock port at the die's edge, and the
# constraints hold every pin on a clock path to their clock limit. The loads of the port buffer's net, but for the
# lanes' feed, which keeps its own buffers, move to the trunk's head buffer beside the port's buffer. The head's loads
# are grouped by place, and each group gets a branch of buffers spaced evenly between the head and the group's centre,
# the same number on every branch, so that every load of the tree keeps one depth. The branches start with no buffer
# and take one more each, until every pin of the trunk reads within the aim at SS on placement estimates.
# Returns the head buffer.
proc buffer_clock_trunk {net skip aim_ps buffer_cell limit group_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ni $skip ? $iterm : [continue]}}]
  lassign [pin_centre [$net getFirstOutput]] dx dy
  lassign [loads_centre $loads] cx cy

  # The head stands 5 um from the port's buffer towards the loads' centre.
  set distance [expr {max(abs($cx - $dx) + abs($cy - $dy), 1)}]
  set share [expr {min(1.0, [dbu 5.0] / double($distance))}]
  set head [odb::dbInst_create $block $master clkbuf_trunk_head]
  set head_net [odb::dbNet_create $block clk_trunk_head]
  $head_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $head_net
  }
  [$head findITerm A] connect $net
  [$head findITerm Y] connect $head_net
  set hx [expr {round($dx + $share * ($cx - $dx))}]
  set hy [expr {round($dy + $share * ($cy - $dy))}]
  $head setLocation $hx $hy
  $head setPlacementStatus PLACED
  set groups [group_loads_by_place $loads [dbu $group_um]]
  puts [format "Clock trunk: head %s at (%.1f, %.1f) um, %d loads in %d groups" [$head getName] [microns $hx] \
    [microns $hy] [llength $loads] [llength $groups]]

  set depth 0
  while 1 {
    # Branches of depth buffers
    set buffers {}
    set nets [list $net $head_net]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      set group [lindex $groups $g]
      lassign [loads_centre $group] gx gy
      set feed $head_net
      for {set k 1} {$k <= $depth} {incr k} {
        set buffer [odb::dbInst_create $block $master clkbuf_trunk_${g}_$k]
        set branch [odb::dbNet_create $block clk_trunk_${g}_$k]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $branch
        set fraction [expr {double($k) / ($depth + 1)}]
        $buffer setLocation [expr {round($hx + $fraction * ($gx - $hx))}] [expr {round($hy + $fraction * ($gy - $hy))}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend nets $branch
        set feed $branch
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $feed
      }
    }

    # Time the trunk
    time_placed_clock
    set worst_slew 0.0
    set worst_pin ""
    foreach trunk_net $nets {
      foreach iterm [$trunk_net getITerms] {
        if {[$iterm getInst] in $skip} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $name
        }
      }
    }
    puts [format "Clock trunk: %d buffers a branch, worst pin %s at %.1f ps" $depth $worst_pin $worst_slew]
    if {$worst_slew <= $aim_ps} break
    if {$depth >= $limit} {
      error [format "the clock trunk still reads %.1f ps at %s with %d buffers a branch, over its aim of %.1f ps" \
        $worst_slew $worst_pin $depth $aim_ps]
    }

    # Take the branches back for one more buffer each
    foreach group $groups {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $head_net
      }
    }
    foreach buffer $buffers {
      set branch [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
    }
    incr depth
  }
  global_connect
  return $head
}

# Worst slew at SS among the pins of nets, on the last timing (ps); returns the slew and the pin's name
proc worst_net_slew {nets} {
  set worst_slew 0.0
  set worst_pin ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    }
  }
  return [list $worst_slew $worst_pin]
}

# Space the blocks' feed buffers between the column buffer and the blocks' buffers
# The column buffer, at the centre of the blocks' buffers, drives one feed buffer for each block, and each feed
# buffer the buffer beside its block's clock pin. Halfway along the straight line to each block's buffer, the column
# net spans four such half-ways: the routed top of the clean build of 1554d54 read its pins, the feed buffers' inputs,
# at 61.9 to 62.2 ps at SS, over the 60 ps clock limit, where the feed nets stayed within it. Each feed buffer now
# stands on the column buffer's line along the longer side of the way to its block's buffer, so that the feed buffers
# of blocks on one side of it stand together and the column net spans only their sides' ways, and the rest of each
# way belongs to its own feed net. The feed buffers stand at shares of that way from half down to the lowest, a step
# at a time, timed in full on placement estimates after each, until the column net and the feed nets read within the
# aim at SS; where no share meets it, they stand where the slower of the two reads least. Returns the share.
proc place_block_feeds {feeds share} {
  global feed_column_x feed_column_y
  foreach entry $feeds {
    lassign $entry feed feed_net tx ty
    set dx [expr {$tx - $feed_column_x}]
    set dy [expr {$ty - $feed_column_y}]
    if {abs($dy) >= abs($dx)} {
      $feed setLocation $feed_column_x [expr {round($feed_column_y + $share * $dy)}]
    } else {
      $feed setLocation [expr {round($feed_column_x + $share * $dx)}] $feed_column_y
    }
  }
}
proc space_block_feeds {column_buffer aim_ps step lowest} {
  global feed_column_x feed_column_y
  set column_net [[$column_buffer findITerm Y] getNet]
  lassign [$column_buffer getLocation] feed_column_x feed_column_y
  set feeds {}
  foreach iterm [$column_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set feed [$iterm getInst]
    set feed_net [[$feed findITerm Y] getNet]
    set target ""
    foreach load [$feed_net getITerms] {
      if {[$load isInputSignal]} {
        set target [$load getInst]
      }
    }
    lassign [$target getLocation] tx ty
    lappend feeds [list $feed $feed_net $tx $ty]
  }
  set best_share ""
  set best_slew 0.0
  for {set share 0.5} {$share >= $lowest - 1e-9} {set share [expr {$share - $step}]} {
    place_block_feeds $feeds $share
    time_placed_clock
    lassign [worst_net_slew [list $column_net]] column_slew column_pin
    lassign [worst_net_slew [lmap entry $feeds {lindex $entry 1}]] feed_slew feed_pin
    puts [format "Block feeds at %.2f of the way: column net %.1f ps at %s, feed nets %.1f ps at %s" $share \
      $column_slew $column_pin $feed_slew $feed_pin]
    set slew [expr {max($column_slew, $feed_slew)}]
    # The column net speeds up and the feed nets slow down as the share falls, so the slower of the two reads least
    # where they cross.
    if {$best_share ne "" && $slew > $best_slew} break
    set best_share $share
    set best_slew $slew
    if {$slew <= $aim_ps} break
  }
  if {$best_share != $share} {
    place_block_feeds $feeds $best_share
    puts [format "Block feeds back at %.2f of the way, where the slower net read %.1f ps" $best_share $best_slew]
  }
  return $best_share
}
