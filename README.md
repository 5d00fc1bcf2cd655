# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-14: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

**`rbb_rx` is signed off; `rbb_top` is not yet.** The partition (run rx-14)
passes a complete `signoff` run: SIGNOFF PASS, with setup +9.2 ps at SS,
hold +5.1 ps at FF and no pin over 120 ps of slew (worst 96.8 ps).

The top was built again from synthesis on rx-14's files (run top-17, commit
2ff0e37), every stage by `make`. A new stage after detailed routing,
`route_eco`, reads the extracted wires and swaps cells between threshold
flavours, which moves no pin or wire: on top-17 it took hold at FF from
-7.37 ps to +3.57 ps with 21 cells to RVT, and setup at SS needed none
(+11.1 ps). In top-17's complete `signoff` run every check passes but DRC,
apart from two pending rows for misses that top-17 no longer has (setup and
hold, and `levels`, which now finds rx-14's passing run): the deck finds the
top's M7 supply straps, 1.088 um wide since run top-11, over its maximum M7
width of 0.64 um (273 markers), and nothing else. Flat timing of both
levels now meets setup and hold at every corner in both modes. The straps
are now split in two 0.544 um straps (same metal), and run top-18 rebuilt
the top from its power grid with them: it routed to 0 violations, but hold
at FF came out at -13.74 ps on the extracted wires, the swaps reached only
-5.39 ps, and the repair stage's second path, with buffers and a detailed
route of the freed nets, left 399 routing violations in the top region, so
top-18 stopped without a final database ([runs/top-18.rst](runs/top-18.rst)).
Run top-19 repeated top-18 from its clock tree with 25 ps more hold margin
at global route for the 192 ADC repeat registers, where every hold miss
after routing had been: it routed clean, came out of routing at +6.27 ps of
hold at FF, and the repair needed only 27 setup swaps to SLVT
([runs/top-19.rst](runs/top-19.rst)). In a sign-off run of its slack, clocks,
electrical and levels checks, all four pass (setup +14.3 ps at SS, hold
+6.3 ps at FF); no complete sign-off run has been made on top-19, so its DRC
on the split straps is still open.

Figures come from the runs named beside them. rx-14 ran the global route
stage of commit aada840 on rx-11's clock tree database, and then the
stages of commit 165fd24 (unchanged since) to GDS and views, on the RTL of
418ad6b; its sign-off run used the configuration of commit aa853f2 with
the pending list of 106f404. top-17 ran the stage scripts of commit 2ff0e37
(whose `route_eco.tcl` differs from the one run only in a comment) on the
same RTL with rx-14's files, and its sign-off run and own checks used
the configuration and scripts of 2ff0e37 (the pending list as of b2046cb).
The records are in [runs/](runs/), and `runs/signoff.csv` holds the
figures of the last complete sign-off run of each level (rx-14, top-17).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +9.2 ps (rx-14; rx-11: +11.0 ps). `rbb_top`: +11.1 ps at SS in the complete sign-off run of top-17 (top-16: -4.4 ps on 3 endpoints inside the engine; top-14: -37.5 ps on 31 endpoints into antenna 0); flat, see below | rx-14 sign-off; top-17 sign-off |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: met, +5.1 ps at FF (rx-14). `rbb_top`: met, +24.8 ps at SS and +3.6 ps at FF (top-17), after the routed repair swapped 21 cells on the paths between the notch and channel groups of `adc_clk` to RVT (-7.37 ps before it; top-16: -8.8 ps). The groups are balanced at SS, and at FF the channel group reaches its registers up to 67 ps after the notch group | rx-14 sign-off; top-17 sign-off |
| flat timing of the hierarchy | setup and hold met across the boundary | top-17 and rx-14, final netlists and SPEF: met at every corner in both modes; func setup +1.6 ps at SS, +111.4 ps at TT and +156.1 ps at FF; hold +22.4 ps at SS, +13.8 ps at TT and +3.6 ps at FF; shift setup +415.7 ps at SS, hold +3.6 ps at FF (top-16 with rx-11: setup -14.6 ps at SS, hold -8.8 ps at FF; top-14: setup -65.3 ps) | `scripts/flat_timing.tcl` on rx-14 and top-17 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-14 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 13.3 ps, insertion 236.9 ps at SS and clock-pin slew 38.4 ps at TT at sign-off (`clocks` passes; rx-14). `rbb_top` (top-17): `clocks` passes, port skew 46.2 ps, insertion 681.3 ps at SS and clock slew 34.6 ps. Flat, routed: no miss at SS; at FF one, the top registers beside antenna 0's core inputs 67.1 ps after it against 44.5 ps (top-16: 61.0 ps; top-15: 51.3 ps) | rx-14 sign-off; top-17 sign-off; `scripts/clock_check.tcl` on top-17 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,430 flops, every bit out (rx-14); the top's final netlist with the partition's: 60 chains, 81,033 scan flops, every bit out (top-17 with rx-14, `scripts/scan_shift_check.py`, 56 minutes in Icarus for both levels; top-14 with rx-11 the same); shift mode met at sign-off of rx-14 and top-17 | rx-14, top-17; rx-14 and top-17 sign-off |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,430 scan flops in 6 core chains and one ADC chain, 18 clock gates on `scan_en` (one per group of four lanes, per group of four STS lags, the STS control, the window register and each set's tap capture) | rx-14 sign-off |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 741.96 x 370.98 um less 247.32 x 185.49 um, from the rx-11 partition (top-8 to top-12: 732.24 x 366.12 um) | top-13, top-14 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 11.96 and 12.00 um; routed cut demand: top-17 74.8% (antennas 1-2), 71.4% (2-3) and 67.3% (7-6), three misses (top-16: 74.6%, 70.5%, 68.0%; top-8: 58.4%, no miss); in top-12 about 150 of the 329 nets over the worst cut belonged to the ADC distribution, part of whose registers stand in a group in the middle of the channel | `scripts/channel_cuts.tcl` on the routed databases of top-8 to top-17 |
| partition utilization | 46% at the start on the standard-cell basis | 45.91% at the start, 53.02% routed | rx-11 at the start, rx-14 routed (`scripts/floorplan_check.tcl` on the placed and final databases) |
| top region utilization | the top's own logic in its region | 62.6 x 164.7 um at the east end of the lower band, 41.71% at the start and 43.71% placed (top-17); 39.57% at the start in top-13 | `scripts/floorplan_check.tcl` on top-17 |
| layers | partition M2-M6, top M2-M7 | as required (`routing` passes on `rbb_rx` and on the top) | rx-14 sign-off; top-17 sign-off |
| SLVT share | at most 35% of cells | 15.6% in the routed `rbb_rx` (rx-14); 13.6% of the top's 35,738 cells, routed (top-17; top-16: 13.8% of 35,741) | rx-14; top-17 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.49% VDD and 0.48% VSS at 71.3 mW of workload activity in the sign-off `ir` check (rx-14); `scripts/ir_split.tcl` at default activity reads 1.73% VDD and 1.83% VSS, over the 1% share. `rbb_top` sign-off: 1.73%, within the 2% share, at 594.0 mW (top-17, as top-14 to top-16); `scripts/ir_split.tcl` at default activity reads 3.27% VDD and 2.71% VSS on top-17, as on top-14 with the same grid, over the 2% share | rx-14 and top-17 sign-off; `scripts/ir_split.tcl` on rx-14 and top-17 |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 53,362 at synthesis, 63,941 placed and routed: about 2.2 times the estimate at synthesis (rx-7: 49,233; the step enables of the shared lane gates add about 4,100) | rx-14 sign-off |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 35,738 (top-17; top-16: 35,741) | top-17 sign-off |
| whole block | about 207,000 cells, 65 SRAMs | about 454,200 cells at synthesis (8 x 53,362 + 27,333), 65 SRAMs; the top's sign-off run counts 416,269 cells over all levels (`all_levels_cells`) | rx-14 and top-17 sign-off |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 (`goals` passes) | testbench workload run (rx-14 sign-off) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels and take 19.0 s together in the top's bench check and 18.9 s in the partition's sign-off run (testbench of aa853f2). With four clock gates in every lane they took 77.6 s: most of the time went to the evaluation of the 864 gated clocks on every clock edge (RTL freeze, below) | `signoff --only lock,design,bench,coverage,mutants` on aa853f2; rx-14 sign-off |
| coverage | 90% of lines and branches | `rbb_rx` 99.5% of lines and 99.5% of branches with both testbenches (rx-11: 97.8% and 95.9% by the top-level testbench alone); `rbb_top` 96.3% and 93.5% | rx-14 sign-off; `signoff --only coverage,mutants` at the top on aa853f2 |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20; `rbb_rx`: 30/30 and 18/20 with the partition testbench as an extra bench (24/30 and 13/20 by the top-level testbench alone, under the bars that a release applies). Every survivor has its reason in `doc/verification.rst` | `signoff --only coverage,mutants` at the top on aa853f2; rx-14 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: SIGNOFF PASS on rx-14, every check run (DRC on 45 of 221 windows, as the command draws them). `rbb_top`: complete run on top-17, SIGNOFF FAIL: DRC open on the M7 straps' width (M7.W.2, 273 markers, in 570 of 2,850 windows), and two pending rows (slack, levels) whose misses top-17 no longer has; 26 checks pass, and `levels` finds rx-14's passing run. top-18, with the straps split, is not yet signed off | rx-14 sign-off; top-17 sign-off |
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
- `rbb_top` built by `make` from synthesis to GDS on rx-14's files (run top-17), with a complete `signoff` run on it: setup (+11.1 ps at SS), hold (+3.6 ps at FF), electrical, clocks, IR, power, routing, LVS, macros, grid, placement, crossings, equivalence, the gate-level runs, mutants and coverage pass, and `levels` finds rx-14's passing run.
- Flat timing of both levels (top-17 with rx-14): setup and hold met at every corner in both modes.
- The routed repair of the top by threshold swaps (`route_eco`, in the chain to the final database): it moves no pin or wire, so the slacks it reads on the extracted wires are sign-off's.
- The scan chains flush: 7 chains and 9,430 scan flops in rx-14's final netlist, and 60 chains and 81,033 scan flops through the final netlists of top-17 and rx-14 (`scripts/scan_shift_check.py`).
- The top's clock distributed along the channels: a spine per clock with a tap at each partition pin and three register groups, balanced at SS on placement estimates in the clock stage and again on global-route estimates.
- The resizer's repeater chains across the lower band: rebuilt on free ground by `flow/rbb_top/channels.tcl`.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`; and the bank write stage's slack (`scripts/write_stage_slack.tcl`), which fails on the routed partition itself.

Open (each stands in `signoff/pending` or below):

- The build folder was lost with a machine change. `make rx-views` rebuilt the partition from synthesis on this commit's scripts in 51 minutes on 8 threads and gave rx-14's figures again (63,941 cells, 14,559 buffers, SLVT 15.6%, detailed route 0 violations in 26 minutes). A complete `signoff run signoff/rbb_rx.toml -j 4` on the rebuilt partition (after `make rx-gds`, which `make rx-views` does not reach) says SIGNOFF PASS with 29 checks passed: setup +4.4 ps at SS (rx-14's run: +9.2 ps), hold +5.4 ps at FF, 71.29 mW, IR drop 0.49%. The top is being rebuilt by `make top-handoff`, so top-19's files are not on this machine yet.
- `rbb_top` is not signed off. top-17's complete run fails DRC on its M7 supply straps, 1.088 um wide against the deck's maximum M7 width of 0.64 um (273 markers in the 570 windows drawn), and on two pending rows that this commit removes. `flow/rbb_top/pdn.tcl` now draws each rail's M7 metal as two 0.544 um straps; run top-18 rebuilt the top from the grid with them, and its hold at FF (-13.74 ps after routing, -5.39 ps after the swaps) was not repaired: the stage's buffer path left 399 routing violations, so top-18 has no final database.
- Hold at FF between the `adc_clk` groups after routing: top-17's repair reached +3.6 ps by threshold swaps alone, top-18's only -5.39 ps from -13.74 ps. With 25 ps more hold margin for the ADC repeat registers at global route, top-19 came out of routing at +6.27 ps; one run, not yet signed off.
- The port-register check misses once at FF: the notch group of `core_clk`, beside antenna 0's inputs, reaches its registers 67.1 ps after the partition against 44.5 ps (top-17), since its spine repeaters and wires lose less delay from SS to FF than the partitions' trees. The clock groups are balanced at SS only.
- The central channel's cut demand: 74.8% at its worst in top-17 against 60%. In top-12 about 150 of the 329 nets over that cut belonged to the ADC distribution: part of the ADC pin and repeat registers stand in a group in the middle of the channel, east of the cut, and 24 ADC inputs from the notch's top edge cross it to reach them.
- Static IR drop at default activity by `scripts/ir_split.tcl`: the partition 1.73% VDD and 1.83% VSS on rx-14 against its 1% share (the sign-off check, at workload activity, passes with 0.49%); the top 3.27% VDD and 2.71% VSS on top-17 against 2% (sign-off, at workload activity: 1.73%).
- `scripts/adc_depth_check.py` on the final netlists of top-17 and rx-14: one miss, an ADC bit that also reaches a scan output of the top through a scan path; every antenna has its 2 + 1 registers, and the synthesized netlists pass.
- The partition is about 2.2 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release: the top-level testbench alone catches 24 of 30 and 13 of 20. The survivors' reasons are in `doc/verification.rst`; most act only on partition inputs that the top never produces.
- `adc_rst_n` asserted alone at a partition while a preamble set accumulates overflows the accumulator's write queue. The top never does this, and the interface specification forbids it; the RTL is unchanged. A probe delaying every FIFO pointer change of one antenna by a core cycle fires the same assertion.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The bank write stage has +9.18 ps of setup slack at SS on the routed partition (`scripts/write_stage_slack.tcl` on rx-14), not the 150 ps that the saturation change needs (DR-08).
- The partition's routed repair stage (`make rx-route-eco`) is not in its chain and has not run since its procedures moved to `flow/common/eco.tcl`. The top's stage adds buffers and a detailed route only where the swaps leave a miss; on top-16's database that path left 1,292 routing violations among the channel's ADC registers after 56 minutes.
- Bench time and CI time are met: the twelve runs take 19.0 s together, and `.ci/run` passed in 805 s (13.4 minutes) on commit df01cd9, against the 20 minutes aimed at. What keeps the trial-netlist work open is the surviving mutants: nine in the top's draw and two in the partition's, each with a written reason in `doc/verification.rst` but without a test that catches it.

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
| `make rx-route-eco`, `make top-route-eco` | repair on a routed database against its extracted wires: at the top, threshold swaps for setup and hold first, in the chain to the final database; the partition's stage is not in its chain |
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
