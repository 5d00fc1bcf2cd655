# Bumps of the top: 50 um apart for each rail, VSS offset from VDD by half a pitch both
# ways, each moved onto the middle of the nearest M9 strap of its rail. A bump with no
# strap of its rail within 12.5 um lies outside the outline.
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
  set ::bump_straps($net_name) $straps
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

# Each bump lands on a pad of pad_size um square, which joins every M9 strap of its rail
# that runs under it. The feed points lie along those straps under the pad, 2 um apart,
# so that the current enters over the pad's width and not at one point of one strap.
# Returns a list of {x y} in um.
set pad_size 16.0

proc bump_pad_points {block net_name offset} {
  global pad_size
  set points {}
  foreach bump [bump_points $block $net_name $offset] {
    lassign $bump bump_x bump_y
    set half [expr {$pad_size / 2}]
    set before [llength $points]
    foreach strap $::bump_straps($net_name) {
      lassign $strap x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2}]
      if {abs($x - $bump_x) > $half} continue
      for {set y [expr {$bump_y - $half}]} {$y <= $bump_y + $half + 1e-6} {set y [expr {$y + 2.0}]} {
        if {$y < $y0 || $y > $y1} continue
        lappend points [list $x $y]
      }
    }
    if {[llength $points] == $before} {
      error "bump_pad_points: no $net_name strap under the pad at $bump_x $bump_y"
    }
  }
  return $points
}
