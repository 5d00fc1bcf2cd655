# rbb_top timing constraints, shared by every mode (ps, fF)
#
# The mode files set rbb_mode (flow, func or shift) and source this one.

if {![info exists rbb_mode] || $rbb_mode ni {flow func shift}} {
  error "rbb_top.sdc: set rbb_mode to flow, func or shift before sourcing"
}

# Clocks
if {$rbb_mode eq "shift"} {
  set core_period 10000.0
  set adc_period 10000.0
  set adc_setup_uncertainty 25
} else {
  set core_period 890.3
  set adc_period 2003.2
  set adc_setup_uncertainty 60
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period $adc_period [get_ports adc_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup $adc_setup_uncertainty [get_clocks adc_clk]
set_clock_uncertainty -hold 8 [get_clocks adc_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The window SRAM has a typical view only, so its delays carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Test mode
if {$rbb_mode eq "func"} {
  # Scan shift and test mode are off in functional operation
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$rbb_mode eq "shift"} {
  # Shift holds every scan enable and clock gate test enable at 1
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Electrical limits
# The fanout limit makes the repair build trees for scan_en and the resets, not chains, and
# the slew limit keeps it from leaving weak drivers on long nets.
set_max_fanout 32 [current_design]
set_max_transition 120 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set adc_outside [at_mean_arrival adc_clk]

# Scan chains: partition k at bits 7k..7k+6 with its adc_clk chain last,
# then the top's core_clk chains 56..58 and its adc_clk chain 59
set adc_chains {6 13 20 27 34 41 48 55 59}
set core_scan_in {}
set core_scan_out {}
set adc_scan_in {}
set adc_scan_out {}
for {set chain 0} {$chain < 60} {incr chain} {
  if {$chain in $adc_chains} {
    lappend adc_scan_in "scan_in\[$chain\]"
    lappend adc_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

if {$rbb_mode eq "shift"} {
  # Scan shift: every clocked port at 3 ns
  set core_inputs [get_ports [concat {sof_strobe sts_chips* sts_valid cfg_tdata* cfg_tvalid cfg_tlast res_tready} $core_scan_in]]
  set core_outputs [get_ports [concat {sts_ready cfg_tready res_tdata* res_tvalid res_tlast} $core_scan_out]]
  set_input_delay {*}$core_outside -max 3000 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 3000 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs

  set adc_inputs [get_ports [concat adc_sample* $adc_scan_in]]
  set_input_delay {*}$adc_outside -max 3000 $adc_inputs
  set_input_delay {*}$adc_outside -min 0 $adc_inputs
  set_output_delay {*}$adc_outside -max 3000 [get_ports $adc_scan_out]
  set_output_delay {*}$adc_outside -min 0 [get_ports $adc_scan_out]
} else {
  # ADC samples
  set_input_delay {*}$adc_outside -max 700 [get_ports adc_sample*]
  set_input_delay {*}$adc_outside -min 0 [get_ports adc_sample*]

  # Start of frame
  set_input_delay {*}$core_outside -max 360 [get_ports sof_strobe]
  set_input_delay {*}$core_outside -min 0 [get_ports sof_strobe]

  # STS chips, configuration and result streams
  set stream_inputs [get_ports {sts_chips* sts_valid cfg_tdata* cfg_tvalid cfg_tlast res_tready}]
  set stream_outputs [get_ports {sts_ready cfg_tready res_tdata* res_tvalid res_tlast}]
  set_input_delay {*}$core_outside -max 445 $stream_inputs
  set_input_delay {*}$core_outside -min 0 $stream_inputs
  set_output_delay {*}$core_outside -max 400 $stream_outputs
  set_output_delay {*}$core_outside -min 0 $stream_outputs

  # Scan ports
  set_input_delay {*}$core_outside -max 445 [get_ports $core_scan_in]
  set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
  set_output_delay {*}$core_outside -max 400 [get_ports $core_scan_out]
  set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
  set_input_delay {*}$adc_outside -max 445 [get_ports $adc_scan_in]
  set_input_delay {*}$adc_outside -min 0 [get_ports $adc_scan_in]
  set_output_delay {*}$adc_outside -max 400 [get_ports $adc_scan_out]
  set_output_delay {*}$adc_outside -min 0 [get_ports $adc_scan_out]
}

# Scan ports outside shift
# With scan_en at 0 no scan flop takes its SI input, so a scan input reaches no register,
# and a scan output repeats the last flop of its chain, which nothing reads in functional
# operation. The partitions' timing views keep their scan arcs because they are written
# without case analysis, so the top would otherwise time a port-to-port path through the
# partition against both port budgets. The flow keeps the hold checks for the shift paths.
if {$rbb_mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  # Before the chains are stitched the scan outputs are tied low and have no path
  set scan_out_cells [get_fanin -to [get_ports scan_out*] -flat -only_cells]
  foreach cell $scan_out_cells {
    if {[regexp {^(SDFH|DFF|rbb_rx$)} [get_property $cell ref_name]]} {
      set_false_path -to [get_ports scan_out*]
      break
    }
  }
} elseif {$rbb_mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Test controls, timed only in the flow so that shift paths get hold repair
# They settle between shift and capture at the test clock, so no outside budget is taken
# from the period, and their trees to every scan flop and clock gate still get repaired.
if {$rbb_mode eq "flow"} {
  set test_inputs [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -max 0 $test_inputs
  set_input_delay {*}$core_outside -min 0 $test_inputs
  # Both sign-off modes hold them constant, so their setup at the core period is never a
  # sign-off path. Each partition's view asks for them 438 ps before its clock, and the
  # setup repair spent its time on those paths (run top-5).
  set_false_path -setup -from $test_inputs
}

# Asynchronous resets
# core_rst_n and adc_rst_n are asynchronous at the pins and enter only the
# reset synchronizers, so they are bounded to one core period with no hold check.
set_max_delay -ignore_clock_latency 890 -from [get_ports {core_rst_n adc_rst_n}]
# The same reset pins have no clock, so no hold relation
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n}]

# Clock domain crossings
# adc_clk and core_clk are asynchronous. The only crossing runs from adc_clk,
# the ADC word count in Gray code into its two-flop synchronizer, so it is
# bounded to one core period without clock latency.
set_max_delay -ignore_clock_latency 890 -from [get_clocks adc_clk] -to [get_clocks core_clk]
# The same crossing has no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# In the flow the test controls are timed against core_clk and also reach the
# adc_clk scan flops and clock gates, with no hold relation to that asynchronous clock
if {$rbb_mode eq "flow"} {
  set_false_path -hold -from [get_ports {scan_en test_mode}] -to [get_clocks adc_clk]
}
