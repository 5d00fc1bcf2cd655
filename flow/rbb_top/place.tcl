# rbb_top port buffers, electrical and setup repair, detailed placement
set rbb_level rbb_top
source flow/common/setup.tcl
source flow/rbb_top/fence.tcl
source flow/common/fanout.tcl
open_stage stitch
source flow/rbb_top/channels.tcl

# Global placement leaves some members across the fence edge: legalise them into the
# region before any repair sees their wires
detailed_placement

split_large_nets 1000 8 4 BUFx4_ASAP7_75t_R
estimate_parasitics -placement
buffer_ports
repair_design
join_top_region
detailed_placement
reroute_crossings place
join_top_region

# Setup repair against the estimated wires, mostly by Vt swap and sizing
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 3
join_top_region
detailed_placement
reroute_crossings place_setup
join_top_region
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage place

# Timing at placement, slow corner, OCV derates and uncertainty from the SDC
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded
