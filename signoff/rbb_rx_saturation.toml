# Saturation change of the preamble accumulate, on the signed-off partition (rx-18)
include = "signoff/rbb_rx.limits.toml"
design = "designs/rbb_rx_saturation.json"
name = "rbb_rx_saturation"

[files]
synth = "build/rbb_rx_saturation/synth.v"
odb = "build/rbb_rx_saturation/final.odb"
gds = "build/rbb_rx_saturation/final.gds"

# Placement and the clock tree stay as signed off. The twelve queue flops of the clamp
# selects are new sinks on queue entry 0's clock leaf, and the fill gives way to the new
# cells and is placed again.
[frozen]
start = "build/rbb_rx/final.odb"
keep = ["placement", "clock_tree", "pins", "outline", "ports"]
except = ["u_accumulator.queue_clamp*", "FILLER*"]
reason = "new flops of the change on an existing clock leaf; fill is replaced around the new cells"

[[mode]]
name = "func"
sdc = ["constraints/rbb_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rbb_rx_shift.sdc"]

# Partition port budgets: half the period on each side of the boundary
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in[6]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco_saturation/src/tb/macros/fakeram7_256x32.sv"]

# The top's window SRAM, for the testbench of the whole top
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The partition alone, for what the top never sends or cannot read: a PHASE other than 0, pulls
# that hold a search or the final CIR, pulls at a set that accumulates, a DC_SHIFT change in
# mid-stream, slips next to a window or late lane's chip, forward slips at each lane's chip 0 or
# chip 126, an ADC reset alone after the boundary, item 5 of every result, STS chips in a burst,
# STS windows already passed, pulls that meet window result writes on their bank, and a window
# whose first block runs across tap 1,015 from the start of the track
[[extra_bench]]
top = "rbb_rx_tb"
files = ["build/eco_saturation/src/tb/rbb_rx_checks.sv", "build/eco_saturation/src/tb/rbb_rx_tb.sv"]
plusargs = ["+test=rotation", "+test=search_hold", "+test=final_cir", "+test=late_twice", "+test=dc_step",
            "+test=window_slip", "+test=window_wrap", "+test=symbol_power", "+test=sts", "+test=sts_chips",
            "+test=cir_hold", "+test=preamble_pulls", "+test=reset_boundary", "+test=slip_edges",
            "+test=window_pulls", "+test=saturation"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Ingress FIFO: adc_clk writes, core_clk reads
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.restart_stage[0]", "u_ingress.u_fifo.write_gray", "u_ingress.u_fifo.write_pointer[3]"]
reason = "Gray write pointer of the ingress FIFO and its restart flag, each through rbb_sync_2ff; synthesis merges the pointer's top Gray bit with the binary one"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.entries"]
reason = "FIFO words, read only below the synchronised Gray write pointer, so a word is stable for at least two core cycles before it is read"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the partition's test interface in the plan; the partition has no test-only logic to hold, since its clock gates take scan_en and no register has an asynchronous reset"

# Late changes may add or move up to 300 cells per level
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
