# rbb_top repair on the routed database, against its extracted wires
#
# The clock groups are balanced at SS, and the wires and repeaters of the spine lose less
# delay from SS to FF than the groups' own trees: in run top-16 the channel group of adc_clk
# took its clock 67 ps after the notch group at FF, and 9 paths between them missed hold by
# up to 8.8 ps once extracted, though global route had read +10.1 ps on its estimates. Setup
# missed by 4.4 ps at SS on three endpoints inside the engine. This stage reads the routed
# wires (route_eco_extract.tcl), swaps the cells of setup paths short of 5 ps at SS to SLVT
# and those of hold paths short of 5 ps to RVT. Only where a miss is left after that does it
# resize drivers for slew and put a buffer in front of hold endpoints, let the new and
# resized cells move and route again the nets whose pins changed.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
open_stage route
eco_rename_net_named_instances
set block [ord::get_db_block]
file mkdir $build_dir/reports

foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_in.spef
}
puts "eco: before repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners

set masters [eco_masters]
set before [eco_net_pins]

# Threshold swaps first, to 5 ps of setup and hold: they move neither a pin nor a wire, so
# the extracted parasitics still hold after them and the slacks read here are sign-off's
# (top-16: -4.38 ps of setup and -8.83 ps of hold here and in its sign-off run)
eco_repair_setup 5 ss 3

# Paths into the partitions to 40 ps. Flat timing of both levels read them up to 33 ps
# worse than the partition's timing model does here (top-20: u_rx0/bnd_index[12] at
# +16.9 ps against -16.2 ps flat, at SS), since the model's setup arcs come from the
# partition alone with its own clock insertion.
set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == rbb_rx"] -filter "direction == input"]
eco_repair_setup 40 ss 3 $partition_inputs
eco_repair_hold_swap 5 ss 30
report_slacks $rbb_corners
set short {}
foreach path [find_timing_paths -path_delay min -slack_max 2 -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [$path pin]]
}
set over [eco_pins_over 120]

# Buffers and resized drivers only where the swaps leave hold under 2 ps. They cost a
# detailed route of the freed nets: on top-16's database, with 53 new or resized cells, it
# took 56 minutes on 4 threads and left 1,292 violations among the ADC registers of the
# channel, unchanged over its last 60 passes, so the stage stops. A slew pin alone is left
# to route_slew, which resizes only the drivers near the limit: in top-28 one pin over the
# limit took this round to 56 resized drivers at 96 ps, 2,199 freed neighbour nets in the
# top region, and 3,017 violations after the route.
if {[llength $over] && ![llength $short]} {
  puts "eco: [llength $over] slew pins left to route_slew, no hold endpoint"
}
if {[llength $short]} {
  puts "eco: [llength $short] hold endpoints and [llength $over] slew pins left after the swaps"
  set locked [eco_lock_placed]
  global_route -start_incremental
  # Slew to 96 ps, 20% inside the limit, since the rerouted nets are extracted again
  eco_repair_slew 96 BUFx4_ASAP7_75t_R
  report_check_types -max_slew -violators
  # A hold buffer needs about 20 ps of setup slack at SS where it goes
  eco_repair_hold 5 BUFx2_ASAP7_75t_R ss 25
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
  # database with any is kept apart for reading and never taken for the final stage
  set left [eco_violations $build_dir/reports/route_eco_drc.rpt]
  if {$left > 0} {
    write_db $build_dir/route_eco_failed.odb
    error "eco: detailed route left $left violations (database in route_eco_failed.odb)"
  }
} else {
  set changed [eco_free_changed $before]
  if {[llength $changed]} {
    error "eco: [llength $changed] nets changed by threshold swaps alone"
  }
  puts "eco: threshold swaps alone, no net changed and no routing needed"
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
