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

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_passes 5
repair_timing -hold -hold_margin 10
# Timing repair undoes part of the slew repair: in rx-11 it removed buffers and
# added hold buffers after it, and 22 pins stood over 120 ps on these same estimates
# when the stage ended (worst 145.3 ps), all of which the routed wires kept. Slew is
# therefore repaired once more, last, to the same 84 ps.
repair_design -slew_margin 30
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
