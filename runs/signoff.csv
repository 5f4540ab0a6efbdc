name,figure,value
rehearsal,bench_latency_cycles,10
rehearsal,bench_slice_pair_cycles,8196
rehearsal,cell_area_um2,731684
rehearsal,core_area_um2,5.25135e+06
rehearsal,die_area_um2,5.49777e+06
rehearsal,excepted_endpoints,6
rehearsal,exceptions,6
rehearsal,hold_slack_ns,0.079334
rehearsal,max_delays_ns,9.708
rehearsal,period_ns,9.708
rehearsal,power_mw,20.3676
rehearsal,setup_slack_ns,0.149748
rehearsal,synth_cells,38665
rehearsal,timed_endpoints,23471
rehearsal,wire_length_um,3.15518e+06
tdu,bench_latency_cycles,10
tdu,bench_slice_pair_cycles,8196
tdu,cell_area_um2,744976
tdu,core_area_um2,5.25135e+06
tdu,die_area_um2,5.49777e+06
tdu,excepted_endpoints,6
tdu,exceptions,6
tdu,hold_slack_ns,0.076503
tdu,max_delays_ns,4.854
tdu,period_ns,9.708
tdu,power_mw,20.5487
tdu,setup_slack_ns,0.244667
tdu,synth_cells,39357
tdu,timed_endpoints,22793
tdu,wire_length_um,3.18601e+06
