# rbb_top slew repair on the wires that route_eco routed again
#
# route_eco resizes and buffers on the wires extracted before it, then routes the changed
# nets again. In top-27 that left four pins from 124.3 to 125.1 ps at SS against 120 ps, on
# one register output whose loads had been resized, where the wires before the repair had
# one pin over the limit elsewhere. This stage reads route_eco's own extraction after the
# repair (route_eco_out.spef, written after its database was saved), resizes the drivers of
# any pin still over the limit, buffers a net that resizing leaves over it, and routes
# their nets again. With none over, it saves the database unchanged.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
open_stage route_eco
eco_rename_net_named_instances
file mkdir $build_dir/reports

# The signal nets named at the router's markers and those of the cells within 0.5 um of a
# marker lose their wires and keep their guides. Returns how many nets lost wires.
proc slew_free_markers {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  set number {([-0-9.]+)}
  foreach {- x0 y0 x1 y1} [regexp -all -inline \
      "bbox = \\(\\s*$number,\\s*$number\\s*\\) - \\(\\s*$number,\\s*$number\\s*\\)" $text] {
    set margin 0.5
    lappend boxes [list [ord::microns_to_dbu [expr {$x0 - $margin}]] [ord::microns_to_dbu [expr {$y0 - $margin}]] \
      [ord::microns_to_dbu [expr {$x1 + $margin}]] [ord::microns_to_dbu [expr {$y1 + $margin}]]]
  }
  if {[llength $boxes] != [eco_violations $report]} {
    error "slew: [llength $boxes] marker boxes read from $report, which lists [eco_violations $report] violations"
  }
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  set freed 0
  dict for {name net} $nets {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}

foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_eco_out.spef
}
set over [eco_pins_over 120]
puts "slew: [llength $over] pins over 120 ps on route_eco's wires"

if {[llength $over]} {
  set masters [eco_masters]
  set before [eco_net_pins]
  set locked [eco_lock_placed]
  global_route -start_incremental

  # Channel repeater nets over the limit
  # The place stage's channel repeaters and their nets are held from repair, and their
  # drivers are the largest buffers, so a net of theirs over the limit can only take a buffer
  # halfway. In top-29 one such net, 100 um along the channel from a BUFx24, read 139.6 ps at
  # SS after this stage, and the held net had refused the buffer (RSZ-3017). Those nets are
  # released for the repair and held again after it.
  set released {}
  foreach pin $over {
    set net [get_nets -of_objects [get_pins $pin]]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isDoNotTouch] && [get_full_name $net] ni $released} {
      unset_dont_touch $net
      lappend released [get_full_name $net]
    }
  }
  puts "slew: [llength $released] held nets released for the repair"

  # Drivers to 108 ps, 10% inside the limit: only their own nets change
  eco_repair_slew 108 BUFx4_ASAP7_75t_R
  foreach name $released {
    set_dont_touch [get_nets $name]
  }
  report_check_types -max_slew -violators
  report_slacks $rbb_corners

  set moved [eco_place_changed $masters]
  puts "slew: [llength $moved] new or resized cells"
  set changed [eco_free_changed $before]
  puts "slew: [llength $changed] nets changed and routed again"
  global_route -end_incremental
  eco_free_neighbours $moved
  eco_detailed_route $build_dir/reports/route_slew_drc.rpt $build_dir/logs/route_slew.log

  # Markers that the route leaves: their nets and the nets of the cells under them lose their
  # wires and are routed again. In top-31 this route left 54 markers (shorts and end-of-line
  # spacing on M2 beside the changed cells), and a second route over the same wires went
  # from 45 to 12 and stayed there, since the router keeps the wires that it did not route.
  set left [eco_violations $build_dir/reports/route_slew_drc.rpt]
  for {set round 1} {$left > 0 && $round <= 3} {incr round} {
    set freed [slew_free_markers $build_dir/reports/route_slew_drc.rpt]
    puts "slew: round $round, $left violations, $freed nets lose their wires"
    eco_detailed_route $build_dir/reports/route_slew_drc.rpt $build_dir/logs/route_slew.log
    set left [eco_violations $build_dir/reports/route_slew_drc.rpt]
  }
  eco_unlock $locked

  if {$left > 0} {
    write_db $build_dir/route_slew_failed.odb
    error "slew: detailed route left $left violations (database in route_slew_failed.odb)"
  }
}

save_stage route_slew

# Slew and slack on the wires extracted again, in this session after the save
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_slew_out.spef
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/route_slew_out.spef
}
puts "slew: after repair, on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_slacks $rbb_corners
