# Extracted parasitics of an ECO revision of rbb_rx, one file a corner as for the base
#
#   RBB_ECO=saturation openroad -exit flow/rbb_rx/eco_extract.tcl
#
# With RBB_ECO_STAGE=routed it extracts the routed change, before its threshold swaps, into
# routed.spef alone.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/reports.tcl
set build_dir build/rbb_rx_$::env(RBB_ECO)
set stage final
if {[info exists ::env(RBB_ECO_STAGE)]} {
  set stage $::env(RBB_ECO_STAGE)
}
open_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$stage ne "final"} {
  write_spef $build_dir/$stage.spef
  foreach corner $rbb_corners {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_slacks $rbb_corners
  exit
}
foreach corner {ss tt ff} {
  write_spef $build_dir/rbb_rx_$corner.spef
}

# Setup and hold on the extracted wires, for the run record
foreach corner $rbb_corners {
  read_spef -corner $corner $build_dir/rbb_rx_$corner.spef
}
report_slacks $rbb_corners
report_checks -path_delay max -corner ss -through [get_pins eco_sat_*/*] -group_path_count 5 -format end
report_checks -path_delay min -corner ff -through [get_pins eco_sat_*/*] -group_path_count 5 -format end
