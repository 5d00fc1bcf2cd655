# rbb_rx saturation change: threshold swaps against the extracted wires of the routed change
#
# The change routes again the nets of its new cells and of their neighbours within 1 um, and
# on rx-17's database two base paths lost up to 8.8 ps of setup at SS that way (run rx-17s).
# This stage reads the routed change's extracted wires and swaps the cells of setup paths
# short of 5 ps at SS to SLVT and those of hold paths short of 5 ps to RVT, as the top's
# route_eco does. A swap moves neither a pin nor a wire, so the parasitics still hold after it
# and no net may change here.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
source flow/common/eco.tcl
set eco_dir build/rbb_rx_saturation
read_db $eco_dir/routed.odb
prepare_design

foreach corner $rbb_corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
puts "eco_saturation: before the swaps, on the extracted wires"
report_slacks $rbb_corners

set before [eco_net_pins]
eco_repair_setup 5 ss 3
set short [eco_repair_hold_swap 5 ss 30]
puts "eco_saturation: after the swaps"
report_slacks $rbb_corners
set changed [eco_free_changed $before]
if {[llength $changed]} {
  error "eco_saturation: [llength $changed] nets changed by threshold swaps"
}

set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $eco_dir/final.v
report_cells
