# Procedures of the repair stages on a routed database (route_eco of each level)
#
# A repair stage reads the routed wires' parasitics from a file that a session of its own
# extracted, changes cells through timing queries, lets only new and resized cells move,
# and routes again the nets whose pins changed. Cells swapped to another threshold flavour
# keep their place and wires: the flavours of a cell differ only in their implant layers.

# Instances named as a net
# The tile buffers of the largest nets share their names with their output nets, so a SPEF
# node of such a net reads as a pin of the buffer. Those instances take a suffix, here, in
# the extraction session and in the final stage alike.
proc eco_rename_net_named_instances {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_buffer"
    }
  }
}

# Each instance's master
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Each net's pins, their masters and places
# A resized cell that keeps its place has its pins elsewhere in the new master, so the master
# belongs to the signature: without it the nets of 40 resized drivers kept their old wires
# (run rx-9). A threshold flavour is left out of the master's name, since a swap between
# flavours moves no pin.
proc eco_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} master
      lappend terms [$inst getName]/[[$term getMTerm] getName]:$master@[$inst getLocation]:[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Every placed cell is locked before the incremental route starts, which would otherwise
# count each status change as a moved cell and route every net again
proc eco_lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Pins whose slew passes a limit, read from the checker's report
proc eco_pins_over {limit} {
  set_max_transition $limit [current_design]
  tee -variable report -quiet {report_check_types -max_slew -violators}
  set_max_transition 120 [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_drive_of {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> base whole fraction strong vt]} {
    return ""
  }
  return [list $base $vt [expr {$whole + ($fraction eq "" ? 0.0 : 0.1 * [string range $fraction 1 end])}]]
}

# The next drive strength of a cell in its own flavour, among the cells the flow may use
proc eco_stronger {master} {
  set own [eco_drive_of $master]
  if {$own eq ""} {
    return ""
  }
  lassign $own base vt drive
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string match *x1p* $name] || [string match *xp* $name] || [string match DFFHQx4* $name]} continue
      set other [eco_drive_of $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $vt || [lindex $other 2] <= $drive} continue
      if {$best eq "" || [lindex $other 2] < [lindex $best 1]} {
        set best [list $name [lindex $other 2]]
      }
    }
  }
  return [lindex $best 0]
}

proc eco_net_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc eco_pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Slew: a driver whose net has a pin over the limit takes the next drive strength of its
# cell, for up to three rounds, and a net still over then gets a buffer halfway to its far
# loads. The resizer reads wire-load models on a routed database (EST-0027), so the repair
# is driven by the extracted wires through timing queries.
proc eco_repair_slew {limit buffer_cell} {
  set resized 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach pin [eco_pins_over $limit] {
      set driver [eco_net_driver $pin]
      if {$driver ne "" && [get_full_name [get_cells -of_objects $driver]] ni $drivers} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set changed 0
    foreach name $drivers {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set bigger [eco_stronger [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
        incr changed
      }
    }
    puts "eco: slew round $round, [llength $drivers] drivers over $limit ps, $changed resized"
    incr resized $changed
    if {!$changed} break
  }

  set buffered 0
  set refused {}
  set by_net {}
  foreach pin [eco_pins_over $limit] {
    if {[get_property [get_pins $pin] direction] ne "input"} continue
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $by_net {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [eco_pin_xy [get_pins $pin]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # Halfway between the driver and the far loads: a buffer at the loads leaves the long
    # wire on its own input, which then carries the slew (run rx-9: 216.7 ps at such an input)
    # (a net driven from a port keeps the buffer at its loads)
    set at [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set driver [eco_net_driver [lindex $pins 0]]
    if {$driver ne ""} {
      lassign [eco_pin_xy $driver] dx dy
      set at [list [expr {([lindex $at 0] + $dx) / 2}] [expr {([lindex $at 1] + $dy) / 2}]]
    }
    if {[catch {insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
        -load_pins [get_pins $pins] -location $at -buffer_name eco_slew -net_name eco_slew_net} message]} {
      puts "eco: slew, no buffer on net $net: $message"
      lappend refused $net
      continue
    }
    incr buffered
  }
  puts "eco: slew, $resized drivers resized, $buffered nets buffered halfway to their far loads, [llength $refused] refused"
}

# The data pins of a path, from its endpoint back to the launching register, its clock pin
# excluded, as names: a cell swap invalidates the path objects of the timer
proc eco_data_pins {path} {
  set names {}
  foreach pin [[$path path] pins] {
    if {[get_property $pin is_register_clock]} break
    lappend names [list [get_full_name $pin] [get_property $pin direction]]
  }
  return $names
}

# Setup: the cells of each path short of the margin in the scene are swapped to SLVT, from
# the endpoint back to the launching register, its clock pin excluded. The clock tree is
# already SLVT, and a swap moves neither a pin nor a wire.
proc eco_repair_setup {margin scene rounds {endpoints {}}} {
  set swapped 0
  set to {}
  if {[llength $endpoints]} {
    set to [list -to $endpoints]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths {*}$to -path_delay max -slack_max $margin -group_path_count 1000 \
      -endpoint_path_count 1 -sort_by_slack -scenes $scene]
    set changed 0
    set walks [lmap path $paths {eco_data_pins $path}]
    foreach walk $walks {
      foreach entry $walk {
        set cell [get_cells -quiet -of_objects [get_pins [lindex $entry 0]]]
        if {![llength $cell]} continue
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
        set target [get_lib_cells -quiet */$faster]
        if {![llength $target]} continue
        replace_cell $cell [lindex $target 0]
        incr changed
      }
    }
    puts "eco: setup round $round, [llength $paths] endpoints under $margin ps at $scene, $changed cells swapped to SLVT"
    incr swapped $changed
    if {!$changed} break
  }
  return $swapped
}

# Worst setup slack at a pin in a scene, in ps
proc eco_setup_slack {pin scene} {
  set paths [find_timing_paths -path_delay max -to [get_pins $pin] -scenes $scene]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Hold: the data cells of each path short of the margin, from the endpoint back to the
# launching register, are swapped one at a time to RVT, the slowest flavour, while the
# worst setup path through the cell keeps the floor in the setup scene, until the path
# reaches the margin. Like the swaps for setup, this moves neither a pin nor a wire.
proc eco_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -to [get_pins $pin]]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc eco_setup_slack_through {pin scene} {
  set paths [find_timing_paths -path_delay max -through [get_pins $pin] -scenes $scene]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc eco_repair_hold_swap {margin setup_scene setup_floor} {
  set swapped 0
  set short {}
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]
  set walks {}
  foreach path $paths {
    set drivers {}
    foreach entry [eco_data_pins $path] {
      if {[lindex $entry 1] eq "output"} {
        lappend drivers [lindex $entry 0]
      }
    }
    lappend walks [list [get_full_name [$path pin]] $drivers]
  }
  foreach walk $walks {
    lassign $walk endpoint drivers
    foreach pin $drivers {
      if {[eco_hold_slack $endpoint] >= $margin} break
      set cell [get_cells -quiet -of_objects [get_pins $pin]]
      if {![llength $cell]} continue
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower]} continue
      set target [get_lib_cells -quiet */$slower]
      if {![llength $target]} continue
      if {[eco_setup_slack_through $pin $setup_scene] < $setup_floor} continue
      replace_cell $cell [lindex $target 0]
      if {[eco_setup_slack_through $pin $setup_scene] < $setup_floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      incr swapped
    }
    if {[eco_hold_slack $endpoint] < $margin} {
      lappend short $endpoint
    }
  }
  puts "eco: hold, [llength $walks] endpoints under $margin ps, $swapped cells swapped to RVT, [llength $short] still under"
  return $short
}

# Hold: a buffer goes in front of each endpoint short of the margin, for up to three rounds,
# where the endpoint's setup slack in the setup scene can carry it
proc eco_repair_hold {margin buffer_cell setup_scene setup_floor} {
  set held 0
  set kept {}
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [$path pin]]
      if {$pin ni $kept} {
        lappend endpoints $pin
      }
    }
    set added 0
    foreach pin $endpoints {
      if {![llength [get_pins -quiet $pin]]} continue
      if {[eco_setup_slack $pin $setup_scene] < $setup_floor} {
        lappend kept $pin
        continue
      }
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
        -location [eco_pin_xy [get_pins $pin]] -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
    puts "eco: hold round $round, [llength $endpoints] endpoints under $margin ps, $added buffered"
    incr held $added
    if {!$added} break
  }
  if {[llength $kept]} {
    puts "eco: hold, [llength $kept] endpoints left unbuffered, under $setup_floor ps of setup slack: $kept"
  }
  return $held
}

# Only new and resized cells move: the resized ones are released from the lock, and new
# cells keep a site clear on each side so that their neighbours' pins stay reachable. A cell
# swapped to another flavour keeps its place.
proc eco_place_changed {masters} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend moved $inst
      continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {} was
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} now
    if {$was ne $now} {
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
  }
  if {[llength $moved]} {
    set_placement_padding -instances [get_cells [lmap inst $moved {$inst getName}]] -left 1 -right 1
  }
  detailed_placement
  check_placement -verbose
  return $moved
}

# Nets whose pins changed or moved lose their wires and are routed again
proc eco_free_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name terms} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    lappend changed $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# The cells beside a new or resized one can lose the access points of their pins, which
# stops the router with DRT-1231 once it reaches them (run rx-10: after 80 minutes, in its
# third pass). Their signal nets lose their wires too and keep their guides, so that the
# router gives each of those pins a new access from the start.
proc eco_free_neighbours {moved} {
  set near {}
  set margin [ord::microns_to_dbu 1.0]
  foreach cell $moved {
    set box [$cell getBBox]
    lappend near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set neighbours 0
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set beside 0
    foreach area $near {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set beside 1
        break
      }
    }
    if {!$beside} continue
    incr neighbours
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  puts "eco: $neighbours cells beside the new and resized ones, $freed more nets lose their wires"
}

# Detailed route of the freed nets
# A pin that has lost its access points stops the router (DRT-1231), also on a net that
# the repair did not touch: that net loses its wires too, and the router runs again. The
# error carries only its code, so the pin is read from the stage's log.
proc eco_detailed_route {report log} {
  set block [ord::get_db_block]
  set attempts 0
  while {1} {
    incr attempts
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} {
      break
    }
    set text $message
    if {[file readable $log]} {
      set stream [open $log]
      append text "\n" [read $stream]
      close $stream
    }
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {$attempts >= 4 || ![llength $found]} {
      error "eco: detailed route stopped: $message"
    }
    set pin_name [lindex $found end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: detailed route stopped on $pin_name, which names no instance: $message"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco: DRT-1231 on $pin_name, net [$net getName] loses its wires and keeps its guides"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: detailed route in $attempts attempts"
}

# Violations that the router's report lists
proc eco_violations {report} {
  set stream [open $report]
  set left [regexp -all {violation type:} [read $stream]]
  close $stream
  return $left
}
