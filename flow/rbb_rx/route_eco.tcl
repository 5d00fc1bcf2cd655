# rbb_rx slew and hold repair on the routed database, against its extracted wires
#
# Detours in detailed routing load some nets beyond what global routing estimated,
# so their slews pass the 120 ps limit once extracted (run rx-7: 75 pins at SS, worst
# 233.7 ps), and one scan input's hold at FF moved by a few ps (-1.87 ps). This stage
# reads the routed wires' parasitics and swaps threshold flavours for setup and hold.
# Only where a slew or hold miss is left does it resize drivers and add hold buffers, let
# only the new and resized cells move, and route again the nets whose pins changed.
# The procedures are shared with the top's repair stage (flow/common/eco.tcl).
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
open_stage route
eco_rename_net_named_instances
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Extracted parasitics of the routed database, one file for both corners, written by
# route_eco_extract.tcl in a session of its own: extraction rewrites the wires it reads
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_in.spef
}
puts "eco: before repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners

set masters [eco_masters]
set before [eco_net_pins]

# Threshold swaps first, to 5 ps of setup at SS and 8 ps of hold: they move neither a pin
# nor a wire, so the extracted parasitics still hold after them. Buffers and resized
# drivers follow only where a slew pin is over the limit or hold stays under 2 ps.
eco_repair_setup 5 ss 3
eco_repair_hold_swap 8 ss 30
report_slacks $rbb_corners
set short {}
foreach path [find_timing_paths -path_delay min -slack_max 2 -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [$path pin]]
}
set over [eco_pins_over 120]
if {![llength $short] && ![llength $over]} {
  set changed [eco_free_changed $before]
  if {[llength $changed]} {
    error "eco: [llength $changed] nets changed by threshold swaps alone"
  }
  puts "eco: threshold swaps alone, no net changed and no routing needed"
  save_stage route_eco
  exit
}
puts "eco: [llength $short] hold endpoints and [llength $over] slew pins left after the swaps"

set locked [eco_lock_placed]
global_route -start_incremental
# Slew to 96 ps, 20% inside the limit
eco_repair_slew 96 BUFx4_ASAP7_75t_R
report_check_types -max_slew -violators
# Hold to 8 ps at FF: flat timing of the hierarchy reads hold inside the block a few ps
# worse than the block alone. A buffer goes in front of each endpoint short of that,
# whatever its setup slack.
eco_repair_hold 8 BUFx2_ASAP7_75t_R ss -1e9
report_slacks $rbb_corners

set moved [eco_place_changed $masters]
puts "eco: [llength $moved] new or resized cells, [llength $locked] cells locked"
set changed [eco_free_changed $before]
puts "eco: [llength $changed] nets changed and routed again"
global_route -end_incremental
eco_free_neighbours $moved
eco_detailed_route $build_dir/reports/route_eco_drc.rpt $build_dir/logs/route_eco.log
eco_unlock $locked

# The router ends its passes with violations left, so the stage reads its report, and a
# database with any is kept apart for reading and never taken for the final stage (run
# rx-12: 493 left after a third attempt, unchanged over 60 passes)
set left [eco_violations $build_dir/reports/route_eco_drc.rpt]
if {$left > 0} {
  write_db $build_dir/route_eco_failed.odb
  error "eco: detailed route left $left violations (database in route_eco_failed.odb)"
}

save_stage route_eco

# Slew and slack on the wires extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco_out.spef
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_out.spef
}
puts "eco: after repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners
