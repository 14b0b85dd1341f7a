# Block top settings of the stepping B ECO

# Hold margin beyond the 10 ps uncertainty (ps), as in stepping A's touch-up
set eco_b_hold_margin_ps 5

# Delay cells at the capture pins, shortest first
# The kit's HB cells are barred everywhere else in the flow and are freed for this step alone.
set eco_b_delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_b_delay_chain 3

# A change is kept only if setup stays above this much, or above what it was where it was less (ps)
set eco_b_setup_guard_ps 3

# Transition repair aims this far inside the 80 ps limit (percent), for the new wires that the route adds
# At 10%, the lane's routed trial went from 11 data nets over 80 ps on placement estimates to 90 once extracted.
set eco_b_slew_margin 20
set eco_b_split_buffer BUFx4_ASAP7_75t_R
# Nets split at a time, each batch timed as a whole
set eco_b_split_batch 100
# Rounds of giving back sizes or splits on the paths that lost setup, the last giving back every change left
set eco_b_give_back_rounds 8
# The B touch-up splits, net by net, the data nets whose pins stay over this transition on the routed wires (ps)
set eco_b_split_slew_ps 76
# The top's splits keep its whole setup guard, which covers the lanes' views' optimism on paths into a lane (ps)
set eco_b_split_recoverable_ps 0

# Slow nets' drivers take the SLVT cell of their own size before any larger cell, up to this share of the cells
# (percent). Sized up first, the top's ECO on the layout of 959e43f sized 1,525 drivers for 1,581 nets over 80 ps,
# and legalizing them moved 878 cells, 3.11% of the placed cells, over the 3% allowed.
set eco_b_threshold_first 1
set eco_b_slvt_bound_pct 10.0

# Moved cells, in percent of stepping A's placed standard cells
set eco_b_moved_limit 3.0
