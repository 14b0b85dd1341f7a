# Block top constraints, scan shift mode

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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port environment
set stream_inputs [get_ports {s_axis_tdata* s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
# Drive every input with a buffer, except while the timing views are written
# write_timing_model and the measured check margins would count that driver into every arc, and the chip top adds
# its own. The views get a plain input transition instead.
if {[info exists ::writing_views]} {
  set_input_transition 20 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# Stream ports
# Give the tester 60% of the shift period at every port.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 3000 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Scan ports
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and meets only the synchronizer's first stage, so bound its delay to one period and drop hold.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# Give it the stream inputs' delays as well, since a port without one counts as unconstrained.
# They count from the clock's edge at the port, so that the bound above is not charged with the tree's latency.
set_input_delay -clock scan_clk -max 3000 [get_ports rst_n]
set_input_delay -clock scan_clk -min 0 [get_ports rst_n]
