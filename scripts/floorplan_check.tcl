# Floorplan and scan targets of a placed level, run in openroad from the project root
#
#   RBB_LEVEL=rbb_rx openroad -no_init -exit scripts/floorplan_check.tcl
#
# RBB_PLACED and RBB_START name other databases (default build/LEVEL/place.odb and
# build/LEVEL/pdn.odb, the grid stage before placement, for the starting utilization).
# Every figure is printed, and any miss ends the run with exit status 1.

set rbb_level $::env(RBB_LEVEL)
set build build/$rbb_level
set placed_file [expr {[info exists ::env(RBB_PLACED)] ? $::env(RBB_PLACED) : "$build/place.odb"}]
set start_file [expr {[info exists ::env(RBB_START)] ? $::env(RBB_START) : "$build/pdn.odb"}]

set misses 0
proc figure {name value target ok} {
  global misses
  puts [format "%-36s %-14s %-22s %s" $name $value $target [expr {$ok ? "ok" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Filler and decap cells, which the final database holds and utilization leaves out
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Flow settings: the layers the stages route on
source flow/common/setup.tcl
switch $rbb_level {
  rbb_rx {
    set top_signal_layer M6
    set top_supply_layer M6
  }
  rbb_top {
    set top_signal_layer M7
    set top_supply_layer M7
  }
  default {
    error "floorplan_check: unknown level $rbb_level"
  }
}
figure "signal routing layers" $signal_layers "M2-$top_signal_layer" [expr {$signal_layers eq "M2-$top_signal_layer"}]
figure "clock routing layers" $clock_layers "top $top_signal_layer" [string match *-$top_signal_layer $clock_layers]

# The placed design
read_db $placed_file

# Starting utilization on the standard-cell basis
# Cells, scan flops and taps over the core less the SRAM footprints, before placement adds any cell.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set cells 0.0
set macros 0.0
set scan_flops 0
set plain_flops 0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
    continue
  }
  set cells [expr {$cells + [area $master]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[string match DFF* [$master getName]]} {
    incr plain_flops
  }
}
set core [$start_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set starting [expr {100.0 * $cells / ($core_area - $macros)}]
if {$rbb_level eq "rbb_rx"} {
  figure "starting utilization" [format %.2f%% $starting] "46 +- 0.5%" [expr {abs($starting - 46.0) <= 0.5}]
} else {
  figure "starting utilization" [format %.2f%% $starting] "report only" 1
}
figure "plain flops at the start" $plain_flops 0 [expr {$plain_flops == 0}]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y0 [um [$die yMin]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set cells 0.0
set macros 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area $master]}]
  } elseif {![is_fill $master]} {
    set cells [expr {$cells + [area $master]}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr logic_cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set placed [expr {100.0 * $cells / ([um [$core dx]] * [um [$core dy]] - $macros)}]
figure "placed utilization" [format %.2f%% $placed] "report only" 1

# SLVT share of the level's own cells, taps and fill left out
set slvt [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
figure "SLVT share of cells" [format "%.1f%% of %d" $slvt $logic_cells] "at most 35%" [expr {$logic_cells > 0 && $slvt <= 35.0}]
figure "die" [format "%.2f x %.2f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] "rectangle" \
  [expr {[[$block getDieAreaPolygon] isRect] || $rbb_level eq "rbb_top"}]

# Supply pins on the top grid layer, signal pins on no higher layer
set supply_layers {}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } else {
        dict set signal_pin_layers $layer 1
      }
    }
  }
}
set supply_layers [dict keys $supply_layers]
figure "supply pin layers" [join $supply_layers ,] $top_supply_layer [expr {$supply_layers eq $top_supply_layer}]
set highest 0
foreach layer [dict keys $signal_pin_layers] {
  set highest [expr {max($highest, [string range $layer 1 end])}]
}
figure "signal pin layers" [join [dict keys $signal_pin_layers] ,] "up to $top_signal_layer" \
  [expr {$highest > 0 && $highest <= [string range $top_signal_layer 1 end]}]

# Port, or driving pin, behind a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

# Scan inputs and output ports that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Scan chains: each scan_in reaches its scan_out through one domain's flops
switch $rbb_level {
  rbb_rx {
    set chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 adc_clk}
  }
  rbb_top {
    set chains {56 core_clk 57 core_clk 58 core_clk 59 adc_clk}
  }
}
set scan_enable_misses 0
set all_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr all_flops
  if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr scan_enable_misses
  }
}
figure "scan enables off scan_en" $scan_enable_misses 0 [expr {$scan_enable_misses == 0}]

set on_chains 0
dict for {number clock} $chains {
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set wrong_clock 0
  set last ""
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [expr {$last eq {} ? "scan_in" : $last}]"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set flop [$load getInst]
    set last [$flop getName]
    incr length
    if {$length > 5000} {
      set end "a loop"
      break
    }
    if {[source_of [[$flop findITerm CLK] getNet]] ne $clock} {
      incr wrong_clock
    }
    set net [[$flop findITerm QN] getNet]
  }
  incr on_chains $length
  figure "chain $number end" $end "scan_out\[$number\]" [expr {$end eq "scan_out\[$number\]"}]
  figure "chain $number flops" $length "1 to 2000" [expr {$length >= 1 && $length <= 2000}]
  figure "chain $number off $clock" $wrong_clock 0 [expr {$wrong_clock == 0}]
  figure "chain $number last on sync_ff1" [string match *sync_ff1* $last] 0 [expr {![string match *sync_ff1* $last]}]
}
figure "scan flops off every chain" [expr {$all_flops - $on_chains}] 0 [expr {$all_flops == $on_chains}]

if {$rbb_level eq "rbb_rx"} {
  # Pins: all on the north edge, one group per interface, chain in west and out east
  set groups {rpt_in {rpt_in_*} ctl {ctl_*} bnd {bnd_*} sts {sts_*} core {core_*} adc {adc_*}
    test {scan_* test_mode} rpt_out {rpt_out_*}}
  set off_edge 0
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    if {[$box yMax] != [$die yMax]} {
      incr off_edge
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set group ""
    dict for {name patterns} $groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern [$bterm getName]]} {
          set group $name
        }
      }
    }
    if {$group eq ""} {
      set group "ungrouped"
    }
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high
      dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set spans $group [list $x $x]
    }
  }
  figure "signal pins off the north edge" $off_edge 0 [expr {$off_edge == 0}]
  figure "ungrouped pins" [dict exists $spans ungrouped] 0 [expr {![dict exists $spans ungrouped]}]
  set overlaps 0
  dict for {group span} $spans {
    dict for {other other_span} $spans {
      if {$other ne $group && [lindex $other_span 1] >= [lindex $span 0] && [lindex $other_span 0] <= [lindex $span 1]} {
        incr overlaps
      }
    }
  }
  figure "interleaved pin groups" [expr {$overlaps / 2}] 0 [expr {$overlaps == 0}]
  set westmost [lindex [lsort -real -index 1 [lmap {group span} $spans {list $group [lindex $span 0]}]] 0 0]
  set eastmost [lindex [lsort -real -decreasing -index 1 [lmap {group span} $spans {list $group [lindex $span 1]}]] 0 0]
  figure "west end pin group" $westmost rpt_in [expr {$westmost eq "rpt_in"}]
  figure "east end pin group" $eastmost rpt_out [expr {$eastmost eq "rpt_out"}]

  # SRAM row: flush with the core along the south edge, MY beside R0, acquisition set west
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      lappend srams [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set srams [lmap entry [lsort -real -index 0 $srams] {lindex $entry 1}]
  figure "SRAMs" [llength $srams] 8 [expr {[llength $srams] == 8}]
  set off_row 0
  set orientations {}
  set sets {}
  foreach inst $srams {
    if {abs([um [[$inst getBBox] yMin]] - $core_y0) > 0.05} {
      incr off_row
    }
    lappend orientations [$inst getOrient]
    lappend sets [regexp {g_set\\\[0\\\]} [$inst getName]]
  }
  figure "SRAMs off the south core edge" $off_row 0 [expr {$off_row == 0}]
  figure "SRAM orientations" [join $orientations ,] "MY,R0 x4" [expr {$orientations eq {MY R0 MY R0 MY R0 MY R0}}]
  figure "acquisition banks, west to east" [join $sets ,] "1,1,1,1,0,0,0,0" [expr {$sets eq {1 1 1 1 0 0 0 0}}]
  set west_gap [expr {[um [[[lindex $srams 0] getBBox] xMin]] - $core_x0}]
  set east_gap [expr {$core_x1 - [um [[[lindex $srams end] getBBox] xMax]]}]
  figure "row to core, west and east" [format "%.3f %.3f" $west_gap $east_gap] "0 +- 0.05" \
    [expr {abs($west_gap) <= 0.05 && abs($east_gap) <= 0.05}]

  # Pin sides face the pair's shared channel, which global placement keeps clear
  set facing 0
  set blocked 0
  foreach {west east} $srams {
    set west_pin [[$west findITerm clk] getBBox]
    set east_pin [[$east findITerm clk] getBBox]
    if {[$west_pin xMax] == [[$west getBBox] xMax] && [$east_pin xMin] == [[$east getBBox] xMin]} {
      incr facing
    }
    set channel_x0 [[$west getBBox] xMax]
    set channel_x1 [[$east getBBox] xMin]
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] == $channel_x0 && [$box xMax] == $channel_x1} {
        incr blocked
      }
    }
  }
  figure "pairs with pins facing" $facing 4 [expr {$facing == 4}]
  figure "pin channels kept out" $blocked 4 [expr {$blocked == 4}]

  # Halo: no standard cell within 2 um of an SRAM
  set halo [ord::microns_to_dbu 2.0]
  set in_halo 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
      set keep [$sram getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr in_halo
      }
    }
  }
  figure "cells in the SRAM halos" $in_halo 0 [expr {$in_halo == 0}]
}

if {$rbb_level eq "rbb_top"} {
  # Outline: W by W/2 less a notch of W/3 by W/4 at the lower left
  set width $die_x1
  set height $die_y1
  set notch_width [expr {$width / 3}]
  set notch_height [expr {$width / 4}]
  set expected [list 0 $notch_height $notch_width $notch_height $notch_width 0 $width 0 $width $height 0 $height]
  set points {}
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [um [$point getX]] [um [$point getY]]
  }
  set outline_ok [expr {abs($height - $width / 2) < 0.01}]
  foreach {x y} $expected {
    set found 0
    foreach {px py} $points {
      if {abs($px - $x) < 0.01 && abs($py - $y) < 0.01} {
        set found 1
      }
    }
    set outline_ok [expr {$outline_ok && $found}]
  }
  figure "outline" [format "%.2f x %.2f" $width $height] "2:1 less W/3 x W/4" $outline_ok

  # Partitions: upper band 0 to 4 mirrored about x, lower band 7, 6, 5 upright, right of the notch
  set boxes {}
  foreach antenna {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_rx$antenna]
    set box [$inst getBBox]
    dict set boxes $antenna [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
  }
  set bands {upper {0 1 2 3 4} MX lower {7 6 5} R0}
  set widest 0.0
  foreach {band order orient} $bands {
    set wrong 0
    set previous {}
    foreach antenna $order {
      lassign [dict get $boxes $antenna] x0 y0 x1 y1 actual
      if {$actual ne $orient} {
        incr wrong
      }
      if {$previous ne {}} {
        lassign $previous px0 py0 px1 py1
        set gap [expr {$x0 - $px1}]
        set widest [expr {max($widest, $gap)}]
        if {$gap < 0 || abs($y0 - $py0) > 0.01} {
          incr wrong
        }
      }
      set previous [list $x0 $y0 $x1 $y1]
    }
    figure "$band band order and orientation" $wrong 0 [expr {$wrong == 0}]
  }
  lassign [dict get $boxes 0] - upper_y0
  lassign [dict get $boxes 7] lower_x0 - - lower_y1
  set central [expr {$upper_y0 - $lower_y1}]
  set notch_gap [expr {$lower_x0 - $notch_width}]

  # W/3 is not exact in floating point, so a channel of exactly 12 um can read a few 1e-14 over;
  # the limits allow 1e-6 um, far below the database unit
  set limit [expr {12.0 + 1e-6}]
  figure "widest channel between partitions" [format %.2f $widest] "at most 12 um" [expr {$widest <= $limit}]
  figure "central channel" [format %.2f $central] "0 to 12 um" [expr {$central >= 0 && $central <= $limit}]
  figure "antenna 7 right of the notch" [format %.2f $notch_gap] "0 to 12 um" [expr {$notch_gap >= 0 && $notch_gap <= $limit}]

  # Top region: the window SRAM east of antenna 5 in the lower band
  lassign [dict get $boxes 5] - lower_y0 lower_x1 -
  set in_region 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] >= $lower_x1 && [um [$box yMin]] >= $lower_y0 && [um [$box yMax]] <= $lower_y1} {
      incr in_region
    }
  }
  figure "window SRAM in the top region" $in_region 1 [expr {$in_region == 1}]

  # Top region utilization on the standard-cell basis
  # The region is the fence that the flow gives the top's logic, or where there is none yet, the
  # area from one channel east of antenna 5 to the core's east edge. At the start the fence's
  # members count against it with the taps that stand in it, and after placement whatever
  # lies in it counts.
  set fence [$block findRegion top_region]
  if {$fence ne "NULL"} {
    set bounds [lindex [$fence getBoundaries] 0]
    set region [list [um [$bounds xMin]] [um [$bounds yMin]] [um [$bounds xMax]] [um [$bounds yMax]]]
    set members {}
    foreach inst [$fence getRegionInsts] {
      dict set members [$inst getName] 1
    }
    foreach group [$fence getGroups] {
      foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
      }
    }
  } else {
    set region [list [expr {$lower_x1 + 12.0}] $lower_y0 $core_x1 $lower_y1]
  }
  proc in_box {inst box} {
    lassign $box x0 y0 x1 y1
    set bounds [$inst getBBox]
    set x [um [expr {([$bounds xMin] + [$bounds xMax]) / 2}]]
    set y [um [expr {([$bounds yMin] + [$bounds yMax]) / 2}]]
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
  }
  lassign $region x0 y0 x1 y1
  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [in_box $inst $region]} {
      set region_area [expr {$region_area - [area [$inst getMaster]]}]
    }
  }
  set start_cells 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
      if {![in_box $inst $region]} continue
    } elseif {$fence ne "NULL" && ![dict exists $members [$inst getName]]} {
      continue
    }
    set start_cells [expr {$start_cells + [area $master]}]
  }
  set inside 0.0
  set outside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $master]} continue
    if {[in_box $inst $region]} {
      set inside [expr {$inside + [area $master]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set outside [expr {$outside + [area $master]}]
    }
  }
  set region_start [expr {100.0 * $start_cells / $region_area}]
  figure "top region" [format "%.1f x %.1f um%s" [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
    [expr {$fence ne "NULL" ? ", fenced" : ""}]] "report only" 1
  figure "top region starting utilization" [format %.2f%% $region_start] "at most 46.5%" [expr {$region_start <= 46.5}]
  figure "top region placed utilization" [format %.2f%% [expr {100.0 * $inside / $region_area}]] "report only" 1
  figure "top cell area outside the region" [format "%.0f um2, %.1f%%" $outside [expr {100.0 * $outside / ($inside + $outside)}]] \
    "report only" 1

  # Pins on the edges that the floorplan gives them
  lassign [dict get $boxes 4] north_x0 - north_x1 -
  set rules [list \
    {adc_sample\[([0-9]|[1-3][0-9]|4[0-7])\]$} notch_top \
    {adc_sample\[(4[89]|[5-9][0-9]|1[0-9][0-9])\]$} notch_right \
    {^(sof_strobe|res_t.*)$} east \
    {^(sts_|cfg_t)} north_antenna4]
  dict for {pattern side} $rules {
    set off 0
    set count 0
    foreach bterm [$block getBTerms] {
      if {![regexp $pattern [$bterm getName]]} continue
      incr count
      set box [$bterm getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $side {
        notch_top { set ok [expr {abs([um [$box yMin]] - $notch_height) < 0.01 && $x < $notch_width}] }
        notch_right { set ok [expr {abs([um [$box xMin]] - $notch_width) < 0.01 && $y < $notch_height}] }
        east { set ok [expr {[$box xMax] == [$die xMax]}] }
        north_antenna4 { set ok [expr {[$box yMax] == [$die yMax] && $x >= $north_x0 && $x <= $north_x1}] }
      }
      if {!$ok} {
        incr off
      }
    }
    figure "pins off the $side edge" "$off of $count" 0 [expr {$count > 0 && $off == 0}]
  }

  # Partition chains run from their scan_in ports to their scan_out ports
  set broken 0
  for {set antenna 0} {$antenna < 8} {incr antenna} {
    set inst [$block findInst u_rx$antenna]
    for {set chain 0} {$chain < 7} {incr chain} {
      set bit [expr {7 * $antenna + $chain}]
      if {[source_of [[$inst findITerm "scan_in\[$chain\]"] getNet]] ne "scan_in\[$bit\]"} {
        incr broken
      }
      set reached [scan_loads [[$inst findITerm "scan_out\[$chain\]"] getNet]]
      if {[llength $reached] != 1 || ![string match *dbBTerm* [lindex $reached 0]] ||
          [[lindex $reached 0] getName] ne "scan_out\[$bit\]"} {
        incr broken
      }
    }
  }
  figure "partition chain ports not joined" $broken 0 [expr {$broken == 0}]
}

puts "floorplan_check: $misses misses"
exit [expr {$misses > 0}]
