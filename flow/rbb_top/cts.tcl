# rbb_top clock trees: partitions at their own insertion delay, the SRAM on the register tree
set rbb_level rbb_top
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage place

set block [ord::get_db_block]

# Release the top region
# The fence has held the top's logic through placement, and from here on cells move only
# locally. With the fence in place the legaliser stopped after the tree (DPL-0017 on one of
# its members), so it is released before the build.
set group [$block findGroup top_logic]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion top_region]

# SRAM clock pin off the tree
# The tree builder would give the window SRAM a macro tree of its own, clocked ahead of the
# registers that write it, which costs hold buffers on every SRAM input. It is taken off
# before the build and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# Tree
# Each partition clock pin is a sink that carries the insertion delay of its view (the
# clock tree path arcs), and the builder balances the top's registers against it, so the
# registers on both sides of a partition port see one clock edge. The platform estimates
# clock wires at 51 ohm/um, and M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets

# Leaf nets of the register tree: driven by a tree buffer and loading register clock pins
proc register_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # Dummy loads that balance the tree drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* $master]} {
        incr registers
      }
    }
    if {$registers && $net ne $root_net} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
}

# The SRAM gets a buffer of its own beside the leaf buffer nearest to its clock pin, on the
# same parent net, so it sees the arrival of the registers around it with a clean edge
set leaves [register_leaves [$block findNet core_clk]]
foreach pin $sram_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net $leaves {
    lassign [[driver $net] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [driver $best]
  set parent [[$leaf_buffer findITerm A] getNet]
  $pin connect $parent
  set name [string map {\\ {}} [[$pin getInst] getName]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -net [get_nets [$parent getName]] \
    -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "clock: %s/clk from %s beside %s" $name [$parent getName] [$leaf_buffer getName]]
}
detailed_placement


# Port registers about the mean
# Sink clustering left port registers from 64 ps before to 57 ps after the mean (run top-7),
# and the port budgets count from the mean. Each port register more than 15 ps off it moves
# to the leaf net within 50 um, under the same gate or root, whose registers arrive nearest
# the mean at SS.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc balance_port_registers {corner limit reach} {
  set ports [port_registers]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    set leaves {}
    dict for {pin corners} $pins {
      set time [expr {[dict get $corners $corner] * 1e12}]
      lappend times $time
      dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set candidates {}
    dict for {net values} $leaves {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lassign [[$term getInst] getLocation] x y
          lappend candidates [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $x $y \
            [clock_root $net]]
        }
      }
    }

    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      if {![dict exists $ports $name]} continue
      set off [expr {[dict get $corners $corner] * 1e12 - $mean}]
      if {abs($off) <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      set root [clock_root [$iterm getNet]]
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      set best_off $off
      foreach candidate $candidates {
        lassign $candidate net time leaf_x leaf_y leaf_root
        if {$leaf_root ne $root} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > [ord::microns_to_dbu $reach]} continue
        if {abs($time - $mean) < abs($best_off)} {
          set best $net
          set best_off [expr {$time - $mean}]
        }
      }
      if {$best eq ""} {
        puts [format "clock: port register %s stays at %+.1f ps, no nearer leaf within %.0f um" $name $off $reach]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      puts [format "clock: port register %s from %+.1f to about %+.1f ps on %s" $name $off $best_off [$best getName]]
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_port_registers ss 15.0 50.0

# Port budgets follow the tree, so the constraints are read again with it built
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rbb_top_flow.sdc

save_stage cts

# Insertion delay, the port registers about the mean, the SRAM and the partitions
estimate_parasitics -placement
report_clock_arrival $rbb_corners
report_macro_clocks
foreach antenna {0 1 2 3 4 5 6 7} {
  foreach clock {core_clk adc_clk} {
    set vertex [lindex [[get_pins u_rx$antenna/$clock] vertices] 0]
    dict for {name times} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $times {
        puts [format "clock: u_rx%d/%s at %s, pin %.1f ps" $antenna $clock $corner [expr {$time * 1e12}]]
      }
    }
  }
}
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
