# rbb_rx global route on M2 to M6, then repair against the routed estimates
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage post_cts

# The platform's derating of every routing layer
set_global_routing_layer_adjustment $signal_layers 0.25

file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_slacks $rbb_corners

# ASAP7 has no antenna rules, so this finds nothing and no diode is placed
check_antennas

# Slew and timing on the routed estimates, rerouting only the nets that moved
# Detailed routing loaded long repeater nets up to 40% beyond this estimate (run rx-5,
# 146 pins over 120 ps), so slew is repaired here to 84 ps.
repair_design -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# Buffer removal is left out of the setup repair, because it moves a buffer's loads onto
# the net before it (rx-11 took 8 out and ended the stage with 22 pins over 120 ps, 20 of
# them on one BUFx2 net). Hold buffers can still overload a net, so slew is repaired once
# more after hold, and setup again after that without taking a buffer out. With the slew
# repair last (run rx-13), its 117 buffers cost 16 ps of setup.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 5
repair_timing -hold -hold_margin 10
repair_design -slew_margin 30
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt
check_placement -verbose

save_stage global_route

# Timing on the routed estimates
estimate_parasitics -global_routing
report_slacks $rbb_corners
report_clock_arrival $rbb_corners
report_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -scenes ff
