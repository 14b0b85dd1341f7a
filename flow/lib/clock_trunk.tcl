# Clock trunk of a level with hardened blocks (sourced by cts.tcl)

# Buffer the trunk from the port's buffer to the tree's root
# The tree builder stands its root buffer among the registers, and nothing after it reads the wire that reaches it
# from the die's edge: on the routed top of 161c4db, the root buffer's input (clkbuf_0_clk_port_root/A) read 78.5 ps
# at SS against the 60 ps that the constraints set on clock paths. While the far pin of a trunk net reads over the
# trunk's aim, the net is halved by a buffer at its midpoint; the lanes' feed, a load of the first trunk net, keeps its
# own buffers. Each trunk net then has one load, and the chain that delays the top's tree goes at the trunk's far end.
proc buffer_clock_trunk {net skip aim_ps buffer_cell limit} {
  global flow_dir level
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set trunk [list $net]
  set count 0
  while 1 {
    read_checked_sdc $flow_dir/$level/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set worst_slew 0.0
    set worst {}
    foreach trunk_net $trunk {
      foreach iterm [$trunk_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $skip} continue
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set slew [get_property [get_pins $name] slew_max]
        puts [format "Clock trunk: %s at %.1f ps on %s" $name $slew [$trunk_net getName]]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst [list $trunk_net $iterm]
        }
      }
    }
    if {$worst_slew <= $aim_ps} break
    if {$count >= $limit} {
      error [format "the clock trunk still reads %.1f ps after %d buffers, over its aim of %.1f ps" \
        $worst_slew $count $aim_ps]
    }
    lassign $worst slow_net load
    lassign [pin_centre [$slow_net getFirstOutput]] dx dy
    lassign [pin_centre $load] lx ly
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_$count]
    set half [odb::dbNet_create $block clk_trunk_$count]
    $half setSigType CLOCK
    $load disconnect
    $load connect $half
    [$buffer findITerm A] connect $slow_net
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $buffer setPlacementStatus PLACED
    lappend trunk $half
    puts [format "Clock trunk: %s/%s at %.1f ps, %s in the middle of %s" [[$load getInst] getName] \
      [[$load getMTerm] getName] $worst_slew \
      [$buffer getName] [$slow_net getName]]
    incr count
  }
  puts [format "Clock trunk: %d buffers, worst pin %.1f ps" $count $worst_slew]
  global_connect
  # The net that the chain takes: the one whose load is the tree's root
  foreach trunk_net $trunk {
    foreach iterm [$trunk_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $skip
          && ![string match clkbuf_trunk_* [[$iterm getInst] getName]]} {
        return $trunk_net
      }
    }
  }
  error "the clock trunk has lost the tree's root"
}
