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
pins after detailed routing and 1.9 ps of hold on one scan input; a repair
on the routed database (run rx-8) did not finish. The top has been through
every stage to GDS and through a complete `signoff` run (run top-8): 13
checks pass, and setup, hold, clock skew and slew, slew, IR drop, LVS
(4 shorts), DRC (7 markers) and the partition abstract's agreement are open.
Top-8's clock tree crossed the partitions and came out about 190 ps slower
on routed wires than built; run top-9 distributes the clock along the
channels and holds its latency from placement to global route (see below).
Top-8 was also routed on the partition's placement-stage abstract, which
leaves open a strip along each partition's edge that the routed partition
uses; the top is being rebuilt from synthesis on the final abstract (run
top-10, not landed).

Figures come from the runs named beside them: rx-7 and top-8 ran the stage
scripts of commit 81674e9 on the RTL of e9b23b7, top-9 the clock-tree stage
of commit bb2fadc on top-8's placed database. Their records are in
[runs/](runs/), and `runs/signoff.csv` holds the figures of the last
sign-off run of each level (rx-7, top-8).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +8.1 ps (func, SS). `rbb_top`: -145.6 ps in the sign-off run of top-8 (STS inputs into the chip feed, 232 endpoints); top-9 flat, routed: see flat timing | rx-7 sign-off; top-8 sign-off; top-9 |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: -1.9 ps at FF on one path (`scan_in[0]` to the first register of its chain), +21 ps at SS. `rbb_top`: -138.9 ps at FF in the sign-off run of top-8 (2,016 endpoints); top-9 flat, routed: +1.5 ps at FF, +8.4 ps at TT, -23.1 ps at SS in func and -28.0 ps in shift | rx-7 sign-off; top-8 sign-off; top-9 |
| flat timing of the hierarchy | setup and hold met across the boundary | top-9 (clock along the channels), final netlists and SPEF of rx-7 and top-9: setup at TT -70.6 ps and at FF -48.7 ps, only the STS inputs (three endpoints), SS -109.0 ps (TNS -1,799.5 ps); hold met at FF and TT in both modes, SS -23.1 ps in func, -28.0 ps in shift; shift mode setup met. Top-8 for comparison: hold -98 to -139 ps in every mode and corner | `scripts/flat_timing.tcl` on rx-7 and top-9 (and top-8) |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-7 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 21.6 ps, clock skew 62.3 ps, insertion 252 ps and clock-pin slew 25.6 ps at sign-off (`clocks` passes). Top-8 sign-off: port skew 98.3 ps at SS (41 of 138 over 44.5 ps), clock slew 69.5 ps at TT on 53 ADC pin registers. Top-9 flat, routed: the two sides of each partition port within 44.5 ps at FF; at SS 4 misses, antennas 0, 1 and 7 up to -83.0 ps (top-8: 11 misses up to -122.7 ps) | rx-7 sign-off; top-8 sign-off; `scripts/clock_check.tcl` on top-9 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,418 flops, every bit out; the top's final netlist with the partition's: 60 chains, 80,937 scan flops, every bit out (`scripts/scan_shift_check.py`, 84 minutes in Icarus); shift mode met at sign-off of rx-7 except the 1.9 ps hold above | rx-7; top-8 |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,418 scan flops in 6 core chains and one ADC chain, 108 clock gates on `scan_en` | rx-7 |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 732.24 x 366.12 um less 244.08 x 183.06 um | top-8, top-9 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 12.00 um; routed cut demand: top-8 58.4% at its worst (no miss); top-9 73.7% (antennas 1-2), 70.3% (2-3) and 67.0% (7-6), three misses, with the clock spines, taps and channel trees in the channel | `scripts/channel_cuts.tcl` on the final databases of top-8 and top-9 |
| partition utilization | 46% at the start on the standard-cell basis | 46.06% at the start, 53.85% routed | rx-7 (`scripts/floorplan_check.tcl` on the final database) |
| top region utilization | the top's own logic in its region | 63.70 x 160.92 um at the east end of the lower band, 41.94% at the start; routed 45.95% (top-8) and 44.34% (top-9) | `scripts/floorplan_check.tcl` on the final databases |
| layers | partition M2-M6, top M2-M7 | as required (`routing` check passes on `rbb_rx`) | rx-7 |
| SLVT share | at most 35% of cells | 16.2% in the routed `rbb_rx`; 13.2% of the top's 38,997 cells (top-8) and 14.6% of 35,749 (top-9), routed | rx-7; top-8; top-9 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.55% (3.9 mV) at 70.4 mW of workload activity in the sign-off `ir` check; `scripts/ir_split.tcl` at default activity (107 mW) reads 1.38% VDD and 1.31% VSS, over the 1% share. Top-8 sign-off: 3.94% VDD (27.6 mV) and 3.52% VSS at 591.9 mW, over the 2% share; `scripts/ir_split.tcl` on top-9 at default activity (914 mW at SS): 6.64% on VDD, and the partitions' pins plus their own drop 4.86 to 8.02% against 3% | rx-7; top-8 sign-off |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 49,233 at synthesis, 60,348 placed and routed: about 2.1 times the estimate at synthesis | rx-7 |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 38,997 (top-8) and 35,749 (top-9) | top-8; top-9 |
| whole block | about 207,000 cells, 65 SRAMs | about 421,200 cells at synthesis (8 x 49,233 + 27,333), 65 SRAMs | rx-7, top-8 |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 | testbench workload run on e9b23b7 (`signoff --only bench`) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels; they take 86 s (top) and 95 s (in the rx-7 run) | `signoff` bench check on e9b23b7 |
| coverage | 90% of lines and branches | `rbb_rx` by the top testbench alone 97.8% of lines and 95.9% of branches (coverage check passes) | rx-7 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20 on e9b23b7; `rbb_rx`: 29/30 and 16/20 with the partition testbench as an extra bench (23/30 and 12/20 by the top testbench alone) | `signoff --only mutants` at the top on e9b23b7; rx-7 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: complete run, SIGNOFF FAIL on one hold path (-1.9 ps at FF) with slew open (75 pins); 26 checks pass. `rbb_top`: complete run on top-8, SIGNOFF FAIL; 13 checks pass, open: slack, clocks, electrical, ir, lvs (4 shorts), drc (7 markers), macros (abstract), levels. Top-9 has no sign-off run yet | rx-7; top-8 sign-off |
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
- `rbb_top` through every stage to GDS on the frozen chain RTL (run top-8) and a complete `signoff` run on it, every miss listed in `signoff/pending`. Its scan chains flush: 60 chains and 80,937 scan flops of the top's final netlist with the partition's shift every bit through (`scripts/scan_shift_check.py`, 84 minutes in Icarus). The routed channel cuts stay under 60% (58.4% at worst).
- The top's clock distributed along the channels (run top-9): a spine per clock with a tap at each partition pin and three register groups, balanced at SS. Its latency on global-route estimates equals the built estimate (792.0 ps), and flat timing of the routed hierarchy meets hold at TT and FF in both modes, where top-8 missed by up to 139 ps.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`; and the bank write stage's slack (`scripts/write_stage_slack.tcl`), which fails on the routed partition itself.

Open (each stands in `signoff/pending` or below):

- The top's layout misses of top-8's sign-off run (4 LVS shorts, among them VDD to VSS, and 7 DRC markers) trace to the partition abstract it was routed with: written at placement, it leaves open a strip along each partition's edge that the routed partition uses (`macros` check: 12 differences). Top-9 kept that abstract. Run top-10 rebuilds the top from synthesis on the final abstract, with the STS and configuration pins moved beside the top region: its tree and repair met setup at SS (0.00 ps) and hold (+9.5 ps at FF) on placement estimates; at global route (no overflow) the repair left -174.9 ps on the ADC reset's max-delay path and -52.0 ps on the configuration bus to antenna 0, with the STS inputs no longer among the worst, and hold +2.9 ps at FF. Its detailed route had not ended when this commit was made.
- The top's timing on routed wires (top-9): the STS inputs miss setup at every corner (-70.6 ps at TT) on their detour round antenna 4, which top-10's pins remove; hold at SS misses by 23 ps (func) and 28 ps (shift, scan links); setup at SS reads -109.0 ps with a TNS of -1,799.5 ps; four partition ports have their two sides clocked up to 83 ps apart at SS, because the spine came out faster on routed wires than the M5 estimate it was balanced on (the partitions at 652 to 737 ps against the top's 766 ps). The balance also holds at SS only.
- The top's IR drop: 3.94% VDD and 3.52% VSS at 591.9 mW in top-8's sign-off run, against its 2% share; the grid of M7 to M9 needs strengthening at the east end of the lower band. Clock slew 69.5 ps at TT on 53 ADC pin registers and slew on 63 pins (top-8).
- The central channel's cut demand with the new clock distribution: 73.7% at its worst in top-9 against 60%.
- `rbb_rx` slew (75 pins over 120 ps, worst 234 ps) and one hold path at FF (-1.9 ps). The repair stage on the routed database (run rx-8) reworked the whole die for 92 minutes and stopped on `DRT-1231`, so these wait for a repair ahead of detailed route.
- Static IR drop of the partition at default activity: 1.38% by `scripts/ir_split.tcl` against its 1% share (the sign-off check, at workload activity, passes).
- The partition is about 2.1 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The testbench's twelve runs take 86 to 95 s, over the 40 s aim. About three quarters of the simulation time goes to the roughly 800 gated clocks of the lanes (four per lane in each of eight partitions), and each frame case spends about 22,000 cycles in acquisition, which the specification fixes.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release.
- A probe delaying every FIFO pointer change of one antenna by a core cycle fires the accumulator's write-queue assertion. A 9:4 clock ratio puts at most one pointer change in four near a read edge, and with that restriction every run passes.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The bank write stage has +8.09 ps of setup slack at SS on the routed partition (`scripts/write_stage_slack.tcl` on rx-7), not the 150 ps that the saturation change needs (DR-08).
- CI (`make check`) runs simulations and the `rbb_rx` flow through placement side by side and took 36 minutes at its last recorded run, not the 20 aimed at.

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
