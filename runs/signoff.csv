name,figure,value
harare_lpm,bench_full_depth_latency_cycles,22
harare_lpm,bench_lookups_per_kcycle,3393
harare_lpm,cell_area_um2,21778.4
harare_lpm,core_area_um2,219041
harare_lpm,die_area_um2,223128
harare_lpm,excepted_endpoints,400
harare_lpm,exceptions,7
harare_lpm,hold_slack_ns,0.011698
harare_lpm,max_delays_ns,0.8695
harare_lpm,period_ns,0.8695
harare_lpm,power_mw,152.811
harare_lpm,setup_slack_ns,0.034799
harare_lpm,synth_cells,93704
harare_lpm,timed_endpoints,91140
harare_lpm,wire_length_um,966631
harare_lpm_1_2,bench_full_depth_latency_cycles,22
harare_lpm_1_2,bench_lookups_per_kcycle,3393
harare_lpm_1_2,cell_area_um2,21876.8
harare_lpm_1_2,core_area_um2,219041
harare_lpm_1_2,die_area_um2,223128
harare_lpm_1_2,excepted_endpoints,400
harare_lpm_1_2,exceptions,7
harare_lpm_1_2,hold_slack_ns,0.012763
harare_lpm_1_2,max_delays_ns,0.8695
harare_lpm_1_2,period_ns,0.8695
harare_lpm_1_2,power_mw,152.905
harare_lpm_1_2,setup_slack_ns,0.018364
harare_lpm_1_2,synth_cells,93897
harare_lpm_1_2,timed_endpoints,91140
harare_lpm_1_2,wire_length_um,967792
harare_lpm_2_0,bench_full_depth_latency_cycles,22
harare_lpm_2_0,bench_lookups_per_kcycle,3400
harare_lpm_2_0,cell_area_um2,20988.2
harare_lpm_2_0,core_area_um2,219041
harare_lpm_2_0,die_area_um2,223128
harare_lpm_2_0,excepted_endpoints,400
harare_lpm_2_0,exceptions,7
harare_lpm_2_0,hold_slack_ns,0.012763
harare_lpm_2_0,max_delays_ns,0.8695
harare_lpm_2_0,period_ns,0.8695
harare_lpm_2_0,power_mw,108.529
harare_lpm_2_0,setup_slack_ns,0.044581
harare_lpm_2_0,synth_cells,84425
harare_lpm_2_0,timed_endpoints,91104
harare_lpm_2_0,wire_length_um,940914
harare_lpm_eco,bench_full_depth_latency_cycles,22
harare_lpm_eco,bench_lookups_per_kcycle,3393
harare_lpm_eco,cell_area_um2,21876.5
harare_lpm_eco,core_area_um2,219041
harare_lpm_eco,die_area_um2,223128
harare_lpm_eco,excepted_endpoints,400
harare_lpm_eco,exceptions,7
harare_lpm_eco,hold_slack_ns,0.012763
harare_lpm_eco,max_delays_ns,0.8695
harare_lpm_eco,period_ns,0.8695
harare_lpm_eco,power_mw,152.905
harare_lpm_eco,setup_slack_ns,0.019478
harare_lpm_eco,synth_cells,93704
harare_lpm_eco,timed_endpoints,91140
harare_lpm_eco,wire_length_um,967783
