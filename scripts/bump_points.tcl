# Bump feed points of the top: one a bump, bumps 50 um apart for each rail, VSS offset
# from VDD by half a pitch both ways, each moved onto the middle of the nearest M9 strap
# of its rail. A bump with no strap of its rail within 12.5 um lies outside the outline.
# Returns a list of {x y strap_width} in um.
proc bump_points {block net_name offset} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  if {![llength $straps]} {
    error "bump_points: $net_name has no M9 straps"
  }
  set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
  set points {}
  for {set x $offset} {$x < $width} {set x [expr {$x + 50.0}]} {
    for {set y $offset} {$y < $height} {set y [expr {$y + 50.0}]} {
      set best {}
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$y < $y0 || $y > $y1} continue
        set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}]]
        }
      }
      if {$best eq {} || [lindex $best 0] > 12.5} continue
      lappend points [list [lindex $best 1] $y [lindex $best 2]]
    }
  }
  return $points
}

# Bump offsets of each rail
set bump_offsets {VDD 25.0 VSS 50.0}
