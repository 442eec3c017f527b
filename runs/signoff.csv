name,figure,value
tfa,abort_cycles_spread,0
tfa,bench_abort_cycles,6
tfa,bench_cycles,30060
tfa,bench_frame_cycles,128
tfa,bench_stream_end_ns,200660
tfa,bench_stream_start_ns,95478
tfa,cell_area_um2,1.31921e+06
tfa,core_area_um2,2.85432e+06
tfa,die_area_um2,2.99386e+06
tfa,excepted_endpoints,3424
tfa,exceptions,14
tfa,hold_slack_ns,0.031284
tfa,max_delays_ns,47.2727
tfa,period_ns,7.2727
tfa,power_mw,94.2001
tfa,setup_slack_ns,0.976875
tfa,synth_cells,55708
tfa,timed_endpoints,54131
tfa,wire_length_um,3.82592e+06
tfa_area1,abort_cycles_spread,0
tfa_area1,bench_abort_cycles,6
tfa_area1,bench_cycles,30537
tfa_area1,bench_frame_cycles,128
tfa_area1,bench_stream_end_ns,175216
tfa_area1,bench_stream_start_ns,84816
tfa_area1,cell_area_um2,1.3467e+06
tfa_area1,core_area_um2,2.15412e+06
tfa_area1,die_area_um2,2.27571e+06
tfa_area1,excepted_endpoints,3436
tfa_area1,exceptions,14
tfa_area1,hold_slack_ns,0.062415
tfa_area1,max_delays_ns,46.25
tfa_area1,period_ns,6.25
tfa_area1,power_mw,91.2966
tfa_area1,setup_slack_ns,0.209605
tfa_area1,synth_cells,55892
tfa_area1,timed_endpoints,55361
tfa_area1,wire_length_um,3.6465e+06
tfa_eco1,abort_cycles_spread,0
tfa_eco1,bench_abort_cycles,6
tfa_eco1,bench_cycles,30060
tfa_eco1,bench_frame_cycles,128
tfa_eco1,bench_stream_end_ns,200660
tfa_eco1,bench_stream_start_ns,95478
tfa_eco1,cell_area_um2,1.34662e+06
tfa_eco1,core_area_um2,2.85432e+06
tfa_eco1,die_area_um2,2.99386e+06
tfa_eco1,excepted_endpoints,3420
tfa_eco1,exceptions,14
tfa_eco1,hold_slack_ns,0.030947
tfa_eco1,max_delays_ns,47.2727
tfa_eco1,period_ns,7.2727
tfa_eco1,power_mw,95.5384
tfa_eco1,setup_slack_ns,0.980654
tfa_eco1,synth_cells,56664
tfa_eco1,timed_endpoints,55599
tfa_eco1,wire_length_um,3.88269e+06
tfa_l6,abort_cycles_spread,0
tfa_l6,bench_abort_cycles,6
tfa_l6,bench_cycles,26985
tfa_l6,bench_frame_cycles,96
tfa_l6,bench_stream_end_ns,152616
tfa_l6,bench_stream_start_ns,84816
tfa_l6,cell_area_um2,1.55979e+06
tfa_l6,core_area_um2,3.28738e+06
tfa_l6,die_area_um2,3.57791e+06
tfa_l6,excepted_endpoints,3452
tfa_l6,exceptions,14
tfa_l6,hold_slack_ns,0.064487
tfa_l6,max_delays_ns,46.25
tfa_l6,period_ns,6.25
tfa_l6,power_mw,124.513
tfa_l6,setup_slack_ns,0.237072
tfa_l6,synth_cells,67046
tfa_l6,timed_endpoints,63251
tfa_l6,wire_length_um,5.00291e+06
tfa_pwr1,abort_cycles_spread,0
tfa_pwr1,bench_abort_cycles,6
tfa_pwr1,bench_cycles,30060
tfa_pwr1,bench_frame_cycles,128
tfa_pwr1,bench_stream_end_ns,200660
tfa_pwr1,bench_stream_start_ns,95478
tfa_pwr1,cell_area_um2,1.33009e+06
tfa_pwr1,core_area_um2,2.85432e+06
tfa_pwr1,die_area_um2,2.99386e+06
tfa_pwr1,excepted_endpoints,3408
tfa_pwr1,exceptions,14
tfa_pwr1,hold_slack_ns,0.062546
tfa_pwr1,max_delays_ns,47.2727
tfa_pwr1,period_ns,7.2727
tfa_pwr1,power_mw,76.721
tfa_pwr1,setup_slack_ns,1.05699
tfa_pwr1,synth_cells,55499
tfa_pwr1,timed_endpoints,55459
tfa_pwr1,wire_length_um,4.06872e+06
tfa_s160,abort_cycles_spread,0
tfa_s160,bench_abort_cycles,6
tfa_s160,bench_cycles,30537
tfa_s160,bench_frame_cycles,128
tfa_s160,bench_stream_end_ns,175216
tfa_s160,bench_stream_start_ns,84816
tfa_s160,cell_area_um2,1.33366e+06
tfa_s160,core_area_um2,2.85432e+06
tfa_s160,die_area_um2,2.99386e+06
tfa_s160,excepted_endpoints,3432
tfa_s160,exceptions,14
tfa_s160,hold_slack_ns,0.052252
tfa_s160,max_delays_ns,46.25
tfa_s160,period_ns,6.25
tfa_s160,power_mw,92.3873
tfa_s160,setup_slack_ns,0.231532
tfa_s160,synth_cells,55892
tfa_s160,timed_endpoints,55569
tfa_s160,wire_length_um,4.16879e+06
