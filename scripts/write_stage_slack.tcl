# Setup slack of the partition's bank write stage against the reserve of the saturation change
#
#   sta -no_init -threads 1 -exit scripts/write_stage_slack.tcl
#
# Run from the project root, after the partition's final netlist and SS parasitics exist.
# Every path into an SRAM write-data pin of rbb_rx is timed in the functional mode at SS,
# with the SRAMs derated as in flat timing. The saturation change (design review DR-08)
# needs 150 ps of that slack; less ends the run with exit status 1. RBB_NETLIST and
# RBB_SPEF name other files.

set netlist [expr {[info exists ::env(RBB_NETLIST)] ? $::env(RBB_NETLIST) : "build/rbb_rx/final.v"}]
set spef [expr {[info exists ::env(RBB_SPEF)] ? $::env(RBB_SPEF) : "build/rbb_rx/rbb_rx_ss.spef"}]
foreach file [list $netlist $spef] {
  if {![file readable $file]} {
    puts "write_stage_slack: cannot read $file"
    exit 1
  }
}
set reserve 150.0

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
read_verilog $netlist
link_design rbb_rx
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/rbb_rx_func.sdc
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

set pins [get_pins -hierarchical */wd_in*]
if {[llength $pins] != 8 * 32} {
  puts "write_stage_slack: [llength $pins] SRAM write-data pins, expected 256"
  exit 1
}
set worst ""
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts "write_stage_slack: [get_full_name $pin] is not timed"
    exit 1
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
report_checks -to $pins -path_delay max -group_path_count 1 -digits 2
set ok [expr {$worst >= $reserve}]
puts [format "write stage setup slack at SS      %.2f ps   at least %.0f ps   %s" $worst $reserve \
  [expr {$ok ? "ok" : "MISS"}]]
exit [expr {!$ok}]
