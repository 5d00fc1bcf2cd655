# rbb_top fill, supply connections and the final database, DEF and netlist
#
# RBB_ROUTED_STAGE names the routed database: route_slew (the repairs on the extracted
# wires), or route when the make variable TOP_ROUTED says so.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
open_stage [expr {[info exists ::env(RBB_ROUTED_STAGE)] ? $::env(RBB_ROUTED_STAGE) : "route_slew"}]

# ASAP7 has no antenna rules, so this finds nothing and no diode is placed
check_antennas

# Fill every row gap, taps kept
# The filler takes the threshold flavour of its neighbours, so each flavour needs its own
# (repair at global route swapped cells to RVT and SLVT in run top-8)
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
