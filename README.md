# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-7: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

**Not signed off.** `rbb_rx` has been through every stage to GDS and through a
complete `signoff` run on its routed database (run rx-7): every layout, DRC,
LVS, grid, IR, power, timing-setup, clock, crossing, equivalence, gate-level,
coverage and mutant check passes, and two design misses stand, slew on 75
pins after detailed routing and 1.9 ps of hold on one scan input. The top
has been through placement, its clock tree, global route without overflow
and detailed route with no violation on the frozen chain RTL (run top-8),
and has a final database and extracted parasitics, but no GDS and no
complete sign-off run yet. Its clock tree, built against placement
estimates, is about 190 ps slower on routed wires, and flat timing of both
final netlists reads -87.7 ps of setup at SS and -138.9 ps of hold at FF.

Figures come from the runs named beside them. Runs rx-7 and top-8 ran the
stage scripts as they stand at commit 81674e9, on the RTL of e9b23b7; their
records are in [runs/](runs/), and `runs/signoff.csv` holds the figures of
rx-7's sign-off run.

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +8.1 ps (func, SS). `rbb_top`: -44.4 ps after its tree (input `res_tready` into the result skid register), -250.0 ps on global-route estimates after repair (`sts_chips` input across the die) | rx-7 sign-off; top-8 |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: -1.9 ps at FF on one path (`scan_in[0]` to the first register of its chain), +21 ps at SS. `rbb_top`: +7.0 ps at FF after its tree, -110.0 ps on global-route estimates | rx-7 sign-off; top-8 |
| flat timing of the hierarchy | setup and hold met across the boundary | final netlists and SPEF of both levels, func mode: setup -87.66 ps at SS (TNS -5,890 ps) and +46.87 ps at FF; hold -98.12 ps at SS and -138.86 ps at FF (TNS -78,523 ps), worst paths inside the top; shift mode and TT not run | `scripts/flat_timing.tcl` on rx-7 and top-8 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not yet measured routed | rx-7 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 21.6 ps, clock skew 62.3 ps, insertion 252 ps and clock-pin slew 25.6 ps at sign-off (`clocks` passes). Top after its tree: core -6.2 to +36.4 ps, `adc_clk` -35.5 to +60.1 ps (placement estimates). Flat, routed: the core registers on the two sides of a partition port are -122.7 to +88.3 ps apart at SS, 11 misses against 44.5 ps; `adc_clk` within its 100.2 ps | rx-7 sign-off; top-8; `scripts/clock_check.tcl` at SS |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,418 flops, every bit out (`scripts/scan_shift_check.py`); shift mode met at sign-off except the 1.9 ps hold above. Top: 60 chains, not yet flushed on a final netlist | rx-7 |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,418 scan flops in 6 core chains and one ADC chain, 108 clock gates on `scan_en` | rx-7 |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 732.24 x 366.12 um less 244.08 x 183.06 um | top-8 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 12.00 um; cut demand from the top-5 global route 79.2% (antennas 1-2), 72.3% (2-3), 66.1% (7-6): missed, not rerun since | `scripts/channel_cuts.tcl` on top-5 |
| partition utilization | 46% at the start on the standard-cell basis | 46.06% at the start, 53.85% routed | rx-7 (`scripts/floorplan_check.tcl` on the final database) |
| top region utilization | the top's own logic in its region | 63.70 x 160.92 um at the east end of the lower band, 41.94% at the start and 45.95% routed | top-8 (`scripts/floorplan_check.tcl` on the final database) |
| layers | partition M2-M6, top M2-M7 | as required (`routing` check passes on `rbb_rx`) | rx-7 |
| SLVT share | at most 35% of cells | 16.2% in the routed `rbb_rx`; 13.2% of the top's 38,997 cells, routed | rx-7; top-8 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.55% (3.9 mV) at 70.4 mW of workload activity in the sign-off `ir` check; `scripts/ir_split.tcl` at default activity (107 mW) reads 1.38% VDD and 1.31% VSS, over the 1% share. Top: not yet measured routed (5.2% at its bumps on an interim database, top-7) | rx-7 |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 49,233 at synthesis, 60,348 placed and routed: about 2.1 times the estimate at synthesis | rx-7 |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times), 38,997 at global route | top-8 |
| whole block | about 207,000 cells, 65 SRAMs | about 421,200 cells at synthesis (8 x 49,233 + 27,333), 65 SRAMs | rx-7, top-8 |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 | testbench workload run on e9b23b7 (`signoff --only bench`) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels; they take 86 s (top) and 95 s (in the rx-7 run) | `signoff` bench check on e9b23b7 |
| coverage | 90% of lines and branches | `rbb_rx` by the top testbench alone 97.8% of lines and 95.9% of branches (coverage check passes) | rx-7 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20 on e9b23b7; `rbb_rx`: 29/30 and 16/20 with the partition testbench as an extra bench (23/30 and 12/20 by the top testbench alone) | `signoff --only mutants` at the top on e9b23b7; rx-7 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: complete run, SIGNOFF FAIL on one hold path (-1.9 ps at FF, now a pending row) with slew open (75 pins); 26 checks pass. `rbb_top`: no complete run yet; on the routed top the size, structure and grid checks pass, crossings pass on the placed top, and bench and mutants pass on the RTL | rx-7; top-8 |
| late changes | saturation ECO, first-path threshold ECO | not started; the write stage and the status bit are reserved | open |

## RTL freeze

The RTL was frozen at commit 3ee57cc. Three changes came after it, each for
a report of a run, and each is listed with its reason in the specification
(RTL freeze):

- 0a9faa6, ff6cf05: the upper report chain passes two head repeaters, one
  halfway along the central channel and one at antenna 0, because the chain
  head reached antenna 0 166.5 ps late after the top's clock tree (top-6)
  and a single repeater still took 957 ps from the region at placement
  (top-7). Lower words follow their upper twins 17 cycles later instead of 15.
- e9b23b7: the repeater at antenna 0 clears from the halfway stage, because
  the reset net from the top region took 915 ps to reach it (top-7).

The twelve runs of the testbench pass word for word on this RTL, and the
four-state check passes. From here an RTL change still needs a reason from a
report, a review finding or a failing test.

## Closed and open

Closed, on this commit:

- The specification (`doc/plan.rst`), the interface specification, the design review table with DR-01 to DR-12 and four more cases, each shown by a test, and the integration notes.
- Full-size RTL of both levels, the reference model and its twelve test cases, the self-checking testbench (twelve runs, word for word at both levels), a partition testbench for what the top never sends, the four-state check, coverage and mutant draws at both levels.
- `rbb_rx` through clock tree, global route without overflow, detailed route with no violation, fill, GDS, extraction and views written from the routed database one corner a session (run rx-7), and a complete `signoff` run on it, in which every check but `electrical` (slew) and `slack` (one hold path) passes.
- The top placed on its designed floorplan with its own logic fenced, two head repeaters on the upper report chain held in place, tie cells for each constant partition pin, a clock tree balanced against the partition's insertion delay with its port registers moved to leaves at the mean, a global route without overflow and a detailed route with no violation (run top-8). Its floorplan check passes on the final database. The top's clock-domain crossings are listed and pass `signoff`'s `crossings` check on the placed top.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`. On rx-7 the floorplan check and the scan flush pass, and the IR split misses.

Open (each stands in `signoff/pending` or below):

- The top's GDS, its complete sign-off run, flat timing in shift mode and at TT, its scan flush, IR split and channel cuts on its final files.
- The top's clock tree: built against M5's wire resistance, it is about 190 ps slower on the global-route estimates (mean 1,020 ps against 829 ps at SS), with single stages of 184 and 194 ps on long wires. Its buffers need placing for the routed wires, or a trunk on upper layers, before the top can meet setup and hold (flat, routed: -87.7 ps setup at SS, -138.9 ps hold at FF, and 11 partition ports whose two sides are clocked up to 123 ps apart).
- The top's input ports: their budgets count from a mean arrival of about 830 ps, and 5% OCV on both sides of that tree takes about 76 ps of the cycle (`res_tready` into the skid register, -44.4 ps after the tree).
- `rbb_rx` slew (75 pins over 120 ps, worst 234 ps) and one hold path at FF (-1.9 ps). The repair stage on the routed database (`make rx-route-eco`) finds them on the extracted wires; its detailed route reprocesses the whole die and was stopped before its end in rx-7, so it is not yet in the chain to the final database.
- Static IR drop: the partition reads 1.38% at default activity by `scripts/ir_split.tcl` against its 1% share (the sign-off check, at workload activity, passes); the top is not yet measured on a routed database.
- The central channel's cut demand (79% at its worst against 60%, top-5).
- The partition is about 2.1 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The testbench's twelve runs take 86 to 95 s, over the 40 s aim. About three quarters of the simulation time goes to the roughly 800 gated clocks of the lanes (four per lane in each of eight partitions), and each frame case spends about 22,000 cycles in acquisition, which the specification fixes.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release.
- A probe delaying every FIFO pointer change of one antenna by a core cycle fires the accumulator's write-queue assertion. A 9:4 clock ratio puts at most one pointer change in four near a read edge, and with that restriction every run passes.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold).
- CI (`make check`) runs simulations and the `rbb_rx` flow through placement side by side and took 39 minutes at its last recorded run, not the 20 aimed at.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3
with numpy.

| command | what it does |
|---|---|
| `make check` | what CI runs: model self-test, four-state check, testbench, mutants and coverage at both levels through `signoff`; beside them `rbb_rx` through placement with its floorplan check and early sign-off of both levels |
| `make model` | model self-test, then regenerates every case in `tests/cases/` |
| `make bench-rbb_top`, `make bench-rbb_rx` | the testbench runs through `signoff run --only lock,design,bench` |
| `make xcheck` | four-state Icarus run: no one-bit output unknown after reset |
| `make rx-place`, `make rx-route`, `make rx-gds`, `make rx-views` | `rbb_rx` to placement, routing, GDS, and its abstract and timing views from the routed database |
| `make rx-route-eco`, `make top-route-eco` | slew and hold repair on a routed database against its extracted wires (not yet in the chain to the final databases) |
| `make top-place`, `make top-route`, `make top-gds` | `rbb_top` on the partition's views |
| `make rx-handoff`, `make top-handoff` | hand-off views in `build/*/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks on the final files of both levels |
| `make signoff` | from a clean checkout: both levels to GDS, `signoff` at each level, then the own checks |

`build/` holds every generated database and report and is not committed.
Each flow stage depends on the content of its scripts and inputs, so a fresh
checkout beside a kept `build/` redoes only the stages whose inputs changed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench, the partition testbench, checkers and the SRAM simulation models |
| `model/` | the bit-accurate reference model, which also writes `tests/cases/` |
| `tests/` | generated test cases, and the inputs of the project's own checks |
| `constraints/` | SDC of both levels, one body per level and a file per mode (`flow`, `func`, `shift`) |
| `flow/` | synthesis settings and the Tcl stages: floorplan, macros, pins, scan, taps, power grid, region, placement, clock tree, routing, routed repair, fill, GDS, parasitics, views |
| `scripts/` | the project's own checks, and the generator of the top's bump feed points (`signoff/rbb_top.sources.toml`) |
| `signoff/` | sign-off configurations and the locked limits of both levels |
| `doc/` | specification (plan), interface specification, design review, integration notes, pictures |
| `runs/` | table of runs and a record of each run that decided something |
