# Block top routing settings

set min_clock_layer M4
# Leave some room on the lower layers, which the cells' pins and the rails crowd.
# The column carries every lane's ports, so the upper layers keep nearly all their tracks.
set route_adjustments {M2 0.4 M3 0.25 M4 0.2 M5 0.1 M6 0.1 M7 0.1}

# Lanes' port edges
# The router reached a lane pin from M7, ran inside the lane's outline along its edge and came down to M6 there, onto
# the lane's obstruction, and that short survived both routers in the third pass. M7 stays 1 um off the edge.
set block_edge_keepouts {pdd_lane M7 1.0}

# Keep going with any overflow left, so that a routed top can always be judged; the overflow is reported.
set route_allow_congestion 1
set route_repair_design 1
# The 44 um column needed 35 extra passes to clear its overflow after the clock tree.
set route_congestion_iterations 50
# Clock nets, and the 10% of nets with the worst slack, take the router's resistance costs
# The top's clock nets run up to 70 um along the column and detoured on M4 and M5: in the clean build of 4eb2bd0 the
# extracted wires before the post-route repair put 15 clock pins over 60 ps at SS (clkbuf_0__10498_/A 75.2 ps on 64 um
# of wire for 40 um between its pins, 40.9 ps on placement estimates). On the same tree, global route read 52 clock
# pins over 45 ps (worst 60.7 ps) without these costs and 5 (worst 47.4 ps, the column net clk_blocks and the
# chain's wire17064/A) with them, and its worst hold slack before repair went from -51.3 to -6.3 ps.
set route_critical_nets_percent 10
set detail_route_iterations 64
# The post-route repair's route stops after its optimization passes, before the router's passes on tiles, and the nets
# at any violation left are routed again in a fresh session (lib/eco.tcl): in the clean build of f2b30de (at 80ad184)
# one M3 spacing violation outlived passes 30 to 52, and pass 53, on stubborn tiles, had not ended after an hour.
set eco_route_iterations 50

# Fill
# Each threshold flavor needs fill of its own implant.
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# Post-route repair
# The design repair after the timing repair aims this far (percent) inside the transition limit, for the wires that
# the fresh route after it lengthens.
set eco_slew_margin 20

# Touch-up repair on the routed wires (ps)
set touchup_hold_margin_ps 5
# Setup is repaired to 20 ps, the lane views' largest measured difference from flat timing on a path into a lane: on
# the build of ba8be2d sign-off read +3.7 ps from scan_in[5] into lane 1's scan_in[1] pin (timed by the lane's view)
# and flat timing with the lanes' netlists and parasitics -7.7 ps (11.4 ps apart). Repaired to 12 ps on the same
# routed top (959e43f), sign-off read +12.6 ps from scan_in[4] into scan_in[0] and flat timing -0.4 ps (13.0 ps
# apart); path by path on the third pass, single paths into a lane were up to 17 ps optimistic at SS.
set touchup_setup_margin_ps 20
# Read the port budgets on the extracted clock wires, as sign-off does, size up the drivers of nets over the
# transition limit to 10% inside it, and give register clock pins over 58 ps at SS a buffer of their own, 2 ps inside
# the clock nets' 60 ps that the target check reads at SS (64 ps until 4eb2bd0, whose routed top read two registers
# of u_packer at 60.2 ps before its post-route repair). Each step is sizing or one buffer at a place, and is taken back
# if it costs setup.
set touchup_ports_on_extracted_clock 1
set touchup_slew_margin 10
set touchup_clock_slew_ps 58
set touchup_clock_buffer BUFx4_ASAP7_75t_R
# Data pins still over 108 ps at SS after sizing (a driver at its largest size, a delay cell, the leaf wire in front
# of a clock buffer: 12 pins over 120 ps in the fifth pass) move to a buffer halfway along their net. Pins on a clock
# net move only from 108 ps too: held to 58 ps, the second round on the clean build of 5377933 split 29 nets, two of
# them clock nets (the lanes' feed clk_blocks and a clock gate's output), lost 86.5 ps of setup, and its take-back
# left -11.4 ps (the restored nets timed on estimates). Until 5d72f75 no clock pin under the data aim was split at
# either level, whatever this setting said.
set touchup_split_slew_ps 108
set touchup_split_clock_slew_ps 108
# Each split is kept only if it holds setup against the same net unsplit on placement estimates: split all at once and
# judged against the extracted wires, every round of the build of ba8be2d read -920.9 ps or worse and gave back every
# split, so that the transitions that sizing cannot reach stayed.
set touchup_gate_each_split $touchup_setup_margin_ps
set touchup_split_buffer BUFx4_ASAP7_75t_R
