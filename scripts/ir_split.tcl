# Static IR drop of one level against its share of the 3% per rail, at the slow corner
#
#   RBB_LEVEL=rbb_rx openroad -no_init -exit scripts/ir_split.tcl
#   RBB_LEVEL=rbb_top openroad -no_init -exit scripts/ir_split.tcl
#
# Run from the project root, the partition first, because the top takes each copy's power
# and own drop from the partition's run. RBB_DB names another database (default
# build/LEVEL/final.odb), RBB_SPEF its parasitics (build/LEVEL/LEVEL_ss.spef) and RBB_WORK
# the folder for the voltage files and the partition's figures (build/ir_split). Any share
# or total over its limit ends the run with exit status 1.

set rbb_level $::env(RBB_LEVEL)
set rbb_corners {ss}
source flow/common/setup.tcl
set db_file [expr {[info exists ::env(RBB_DB)] ? $::env(RBB_DB) : "build/$rbb_level/final.odb"}]
set work [expr {[info exists ::env(RBB_WORK)] ? $::env(RBB_WORK) : "build/ir_split"}]
if {![file readable $db_file]} {
  error "ir_split: cannot read $db_file"
}
file mkdir $work
read_db $db_file
set block [ord::get_db_block]

# Wire resistance: the platform's values
source $platform_dir/setRC.tcl

# Cell power from OpenSTA's default activity on the functional constraints, with the level's
# extracted parasitics. RBB_SPEF=estimate takes them from placement instead, before routing.
set ::clock_tree_built 1
read_sdc constraints/${rbb_level}_func.sdc
set spef_file [expr {[info exists ::env(RBB_SPEF)] ? $::env(RBB_SPEF) : "build/$rbb_level/${rbb_level}_ss.spef"}]
if {$spef_file eq "estimate"} {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
} elseif {[file readable $spef_file]} {
  read_spef $spef_file
  puts "parasitics: $spef_file"
} else {
  error "ir_split: cannot read $spef_file"
}

set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set misses 0
proc figure {name value target ok} {
  global misses
  puts [format "%-40s %-16s %-16s %s" $name $value $target [expr {$ok ? "ok" : "MISS"}]]
  if {!$ok} {
    incr misses
  }
}

# SRAMs at the specification's power, and each partition copy at its own run's total
set partition_file $work/rbb_rx.figures
if {$rbb_level eq "rbb_top"} {
  if {![file readable $partition_file]} {
    error "ir_split: run the partition first, $partition_file is missing"
  }
  set stream [open $partition_file]
  set partition [read $stream]
  close $stream
  foreach key {power VDD VSS} {
    if {![dict exists $partition $key] || ![string is double -strict [dict get $partition $key]]} {
      error "ir_split: $partition_file has no $key figure"
    }
  }
}
set copies 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
    }
    fakeram7_128x64 {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.003
    }
    rbb_rx {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition power]
      incr copies
    }
  }
}
if {$rbb_level eq "rbb_top" && $copies != 8} {
  error "ir_split: $copies partition copies in $db_file"
}

source scripts/feed_points.tcl

# A feed is the via array under a chip strap, taken as a square of the strap's width
set feed_size 1.6

# Drop of each rail, and at the top the drop at each copy's pins
set drops {}
foreach {net offset} $feed_offsets {
  set voltages $work/$rbb_level.$net.csv
  if {$rbb_level eq "rbb_top"} {
    set stream [open $work/rbb_top.$net.vsrc w]
    set points 0
    foreach point [feed_points $block $net $offset] {
      lassign $point x y
      puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $feed_size [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr points
    }
    close $stream
    puts "$net: $points feed points on M7"
    tee -variable report -quiet [list analyze_power_grid -net $net -vsrc $work/rbb_top.$net.vsrc -voltage_file $voltages]
  } else {
    # The partition is fed over its supply pins, which cover every M6 strap
    tee -variable report -quiet [list analyze_power_grid -net $net -source_type FULL -voltage_file $voltages]
  }
  puts $report
  if {![regexp {Total power\s*:\s*(\S+) W} $report -> power] || ![regexp {Worstcase IR drop:\s*(\S+) V} $report -> worst]} {
    error "ir_split: no total power or worst drop in the report on $net"
  }
  dict set drops $net $worst
  dict set powers $net $power

  # Each copy's pins, from the voltage file
  if {$rbb_level eq "rbb_top"} {
    set stream [open $voltages]
    gets $stream header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
      error "ir_split: $voltages starts with '$header'"
    }
    set at_copy {}
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "ir_split: cannot read '$line' in $voltages"
      }
      set name [lindex $fields 0]
      if {![regexp {^u_rx\d$} $name]} continue
      set drop [expr {$net eq "VDD" ? $supply - [lindex $fields 5] : [lindex $fields 5]}]
      if {![dict exists $at_copy $name] || $drop > [dict get $at_copy $name]} {
        dict set at_copy $name $drop
      }
    }
    close $stream
    if {[dict size $at_copy] != 8} {
      error "ir_split: the voltage file of $net holds [dict size $at_copy] partition copies"
    }
    set own [dict get $partition $net]
    foreach name [lsort [dict keys $at_copy]] {
      set total [expr {100.0 * ([dict get $at_copy $name] + $own) / $supply}]
      figure "$net $name pins + own drop" [format "%.2f%%" $total] "at most 3%" [expr {$total <= 3.0}]
    }
  }
}

# Each level against its share
set share [dict get {rbb_rx 1.0 rbb_top 2.0} $rbb_level]
foreach net {VDD VSS} {
  set percent [expr {100.0 * [dict get $drops $net] / $supply}]
  figure "$net worst drop, $rbb_level" [format "%.2f%% (%.1f mV)" $percent [expr {1000 * [dict get $drops $net]}]] \
    "at most $share%" [expr {$percent <= $share}]
}
if {$rbb_level eq "rbb_rx"} {
  set stream [open $partition_file w]
  puts $stream [list power [dict get $powers VDD] VDD [dict get $drops VDD] VSS [dict get $drops VSS]]
  close $stream
}

puts "ir_split $rbb_level: $misses misses"
exit [expr {$misses > 0}]
