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

# Report chain hops through the gaps between neighbours
# Every net of a hop gets two buffers in one row of the gap between its partitions, 4 um or
# more outside the central channel, one at the gap's west side and one at its east side. The
# hop then crosses the cut between the two partitions in the gap instead of the channel, which
# held 49 to 51 hop nets at every such cut (run top-21). The nets are held so that repair
# leaves them.
set block [ord::get_db_block]
set hop_nets 0
foreach {west east} {0 1 1 2 2 3 3 4 7 6 6 5} {
  set west_box [[$block findInst u_rx$west] getBBox]
  set east_box [[$block findInst u_rx$east] getBBox]
  set gap_x0 [ord::dbu_to_microns [$west_box xMax]]
  set gap_x1 [ord::dbu_to_microns [$east_box xMin]]
  if {$west < 5} {
    set row_y [expr {[ord::dbu_to_microns [$west_box yMin]] + 4.0}]
    set row_step 0.27
  } else {
    set row_y [expr {[ord::dbu_to_microns [$west_box yMax]] - 4.5}]
    set row_step -0.27
  }
  foreach iterm [[$block findInst u_rx$west] getITerms] {
    if {![string match {rpt_out_*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set load ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq [$block findInst u_rx$east]} {
        set load u_rx$east/[[$other getMTerm] getName]
      }
    }
    if {$load eq ""} {
      error "place: u_rx$west/[[$iterm getMTerm] getName] reaches no input of u_rx$east"
    }
    set buffers {}
    foreach x [list [expr {$gap_x0 + 1.0}] [expr {$gap_x1 - 1.5}]] {
      lappend buffers [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R \
        -net [get_nets -of_objects [get_pins $load]] -load_pins [get_pins $load] -location [list $x $row_y] \
        -buffer_name hop -net_name hop_net]]
    }
    foreach buffer $buffers {
      set_dont_touch [get_nets -of_objects [get_pins $buffer/A]]
      set_dont_touch [get_nets -of_objects [get_pins $buffer/Y]]
    }
    set row_y [expr {$row_y + $row_step}]
    incr hop_nets
  }
}
puts "place: $hop_nets report chain hop nets buffered in the gaps between partitions"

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
