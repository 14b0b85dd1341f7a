# Synthesis

yosys -import

set flow_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file normalize $flow_dir/../build]}]
set build_dir $build_root/$level
file mkdir $build_dir
source $flow_dir/$level/setup.tcl

set vt_flavors $synth_vt_flavors
set primary [lindex $vt_flavors 0]
set vt_names {R RVT L LVT SL SLVT}

# Read cells and memories as black boxes
set libs {}
foreach flavor $vt_flavors {
  set vt [dict get $vt_names $flavor]
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $primary]_SS_nldm_220123.lib
foreach memory $memories {
  lappend libs $lib_dir/$memory.lib
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --top $design --compat=vcs --ignore-assertions]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# Strip parameters from hardened blocks, since their views have none
# The RTL reader copies the block's local parameters onto each black-box instance.
foreach module $synth_blackboxes {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
      dict set names $name 1
    }
  }
  foreach name [dict keys $names] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $design

# Keep the registers that the RTL keeps as copies
# The RTL marks registers that each unit holds a copy of with (* keep *), but that keeps only the wire: the merge of
# equal cells still joins the registers behind it, so that one PE's copy drove all eight PEs' operand selects. The
# attribute goes on the register cells themselves, which the merge leaves alone.
yosys proc
yosys setattr -set keep 1 a:keep {%ci1:+[Q]} c:* %i

# Map to gates
synth -top $design -flatten -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Leave ungated the registers whose enable is an input port
# A gate's clock pin is the root of its branch of the tree, some 350 ps before the registers' mean arrival from which
# the port budgets count, so an enable straight from a port misses the gate's setup however the port is buffered.
# Those registers keep their enable as a select on D, which the budget's mean arrival does cover.
tee -o $build_dir/synth_port_enables.txt select -list {i:*} {%co1:+[E]} {t:*} {%i}
dffunmap -ce-only {i:*} {%co1:+[E]} {t:*} {%i}

# Gate clocks of register banks with an enable
# The gate's test enable is tied here and moved to scan_en below, since clockgate can only tie it.
clockgate -pos ICGx1_ASAP7_75t_$primary ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_bank

# Keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# Map flops, then make every flop a scan flop
# SDFH has only QN, like DFFHQN, so the swap keeps the logic; SI loops to the flop's own QN until the chains are stitched.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4*
set scan_map [open $build_dir/scan_map.v w]
foreach drive {1 2 3} {
  puts $scan_map "module DFFHQNx${drive}_ASAP7_75t_$primary (input CLK, input D, output QN);"
  puts $scan_map "  SDFHx${drive}_ASAP7_75t_$primary _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(QN), .QN(QN));"
  puts $scan_map "endmodule"
}
close $scan_map
techmap -map $build_dir/scan_map.v
opt

# Tie test enables to scan_en
yosys cd $design
foreach cell [tee -q -s result.string select -list t:SDFH* t:ICG*] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd

# Map logic
setundef -zero
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.898"
close $constraints
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $synth_period_ps -constr $build_dir/abc.constr]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach cell $synth_dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y

# Check and report
tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noexpr -nohex -nodec -noattr $build_dir/synth.v
