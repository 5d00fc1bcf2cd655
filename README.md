# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-19: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

![rbb_top routed, run top-34: five partitions across the upper band, three right of the notch in the lower band, the central channel between them, the ADC repeat registers in the south margin, the chain hop buffers in the gaps and the top region at the east end](doc/images/rbb_top_final.png)

**The partition passes `signoff` on the final RTL. The top passes every check
of it but the mutant draw, so it is not signed off.**
Both levels were laid out again on the RTL that has both repairs of the
partition: a result or window block cut by a cancel raises no ready flag
(6856aae), and a window result that meets pulls on its bank waits in a queue
of 13 and takes the bank after 12 cycles, so that none is lost (5093dbd).
The partition, rx-19, passes a complete run with the locked limits (SIGNOFF
PASS, setup +2.02 ps at SS, hold +4.65 ps at FF;
[runs/rx-19.rst](runs/rx-19.rst)); the same inputs built again on a new
machine gave a slightly different route and passed a complete run on
8584e49, whose partition testbench adds `window_wrap` (SIGNOFF PASS, setup
+0.46 ps at SS, hold +5.33 ps at FF, not recorded). The top on rx-19's files, top-34, gives
SIGNOFF OPEN: 28 checks pass, among them `levels` reading rx-19's run
(setup +11.73 ps at SS, hold +6.89 ps at FF, IR 0.93%), and the control
mutant draw catches 13 of 20 against 14, which stands in `signoff/pending`
([runs/top-34.rst](runs/top-34.rst)). Flat timing across both levels, the
channel cuts, ADC depth and the scan flush through both levels pass on
top-34 with rx-19. Also open: a better top-level test for one of the top's
surviving control mutants, the partition's IR drop at default activity
(1.02% VDD against its 1% share), the port-register clock check across a
partition boundary (one miss at FF), the saturation change, which is still
to be made on rx-19's database, the first-path threshold change, whose RTL
and test patches exist but which is not built on a database, and the points
listed below.

Figures come from the runs named beside them. rx-19 and top-34 ran the stage
scripts of commit 5093dbd on the RTL of that commit. rx-19's complete
sign-off run was made on 00d61a2 and top-34's on 536088e. The records are in
[runs/](runs/), and `runs/signoff.csv` holds the figures of the last recorded
sign-off run of each level (rx-19; top-34).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | met at both levels on routed and extracted wires: `rbb_rx` +2.02 ps (rx-19), `rbb_top` +11.73 ps (top-34, on rx-19); flat, see below | rx-19 and top-34 sign-off |
| hold at SS and FF | 8 ps uncertainty | met: `rbb_rx` +4.65 ps at FF (rx-19); `rbb_top` +6.89 ps at FF in func and shift, +26.6 ps at SS (top-34, on rx-19) | rx-19 and top-34 sign-off |
| flat timing of the hierarchy | setup and hold met across the boundary | top-34 with rx-19, final netlists and SPEF: met in func and shift at SS, TT and FF; func SS setup +2.01 ps, hold +14.67 ps; func FF hold +6.89 ps | `scripts/flat_timing.tcl` on top-34 and rx-19 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | met in every corner at both levels (the `slack` check times both clocks; rx-19, top-34) | rx-19 and top-34 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 6.9 ps, mean insertion 238.3 ps at SS and clock-pin slew 38.5 ps at TT (`clocks` passes; rx-19). `rbb_top`: `clocks` passes, port skew 9.0 ps on `core_clk` and 62.2 ps on `adc_clk` at SS against 44.5 and 100.2 ps, clock slew 39.2 ps at TT (top-34). Flat, routed, against the project's own limit of 44.5 ps across a partition boundary: no miss at SS, one at FF (antenna 0's core inputs, 56.3 ps); see `signoff/pending` | rx-19 and top-34 sign-off; `scripts/clock_check.tcl` on top-34 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,893 scan flops, every bit out (rx-19); the top's final netlist with the partition's: 60 chains, 84,743 scan flops, every bit out, the ADC chain's 450 included (top-34 with rx-19, `scripts/scan_shift_check.py`, about 60 minutes in Icarus for both levels); shift mode met at sign-off of rx-19 and top-34 | `scripts/scan_shift_check.py` on rx-19 and top-34 (with rx-19); sign-off |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,893 scan flops in 6 core chains and one ADC chain, 18 clock gates on `scan_en` (rx-14's count: one per group of four lanes, per group of four STS lags, the STS control, the window register and each set's tap capture); `rbb_top`: 5,599 scan flops of its own in 60 chains with the partitions' | rx-19's scan stage; top-34 sign-off (`size`) |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 751.68 x 375.84 um less 250.56 x 187.92 um, from rx-19's partition (130.086 x 167.940 um) | top-34 sign-off (`placement`) and floorplan stage |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 11.99 um between partitions, 12.00 um at the centre and at the notch; routed cut demand on top-34: 33.4% at worst (antennas 2-3), every cut met | `scripts/channel_cuts.tcl` and `scripts/floorplan_check.tcl` on the final database of top-34 |
| partition utilization | 46% at the start on the standard-cell basis | 45.96% at the start, 48.30% placed, 53.18% routed | rx-19 (`scripts/floorplan_check.tcl` on the placed and final databases) |
| top region utilization | the top's own logic in its region | 60.7 x 167.9 um at the east end of the lower band, 42.35% at the start and 44.54% placed (top-34) | `scripts/floorplan_check.tcl` on top-34 |
| layers | partition M2-M6, top M2-M7, supply straps included | met. `rbb_rx`: signals and grid end at M6 (M1/M2 rails, M5 and M6 straps, supply pins on M6; rx-19). `rbb_top`: signals and grid end at M7 (M1/M2 rails, M5, M6 and M7 straps, supply pins on M7), fed by the chip's M8 straps at every crossing; `routing` passes with `top_layer` and `top_supply_layer` M7, no wire on M8 or M9 (top-34) | rx-19 and top-34 sign-off |
| SLVT share | at most 35% of cells | 17.7% of the routed `rbb_rx`'s 67,450 cells (rx-19); 12.7% of the top's 38,230 cells, routed (top-34) | `scripts/floorplan_check.tcl` on rx-19 and top-34 |
| static IR drop | 3% per rail: 1% partition, 2% top | sign-off met at both levels; the partition's own share missed at default activity. `rbb_rx`: 0.24% VDD and 0.29% VSS at 73.1 mW of workload activity in the sign-off `ir` check, and 1.02% VDD (a miss against 1%) and 0.93% VSS at default activity by `scripts/ir_split.tcl` (rx-19). `rbb_top` with the grid within M7: 0.93% VDD and 0.93% VSS in the sign-off `ir` check (609.4 mW, each partition at its own 73.1 mW), and 1.79% VDD and 1.79% VSS at default activity by `scripts/ir_split.tcl`, 2.10% to 2.81% at the partition pins with each partition's own drop, within 3% (top-34, with rx-19's own drop) | rx-19 and top-34 sign-off; `scripts/ir_split.tcl` on rx-19 and top-34 |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 56,213 at synthesis, 67,450 placed and routed: about 2.3 times the estimate at synthesis (rx-7: 49,233; the step enables of the shared lane gates add about 4,100, the repairs since rx-14 about 1,900 and the window result queue of 13 about 1,200) | rx-19 sign-off and flow |
| top cells | about 15,000 | 27,514 of the top's own at synthesis (1.8 times), 24,892 without buffers and ties (`size`); routed 38,230 with the clock tree, repeaters and hold buffers (top-34) | top-34 sign-off |
| whole block | about 207,000 cells, 65 SRAMs | 436,748 cells over all levels in the top's sign-off run (`all_levels_cells`, top-34 on rx-19), 65 SRAMs; about 477,200 at synthesis (8 x 56,213 of rx-19 + 27,514 of top-34) | top-34 sign-off |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 (`goals` passes) | testbench workload run (rx-14 sign-off) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word on the final RTL, and on the synthesized and final netlists of both levels (`gatesim`, rx-19 and top-34). In rx-19's complete sign-off run Verilator's own times of the twelve runs add up to 13.3 s, and top-34's reads 15.7 s of RTL simulation; neither run printed a note on the runs' time (rx-18's, beside the top's build, noted 43 s) | rx-19 and top-34 sign-off |
| coverage | 90% of lines and branches | `rbb_rx` 99.80% of lines and 99.85% of branches with both testbenches, 98.4% and 97.8% by the top-level testbench alone (rx-19); `rbb_top` 96.97% and 94.59% (top-34) | rx-19 and top-34 sign-off |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` on the final RTL (top-34's sign-off): 27/30 and 13/20 with one more proved equivalent by the command, a miss of the control bar (top-32's draw: 28/30 and 14/20); `rbb_rx` (rx-19's draw): 30/30 and 18/20 with the partition testbench as an extra bench; 25/30 (83.3%) and 13/20 (65.0%) by the top-level testbench alone, short of both bars that a release applies. Every survivor has its reason in `doc/verification.rst` | rx-19 and top-34 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx` met on the final RTL: rx-19 (run on commit 00d61a2). `rbb_top` not met on the final RTL: top-34 gives SIGNOFF OPEN (run on commit 536088e), every check passing, `levels` reading rx-19's run, but the control mutant bar; the last SIGNOFF PASS of the top, top-32, was on rx-17's files | rx-19 and top-34 sign-off |
| late changes | saturation ECO, first-path threshold ECO | saturation: made on rx-17's database as rx-17s (224 cells added, none moved, routed with 0 violations; setup at SS -8.79 ps on extracted wires outside the new cells, met after 36 threshold swaps to SLVT, hold +5.21 ps at FF); not yet made on rx-19's database (the attempt on rx-18's database, rx-18s, did not finish); bench (with the partition run `saturation`), coverage and mutants of the patched RTL passed in its own configuration on rx-17s; no complete sign-off run yet. First-path threshold: RTL and test patches in `eco/first_path`, the ECO revision's twelve top-level runs pass on the patched RTL; not built on a database | rx-17s and rx-18s records; `signoff/rbb_rx_saturation.toml` |

## RTL freeze

The RTL was frozen at commit 3ee57cc. These commits have changed it since,
each for a report of a run, a check or a failing test, and their messages give
the reasons: 0a9faa6, ff6cf05 and e9b23b7 (upper report chain head repeaters),
418ad6b (one clock gate per group of four lanes), 0fa7333 (a late lane's
double report), 6f06f8f, 3f71b7c and a16157e (the top's STS word count, FRAME
wait and tracking start), d9de48f, 95cb8fc and 4c0577d (item 5 and the STS
chips in the partition), ef38671 (lanes whose chip 0 or chip 126 a forward
slip skips), 6856aae (no ready flag from work cut by a cancel), and 5093dbd
(no window result lost under pulls).
`git log 3ee57cc.. -- rtl` lists them, together with
a `(* keep *)` on the band repeaters that fdf6d1d added and 8cdfa5c removed.
The specification and the interface specification describe the RTL as it now
is.

The twelve runs of the testbench pass word for word on this RTL, and the
four-state check passes. From here an RTL change still needs a reason from a
report, a review finding or a failing test.

## Closed and open

Closed, on this commit:

- The specification (`doc/plan.rst`), the interface specification, the design review table with DR-01 to DR-12 and four more cases, each shown by a test, the integration notes and the verification document.
- Full-size RTL of both levels, the reference model and its twelve test cases, the self-checking testbench (twelve runs, word for word at both levels and on both levels' netlists), a partition testbench of fifteen runs for what the top never sends (thirteen of them also at 48 lanes, `make bench-lanes`), the four-state check, coverage and mutant draws at both levels, with a written reason for every surviving mutant.
- `rbb_rx` signed off on the final RTL: run rx-19 through every stage to GDS, extraction and views, and a complete `signoff` run on it that says SIGNOFF PASS.
- A window result that meets pulls on its bank (5093dbd): the window result queue holds 13 results, and a result queued for 12 cycles takes its bank ahead of a pull, which then returns 0 with the collision flag (Interface specification, Bank access). No result is lost and every block raises ready flag 1 in step. The partition testbench's `window_pulls` fails on the RTL before the repair and passes on it.
- A result or window block cut by a cancel (6856aae): it raises no ready flag, so the next frame counts only its own results and blocks. sof_late and dr03_outside abort their first tracking where a result and a block are being finished, and their FRAMEs fail on the RTL before the repair and pass on it.
- A window whose block 0 runs across tap 1,015 from the start of the track: the partition testbench's `window_wrap` puts chip 0 of block-0 positions in the chip window's preloaded entries (the deepest that block 0 uses, then entry 1) and checks every block's ready flag and every position after an `ABORT`. It is the only partition run that fails on an RTL copy whose preload writes entry 0 alone (`tests/cases/checks_bad/preload_shift.edit`), at 24 lanes and at 48. `make bench-lanes` (in `make check`) runs the partition testbench on a copy of the RTL with `LANES` 48, the widest accepted: 13 of the 15 runs pass there, and `window_pulls` (written for 24 lanes) and `window_slip` (which checks no position at 48) are not made; see `doc/verification.rst` (Known weaknesses).
- Forward slips at a lane's chip 0 or chip 126 (ef38671): every stream and window lane ends or starts its window at the slip, without the skipped chip, and reports at its usual time. The partition testbench's `slip_edges` fails on the RTL before the repair and passes on it.
- `rbb_top` laid out on the final RTL: run top-34, built by `make top-handoff` from synthesis on rx-19's files, whose complete `signoff` run passes every check, `levels` reading rx-19's run, but the control mutant draw (SIGNOFF OPEN, below). Its static IR drop is 0.93% VDD and 0.93% VSS in the sign-off check and 1.79% and 1.79% at default activity by `scripts/ir_split.tcl`, both within the 2% share, and no wire or strap lies above M7. The top's last SIGNOFF PASS, top-32, was on rx-17's files, before both repairs of the partition.
- A late lane's double report after a backward slip: the interface specification makes it one result from the second report's items, the engine waits for it, the model follows, and dr02_phase runs through it on every antenna (the top's mutant 11 in top-32's draw and the partition's 12 are caught by the top-level testbench).
- The reserve for the saturation change: +401.76 ps of setup at SS in the bank write stage against 150 ps (`scripts/write_stage_slack.tcl` on rx-19).
- The clock stage hangs a tree builder's clone of a group buffer below its group buffer, so that the balance reaches it (top-22 had lost 400 ps of clock on one).
- The routed repair of both levels by threshold swaps (`route_eco`, in the chain to each final database): it moves no pin or wire, so the slacks it reads on the extracted wires are sign-off's. On rx-19 it swapped 41 cells to SLVT and 32 to RVT and routed nothing.
- The scan chains flush: 7 chains and 9,893 scan flops in the partition (rx-19), and 60 chains and 84,743 scan flops through the final netlists of top-34 and rx-19, the top's ADC chain of 450 flops included (`scripts/scan_shift_check.py`).
- ADC depth: every antenna has 2 registers at the top and 1 in the partition, in the synthesized and the final netlists (`scripts/adc_depth_check.py`, which no longer counts a scan output as an endpoint).
- The top's clock distributed along the channels: a spine per clock with a tap at each partition pin and three register groups, balanced at SS on placement estimates in the clock stage and again on global-route estimates.
- The resizer's repeater chains across the lower band: rebuilt on free ground by `flow/rbb_top/channels.tcl`.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), the bank write stage's slack (`scripts/write_stage_slack.tcl`) and the partition testbench at 48 lanes (`scripts/bench_lanes.sh`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`.
- The central channel's cut demand: 33.4% at worst on the routed top-34 against 60%. The ADC pins sit on both notch edges by antenna, the ADC registers are held by antenna in the notch strips and the south margin, and the report chain hops are buffered in the gaps between partitions. The top region takes a cell into its fence only when the cell stands wholly inside, which cured the placement failure of top-26.
- Flat timing of both levels: met in func and shift at SS, TT and FF on top-34 with rx-19 (func SS setup +2.01 ps, hold +14.67 ps; func FF hold +6.89 ps).
- CI time: `.ci/run` passed in 1,372 s in a fresh clone of b2098b2 on this machine with nothing else running, against the 20 minutes aimed at (923 s on 506d137, before the partition testbench at 48 lanes was added). The longest lanes were the mutant checks, 1,287 s for the top and 1,041 s for the partition, the latter now with `window_wrap`; the 48-lane build and runs took about 5 minutes in the simulation lane.
- The top's clock balance inserts its delay cells in batches (8055ab2); top-34's clock stage took 17 minutes, and its whole build 1 hour 55 minutes. The routed slew stage frees the nets at each router marker and routes again up to three times (a2cbf96); on top-34 its detailed route cleared in one attempt.

Open (each stands in `signoff/pending` or below):

- Forward slips at a lane's chip 0 or chip 126 are checked by the partition testbench (`slip_edges`) and not by any top-level case. `make top-handoff` builds no LEF or Liberty of `rbb_top`. These and the other weaknesses are listed in `doc/verification.rst` (Known weaknesses).
- The band repeaters' clock group leads the other groups on purpose, so that flat timing meets setup on the paths into antenna 0 at SS. The lead grows at FF, and `scripts/clock_check.tcl` misses on top-34 once at FF (antenna 0's core inputs, 56.3 ps) against the project's own 44.5 ps, with no miss at SS (top-32: one at SS and two at FF). At FF antenna 0's top registers clock at a mean of 410.2 ps and its port registers at 466.5 ps, and its clock pin is about 20 ps later than the other seven. Hold across those inputs is met flat (+6.89 ps at FF).
- The partition is about 2.3 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The top's control mutant bar on the final RTL: `signoff run --only mutants` on 5093dbd catches 13 of 20 against 14 (all modules 27 of 30). The draw moved with the window result queue's new expressions: the new survivor 92 forces a search drain ahead of a pull at antenna 6's preamble bank 2, which the top meets only in the discarded pull groups of a search's last pass, and the other control survivors (90, 94, 98, 100, 103, 108) are those of the earlier draw, renumbered. A better top-level test must catch one of the seven. Survivors in all modules: 0 (antenna 6's queue force stuck at 1, which only pulls that meet window results show), 8 and 17. The partition's draw (rx-19) leaves 92 and 93. Each has its reason in `doc/verification.rst` and no test that catches it. The top's 90 acts only at a forward slip over a window position's chip 126 and its 103 only where chips come after the stream has passed an STS window; no top-level case drives either, and the partition testbench drives both. The partition's 92 and 93 are proved equivalent at their modules by `make mutant-proofs` (93 under the accumulator's own assertions). The same harness finds a counterexample for the top's 98 at the ports of `rbb_search` (the proof's name keeps the earlier draw's number, 97), so that mutant needs a test. malformed_cfg catches the top's 19 and 106 and the partition's 13, and dr02_phase, now at the late lane's double report, the top's 11 and the partition's 12. The top's survivor 17 leaves the cancelled-work flop unset by the core reset; at the top a partition's ingress reset is asserted whenever its core reset is, so no top-level input reaches it, and the same draw on the ECO revision leaves it too.
- The rbb_rx mutant figures reach the bars only with the partition testbench, which counts as an extra bench and not at a release: in rx-19's draw the top-level testbench alone catches 25 of 30, one short of the first bar, and 13 of 20, one short of the second (the queue's new mutants 27 and 98 need pulls that meet window results). `doc/verification.rst` gives, for each mutant that only the partition testbench catches, the reason the top does not reach it.
- `adc_rst_n` asserted alone at a partition while either set (preamble or acquisition) accumulates overflows the accumulator's write queue. The top never does this, and the interface specification forbids it; the RTL is unchanged. A probe delaying every FIFO pointer change of one antenna by a core cycle fires the same assertion.
- The saturation change (first late change): `eco/saturation` holds its RTL and test patches, `make eco-saturation` builds it on the partition's final database (`flow/rbb_rx/eco_saturation.tcl`, then threshold swaps on its extracted wires by `flow/rbb_rx/eco_saturation_swap.tcl`), and `signoff/rbb_rx_saturation.toml` signs it off with the locked limits, a `[frozen]` table and a goal of at most 300 added or moved cells. On rx-17's database (rx-17s) the threshold swaps closed its setup misses (36 cells to SLVT, 2 to RVT, no net changed). The change has not been made on rx-19's database (the attempt on rx-18's database, rx-18s, did not finish; its record gives why), and its complete sign-off run has not been made. The scripts of rx-17s and rx-18s are those in the tree, which `make eco-saturation` runs on whatever final database `build/rbb_rx` holds. bench, coverage and mutants of the patched RTL passed in that configuration on rx-17s. The partition run `saturation` takes about 9 s alone, since 1,058 symbols are needed to reach the limit through the ports.
- The first-path threshold change (second late change): `eco/first_path` holds its RTL and test patches, which `make eco-first-path-src` applies after the saturation patches to form the whole ECO revision in `build/eco_first_path/src`. The ECO revision's twelve top-level runs pass word for word on the patched RTL (five FRAMEs move to the peak under the ratio, three keep their first path under a programmed ratio), and six fail on the RTL without the change. It is not built on a database, and a synthesis of the first-path unit alone grows it by about 360 cells, over the goal of 300 added or moved cells. No case tells a candidate's original from its residual.
- The top's routed repair adds buffers and a detailed route only where the swaps leave a miss; on top-16's database that path left 1,292 routing violations among the channel's ADC registers after 56 minutes, and on top-25 it left 409. The partition's stage has the same fallback, last routed at commit d1adbd7 (rx-12).
- The top is not signed off on the final RTL: top-34's complete run gives SIGNOFF OPEN for the control mutant bar alone. The last SIGNOFF PASS of the top is top-32 (stage scripts of a2cbf96, sign-off on 5141447), on rx-17's files, which lack both repairs of the partition. top-33 on rx-18's files was not finished ([runs/top-33.rst](runs/top-33.rst)).
- The partition's static IR drop at default activity by `scripts/ir_split.tcl`: 1.02% VDD on rx-19 against its 1% share (VSS 0.93%; rx-18: 0.94% and 0.67%), at a hotspot of dense adder cells by the east core edge. The sign-off `ir` check at workload activity reads 0.24% and 0.29%.
- The cancelled-work repair is tested only at the ABORT points found in simulation (a window 14 samples wide for a result and 2 for a block), and no run cuts work with `SEARCH` or the ingress reset at such a point.

## Using the repository

The project needs these tools on the machine: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3
with numpy.

| command | what it does |
|---|---|
| `make check` | what CI runs, in four lanes: the mutant check of each level; the model self-test, four-state check, testbench and coverage at both levels through `signoff`, the mutant proofs and the partition testbench at 48 lanes; and `rbb_rx` through placement with its floorplan check and early sign-off of both levels |
| `make model` | model self-test, then regenerates every case in `tests/cases/` |
| `make bench-rbb_top`, `make bench-rbb_rx` | the testbench runs through `signoff run --only lock,design,bench` |
| `make bench-lanes`, `make bench-lanes-bad` | the partition testbench on a copy of the RTL with `LANES` 48 (`scripts/bench_lanes.sh`), and the same on its bad input, which must fail |
| `make xcheck` | four-state Icarus run: no one-bit output unknown after reset |
| `make mutant-proofs` | SymbiYosys miter proofs that the partition's surviving mutants 92 and 93 change no output of their modules |
| `make rx-place`, `make rx-route`, `make rx-gds`, `make rx-views` | `rbb_rx` to placement, routing, GDS, and its abstract and timing views from the routed database |
| `make rx-route-eco`, `make top-route-eco` | repair on a routed database against its extracted wires: threshold swaps for setup and hold first, in the chain to each level's final database |
| `make top-place`, `make top-route`, `make top-gds` | `rbb_top` on the partition's views |
| `make rx-handoff`, `make top-handoff` | hand-off views in `build/*/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make eco-saturation-src`, `make eco-saturation` | the saturation change: the patched copy of the sources in `build/eco_saturation/src`, then its synthesis for the equivalence check, the change on the partition's final database, threshold swaps on its extracted wires, GDS and parasitics in `build/rbb_rx_saturation` |
| `make eco-first-path-src`, `make eco-first-path-selftest` | the whole ECO revision (saturation and first-path patches) in `build/eco_first_path/src`, and its model self-tests in both revisions |
| `make own-checks` | the project's own checks on the final files of both levels |
| `make signoff` | from a clean checkout: both levels to GDS, `signoff` at each level, the own checks, then the saturation change and its `signoff` run |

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
