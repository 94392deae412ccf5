name,figure,value
wse_part,bench_cycles,10236
wse_part,bench_load_end_ns,10248
wse_part,bench_load_start_ns,1320
wse_part,bench_points_per_kcycle,2000
wse_part,bench_starve_cycles,976
wse_part,cell_area_um2,14240.3
wse_part,core_area_um2,39828.9
wse_part,die_area_um2,40708
wse_part,excepted_endpoints,0
wse_part,exceptions,4
wse_part,hold_slack_ns,0.007211
wse_part,period_ns,1
wse_part,power_mw,93.059
wse_part,setup_slack_ns,0.027542
wse_part,synth_cells,78733
wse_part,timed_endpoints,77822
wse_part,wire_length_um,667263
wse_part_revb,bench_cycles,10236
wse_part_revb,bench_load_end_ns,10248
wse_part_revb,bench_load_start_ns,1320
wse_part_revb,bench_points_per_kcycle,2000
wse_part_revb,bench_starve_cycles,976
wse_part_revb,cell_area_um2,14240.3
wse_part_revb,core_area_um2,39828.9
wse_part_revb,die_area_um2,40708
wse_part_revb,excepted_endpoints,0
wse_part_revb,exceptions,4
wse_part_revb,hold_slack_ns,0.007211
wse_part_revb,period_ns,1
wse_part_revb,power_mw,93.0591
wse_part_revb,setup_slack_ns,0.027542
wse_part_revb,synth_cells,79170
wse_part_revb,timed_endpoints,77822
wse_part_revb,wire_length_um,667310
wse_top,bench_abort_pclk_cycles,9
wse_top,bench_cycles,11054
wse_top,bench_done_pclk_cycles,4
wse_top,bench_idle_end_ns,14068
wse_top,bench_idle_start_ns,12068
wse_top,bench_job_points_per_kcycle,6669
wse_top,bench_load_end_ns,11706
wse_top,bench_load_start_ns,6925
wse_top,bench_points_per_kcycle,7708
wse_top,bench_read_beats,6478
wse_top,bench_read_beats_current,2115
wse_top,bench_read_beats_needed,6478
wse_top,bench_read_beats_previous,2049
wse_top,bench_read_beats_side,266
wse_top,bench_read_beats_velocity,2048
wse_top,bench_starve_cycles,1468
wse_top,bench_stored_width_bits,5.983
wse_top,bench_synced_pclk_cycles,8
wse_top,bench_write_beats,2056
wse_top,cell_area_um2,16942.2
wse_top,core_area_um2,204559
wse_top,die_area_um2,206523
wse_top,excepted_endpoints,1212
wse_top,exceptions,20
wse_top,hold_slack_ns,0.00633
wse_top,max_delays_ns,11
wse_top,period_ns,1
wse_top,power_mw,432.177
wse_top,setup_slack_ns,0.094363
wse_top,synth_cells,69080
wse_top,timed_endpoints,116165
wse_top,wire_length_um,1.28085e+06
wse_top_revb,bench_abort_pclk_cycles,10
wse_top_revb,bench_cycles,11112
wse_top_revb,bench_done_pclk_cycles,3
wse_top_revb,bench_idle_end_ns,14148
wse_top_revb,bench_idle_start_ns,12148
wse_top_revb,bench_job_points_per_kcycle,6634
wse_top_revb,bench_load_end_ns,11764
wse_top_revb,bench_load_start_ns,6991
wse_top_revb,bench_points_per_kcycle,7721
wse_top_revb,bench_read_beats,6478
wse_top_revb,bench_read_beats_current,2115
wse_top_revb,bench_read_beats_needed,6478
wse_top_revb,bench_read_beats_previous,2049
wse_top_revb,bench_read_beats_side,266
wse_top_revb,bench_read_beats_velocity,2048
wse_top_revb,bench_starve_cycles,1536
wse_top_revb,bench_starved,1
wse_top_revb,bench_stored_width_bits,5.982
wse_top_revb,bench_synced_pclk_cycles,8
wse_top_revb,bench_write_beats,2054
wse_top_revb,cell_area_um2,16942.2
wse_top_revb,core_area_um2,204559
wse_top_revb,die_area_um2,206523
wse_top_revb,excepted_endpoints,1216
wse_top_revb,exceptions,20
wse_top_revb,hold_slack_ns,0.006316
wse_top_revb,max_delays_ns,11
wse_top_revb,period_ns,1
wse_top_revb,power_mw,432.204
wse_top_revb,setup_slack_ns,0.090484
wse_top_revb,synth_cells,69069
wse_top_revb,timed_endpoints,116171
wse_top_revb,wire_length_um,1.28264e+06
