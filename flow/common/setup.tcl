# Libraries, corners and shared procedures of the own stages
#
# A stage script sets rbb_level (rbb_rx or rbb_top) before sourcing this file.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list {L R SL}
set build_dir build/$rbb_level

switch $rbb_level {
  rbb_rx {
    set macro_masters {fakeram7_256x32}
    set signal_layers M2-M6
    set clock_layers M4-M6
    # M5 straps of the grid, a VDD and VSS pair every half M6 pitch, spread evenly over the
    # core (the offset comes from m5_strap_offset). The pins avoid them.
    set m5_strap {width 0.120 spacing 0.072 pitch 2.700}
  }
  rbb_top {
    set macro_masters {fakeram7_128x64}
    set signal_layers M2-M7
    set clock_layers M4-M7
    set m5_strap {offset 0.300 width 0.120 spacing 0.072 pitch 5.400}
  }
}

# Offset of the first M5 pair from the core's west edge. Without a fixed offset the pairs are
# spread so that the rails beyond the outermost pair at either edge are about equally long,
# since a rail fed from one side only sees the worst drop of the block.
proc m5_strap_offset {} {
  global m5_strap
  if {[dict exists $m5_strap offset]} {
    return [dict get $m5_strap offset]
  }
  set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
  set pair [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
  return [expr {fmod($core_width - $pair, [dict get $m5_strap pitch]) / 2}]
}

source $platform_dir/liberty_suppressions.tcl

# Slow corner for setup, fast corner for hold; a stage may ask for one corner alone
if {![info exists rbb_corners]} {
  set rbb_corners {ss ff}
}
define_corners {*}$rbb_corners
foreach corner $rbb_corners {
  set kit_corner [string toupper $corner]
  foreach vt $vt_list {
    foreach file [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_$file
    }
  }
  # The SRAMs have one typical view, derated in the SDC
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
  if {$rbb_level eq "rbb_top"} {
    read_liberty -corner $corner build/rbb_rx/views/rbb_rx_[dict get {ss slow tt typical ff fast} $corner].lib
  }
}

# Kit files read by the floorplan stage, and again by nothing else
proc read_kit_lefs {} {
  global platform_dir vt_list macro_masters rbb_level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  if {$rbb_level eq "rbb_top"} {
    read_lef build/rbb_rx/views/rbb_rx.lef
  }
}

# Layers, parasitic estimates, cell choice and constraints, once a design is linked
proc prepare_design {} {
  global platform_dir signal_layers clock_layers rbb_level
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # DFFHQx4 has no scan twin, and the xp cells crowd the pins
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}]

  read_sdc constraints/${rbb_level}_flow.sdc
}

# Each stage starts from the database of the one before
proc open_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  prepare_design
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Standard-cell area of the block, taps included, SRAMs and hard blocks excluded
proc std_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
}
