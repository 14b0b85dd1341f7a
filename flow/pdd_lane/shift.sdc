# Lane constraints, scan shift mode

source /opt/signoff/sdc.tcl

# Clock
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks scan_clk]
set_clock_uncertainty -hold 6 [get_clocks scan_clk]

# Mode
# Hold scan_en high, since this mode only shifts.
set_case_analysis 1 [get_ports scan_en]

# Limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [get_clocks scan_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the memories by 10%, since their only view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port environment
set lane_inputs [get_ports {rst_n scan_in* prof_* env_valid env_first env_data* cfg_* post_ready aln_ready}]
set lane_outputs [all_outputs]
# Drive every input with a buffer, except while the timing views are written
# write_timing_model and the measured check margins would count that driver into every arc, and the chip top adds
# its own. The views get a plain input transition instead.
if {[info exists ::writing_views]} {
  set_input_transition 20 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 $lane_outputs

# Lane ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 3000 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
