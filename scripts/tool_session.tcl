# Timing session procedures

proc phase {name} {
  puts "phase $name"
  flush stdout
}

proc stop {name message} {
  puts "failed $name: [string map {\n { }} $message]"
  exit 1
}

# Read the cell libraries and memories of one corner
# A copy command, when given, takes each register library and its threshold voltage and returns the file to read.
proc read_corner_libraries {corner {copy ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    set registers $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {$copy ne ""} {
      set registers [{*}$copy $registers $vt]
    }
    read_liberty $registers
  }
  foreach memory {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$memory.lib
  }
}

# Annotate a level's parasitics, and the lane's once for each lane instance
proc read_parasitics {spef lanes lane_spef} {
  if {[catch {
    read_spef $spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  } message]} {
    stop parasitics $message
  }
}

# Count the loaded drivers without parasitics
# A driver whose net has no load needs none, so only loaded nets count, partly annotated ones among them. Returns
# that count, the report's two totals and a listing of every driver named.
proc count_unannotated {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop annotation "no annotation summary"
  }
  set loaded 0
  set listing {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "whole"}]
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue

    # Take a partly annotated driver as loaded, and skip the load pins listed under it
    if {$section eq "partial"} {
      if {[string match "  *" $line]} {
        lappend listing "  $name has no parasitics"
      } else {
        incr loaded
        lappend listing "$name is partly annotated"
      }
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      incr loaded
      lappend listing "$name (not found, counted as loaded)"
      continue
    }
    set loads 0
    foreach other [get_fanout -from $pin -pin_levels 1 -flat] {
      if {$other ne $pin} {
        incr loads
      }
    }
    if {$loads} {
      incr loaded
      lappend listing "$name drives $loads pins"
    } else {
      lappend listing "$name drives nothing"
    }
  }
  return [list $loaded $whole $partial $listing]
}
