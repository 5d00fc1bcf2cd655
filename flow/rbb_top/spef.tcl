# rbb_top parasitics of the final database, one SPEF a corner
#
# The kit has one set of extraction rules, so the three files hold the same
# parasitics under the names that the hand-off expects. RBB_SPEF_STAGE names an
# earlier database, for the repair after routing.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl

set stage final
if {[info exists ::env(RBB_SPEF_STAGE)]} {
  set stage $::env(RBB_SPEF_STAGE)
}
open_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {$stage eq "final"} {
  foreach corner {ss tt ff} {
    write_spef $build_dir/rbb_top_$corner.spef
  }
} else {
  write_spef $build_dir/$stage.spef
}
