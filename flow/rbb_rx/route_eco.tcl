# rbb_rx slew and hold repair on the routed database, against its extracted wires
#
# Detours in detailed routing load some nets beyond what global routing estimated,
# so their slews pass the 120 ps limit once extracted (run rx-7: 75 pins at SS, worst
# 233.7 ps), and one scan input's hold at FF moved by a few ps (-1.87 ps). This stage
# reads the routed wires' parasitics, repairs slew and hold on them, lets
# only the new and resized cells move, and routes again the nets whose pins changed.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage route

set block [ord::get_db_block]
file mkdir $build_dir/reports

# Instances named as a net
# The tile buffers of the largest nets share their names with their output nets, so a SPEF
# node of such a net reads as a pin of the buffer. Those instances take a suffix.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
  }
}

# Extracted parasitics of the routed database, one file for both corners, written by
# route_eco_extract.tcl in a session of its own: extraction rewrites the wires it reads
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_in.spef
}
puts "eco: before repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners

# Each instance's master and placement status, and each net's pins, their masters and places.
# A resized cell that keeps its place has its pins elsewhere in the new master, so the master
# belongs to the signature: without it the nets of 40 resized drivers kept their old wires
# (run rx-9).
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend terms [$inst getName]/[[$term getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]:[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# The resizer reads wire-load models on a routed database (EST-0027), so the repair here is
# driven by the extracted wires through timing queries: a driver whose net has a pin over
# 96 ps (20% inside the limit) takes the next drive strength of its cell, for up to three
# rounds, and a net still over then gets a buffer halfway to its far loads.
proc pins_over {limit} {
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

proc drive_of {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $master -> base whole fraction strong vt]} {
    return ""
  }
  return [list $base $vt [expr {$whole + ($fraction eq "" ? 0.0 : 0.1 * [string range $fraction 1 end])}]]
}

proc stronger {master} {
  set own [drive_of $master]
  if {$own eq ""} {
    return ""
  }
  lassign $own base vt drive
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[string match *x1p* $name] || [string match *xp* $name] || [string match DFFHQx4* $name]} continue
      set other [drive_of $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 1] ne $vt || [lindex $other 2] <= $drive} continue
      if {$best eq "" || [lindex $other 2] < [lindex $best 1]} {
        set best [list $name [lindex $other 2]]
      }
    }
  }
  return [lindex $best 0]
}

proc net_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Every placed cell is locked before the incremental route starts, which would otherwise
# count each status change as a moved cell and route every net again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
set resized 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach pin [pins_over 96] {
    set driver [net_driver $pin]
    if {$driver ne "" && [get_full_name [get_cells -of_objects $driver]] ni $drivers} {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set changed 0
  foreach name $drivers {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set bigger [stronger [[$inst getMaster] getName]]
    if {$bigger ne ""} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$bigger] 0]
      incr changed
    }
  }
  puts "eco: slew round $round, [llength $drivers] drivers over 96 ps, $changed resized"
  incr resized $changed
  if {!$changed} break
}

set buffered 0
set by_net {}
foreach pin [pins_over 96] {
  if {[get_property [get_pins $pin] direction] ne "input"} continue
  dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
}
dict for {net pins} $by_net {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  # Halfway between the driver and the far loads: a buffer at the loads leaves the long
  # wire on its own input, which then carries the slew (run rx-9: 216.7 ps at such an input)
  # (a net driven from a port keeps the buffer at its loads)
  set at [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set driver [net_driver [lindex $pins 0]]
  if {$driver ne ""} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set at [list [expr {([lindex $at 0] + [ord::dbu_to_microns $dx]) / 2}] \
      [expr {([lindex $at 1] + [ord::dbu_to_microns $dy]) / 2}]]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_pins [lindex $pins 0]]] -load_pins [get_pins $pins] -location $at \
    -buffer_name eco_slew -net_name eco_slew_net
  incr buffered
}
puts "eco: slew, $resized drivers resized, $buffered nets buffered halfway to their far loads"
report_check_types -max_slew -violators

# Hold to 8 ps at FF: flat timing of the hierarchy reads hold inside the block a few ps
# worse than the block alone. A buffer goes in front of each endpoint short of that.
set held 0
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 8 -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [$path pin]]
  }
  foreach pin $endpoints {
    if {![llength [get_pins -quiet $pin]]} continue
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold_net
    incr held
  }
  puts "eco: hold round $round, [llength $endpoints] endpoints under 8 ps at FF"
  if {![llength $endpoints]} break
}
report_slacks $rbb_corners

# Only new and resized cells move: the resized ones are released from the lock, and new
# cells keep a site clear on each side so that their neighbours' pins stay reachable
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_cells $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
  }
}
puts "eco: [llength $new_cells] new or resized cells, [llength $locked] cells locked"
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap inst $new_cells {$inst getName}]] -left 1 -right 1
}
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set changed {}
dict for {name terms} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  lappend changed $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets changed and routed again"
global_route -end_incremental

# The cells beside a new or resized one can lose the access points of their pins, which
# stops the router with DRT-1231 once it reaches them (run rx-10: after 80 minutes, in its
# third pass). Their signal nets lose their wires too and keep their guides, so that the
# router gives each of those pins a new access from the start.
set near {}
set margin [ord::microns_to_dbu 1.0]
foreach cell $new_cells {
  set box [$cell getBBox]
  lappend near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours 0
set freed 0
foreach inst [$block getInsts] {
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

# A pin that has lost its access points stops the router (DRT-1231), also on a net that
# the repair did not touch: that net loses its wires too, and the router runs again
set attempts 0
while {1} {
  incr attempts
  if {![catch {detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt -verbose 1} message]} {
    break
  }
  # The error carries only its code, so the pin is read from the stage's log
  set text $message
  if {[file readable $build_dir/logs/route_eco.log]} {
    set stream [open $build_dir/logs/route_eco.log]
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
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The router ends its passes with violations left, so the stage reads its report, and a
# database with any is kept apart for reading and never taken for the final stage (run
# rx-12: 493 left after a third attempt, unchanged over 60 passes)
set stream [open $build_dir/reports/route_eco_drc.rpt]
set left [regexp -all {violation type:} [read $stream]]
close $stream
if {$left > 0} {
  write_db $build_dir/route_eco_failed.odb
  error "eco: detailed route left $left violations (database in route_eco_failed.odb)"
}

save_stage route_eco

# Slew and slack on the wires extracted again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco_out.spef
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_out.spef
}
puts "eco: after repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners
