name,figure,value
pdd_lane,bench_envelope_cycles,25763
pdd_lane,bench_lane_pes,8
pdd_lane,cell_area_um2,13476.1
pdd_lane,core_area_um2,61026
pdd_lane,die_area_um2,62107.5
pdd_lane,excepted_endpoints,0
pdd_lane,exceptions,2
pdd_lane,hold_slack_ns,0.006329
pdd_lane,lane_outline,62107.5
pdd_lane,period_ns,1.0666
pdd_lane,power_mw,89.7146
pdd_lane,setup_slack_ns,0.003101
pdd_lane,synth_cells,85064
pdd_lane,timed_endpoints,46320
pdd_lane,wire_length_um,798522
pdd_lane_b,bench_envelope_cycles,25763
pdd_lane_b,bench_lane_pes,8
pdd_lane_b,cell_area_um2,13724
pdd_lane_b,core_area_um2,61026
pdd_lane_b,die_area_um2,62107.5
pdd_lane_b,excepted_endpoints,0
pdd_lane_b,exceptions,2
pdd_lane_b,hold_slack_ns,0.008042
pdd_lane_b,lane_outline,62107.5
pdd_lane_b,moved_cells_pct,0.0700967
pdd_lane_b,period_ns,1.0666
pdd_lane_b,power_mw,89.8598
pdd_lane_b,setup_slack_ns,0.003418
pdd_lane_b,synth_cells,85064
pdd_lane_b,timed_endpoints,46320
pdd_lane_b,wire_length_um,801438
pdd_top,bench_envelope_cycles,25763
pdd_top,bench_lane_pes,8
pdd_top,block_outline,267161
pdd_top,cell_area_um2,3727.8
pdd_top,core_area_um2,264902
pdd_top,die_area_um2,267161
pdd_top,envelope_cycles_at_8_pes,25763
pdd_top,excepted_endpoints,4
pdd_top,exceptions,6
pdd_top,hold_slack_ns,0.005843
pdd_top,max_delays_ns,6
pdd_top,period_ns,1.0666
pdd_top,power_mw,392.042
pdd_top,setup_slack_ns,0.008016
pdd_top,synth_cells,14785
pdd_top,timed_endpoints,28566
pdd_top,wire_length_um,483908
