# rbb_top global placement, the top's own logic inside its region
set rbb_level rbb_top
source flow/common/setup.tcl
open_stage region

set block [ord::get_db_block]

# The global placer charges every placement blockage to every region, so the notch's
# blockage (44,681 um2) would leave the top region a negative free area. The notch has no
# rows and stays blocked without it, so the blockage is opened for this step only.
foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 100.0
}

# The upper chain's head repeaters are held while the rest is placed, one stage beside
# antenna 0's report inputs and one halfway from the top region along the central
# channel, so that each run is a full cycle between registers and the last one is
# short against the partition's input budget. Left to the placer they can land anywhere.
set rx0 [$block findInst u_rx0]
set rx0_box [$rx0 getBBox]
set pin_x 0
set pin_y 0
set pins 0
foreach iterm [$rx0 getITerms] {
  if {[string match {rpt_in_*} [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set pin_x [expr {$pin_x + $x}]
      set pin_y [expr {$pin_y + $y}]
      incr pins
    }
  }
}
if {$pins == 0} {
  error "global_place: no report input pins found on u_rx0"
}
set pin_x [expr {$pin_x / $pins}]
set pin_y [expr {$pin_y / $pins}]
set gap [ord::microns_to_dbu 4.0]
if {$pin_y - [$rx0_box yMin] < [$rx0_box yMax] - $pin_y} {
  set hold_y [expr {[$rx0_box yMin] - $gap}]
} else {
  set hold_y [expr {[$rx0_box yMax] + $gap}]
}
set region_box [lindex [[$block findRegion top_region] getBoundaries] 0]
set mid_x [expr {($pin_x + ([$region_box xMin] + [$region_box xMax]) / 2) / 2}]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^upper_rpt_mid_} $name]} {
    $inst setLocation $mid_x $hold_y
  } elseif {[regexp {^upper_rpt_} $name]} {
    $inst setLocation $pin_x $hold_y
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
if {[llength $held] == 0} {
  error "global_place: no upper chain head repeater found"
}
puts [format "place: %d head repeater registers held at x %.2f and %.2f um, y %.2f um" [llength $held] \
  [ord::dbu_to_microns $mid_x] [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $hold_y]]

# ADC registers
# Antennas 0 and 1 have their pin registers beside their pins and their repeat registers beside
# their partition ports. The other six have their pin registers at the foot of the notch's right
# edge and their repeat registers in the south margin, at the foot of the channel between lower
# partitions that lies east of their port. Each of those buses then runs in the south margin and
# up that channel and crosses none of the central channel's cuts. Left to the placer, the repeat
# registers gathered in the central channel (run top-21). From the upper end of the right edge
# the way through the central channel is as short as the one through the south margin, so the
# pin registers stand at the foot of the edge.
proc sequential_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc sequential_ahead {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isSequential]} {
        return [$iterm getInst]
      }
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc hold_at {inst x y} {
  global held
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend held $inst
}

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set notch_width [expr {$die_width / 3}]
set notch_height [expr {$die_width / 4}]
set lower_boxes {}
foreach antenna {5 6 7} {
  set box [[$block findInst u_rx$antenna] getBBox]
  lappend lower_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [$box yMin]]]
}
set adc_held 0
set foot_count {}
foreach antenna {0 1 2 3 4 5 6 7} {
  set rx [$block findInst u_rx$antenna]
  for {set bit 0} {$bit < 24} {incr bit} {
    set port [$block findBTerm "adc_sample\[[expr {24 * $antenna + $bit}]\]"]
    set box [$port getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin_register [sequential_ahead [$port getNet]]
    set iterm [$rx findITerm "adc_sample\[$bit\]"]
    set repeat_register [sequential_behind [$iterm getNet]]
    if {$pin_register eq "" || $repeat_register eq ""} {
      error "global_place: no ADC registers found for bit $bit of antenna $antenna"
    }
    if {abs($port_x - $notch_width) < 1.0} {
      set slot [expr {24 * ($antenna - 2) + $bit}]
      hold_at $pin_register [expr {$notch_width + 3.0 + ($slot % 3) * 3.0}] [expr {3.0 + ($slot / 3) * 1.08}]
    } else {
      hold_at $pin_register $port_x [expr {$notch_height + 3.0}]
    }

    lassign [$iterm getAvgXY] found x y
    set rx_x [ord::dbu_to_microns $x]
    set rx_y [ord::dbu_to_microns $y]
    if {$antenna in {0 1}} {
      hold_at $repeat_register $rx_x [expr {$rx_y - 3.0}]
    } else {
      set foot ""
      foreach lower $lower_boxes {
        lassign $lower x0 x1 y0
        if {$rx_x > $x0 && $rx_x < $x1} {
          set foot [list $x1 $y0]
        }
      }
      if {$foot eq ""} {
        error "global_place: antenna $antenna's ADC port stands over no lower partition"
      }
      lassign $foot gap_x band_y
      dict incr foot_count $gap_x
      set slot [expr {[dict get $foot_count $gap_x] - 1}]
      hold_at $repeat_register [expr {$gap_x - 3.0 + ($slot % 4) * 2.2}] [expr {$band_y - 3.0 - ($slot / 4) * 0.54}]
    }
    incr adc_held 2
  }
}
puts "place: $adc_held ADC pin and repeat registers held"

# Routability mode diverged (GPL-0307) on the free cells, a few hundred on a nearly empty die
global_placement -density 0.60

foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 0.0
}

save_stage global_place
