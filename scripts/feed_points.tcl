# Feed points of the top's grid. The block ends at M7, and the chip's own grid crosses it on
# M8: a VDD and a VSS strap in every feed_pitch um, VSS half a pitch above VDD, each with a via
# onto every M7 strap of its rail that it crosses. A feed point is such a crossing.
# Returns a list of {x y} in um.
set feed_pitch [expr {[info exists ::env(RBB_FEED_PITCH)] ? $::env(RBB_FEED_PITCH) : 10.8}]
set feed_offsets [list VDD [expr {$feed_pitch / 4}] VSS [expr {3 * $feed_pitch / 4}]]

proc feed_points {block net_name offset} {
  global feed_pitch
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  if {![llength $straps]} {
    error "feed_points: $net_name has no M7 straps"
  }
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set points {}
  foreach strap $straps {
    lassign [lmap value $strap {ord::dbu_to_microns $value}] x0 x1 y0 y1
    set x [expr {($x0 + $x1) / 2}]
    for {set y $offset} {$y < $height} {set y [expr {$y + $feed_pitch}]} {
      if {$y >= $y0 && $y <= $y1} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}
