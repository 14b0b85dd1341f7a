# Lane pins

# Order the east edge from south to north
# Control, envelope, configuration and result ports face the top's logic at the column's south end,
# and the profile broadcast takes the north half, nearer the top's profile memories.
set south_pins {}
foreach pattern {clk rst_n scan_en scan_in* scan_out* env_valid env_first env_data* env_ready
                 cfg_nodes* cfg_tnn* cfg_tnb* cfg_tec* cfg_tej* cfg_tcc* cfg_tct* cfg_tjj* cfg_tjb* cfg_entry*
                 cfg_flag_margin* cfg_flag_near* post_valid post_addr* post_data* post_ready
                 aln_valid aln_data* aln_last aln_ready stat_busy stat_tb_busy stat_total* stat_flag} {
  lappend south_pins {*}[port_bits $pattern]
}
set north_pins {}
foreach pattern {prof_valid prof_pass* prof_strip* prof_step* prof_index* prof_last prof_node*} {
  lappend north_pins {*}[port_bits $pattern]
}
set die [[ord::get_db_block] getDieArea]
set height [microns [$die yMax]]
set middle [expr {$height / 2}]
place_edge_pins $south_pins east $pin_layer 2.0 [expr {$middle - 1.0}]
place_edge_pins $north_pins east $pin_layer [expr {$middle + 1.0}] [expr {$height - 2.0}]
