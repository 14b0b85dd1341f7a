# Block top clock tree settings

set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
# Transition aim at SS for the pins of clock nets on placement estimates (ps)
# The routed top of 8fa718b read up to 24 ps more than this stage's estimate on its long column nets (clkbuf_group_17/A
# 68.0 here, 92.2 ps on the final parasitics), so the aim stands 15 ps inside the 60 ps limit.
set cts_clock_slew_aim_ps 45
# A slow clock net's driver steps up its ladder before the net is split.
set cts_driver_ladders {
  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
set cts_sink_cluster_size 12
set cts_sink_cluster_diameter 30
set cts_port_buffer BUFx16f_ASAP7_75t_R
# A leaf buffer further than this from its registers' centre is moved there (Manhattan, um)
set cts_leaf_reach_um 20
set cts_memory_buffer BUFx8_ASAP7_75t_R
# Memory buffers on one feed net at most
set cts_memory_feed_limit 2

# Lanes
set block_clock_pins {pdd_lane clk}
set cts_block_buffer BUFx16f_ASAP7_75t_R
# The column buffer drives the four feed buffers over about 120 um of wire: with a BUFx16f, their inputs read up to
# 63.7 ps at SS on 8fa718b's routed top, and up to 75.8 ps at global route in a trial of the sized-up tree.
set cts_column_buffer BUFx24_ASAP7_75t_R
# The feed buffers between it and the block buffers stand on its line, at shares of the way from half down to the
# lowest, until its net and theirs read within the aim at SS on placement estimates (ps). The tree's aim applies: the
# column net of the clean build of 1554d54 read 62 ps on its routed wires, and the same wires 69.0 ps on a placed top's
# estimates.
set cts_feed_slew_aim_ps 45
set cts_feed_step 0.05
set cts_feed_lowest 0.2
set cts_chain_buffer BUFx8_ASAP7_75t_R
# The trunk's branches from the port's buffer to the tree take buffers until their pins read this at SS on placement
# estimates (ps): 25 ps inside the 60 ps clock limit, since routed long column nets read up to 24 ps more than this
# stage's estimate. The limit bounds the buffers that a branch may take. Loads of the port's net within the group's
# reach of each other (Manhattan, um) share a branch.
set cts_trunk_slew_aim_ps 35
set cts_trunk_limit 8
set cts_trunk_group_um 20
set cts_chain_step_ps 25
set cts_chain_limit 40
# The routed top's registers stood 74 ps later against the lanes' clock pins than this stage estimates (643.0 against
# 569.3 ps in the fifth pass), since the many short nets of its register tree route longer than their estimate and
# the long feeds to the lanes run faster on M6 and M7. The chain aims that much short of the lanes' registers.
set cts_chain_offset_ps 74

# Port registers
# Sign-off wants them within 5% of the period (53 ps) of the mean arrival at every corner. The routed top read its
# ingress registers 17 ps further out than the tree stage's estimate (57.2 ps against 40), so the flow aims at 30.
set port_skew_limit_ps 30.0

# Hold repair
set hold_margin_ps 15
set hold_buffer BUFx2_ASAP7_75t_R
# Delay cells for the post-route hold repair
# With BUFx2 alone the fifth pass's routed top needed 2,699 hold buffers for 1,420 endpoints down to -73.5 ps, mostly
# lane outputs into the capture registers beside the lane pins, and reached the repair's buffer limit (RSZ-0060).
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
