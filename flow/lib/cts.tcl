# Clock tree and repair

source [file dirname [info script]]/setup.tcl
source $flow_dir/lib/objects.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/lib/skew.tcl
open_stage placed
set block [ord::get_db_block]

# Buffer the clock port where it enters
# The port's driver would otherwise see the whole trunk, and its slew would break the clock transition limit.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_port_buffer] clkbuf_port]
set root_net [odb::dbNet_create $block clk_port_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
global_connect

# Take the memories off the tree builder's macro tree
# It would clock them apart from the registers that they talk to, so they join the register tree after it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend memory_pins $pin
  $pin disconnect
}

# Take the hardened blocks off the tree builder too
# Their own trees are already built, so they are fed early from the port's buffer and the rest of the tree is delayed to match.
set block_pins {}
foreach {master pin_name} $block_clock_pins {
  foreach inst [instances_of $master] {
    set pin [$inst findITerm $pin_name]
    lappend block_pins $pin
    $pin disconnect
  }
}

# Size each clock gate to its load
# A gate that drives few registers directly gets no buffer below it, and an x1 gate breaks the clock slew limit there.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  set size [expr {$sinks > 24 ? "x4" : $sinks > 8 ? "x3" : "x2"}]
  regsub {x[0-9]+_} [$master getName] "${size}_" name
  $inst swapMaster [[ord::get_db] findMaster $name]
}
detailed_placement

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter \
  -balance_levels -apply_ndr none

# Buffer long clock wires
# Without it, 36 lane clock pins read over 60 ps at TT (89 ps on a 13-register leaf driven by a BUFx12f).
repair_clock_nets

# Stand each leaf buffer among its registers
# The legalizer can leave a leaf buffer far from the registers that it drives: at the top, a 13-register leaf stood
# 70 um from its registers, and its far register read 146 ps of clock transition at TT against 60 ps. A leaf whose
# registers' centre lies further than the reach is moved there, with its dummy load, and the one wire from its
# parent, which a larger buffer drives, grows instead.
proc centre_leaf_buffers {reach_um} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set loads {}
    set leaf 1
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if {[string match clkload* [$sink getName]]} {
        lappend loads $sink
        continue
      }
      if {[string match BUF* $name] || [string match INV* $name]} {
        set leaf 0
        break
      }
      lassign [$sink getLocation] sx sy
      set sum_x [expr {$sum_x + $sx}]
      set sum_y [expr {$sum_y + $sy}]
      incr count
    }
    if {!$leaf || $count == 0} continue
    lassign [$inst getLocation] x y
    set cx [expr {round($sum_x / $count)}]
    set cy [expr {round($sum_y / $count)}]
    if {abs($cx - $x) + abs($cy - $y) <= [dbu $reach_um]} continue
    puts [format "Leaf %s moved %.1f um to its %d registers" [$inst getName] [microns [expr {abs($cx - $x) + abs($cy - $y)}]] $count]
    $inst setLocation $cx $cy
    foreach load $loads {
      $load setLocation $cx $cy
    }
    incr moved
  }
  puts "Leaf buffers moved: $moved"
}
centre_leaf_buffers $cts_leaf_reach_um

# Give the registers on an inner tree net a leaf buffer of their own
# The tree builder hangs some registers straight on a net that also drives buffers. They then come one stage before
# their neighbours and read that net's long wire: in the lane's third pass, registers on an inner net of a gate's tree
# (11 loads on a BUFx12f) read 78.6 ps of clock transition at TT against 60 ps. A buffer at their centre, fed from
# that net, puts them at leaf depth beside the rest.
proc buffer_inner_tree_registers {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_name] && ![string match ICG* $driver_name]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      set name [[$inst getMaster] getName]
      if {[string match BUF* $name] || [string match INV* $name]} {
        incr buffers
      } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        }
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $registers]
    set buffer [odb::dbInst_create $block $master clkbuf_inner_$count]
    set leaf [odb::dbNet_create $block clk_inner_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$sum_x / $n}] [expr {$sum_y / $n}]
    $buffer setPlacementStatus PLACED
    incr count
    incr moved $n
  }
  puts "Inner tree nets given a leaf buffer: $count, for $moved registers"
  return $count
}
buffer_inner_tree_registers $cts_memory_buffer
global_connect

# Find the leaf buffers that no clock gate feeds
# The memories are clocked every cycle, so they hang only on the free branches of the tree.
proc ungated {inst} {
  while {[$inst getName] ne "clkbuf_port"} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
# A leaf counts only when it drives registers and no gate, and no delay buffer drives it: a memory hung above a
# gate's leaf or on a balancing delay chain came up to 200 ps before the registers that talk to it.
proc register_leaf {inst} {
  set registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {[string match SDFH* $master]} {
      incr registers
    }
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  return [expr {$registers > 0 && $driver ne "NULL" && ![string match delaybuf* [[$driver getInst] getName]]}]
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [ungated $inst] && [register_leaf $inst]} {
    lappend leaf_buffers $inst
  }
}
puts "Free leaf buffers: [llength $leaf_buffers]"

# Hang each memory on the register tree one level above its leaves
# A buffer of its own beside the memory's clock pin gives about the leaf's arrival, a little early, which the memory's input hold needs.
# No feed net takes more than cts_memory_feed_limit memory buffers: in the lane's third pass the nearest free leaf was
# the same for most memories, and 13 loads on its feed net read 124 ps of transition at SS against 120 ps.
set count 0
set feed_loads [dict create]
foreach pin $memory_pins {
  set memory [$pin getInst]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance -1
  foreach leaf $leaf_buffers {
    set leaf_feed [[[$leaf findITerm A] getNet] getName]
    if {[dict exists $feed_loads $leaf_feed] && [dict get $feed_loads $leaf_feed] >= $cts_memory_feed_limit} continue
    lassign [$leaf getLocation] lx ly
    set d [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < 0 || $d < $distance} {
      set distance $d
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "no free leaf buffer is left for memory [$memory getName]"
  }
  set feed [[$best findITerm A] getNet]
  dict incr feed_loads [$feed getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_memory_buffer] clkbuf_memory_$count]
  set net [odb::dbNet_create $block clk_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Stand the buffer just outside the memory's keep-out, level with its clock pin.
  set mbox [$memory getBBox]
  set bx [expr {[$box xMin] <= [$mbox xMin] + [dbu 1.0] ? [$mbox xMin] - [dbu 2.0] - [[$buffer getMaster] getWidth] : [$mbox xMax] + [dbu 2.0]}]
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  puts "Memory [$memory getName]: clock from [$feed getName] by [$buffer getName], [format %.1f [microns $distance]] um from its leaf"
  incr count
}
global_connect
# Buffer the long feeds of memories far from a free leaf
# At the top, memories 200 um from their leaf read 759 ps of clock transition at SS without it.
repair_clock_nets

# Feed each block from a buffer beside its clock pin, driven straight from the port's buffer
set column_buffer {}
set lane_feed {}
if {[llength $block_pins]} {
  set column_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_column_buffer] clkbuf_blocks]
  set column_net [odb::dbNet_create $block clk_blocks]
  $column_net setSigType CLOCK
  [$column_buffer findITerm A] connect $root_net
  [$column_buffer findITerm Y] connect $column_net
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin $block_pins {
    set inst [$pin getInst]
    set box [$pin getBBox]
    set ibox [$inst getBBox]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_block_buffer] clkbuf_block_$count]
    set net [odb::dbNet_create $block clk_block_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $column_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # Stand the buffer just outside the block's edge, level with its clock pin.
    set near_west [expr {abs([$box xMin] - [$ibox xMin]) < abs([$box xMax] - [$ibox xMax])}]
    set bx [expr {$near_west ? [$ibox xMin] - [dbu 3.0] - [[$buffer getMaster] getWidth] : [$ibox xMax] + [dbu 3.0]}]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set sum_x [expr {$sum_x + $bx}]
    set sum_y [expr {$sum_y + $py}]
    incr count
  }
  $column_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $column_buffer setPlacementStatus PLACED
  global_connect
  # One buffer a side between the column buffer and the block buffers
  # The column buffer alone drove about 500 um of wire to the four block buffers, whose inputs read 221 ps at SS
  # against 120 ps. A buffer halfway to each block buffer splits that wire, with the same depth to every block.
  set count 0
  foreach iterm [$column_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set target [$iterm getInst]
    lassign [$target getLocation] tx ty
    lassign [$column_buffer getLocation] cx cy
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_block_buffer] clkbuf_feed_$count]
    set net [odb::dbNet_create $block clk_feed_$count]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $column_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {($tx + $cx) / 2}] [expr {($ty + $cy) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  # A buffer halfway between the port's buffer and the column buffer
  # The column buffer's input read 89 ps at SS at global route without it, at the end of the wire from the die's edge.
  set lane_feed [odb::dbInst_create $block [[ord::get_db] findMaster $cts_port_buffer] clkbuf_column]
  set lane_feed_net [odb::dbNet_create $block clk_column]
  $lane_feed_net setSigType CLOCK
  [$column_buffer findITerm A] disconnect
  [$column_buffer findITerm A] connect $lane_feed_net
  [$lane_feed findITerm A] connect $root_net
  [$lane_feed findITerm Y] connect $lane_feed_net
  lassign [$root getLocation] rx ry
  lassign [$column_buffer getLocation] cx cy
  $lane_feed setLocation [expr {($rx + $cx) / 2}] [expr {($ry + $cy) / 2}]
  $lane_feed setPlacementStatus PLACED
  global_connect
  source $flow_dir/lib/clock_trunk.tcl
  space_block_feeds $column_buffer $cts_feed_slew_aim_ps $cts_feed_step $cts_feed_lowest
}
detailed_placement

# Time the built tree and read the constraints again, so that port delays count from the mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_checked_sdc $flow_dir/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

# Split the clock nets whose loads read slow transitions
# The tree builder's leaf nets drive up to 15 buffers, and moving leaf buffers to their registers and hanging the
# memories on the leaves' feeds lengthens those nets. On the routed layouts of df1ec4f, 37 lane and 57 top clock-net
# pins read over 60 ps at TT (up to 108 and 116 ps), all buffer and gate pins inside the tree, which sign-off's
# clock-pin check, made at the sinks, does not see. A slow net's driver is first sized up its ladder: on the top's
# routed layout of 8fa718b, BUFx8 leaves and ICGx4 gates on the slowest nets read 62 to 80 ps at their own outputs.
# A net whose driver is at its ladder's top has its loads halved by place, and each half that spans more than the sink
# cluster's diameter is halved again, so that no group buffer drives a long wire: halving by the longer side alone
# left two BUFx12f with registers at both ends of a 170 um net there (83 and 143 ps at the far registers on this
# stage's estimates). Each group gets a buffer at its centre, so that every load of the net keeps the same depth; a group of
# one or two loads, and a net with one load, get their buffer halfway from the driver instead. It runs before the
# top's chain, which then balances the top's registers against the lanes. The port buffer's net, whose loads the
# chain sorts, and the lanes' feed stay as they are: a split on the feed put the lanes' clock 47 ps later and cost
# 56 ps of setup on lane outputs at the top.
proc stronger_clock_driver {master_name ladders} {
  foreach ladder $ladders {
    set index [lsearch -exact $ladder $master_name]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return ""
}
proc place_span {members} {
  set xs [lmap iterm $members {lindex [pin_centre $iterm] 0}]
  set ys [lmap iterm $members {lindex [pin_centre $iterm] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
proc halve_by_place {members diameter} {
  if {[llength $members] < 2} {
    return [list $members]
  }
  lassign [place_span $members] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $members {list $iterm [lindex [pin_centre $iterm] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set parts {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set part [lmap entry $part {lindex $entry 0}]
    lassign [place_span $part] width height
    if {[llength $part] >= 2 && $width + $height > $diameter} {
      lappend parts {*}[halve_by_place $part $diameter]
    } else {
      lappend parts $part
    }
  }
  return $parts
}
proc split_slow_clock_nets {aim_ps buffer_cell ladders diameter_um passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set diameter [dbu $diameter_um]
  set count 0
  set sized 0
  global flow_dir level
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # Read the constraints again before the estimate: without it, the nets that the last pass split kept no wire in
    # the estimate (each pin of a 172 um net read 15.2 ps, against 98.5 ps once read again), so a net left slow by a
    # split was never split again.
    read_checked_sdc $flow_dir/$level/func.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set split 0
    set sized_now 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
      if {[string match clkbuf_port [[[$net getFirstOutput] getInst] getName]]} continue
      if {[lsearch -glob {clkbuf_column clkbuf_blocks clkbuf_feed_* clkbuf_block_*} [[[$net getFirstOutput] getInst] getName]] >= 0} continue
      set sta_net [get_nets -quiet [$net getName]]
      if {$sta_net eq ""} continue
      set slow 0
      foreach pin [get_pins -quiet -of_objects $sta_net] {
        if {[get_property $pin slew_max] > $aim_ps} {
          set slow 1
          break
        }
      }
      if {!$slow} continue
      set driver [$net getFirstOutput]
      set stronger [stronger_clock_driver [[[$driver getInst] getMaster] getName] $ladders]
      if {$stronger ne ""} {
        puts "Clock driver [[$driver getInst] getName] of [$net getName] sized up to $stronger"
        [$driver getInst] swapMaster [[ord::get_db] findMaster $stronger]
        incr sized_now
        continue
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 0} continue
      lassign [pin_centre $driver] dx dy
      set groups {}
      foreach members [halve_by_place $loads $diameter] {
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
          lassign [pin_centre $iterm] x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        if {[llength $members] < 3} {
          set x [expr {($dx + $x) / 2}]
          set y [expr {($dy + $y) / 2}]
        }
        lappend groups [list $x $y $members]
      }
      foreach group $groups {
        lassign $group x y members
        set buffer [odb::dbInst_create $block $master clkbuf_group_$count]
        set branch [odb::dbNet_create $block clk_group_$count]
        $branch setSigType CLOCK
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
      }
      incr split
      puts "Split in pass $pass: [$net getName], [llength $loads] loads in [llength $groups] groups"
    }
    incr sized $sized_now
    puts "Slow clock nets in pass $pass: $sized_now drivers sized up, $split nets split"
    if {$split == 0 && $sized_now == 0} break
    global_connect
    detailed_placement
  }
  puts "Clock drivers sized up: $sized; clock group buffers: $count"
}
split_slow_clock_nets $cts_clock_slew_aim_ps $cts_root_buffer $cts_driver_ladders $cts_sink_cluster_diameter 10
global_connect
read_checked_sdc $flow_dir/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the top's own tree by the blocks' insertion delay
# A chain of buffers in front of the trunk's head brings the top's registers level with the registers inside the
# blocks, whose delay the blocks' timing views give as the clock tree path. The chain stands beside the head, so that
# its buffers drive only a short wire.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
if {[llength $block_pins]} {
  set insertion 0.0
  foreach {master pin_name} $block_clock_pins {
    set view [open [lindex [dict get $extra_libs SS] 0]]
    set text [read $view]
    close $view
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
      error "no clock tree path in the view of $master"
    }
  }
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_pins $pin
    }
  }
  set block_clock [get_pins [lmap pin $block_pins {concat [[$pin getInst] getName]/[[$pin getMTerm] getName]}]]
  set head [buffer_clock_trunk $root_net [list $lane_feed] $cts_trunk_slew_aim_ps $cts_port_buffer $cts_trunk_limit \
    $cts_trunk_group_um]
  # The chain goes in front of the trunk's head, which drives the trunk's branches as the trunk left them
  set chain_net [[$head findITerm A] getNet]
  set loads [list [$head findITerm A]]
  lassign [$head getLocation] chain_x chain_y
  set step 0
  while 1 {
    set block_registers [expr {[mean_arrival $block_clock] + $insertion}]
    set own_registers [mean_arrival $register_pins]
    puts [format "Chain of %d: top registers at %.1f ps, block registers at %.1f ps, aim %.1f ps earlier" $step \
      $own_registers $block_registers $cts_chain_offset_ps]
    if {$own_registers >= $block_registers - $cts_chain_offset_ps - $cts_chain_step_ps / 2 || $step >= $cts_chain_limit} break
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_chain_buffer] clkbuf_chain_$step]
    set net [odb::dbNet_create $block clk_chain_$step]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$chain_x + [dbu [expr {1.0 * $step}]]}] [expr {$chain_y - [dbu 1.08]}]
    $buffer setPlacementStatus PLACED
    set chain_net $net
    incr step
    estimate_parasitics -placement
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew
  report_tns
  report_wns
}

# Bring late port registers nearer the mean arrival
lift_late_port_registers $port_skew_limit_ps
estimate_parasitics -placement
# And delay early ones
delay_early_port_registers $port_skew_limit_ps [lindex $cts_buffers 0]
global_connect
# The buffers' insertion leaves the estimate inconsistent for the repair (EST-0104) until it is made again.
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup -repair_tns 100
# The margin is in the libraries' time unit (ps); a value in seconds would give no margin at all.
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose

# Report
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/cts_limits.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build_dir/cts_hold.rpt
write_figures cts [dict create \
  level $level \
  wns_ns [expr {[sta::worst_slack_cmd max] * 1e9}] \
  tns_ns [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  hold_wns_ns [expr {[sta::worst_slack_cmd min] * 1e9}] \
  hold_tns_ns [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
save_stage cts
