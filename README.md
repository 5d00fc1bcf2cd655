# Mahanadi-RBB

Mahanadi-RBB is the receive baseband of an eight-antenna UWB ranging anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble on every
antenna, tracks carrier and timing for the whole array, and at the start-of-frame
boundary finds the first path, measures each antenna's phase there, correlates the
scrambled timestamp sequence and reports a receive timestamp. It is built in ASAP7
at 1.1232 GHz as two levels: eight placements of the hardened receive partition
`rbb_rx` inside the top `rbb_top`.

![rbb_rx routed, run rx-11: the logic above the row of eight SRAMs along the south edge, pins on the north edge](doc/images/rbb_rx_final.png)

**Not signed off.** The lanes' clock gating changed after the last runs of
the top (commit 418ad6b): each group of four lanes shares one clock gate
and the lanes' sum and result registers take step enables, so the
testbench's twelve runs take 26.3 s instead of 77.6 s, within the 40 s
allowed. Both levels were rebuilt on that RTL.

`rbb_rx` (run rx-11, the new RTL from synthesis to GDS) went through a
complete `signoff` run in which every check passes but one: slew at SS on
21 pins, worst 126.0 ps against 120 ps (rx-7: 75 pins, 233.7 ps). Hold,
which missed by 1.9 ps in rx-7, is met (+4.7 ps at FF), and setup has
+11.0 ps at SS. Twenty of the 21 pins are loads of one BUFx2 net. The repair
on the routed database has been tried three ways (rx-8 to rx-12) without
a clean route.

The top was rebuilt on that RTL and on rx-11's final views (run top-14): it
routed with no violation in 47 minutes, and its sign-off checks, run in
parts without DRC and with the RTL-level testbench checks run on the RTL,
pass LVS, macros, grid, placement, power, crossings, equivalence, the
gate-level runs, the RTL comparison and the constraint checks, and now
also `clocks`: clock slew at TT is 31.8 ps (top-12: 72.1 ps on the ADC pin
registers), since the clock stage uses SLVT delay cells and keeps port
registers to small nearby leaves (commit 3fd6de8). Open are setup at SS
(-37.5 ps on antenna 0's configuration inputs, 31 endpoints), hold (-3.7 ps
at SS, -5.2 ps at FF), slew on 9 pins at the notch group's ADC leaf buffers
and the partition's own open item. At global route the top's registers
arrive about 67 ps later than the clock stage balanced them to on
placement estimates, which costs the paths into the partitions their
setup margin.

Figures come from the runs named beside them. rx-11 ran the stage scripts
of commit 155a049 on the RTL of 418ad6b, and top-14 those of commit
dd59fdd on the same RTL with rx-11's files; top-14's sign-off checks and
own checks used the configuration and scripts of commit d1adbd7, and its
`ir` check the feed points of commit d58396d. rx-7 and top-8 ran the stage
scripts of commit 81674e9 on the RTL of e9b23b7, top-10 those of commit
b7be8fb and top-12 those of commit fabe1ec on the same RTL; top-12's
sign-off checks and own checks used the configuration and scripts of
commit fabe1ec, with rx-7's files. The records are in
[runs/](runs/), and `runs/signoff.csv` holds the figures of the last complete sign-off run of each level (rx-11,
top-8).

## Targets against measured results

| target (requirements) | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.1232 GHz (0.8903 ns), 5% OCV, 25 ps uncertainty | `rbb_rx` routed and extracted: worst +11.0 ps (rx-11; rx-7: +8.1 ps). `rbb_top`: -37.5 ps at SS in the sign-off checks of top-14, on `ctl_data[26]` into antenna 0 (31 endpoints; top-12: -5.7 ps on 4); flat, see below | rx-11 sign-off; top-14 sign-off checks |
| hold at SS and FF | 8 ps uncertainty | `rbb_rx`: met, +4.7 ps at FF (rx-11; rx-7: -1.9 ps on `scan_in[0]`). `rbb_top`: top-14 misses hold by 3.7 ps at SS (6 endpoints, partition report outputs into the chain registers) and 5.2 ps at FF (one scan input among the ADC repeat registers; top-12: -21.1 ps on 16); flat, see below | rx-11 sign-off; top-14 sign-off checks |
| flat timing of the hierarchy | setup and hold met across the boundary | top-14 and rx-11, final netlists and SPEF: setup -65.3 ps at SS (TNS -1,695.8 ps, `ctl_data`, `bnd_index` and the core reset into antenna 0; top-12 with rx-7: -37.6 ps), +143.9 ps at TT, +182.6 ps at FF; hold -14.1 ps at SS (top-12: +7.6 ps), -6.8 ps at TT and -5.2 ps at FF (top-12: -21.1 ps); shift mode meets setup at every corner and misses hold by 29.3 ps at SS | `scripts/flat_timing.tcl` on rx-11 and top-14 |
| ADC clock, asynchronous | 499.2 MHz, 60 ps setup uncertainty | `rbb_rx`: met in every corner; top: not read out separately | rx-11 sign-off |
| port-register skew and insertion | port registers at the mean arrival | `rbb_rx`: port skew 13.3 ps, insertion 236.9 ps at SS and clock-pin slew 38.5 ps at TT at sign-off (`clocks` passes; rx-11). `rbb_top` (top-14): `clocks` passes, port skew 8.5 ps at SS and clock slew 31.8 ps at TT (top-12: 72.1 ps). Flat, routed: no miss at FF (top-12: 2); at SS 3 misses, the top registers next to antennas 0, 5 and 7 45.7 to 54.1 ps after the partitions against 44.5 ps | rx-11 sign-off; top-14 sign-off checks; `scripts/clock_check.tcl` on top-14 |
| scan shift | 100 MHz, every chain flushes | `rbb_rx` final netlist: 7 chains, 9,430 flops, every bit out (rx-11); the top's final netlist with the partition's: 60 chains, 81,033 scan flops, every bit out (top-14 with rx-11, `scripts/scan_shift_check.py`, about 55 minutes in Icarus; top-8: 80,937); shift mode met at sign-off of rx-11 | rx-11; top-14 |
| modes | functional and scan shift, full scan, clock gating | `rbb_rx`: 9,430 scan flops in 6 core chains and one ADC chain, 18 clock gates on `scan_en` (one per group of four lanes, per group of four STS lags, the STS control, the window register and each set's tap capture) | rx-11 |
| top outline | 2:1 less a lower-left notch of W/3 by W/4 | 741.96 x 370.98 um less 247.32 x 185.49 um, from the rx-11 partition (top-8 to top-12: 732.24 x 366.12 um) | top-13, top-14 |
| channels, central channel cut demand | at most 12 um; demand under 60% of M4 and M6 tracks | channels 11.96 and 12.00 um; routed cut demand: top-14 75.3% (antennas 1-2), 70.0% (2-3) and 67.0% (7-6), three misses (top-12: 73.7%, 69.6%, 68.6%; top-8: 58.4%, no miss); in top-12 about 150 of the 329 nets over the worst cut belonged to the ADC distribution, part of whose registers stand in a group in the middle of the channel | `scripts/channel_cuts.tcl` on the routed databases of top-8, top-12 and top-14 |
| partition utilization | 46% at the start on the standard-cell basis | 45.91% at the start, 52.95% routed | rx-11 (`scripts/floorplan_check.tcl` on the placed and final databases) |
| top region utilization | the top's own logic in its region | 62.6 x 164.7 um at the east end of the lower band, 39.57% at the start (top-13); earlier 63.70 x 160.92 um, 41.94% at the start, routed 43.91% (top-12) | `scripts/floorplan_check.tcl` |
| layers | partition M2-M6, top M2-M7 | as required (`routing` check passes on `rbb_rx`) | rx-11 |
| SLVT share | at most 35% of cells | 15.6% in the routed `rbb_rx` (rx-11); 14.3% of the top's 35,520 cells, routed (top-14; top-12: 11.9% of 35,169) | rx-11; top-14 |
| static IR drop | 3% per rail: 1% partition, 2% top | `rbb_rx`: 0.49% (3.5 mV) at 71.3 mW of workload activity in the sign-off `ir` check (rx-11); `scripts/ir_split.tcl` at default activity reads 1.75% VDD and 1.83% VSS, over the 1% share (rx-7: 1.38% and 1.31%). `rbb_top` sign-off (top-14, feed points written again for its outline): 1.73% VDD and 1.43% VSS, within the 2% share (top-12: 1.76% and 1.51%); `scripts/ir_split.tcl` at default activity reads 3.27% VDD and 2.71% VSS | rx-11 and top-14 sign-off checks; `scripts/ir_split.tcl` |
| partition cells | about 24,000 (`LANES` 24..48) | `LANES` = 24; 53,362 at synthesis, 63,826 placed and routed: about 2.2 times the estimate at synthesis (rx-7: 49,233; the step enables of the shared lane gates add about 4,100) | rx-11 sign-off |
| top cells | about 15,000 | 27,333 of the top's own at synthesis (1.8 times); routed 35,520 (top-14; top-12: 35,169) | top-14 sign-off checks |
| whole block | about 207,000 cells, 65 SRAMs | about 454,200 cells at synthesis (8 x 53,362 + 27,333), 65 SRAMs | rx-11 and top-14 sign-off checks |
| full CIR search | at most 271,000 lane-cycles (locked goal) | 11,024 cycles x 24 lanes = 264,576 (`goals` passes) | testbench workload run on 418ad6b (rx-11 sign-off) |
| testbench | at most twelve runs, under 40 s together | twelve runs pass word for word at both levels and take 26.3 s together (top) and 24.2 s (partition) in the bench check. With four clock gates in every lane they took 77.6 s: most of the time went to the evaluation of the 864 gated clocks on every clock edge (RTL freeze, below) | `signoff --only lock,design,bench` on 418ad6b |
| coverage | 90% of lines and branches | `rbb_rx` by the top testbench alone 97.8% of lines and 95.9% of branches; `rbb_top` passes (coverage check) | rx-11 sign-off; `signoff --only coverage,mutants` at the top on 418ad6b |
| mutants | 26 of 30 and 14 of 20 caught | `rbb_top` 26/30 and 15/20; `rbb_rx`: 29/30 and 16/20 with the partition testbench as an extra bench (23/30 and 12/20 by the top testbench alone) | `signoff --only coverage,mutants` at the top on 418ad6b; rx-11 sign-off |
| sign-off at every level | SIGNOFF PASS | `rbb_rx`: complete run on rx-11, every check passes but `electrical` (slew on 21 pins at SS, open); the verdict read FAIL only because the pending hold row no longer failed, and that row is removed. `rbb_top`: top-14's checks without DRC, run in four parts: lock, design, size, structure, equiv, rtl, gatesim, crossings, power, ir, placement, grid, routing, lvs, macros, clocks, corners, parasitics, sdc, constrained, exceptions, bench and goals pass; open: slack, electrical, levels; `clocks` failed only on its pending row, since removed. Last complete run of the top: top-8, SIGNOFF FAIL | rx-11 sign-off; top-14 sign-off checks; top-8 sign-off |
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

- The specification (`doc/plan.rst`), the interface specification, the design review table with DR-01 to DR-12 and four more cases, each shown by a test, and the integration notes.
- Full-size RTL of both levels, the reference model and its twelve test cases, the self-checking testbench (twelve runs, word for word at both levels, 26.3 s together), a partition testbench for what the top never sends, the four-state check, coverage and mutant draws at both levels.
- `rbb_rx` on the current RTL (run rx-11) through every stage to GDS, extraction and views written one corner a session, and a complete `signoff` run on it in which every check but `electrical` (slew on 21 pins) passes, hold and setup included.
- `rbb_top` on the current RTL and rx-11 (run top-14) through every stage to GDS, with its sign-off checks but DRC: routing, LVS, macros, grid, placement, clocks, power, IR, crossings, equivalence and the gate-level runs pass. Its scan chains flush: 60 chains and 81,033 scan flops through the top's and the partition's final netlists.
- `rbb_top` through every stage to GDS on the frozen chain RTL (run top-8) and a complete `signoff` run on it, every miss listed in `signoff/pending`. Its scan chains flush: 60 chains and 80,937 scan flops of the top's final netlist with the partition's shift every bit through (`scripts/scan_shift_check.py`, 84 minutes in Icarus).
- The top rebuilt on the partition's final abstract (run top-10): routed with no violation, and in its sign-off run LVS and the macro check pass (top-8: 4 shorts and 12 abstract differences), hold is met at every corner, and the STS inputs meet setup.
- The top's clock distributed along the channels (run top-9): a spine per clock with a tap at each partition pin and three register groups, balanced at SS.
- The top's static IR drop: 1.73% VDD and 1.43% VSS in top-14's sign-off `ir` check (top-12: 1.76% and 1.51%), within the 2% share, with the M7 straps doubled and each bump fed over a 16 um pad.
- The resizer's repeater chains across the lower band: rebuilt on free ground by `flow/rbb_top/channels.tcl` (top-12: 20 nets, 89 repeaters), and none of top-10's 16 slew misses on them remains.
- The top placed on the current RTL (run top-13, on the partition's placement views) with setup met at SS and the top floorplan check passing.
- The top's clock slew: 31.8 ps at TT in top-14 (top-12: 72.1 ps on 32 ADC pin registers), and the partitions' port check at FF passes in flat timing.
- The project's own checks beyond `signoff`: floorplan and scan targets, SLVT share and region utilization (`scripts/floorplan_check.tcl`), flat timing (`scripts/flat_timing.tcl`), port-register arrival (`scripts/clock_check.tcl`), IR drop per level (`scripts/ir_split.tcl`), central channel cuts (`scripts/channel_cuts.tcl`), ADC depth per antenna (`scripts/adc_depth_check.py`) and the scan flush (`scripts/scan_shift_check.py`), each seen to fail on a bad input kept in `tests/cases/checks_bad/`; and the bank write stage's slack (`scripts/write_stage_slack.tcl`), which fails on the routed partition itself.

Open (each stands in `signoff/pending` or below):

- Setup into antenna 0 (top-14): -37.5 ps at SS on 31 endpoints of the configuration bus at sign-off, -65.3 ps flat on `ctl_data`, `bnd_index` and the core reset (top-12: -5.7 ps and -37.6 ps). The band repeater that launches the worst path is clocked at 799 ps on global-route estimates (with OCV) against 454 ps at antenna 0's clock pin, and its data crosses about 600 um through 14 buffers.
- The top's clock lateness on routed wires: balanced at SS on placement estimates to the partitions' 677.3 ps, the top's registers average 712.0 ps after the tree's repair and 744.5 ps at global route (top-14). Flat, routed, three partition ports miss at SS by up to 54.1 ps against 44.5 ps, and hold misses at SS (-14.1 ps flat, -3.7 ps at sign-off) on paths from the partitions into the top. At FF the port check now passes (top-12: two misses), with SLVT delay cells.
- Hold at FF: -5.2 ps on one scan input among the ADC repeat registers (top-14; top-12: -21.1 ps on 16).
- Slew on 9 pins of the top (top-14 sign-off, worst 140.1 ps at FF): the inputs of the notch group's ADC leaf buffers, which one BUFx12 of the tree builder drives.
- The top's DRC deck has not run on top-10, top-12 or top-14 (on top-8 it took over four hours and covered 548 of 2,738 windows).
- The central channel's cut demand: 75.3% at its worst in top-14 against 60%. In top-12 about 150 of the 329 nets over that cut belonged to the ADC distribution: part of the ADC pin and repeat registers stand in a group in the middle of the channel, east of the cut, and 24 ADC inputs from the notch's top edge cross it to reach them.
- `rbb_rx` slew at SS: 21 pins over 120 ps, worst 126.0 ps (rx-11), 20 of them loads of one BUFx2 net. Routed repair has been tried three ways (rx-8, rx-9 and rx-10, rx-12) without a clean route: rx-12 stopped twice on pins without access (`DRT-1231`) and its third attempt left 493 violations; the stage now refuses such a database.
- Static IR drop at default activity by `scripts/ir_split.tcl`: the partition 1.75% VDD and 1.83% VSS on rx-11 against its 1% share (the sign-off check, at workload activity, passes with 0.49%); the top 3.27% VDD and 2.71% VSS on top-14 against 2%, each partition's pins plus its own drop up to 4.96%.
- `scripts/adc_depth_check.py` on the final netlists of top-14 and rx-11: one miss, an ADC bit that also reaches a scan output of the top through a scan path; every antenna has its 2 + 1 registers, and the synthesized netlists pass.
- The partition is about 2.2 times its cell estimate and the top about 1.8 times, with `LANES` at its smallest accepted value. This is reported, not padded or cut.
- The rbb_rx mutant figures reach the bar only with the partition testbench, which counts as an extra bench and not at a release. Surviving mutants at both levels (rbb_top 4 of 30 and 5 of 20, rbb_rx 1 and 4 with the partition testbench) have no better test yet.
- A probe delaying every FIFO pointer change of one antenna by a core cycle fires the accumulator's write-queue assertion. A 9:4 clock ratio puts at most one pointer change in four near a read edge, and with that restriction every run passes.
- Both late changes (saturation of the preamble accumulate, and the first-path threshold). The bank write stage has +11.04 ps of setup slack at SS on the routed partition (`scripts/write_stage_slack.tcl` on rx-11), not the 150 ps that the saturation change needs (DR-08).
- CI (`make check`) runs simulations and the `rbb_rx` flow through placement side by side and took 41 minutes at its last recorded run with the old bench, not the 20 aimed at.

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
