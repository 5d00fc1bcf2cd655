# rbb_rx fill, supply connections and the final database, DEF and netlist
#
# RBB_ROUTED_STAGE names the routed database: route, or route_eco (the repair on the
# extracted wires) when the make variable RX_ROUTED says so.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage [expr {[info exists ::env(RBB_ROUTED_STAGE)] ? $::env(RBB_ROUTED_STAGE) : "route"}]

# Fill every row gap, taps kept
# The filler takes the threshold flavour of its neighbours, so each flavour needs its own
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Instances named as a net
# The tile buffers of the largest nets share their names with their output nets, which a
# Verilog reader refuses, so those instances take a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
  }
}

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $build_dir/final.v

report_cells
