name,figure,value
tfa,abort_cycles_spread,0
tfa,bench_abort_cycles,6
tfa,bench_cycles,30046
tfa,bench_frame_cycles,128
tfa,cell_area_um2,1.32589e+06
tfa,core_area_um2,2.85432e+06
tfa,die_area_um2,2.99386e+06
tfa,excepted_endpoints,3404
tfa,exceptions,14
tfa,hold_slack_ns,0.061213
tfa,max_delays_ns,47.2727
tfa,period_ns,7.2727
tfa,power_mw,54.525
tfa,setup_slack_ns,0.886556
tfa,synth_cells,55704
tfa,timed_endpoints,54488
tfa,wire_length_um,3.86957e+06
