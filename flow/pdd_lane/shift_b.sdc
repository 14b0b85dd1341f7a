# Lane constraints, scan shift mode, stepping B

source [file join [file dirname [info script]] shift.sdc]

# Stepping B limits
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_max_transition 80 [current_design]
