name,figure,value
frc,bench_cut_through_cycles,8
frc,bench_cycles,5936
frc,bench_egress_beats_per_kcycle,1000
frc,bench_ingress_beats_per_kcycle,1000
frc,bench_isp_lag_recovery_egress_beats_per_kcycle,592
frc,bench_longest_ready_idle_cycles,4
frc,bench_synchronized_ready_idle_cycles,2
frc,cell_area_um2,7535.31
frc,core_area_um2,33073.7
frc,die_area_um2,33886.4
frc,excepted_endpoints,62
frc,exceptions,11
frc,hold_slack_ns,0.013806
frc,max_delays_ns,1
frc,period_ns,1
frc,power_mw,132.373
frc,setup_slack_ns,0.027577
frc,synth_cells,30920
frc,timed_endpoints,35995
frc,wire_length_um,439057
frc_eco1,bench_counter_cycles,873689
frc_eco1,bench_cut_through_cycles,8
frc_eco1,bench_cycles,5936
frc_eco1,bench_egress_beats_per_kcycle,1000
frc_eco1,bench_ingress_beats_per_kcycle,1000
frc_eco1,bench_isp_lag_recovery_egress_beats_per_kcycle,592
frc_eco1,bench_longest_ready_idle_cycles,4
frc_eco1,bench_synchronized_ready_idle_cycles,2
frc_eco1,cell_area_um2,7541.46
frc_eco1,core_area_um2,33073.7
frc_eco1,die_area_um2,33886.4
frc_eco1,excepted_endpoints,62
frc_eco1,exceptions,11
frc_eco1,hold_slack_ns,0.013806
frc_eco1,max_delays_ns,1
frc_eco1,period_ns,1
frc_eco1,power_mw,132.376
frc_eco1,setup_slack_ns,0.027577
frc_eco1,synth_cells,30564
frc_eco1,timed_endpoints,35995
frc_eco1,wire_length_um,439683
