# Clock trunk of a level with hardened blocks (sourced by cts.tcl)

# Buffer the trunk from the port's buffer to the tree
# The tree builder stands the top of its tree among the registers, far from the clock port at the die's edge, and the
# constraints hold every pin on a clock path to their clock limit. The loads of the port buffer's net, but for the
# lanes' feed, which keeps its own buffers, move to a trunk buffer halfway between the net's driver and their centre;
# while any pin of the trunk reads over the trunk's aim, the net that holds it is halved the same way. Every load of
# the tree keeps one depth, and each trunk net but the last has one load, the next trunk buffer. Returns the trunk's
# nets from the port on.
proc buffer_clock_trunk {net skip aim_ps buffer_cell limit} {
  global flow_dir level
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set trunk [list $net]
  set slow $net
  set count 0
  while 1 {
    if {$count >= $limit} {
      error [format "the clock trunk still reads %.1f ps after %d buffers, over its aim of %.1f ps" \
        $worst_slew $count $aim_ps]
    }
    set loads [lmap iterm [$slow getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ni $skip ? $iterm : [continue]}}]
    lassign [pin_centre [$slow getFirstOutput]] dx dy
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [pin_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_$count]
    set half [odb::dbNet_create $block clk_trunk_$count]
    $half setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $half
    }
    [$buffer findITerm A] connect $slow
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    $buffer setPlacementStatus PLACED
    set trunk [linsert $trunk [expr {[lsearch -exact $trunk $slow] + 1}] $half]
    puts [format "Clock trunk: %d loads of %s moved to %s at (%.1f, %.1f) um" [llength $loads] [$slow getName] \
      [$buffer getName] [microns [expr {($dx + $cx) / 2}]] [microns [expr {($dy + $cy) / 2}]]]
    incr count

    # Time the trunk
    read_checked_sdc $flow_dir/$level/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set worst_slew 0.0
    foreach trunk_net $trunk {
      foreach iterm [$trunk_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $skip} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        puts [format "Clock trunk: %s at %.1f ps on %s" $name $slew [$trunk_net getName]]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set slow $trunk_net
        }
      }
    }
    if {$worst_slew <= $aim_ps} break
  }
  puts [format "Clock trunk: %d buffers, worst pin %.1f ps" $count $worst_slew]
  global_connect
  return $trunk
}
