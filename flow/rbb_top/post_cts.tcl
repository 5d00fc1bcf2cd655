# rbb_top electrical, setup and hold repair against the built clock tree
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage cts
source flow/rbb_top/channels.tcl

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Long nets of the trees and the spine
# The tree builder drove the notch group's ADC leaf buffers along two edges of the notch
# from one BUFx12, over about 85 by 76 um, and their inputs read up to 137 ps of slew at
# every corner at sign-off (run top-14). The last segment of the core_clk spine runs about
# 169 um past its final stop, and its far loads read 148.9 ps (run top-15). Loads more than
# 80 um from the driver of a tree or spine net move to a repeater of the driver's size,
# one for each side of the driver that they lie on, placed on free ground halfway to the
# farthest of them. The spine's own repeaters stay where they are.
source flow/rbb_top/balance.tcl
set block [ord::get_db_block]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]] &&
      ![string match clkspine_* [[$driver getInst] getName]]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set sides {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [string match clkspine_* [[$term getInst] getName]]} continue
    lassign [$term getAvgXY] found x y
    set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance <= 80.0} continue
    if {abs($x - $driver_x) >= abs($y - $driver_y)} {
      set side [expr {$x < $driver_x ? "west" : "east"}]
    } else {
      set side [expr {$y < $driver_y ? "south" : "north"}]
    }
    dict lappend sides $side [list $distance [string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName] $x $y]
  }
  dict for {side far} $sides {
    lappend long_nets [list [$net getName] [[[$driver getInst] getMaster] getName] \
      [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] [lsort -real -index 0 $far]]
  }
}
foreach item $long_nets {
  lassign $item net cell driver_at far
  lassign [lindex $far 0] distance
  lassign [lindex $far end] farthest pin x y
  set at [free_point [list [expr {([lindex $driver_at 0] + [ord::dbu_to_microns $x]) / 2}] \
    [expr {([lindex $driver_at 1] + [ord::dbu_to_microns $y]) / 2}]]]
  set repeater [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net] \
    -load_pins [get_pins [lmap load $far {lindex $load 1}]] -location $at -buffer_name clkrep -net_name clkrep_net]]
  mark_clock_net $repeater
  puts [format "clock: %s, %d loads from %.0f um on, onto %s at (%.1f, %.1f) um" \
    $net [llength $far] $distance $repeater {*}$at]
}
detailed_placement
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
