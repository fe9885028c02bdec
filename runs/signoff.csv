name,figure,value
auklet_tbtx,bench_fe_latency_cycles,11
auklet_tbtx,bench_fe_samples_per_kcycle,571.4
auklet_tbtx,bench_power_from_ns,80260.2
auklet_tbtx,bench_power_to_ns,143658
auklet_tbtx,cell_area_um2,6532.35
auklet_tbtx,core_area_um2,18510.8
auklet_tbtx,die_area_um2,19108.3
auklet_tbtx,excepted_endpoints,2228
auklet_tbtx,exceptions,16
auklet_tbtx,hold_slack_ns,0.010521
auklet_tbtx,max_delays_ns,10.8928
auklet_tbtx,period_ns,0.8928
auklet_tbtx,power_mw,37.8799
auklet_tbtx,setup_slack_ns,0.011004
auklet_tbtx,synth_cells,37284
auklet_tbtx,timed_endpoints,33346
auklet_tbtx,wire_length_um,241499
auklet_tbtx_eco,bench_fe_latency_cycles,11
auklet_tbtx_eco,bench_fe_samples_per_kcycle,571.4
auklet_tbtx_eco,bench_power_from_ns,80260.2
auklet_tbtx_eco,bench_power_to_ns,143658
auklet_tbtx_eco,cell_area_um2,6536.05
auklet_tbtx_eco,core_area_um2,18510.8
auklet_tbtx_eco,die_area_um2,19108.3
auklet_tbtx_eco,excepted_endpoints,2228
auklet_tbtx_eco,exceptions,16
auklet_tbtx_eco,hold_slack_ns,0.010794
auklet_tbtx_eco,max_delays_ns,10.8928
auklet_tbtx_eco,period_ns,0.8928
auklet_tbtx_eco,power_mw,37.8818
auklet_tbtx_eco,setup_slack_ns,0.011004
auklet_tbtx_eco,synth_cells,37157
auklet_tbtx_eco,timed_endpoints,33354
auklet_tbtx_eco,wire_length_um,243882
auklet_tbtx_metal,bench_fe_latency_cycles,11
auklet_tbtx_metal,bench_fe_samples_per_kcycle,571.4
auklet_tbtx_metal,bench_power_from_ns,80260.2
auklet_tbtx_metal,bench_power_to_ns,143658
auklet_tbtx_metal,cell_area_um2,6636.48
auklet_tbtx_metal,core_area_um2,18510.8
auklet_tbtx_metal,die_area_um2,19108.3
auklet_tbtx_metal,excepted_endpoints,2250
auklet_tbtx_metal,exceptions,16
auklet_tbtx_metal,hold_slack_ns,0.011363
auklet_tbtx_metal,max_delays_ns,10.8928
auklet_tbtx_metal,period_ns,0.8928
auklet_tbtx_metal,power_mw,37.9491
auklet_tbtx_metal,setup_slack_ns,0.01072
auklet_tbtx_metal,synth_cells,36795
auklet_tbtx_metal,timed_endpoints,33602
auklet_tbtx_metal,wire_length_um,248967
auklet_tbtx_spare,bench_fe_latency_cycles,11
auklet_tbtx_spare,bench_fe_samples_per_kcycle,571.4
auklet_tbtx_spare,bench_power_from_ns,80260.2
auklet_tbtx_spare,bench_power_to_ns,143658
auklet_tbtx_spare,cell_area_um2,6636.48
auklet_tbtx_spare,core_area_um2,18510.8
auklet_tbtx_spare,die_area_um2,19108.3
auklet_tbtx_spare,excepted_endpoints,2228
auklet_tbtx_spare,exceptions,16
auklet_tbtx_spare,hold_slack_ns,0.010872
auklet_tbtx_spare,max_delays_ns,10.8928
auklet_tbtx_spare,period_ns,0.8928
auklet_tbtx_spare,power_mw,37.9341
auklet_tbtx_spare,setup_slack_ns,0.010576
auklet_tbtx_spare,synth_cells,37157
auklet_tbtx_spare,timed_endpoints,33578
auklet_tbtx_spare,wire_length_um,245607
