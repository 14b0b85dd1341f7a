# Block pins

# Order the column's south edge from west to east
# The order is the fabric router's, ingress west and egress east, then scan, reset and clock at the east end.
set pins {}
foreach pattern {s_axis_tdata* s_axis_tlast s_axis_tvalid s_axis_tready
                 m_axis_tdata* m_axis_tlast m_axis_tvalid m_axis_tready
                 scan_in* scan_out* scan_en rst_n clk} {
  lappend pins {*}[port_bits $pattern]
}
set column_west [expr {$core_margin + $lane_width + 1.0}]
set column_east [expr {$core_margin + $lane_width + $column_width - 1.0}]
place_edge_pins $pins south $pin_layers $column_west $column_east
