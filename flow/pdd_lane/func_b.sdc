# Lane constraints, functional mode, stepping B

source [file join [file dirname [info script]] func.sdc]

# Stepping B limits
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_max_transition 80 [current_design]
