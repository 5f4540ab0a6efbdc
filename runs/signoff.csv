name,figure,value
tdu,bench_latency_cycles,10
tdu,bench_slice_pair_cycles,8196
tdu,cell_area_um2,711515
tdu,core_area_um2,5.25135e+06
tdu,die_area_um2,5.49777e+06
tdu,excepted_endpoints,6
tdu,exceptions,6
tdu,hold_slack_ns,0.044176
tdu,max_delays_ns,9.708
tdu,period_ns,9.708
tdu,power_mw,19.9982
tdu,setup_slack_ns,0.018045
tdu,synth_cells,38665
tdu,timed_endpoints,23455
tdu,wire_length_um,3.11928e+06
