# rbb_rx saturation change on the signed-off routed partition
#
# The preamble accumulate saturates at +/-32,767 per rail (ECO revision of
# rbb_accumulator.sv in eco/saturation). The base database keeps its placement and clock
# tree. The change adds the clamp selects beside the adder, a clamp on the sum where the
# slip forward and element_value take it, twelve queue flops that carry the selects with
# the queued sum, and the clamp mux on the write data after queue entry 0. The new flops
# take the clock leaf and scan enable of queue entry 0 and join its scan chain there.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
set eco_dir build/rbb_rx_saturation
file mkdir $eco_dir/reports
read_db build/rbb_rx/final.odb
prepare_design
set block [ord::get_db_block]
set db [ord::get_db]

# Netlist edits
# The database keeps the brackets of a bus bit escaped in its names
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
  global block
  set net [$block findNet [odb_name $name]]
  if {$net eq "NULL"} {
    error "eco_saturation: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  global block
  set inst [$block findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco_saturation: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set term [[eco_inst $inst_name] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "eco_saturation: $inst_name/$pin is not connected"
  }
  return [$term getNet]
}

# The instance that drives a net, and the pin of it
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "eco_saturation: net [$net getName] has no driver"
}

# A new cell, placed at the mean of its input nets' drivers; the legalizer moves it later.
# Its output net takes the cell's name with eco_net_ for eco_sat_, since a Verilog reader
# refuses a net and an instance of one name.
set added {}
proc add_cell {name master inputs output} {
  global block db added
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco_saturation: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  set x 0
  set y 0
  set count 0
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    set driver [net_driver $net]
    lassign [$driver getAvgXY] ok px py
    if {$ok} {
      incr x $px
      incr y $py
      incr count
    }
  }
  set out_net [odb::dbNet_create $block [string map {eco_sat_ eco_net_} $output]]
  [$inst findITerm [expr {[string match SDF* $master] ? "QN" : "Y"}]] connect $out_net
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
  $inst setPlacementStatus PLACED
  lappend added $name
  return $out_net
}

# Move one pin of an instance to another net
proc move_pin {inst_name pin net} {
  set term [[eco_inst $inst_name] findITerm $pin]
  $term disconnect
  $term connect $net
}

# Fill makes way for the new cells and comes back after the route. Every placed cell is
# locked, so that only the new ones move.
remove_fillers
set masters [eco_masters]
set before [eco_net_pins]
set locked [eco_lock_placed]
global_route -start_incremental

# Sum bits: the adder output that feeds both the slip forward mux and queue entry 0's load
proc sum_net {bit} {
  set forward [net_driver [eco_net "u_accumulator.forward_value\[$bit\]"]]
  set queue [net_driver [pin_net "u_accumulator.queue_data\[0\]\[$bit\]\$_DFFE_PP_" D]]
  set found {}
  foreach term [[$forward getInst] getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$queue getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq [$term getNet]} {
        lappend found [list [$term getNet] [[$forward getInst] getName] [[$term getMTerm] getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco_saturation: sum bit $bit: [llength $found] nets shared by the forward mux and queue entry 0"
  }
  return [lindex $found 0]
}

set sum {}
set forward_pin {}
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [sum_net $bit] net inst pin
  lappend sum $net
  lappend forward_pin [list $inst $pin]
}

# Clamp selects of one rail, {low high}, beside the adder. A sample moves a tap by at most
# 32, so only a tap whose bits 15 to 6 read 511 (high) or -512 (low) can pass a limit. With
# t the sum of the old value's bits 5 to 0 and the sample, high needs t >= 64, a carry out of
# bit 5, and low needs t <= 0: a negative sample with no carry or with a zero sum, or a zero
# sum with no carry. Low so also takes an exact -32,768. The carry (a prefix tree) and the
# zero test are formed from the operand registers alone, in SLVT, since the adder ripples
# and its bit 6 settles only 360 ps after the clock. The zero test needs no carry: a + b is
# 0 in six bits when each bit of a xor b equals the bit below of a or b.
proc rail_selects {rail base sample} {
  global sum
  set p eco_sat_$rail
  set old_n {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend old_n [pin_net "u_accumulator.read_delayed\[[expr {$base + $bit}]\]\$_DFF_P_" QN]
  }

  # The sample bits come out of inverters, whose inputs give the inverted bits
  set sample_n {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set driver [net_driver [lindex $sample $bit]]
    if {![string match INVx* [[[$driver getInst] getMaster] getName]]} {
      error "eco_saturation: sample bit $bit of rail $rail is not driven by an inverter"
    }
    lappend sample_n [[[$driver getInst] findITerm A] getNet]
  }
  set sign [lindex $sample 5]
  set sign_n [lindex $sample_n 5]

  # Bits 14 to 6 of the old value all ones, or all zeros
  set ones {}
  set zeros {}
  foreach group {0 1 2} {
    set inputs [dict create]
    foreach pin {A B C} offset {0 1 2} {
      dict set inputs $pin [lindex $old_n [expr {6 + 3 * $group + $offset}]]
    }
    lappend ones [add_cell ${p}_ones$group NOR3x1_ASAP7_75t_SL $inputs ${p}_ones$group]
    lappend zeros [add_cell ${p}_zeros$group AND3x1_ASAP7_75t_SL $inputs ${p}_zeros$group]
  }
  set old_sign [add_cell ${p}_sign INVx1_ASAP7_75t_SL [dict create A [lindex $old_n 15]] ${p}_sign]
  set top [add_cell ${p}_top AND4x1_ASAP7_75t_SL \
    [dict create A [lindex $old_n 15] B [lindex $ones 0] C [lindex $ones 1] D [lindex $ones 2]] ${p}_top]
  set bottom [add_cell ${p}_bottom AND4x1_ASAP7_75t_SL \
    [dict create A $old_sign B [lindex $zeros 0] C [lindex $zeros 1] D [lindex $zeros 2]] ${p}_bottom]

  # Generate and propagate of bits 5 to 0
  set generate {}
  set propagate {}
  for {set bit 0} {$bit < 6} {incr bit} {
    set inputs [dict create A [lindex $old_n $bit] B [lindex $sample_n $bit]]
    lappend generate [add_cell ${p}_generate$bit NOR2x1_ASAP7_75t_SL $inputs ${p}_generate$bit]
    lappend propagate [add_cell ${p}_propagate$bit NAND2x1_ASAP7_75t_SL $inputs ${p}_propagate$bit]
  }

  # Carry out of bit 5
  set pairs {}
  set pair_propagate {}
  foreach low_bit {0 2 4} {
    set high_bit [expr {$low_bit + 1}]
    lappend pairs [add_cell ${p}_pair$low_bit AO21x1_ASAP7_75t_SL [dict create A1 [lindex $propagate $high_bit] \
      A2 [lindex $generate $low_bit] B [lindex $generate $high_bit]] ${p}_pair$low_bit]
    lappend pair_propagate [add_cell ${p}_pair_propagate$low_bit AND2x2_ASAP7_75t_SL \
      [dict create A [lindex $propagate $high_bit] B [lindex $propagate $low_bit]] ${p}_pair_propagate$low_bit]
  }
  set four [add_cell ${p}_four AO21x1_ASAP7_75t_SL \
    [dict create A1 [lindex $pair_propagate 1] A2 [lindex $pairs 0] B [lindex $pairs 1]] ${p}_four]
  set carry [add_cell ${p}_carry AO21x2_ASAP7_75t_SL \
    [dict create A1 [lindex $pair_propagate 2] A2 $four B [lindex $pairs 2]] ${p}_carry]
  set carry_n [add_cell ${p}_carry_n INVx1_ASAP7_75t_SL [dict create A $carry] ${p}_carry_n]

  # Six-bit sum zero
  set equal [list [add_cell ${p}_equal0 XOR2x1_ASAP7_75t_SL [dict create A [lindex $old_n 0] B [lindex $sample 0]] ${p}_equal0]]
  for {set bit 1} {$bit < 6} {incr bit} {
    set differ [add_cell ${p}_differ$bit XNOR2x1_ASAP7_75t_SL \
      [dict create A [lindex $old_n $bit] B [lindex $sample $bit]] ${p}_differ$bit]
    lappend equal [add_cell ${p}_equal$bit XNOR2x1_ASAP7_75t_SL \
      [dict create A $differ B [lindex $propagate [expr {$bit - 1}]]] ${p}_equal$bit]
  }
  set low_equal [add_cell ${p}_equal_low AND3x1_ASAP7_75t_SL \
    [dict create A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2]] ${p}_equal_low]
  set high_equal [add_cell ${p}_equal_high AND3x1_ASAP7_75t_SL \
    [dict create A [lindex $equal 3] B [lindex $equal 4] C [lindex $equal 5]] ${p}_equal_high]
  set zero [add_cell ${p}_zero AND2x2_ASAP7_75t_SL [dict create A $low_equal B $high_equal] ${p}_zero]

  # t <= 0
  set either [add_cell ${p}_either OR2x2_ASAP7_75t_SL [dict create A $carry_n B $zero] ${p}_either]
  set both [add_cell ${p}_both AND2x2_ASAP7_75t_SL [dict create A $carry_n B $zero] ${p}_both]
  set under [add_cell ${p}_under AO22x2_ASAP7_75t_SL [dict create A1 $sign A2 $either B1 $sign_n B2 $both] ${p}_under]

  # Each select and its inverse, for the clamps
  set low [add_cell ${p}_low AND2x4_ASAP7_75t_SL [dict create A $bottom B $under] ${p}_low]
  set low_n [add_cell ${p}_low_n NAND2x2_ASAP7_75t_SL [dict create A $bottom B $under] ${p}_low_n]
  set high [add_cell ${p}_high AND3x4_ASAP7_75t_SL [dict create A $top B $sign_n C $carry] ${p}_high]
  set high_n [add_cell ${p}_high_n NAND3x2_ASAP7_75t_SL [dict create A $top B $sign_n C $carry] ${p}_high_n]
  return [list $low $high $low_n $high_n]
}

# Clamped sum of one rail into the slip forward mux (and so into element_value)
# Where both selects are set the high clamp wins, as in the RTL.
proc rail_forward_clamp {rail base low high low_n high_n} {
  global sum forward_pin
  set p eco_sat_$rail
  for {set index 0} {$index < 16} {incr index} {
    set bit [expr {$base + $index}]
    set s [lindex $sum $bit]
    if {$index == 0} {
      set clamped [add_cell ${p}_fwd$index OR3x1_ASAP7_75t_SL [dict create A $s B $low C $high] ${p}_fwd$index]
    } elseif {$index == 15} {
      set clamped [add_cell ${p}_fwd$index OA21x2_ASAP7_75t_SL [dict create A1 $s A2 $low B $high_n] ${p}_fwd$index]
    } else {
      set clamped [add_cell ${p}_fwd$index AO21x1_ASAP7_75t_SL [dict create A1 $s A2 $low_n B $high] ${p}_fwd$index]
    }
    lassign [lindex $forward_pin $bit] inst pin
    move_pin $inst $pin $clamped
  }
}

set selects_i [rail_selects i 0 [lmap bit {0 1 2 3 4 5} {eco_net "late_i\[$bit\]"}]]
set selects_q [rail_selects q 16 [lmap bit {0 1 2 3 4 5} {eco_net "late_q\[$bit\]"}]]
rail_forward_clamp i 0 {*}$selects_i
rail_forward_clamp q 16 {*}$selects_q
set clamp [concat [lrange $selects_i 0 1] [lrange $selects_q 0 1]]

# Queue control, as the queue entries take it: a push loads the entry that the count less a
# pop names, and a pop shifts entries 1 and 2 down
set early_valid_n [pin_net "u_ingress.u_unpack.sample_valid\$_SDFF_PP0_" QN]
set slot_n [pin_net "u_accumulator.slot\[5\]\$_SDFFE_PN0P_" QN]
set count0_n [pin_net "u_accumulator.queue_count\[0\]\$_SDFF_PN0_" QN]
set count1_n [pin_net "u_accumulator.queue_count\[1\]\$_SDFF_PN0_" QN]
set push [add_cell eco_sat_push INVx2_ASAP7_75t_R \
  [dict create A [pin_net "u_accumulator.stage_valid\[4\]\$_SDFF_PN0_" QN]] eco_sat_push]
set pop [add_cell eco_sat_pop NOR2x1_ASAP7_75t_R [dict create A $early_valid_n B $slot_n] eco_sat_pop]
set pop_n [add_cell eco_sat_pop_n OR2x2_ASAP7_75t_R [dict create A $early_valid_n B $slot_n] eco_sat_pop_n]
set count0 [add_cell eco_sat_count0 INVx1_ASAP7_75t_R [dict create A $count0_n] eco_sat_count0]
set count1 [add_cell eco_sat_count1 INVx1_ASAP7_75t_R [dict create A $count1_n] eco_sat_count1]
set count_is [list \
  [add_cell eco_sat_count_is0 AND2x2_ASAP7_75t_R [dict create A $count0_n B $count1_n] eco_sat_count_is0] \
  [add_cell eco_sat_count_is1 AND2x2_ASAP7_75t_R [dict create A $count0 B $count1_n] eco_sat_count_is1] \
  [add_cell eco_sat_count_is2 AND2x2_ASAP7_75t_R [dict create A $count0_n B $count1] eco_sat_count_is2] \
  [add_cell eco_sat_count_is3 AND2x2_ASAP7_75t_R [dict create A $count0 B $count1] eco_sat_count_is3]]
set load {}
set load_n {}
for {set entry 0} {$entry < 3} {incr entry} {
  set position [add_cell eco_sat_position$entry AO22x1_ASAP7_75t_R \
    [dict create A1 [lindex $count_is $entry] A2 $pop_n B1 [lindex $count_is [expr {$entry + 1}]] B2 $pop] \
    eco_sat_position$entry]
  lappend load [add_cell eco_sat_load$entry AND2x2_ASAP7_75t_R [dict create A $push B $position] eco_sat_load$entry]
  lappend load_n [add_cell eco_sat_load_n$entry NAND2x1_ASAP7_75t_R [dict create A $push B $position] eco_sat_load_n$entry]
}

# Twelve queue flops, entry by entry in the order of the clamp selects, on queue entry 0's
# clock leaf and scan enable
set entry0 [eco_inst "u_accumulator.queue_data\[0\]\[0\]\$_DFFE_PP_"]
set clock_net [[$entry0 findITerm CLK] getNet]
set scan_enable [[$entry0 findITerm SE] getNet]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set flops {}
set flop_out {}
for {set index 0} {$index < 12} {incr index} {
  set name [odb_name "u_accumulator.queue_clamp\[0\]\[$index\]\$_DFFE_PP_"]
  set flop [odb::dbInst_create $block $flop_master $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  set out [odb::dbNet_create $block "eco_net_queue_clamp_n$index"]
  [$flop findITerm QN] connect $out
  lassign [$entry0 getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend added $name
  lappend flops $flop
  lappend flop_out $out
}
for {set entry 0} {$entry < 3} {incr entry} {
  for {set select 0} {$select < 4} {incr select} {
    set index [expr {4 * $entry + $select}]
    set held [lindex $flop_out $index]
    if {$entry < 2} {
      set next [lindex $flop_out [expr {$index + 4}]]
      set kept [add_cell eco_sat_keep$index AOI22x1_ASAP7_75t_R \
        [dict create A1 $pop A2 $next B1 $pop_n B2 $held] eco_sat_keep$index]
    } else {
      set kept [add_cell eco_sat_keep$index INVx1_ASAP7_75t_R [dict create A $held] eco_sat_keep$index]
    }
    set d [add_cell eco_sat_d$index AO22x1_ASAP7_75t_R \
      [dict create A1 [lindex $load $entry] A2 [lindex $clamp $select] B1 [lindex $load_n $entry] B2 $kept] \
      eco_sat_d$index]
    [[lindex $flops $index] findITerm D] connect $d
  }
}

# Endpoint pins that a net reaches through at most depth cells
proc reached {net depth} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || $depth == 0} {
      lappend found "[$inst getName]/[[$term getMTerm] getName]"
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[reached [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc is_buffer {inst} {
  return [string match {BUFx*} [[$inst getMaster] getName]]
}

# Write data: the clamp mux between queue entry 0 and the bank write muxes. The entry's
# hold path and its scan path keep the unclamped output.
set entry0_select_n [lrange $flop_out 0 3]
set write_select {}
foreach index {0 1 2 3} {
  lappend write_select [add_cell eco_sat_write_select$index INVx2_ASAP7_75t_R \
    [dict create A [lindex $entry0_select_n $index]] eco_sat_write_select$index]
}
set moved_to_raw 0
for {set bit 0} {$bit < 32} {incr bit} {
  set flop_name "u_accumulator.queue_data\[0\]\[$bit\]\$_DFFE_PP_"
  set raw [pin_net $flop_name QN]
  set rail [expr {$bit / 16}]
  set index [expr {$bit % 16}]
  set low [lindex $write_select [expr {2 * $rail}]]
  set high [lindex $write_select [expr {2 * $rail + 1}]]
  set low_n [lindex $entry0_select_n [expr {2 * $rail}]]
  set high_n [lindex $entry0_select_n [expr {2 * $rail + 1}]]

  # Loads that lead only to scan inputs stay on the unclamped output
  set moving {}
  foreach term [$raw getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} continue
    if {[is_buffer $inst]} {
      set ends [reached [[$inst findITerm Y] getNet] 6]
      if {[llength $ends] && [llength [lsearch -all -inline -not -glob $ends */SI]] == 0} continue
    }
    lappend moving $term
  }
  if {$index == 0} {
    set out [add_cell eco_sat_write$bit AND3x1_ASAP7_75t_R [dict create A $raw B $low_n C $high_n] eco_sat_write$bit]
  } elseif {$index == 15} {
    set out [add_cell eco_sat_write$bit AO21x1_ASAP7_75t_R [dict create A1 $raw A2 $low_n B $high] eco_sat_write$bit]
  } else {
    set out [add_cell eco_sat_write$bit OA21x2_ASAP7_75t_R [dict create A1 $raw A2 $low B $high_n] eco_sat_write$bit]
  }
  foreach term $moving {
    $term disconnect
    $term connect $out
  }

  # The hold path of the entry, found behind the buffers of the write data, takes the
  # unclamped output again
  set hold_pin "[odb_name $flop_name]/D"
  set stack [list $out]
  set hold_cells 0
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[$inst getName] eq "eco_sat_write$bit"} continue
      if {[is_buffer $inst]} {
        lappend stack [[$inst findITerm Y] getNet]
        continue
      }
      if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} continue
      set ends {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend ends {*}[reached [$output getNet] 4]
        }
      }
      if {$hold_pin ni $ends} continue
      if {[llength [lsearch -all -inline -glob $ends */wd_in*]]} {
        error "eco_saturation: [$inst getName] feeds both the hold of $flop_name and the write data"
      }
      $term disconnect
      $term connect $raw
      incr hold_cells
    }
  }
  if {$hold_cells != 1} {
    error "eco_saturation: $hold_cells hold cells of $flop_name behind its write data"
  }
  incr moved_to_raw $hold_cells
}
puts "eco_saturation: write clamp on 32 bits, $moved_to_raw hold inputs back on the unclamped outputs"

# Scan: the twelve flops follow queue entry 0 bit 0 in its chain
set first_raw [pin_net "u_accumulator.queue_data\[0\]\[0\]\$_DFFE_PP_" QN]
set scan_loads {}
foreach term [$first_raw getITerms] {
  if {![$term isInputSignal]} continue
  set inst [$term getInst]
  if {[[$term getMTerm] getName] eq "SI" || ([is_buffer $inst] &&
      [llength [lsearch -all -inline -not -glob [reached [[$inst findITerm Y] getNet] 6] */SI]] == 0)} {
    lappend scan_loads $term
  }
}
if {[llength $scan_loads] != 1} {
  error "eco_saturation: [llength $scan_loads] scan loads on queue entry 0 bit 0"
}
set scan_in $first_raw
foreach flop $flops out $flop_out {
  [$flop findITerm SI] connect $scan_in
  set scan_in $out
}
[lindex $scan_loads 0] disconnect
[lindex $scan_loads 0] connect $scan_in

puts "eco_saturation: [llength $added] cells added"

# Nets of the cells beside the new ones lose their wires, as eco_free_neighbours does, but
# only where every pin of the net stands beside the new cells. On rx-18's database two
# scan-enable leaf nets freed for one cell each stopped the router (DRT-1231) at pins far
# from the change, which then needed new access points among routed cells (run rx-18s).
proc free_local_neighbours {moved} {
  set margin [ord::microns_to_dbu 1.0]
  set near {}
  foreach cell $moved {
    set box [$cell getBBox]
    lappend near [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set beside [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $near {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        dict set beside [$inst getName] 1
        break
      }
    }
  }
  set freed 0
  set kept 0
  set seen [dict create]
  foreach name [dict keys $beside] {
    set inst [[ord::get_db_block] findInst $name]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set local 1
      foreach other [$net getITerms] {
        if {![dict exists $beside [[$other getInst] getName]]} {
          set local 0
          break
        }
      }
      if {$local} {
        odb::dbWire_destroy $wire
        incr freed
      } else {
        incr kept
      }
    }
  }
  puts "eco: [dict size $beside] cells beside the new ones, $freed local nets lose their wires, $kept longer nets keep theirs"
}

# Place the new cells beside their nets, then route the changed nets
set moved [eco_place_changed $masters]
puts "eco_saturation: [llength $moved] new cells placed"
set changed [eco_free_changed $before]
puts "eco_saturation: [llength $changed] nets changed and routed again"
global_route -end_incremental
free_local_neighbours $moved
eco_detailed_route $eco_dir/reports/route_drc.rpt $eco_dir/logs/eco_saturation.log
set left [eco_violations $eco_dir/reports/route_drc.rpt]
eco_unlock $locked
if {$left > 0} {
  write_db $eco_dir/eco_failed.odb
  error "eco_saturation: detailed route left $left violations (database in eco_failed.odb)"
}

# Fill and supplies again, as the base's final stage gives them
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Threshold swaps on the extracted wires follow in eco_saturation_swap.tcl
write_db $eco_dir/routed.odb
report_cells
