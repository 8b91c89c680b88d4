name,figure,value
imr,bench_ctu_end_ready_low_cycles,90
imr,bench_cu16_interval_cycles,192
imr,bench_cycles,86714
imr,bench_latency16_cycles,229
imr,bench_mbist_cycles,2565
imr,bench_workload_cycles_per_cu,190
imr,bench_workload_scoring_pct,78
imr,cell_area_um2,14992.2
imr,core_area_um2,55330.5
imr,die_area_um2,56058.9
imr,excepted_endpoints,416
imr,exceptions,16
imr,hold_slack_ns,0.009019
imr,max_delays_ns,6
imr,period_ns,1
imr,power_mw,152.32
imr,setup_slack_ns,0.009674
imr,synth_cells,87073
imr,timed_endpoints,100845
imr,wire_length_um,1.21955e+06
imr_1g1,bench_ctu_end_ready_low_cycles,90
imr_1g1,bench_cu16_interval_cycles,192
imr_1g1,bench_cycles,86722
imr_1g1,bench_latency16_cycles,229
imr_1g1,bench_mbist_cycles,2565
imr_1g1,bench_workload_cycles_per_cu,190
imr_1g1,bench_workload_scoring_pct,78
imr_1g1,cell_area_um2,14738.4
imr_1g1,core_area_um2,55330.5
imr_1g1,die_area_um2,56058.9
imr_1g1,excepted_endpoints,416
imr_1g1,exceptions,16
imr_1g1,hold_slack_ns,0.009108
imr_1g1,max_delays_ns,5.909
imr_1g1,period_ns,0.909
imr_1g1,power_mw,167.505
imr_1g1,setup_slack_ns,0.008323
imr_1g1,synth_cells,87235
imr_1g1,timed_endpoints,100844
imr_1g1,wire_length_um,1.24354e+06
imr_1g1_fix,bench_ctu_end_ready_low_cycles,90
imr_1g1_fix,bench_cu16_interval_cycles,192
imr_1g1_fix,bench_cycles,86643
imr_1g1_fix,bench_latency16_cycles,229
imr_1g1_fix,bench_mbist_cycles,2565
imr_1g1_fix,bench_row_start_latency_cycles,206
imr_1g1_fix,bench_workload_cycles_per_cu,190
imr_1g1_fix,bench_workload_scoring_pct,78
imr_1g1_fix,cell_area_um2,14775.3
imr_1g1_fix,core_area_um2,55330.5
imr_1g1_fix,die_area_um2,56058.9
imr_1g1_fix,excepted_endpoints,420
imr_1g1_fix,exceptions,14
imr_1g1_fix,hold_slack_ns,0.009193
imr_1g1_fix,max_delays_ns,5.909
imr_1g1_fix,period_ns,0.909
imr_1g1_fix,power_mw,166.791
imr_1g1_fix,setup_slack_ns,0.013803
imr_1g1_fix,synth_cells,86369
imr_1g1_fix,timed_endpoints,101114
imr_1g1_fix,wire_length_um,1.30152e+06
imr_1g1_spare,bench_ctu_end_ready_low_cycles,90
imr_1g1_spare,bench_cu16_interval_cycles,192
imr_1g1_spare,bench_cycles,86722
imr_1g1_spare,bench_latency16_cycles,229
imr_1g1_spare,bench_mbist_cycles,2565
imr_1g1_spare,bench_workload_cycles_per_cu,190
imr_1g1_spare,bench_workload_scoring_pct,78
imr_1g1_spare,cell_area_um2,15017.1
imr_1g1_spare,core_area_um2,55330.5
imr_1g1_spare,die_area_um2,56058.9
imr_1g1_spare,excepted_endpoints,416
imr_1g1_spare,exceptions,16
imr_1g1_spare,hold_slack_ns,0.008373
imr_1g1_spare,max_delays_ns,5.909
imr_1g1_spare,period_ns,0.909
imr_1g1_spare,power_mw,168.318
imr_1g1_spare,setup_slack_ns,0.007001
imr_1g1_spare,synth_cells,87235
imr_1g1_spare,timed_endpoints,100844
imr_1g1_spare,wire_length_um,1.2495e+06
imr_eco,bench_ctu_end_ready_low_cycles,90
imr_eco,bench_cu16_interval_cycles,192
imr_eco,bench_cycles,86714
imr_eco,bench_latency16_cycles,229
imr_eco,bench_mbist_cycles,2565
imr_eco,bench_workload_cycles_per_cu,190
imr_eco,bench_workload_scoring_pct,78
imr_eco,cell_area_um2,14992.4
imr_eco,core_area_um2,55330.5
imr_eco,die_area_um2,56058.9
imr_eco,excepted_endpoints,416
imr_eco,exceptions,16
imr_eco,hold_slack_ns,0.009019
imr_eco,max_delays_ns,6
imr_eco,period_ns,1
imr_eco,power_mw,152.32
imr_eco,setup_slack_ns,0.009674
imr_eco,synth_cells,87262
imr_eco,timed_endpoints,100841
imr_eco,wire_length_um,1.21956e+06
