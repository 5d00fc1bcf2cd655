# rbb_rx extracted parasitics of the routed database, for the repair stage route_eco
#
# Extraction orders each net's wires in place (the routed shapes are rewritten as wire
# paths), and a detailed route run on such a database reads them as broken: run rx-9 and
# its repeat stopped with over a million violations and connectivity breaks on nets that
# the repair never touched. The repair therefore reads this file, written in a session
# of its own that saves no database.
set rbb_level rbb_rx
set ::clock_tree_built 1
source flow/common/setup.tcl
open_stage route

# Instances named as a net
# The tile buffers of the largest nets share their names with their output nets, so a SPEF
# node of such a net reads as a pin of the buffer. Those instances take a suffix here and in
# route_eco, as in the final stage.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_buffer"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco_in.spef
