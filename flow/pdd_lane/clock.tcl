# Lane clock tree settings

set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
# Transition aim at SS for the pins of clock nets on placement estimates (ps)
# The routed lane of 8fa718b read its slowest clock pins at up to 62.7 ps on the final parasitics with an aim of 55.
set cts_clock_slew_aim_ps 50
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
set block_clock_pins {}

# Port registers
# Sign-off wants them within 5% of the period (53 ps) of the mean arrival at every corner; the flow aims inside that.
set port_skew_limit_ps 40.0

# Hold repair
set hold_margin_ps 15
set hold_buffer BUFx2_ASAP7_75t_R
# Delay cells for the post-route hold repair (none: BUFx2 alone)
set hold_delay_cells {}
