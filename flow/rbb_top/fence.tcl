# Cells that repair or the clock tree added inside the top region join its group,
# otherwise the legaliser pushes them out of the fence. Only a cell wholly inside joins, so
# that one standing across the fence edge from the channel outside stays out: a channel
# repeater that reached 0.7 um into the fence (top-13), and one with its centre 0.3 um
# inside and its west edge 0.1 um outside (top-26), each joined, and the legaliser then
# failed on another member of the region (DPL-0017). Port buffers stand against the die's
# east edge, beyond the core and so beyond the fence, and are counted within 3 um of that
# edge.
proc join_top_region {} {
  set block [ord::get_db_block]
  set group [$block findGroup top_logic]
  set fence [lindex [[$block findRegion top_region] getBoundaries] 0]
  set margin [ord::microns_to_dbu 3.0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] + $margin &&
        [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "region: $joined new cells joined the top region"
}
