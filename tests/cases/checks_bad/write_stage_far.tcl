# Bad input for scripts/write_stage_slack.tcl: the partition's final database with the
# accumulator's write queue and the two levels of cells after it moved to the north-east corner of the core, away from the SRAM row on the south edge, written
# as a netlist and an estimated SPEF
#
#   RBB_OUT=build/schk/checks_bad/write_stage_far openroad -no_init -exit tests/cases/checks_bad/write_stage_far.tcl
#   RBB_NETLIST=build/schk/checks_bad/write_stage_far.v RBB_SPEF=build/schk/checks_bad/write_stage_far.spef \
#     sta -no_init -threads 1 -exit scripts/write_stage_slack.tcl

set rbb_level rbb_rx
set rbb_corners {ss}
source flow/common/setup.tcl
read_db build/rbb_rx/final.odb
prepare_design

set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {[$core xMax] - 2000}]
set y [expr {[$core yMax] - 2000}]

# The queue's flip-flops and the two levels of cells after them
set front {}
foreach inst [$block getInsts] {
  if {[string match {u_accumulator.queue_data*} [$inst getName]]} {
    lappend front $inst
  }
}
set moved 0
for {set level 0} {$level < 3} {incr level} {
  set next {}
  foreach inst $front {
    if {[info exists done([$inst getId])] || [[$inst getMaster] isBlock]} continue
    set done([$inst getId]) 1
    $inst setLocation $x $y
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {!([$iterm isOutputSignal]) || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend next [$other getInst]
        }
      }
    }
  }
  set front $next
}
puts "write_stage_far: $moved cells moved (the write queue and two levels after it)"
file mkdir [file dirname $::env(RBB_OUT)]
write_verilog $::env(RBB_OUT).v
estimate_parasitics -placement -spef_file $::env(RBB_OUT).spef
