name,figure,value
trk_part,bench_burst_cycles,587
trk_part,bench_chunk_cycles,669
trk_part,cell_area_um2,303034
trk_part,core_area_um2,875956
trk_part,die_area_um2,888330
trk_part,excepted_endpoints,394
trk_part,exceptions,8
trk_part,hold_slack_ns,0.080751
trk_part,max_delays_ns,7.299
trk_part,period_ns,7.299
trk_part,power_mw,9.66742
trk_part,setup_slack_ns,0.1074
trk_part,synth_cells,11978
trk_part,timed_endpoints,17956
trk_part,wire_length_um,1.23591e+06
