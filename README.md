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
pins after detailed routing and 1.9 ps of hold on one scan input. Two
repairs on the routed database (runs rx-8 and rx-9) did not finish their
detailed route.

The top was rebuilt from synthesis on the partition's final abstract (run
top-10) and routed with no violation. Its sign-off run, every check but DRC
and the RTL-level testbench checks (which passed on this RTL in top-8's
run), passes LVS and the macro check (top-8: 4 shorts, 12 differences),
hold at every corner, routing, grid, power, placement, crossings,
equivalence, the gate-level runs, port skew and the constraint checks. Open
are setup on the configuration bus into antenna 0 (-39.2 ps at SS), slew on
16 pins of repeater chains that cross the lower band, IR drop (2.91%
against the top's 2%) and clock slew at TT (70.6 ps on 36 ADC pin registers
against 60 ps). Two causes are
found and fixed in the scripts for run top-11: the clock stage estimated its
spine as signal nets, so the partitions far along it were clocked up to
115 ps early, and the resizer's repeaters on nets across a band crossed the
partitions. Top-11 also doubles the M7 straps, which brings the top's drop at
default activity from 5.27% to 3.16%. Run top-11 (commit d8fc51f) reached
global route with no overflow, setup met at SS and hold +15.0 ps at SS and
+3.1 ps at FF after repair, and the partitions' port registers within -4.8
to +7.8 ps of the mean at SS (top-10: -45.5 ps); its detailed route was
running when this commit was made.

Figures come from the runs named beside them: rx-7 and top-8 ran the stage
scripts of commit 81674e9 on the RTL of e9b23b7, top-10 those of commit
b7be8fb on the same RTL; its sign-off run and own checks used the
configuration and scripts of commit 5178a04. The records are in
[runs/](runs/), and `runs/signoff.csv` holds the figures of the last complete sign-off run of each level (rx-7,
top-8).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +8.1 ps (func, SS). `rbb_top`: -39.2 ps at SS in the sign-off run of top-10, on the configuration bus into antenna 0 (30 endpoints; top-8: -145.6 ps on the STS inputs); flat, see below | rx-7 sign-off; top-10 sign-off |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: -1.9 ps at FF on one path (`scan_in[0]` to the first register of its chain), +21 ps at SS. `rbb_top`: met at SS, TT and FF in the sign-off run of top-10 (top-8: -138.9 ps at FF); flat, see below | rx-7 sign-off; top-10 sign-off |
| flat timing of the hierarchy | setup and hold met across the boundary | top-10 and rx-7, final netlists and SPEF: setup +135.0 ps at TT and +169.6 ps at FF, -68.9 ps at SS (TNS -1,783.1 ps, the buses into antenna 0, which is clocked 115 ps before the top); hold +8.9 ps at TT and +7.9 ps at FF, -22.2 ps at SS in func (input ports into the top region); shift mode meets setup at every corner and hold at TT (+8.0 ps) and FF (+7.9 ps), and misses hold at SS by 29.3 ps (top-9: setup -70.6 ps at TT on the STS inputs) | `scripts/flat_timing.tcl` on rx-7 and top-10 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-7 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 21.6 ps, clock skew 62.3 ps, insertion 252 ps and clock-pin slew 25.6 ps at sign-off (`clocks` passes). Top-10 flat, routed: no miss at FF; at SS the partitions arrive 26 to 115 ps before the top's registers, the more the farther along the clock spine, and 3 port checks miss (antenna 0 inputs -87.8 ps); the clock stage had estimated its spine as signal nets (fixed for top-11). Top-10 sign-off: port skew passes; clock slew 70.6 ps at TT on 36 ADC pin registers against 60 ps | rx-7 sign-off; `scripts/clock_check.tcl` on top-10; top-10 sign-off |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,418 flops, every bit out; the top's final netlist with the partition's: 60 chains, 80,937 scan flops, every bit out (`scripts/scan_shift_check.py`, 84 minutes in Icarus); shift mode met at sign-off of rx-7 except the 1.9 ps hold above | rx-7; top-8 |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,418 scan flops in 6 core chains and one ADC chain, 108 clock gates on `scan_en` | rx-7 |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 732.24 x 366.12 um less 244.08 x 183.06 um | top-8, top-9 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 12.00 um; routed cut demand: top-8 58.4% at its worst (no miss); top-10 75.3% (antennas 1-2), 69.3% (2-3) and 68.4% (7-6), three misses, with the clock spines, taps and channel trees in the channel | `scripts/channel_cuts.tcl` on the routed databases of top-8 and top-10 |
| partition utilization | 46% at the start on the standard-cell basis | 46.06% at the start, 53.85% routed | rx-7 (`scripts/floorplan_check.tcl` on the final database) |
| top region utilization | the top's own logic in its region | 63.70 x 160.92 um at the east end of the lower band, 41.94% at the start; routed 45.95% (top-8) and 44.30% (top-10) | `scripts/floorplan_check.tcl` on the final databases |
| layers | partition M2-M6, top M2-M7 | as required (`routing` check passes on `rbb_rx`) | rx-7 |
| SLVT share | at most 35% of cells | 16.2% in the routed `rbb_rx`; 13.2% of the top's 38,997 cells (top-8) and 14.2% of 35,739 (top-10), routed | rx-7; top-8; top-10 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.55% (3.9 mV) at 70.4 mW of workload activity in the sign-off `ir` check; `scripts/ir_split.tcl` at default activity (107 mW) reads 1.38% VDD and 1.31% VSS, over the 1% share. Top-10 sign-off, each bump fed over a 16 um pad: 2.91% VDD and 2.59% VSS, over the 2% share (top-8, one point a bump: 3.94% and 3.52%); `scripts/ir_split.tcl` at default activity reads 5.27% on top-10's grid and 3.16% with the doubled M7 straps of top-11 | rx-7; top-10 sign-off; `scripts/ir_split.tcl` |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 49,233 at synthesis, 60,348 placed and routed: about 2.1 times the estimate at synthesis | rx-7 |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 38,997 (top-8) and 35,739 (top-10) | top-8; top-10 |
| whole block | about 207,000 cells, 65 SRAMs | about 421,200 cells at synthesis (8 x 49,233 + 27,333), 65 SRAMs | rx-7, top-8 |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 | testbench workload run on e9b23b7 (`signoff --only bench`) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels; they take 86 s (top) and 95 s (in the rx-7 run). A profile of the workload run (perf, on the sign-off bench binary) puts about 70% of the time in Verilator's active region, where the latches and gated clocks of the roughly 900 clock gates are evaluated on every clock edge, and the lanes' gates alone take 28% | `signoff` bench check on e9b23b7; perf |
| coverage | 90% of lines and branches | `rbb_rx` by the top testbench alone 97.8% of lines and 95.9% of branches (coverage check passes) | rx-7 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20 on e9b23b7; `rbb_rx`: 29/30 and 16/20 with the partition testbench as an extra bench (23/30 and 12/20 by the top testbench alone) | `signoff --only mutants` at the top on e9b23b7; rx-7 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: complete run, SIGNOFF FAIL on one hold path (-1.9 ps at FF) with slew open (75 pins); 26 checks pass. `rbb_top`: complete run on top-8, SIGNOFF FAIL, 13 checks pass; run on top-10 without DRC and the RTL-level testbench checks: 17 checks pass, LVS and the macro check among them (each failed only on its pending row, since removed); open: slack, clocks, electrical, ir, levels; `goals` errs because the run left out the bench that measures its figure | rx-7; top-8 sign-off; top-10 sign-off |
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
- `rbb_top` through every stage to GDS on the frozen chain RTL (run top-8) and a complete `signoff` run on it, every miss listed in `signoff/pending`. Its scan chains flush: 60 chains and 80,937 scan flops of the top's final netlist with the partition's shift every bit through (`scripts/scan_shift_check.py`, 84 minutes in Icarus).
- The top rebuilt on the partition's final abstract (run top-10): routed with no violation, and in its sign-off run LVS and the macro check pass (top-8: 4 shorts and 12 abstract differences), hold is met at every corner, and the STS inputs meet setup.
- The top's clock distributed along the channels (run top-9): a spine per clock with a tap at each partition pin and three register groups, balanced at SS.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`; and the bank write stage's slack (`scripts/write_stage_slack.tcl`), which fails on the routed partition itself.

Open (each stands in `signoff/pending` or below):

- The top's clock at SS (top-10, routed): the partitions arrive 26 to 115 ps before the top's registers, the more the farther they hang along the spine, which costs -39.2 ps of setup on the configuration bus into antenna 0 at sign-off (-68.9 ps flat) and three port-register checks in flat timing. The clock stage had estimated the spine, taps and delay buffers as signal nets (the platform's 32 ohm/um against M5's 19 for clock nets), since the tree builder marks only its own nets as clock nets. It now marks them as it builds them (run top-11, not yet routed). The balance also holds at SS only.
- Hold at SS in flat timing (top-10): -22.2 ps on input ports into the top region and -29.3 ps on scan links in shift mode, while the sign-off run, which times the partitions by their views, meets hold. The port budgets count from the register nearest the mean arrival of all registers of the clock, and in flat timing the early partitions' 71,000 registers pull that mean forward, so the input misses follow from the same skew.
- Slew on 16 pins of the top (top-10 sign-off, worst 500.9 ps) on resizer repeater chains that cross a band: scan links between the notch and the top region, the ADC reset and the scan inputs of the upper partitions. `flow/rbb_top/channels.tcl` rebuilds those nets on channel routes from run top-11, where no net crossed afterwards. Five of its repeaters drive a leg over a partition that global route takes round through the channels on M2 and M3 instead of over it on M7, at up to 588 ps of slew on the estimate (top-11). The channel step now keeps to free ground (commit 602a8a1): on top-11's placement stage run again it rebuilt 20 nets with 89 repeaters, none of them among the slew misses of the estimate; no full run has used it yet. Clock slew at TT, 70.6 ps on 36 ADC pin registers at the leaves of the notch group's tree (top-10), is not yet addressed.
- The top's IR drop: 2.91% VDD and 2.59% VSS in top-10's sign-off run against its 2% share. The M7 straps are doubled from run top-11 (3.16% against 5.27% by `scripts/ir_split.tcl` at default activity, on top-9's database).
- The top's DRC deck has not run on top-10 (on top-8 it took over four hours and covered 548 of 2,738 windows).
- The central channel's cut demand: 75.3% at its worst in top-10 against 60%, with the clock spines and trees in the channel.
- `rbb_rx` slew (75 pins over 120 ps, worst 234 ps) and one hold path at FF (-1.9 ps). Two repairs on the routed database did not finish: rx-8 stopped on `DRT-1231`, and rx-9's detailed route jumped to over a million violations in its first pass after the repair's edits, with the cause not yet found.
- Static IR drop of the partition at default activity: 1.38% by `scripts/ir_split.tcl` against its 1% share (the sign-off check, at workload activity, passes).
- The partition is about 2.1 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The testbench's twelve runs take 86 to 95 s, over the 40 s aim. A profile of the workload run puts about 70% of the time in the evaluation of the clock gates' latches and gated clocks on every clock edge (28% in the lanes' gates alone), and each frame case spends about 22,000 cycles in acquisition, which the specification fixes. The simulator's options are `signoff`'s, so the bench cannot change this.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release.
- A probe delaying every FIFO pointer change of one antenna by a core cycle fires the accumulator's write-queue assertion. A 9:4 clock ratio puts at most one pointer change in four near a read edge, and with that restriction every run passes.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The bank write stage has +8.09 ps of setup slack at SS on the routed partition (`scripts/write_stage_slack.tcl` on rx-7), not the 150 ps that the saturation change needs (DR-08).
- CI (`make check`) runs simulations and the `rbb_rx` flow through placement side by side and took 41 minutes at its last recorded run, not the 20 aimed at.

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
| `make rx-route-eco`, `make top-route-eco` | slew and hold repair on a routed database against its extracted wires (not in the chain to the final databases; neither has finished its detailed route) |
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
