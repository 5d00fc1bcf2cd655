# Cells that repair or the clock tree added inside the top region join its group,
# otherwise the legaliser pushes them out of the fence. A cell counts by its centre, so
# that one standing across the fence edge from the channel outside stays out: two channel
# repeaters that reached 0.7 um into the fence joined by their edges, and the legaliser
# then failed (DPL-0017). Port buffers stand against the die's east edge, beyond the core
# and so beyond the fence, and are counted within 3 um of that edge.
proc join_top_region {} {
  set block [ord::get_db_block]
  set group [$block findGroup top_logic]
  set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
  set margin [ord::microns_to_dbu 3.0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$fence xMin] && $x < [$fence xMax] + $margin && $y > [$fence yMin] && $y < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "region: $joined new cells joined the top region"
}
