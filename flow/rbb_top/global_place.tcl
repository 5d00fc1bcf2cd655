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

# Routability mode diverged (GPL-0307) on the free cells, a few hundred on a nearly empty die
global_placement -density 0.60

foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach blockage [$block getBlockages] {
  $blockage setMaxDensity 0.0
}

save_stage global_place
