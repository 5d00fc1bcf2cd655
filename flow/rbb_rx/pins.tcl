# rbb_rx pins, all on the north edge, grouped by interface west to east
set rbb_level rbb_rx
source flow/common/setup.tcl
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Report chain in at the west end, out at the east end
set groups {
  {rpt_in_valid rpt_in_kind* rpt_in_tag* rpt_in_data*}
  {ctl_valid ctl_op* ctl_arg* ctl_data*}
  {bnd_valid bnd_index*}
  {sts_valid sts_chip}
  {core_rst_n core_ingress_rst_n core_clk}
  {adc_clk adc_rst_n adc_sample*}
  {scan_en test_mode scan_in* scan_out*}
  {rpt_out_valid rpt_out_kind* rpt_out_tag* rpt_out_data*}
}
set order {}
foreach group $groups {
  if {[llength $order]} {
    lappend order {} {} {} {}
  }
  foreach pattern $group {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      error "pins: no port matches $pattern"
    }
    lappend order {*}[lsort -dictionary $names]
  }
}
set pin_count [llength [lsearch -all -not -exact $order {}]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  error "pins: $pin_count of $signal_ports signal ports are in a group"
}

# M5 tracks over the core that keep clear of the grid's M5 straps
set strap_offset [m5_strap_offset]
set strap_x0 [expr {$strap_offset - 0.1}]
set strap_x1 [expr {$strap_offset + 2 * [dict get $m5_strap width] + [dict get $m5_strap spacing] + 0.1}]
set pitch [dict get $m5_strap pitch]
set tracks {}
for {set x [expr {0.012 + 0.048 * ceil(($core_x0 + 0.5) / 0.048)}]} {$x < $core_x1 - 0.5} {set x [expr {$x + 0.048}]} {
  set phase [expr {fmod($x - $core_x0, $pitch)}]
  if {$phase >= $strap_x0 && $phase <= $strap_x1} continue
  lappend tracks $x
}

# Spread the pins and group gaps evenly over those tracks
set slots [llength $order]
set step [expr {double([llength $tracks]) / $slots}]
for {set slot 0} {$slot < $slots} {incr slot} {
  set name [lindex $order $slot]
  if {$name eq {}} continue
  set x [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_y1 - 0.1}]] \
    -pin_size {0.024 0.2} -force_to_die_boundary -placed_status
}
puts [format "pins: %d pins on M5 along the north edge, %d usable tracks, %.2f tracks a slot" \
  $pin_count [llength $tracks] $step]

save_stage pins
