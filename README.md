# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-14: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

**`rbb_rx` is signed off; `rbb_top` is not.** The partition (run rx-14)
passes a complete `signoff` run: SIGNOFF PASS, with setup +9.2 ps at SS,
hold +5.1 ps at FF and no pin over 120 ps of slew (worst 96.8 ps). rx-11's
21 slew pins came from the global route stage itself, whose setup repair
took buffers out after the slew repair. That stage now repairs setup
without taking buffers out and repairs slew once more after hold (commit
aada840).

The top was rebuilt twice from top-14's clock tree on rx-11's files. In
top-15 its clock groups were balanced again on global-route estimates
(commit aada840): at global route the top's registers had stood about
35 ps after the partitions, which had cost top-14 its setup into antenna 0.
top-16 also splits long clock nets after the tree and repairs setup and
hold with margins on the global-route estimates. In top-16's sign-off
checks, run in parts without DRC, the misses are setup -4.4 ps at SS on 3
endpoints inside the top's engine (top-14: -37.5 ps on 31 endpoints into
antenna 0) and hold -8.8 ps at FF on 9 paths between two ADC register
groups. Every other check run passes, `electrical`, `clocks` and `ir`
included. The top has not yet been rebuilt on rx-14's files, so its
`levels` check still reads rx-11's verdict.

The testbenches now catch three more of the partition's mutants and two
more by the top-level testbench alone, and every surviving mutant has a
written reason in the verification document (`doc/verification.rst`).

Figures come from the runs named beside them. rx-14 ran the global route
stage of commit aada840 on rx-11's clock tree database, and then the
stages of commit 165fd24 (unchanged since) to GDS and views, on the RTL of
418ad6b; its sign-off run used the configuration of commit aa853f2 with
the pending list of 106f404. top-15 ran the post-CTS and global route
stages of aada840 on top-14's clock tree database, with rx-11's files, and
top-16 those of e31ea73; their sign-off checks and
own checks used the configuration and scripts of 106f404. rx-11 ran the stage scripts of commit 155a049 on the RTL of
418ad6b, and top-14 those of commit dd59fdd on the same RTL with rx-11's
files. The records are in [runs/](runs/), and `runs/signoff.csv` holds the
figures of the last complete sign-off run of each level (rx-14, top-8).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +9.2 ps (rx-14; rx-11: +11.0 ps). `rbb_top`: -4.4 ps at SS in the sign-off checks of top-16, inside the engine (`u_config.decode_state` into `u_engine.boundary_start`, 3 endpoints; top-15: -18.5 ps on 11; top-14: -37.5 ps on 31 endpoints into antenna 0); flat, see below | rx-14 sign-off; top-16 sign-off checks |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: met, +5.1 ps at FF (rx-14). `rbb_top`: top-16 meets hold at SS (top-14: -3.7 ps) and misses it by 8.8 ps at FF on 9 paths from the notch group's ADC pin registers into the channel group's repeat registers, whose clocks are balanced at SS and 67 ps apart at FF (top-15: -8.1 ps on 12 scan inputs) | rx-14 sign-off; top-16 sign-off checks |
| flat timing of the hierarchy | setup and hold met across the boundary | top-16 and rx-11, final netlists and SPEF: setup -14.6 ps at SS (TNS -23.3 ps, `lower_bnd_index` into antenna 0 and the engine; top-15: -31.2 ps; top-14: -65.3 ps, TNS -1,695.8 ps), met at TT (+119.6 ps) and FF (+163.6 ps); hold +21.7 ps at SS (top-14: -14.1 ps), +6.1 ps at TT and -8.8 ps at FF; shift mode meets setup at every corner and hold at SS and TT, and misses hold by 8.8 ps at FF | `scripts/flat_timing.tcl` on rx-11 and top-16 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-14 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 13.3 ps, insertion 236.9 ps at SS and clock-pin slew 38.4 ps at TT at sign-off (`clocks` passes; rx-14). `rbb_top` (top-16): `clocks` passes, port skew 6.7 ps at SS and clock slew 33.1 ps at TT. Flat, routed: no miss at SS (top-14: 3); at FF one, the top registers beside antenna 0's inputs 61.0 ps after it against 44.5 ps (top-15: 51.3 ps; top-14: none) | rx-14 sign-off; top-16 sign-off checks; `scripts/clock_check.tcl` on top-16 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,430 flops, every bit out (rx-11); the top's final netlist with the partition's: 60 chains, 81,033 scan flops, every bit out (top-14 with rx-11, `scripts/scan_shift_check.py`, about 55 minutes in Icarus; top-8: 80,937); not run again on rx-14 or top-15; shift mode met at sign-off of rx-14 | rx-11; top-14; rx-14 sign-off |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,430 scan flops in 6 core chains and one ADC chain, 18 clock gates on `scan_en` (one per group of four lanes, per group of four STS lags, the STS control, the window register and each set's tap capture) | rx-14 sign-off |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 741.96 x 370.98 um less 247.32 x 185.49 um, from the rx-11 partition (top-8 to top-12: 732.24 x 366.12 um) | top-13, top-14 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 11.96 and 12.00 um; routed cut demand: top-16 74.6% (antennas 1-2), 70.5% (2-3) and 68.0% (7-6), three misses (top-14: 75.3%, 70.0%, 67.0%; top-8: 58.4%, no miss); in top-12 about 150 of the 329 nets over the worst cut belonged to the ADC distribution, part of whose registers stand in a group in the middle of the channel | `scripts/channel_cuts.tcl` on the routed databases of top-8 to top-16 |
| partition utilization | 46% at the start on the standard-cell basis | 45.91% at the start, 53.02% routed | rx-11 at the start, rx-14 routed (`scripts/floorplan_check.tcl` on the placed and final databases) |
| top region utilization | the top's own logic in its region | 62.6 x 164.7 um at the east end of the lower band, 39.57% at the start (top-13); earlier 63.70 x 160.92 um, 41.94% at the start, routed 43.91% (top-12) | `scripts/floorplan_check.tcl` |
| layers | partition M2-M6, top M2-M7 | as required (`routing` passes on `rbb_rx` and on the top) | rx-14 sign-off; top-16 sign-off checks |
| SLVT share | at most 35% of cells | 15.6% in the routed `rbb_rx` (rx-14); 13.8% of the top's 35,741 cells, routed (top-16; top-14: 14.3% of 35,520) | rx-14; top-16 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.49% VDD and 0.48% VSS at 71.3 mW of workload activity in the sign-off `ir` check (rx-14); `scripts/ir_split.tcl` at default activity reads 1.73% VDD and 1.83% VSS, over the 1% share (rx-11: 1.75% and 1.83%). `rbb_top` sign-off: 1.73% VDD and 1.43% VSS, within the 2% share (top-16, as top-14 and top-15); `scripts/ir_split.tcl` at default activity read 3.27% VDD and 2.71% VSS on top-14 and was not run on top-15 or top-16 | rx-14 and top-16 sign-off checks; `scripts/ir_split.tcl` |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 53,362 at synthesis, 63,941 placed and routed: about 2.2 times the estimate at synthesis (rx-7: 49,233; the step enables of the shared lane gates add about 4,100) | rx-14 sign-off |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 35,741 (top-16; top-14: 35,520) | top-16 sign-off checks |
| whole block | about 207,000 cells, 65 SRAMs | about 454,200 cells at synthesis (8 x 53,362 + 27,333), 65 SRAMs | rx-14 sign-off and top-16 sign-off checks |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 (`goals` passes) | testbench workload run (rx-14 sign-off) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels and take 19.0 s together in the top's bench check and 18.9 s in the partition's sign-off run (testbench of aa853f2). With four clock gates in every lane they took 77.6 s: most of the time went to the evaluation of the 864 gated clocks on every clock edge (RTL freeze, below) | `signoff --only lock,design,bench,coverage,mutants` on aa853f2; rx-14 sign-off |
| coverage | 90% of lines and branches | `rbb_rx` 99.5% of lines and 99.5% of branches with both testbenches (rx-11: 97.8% and 95.9% by the top-level testbench alone); `rbb_top` 96.3% and 93.5% | rx-14 sign-off; `signoff --only coverage,mutants` at the top on aa853f2 |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20; `rbb_rx`: 30/30 and 18/20 with the partition testbench as an extra bench (24/30 and 13/20 by the top-level testbench alone, under the bars that a release applies). Every survivor has its reason in `doc/verification.rst` | `signoff --only coverage,mutants` at the top on aa853f2; rx-14 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: SIGNOFF PASS on rx-14, every check run (DRC on 45 of 221 windows, as the command draws them). `rbb_top`: top-16's checks without DRC, run in three parts: lock, design, size, structure, equiv, rtl, gatesim, crossings, power, ir, placement, grid, routing, lvs, macros, clocks, electrical, corners, parasitics, sdc, constrained, exceptions, bench and goals pass; open: slack, and levels (top-16 places rx-11, whose run failed). Last complete run of the top: top-8, SIGNOFF FAIL | rx-14 sign-off; top-16 sign-off checks; top-8 sign-off |
| late changes | saturation ECO, first-path threshold ECO | not started; the write stage and the status bit are reserved | open |

## RTL freeze

The RTL was frozen at commit 3ee57cc. Four changes came after it, each for
a report of a run or a check, and each is listed with its reason in the specification
(RTL freeze):

- 0a9faa6, ff6cf05: the upper report chain passes two head repeaters, one
  halfway along the central channel and one at antenna 0, because the chain
  head reached antenna 0 166.5 ps late after the top's clock tree (top-6)
  and a single repeater still took 957 ps from the region at placement
  (top-7). Lower words follow their upper twins 17 cycles later instead of 15.
- e9b23b7: the repeater at antenna 0 clears from the halfway stage, because
  the reset net from the top region took 915 ps to reach it (top-7).
- 418ad6b: each group of four lanes shares one clock gate, which opens for a
  member's step and the two cycles in which the step lands, and the lanes'
  sum and result registers take their own step enables, because the bench
  check found the twelve runs at 77.6 s against 40 s, most of it in the 768
  gated lane clocks. Every register that a lane output reads loads in the
  same cycles as before. The partition keeps 18 clock gates instead of 108
  and grows from 49,233 to 53,362 cells at synthesis.

The twelve runs of the testbench pass word for word on this RTL, and the
four-state check passes. From here an RTL change still needs a reason from a
report, a review finding or a failing test.

## Closed and open

Closed, on this commit:

- The specification (`doc/plan.rst`), the interface specification, the design review table with DR-01 to DR-12 and four more cases, each shown by a test, the integration notes and the verification document.
- Full-size RTL of both levels, the reference model and its twelve test cases, the self-checking testbench (twelve runs, word for word at both levels, 19.0 s together), a partition testbench of ten runs for what the top never sends, the four-state check, coverage and mutant draws at both levels, with a written reason for every surviving mutant.
- `rbb_rx` signed off: run rx-14 through every stage to GDS, extraction and views, and a complete `signoff` run on it that says SIGNOFF PASS.
- `rbb_top` on the current RTL and rx-11 (run top-16) through every stage to GDS, with its sign-off checks but DRC: routing, LVS, macros, grid, placement, clocks, electrical, power, IR, crossings, equivalence and the gate-level runs pass. The setup miss into antenna 0 of top-14 is gone, and hold at SS is met.
- The top's scan chains flush: 60 chains and 81,033 scan flops through the final netlists of top-14 and rx-11 (`scripts/scan_shift_check.py`).
- `rbb_top` through every stage to GDS on the frozen chain RTL (run top-8) and a complete `signoff` run on it, every miss listed in `signoff/pending`.
- The top's clock distributed along the channels: a spine per clock with a tap at each partition pin and three register groups, balanced at SS on placement estimates in the clock stage and again on global-route estimates (top-15, top-16).
- The top's static IR drop: 1.73% VDD and 1.43% VSS in top-16's sign-off `ir` check, within the 2% share.
- The top's slew: no pin over 120 ps at any corner in top-16 (top-14: 9 pins at the notch group's ADC leaf buffers; top-15: 3 at the far end of a spine segment), and clock slew 33.1 ps at TT (top-12: 72.1 ps on 32 ADC pin registers).
- The resizer's repeater chains across the lower band: rebuilt on free ground by `flow/rbb_top/channels.tcl`, and none of top-10's 16 slew misses on them remains.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`; and the bank write stage's slack (`scripts/write_stage_slack.tcl`), which fails on the routed partition itself.

Open (each stands in `signoff/pending` or below):

- `rbb_top` is not signed off. Its sign-off checks on top-16 miss setup by 4.4 ps at SS on 3 endpoints inside the engine (`u_config.decode_state` into `boundary_start`), and hold by 8.8 ps at FF on 9 paths from the notch group's ADC pin registers into the channel group's repeat registers, whose clocks are balanced at SS and 67 ps apart at FF. Its `levels` check reads rx-11's failed run, since the top has not been rebuilt on rx-14's files, and its DRC deck has not run on top-10 or any later top (on top-8 it took over four hours and covered 548 of 2,738 windows).
- Flat timing on top-16 with rx-11: setup -14.6 ps at SS on `bnd_index` into antenna 0 and in the engine, hold -8.8 ps at FF; the port-register check misses once at FF (the notch group of `core_clk`, beside antenna 0's inputs, 61.0 ps after it against 44.5 ps), since its spine repeaters and wires lose less delay from SS to FF than the partitions' trees. The clock groups are balanced at SS only.
- The central channel's cut demand: 74.6% at its worst in top-16 against 60%. In top-12 about 150 of the 329 nets over that cut belonged to the ADC distribution: part of the ADC pin and repeat registers stand in a group in the middle of the channel, east of the cut, and 24 ADC inputs from the notch's top edge cross it to reach them.
- Static IR drop at default activity by `scripts/ir_split.tcl`: the partition 1.73% VDD and 1.83% VSS on rx-14 against its 1% share (the sign-off check, at workload activity, passes with 0.49%); the top 3.27% VDD and 2.71% VSS on top-14 against 2%.
- `scripts/adc_depth_check.py` on the final netlists of top-15 and rx-11: one miss, an ADC bit that also reaches a scan output of the top through a scan path; every antenna has its 2 + 1 registers, and the synthesized netlists pass.
- The partition is about 2.2 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release: the top-level testbench alone catches 24 of 30 and 13 of 20. The survivors' reasons are in `doc/verification.rst`; most act only on partition inputs that the top never produces.
- `adc_rst_n` asserted alone at a partition while a preamble set accumulates overflows the accumulator's write queue. The top never does this, and the interface specification forbids it; the RTL is unchanged. A probe delaying every FIFO pointer change of one antenna by a core cycle fires the same assertion.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The bank write stage has +9.18 ps of setup slack at SS on the routed partition (`scripts/write_stage_slack.tcl` on rx-14), not the 150 ps that the saturation change needs (DR-08).
- CI time: `.ci/run` passed in 23.2 minutes in a clean clone of commit 106f404 with an empty HOME on this 15-core machine (41 minutes at the last recorded run, before the testbench change and the four lanes), against the 20 aimed at. The lane of the top's mutant check sets it: that check alone took 23.1 minutes, working through its draw one mutant at a time.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3
with numpy.

| command | what it does |
|---|---|
| `make check` | what CI runs, in four lanes: the mutant check of each level; the model self-test, four-state check, testbench and coverage at both levels through `signoff`; and `rbb_rx` through placement with its floorplan check and early sign-off of both levels |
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
