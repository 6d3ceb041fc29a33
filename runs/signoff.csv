name,figure,value
babbitt_mbe,bench_latency_cycles,26
babbitt_mbe,bench_mbist_cycles,5136
babbitt_mbe,bench_pixels_per_kcycle,1000
babbitt_mbe,cell_area_um2,752112
babbitt_mbe,core_area_um2,9.06523e+06
babbitt_mbe,die_area_um2,9.31384e+06
babbitt_mbe,excepted_endpoints,21170
babbitt_mbe,exceptions,13
babbitt_mbe,hold_slack_ns,0.037711
babbitt_mbe,latency_spread_cycles,0
babbitt_mbe,max_delays_ns,67.2727
babbitt_mbe,period_ns,7.2727
babbitt_mbe,power_mw,114.077
babbitt_mbe,setup_slack_ns,0.403188
babbitt_mbe,synth_cells,25428
babbitt_mbe,timed_endpoints,36466
babbitt_mbe,wire_length_um,2.94703e+06
mbe_instant,bench_latency_cycles,26
mbe_instant,bench_mbist_cycles,5136
mbe_instant,bench_pixels_per_kcycle,1000
mbe_instant,cell_area_um2,458265
mbe_instant,core_area_um2,1.63378e+06
mbe_instant,die_area_um2,1.65676e+06
mbe_instant,excepted_endpoints,32
mbe_instant,exceptions,5
mbe_instant,hold_slack_ns,0.039501
mbe_instant,max_delays_ns,47.2727
mbe_instant,period_ns,7.2727
mbe_instant,power_mw,21.8904
mbe_instant,setup_slack_ns,0.048571
mbe_instant,synth_cells,22770
mbe_instant,timed_endpoints,16572
mbe_instant,wire_length_um,1.50745e+06
