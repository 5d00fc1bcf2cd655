# rbb_rx power grid, ending on M6 with the supply pins there
set rbb_level rbb_rx
source flow/common/setup.tcl
open_stage taps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [m5_strap_offset]

# One more M5 pair over the middle of each SRAM pin channel. The rows there are 2 um wide
# between the SRAM halos, so a regular pair can miss them or catch one rail of the two.
set block [ord::get_db_block]
set core_x0 [[$block getCoreArea] xMin]
set pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set sram_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend sram_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set sram_edges [lsort -integer -index 0 $sram_edges]
set channels 0
foreach west [lrange $sram_edges 0 end-1] east [lrange $sram_edges 1 end] {
  set channel_x0 [lindex $west 1]
  set channel_x1 [lindex $east 0]
  if {[ord::dbu_to_microns [expr {$channel_x1 - $channel_x0}]] > 7.0} continue
  set offset [expr {[ord::dbu_to_microns [expr {($channel_x0 + $channel_x1) / 2 - $core_x0}]] - $pair / 2}]
  add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch [dict get $m5_strap pitch] -offset $offset -number_of_straps 1
  incr channels
}
if {$channels != 4} {
  error "pdn: $channels SRAM pin channels, where the row of eight SRAMs has 4"
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 rails join the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Rails beyond the outermost M5 pairs, at most 0.6 of the strap pitch
set core [$block getCoreArea]
set strap_x0 {}
set strap_x1 {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_x0 [$box xMin]
        lappend strap_x1 [$box xMax]
      }
    }
  }
}
set west_gap [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$strap_x0] - [$core xMin]}]]
set east_gap [ord::dbu_to_microns [expr {[$core xMax] - [tcl::mathfunc::max {*}$strap_x1]}]]
puts [format "pdn: M5 pairs every %.2f um, rails beyond them %.3f um west and %.3f um east" \
  [dict get $m5_strap pitch] $west_gap $east_gap]
if {max($west_gap, $east_gap) > 0.6 * [dict get $m5_strap pitch]} {
  error "pdn: rails run more than 0.6 of the M5 pitch beyond the outermost pair"
}

save_stage pdn
