name,figure,value
trk_part,bench_burst_cycles,587
trk_part,bench_chunk_cycles,669
trk_part,cell_area_um2,313022
trk_part,core_area_um2,726344
trk_part,die_area_um2,737771
trk_part,excepted_endpoints,394
trk_part,exceptions,8
trk_part,hold_slack_ns,0.052578
trk_part,max_delays_ns,7.299
trk_part,period_ns,7.299
trk_part,power_mw,9.75835
trk_part,setup_slack_ns,0.247607
trk_part,synth_cells,11978
trk_part,timed_endpoints,17956
trk_part,wire_length_um,1.51148e+06
trk_part_lp,bench_burst_cycles,587
trk_part_lp,bench_chunk_cycles,669
trk_part_lp,cell_area_um2,305659
trk_part_lp,core_area_um2,726344
trk_part_lp,die_area_um2,737771
trk_part_lp,excepted_endpoints,394
trk_part_lp,exceptions,8
trk_part_lp,hold_slack_ns,0.092751
trk_part_lp,max_delays_ns,7.299
trk_part_lp,period_ns,7.299
trk_part_lp,power_mw,9.24803
trk_part_lp,setup_slack_ns,0.248725
trk_part_lp,synth_cells,11978
trk_part_lp,timed_endpoints,17956
trk_part_lp,wire_length_um,1.37765e+06
trk_top,bench_burst_cycles,587
trk_top,bench_chunk_cycles,669
trk_top,cell_area_um2,605166
trk_top,core_area_um2,4.82237e+06
trk_top,die_area_um2,4.87116e+06
trk_top,excepted_endpoints,10918
trk_top,exceptions,20
trk_top,hold_slack_ns,0.092623
trk_top,max_delays_ns,57.299
trk_top,period_ns,7.299
trk_top,power_mw,60.8994
trk_top,setup_slack_ns,0.194802
trk_top,synth_cells,20314
trk_top,timed_endpoints,45031
trk_top,wire_length_um,2.89244e+06
trk_top_eco1,bench_burst_cycles,587
trk_top_eco1,bench_chunk_cycles,669
trk_top_eco1,cell_area_um2,611739
trk_top_eco1,core_area_um2,4.82237e+06
trk_top_eco1,die_area_um2,4.87116e+06
trk_top_eco1,excepted_endpoints,11322
trk_top_eco1,exceptions,20
trk_top_eco1,hold_slack_ns,0.092623
trk_top_eco1,max_delays_ns,57.299
trk_top_eco1,period_ns,7.299
trk_top_eco1,power_mw,60.9455
trk_top_eco1,setup_slack_ns,0.161292
trk_top_eco1,synth_cells,20457
trk_top_eco1,timed_endpoints,45039
trk_top_eco1,wire_length_um,3.05315e+06
trk_top_lp,bench_burst_cycles,587
trk_top_lp,bench_chunk_cycles,669
trk_top_lp,cell_area_um2,587178
trk_top_lp,core_area_um2,4.82237e+06
trk_top_lp,die_area_um2,4.87116e+06
trk_top_lp,excepted_endpoints,11324
trk_top_lp,exceptions,20
trk_top_lp,hold_slack_ns,0.032989
trk_top_lp,max_delays_ns,57.299
trk_top_lp,period_ns,7.299
trk_top_lp,power_mw,57.5673
trk_top_lp,setup_slack_ns,0.349207
trk_top_lp,synth_cells,18095
trk_top_lp,timed_endpoints,45496
trk_top_lp,wire_length_um,2.96556e+06
trk_top_lp_eco1,bench_burst_cycles,587
trk_top_lp_eco1,bench_chunk_cycles,669
trk_top_lp_eco1,cell_area_um2,587192
trk_top_lp_eco1,core_area_um2,4.82237e+06
trk_top_lp_eco1,die_area_um2,4.87116e+06
trk_top_lp_eco1,excepted_endpoints,11324
trk_top_lp_eco1,exceptions,20
trk_top_lp_eco1,hold_slack_ns,0.08278
trk_top_lp_eco1,max_delays_ns,57.299
trk_top_lp_eco1,period_ns,7.299
trk_top_lp_eco1,power_mw,57.5428
trk_top_lp_eco1,setup_slack_ns,0.348916
trk_top_lp_eco1,synth_cells,18095
trk_top_lp_eco1,timed_endpoints,45496
trk_top_lp_eco1,wire_length_um,2.96375e+06
trk_top_lp_eco2,bench_burst_cycles,587
trk_top_lp_eco2,bench_chunk_cycles,669
trk_top_lp_eco2,cell_area_um2,587180
trk_top_lp_eco2,core_area_um2,4.82237e+06
trk_top_lp_eco2,die_area_um2,4.87116e+06
trk_top_lp_eco2,excepted_endpoints,10922
trk_top_lp_eco2,exceptions,20
trk_top_lp_eco2,hold_slack_ns,0.082943
trk_top_lp_eco2,max_delays_ns,57.299
trk_top_lp_eco2,period_ns,7.299
trk_top_lp_eco2,power_mw,57.5455
trk_top_lp_eco2,setup_slack_ns,0.340755
trk_top_lp_eco2,synth_cells,18280
trk_top_lp_eco2,timed_endpoints,45496
trk_top_lp_eco2,wire_length_um,2.96659e+06
trk_top_lp_eco3,bench_burst_cycles,587
trk_top_lp_eco3,bench_chunk_cycles,669
trk_top_lp_eco3,cell_area_um2,587490
trk_top_lp_eco3,core_area_um2,4.82237e+06
trk_top_lp_eco3,die_area_um2,4.87116e+06
trk_top_lp_eco3,excepted_endpoints,10922
trk_top_lp_eco3,exceptions,20
trk_top_lp_eco3,hold_slack_ns,0.082839
trk_top_lp_eco3,max_delays_ns,57.299
trk_top_lp_eco3,period_ns,7.299
trk_top_lp_eco3,power_mw,57.4345
trk_top_lp_eco3,setup_slack_ns,0.340235
trk_top_lp_eco3,synth_cells,18144
trk_top_lp_eco3,timed_endpoints,45502
trk_top_lp_eco3,wire_length_um,2.96935e+06
