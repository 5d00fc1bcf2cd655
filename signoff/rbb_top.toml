include = ["signoff/rbb_top.limits.toml", "signoff/rbb_top.sources.toml"]
design = "design.json"
patience = 4

# A stage other than final (-D stage=place) serves the logic checks while the top is routed.
# The partition's files come from its build folder; another folder (-D partition=...) holds
# a copy of an earlier partition run that a top was built on, and -D top=... a copy of an
# earlier top run.
[vars]
stage = "final"
partition = "build/rbb_rx"
top = "build/rbb_top"

[files]
synth = "$top/synth.v"
odb = "$top/$stage.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rbb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbb_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "rbb_rx"
lef = "$partition/views/rbb_rx.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/views/rbb_rx_slow.lib", typical = "$partition/views/rbb_rx_typical.lib", fast = "$partition/views/rbb_rx_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Pin resets, each through rbb_sync_2ff into both clock domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_sync_core_rst_adc.sync_ff1", "u_sync_core_rst_core.sync_ff1"]
reason = "core_rst_n is asynchronous at the pin and enters each domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_sync_adc_rst_adc.sync_ff1", "u_sync_adc_rst_core.sync_ff1"]
reason = "adc_rst_n is asynchronous at the pin and enters each domain through its own two-flop synchronizer"

# Top sample time: ADC word count into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.word_gray", "u_timebase.word_count[30]"]
reason = "Gray-coded ADC word count, one rbb_sync_2ff per bit; one bit changes per ADC word. The Gray count's bit 30 equals the binary count's bit 30, with the same reset value, so synthesis keeps one flop for both under the name word_count[30]"

# Scan inputs in the functional mode
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan_en is 0 by case analysis in the functional mode, so no register takes a scan input; the gate-level runs drive random scan inputs every core cycle and match word for word"
