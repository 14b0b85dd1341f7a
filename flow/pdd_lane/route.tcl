# Lane routing settings

set min_clock_layer M4
# Leave room on the lower layers, which the cells' pins and the rails crowd.
set route_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25}
set route_allow_congestion 0
set route_repair_design 1
set route_congestion_iterations 50
set detail_route_iterations 64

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
# The lane keeps a few ps more, since hold inside it reads 4 to 6 ps worse when the top is timed flat.
set touchup_hold_margin_ps 8
set touchup_setup_margin_ps 3

# Touch-up steps that the top leaves off
# Read the port budgets on the extracted clock wires, as sign-off does.
set touchup_ports_on_extracted_clock 1
# Size up the drivers of data nets over the transition limit, to 10% inside it.
set touchup_slew_margin 10
# SS stands in for the typical corner's 60 ps clock-pin limit: on this tree SS transitions are 1.15 times TT, so
# 64 ps at SS is about 55 ps at TT.
set touchup_clock_slew_ps 64
set touchup_clock_buffer BUFx4_ASAP7_75t_R

# Touch-up split step
# Clock-net pins still over 58 ps at SS move to a buffer halfway along their net: on the clean build of 5377933 one
# pin read 61.5 ps after the post-route repair, and the first round split its net (35.5 ps), repaired hold and ended at
# setup +1.9 ps, hold +8.1 ps, with no clock pin over 60 ps. Data pins split only over the limit itself.
set touchup_split_slew_ps 120
set touchup_split_clock_slew_ps 58
set touchup_split_buffer BUFx4_ASAP7_75t_R

# Blocks' port edges kept free of wires (none inside the lane)
set block_edge_keepouts {}
