# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-17: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

![rbb_top routed, run top-32: five partitions across the upper band, three right of the notch in the lower band, the central channel between them, the ADC repeat registers in the south margin, the chain hop buffers in the gaps and the top region at the east end](doc/images/rbb_top_final.png)

**The partition passes `signoff` on the final RTL; the top is not yet signed
off on it.** The partition was laid out again as rx-17, on the RTL with the
forward-slip lane repair (ef38671) and a denser M5 grid (M5 pairs every
2.7 um), and passes a complete run with the locked limits (SIGNOFF PASS,
setup +6.64 ps at SS, hold +3.37 ps at FF, static IR drop at default
activity 0.69% VDD and 0.70% VSS against its 1% share;
[runs/rx-17.rst](runs/rx-17.rst)). The top's new layout on rx-17's files,
top-32, with its supply grid within M7 and fed by the chip's M8 straps at
every crossing (`scripts/feed_points.tcl`), is built to its hand-off: routed clean, setup and hold
met on extracted wires, and `scripts/ir_split.tcl` reads 1.89% VDD and
1.70% VSS against the top's 2% share (1.97% to 2.43% with each partition's
own drop, against 3%). Its complete sign-off run failed one check,
`crossings`: synthesis keeps one flop for bit 30 of the ADC word count's
Gray and binary forms, named after the binary one, which the Gray crossing's
entry did not name. The entry now names it (0f6ddb2) and `crossings` passes
alone; the complete run again is still to do, so the top is not signed off
([runs/top-32.rst](runs/top-32.rst)). The
last top sign-off (top-30, SIGNOFF PASS) was on the RTL before the repairs
and with M8 and M9 straps, so the top's figures below describe that earlier
layout. Open as well: the port-register clock check at FF, the top's scan
flush (ADC chain one flop short in simulation on top-29), and the points
listed below.

Figures come from the runs named beside them. rx-17 ran the stage scripts of
commit 8055ab2 for the partition (unchanged since e00f051) on the RTL of
ef38671, and its complete sign-off run used the bench of 6326ccb. top-20 ran
top-19's stage scripts (5b596d6) on rx-15's files, and its sign-off run used
the configuration and bench cases of 1708b8f. The records are in
[runs/](runs/), and `runs/signoff.csv` holds the figures of the last recorded
sign-off run of each level (rx-17; top-21).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: +6.64 ps (rx-17). `rbb_top`: +13.75 ps at SS in the complete sign-off run of top-29, on the RTL before the repairs; flat, see below | rx-17 sign-off; top-29 sign-off |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: met, +3.37 ps at FF (rx-17). `rbb_top`: met, +25.6 ps at SS and +6.3 ps at FF (top-20), with 25 ps more hold margin at global route for the ADC repeat registers since top-19 (top-17: +3.6 ps at FF after 21 swaps to RVT) | rx-17 sign-off; top-20 sign-off |
| flat timing of the hierarchy | setup and hold met across the boundary | top-29 with rx-15, final netlists and SPEF: met in func and shift at SS, TT and FF; func SS setup +6.47 ps, hold +18.69 ps (top-27: -23.64 ps at SS on antenna 0's `ctl_` inputs, before the band repeaters' early clock group) | `scripts/flat_timing.tcl` on top-29 and rx-15 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-17 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 10.9 ps, mean insertion 238.9 ps at SS and clock-pin slew 31.9 ps at TT at sign-off (`clocks` passes; rx-17). `rbb_top` (top-20): `clocks` passes, port skew 5.8 ps on `core_clk` and 34.8 ps on `adc_clk` at SS, clock slew 35.4 ps. Flat, routed: no miss at SS; at FF one, the top registers beside antenna 0's core inputs 51.8 ps after it against 44.5 ps (top-17: 67.1 ps) | rx-17 sign-off; top-20 sign-off; `scripts/clock_check.tcl` on top-20 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,430 flops, every bit out (rx-14); the top's final netlist with the partition's: 60 chains, 81,033 scan flops, every bit out (top-20 with rx-15, `scripts/scan_shift_check.py`, about an hour in Icarus for both levels; top-17 with rx-14 the same); shift mode met at sign-off of rx-15 and top-20 | rx-14, top-20; rx-15 and top-20 sign-off |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,430 scan flops in 6 core chains and one ADC chain, 18 clock gates on `scan_en` (one per group of four lanes, per group of four STS lags, the STS control, the window register and each set's tap capture) | rx-14 sign-off |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 748.44 x 374.22 um less 249.48 x 187.11 um, from rx-17's partition (129.114 x 166.860 um); the last signed-off top (top-30) was 741.96 x 370.98 um on rx-11's size | floorplan stage of top-32 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 11.96 and 12.00 um; routed cut demand on top-29: 33.4% at worst (antennas 2-3 and 3-4), every cut met (top-27, the earlier flow: 74.1%, three misses) | `scripts/channel_cuts.tcl` on the final database of top-29 |
| partition utilization | 46% at the start on the standard-cell basis | 45.97% at the start, 48.30% placed, 53.13% routed | rx-17 (`scripts/floorplan_check.tcl` on the placed and final databases) |
| top region utilization | the top's own logic in its region | 62.6 x 164.7 um at the east end of the lower band, 41.71% at the start and 43.70% placed (top-20) | `scripts/floorplan_check.tcl` on top-20 |
| layers | partition M2-M6, top M2-M7, supply straps included | `rbb_rx`: signals and grid end at M6 (M1/M2 rails, M5 and M6 straps, supply pins on M6; `routing` passes with `top_supply_layer` M6, rx-17). `rbb_top`: the grid ends at M7 (M1/M2 rails, M5, M6 and M7 straps, supply pins on M7), fed by the chip's M8 straps; top-32 routed clean with it, but its complete sign-off run has not passed (crossings, above), so the target is not yet shown met by the sign-off command at the top. The last top sign-off (top-30) had straps on M8 and M9 and did not meet this target | rx-17 sign-off; top-32 |
| SLVT share | at most 35% of cells | 17.0% of the routed `rbb_rx`'s 66,330 cells (rx-17); 13.7% of the top's 35,972 cells, routed (top-20) | rx-17; top-20 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: met, 0.31% VDD and 0.29% VSS at 72.5 mW of workload activity in the sign-off `ir` check, and 0.69% VDD and 0.70% VSS at default activity by `scripts/ir_split.tcl` (rx-17; rx-16: 2.84% and 2.83%). `rbb_top` with the grid within M7: 1.89% VDD and 1.70% VSS by `scripts/ir_split.tcl` on top-32 (rx-17's files, extracted wires), within the 2% share, and 1.97% to 2.43% at the partition pins with their own drop, within 3%; the sign-off `ir` check on top-32 is part of the run still to pass. With M8 and M9 straps (top-20) the sign-off read 1.53% and `scripts/ir_split.tcl` 2.87% | rx-17 sign-off; `scripts/ir_split.tcl` on rx-17 and top-32; top-20 |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 55,288 at synthesis, 66,330 placed and routed: about 2.3 times the estimate at synthesis (rx-7: 49,233; the step enables of the shared lane gates add about 4,100, and the repairs since rx-14 about 1,900) | rx-17 sign-off and flow |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 35,972 (top-20) | top-20 sign-off |
| whole block | about 207,000 cells, 65 SRAMs | about 469,800 cells at synthesis (8 x 55,288 + the top's own 27,514 in top-32's synthesis), 65 SRAMs; the last top sign-off run (top-20, on rx-15) counted 416,269 cells over all levels (`all_levels_cells`) | rx-17 sign-off; top-32 synthesis; top-20 sign-off |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 (`goals` passes) | testbench workload run (rx-14 sign-off) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels, and on the synthesized and final netlists at both levels (`gatesim`). 40 s together in the partition's complete sign-off run of rx-17, beside the top's build on 8 threads; 24.2 s and 17.8 s in two runs of the top's bench check before the repairs | rx-17 sign-off; `signoff --only lock,design,bench,coverage` with dr02_phase at the double report |
| coverage | 90% of lines and branches | `rbb_rx` 99.52% of lines and 99.70% of branches with both testbenches, 98.1% and 97.6% by the top-level testbench alone; `rbb_top` 96.9% and 94.5% (before the repairs) | rx-17 sign-off; top-20 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 28/30 and 16/20 (before dr02_phase's double report: 27/30 and 16/20); `rbb_rx` (rx-17's draw): 30/30, with one more mutant proved equivalent by the command, and 18/20 with the partition testbench as an extra bench; 25/30 (83.3%) and 14/20 (70.0%) by the top-level testbench alone, one short of the first bar that a release applies. Every survivor has its reason in `doc/verification.rst` | rx-17 sign-off; `signoff --only mutants` at the top with dr02_phase at the double report |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: SIGNOFF PASS on rx-17 (the final RTL, run on commit 6326ccb). `rbb_top`: not yet on the repaired RTL and the grid within M7: top-32's complete run failed `crossings` alone among the checks that had finished (entry fixed in 0f6ddb2, to run again); top-30 passed on the RTL before the repairs | rx-17 sign-off; top-30 sign-off |
| late changes | saturation ECO, first-path threshold ECO | not started; the status bit is reserved, and the write stage that the saturation change uses has +388.13 ps of setup at SS against the 150 ps reserve (rx-17) | open; reserve `scripts/write_stage_slack.tcl` on rx-17 |

## RTL freeze

The RTL was frozen at commit 3ee57cc. These commits have changed it since,
each for a report of a run, a check or a failing test, and their messages give
the reasons: 0a9faa6, ff6cf05 and e9b23b7 (upper report chain head repeaters),
418ad6b (one clock gate per group of four lanes), 0fa7333 (a late lane's
double report), 6f06f8f, 3f71b7c and a16157e (the top's STS word count, FRAME
wait and tracking start), d9de48f, 95cb8fc and 4c0577d (item 5 and the STS
chips in the partition), and ef38671 (lanes whose chip 0 or chip 126 a forward
slip skips). `git log 3ee57cc.. -- rtl` lists them, together with
a `(* keep *)` on the band repeaters that fdf6d1d added and 8cdfa5c removed.
The specification and the interface specification describe the RTL as it now
is.

The twelve runs of the testbench pass word for word on this RTL, and the
four-state check passes. From here an RTL change still needs a reason from a
report, a review finding or a failing test.

## Closed and open

Closed, on this commit:

- The specification (`doc/plan.rst`), the interface specification, the design review table with DR-01 to DR-12 and four more cases, each shown by a test, the integration notes and the verification document.
- Full-size RTL of both levels, the reference model and its twelve test cases, the self-checking testbench (twelve runs, word for word at both levels and on both levels' netlists), a partition testbench of ten runs for what the top never sends, the four-state check, coverage and mutant draws at both levels, with a written reason for every surviving mutant.
- `rbb_rx` signed off on the final RTL: run rx-17 through every stage to GDS, extraction and views, and a complete `signoff` run on it that says SIGNOFF PASS.
- Forward slips at a lane's chip 0 or chip 126 (ef38671): every stream and window lane ends or starts its window at the slip, without the skipped chip, and reports at its usual time. The partition testbench's `slip_edges` fails on the RTL before the repair and passes on it.
- The partition's static IR drop at default activity: 0.69% VDD and 0.70% VSS on rx-17 against its 1% share (rx-16: 2.84% and 2.83%), with M5 pairs every 2.7 um spread evenly over the core and a pair over each SRAM pin channel.
- `rbb_top` on the RTL of 418ad6b, with M8 and M9 straps: run top-20, built by `make top-handoff` from synthesis on rx-15's files, and run top-21, its routed repair with the paths into the partitions swapped to 40 ps; a complete `signoff` run on each says SIGNOFF PASS, with `levels` reading rx-15's run.
- A late lane's double report after a backward slip: the interface specification makes it one result from the second report's items, the engine waits for it, the model follows, and dr02_phase runs through it on every antenna (the top's mutant 10 and the partition's 12 are caught by the top-level testbench).
- The reserve for the saturation change: +388.13 ps of setup at SS in the bank write stage against 150 ps (`scripts/write_stage_slack.tcl` on rx-17).
- The clock stage hangs a tree builder's clone of a group buffer below its group buffer, so that the balance reaches it (top-22 had lost 400 ps of clock on one).
- The routed repair of the top by threshold swaps (`route_eco`, in the chain to the final database): it moves no pin or wire, so the slacks it reads on the extracted wires are sign-off's.
- The scan chains flush: 7 chains and 9,430 scan flops in the partition, and 60 chains and 81,033 scan flops through the final netlists of top-20 and rx-15 (`scripts/scan_shift_check.py`).
- ADC depth: every antenna has 2 registers at the top and 1 in the partition, in the synthesized and the final netlists (`scripts/adc_depth_check.py`, which no longer counts a scan output as an endpoint).
- The top's clock distributed along the channels: a spine per clock with a tap at each partition pin and three register groups, balanced at SS on placement estimates in the clock stage and again on global-route estimates.
- The resizer's repeater chains across the lower band: rebuilt on free ground by `flow/rbb_top/channels.tcl`.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), and the bank write stage's slack (`scripts/write_stage_slack.tcl`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`.
- The central channel's cut demand: 33.4% at worst on the routed top-29 against 60% (top-27: 74.1%). The ADC pins sit on both notch edges by antenna, the ADC registers are held by antenna in the notch strips and the south margin, and the report chain hops are buffered in the gaps between partitions. The top region takes a cell into its fence only when the cell stands wholly inside, which cured the placement failure of top-26.
- Flat timing of both levels: met in func and shift at SS, TT and FF on top-29 with rx-15 (func SS setup +6.47 ps, hold +18.69 ps).
- Bench time and CI time: the twelve runs take 17.8 to 24.2 s together, and `.ci/run` passed in 771 s on commit 0598b7a, against the 20 minutes aimed at.

Open (each stands in `signoff/pending` or below):

- The top's new layout (top-32: rx-17's files, the repaired top RTL, the grid within M7) and its complete sign-off, IR drop with the chip's M8 feed points by the sign-off check and by `scripts/ir_split.tcl`, flat timing, clock check and scan flush. Until it passes, the layers target is not shown met at the top. top-31's routed slew stage stopped with 54 router violations on M2 beside the cells it changed, and a second detailed route over the same wires went from 45 to 12 and stayed there; the stage now frees the nets at each marker and routes again up to three times (a2cbf96), not yet run on a top layout. The top's clock balance now inserts its delay cells in batches (8055ab2, the same chain in a test on the partition's clock tree), and top-32 is the first run with it.
- Forward slips at a lane's chip 0 or chip 126 are checked by the partition testbench (`slip_edges`) and not by any top-level case. `make top-handoff` builds no LEF or Liberty of `rbb_top`. These and the other weaknesses are listed in `doc/verification.rst` (Known weaknesses).
- The twelve runs took 40 s together in rx-17's sign-off run beside the top's build, at the 40 s aimed at, and 46 to 49 s in earlier bench checks beside layout work (the sign-off command only notes it). They were 24.2 s on a quiet machine before the repairs added about 52,000 core cycles.
- Resolved by top-30 (SIGNOFF PASS): run top-29 (the flow of eaa707b) failed its complete sign-off run on `electrical` alone, one pin (`channel_place6035/A`, 139.6 ps of slew against 120 ps at SS, 137 ps at TT and FF). The pin is the load of a channel repeater net that the flow holds from repair, and the routed slew stage was refused its halfway buffer (RSZ-3017). A change that releases such a net for the buffer (branch `top29`, 4fac272) is not yet measured. `final-checks` passes on top-29, but the top's scan flush fails: the ADC chain (chain 59, 450 flops) shifts a word through in 449 clocks in the simulation, so one flop of it passes its input on in the same edge. Shift-mode hold is met in sign-off and flat; the cause is not found.
- The band repeaters' clock group leads the other groups by 50 ps at SS so that flat timing meets setup on the paths to antenna 0. Flat timing is now met everywhere (see the table), but the lead grows at FF, and `scripts/clock_check.tcl` misses twice there on top-29: the band repeaters beside the core inputs of antenna 0 (60.5 ps) and antenna 7 (45.6 ps) against 44.5 ps. Hold across those inputs is met flat.
- Static IR drop of the top with its grid within M7 by the sign-off check: part of top-32's complete run still to pass (`scripts/ir_split.tcl`: 1.89% VDD and 1.70% VSS against the 2% share).
- The partition is about 2.3 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- Surviving mutants: six in the top's draw (6, 24, 92, 96, 98, 103) and two in the partition's (92, 93), each with its reason in `doc/verification.rst` and no test that catches it. The partition's 92 and 93 are proved equivalent at their modules by `make mutant-proofs` (93 under the accumulator's own assertions). The same harness finds a counterexample for the top's 96 at the ports of `rbb_search`, so that mutant needs a test. malformed_cfg catches the top's 18 and 102 and the partition's 13, and dr02_phase, now at the late lane's double report, the top's 10 and the partition's 12.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release: in rx-17's draw the top-level testbench alone catches 25 of 30, one short of the first bar, and 14 of 20, at the second. `doc/verification.rst` gives, for each mutant that only the partition testbench catches, the reason the top does not reach it.
- `adc_rst_n` asserted alone at a partition while either set (preamble or acquisition) accumulates overflows the accumulator's write queue. The top never does this, and the interface specification forbids it; the RTL is unchanged. A probe delaying every FIFO pointer change of one antenna by a core cycle fires the same assertion.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The reserve for the first is there: the bank write stage has +388.13 ps of setup slack at SS from the accumulator's write register into the SRAM write-data pins on the routed partition, against 150 ps (`scripts/write_stage_slack.tcl` on rx-17).
- The partition's routed repair stage (`make rx-route-eco`, `flow/rbb_rx/route_eco.tcl`) is not in its chain, because the partition's routed database meets timing without it; it stays in the tree outside the build and CI, and last ran at commit d1adbd7 (rx-12), before its procedures moved to `flow/common/eco.tcl`. The top's stage adds buffers and a detailed route only where the swaps leave a miss; on top-16's database that path left 1,292 routing violations among the channel's ADC registers after 56 minutes, and on top-25 it left 409.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3
with numpy.

| command | what it does |
|---|---|
| `make check` | what CI runs, in four lanes: the mutant check of each level; the model self-test, four-state check, testbench and coverage at both levels through `signoff`, and the mutant proofs; and `rbb_rx` through placement with its floorplan check and early sign-off of both levels |
| `make model` | model self-test, then regenerates every case in `tests/cases/` |
| `make bench-rbb_top`, `make bench-rbb_rx` | the testbench runs through `signoff run --only lock,design,bench` |
| `make xcheck` | four-state Icarus run: no one-bit output unknown after reset |
| `make mutant-proofs` | SymbiYosys miter proofs that the partition's surviving mutants 92 and 93 change no output of their modules |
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
| `scripts/` | the project's own checks, and the generator of the top's feed points (`signoff/rbb_top.sources.toml`) |
| `signoff/` | sign-off configurations and the locked limits of both levels |
| `doc/` | specification (plan), interface specification, design review, integration notes, pictures |
| `runs/` | table of runs and a record of each run that decided something |
