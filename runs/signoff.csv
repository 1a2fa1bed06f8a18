name,figure,value
frc,bench_cut_through_cycles,8
frc,bench_cycles,5936
frc,bench_egress_beats_per_kcycle,1000
frc,bench_ingress_beats_per_kcycle,1000
frc,bench_isp_lag_recovery_egress_beats_per_kcycle,606
frc,cell_area_um2,7918.94
frc,core_area_um2,35928
frc,die_area_um2,36774.3
frc,excepted_endpoints,76
frc,exceptions,11
frc,hold_slack_ns,0.011894
frc,max_delays_ns,1
frc,period_ns,1
frc,power_mw,132.416
frc,setup_slack_ns,0.03294
frc,synth_cells,31164
frc,timed_endpoints,35980
frc,wire_length_um,413990
