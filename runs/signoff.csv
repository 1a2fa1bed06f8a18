name,figure,value
frc,bench_counter_cycles,869675
frc,bench_cut_through_cycles,8
frc,bench_cycles,5936
frc,bench_egress_beats_per_kcycle,1000
frc,bench_ingress_beats_per_kcycle,1000
frc,bench_isp_lag_recovery_egress_beats_per_kcycle,570
frc,bench_longest_ready_idle_cycles,4
frc,bench_synchronized_ready_idle_cycles,2
frc,cell_area_um2,7800.77
frc,core_area_um2,33572.5
frc,die_area_um2,34391.2
frc,excepted_endpoints,60
frc,exceptions,16
frc,hold_slack_ns,0.01196
frc,max_delays_ns,1
frc,multicycles,3
frc,period_ns,1
frc,power_mw,132.827
frc,setup_slack_ns,0.010823
frc,synth_cells,32698
frc,timed_endpoints,36079
frc,wire_length_um,434426
frc_1100,bench_counter_cycles,869675
frc_1100,bench_cut_through_cycles,8
frc_1100,bench_cycles,5936
frc_1100,bench_egress_beats_per_kcycle,1000
frc_1100,bench_ingress_beats_per_kcycle,1000
frc_1100,bench_isp_lag_recovery_egress_beats_per_kcycle,514
frc_1100,bench_longest_ready_idle_cycles,4
frc_1100,bench_synchronized_ready_idle_cycles,2
frc_1100,cell_area_um2,7800.77
frc_1100,core_area_um2,33572.5
frc_1100,die_area_um2,34391.2
frc_1100,excepted_endpoints,60
frc_1100,exceptions,16
frc_1100,hold_slack_ns,0.01196
frc_1100,max_delays_ns,0.909
frc_1100,multicycles,3
frc_1100,period_ns,0.909
frc_1100,power_mw,145.398
frc_1100,setup_slack_ns,0.010824
frc_1100,synth_cells,32698
frc_1100,timed_endpoints,36079
frc_1100,wire_length_um,434426
frc_eco2,bench_counter_cycles,873689
frc_eco2,bench_cut_through_cycles,8
frc_eco2,bench_cycles,5936
frc_eco2,bench_egress_beats_per_kcycle,1000
frc_eco2,bench_ingress_beats_per_kcycle,1000
frc_eco2,bench_isp_lag_recovery_egress_beats_per_kcycle,592
frc_eco2,bench_longest_ready_idle_cycles,4
frc_eco2,bench_synchronized_ready_idle_cycles,2
frc_eco2,cell_area_um2,7762.74
frc_eco2,core_area_um2,33198.1
frc_eco2,die_area_um2,34012.2
frc_eco2,excepted_endpoints,62
frc_eco2,exceptions,13
frc_eco2,hold_slack_ns,0.013156
frc_eco2,max_delays_ns,1
frc_eco2,period_ns,1
frc_eco2,power_mw,132.958
frc_eco2,setup_slack_ns,0.112341
frc_eco2,synth_cells,31758
frc_eco2,timed_endpoints,35994
frc_eco2,wire_length_um,442129
frc_eco2_1100,bench_counter_cycles,873689
frc_eco2_1100,bench_cut_through_cycles,8
frc_eco2_1100,bench_cycles,5936
frc_eco2_1100,bench_egress_beats_per_kcycle,1000
frc_eco2_1100,bench_ingress_beats_per_kcycle,1000
frc_eco2_1100,bench_isp_lag_recovery_egress_beats_per_kcycle,592
frc_eco2_1100,bench_longest_ready_idle_cycles,4
frc_eco2_1100,bench_synchronized_ready_idle_cycles,2
frc_eco2_1100,cell_area_um2,7762.74
frc_eco2_1100,core_area_um2,33198.1
frc_eco2_1100,die_area_um2,34012.2
frc_eco2_1100,excepted_endpoints,62
frc_eco2_1100,exceptions,13
frc_eco2_1100,hold_slack_ns,0.013156
frc_eco2_1100,max_delays_ns,0.909
frc_eco2_1100,period_ns,0.909
frc_eco2_1100,power_mw,145.545
frc_eco2_1100,setup_slack_ns,0.021341
frc_eco2_1100,synth_cells,31758
frc_eco2_1100,timed_endpoints,35994
frc_eco2_1100,wire_length_um,442129
frc_w256,bench_counter_cycles,869675
frc_w256,bench_cut_through_cycles,8
frc_w256,bench_cycles,5936
frc_w256,bench_egress_beats_per_kcycle,1000
frc_w256,bench_ingress_beats_per_kcycle,1000
frc_w256,bench_isp_lag_recovery_egress_beats_per_kcycle,570
frc_w256,bench_longest_ready_idle_cycles,4
frc_w256,bench_synchronized_ready_idle_cycles,2
frc_w256,cell_area_um2,7948.16
frc_w256,core_area_um2,33447.5
frc_w256,die_area_um2,34264.6
frc_w256,excepted_endpoints,60
frc_w256,exceptions,16
frc_w256,hold_slack_ns,0.012326
frc_w256,max_delays_ns,1
frc_w256,multicycles,3
frc_w256,period_ns,1
frc_w256,power_mw,132.705
frc_w256,setup_slack_ns,0.003548
frc_w256,synth_cells,32989
frc_w256,timed_endpoints,35839
frc_w256,wire_length_um,502919
