name,figure,value
dsp_cluster,bench_cycles,2486
dsp_cluster,bench_cycles_per_sample,3
dsp_cluster,bench_eq_words_per_cycle,1
dsp_cluster,bench_mac_per_cycle,4
dsp_cluster,bench_stall_edges,0
dsp_cluster,bench_stalled_cycles_per_sample,4.414
dsp_cluster,bench_stalled_mac_per_cycle,2.719
dsp_cluster,bench_window_end_ns,16785.9
dsp_cluster,bench_window_start_ns,14223.9
dsp_cluster,cell_area_um2,2490.07
dsp_cluster,core_area_um2,5011.79
dsp_cluster,die_area_um2,6270.57
dsp_cluster,excepted_endpoints,0
dsp_cluster,exceptions,2
dsp_cluster,hold_slack_ns,0.004882
dsp_cluster,period_ns,1.111
dsp_cluster,power_mw,8.91833
dsp_cluster,setup_slack_ns,0.063471
dsp_cluster,synth_cells,12057
dsp_cluster,timed_endpoints,14964
dsp_cluster,wire_length_um,99997.9
jinghu_dsp,bench_cycles,2486
jinghu_dsp,bench_cycles_per_sample,3
jinghu_dsp,bench_eq_words_per_cycle,1
jinghu_dsp,bench_mac_per_cycle,4
jinghu_dsp,bench_stall_edges,0
jinghu_dsp,bench_stalled_cycles_per_sample,4.414
jinghu_dsp,bench_stalled_mac_per_cycle,2.719
jinghu_dsp,bench_window_end_ns,16785.9
jinghu_dsp,bench_window_start_ns,14223.9
jinghu_dsp,cell_area_um2,4758.72
jinghu_dsp,core_area_um2,54400.9
jinghu_dsp,die_area_um2,55434.3
jinghu_dsp,excepted_endpoints,384
jinghu_dsp,exceptions,18
jinghu_dsp,hold_slack_ns,0.006646
jinghu_dsp,max_delays_ns,6.111
jinghu_dsp,period_ns,1.111
jinghu_dsp,power_mw,78.0118
jinghu_dsp,setup_slack_ns,0.123656
jinghu_dsp,synth_cells,19939
jinghu_dsp,timed_endpoints,23206
jinghu_dsp,wire_length_um,399128
