# Lane settings of the stepping B ECO

# Hold margin beyond the 10 ps uncertainty (ps)
# The lane keeps stepping A's 8 ps, since hold inside it reads 4 to 6 ps worse when the top is timed flat.
set eco_b_hold_margin_ps 8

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
# A split may spend this much more of its path's setup slack than the touch-up's guard, since the threshold swap after
# the closing round recovers setup on the routed wires (ps). At 10 ps, the closing round on the lane of ba8be2d refused
# the split of _059581_ (83 ps, 9 loads) at -9.7 ps against a floor of -7.1 ps, and the swap after it took the round's
# routed -18.4 ps (55 endpoints) to +3.0 ps with 35 cells.
set eco_b_split_recoverable_ps 15

# Moved cells, in percent of stepping A's placed standard cells
set eco_b_moved_limit 3.0
