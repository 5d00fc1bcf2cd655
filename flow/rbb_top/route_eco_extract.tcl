# rbb_top extracted parasitics of the routed database, for the repair stage route_eco
#
# Extraction orders each net's wires in place (the routed shapes are rewritten as wire
# paths), and a detailed route run on such a database reads them as broken (runs rx-9 and
# its repeat). The repair therefore reads this file, written in a session of its own that
# saves no database.
set rbb_level rbb_top
set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/eco.tcl
open_stage route
eco_rename_net_named_instances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco_in.spef
