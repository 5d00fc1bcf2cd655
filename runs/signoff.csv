name,figure,value
rbb_rx,bench_cir_cycles,11024
rbb_rx,bench_cycles,50209
rbb_rx,bench_lanes,24
rbb_rx,cell_area_um2,8530.98
rbb_rx,cir_lane_cycles,264576
rbb_rx,core_area_um2,18866.2
rbb_rx,die_area_um2,20081.9
rbb_rx,excepted_endpoints,240
rbb_rx,exceptions,4
rbb_rx,hold_slack_ns,-0.001874
rbb_rx,max_delays_ns,0.89
rbb_rx,period_ns,0.8903
rbb_rx,power_mw,70.365
rbb_rx,setup_slack_ns,0.008095
rbb_rx,synth_cells,49225
rbb_rx,timed_endpoints,38676
rbb_rx,wire_length_um,315911
