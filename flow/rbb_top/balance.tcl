# Clock balance of the top's spine: the mean arrival of each tap and group, and delay
# buffers where a tap or group leaves the spine

# Nets of the spine, taps, groups and delay buffers are marked as clock nets as they are made.
# The tree builder marks only its own nets, and the estimate gives any other net the
# platform's signal wire of 32 ohm/um, where the clock estimate has M5's 19. Left as signal
# nets, the spine and taps were estimated slower than they routed, and the partitions far
# along the spine, balanced on that estimate, came out up to 115 ps early at SS (run top-10).
proc mark_clock_net {name} {
  [[[[ord::get_db_block] findInst $name] findITerm Y] getNet] setSigType CLOCK
}

# A sink's latency is its clock pin's arrival, and at a partition pin that plus the insertion
# delay of the view (the middle of its clock tree path arcs)
proc view_insertion {corner clock} {
  global view_insertions
  if {[info exists view_insertions($corner,$clock)]} {
    return $view_insertions($corner,$clock)
  }
  set file build/rbb_rx/views/rbb_rx_[dict get {ss slow tt typical ff fast} $corner].lib
  set channel [open $file]
  set pin ""
  set type ""
  set values {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {$pin eq $clock && [regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
    } elseif {$pin eq $clock && $type ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      dict set values $type $value
      set type ""
    }
  }
  close $channel
  if {![dict exists $values min] || ![dict exists $values max]} {
    error "view_insertion: no clock tree path arcs for $clock in $file"
  }
  set view_insertions($corner,$clock) [expr {([dict get $values min] + [dict get $values max]) / 2}]
  return $view_insertions($corner,$clock)
}

proc group_mean {clock pins corner} {
  # Arrivals are read from the timing graph, brought up to date first
  sta::worst_slack_cmd max
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    set times_here [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times_here $clock $corner]} {
      error "group_mean: no $clock arrival at $name"
    }
    set time [expr {[dict get $times_here $clock $corner] * 1e12}]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set time [expr {$time + [view_insertion $corner $clock]}]
    }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Takes one buffer out again, its loads back on its input net
proc unbuffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Arrival at one pin at SS, in ps
proc pin_arrival {clock name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {[dict get $times $clock ss] * 1e12}]
}

# A delay buffer shifts every sink of its group alike, so after the first full count each
# step is measured at the group buffer's output on placement estimates. A step takes the
# slowest delay cell that does not pass the target, or else the one that passes it least if
# that comes nearer. The delay cells are of the partitions' clock flavour (SLVT), so that a
# balance struck at SS holds at FF: with RVT delay cells (101 of 112 in run top-12) the top's
# registers came out 26 ps after antenna 0 at SS and 69 ps before it at FF, since RVT gains
# more speed from SS to FF than the partitions' SLVT trees.
set delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

proc add_delay {clock group start target output head location} {
  global delay_cells
  estimate_parasitics -placement
  set base [pin_arrival $clock $output]
  set mean $start
  set added 0
  # Gain of one slowest delay cell in the chain, and whether batches may still be tried
  set step 0.0
  set batching 1
  while {$target - $mean > 3.0 && $added < 80} {
    # Each full estimate and timing update takes seconds, so once a cell's gain is known,
    # several of the slowest cell go in at once while they stay short of the target with
    # a quarter to spare. The arrival grows with every cell, so each of them would have
    # been kept one at a time, and the chain is the same. A batch that passes the target
    # comes out again, and the group goes on one cell at a time.
    if {$batching && $step > 0.0} {
      set batch [expr {min(80 - $added, int(floor(($target + 3.0 - $mean) / (1.25 * $step))) - 1)}]
      if {$batch >= 2} {
        set cell [lindex $delay_cells 0]
        set inserted {}
        set batch_head $head
        for {set count 0} {$count < $batch} {incr count} {
          set net [[[sta::sta_to_db_pin [get_pins $batch_head]] getNet] getName]
          set delay [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $batch_head] \
            -location $location -buffer_name clkdly_${clock}_$group -net_name clkdly_${clock}_${group}_net]]
          mark_clock_net $delay
          lappend inserted $delay
          set batch_head $delay/A
        }
        estimate_parasitics -placement
        set now [expr {$start + [pin_arrival $clock $output] - $base}]
        if {$now <= $target + 3.0} {
          set step [expr {($now - $mean) / $batch}]
          set mean $now
          set head $batch_head
          incr added $batch
          continue
        }
        foreach delay [lreverse $inserted] {
          unbuffer $delay
        }
        estimate_parasitics -placement
        set batching 0
      }
    }
    set passed {}
    set kept 0
    foreach cell $delay_cells {
      set net [[[sta::sta_to_db_pin [get_pins $head]] getNet] getName]
      # insert_buffer estimates the nets it touches, the new one as a signal net until marked
      set delay [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $head] \
        -location $location -buffer_name clkdly_${clock}_$group -net_name clkdly_${clock}_${group}_net]]
      mark_clock_net $delay
      estimate_parasitics -placement
      set now [expr {$start + [pin_arrival $clock $output] - $base}]
      if {$now <= $target + 3.0} {
        # The first cell takes over the group buffer's input load and gains more than the
        # cells after it, each of which drives one delay cell
        if {$cell eq [lindex $delay_cells 0] && $added > 0} {
          set step [expr {$now - $mean}]
        }
        set mean $now
        set head $delay/A
        set kept 1
        incr added
        break
      }
      # Each cell taken out is followed by an estimate: insert_buffer stops with EST-0104
      # (inconsistent parasitics state) when the estimate still holds the destroyed net
      lappend passed [list [expr {$now - $target}] $cell]
      unbuffer $delay
      estimate_parasitics -placement
    }
    if {$kept} continue
    lassign [lindex [lsort -real -index 0 $passed] 0] over cell
    if {$over < $target - $mean} {
      set net [[[sta::sta_to_db_pin [get_pins $head]] getNet] getName]
      set delay [get_full_name [insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $head] \
        -location $location -buffer_name clkdly_${clock}_$group -net_name clkdly_${clock}_${group}_net]]
      mark_clock_net $delay
      estimate_parasitics -placement
      set mean [expr {$start + [pin_arrival $clock $output] - $base}]
      incr added
    }
    break
  }
  return [list $mean $added]
}

# Takes delay buffers out of a group's chain while the group stays within 3 ps of the target.
# A buffer's share is the arrival at its output less that at its input.
proc remove_delay {clock group start target output} {
  estimate_parasitics -placement
  set base [pin_arrival $clock $output]
  set mean $start
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^clkdly_${clock}_${group}\[0-9\]+\$" $name]} continue
    set share [expr {[pin_arrival $clock $name/Y] - [pin_arrival $clock $name/A]}]
    if {$mean - $share < $target - 3.0} continue
    unbuffer $name
    estimate_parasitics -placement
    set mean [expr {$start + [pin_arrival $clock $output] - $base}]
    incr removed
  }
  return [list $mean $removed]
}

# Latency goal of a group: the bands group of the clock stage leads the others by band_lead
set ::band_lead 50.0
proc group_target {group target} {
  if {$group eq "bands"} {
    return [expr {$target - $::band_lead}]
  }
  return $target
}

# Taps and groups of one clock, by the names that the clock stage gave their buffers
proc spine_groups {clock} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clkgrp_${clock}_(east|notch|channel|bands|u_rx\[0-7\])\[0-9\]*\$" [$inst getName] -> group]} {
      dict set groups $group [$inst getName]
    }
  }
  return $groups
}

# Register and partition clock pins below one buffer, through the tree's buffers
proc tree_sinks {name} {
  set sinks {}
  set nets [list [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "rbb_rx" || [string match SDFH* $master]} {
        lappend sinks [string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $sinks
}

# Mean of every tap and group at SS on the current estimate, as clock -> group -> mean
proc spine_means {} {
  set means {}
  foreach clock {core_clk adc_clk} {
    dict for {group name} [spine_groups $clock] {
      dict set means $clock $group [group_mean $clock [tree_sinks $name] ss]
    }
  }
  return $means
}

# Rebalance on means read from the routed estimates. The groups of registers that come out
# after the latest partition lose delay buffers first, then every tap and group is brought to
# the latest mean as in the clock stage, with new delay buffers at its group buffer's input.
proc balance_spine {means} {
  dict for {clock groups} $means {
    set buffers [spine_groups $clock]
    set taps [dict filter $groups key u_rx*]
    set target [tcl::mathfunc::max {*}[dict values $taps]]
    dict for {group mean} $groups {
      set goal [group_target $group $target]
      if {[dict exists $taps $group] || $mean - $goal <= 3.0} continue
      set output [dict get $buffers $group]/Y
      lassign [remove_delay $clock $group $mean $goal $output] now removed
      dict set groups $group $now
      puts [format "clock: %s %s, mean %.1f ps at SS routed, %.1f ps after %d delay buffers out, partitions %.1f ps" \
        $clock $group $mean $now $removed $target]
    }
    set target [tcl::mathfunc::max {*}[dict values [dict remove $groups bands]]]
    dict for {group mean} $groups {
      set name [dict get $buffers $group]
      lassign [[[ord::get_db_block] findInst $name] getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set goal [group_target $group $target]
      lassign [add_delay $clock $group $mean $goal $name/Y $name/A $location] now added
      puts [format "clock: %s %s, mean %.1f ps at SS routed, %.1f ps against %.1f ps after %d delay buffers in" \
        $clock $group $mean $now $goal $added]
    }
  }
}
