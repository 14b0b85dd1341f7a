# Block top clock tree settings

set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
set cts_sink_cluster_size 20
set cts_sink_cluster_diameter 50

# Hold repair
set hold_margin_ps 15
set hold_buffer BUFx2_ASAP7_75t_R
