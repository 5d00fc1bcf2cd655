# Buffers for the largest nets, one for each tile of the core
# Electrical repair re-estimates a net's Steiner tree after each buffer it adds, and on
# scan_en (9,526 loads in the partition) that did not end in 26 minutes. One buffer for
# each tile's loads first leaves repair nets of a few hundred loads.
proc split_large_nets {min_loads columns rows buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set core [$block getCoreArea]
  set tile_width [expr {([$core xMax] - [$core xMin]) / $columns}]
  set tile_height [expr {([$core yMax] - [$core yMin]) / $rows}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $min_loads} continue
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {$clock} continue
    set tiles [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set location [[$iterm getInst] getLocation]
      set column [expr {min($columns - 1, max(0, ([lindex $location 0] - [$core xMin]) / $tile_width))}]
      set row [expr {min($rows - 1, max(0, ([lindex $location 1] - [$core yMin]) / $tile_height))}]
      dict lappend tiles "${column}_$row" $iterm
    }
    set name [$net getName]
    foreach tile [dict keys $tiles] {
      set loads [dict get $tiles $tile]
      set buffer [odb::dbInst_create $block $master "${name}_tile_$tile"]
      set tile_net [odb::dbNet_create $block "${name}_tile_$tile"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $tile_net
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        set location [[$iterm getInst] getLocation]
        set sum_x [expr {$sum_x + [lindex $location 0]}]
        set sum_y [expr {$sum_y + [lindex $location 1]}]
        $iterm disconnect
        $iterm connect $tile_net
      }
      $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "fanout: %s split into %d tiles" $name [dict size $tiles]]
  }
}
