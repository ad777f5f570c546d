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
dsp_cluster,cell_area_um2,2508.28
dsp_cluster,core_area_um2,5050.05
dsp_cluster,die_area_um2,6309.76
dsp_cluster,excepted_endpoints,0
dsp_cluster,exceptions,2
dsp_cluster,hold_slack_ns,0.009827
dsp_cluster,period_ns,1.111
dsp_cluster,power_mw,8.93387
dsp_cluster,setup_slack_ns,0.058383
dsp_cluster,synth_cells,12149
dsp_cluster,timed_endpoints,14980
dsp_cluster,wire_length_um,98954.5
dsp_cluster-1ghz,bench_cycles,2485
dsp_cluster-1ghz,bench_cycles_per_sample,3
dsp_cluster-1ghz,bench_eq_words_per_cycle,1
dsp_cluster-1ghz,bench_mac_per_cycle,4
dsp_cluster-1ghz,bench_stall_edges,0
dsp_cluster-1ghz,bench_stalled_cycles_per_sample,4.417
dsp_cluster-1ghz,bench_stalled_mac_per_cycle,2.717
dsp_cluster-1ghz,bench_window_end_ns,16466.3
dsp_cluster-1ghz,bench_window_start_ns,14162.3
dsp_cluster-1ghz,cell_area_um2,2510.12
dsp_cluster-1ghz,core_area_um2,5050.05
dsp_cluster-1ghz,die_area_um2,6309.76
dsp_cluster-1ghz,excepted_endpoints,0
dsp_cluster-1ghz,exceptions,2
dsp_cluster-1ghz,hold_slack_ns,0.00796
dsp_cluster-1ghz,period_ns,1
dsp_cluster-1ghz,power_mw,9.88592
dsp_cluster-1ghz,setup_slack_ns,0.050084
dsp_cluster-1ghz,synth_cells,12070
dsp_cluster-1ghz,timed_endpoints,14964
dsp_cluster-1ghz,wire_length_um,105678
dsp_cluster-col,bench_cycles,2486
dsp_cluster-col,bench_cycles_per_sample,3
dsp_cluster-col,bench_eq_words_per_cycle,1
dsp_cluster-col,bench_mac_per_cycle,4
dsp_cluster-col,bench_stall_edges,0
dsp_cluster-col,bench_stalled_cycles_per_sample,4.414
dsp_cluster-col,bench_stalled_mac_per_cycle,2.719
dsp_cluster-col,bench_window_end_ns,16785.9
dsp_cluster-col,bench_window_start_ns,14223.9
dsp_cluster-col,cell_area_um2,2489.37
dsp_cluster-col,core_area_um2,5996.23
dsp_cluster-col,die_area_um2,6363.88
dsp_cluster-col,excepted_endpoints,0
dsp_cluster-col,exceptions,2
dsp_cluster-col,hold_slack_ns,0.009646
dsp_cluster-col,period_ns,1.111
dsp_cluster-col,power_mw,8.94544
dsp_cluster-col,setup_slack_ns,0.034976
dsp_cluster-col,synth_cells,12057
dsp_cluster-col,timed_endpoints,14964
dsp_cluster-col,wire_length_um,104503
dsp_cluster-eco,bench_cycles,2486
dsp_cluster-eco,bench_cycles_per_sample,3
dsp_cluster-eco,bench_eq_words_per_cycle,1
dsp_cluster-eco,bench_mac_per_cycle,4
dsp_cluster-eco,bench_stall_edges,0
dsp_cluster-eco,bench_stalled_cycles_per_sample,4.414
dsp_cluster-eco,bench_stalled_mac_per_cycle,2.719
dsp_cluster-eco,bench_window_end_ns,16785.9
dsp_cluster-eco,bench_window_start_ns,14223.9
dsp_cluster-eco,cell_area_um2,2500.16
dsp_cluster-eco,core_area_um2,5050.05
dsp_cluster-eco,die_area_um2,6309.76
dsp_cluster-eco,excepted_endpoints,0
dsp_cluster-eco,exceptions,2
dsp_cluster-eco,hold_slack_ns,0.008863
dsp_cluster-eco,period_ns,1.111
dsp_cluster-eco,power_mw,8.90485
dsp_cluster-eco,setup_slack_ns,0.050093
dsp_cluster-eco,synth_cells,12057
dsp_cluster-eco,timed_endpoints,14964
dsp_cluster-eco,wire_length_um,99017.6
dsp_cluster-par,bench_cycles,2486
dsp_cluster-par,bench_cycles_per_sample,3
dsp_cluster-par,bench_eq_words_per_cycle,1
dsp_cluster-par,bench_mac_per_cycle,4
dsp_cluster-par,bench_stall_edges,0
dsp_cluster-par,bench_stalled_cycles_per_sample,4.414
dsp_cluster-par,bench_stalled_mac_per_cycle,2.719
dsp_cluster-par,bench_window_end_ns,180806
dsp_cluster-par,bench_window_start_ns,178244
dsp_cluster-par,cell_area_um2,2577.48
dsp_cluster-par,core_area_um2,5226.99
dsp_cluster-par,die_area_um2,6544.9
dsp_cluster-par,excepted_endpoints,0
dsp_cluster-par,exceptions,2
dsp_cluster-par,hold_slack_ns,0.008714
dsp_cluster-par,period_ns,1.111
dsp_cluster-par,power_mw,8.64616
dsp_cluster-par,setup_slack_ns,0.050939
dsp_cluster-par,synth_cells,12420
dsp_cluster-par,timed_endpoints,15234
dsp_cluster-par,wire_length_um,104117
dsp_cluster-rev3,bench_cycles,2486
dsp_cluster-rev3,bench_cycles_per_sample,3
dsp_cluster-rev3,bench_eq_words_per_cycle,1
dsp_cluster-rev3,bench_mac_per_cycle,4
dsp_cluster-rev3,bench_stall_edges,0
dsp_cluster-rev3,bench_stalled_cycles_per_sample,4.414
dsp_cluster-rev3,bench_stalled_mac_per_cycle,2.719
dsp_cluster-rev3,bench_window_end_ns,16785.9
dsp_cluster-rev3,bench_window_start_ns,14223.9
dsp_cluster-rev3,cell_area_um2,2500.16
dsp_cluster-rev3,core_area_um2,5050.05
dsp_cluster-rev3,die_area_um2,6309.76
dsp_cluster-rev3,excepted_endpoints,0
dsp_cluster-rev3,exceptions,2
dsp_cluster-rev3,hold_slack_ns,0.0071
dsp_cluster-rev3,period_ns,1.111
dsp_cluster-rev3,power_mw,8.91553
dsp_cluster-rev3,setup_slack_ns,0.043265
dsp_cluster-rev3,synth_cells,12149
dsp_cluster-rev3,timed_endpoints,14972
dsp_cluster-rev3,wire_length_um,99382.2
jinghu_dsp,bench_cycles,2486
jinghu_dsp,bench_cycles_per_sample,3
jinghu_dsp,bench_eq_words_per_cycle,1
jinghu_dsp,bench_mac_per_cycle,4
jinghu_dsp,bench_stall_edges,0
jinghu_dsp,bench_stalled_cycles_per_sample,4.414
jinghu_dsp,bench_stalled_mac_per_cycle,2.719
jinghu_dsp,bench_window_end_ns,16785.9
jinghu_dsp,bench_window_start_ns,14223.9
jinghu_dsp,cell_area_um2,4744.33
jinghu_dsp,core_area_um2,54400.9
jinghu_dsp,die_area_um2,55434.3
jinghu_dsp,excepted_endpoints,364
jinghu_dsp,exceptions,18
jinghu_dsp,hold_slack_ns,0.012708
jinghu_dsp,max_delays_ns,6.111
jinghu_dsp,period_ns,1.111
jinghu_dsp,power_mw,77.8718
jinghu_dsp,setup_slack_ns,0.080355
jinghu_dsp,synth_cells,20547
jinghu_dsp,timed_endpoints,23214
jinghu_dsp,wire_length_um,399094
jinghu_dsp-1ghz,bench_cycles,2485
jinghu_dsp-1ghz,bench_cycles_per_sample,3
jinghu_dsp-1ghz,bench_eq_words_per_cycle,1
jinghu_dsp-1ghz,bench_mac_per_cycle,4
jinghu_dsp-1ghz,bench_stall_edges,0
jinghu_dsp-1ghz,bench_stalled_cycles_per_sample,4.417
jinghu_dsp-1ghz,bench_stalled_mac_per_cycle,2.717
jinghu_dsp-1ghz,bench_window_end_ns,16466.3
jinghu_dsp-1ghz,bench_window_start_ns,14162.3
jinghu_dsp-1ghz,cell_area_um2,4796.06
jinghu_dsp-1ghz,core_area_um2,54400.9
jinghu_dsp-1ghz,die_area_um2,55434.3
jinghu_dsp-1ghz,excepted_endpoints,364
jinghu_dsp-1ghz,exceptions,18
jinghu_dsp-1ghz,hold_slack_ns,0.014374
jinghu_dsp-1ghz,max_delays_ns,6
jinghu_dsp-1ghz,period_ns,1
jinghu_dsp-1ghz,power_mw,86.4581
jinghu_dsp-1ghz,setup_slack_ns,0.057605
jinghu_dsp-1ghz,synth_cells,20390
jinghu_dsp-1ghz,timed_endpoints,23214
jinghu_dsp-1ghz,wire_length_um,407483
jinghu_dsp-col,bench_cycles,2486
jinghu_dsp-col,bench_cycles_per_sample,3
jinghu_dsp-col,bench_eq_words_per_cycle,1
jinghu_dsp-col,bench_mac_per_cycle,4
jinghu_dsp-col,bench_stall_edges,0
jinghu_dsp-col,bench_stalled_cycles_per_sample,4.414
jinghu_dsp-col,bench_stalled_mac_per_cycle,2.719
jinghu_dsp-col,bench_window_end_ns,16785.9
jinghu_dsp-col,bench_window_start_ns,14223.9
jinghu_dsp-col,cell_area_um2,4819.84
jinghu_dsp-col,core_area_um2,53173.8
jinghu_dsp-col,die_area_um2,54195.6
jinghu_dsp-col,excepted_endpoints,364
jinghu_dsp-col,exceptions,18
jinghu_dsp-col,hold_slack_ns,0.015198
jinghu_dsp-col,max_delays_ns,6.111
jinghu_dsp-col,period_ns,1.111
jinghu_dsp-col,power_mw,78.0626
jinghu_dsp-col,setup_slack_ns,0.102486
jinghu_dsp-col,synth_cells,20393
jinghu_dsp-col,timed_endpoints,23214
jinghu_dsp-col,wire_length_um,433795
jinghu_dsp-eco,bench_cycles,2486
jinghu_dsp-eco,bench_cycles_per_sample,3
jinghu_dsp-eco,bench_eq_words_per_cycle,1
jinghu_dsp-eco,bench_mac_per_cycle,4
jinghu_dsp-eco,bench_stall_edges,0
jinghu_dsp-eco,bench_stalled_cycles_per_sample,4.414
jinghu_dsp-eco,bench_stalled_mac_per_cycle,2.719
jinghu_dsp-eco,bench_window_end_ns,16785.9
jinghu_dsp-eco,bench_window_start_ns,14223.9
jinghu_dsp-eco,cell_area_um2,4793.12
jinghu_dsp-eco,core_area_um2,54400.9
jinghu_dsp-eco,die_area_um2,55434.3
jinghu_dsp-eco,excepted_endpoints,384
jinghu_dsp-eco,exceptions,18
jinghu_dsp-eco,hold_slack_ns,0.007514
jinghu_dsp-eco,max_delays_ns,6.111
jinghu_dsp-eco,period_ns,1.111
jinghu_dsp-eco,power_mw,77.9555
jinghu_dsp-eco,setup_slack_ns,0.156929
jinghu_dsp-eco,synth_cells,20452
jinghu_dsp-eco,timed_endpoints,23206
jinghu_dsp-eco,wire_length_um,382980
jinghu_dsp-par,bench_cycles,2486
jinghu_dsp-par,bench_cycles_per_sample,3
jinghu_dsp-par,bench_eq_words_per_cycle,1
jinghu_dsp-par,bench_mac_per_cycle,4
jinghu_dsp-par,bench_stall_edges,0
jinghu_dsp-par,bench_stalled_cycles_per_sample,4.414
jinghu_dsp-par,bench_stalled_mac_per_cycle,2.719
jinghu_dsp-par,bench_window_end_ns,180806
jinghu_dsp-par,bench_window_start_ns,178244
jinghu_dsp-par,cell_area_um2,5480.78
jinghu_dsp-par,core_area_um2,54400.9
jinghu_dsp-par,die_area_um2,55434.3
jinghu_dsp-par,excepted_endpoints,364
jinghu_dsp-par,exceptions,18
jinghu_dsp-par,hold_slack_ns,0.023598
jinghu_dsp-par,max_delays_ns,6.111
jinghu_dsp-par,period_ns,1.111
jinghu_dsp-par,power_mw,80.2556
jinghu_dsp-par,setup_slack_ns,0.084887
jinghu_dsp-par,synth_cells,22841
jinghu_dsp-par,timed_endpoints,24598
jinghu_dsp-par,wire_length_um,443573
jinghu_dsp-rev3,bench_cycles,2486
jinghu_dsp-rev3,bench_cycles_per_sample,3
jinghu_dsp-rev3,bench_eq_words_per_cycle,1
jinghu_dsp-rev3,bench_mac_per_cycle,4
jinghu_dsp-rev3,bench_stall_edges,0
jinghu_dsp-rev3,bench_stalled_cycles_per_sample,4.414
jinghu_dsp-rev3,bench_stalled_mac_per_cycle,2.719
jinghu_dsp-rev3,bench_window_end_ns,16785.9
jinghu_dsp-rev3,bench_window_start_ns,14223.9
jinghu_dsp-rev3,cell_area_um2,4793.12
jinghu_dsp-rev3,core_area_um2,54400.9
jinghu_dsp-rev3,die_area_um2,55434.3
jinghu_dsp-rev3,excepted_endpoints,384
jinghu_dsp-rev3,exceptions,18
jinghu_dsp-rev3,hold_slack_ns,0.007514
jinghu_dsp-rev3,max_delays_ns,6.111
jinghu_dsp-rev3,period_ns,1.111
jinghu_dsp-rev3,power_mw,77.9983
jinghu_dsp-rev3,setup_slack_ns,0.156929
jinghu_dsp-rev3,synth_cells,20438
jinghu_dsp-rev3,timed_endpoints,23206
jinghu_dsp-rev3,wire_length_um,383034
