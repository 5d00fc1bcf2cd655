# rbb_top outline: a 2:1 rectangle less the front end's notch, sized from the partition
set rbb_level rbb_top
source flow/common/setup.tcl

read_kit_lefs
read_verilog $build_dir/synth.v
link_design rbb_top

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# Top region: the top's own cells at 46% on the standard-cell basis, scan flops
# and taps included, beside its window SRAM
set scan_growth 0.0
set top_cells 0.0
set top_srams 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "rbb_rx"} continue
  if {[$master isBlock]} {
    set top_srams [expr {$top_srams + $area}]
    continue
  }
  set top_cells [expr {$top_cells + $area}]
  if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(S?[LR])$} [$master getName] -> drive vt]} {
    set growth [expr {[[$db findMaster SDFH${drive}_ASAP7_75t_$vt] getWidth] - [$master getWidth]}]
    set scan_growth [expr {$scan_growth + [ord::dbu_to_microns $growth] * $row_height}]
  }
}
set utilization 0.46
set tap_share 0.015
set region_area [expr {(1 + $tap_share) * ($top_cells + $scan_growth) / $utilization + $top_srams}]

# Partition and channels
set partition [$db findMaster rbb_rx]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set channel 12.0
set edge 5.4

# Width W of the 2:1 outline, the largest of four needs:
#   upper band: five partitions and four channels
#   lower band, in the two thirds right of the notch: a channel at the notch,
#     three partitions, three channels and the top region
#   height W/2: two bands and the central channel
#   notch height W/4: no higher than the upper band's lower edge
set region_width [expr {$region_area / $partition_height}]
set upper [expr {5 * $partition_width + 4 * $channel + 2 * $edge}]
set lower [expr {1.5 * (4 * $channel + 3 * $partition_width + $region_width + $edge)}]
set height [expr {2 * (2 * $partition_height + $channel + 2 * $edge)}]
set notch [expr {4 * ($partition_height + $edge)}]
set width [expr {max($upper, $lower, $height, $notch)}]

# W is a multiple of 3.24 um, so W/2, W/3 and W/4 fall on rows and sites
set width [expr {3.24 * ceil($width / 3.24)}]
set die_height [expr {$width / 2}]
set notch_width [expr {$width / 3}]
set notch_height [expr {$width / 4}]
set outline [list 0 $notch_height $notch_width $notch_height $notch_width 0 $width 0 \
  $width $die_height 0 $die_height]

# The core stands eight rows inside the outline, so the rails along its edges keep their vias
set margin [expr {8 * $row_height}]
set core [list $margin [expr {$notch_height + $margin}] [expr {$notch_width + $margin}] [expr {$notch_height + $margin}] \
  [expr {$notch_width + $margin}] $margin [expr {$width - $margin}] $margin \
  [expr {$width - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
prepare_design

# Synthesis leaves one tie cell for each constant, so a constant such as a partition's
# bnd_index[2:0] would be one net across the die. Each load gets its own tie cell.
set tie_ports {}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)x1_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName] -> kind]} {
    set port "[[$inst getMaster] getName]/[dict get {LO L HI H} $kind]"
    if {$port ni $tie_ports} {
      lappend tie_ports $port
    }
  }
}
foreach port $tie_ports {
  repair_tie_fanout -separation 0 $port
}

# The partitions are not placed yet, so the new tie cells stand on nothing: the placer places them
foreach inst [$block getInsts] {
  if {[regexp {^TIE(LO|HI)x1_ASAP7_75t_S?[LR]$} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

puts [format "floorplan: partition %.3f x %.3f um, top cells %.1f um2, scan growth %.1f um2, SRAM %.1f um2" \
  $partition_width $partition_height $top_cells $scan_growth $top_srams]
puts [format "floorplan: widths needed: upper band %.1f, lower band %.1f, height %.1f, notch %.1f um" \
  $upper $lower $height $notch]
puts [format "floorplan: outline %.2f x %.2f um less a notch of %.2f x %.2f um, top region about %.1f um wide" \
  $width $die_height $notch_width $notch_height $region_width]

save_stage floorplan
