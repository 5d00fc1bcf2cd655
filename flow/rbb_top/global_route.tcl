# rbb_top global route on M2 to M7, then repair against the routed estimates
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage post_cts
source flow/rbb_top/channels.tcl

# The platform's derating of every routing layer, and more on M2 and M3, where the
# detailed route of run top-5 left most of its 12,971 first-pass violations in the region
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Congestion map for the documents
# Drawn from a display minimum of zero, because the top uses only a few percent of its tracks
if {[info exists ::env(RBB_IMAGE)]} {
  gui::set_heatmap Routing DisplayMin 0
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(RBB_IMAGE)
}

set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_slacks $rbb_corners
report_checks -path_delay max -path_group core_clk -format full_clock_expanded -scenes ss
report_checks -path_delay min -format full_clock_expanded -scenes ff

# ASAP7 has no antenna rules, so this finds nothing and no diode is placed
check_antennas

# Taps and groups on the routed estimates
# The clock stage balances on placement estimates, with the delay buffers of a group at one
# point until they are legalized. In run top-14 the east group read 679.8 ps at SS when it
# was balanced, the top's registers 714.3 ps at the end of the clock stage and 744.5 ps at
# global route, with the partition pins unchanged. That took the setup margin of the paths
# into antenna 0 and the hold margin of those out of antenna 5, so the means are read again
# here and the taps and groups brought back to one latency.
source flow/rbb_top/balance.tcl
set routed_means [spine_means]

# Slew and timing on the routed estimates, rerouting only the nets that moved
# Slew is repaired to 84 ps, because detailed routing loads long nets beyond this estimate
# (run rx-5: up to 40% on the partition's repeater nets).
# The repair reads placement estimates here: on the global-route estimates it rerouted each
# net as it changed, which at the top's wire lengths took over 30 minutes (run top-7).
# The incremental route starts first, so that it knows the nets of the new buffers.
estimate_parasitics -placement
global_route -start_incremental
balance_spine $routed_means
detailed_placement
repair_design -slew_margin 30
detailed_placement
reroute_crossings global_route
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt

# The ADC repeat registers of the channel group take their clock up to 67 ps after the notch
# group's pin registers at FF, and the global-route estimates read the paths between them
# 10 to 24 ps better than the extracted wires: they met hold here by over 10 ps and missed it
# by 8.8, 7.4 and 13.7 ps at FF once extracted (runs top-16 to top-18), every miss into an ADC
# repeat register. The pin registers, fed straight from their ports, missed by up to 4.1 ps at
# FF once extracted in top-25. Both are repaired with 25 ps more hold margin, as hold
# uncertainty on their clock pins, which this session alone reads.
set adc_clocks {}
foreach pin [get_pins */CLK] {
  if {[string match {adc_repeat*} [get_full_name $pin]] || [string match {adc_pin*} [get_full_name $pin]]} {
    lappend adc_clocks $pin
  }
}
if {![llength $adc_clocks]} {
  error "hold: no ADC pin or repeat register found"
}
puts "hold: 25 ps more margin at [llength $adc_clocks] ADC pin and repeat registers"
set_clock_uncertainty -hold 33 $adc_clocks

# Hold is repaired on placement estimates: on the global-route estimates 2,411 endpoints had
# not been repaired after an hour (run top-8), each buffer rerouting its nets
# Setup is repaired to 15 ps: top-15 met setup on these estimates and missed it by 18.5 ps
# at sign-off, on a path inside the engine
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -skip_last_gasp -skip_buffer_removal -max_passes 5
estimate_parasitics -placement
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
reroute_crossings global_route_timing
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

# Hold once more on the routed estimates, where top-15 read +2.0 ps at FF after the repair
# above and -8.1 ps at sign-off (scan inputs among the ADC repeat registers). Few endpoints
# are left under the margin by now, so the rerouting that made this slow in top-8 is small.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_hold.rpt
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
