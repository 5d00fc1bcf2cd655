# rbb_top pins: ADC buses on the notch edges, frame and results east, STS and packets north
set rbb_level rbb_top
source flow/common/setup.tcl
open_stage macros

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_width [expr {$width / 3}]
set notch_height [expr {$width / 4}]
set edge 5.4

proc box_of {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spread pins evenly along one edge, on tracks clear of the M5 straps
# side: north or south edge (M5, x from low to high), east or west edge (M4, y from low to high).
# inward: +1 when the die lies above or right of the edge line, -1 when below or left.
proc place_along {names side line low high inward} {
  global m5_strap
  set tracks {}
  if {$side in {north south}} {
    set strap_x0 [expr {[dict get $m5_strap offset] - 0.1}]
    set strap_x1 [expr {[dict get $m5_strap offset] + 2 * [dict get $m5_strap width] + [dict get $m5_strap spacing] + 0.1}]
    for {set x [expr {0.012 + 0.048 * ceil($low / 0.048)}]} {$x < $high} {set x [expr {$x + 0.048}]} {
      set phase [expr {fmod($x, [dict get $m5_strap pitch])}]
      if {$phase < $strap_x0 || $phase > $strap_x1} {
        lappend tracks $x
      }
    }
  } else {
    for {set y [expr {0.012 + 0.048 * ceil($low / 0.048)}]} {$y < $high} {set y [expr {$y + 0.048}]} {
      lappend tracks $y
    }
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 2} {
    error "pins: [llength $names] pins do not fit between $low and $high"
  }
  set slot 0
  foreach name $names {
    set along [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
    set across [expr {$line + $inward * 0.1}]
    if {$side in {north south}} {
      place_pin -pin_name $name -layer M5 -location [list $along $across] -pin_size {0.024 0.2} -placed_status
    } else {
      place_pin -pin_name $name -layer M4 -location [list $across $along] -pin_size {0.2 0.024} -placed_status
    }
    incr slot
  }
  puts [format "pins: %3d on the %s edge at %.2f, from %.2f to %.2f um" [llength $names] $side $line $low $high]
}

proc bits {port low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# ADC buses
# Antennas 0 and 1 take their pins on the notch's top edge straight below their own ADC ports.
# The other six take theirs on the notch's right edge, and their buses run east in the south
# margin and up the channels between the lower partitions. Spread along the top edge, the buses
# of antennas 2 to 7 put 140 nets over the cut between antennas 1 and 2 (run top-21).
proc adc_port_span {antenna} {
  set xs {}
  foreach iterm [[[ord::get_db_block] findInst u_rx$antenna] getITerms] {
    if {[string match {adc_sample*} [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [ord::dbu_to_microns $x]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

foreach antenna {0 1} {
  lassign [adc_port_span $antenna] x0 x1
  set low [expr {24 * $antenna}]
  place_along [bits adc_sample $low [expr {$low + 23}]] north $notch_height [expr {max($edge, $x0 - 10.0)}] \
    [expr {min($notch_width - $edge, $x1 + 10.0)}] 1
}

# The ADC clock and reset keep their place at the middle of the right edge, where the clock
# spine starts. The buses that climb furthest east stand lowest.
set right_low [concat [bits adc_sample 96 119] [bits adc_sample 120 143] [bits adc_sample 72 95] [bits adc_sample 144 167]]
set right_high [concat {adc_clk adc_rst_n} [bits adc_sample 48 71] [bits adc_sample 168 191]]
place_along $right_low east $notch_width $edge [expr {$notch_height / 2 - 1.0}] 1
place_along $right_high east $notch_width [expr {$notch_height / 2}] [expr {$notch_height - $edge}] 1

# Core clock, reset, start of frame and results on the east edge, beside the top region
lassign [box_of u_rx5] - lower_y0 - lower_y1
place_along [ports {core_clk core_rst_n sof_strobe res_t*}] east $width $lower_y0 $lower_y1 -1

# Scan ports of a partition sit on the outer edge straight across from it, so each chain
# crosses its own partition on M7 to the pin edge and no channel cut. Partition k takes
# scan_in and scan_out bits 7k to 7k+6.
proc partition_scan {antenna} {
  set low [expr {7 * $antenna}]
  return [list [bits scan_in $low [expr {$low + 6}]] [bits scan_out $low [expr {$low + 6}]]]
}

# Upper band on the north edge. STS chips and configuration packets share antenna 4's span,
# in its east 60 um beside the top region: no horizontal wire crosses a partition, and from
# the span's west end the STS inputs took a 130 um detour round antenna 4 (run top-9, -194.7 ps
# at global route).
# The test controls stand in the middle of antenna 2's span, the middle of the die, because
# scan_en reaches every scan flop and every partition, and a partition needs it 440 ps ahead
# of its clock: from the die's west end the tree to the top region took more than a period.
# The scan pins of antennas 2 and 3 stand at the west end of the span, so that their nets reach
# the partition through the channel west of it: through the one east of it they crossed the
# central channel's cut under the partition's east end (12 nets each, run top-21).
foreach antenna {0 1 2 3 4} {
  lassign [box_of u_rx$antenna] x0 - x1 -
  lassign [partition_scan $antenna] scan_in scan_out
  switch $antenna {
    2 {
      place_along {scan_en test_mode} north $height [expr {($x0 + $x1) / 2 - 5.0}] [expr {($x0 + $x1) / 2 + 5.0}] -1
      set x1 [expr {$x0 + 16.0}]
      set names [concat $scan_in $scan_out]
    }
    3 {
      set x1 [expr {$x0 + 16.0}]
      set names [concat $scan_in $scan_out]
    }
    4 {
      place_along [ports {sts_* cfg_t*}] north $height [expr {$x1 - 60.0}] $x1 -1
      set x1 [expr {$x1 - 60.0}]
      set names [concat $scan_in $scan_out]
    }
    default { set names [concat $scan_in $scan_out] }
  }
  place_along $names north $height $x0 $x1 -1
}

# Lower band on the south edge, and the top's own chains below the top region
foreach antenna {7 6 5} {
  lassign [box_of u_rx$antenna] x0 - x1 -
  place_along [concat {*}[partition_scan $antenna]] south 0 $x0 $x1 1
}
lassign [box_of u_rx5] - - x0 -
place_along [concat [bits scan_in 56 59] [bits scan_out 56 59]] south 0 [expr {$x0 + 12.0}] [expr {$width - $edge}] 1

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] has no place"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports left unplaced"
}

save_stage pins
