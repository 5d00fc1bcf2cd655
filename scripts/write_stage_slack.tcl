# Setup slack of the partition's bank write stage against the reserve of the saturation change
#
#   sta -no_init -threads 1 -exit scripts/write_stage_slack.tcl
#
# Run from the project root, after the partition's final netlist and SS parasitics exist.
# The saturation change (design review DR-08) puts one clamp mux level between the
# accumulator's write register (u_accumulator.queue_data[0], the registered write stage)
# and the bank write-data mux, so it needs 150 ps of setup slack on every path from that
# register into an SRAM write-data pin. Those paths are timed in the functional mode at
# SS, with the SRAMs derated as in flat timing; less than 150 ps, or a write-data pin that
# the register does not reach, ends the run with exit status 1. The worst path of any
# start into the write-data pins (the search and window results, which the change does
# not touch) and the slip forward's loop are printed for information. RBB_NETLIST and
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
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    puts "write_stage_slack: [get_full_name $pin] is not timed"
    exit 1
  }
}

# The write register: synthesis keeps the three queue entries as queue_data[0][0..95], and
# the 32 of entry 0 are the ones that reach the write-data pins. Each pin must be reached,
# and 32 flip-flops must start the worst paths, one for each bit of the write data.
set queue {}
foreach cell [get_cells -hierarchical *queue_data*] {
  if {[string match {u_accumulator.queue_data*} [get_full_name $cell]]} {
    lappend queue $cell
  }
}
if {[llength $queue] != 96} {
  puts "write_stage_slack: [llength $queue] write queue flip-flops, expected 96"
  exit 1
}

# Worst slack from the write register into each write-data pin
set worst ""
set unreached 0
array set starts {}
foreach pin $pins {
  set path [find_timing_paths -from $queue -to $pin -path_delay max]
  if {[llength $path] == 0} {
    puts "write_stage_slack: [get_full_name $pin] is not reached from the write register"
    incr unreached
    continue
  }
  set path [lindex $path 0]
  set starts([get_full_name [get_cells -of_objects [get_property $path startpoint]]]) 1
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
if {$unreached > 0 || $worst eq ""} {
  puts "write_stage_slack: $unreached write-data pins not reached from the write register"
  exit 1
}
set stage [get_cells [array names starts]]
if {[llength $stage] != 32} {
  puts "write_stage_slack: [llength $stage] flip-flops start the write stage, expected 32"
  exit 1
}

puts "Write stage: write register to SRAM write-data pins"
report_checks -from $stage -to $pins -path_delay max -group_path_count 1 -digits 2

puts "For information: any start to SRAM write-data pins"
report_checks -to $pins -path_delay max -group_path_count 1 -digits 2 -format end
set forward {}
foreach cell [get_cells -hierarchical *read_delayed*] {
  if {[string match {u_accumulator.read_delayed*} [get_full_name $cell]]} {
    lappend forward $cell
  }
}
puts "For information: the add and slip forward loop into u_accumulator.read_delayed"
report_checks -to $forward -path_delay max -group_path_count 1 -digits 2 -format end

set ok [expr {$worst >= $reserve}]
puts [format "write stage setup slack at SS      %.2f ps   at least %.0f ps   %s" $worst $reserve \
  [expr {$ok ? "ok" : "MISS"}]]
exit [expr {!$ok}]
