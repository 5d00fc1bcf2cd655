# rbb_top electrical, setup and hold repair against the built clock tree
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage cts
source flow/rbb_top/channels.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slew and capacitance on the data nets that the tree and its buffers moved
# Repaired to 20 ps inside the limit here, on placement estimates, so that the repair against
# the global route (run top-7: over 30 minutes, each net rerouted as it changed) has less left.
repair_design -slew_margin 20
detailed_placement
reroute_crossings post_cts

# Setup, then hold at both corners
# The hold margin covers flat timing of the hierarchy, which reads hold at a boundary a few
# picoseconds worse than the views do.
# Buffer removal is left out: it took the repeaters off the configuration nets to the
# partitions, which then had 1.5 ns transitions and missed setup by 290 ps (run top-8)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_passes 5
repair_timing -hold -hold_margin 10
detailed_placement
reroute_crossings post_cts_timing
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage post_cts

# Timing against the tree, clocks, cells
estimate_parasitics -placement
report_slacks $rbb_corners
report_clock_arrival $rbb_corners
report_macro_clocks
report_cells
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -scenes ss
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -scenes ff
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -scenes ss
