# rbb_top slew repair on the wires that route_eco routed again
#
# route_eco resizes and buffers on the wires extracted before it, then routes the changed
# nets again. In top-27 that left four pins from 124.3 to 125.1 ps at SS against 120 ps, on
# one register output whose loads had been resized, where the wires before the repair had
# one pin over the limit elsewhere. This stage reads route_eco's own extraction after the
# repair (route_eco_out.spef, written after its database was saved), resizes the drivers of
# any pin still over the limit and routes their nets again. With none over, it saves the
# database unchanged.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
open_stage route_eco
eco_rename_net_named_instances
file mkdir $build_dir/reports

foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_out.spef
}
set over [eco_pins_over 120]
puts "slew: [llength $over] pins over 120 ps on route_eco's wires"

if {[llength $over]} {
  set masters [eco_masters]
  set before [eco_net_pins]
  set locked [eco_lock_placed]
  global_route -start_incremental
  # Drivers to 108 ps, 10% inside the limit: only their own nets change
  eco_repair_slew 108 BUFx4_ASAP7_75t_R
  report_check_types -max_slew -violators
  report_slacks $rbb_corners

  set moved [eco_place_changed $masters]
  puts "slew: [llength $moved] new or resized cells"
  set changed [eco_free_changed $before]
  puts "slew: [llength $changed] nets changed and routed again"
  global_route -end_incremental
  eco_free_neighbours $moved
  eco_detailed_route $build_dir/reports/route_slew_drc.rpt $build_dir/logs/route_slew.log
  eco_unlock $locked

  set left [eco_violations $build_dir/reports/route_slew_drc.rpt]
  if {$left > 0} {
    write_db $build_dir/route_slew_failed.odb
    error "slew: detailed route left $left violations (database in route_slew_failed.odb)"
  }
}

save_stage route_slew

# Slew and slack on the wires extracted again, in this session after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_slew_out.spef
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_slew_out.spef
}
puts "slew: after repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners
