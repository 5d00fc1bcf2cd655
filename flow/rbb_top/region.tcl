# rbb_top region: a fence for the top's own logic at the east end of the lower band
set rbb_level rbb_top
source flow/common/setup.tcl
open_stage pdn

set block [ord::get_db_block]

# Cells that stay free: the ADC pin and repeater registers run from the notch pins to the
# partitions, and the band repeaters of ctl_, bnd_ and sts_, the upper chain's head repeater
# and the partitions' own core resets sit between the region and the partitions they drive. Synthesis merged each upper_
# repeater into its lower_ twin.
set free_pattern {^(adc_pin|adc_repeat|upper_(ctl|bnd|sts|rpt)_|lower_(ctl|bnd|sts)_|rx_(core|ingress)_rst_n)}
set free_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [regexp $free_pattern [$inst getName]]} {
    set free([$inst getId]) 1
    incr free_count
  }
}
puts "region: $free_count registers left free by name"

# A logic cell stays free too when every cell it connects to is free, a partition or an
# SRAM, such as the inverter behind each free register's QN. Clock, scan and test nets do
# not count, and a cell on a net of more than 200 pins is a member.
set ignored_nets {core_clk adc_clk scan_en test_mode}
proc all_neighbours_free {inst} {
  global ignored_nets free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $ignored_nets} continue
    if {[llength [$net getITerms]] > 200} {
      return 0
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
      if {![info exists free([$neighbour getId])]} {
        return 0
      }
    }
  }
  return 1
}

set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [info exists free([$inst getId])]} continue
    if {[all_neighbours_free $inst]} {
      set free([$inst getId]) 1
      incr free_count
      set grown 1
    }
  }
}
puts "region: $free_count cells free after following their connections"

# Region: from one channel east of antenna 5 to the core's east edge, as tall as the band
set channel 12.0
set band [[$block findInst u_rx5] getBBox]
set core [$block getCoreArea]
set x0 [expr {[$band xMax] + [ord::microns_to_dbu $channel]}]
set x1 [$core xMax]
set y0 [$band yMin]
set y1 [$band yMax]
set region [odb::dbRegion_create $block top_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region top_logic]

# Members: every other standard cell. The SRAM and the taps inside the fence join too,
# so that the placer counts their area against the region.
set members 0
set member_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "rbb_rx"} continue
  set box [$inst getBBox]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$inst isFixed]} {
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      $group addInst $inst
      if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
      } else {
        set member_area [expr {$member_area + $area}]
      }
    }
    continue
  }
  if {[$master getType] ne "CORE" || [info exists free([$inst getId])]} continue
  $group addInst $inst
  incr members
  set member_area [expr {$member_area + $area}]
}

set width [ord::dbu_to_microns [expr {$x1 - $x0}]]
set height [ord::dbu_to_microns [expr {$y1 - $y0}]]
set free_area [expr {$width * $height - $sram_area}]
puts [format "region: top_region (%.3f, %.3f) to (%.3f, %.3f) um, %.2f x %.2f um" \
  [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
  $width $height]
puts [format "region: %d cells, %.1f um2 with the taps inside, utilization %.1f%% of the %.1f um2 beside the SRAM" \
  $members $member_area [expr {100.0 * $member_area / $free_area}] $free_area]

save_stage region
