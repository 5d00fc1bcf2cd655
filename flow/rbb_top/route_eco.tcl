# rbb_top slew and hold repair on the routed database, against extracted parasitics
#
# Detours in detailed routing load some long nets beyond what global routing
# estimated, so their slews pass the 120 ps limit once extracted. The repair
# runs on the extracted wires, and only the nets that it touched are routed again.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage route

foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route.spef
}
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners

# Each net's pins and their places, to find the nets that the repair changes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      lappend terms [[$term getInst] getName]/[[$term getMTerm] getName]@[[$term getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# Margin on the limit, since the rerouted nets are extracted again at sign-off
# Hold is repaired against the routed clock tree: on global-route estimates its long wires
# made hold at FF 110 ps worse than the placement estimates that the earlier repairs saw
# (run top-8).
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
set changed 0
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets changed and routed again"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt -verbose 1
check_placement -verbose

save_stage route_eco
