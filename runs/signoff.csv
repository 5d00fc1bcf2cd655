name,figure,value
rbb_rx,bench_cir_cycles,11024
rbb_rx,bench_cycles,50209
rbb_rx,bench_lanes,24
rbb_rx,cell_area_um2,9324.03
rbb_rx,cir_lane_cycles,264576
rbb_rx,core_area_um2,20577.8
rbb_rx,die_area_um2,21846.6
rbb_rx,excepted_endpoints,240
rbb_rx,exceptions,4
rbb_rx,hold_slack_ns,0.004652
rbb_rx,max_delays_ns,0.89
rbb_rx,period_ns,0.8903
rbb_rx,power_mw,73.1244
rbb_rx,setup_slack_ns,0.002015
rbb_rx,synth_cells,56213
rbb_rx,timed_endpoints,40396
rbb_rx,wire_length_um,354834
rbb_top,bench_cir_cycles,11024
rbb_top,bench_cycles,50209
rbb_top,bench_lanes,24
rbb_top,cell_area_um2,5439.33
rbb_top,cir_lane_cycles,264576
rbb_top,core_area_um2,277659
rbb_top,die_area_um2,282511
rbb_top,excepted_endpoints,260
rbb_top,exceptions,8
rbb_top,hold_slack_ns,0.006888
rbb_top,max_delays_ns,0.89
rbb_top,period_ns,0.8903
rbb_top,power_mw,609.374
rbb_top,setup_slack_ns,0.011734
rbb_top,synth_cells,27514
rbb_top,timed_endpoints,25334
rbb_top,wire_length_um,495513
