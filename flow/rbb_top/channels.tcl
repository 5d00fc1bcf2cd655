# rbb_top channel geometry, and repeaters on the routes that the channels allow
#
# The partitions take M2 to M6 and the top routes no higher than M7, so a top wire crosses a partition
# only vertically on M7, and every horizontal run lies in a channel, the central channel,
# a margin or the top region. The repair commands place their buffers on a straight line
# between the pins, and the legaliser moves a buffer that lands on a partition to its
# nearest free edge. The net from that buffer then crosses a partition horizontally, and
# routed it detours through the channels at twice its length (run top-10 at global route:
# 13 buffer inputs at 495 to 737 ps of slew, and -174.9 ps on the ADC reset's max delay).

set block [ord::get_db_block]

# Partitions, both bands, and the central channel between them
set core_box [$block getCoreArea]
set die_mid [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set lower {}
set upper {}
set partition_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set corners [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend sram_boxes $corners
    continue
  }
  lappend partition_boxes $corners
  if {[$box yMin] < $die_mid} {
    lappend lower $corners
  } else {
    lappend upper $corners
  }
}
proc column {boxes index op} {
  set values {}
  foreach box $boxes {
    lappend values [lindex $box $index]
  }
  return [tcl::mathfunc::$op {*}$values]
}
set lower_west [column $lower 0 min]
set lower_top [column $lower 3 max]
set lower_east [column $lower 2 max]
set upper_bottom [column $upper 1 min]
set upper_east [column $upper 2 max]
set channel_y [expr {($lower_top + $upper_bottom) / 2}]

# The notch: the lowest rows start at its right edge, and the lowest row that starts at the
# core's west edge lies on its upper edge
set lowest ""
set notch_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$lowest eq "" || [$box yMin] < [lindex $lowest 0] \
      || ([$box yMin] == [lindex $lowest 0] && [$box xMin] < [lindex $lowest 1])} {
    set lowest [list [$box yMin] [$box xMin]]
  }
  if {[$box xMin] <= [$core_box xMin] && ($notch_y eq "" || [$box yMin] < $notch_y)} {
    set notch_y [$box yMin]
  }
}
set notch_x [ord::dbu_to_microns [lindex $lowest 1]]
set notch_y [ord::dbu_to_microns $notch_y]

# The notch itself, W/3 by W/4, which the rows clear by a margin and the ADC pins lie on
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set notch_edge_x [expr {$die_width / 3}]
set notch_edge_y [expr {$die_width / 4}]
set core_x0 [ord::dbu_to_microns [$core_box xMin]]
set core_y0 [ord::dbu_to_microns [$core_box yMin]]
set core_x1 [ord::dbu_to_microns [$core_box xMax]]
set core_y1 [ord::dbu_to_microns [$core_box yMax]]

# A point moved into the core, out of the notch and out of any partition or SRAM, to the
# nearest free edge
proc free_point {point} {
  global notch_x notch_y partition_boxes sram_boxes core_x0 core_y0 core_x1 core_y1
  lassign $point x y
  set margin 2.0
  set x [expr {min(max($x, $core_x0 + $margin), $core_x1 - $margin)}]
  set y [expr {min(max($y, $core_y0 + $margin), $core_y1 - $margin)}]
  if {$x < $notch_x && $y < $notch_y} {
    if {$notch_x - $x < $notch_y - $y} {
      set x [expr {$notch_x + $margin}]
    } else {
      set y [expr {$notch_y + $margin}]
    }
  }
  foreach box [concat $partition_boxes $sram_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Points every 100 um at most along a path, without its first point
proc stops {points {spacing 100.0}} {
  set found {}
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set steps [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend found [list [expr {$x0 + ($x1 - $x0) * double($step) / $steps}] \
        [expr {$y0 + ($y1 - $y0) * double($step) / $steps}]]
    }
  }
  return $found
}

# The nearest point of a path to a point, and its distance along the path from the start
proc on_path {points point} {
  lassign $point px py
  set best ""
  set walked 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    foreach fraction {0.0 0.05 0.1 0.15 0.2 0.25 0.3 0.35 0.4 0.45 0.5 0.55 0.6 0.65 0.7 0.75 0.8 0.85 0.9 0.95 1.0} {
      set x [expr {$x0 + ($x1 - $x0) * $fraction}]
      set y [expr {$y0 + ($y1 - $y0) * $fraction}]
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [list $x $y] [expr {$walked + $length * $fraction}]]
      }
    }
    set walked [expr {$walked + $length}]
  }
  return [lrange $best 1 2]
}

# Routes that the channels allow
# A pin lies on a partition's edge, so a partition counts as blocked 1.5 um inside its edge.
proc over_partition {x y} {
  global partition_boxes
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 1.5 && $x < $x1 - 1.5 && $y > $y0 + 1.5 && $y < $y1 - 1.5} {
      return 1
    }
  }
  return 0
}

proc horizontal_free {y xa xb} {
  global partition_boxes notch_edge_x notch_edge_y
  set low [expr {min($xa, $xb)}]
  set high [expr {max($xa, $xb)}]
  if {$y < $notch_edge_y && $low < $notch_edge_x} {
    return 0
  }
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 + 1.5 && $y < $y1 - 1.5 && $high > $x0 + 1.5 && $low < $x1 - 1.5} {
      return 0
    }
  }
  return 1
}

# A vertical leg may not cross a partition either: M7 alone could, and global route takes such
# a leg round through the channels on M2 and M3 instead (run top-11, up to 588 ps of slew)
proc vertical_free {x ya yb} {
  global partition_boxes notch_edge_x notch_edge_y
  set low [expr {min($ya, $yb)}]
  set high [expr {max($ya, $yb)}]
  if {$x < $notch_edge_x && $low < $notch_edge_y} {
    return 0
  }
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 1.5 && $x < $x1 - 1.5 && $high > $y0 + 1.5 && $low < $y1 - 1.5} {
      return 0
    }
  }
  return 1
}

# Free ground on a 3 um grid: cells whose centre lies on no partition and outside the notch
set grid_step 3.0
set grid_columns [expr {int(ceil($core_x1 / $grid_step))}]
set grid_rows [expr {int(ceil($core_y1 / $grid_step))}]
array set grid_blocked {}
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {($column + 0.5) * $grid_step}]
    set y [expr {($row + 0.5) * $grid_step}]
    set grid_blocked($column,$row) [expr {[over_partition $x $y] || ($x < $notch_edge_x && $y < $notch_edge_y)}]
  }
}

proc grid_cell {point} {
  global grid_step grid_columns grid_rows
  lassign $point x y
  set column [expr {min(max(int($x / $grid_step), 0), $grid_columns - 1)}]
  set row [expr {min(max(int($y / $grid_step), 0), $grid_rows - 1)}]
  return [list $column $row]
}

# Shortest path over free ground, a bend costing as much as 3 steps, as corner points from
# a to b. A pin on a partition's edge starts and ends in its own cell whatever that holds.
proc free_path {a b} {
  global grid_step grid_columns grid_rows grid_blocked
  lassign [grid_cell $a] c0 r0
  lassign [grid_cell $b] c1 r1
  set moves {{1 0} {-1 0} {0 1} {0 -1}}
  array set cost {}
  array set from {}
  set buckets [dict create 0 [list [list $c0 $r0 -1]]]
  set cost($c0,$r0,-1) 0
  set level 0
  set found ""
  set limit [expr {40 * ($grid_columns + $grid_rows)}]
  while {$found eq "" && $level <= $limit} {
    if {![dict exists $buckets $level]} {
      incr level
      continue
    }
    set states [dict get $buckets $level]
    dict unset buckets $level
    foreach state $states {
      lassign $state c r d
      if {$cost($c,$r,$d) < $level} continue
      if {$c == $c1 && $r == $r1} {
        set found $state
        break
      }
      for {set m 0} {$m < 4} {incr m} {
        lassign [lindex $moves $m] dc dr
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {$nc < 0 || $nr < 0 || $nc >= $grid_columns || $nr >= $grid_rows} continue
        if {$grid_blocked($nc,$nr) && !($nc == $c1 && $nr == $r1)} continue
        set step [expr {$d < 0 || $d == $m ? 1 : 4}]
        set next [expr {$level + $step}]
        if {![info exists cost($nc,$nr,$m)] || $next < $cost($nc,$nr,$m)} {
          set cost($nc,$nr,$m) $next
          set from($nc,$nr,$m) [list $c $r $d]
          dict lappend buckets $next [list $nc $nr $m]
        }
      }
    }
    incr level
  }
  if {$found eq ""} {
    error "free_path: no route over free ground from $a to $b"
  }

  # Corner points, walking back from b
  set points [list $b]
  set state $found
  set last_d [lindex $state 2]
  while {[lindex $state 2] >= 0} {
    lassign $state c r d
    if {$d != $last_d} {
      lappend points [list [expr {($c + 0.5) * $grid_step}] [expr {($r + 0.5) * $grid_step}]]
      set last_d $d
    }
    set state $from($c,$r,$d)
  }
  lappend points $a
  return [lreverse $points]
}

# Corner points of a route from a to b: one bend where the ground is free, else the shortest
# path over free ground
proc channel_route {a b} {
  lassign $a xa ya
  lassign $b xb yb
  if {[vertical_free $xa $ya $yb] && [horizontal_free $yb $xa $xb]} {
    return [list $a [list $xa $yb] $b]
  }
  if {[horizontal_free $ya $xa $xb] && [vertical_free $xb $ya $yb]} {
    return [list $a [list $xb $ya] $b]
  }
  return [free_path $a $b]
}

proc crosses {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {!([vertical_free $xa $ya $yb] && [horizontal_free $yb $xa $xb]) \
    && !([horizontal_free $ya $xa $xb] && [vertical_free $xb $ya $yb])}]
}

proc pin_point {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
  } else {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc iterm_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Driver and loads of a net: {driver_object driver_point} and a list of {object point}
proc net_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [list $iterm [pin_point $iterm]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm [pin_point $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list $bterm [pin_point $bterm]]
    } else {
      lappend loads [list $bterm [pin_point $bterm]]
    }
  }
  return [list $driver $loads]
}

# Data nets only: no supply, clock or tree net, and none held already unless asked
proc data_net {net {held 0}} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || (!$held && [$net isDoNotTouch])} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK clk}} {
      return 0
    }
    if {[$iterm isOutputSignal] && ([string match clk* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]])} {
      return 0
    }
  }
  return 1
}

# Buffers that the repair commands put on a straight line, by their names
proc repair_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(wire|rebuffer|split|buffer|max_length|load_slew|max_cap)\d+$} [$inst getName]]}]
}

proc only_load {net} {
  set loads [lindex [net_ends $net] 1]
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0 0]
}

# Names of the nets with a load that no route through the channels reaches in one bend
proc crossing_nets {{held 0}} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![data_net $net $held]} continue
    lassign [net_ends $net] driver loads
    if {$driver eq ""} continue
    foreach load $loads {
      if {[crosses [lindex $driver 1] [lindex $load 1]]} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# Repeaters along the channel route of each crossing net
# A chain of repair buffers that crosses is taken off first, back to the net that feeds it.
# Every load that crossed, or sat at the end of a removed chain, then gets a route of its own
# with a BUFx12f at the driver, at each bend outside a partition and every 100 um along free
# ground. Over a partition a route runs on M7 without a stop, 183 um at most. The new nets
# are held, so that later repair does not put them back on a straight line. The cells must be
# legal first: a repair buffer still standing on a partition reads as a crossing.
proc reroute_crossings {stage} {
  set block [ord::get_db_block]
  set nets [crossing_nets]
  set removed 0
  set rerouted 0
  set inserted 0
  set skipped 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue

    # The whole chain of repair buffers that this net belongs to
    set chain {}
    set root $net
    set root_driver ""
    while {1} {
      lassign [net_ends $root] driver
      if {$driver eq ""} break
      set root_driver [lindex $driver 0]
      if {![string match *dbITerm* $root_driver]} break
      set inst [$root_driver getInst]
      if {![repair_buffer $inst]} break
      lappend chain [$inst getName]
      set root [[$inst findITerm A] getNet]
    }
    set tail $net
    while {1} {
      set load [only_load $tail]
      if {$load eq "" || ![string match *dbITerm* $load] || ![repair_buffer [$load getInst]]} break
      lappend chain [[$load getInst] getName]
      set tail [[[$load getInst] findITerm Y] getNet]
    }
    set ends {}
    if {[llength $chain]} {
      foreach load [lindex [net_ends $tail] 1] {
        lappend ends [lindex $load 0]
      }
      remove_buffers {*}$chain
      incr removed [llength $chain]
      set root [$root_driver getNet]
    }
    if {$root_driver eq "" || [$root isDoNotTouch] || ![data_net $root]} {
      incr skipped
      continue
    }
    lassign [net_ends $root] driver loads
    if {[llength $loads] > 16} {
      puts "channels: [$root getName] has [llength $loads] loads and is left to the repair"
      incr skipped
      continue
    }

    # Routes from the driver, one for each load that needs one, all fed by one buffer at
    # the driver
    set start [lindex $driver 1]
    set heads {}
    foreach load $loads {
      lassign $load object point
      if {$object ni $ends && ![crosses $start $point]} continue
      set route [channel_route $start $point]
      set wanted {}
      foreach corner [lrange $route 1 end-1] {
        lappend wanted $corner
      }
      foreach stop [stops $route] {
        lappend wanted $stop
      }
      set keyed {}
      foreach stop $wanted {
        if {[over_partition {*}$stop]} continue
        lassign [on_path $route $stop] at along
        lappend keyed [list $along $at]
      }
      lassign [on_path $route $point] - length
      set keyed [lsort -real -index 0 $keyed]
      set kept {}
      set last 0.0
      foreach item $keyed {
        if {[lindex $item 0] - $last >= 20.0 && $length - [lindex $item 0] >= 20.0} {
          lappend kept $item
          set last [lindex $item 0]
        }
      }
      if {$length < 60.0} {
        continue
      }
      if {[string match *dbITerm* $object]} {
        set load_pins [get_pins [iterm_name $object]]
      } else {
        set load_pins [get_ports [$object getName]]
      }
      foreach item [lreverse $kept] {
        set at [free_point [lindex $item 1]]
        set inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects $load_pins] -load_pins $load_pins \
          -location $at -buffer_name channel_$stage -net_name channel_${stage}_net]
        set name [get_full_name $inst]
        set_dont_touch [get_nets -of_objects [get_pins $name/Y]]
        set load_pins [get_pins $name/A]
        incr inserted
      }
      lappend heads $load_pins
      incr rerouted
    }
    if {[llength $heads]} {
      set inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets -of_objects [lindex $heads 0]] \
        -load_pins [concat {*}$heads] -location [free_point $start] -buffer_name channel_$stage -net_name channel_${stage}_net]
      set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
      incr inserted
    }
  }
  puts [format "channels: %s, %d nets crossed, %d repair buffers taken off, %d loads rerouted, %d repeaters, %d nets skipped" \
    $stage [llength $nets] $removed $rerouted $inserted $skipped]
  foreach name [crossing_nets 1] {
    puts "channels: $name still crosses"
  }
}
