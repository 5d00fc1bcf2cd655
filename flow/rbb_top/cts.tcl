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

# Clock distribution
# The partitions take M2 to M6 and the top routes no higher than M7, so no horizontal wire crosses a
# partition, and a net with pins on two sides of one detours through the channels. Built as
# one tree per clock over the whole die, the root sat between the partitions of the lower band,
# its trunk and branches crossed them, and routed they came out twice their length: the top's
# registers arrived about 190 ps later than the estimate the tree was balanced on (run top-8).
# Each clock is therefore distributed by a spine that follows the channels, placed here:
#   spine    from the clock pin to the nearer end of the central channel and along it to the
#            far end, a repeater every 100 um at most
#   taps     one buffer beside each partition clock pin, fed from the spine
#   groups   the top's registers in three groups that each lie in one free area (east: the top
#            region and the margin east of both bands; notch: the strips along the notch's
#            edges; channel: the central channel and the channels between partitions), each
#            with a buffer at its centre, fed from the nearest point of the spine on repeaters,
#            and a tree of its own from the tree builder
#   bands    the band repeater registers of the request and boundary buses, a fourth group
# Each tap and group is then brought to one latency with delay buffers where it leaves the spine,
# and the bands group to that latency less band_lead.
source flow/rbb_top/channels.tcl
source flow/rbb_top/balance.tcl

# The two ends of the central channel, in the free strips beside the lower band
set channel_west [list [expr {$lower_west - 6.0}] $channel_y]
set channel_east [list [expr {$lower_east + 6.0}] $channel_y]
puts [format "clock: central channel at y %.2f um, ends at x %.2f and %.2f um; notch %.2f x %.2f um" \
  $channel_y [lindex $channel_west 0] [lindex $channel_east 0] $notch_x $notch_y]

# Band repeaters launched early
# The band repeaters stand in the top region and drive the request and boundary buses to
# every partition, antenna 0 about 670 um away. Flat timing of top-27 read -23.6 ps at SS
# there, with the repeaters clocked 94 ps after antenna 0's registers, while the paths into
# the repeaters had 371 ps to spare and the nearest partition's inputs 48 ps of hold at FF.
# Their group is balanced band_lead (balance.tcl) before the others. Synthesis merges the
# upper band's repeaters into the lower band's, so both name patterns are looked for.
set band_registers {}
foreach inst [get_cells -quiet {lower_ctl_* upper_ctl_* lower_bnd_* upper_bnd_*}] {
  dict set band_registers [get_full_name $inst] 1
}
if {![dict size $band_registers]} {
  error "clock: no band repeater register found"
}
puts [format "clock: %d band repeater registers, %.0f ps lead" [dict size $band_registers] $::band_lead]

proc sink_group {iterm} {
  global lower_west lower_east upper_bottom upper_east band_registers
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [string map {\\ {}} [[$iterm getInst] getName]]
  }
  if {[dict exists $band_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
    return bands
  }
  lassign [$iterm getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {($y < $upper_bottom && $x > $lower_east) || $x > $upper_east} {
    return east
  }
  if {$y < $upper_bottom && $x < $lower_west} {
    return notch
  }
  return channel
}

# insert_buffer numbers the names it is given; this returns the name it chose
proc buffer {cell net loads at name} {
  set inst [insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $loads] \
    -location $at -buffer_name $name -net_name ${name}_net]
  set name [get_full_name $inst]
  mark_clock_net $name
  dict set ::placed_buffers $name $at
  return $name
}

proc driven_net {name} {
  return [[[[[ord::get_db_block] findInst $name] findITerm Y] getNet] getName]
}

proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set placed_buffers {}
set tree_nets {}
set group_sinks {}
set group_buffers {}
set group_heads {}
foreach clock {core_clk adc_clk} {
  set bterm [$block findBTerm $clock]
  set pin_box [$bterm getBBox]
  set pin [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  if {abs([lindex $pin 0] - [lindex $channel_west 0]) < abs([lindex $pin 0] - [lindex $channel_east 0])} {
    set spine [list $pin $channel_west $channel_east]
  } else {
    set spine [list $pin $channel_east $channel_west]
  }
  set groups {}
  foreach iterm [[$block findNet $clock] getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [sink_group $iterm] $iterm
  }

  # Group and tap buffers, each with its repeaters back to the spine
  set attached {}
  dict for {group iterms} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lappend pins [pin_name $iterm]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
      set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
    }
    set centre [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
    if {$group in {east notch channel bands}} {
      set at [free_point $centre]
      set cell BUFx12f_ASAP7_75t_SL
    } else {
      # A tap stands in the central channel beside its partition pin
      set at [list [lindex $centre 0] $channel_y]
      set cell BUFx6f_ASAP7_75t_SL
    }
    lassign [on_path $spine $at] from along
    # The group buffer is of a master outside the tree builder's list, which skips a net that
    # one of its own buffers drives (CTS-0105)
    set name [buffer $cell $clock $pins $at clkgrp_${clock}_$group]
    set head $name/A
    # A group in the south margin is reached through a channel between the lower partitions
    if {[crosses $from $at]} {
      set branch [lrange [stops [channel_route $from $at]] 0 end-1]
    } else {
      set branch [lrange [stops [list $from $at]] 0 end-1]
    }
    set count 0
    foreach stop [lreverse $branch] {
      incr count
      set head [buffer BUFx12_ASAP7_75t_SL $clock [list $head] $stop clkgrp_${clock}_${group}_r$count]/A
    }
    lappend attached [list $along $head]
    dict set group_sinks $clock $group $pins
    dict set group_buffers $clock $group $name
    dict set group_heads $clock $group $head
    if {$group in {east notch channel bands}} {
      lappend tree_nets [driven_net $name]
    }
    puts [format "clock: %s %s, %d sinks about (%.1f, %.1f) um, buffer at (%.1f, %.1f) um, %.0f um along the spine, %d repeaters to it" \
      $clock $group [llength $pins] {*}$centre {*}$at $along $count]
  }

  # The spine, built from its far end back to the pin: each repeater drives the next one and
  # the heads that leave the spine between the two
  set along_max [tcl::mathfunc::max {*}[lmap item $attached {lindex $item 0}]]
  set spine_stops {}
  foreach stop [stops $spine] {
    lassign [on_path $spine $stop] point along
    if {$along < $along_max} {
      lappend spine_stops [list $along $stop]
    }
  }
  set next ""
  set next_along inf
  set count [llength $spine_stops]
  foreach item [lreverse $spine_stops] {
    lassign $item along stop
    set loads {}
    foreach head $attached {
      if {[lindex $head 0] >= $along && [lindex $head 0] < $next_along} {
        lappend loads [lindex $head 1]
      }
    }
    if {$next ne ""} {
      lappend loads $next/A
    }
    set next [buffer BUFx12_ASAP7_75t_SL $clock $loads $stop clkspine_${clock}_$count]
    set next_along $along
    incr count -1
  }
  puts [format "clock: %s spine of %d repeaters over %.0f um" $clock [llength $spine_stops] $along_max]

  # One strong buffer at the pin drives the spine and what leaves it before the first repeater
  set loads {}
  foreach iterm [[$block findNet $clock] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_name $iterm]
    }
  }
  buffer BUFx12_ASAP7_75t_SL $clock $loads $pin clkroot_$clock
  [$block findNet $clock] setSigType CLOCK
}
detailed_placement

# Trees
# Each group's registers get a tree from the tree builder, estimated on M5 (19 ohm/um) where the
# platform's estimate has 51 ohm/um. The spine, taps and repeaters stay as placed: the builder
# had moved a group buffer to the centre of its sinks, so each is put back where it was placed.
# Leaf clusters are kept within 25 um and 10 sinks: the builder's own choice of 50 um gave the
# ADC pin registers, which stand in columns along the notch edge, leaf nets of up to 30
# registers over 50 um, routed on M2 and M3 at 70.6 ps of clock slew at TT against 60 ps (run
# top-10). A diameter alone lets the builder take about 30 sinks a cluster.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25
dict for {name at} $placed_buffers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  if {abs([ord::dbu_to_microns $x] - [lindex $at 0]) + abs([ord::dbu_to_microns $y] - [lindex $at 1]) > 10.0} {
    puts [format "clock: %s put back from (%.1f, %.1f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setLocation [ord::microns_to_dbu [lindex $at 0]] [ord::microns_to_dbu [lindex $at 1]]
  }
}
detailed_placement

# Group buffer clones
# The tree builder clones a group buffer for a far cluster of its sinks, on the buffer's own
# input net, where the delay buffers of the balance below would pass it by: in run top-22 the
# upper chain's halfway repeater hung on such a clone 400 ps before the rest of the channel
# group (setup -342 ps, 1,376 hold buffers). Each clone is hung below its group buffer instead.
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(clkgrp_[a-z_]+_(east|notch|channel|bands)[0-9]+)$} [$inst getName] -> original]} continue
  set group_output [[[$block findInst $original] findITerm Y] getNet]
  set input [$inst findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $group_output
  puts [format "clock: %s from %s instead of %s" [$inst getName] [$group_output getName] [$old_net getName]]

  # A far clone gets a repeater halfway, as the long tree nets do after the tree
  lassign [[$block findInst $original] getLocation] group_x group_y
  lassign [$inst getLocation] clone_x clone_y
  if {[ord::dbu_to_microns [expr {abs($clone_x - $group_x) + abs($clone_y - $group_y)}]] > 80.0} {
    estimate_parasitics -placement
    set at [free_point [list [ord::dbu_to_microns [expr {($clone_x + $group_x) / 2}]] \
      [ord::dbu_to_microns [expr {($clone_y + $group_y) / 2}]]]]
    set repeater [buffer BUFx12_ASAP7_75t_SL [$group_output getName] [list [$inst getName]/A] $at clkrep_clone]
    puts [format "clock: %s, repeater %s at (%.1f, %.1f) um" [$inst getName] $repeater {*}$at]
  }
}
detailed_placement
estimate_parasitics -placement
estimate_parasitics -placement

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
  # The new connection leaves the parasitic estimate stale (EST-0104 in insert_buffer)
  estimate_parasitics -placement
  set name [string map {\\ {}} [[$pin getInst] getName]]
  set sram_buffer [insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -net [get_nets [$parent getName]] \
    -load_pins [get_pins $name/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  mark_clock_net [get_full_name $sram_buffer]
  puts [format "clock: %s/clk from %s beside %s" $name [$parent getName] [$leaf_buffer getName]]
}
detailed_placement


# Taps and groups balanced against each other
# Each group's tree is balanced inside, not against the other groups and taps of its clock.
# The taps and groups of a clock are brought to the latest one's mean at SS by delay buffers
# where each leaves the spine.
set_propagated_clock [all_clocks]
dict for {clock groups} $group_sinks {
  estimate_parasitics -placement
  set means {}
  dict for {group pins} $groups {
    dict set means $group [group_mean $clock $pins ss]
  }
  set target [tcl::mathfunc::max {*}[dict values [dict remove $means bands]]]
  dict for {group mean} $means {
    set output [dict get $group_buffers $clock $group]/Y
    set head [dict get $group_heads $clock $group]
    lassign [[[ord::get_db_block] findInst [lindex [split $head /] 0]] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set goal [group_target $group $target]
    lassign [add_delay $clock $group $mean $goal $output $head $location] mean added
    puts [format "clock: %s %s, mean %.1f ps at SS against %.1f ps, %d delay buffers" \
      $clock $group $mean $goal $added]
  }
}
detailed_placement

# Port registers about the mean
# Sink clustering left port registers from 64 ps before to 57 ps after the mean (run top-7),
# and the port budgets count from the mean. Each port register more than 15 ps off it moves
# to the leaf net within 15 um, under the same gate or root and with fewer than 12 sinks,
# whose registers arrive nearest the mean at SS. With a reach of 50 um and no cap, the ADC
# pin registers piled onto a few leaves (one of 23 sinks over 50 um), whose clock slew at
# TT read 72.1 ps against 60 ps after routing (run top-12).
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
        if {[$net getITermCount] > $::leaf_sink_cap} continue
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
set ::leaf_sink_cap 12
balance_port_registers ss 15.0 15.0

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
