=========================================================
top-34: the top on rx-19's files
=========================================================

``make top-handoff`` builds ``rbb_top`` from synthesis on the views of rx-19,
the partition with both repairs (ready flags from cancelled work and the
window result queue), with the stage scripts of 5093dbd, which are those of
top-32 and top-33. It runs on 8 threads from the session of 2026-12-25 (the
third). The top's RTL did not change, but the partition's outline grew, so
the top's outline, grid and feed points follow it.

.. code-block:: text

   floorplan: partition 130.086 x 167.940 um, top cells 3712.6 um2, scan growth 408.2 um2, SRAM 361.2 um2
   floorplan: outline 751.68 x 375.84 um less a notch of 250.56 x 187.92 um, top region about 56.3 um wide
   place: 306 report chain hop nets buffered in the gaps between partitions
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 8.77 ps        (post_cts, estimate)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.50 ps
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 29.18 ps       (global route, after repair)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.96 ps
   [INFO DRT-0199]   Number of violations = 9630.                      (first iteration)
   [INFO DRT-0199]   Number of violations = 0.                         (detailed route, 31 minutes)
   timing: ss setup WNS -5.73 ps, TNS -5.7 ps, hold worst 25.09 ps     (route, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.40 ps
   eco: setup round 1, 1 endpoints under 5 ps at ss, 14 cells swapped to SLVT
   eco: setup round 1, 40 endpoints under 40 ps at ss, 612 cells swapped to SLVT   (partition inputs)
   eco: hold, 0 endpoints under 5 ps, 0 cells swapped to RVT, 0 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 25.09 ps       (route_eco, same wires)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.82 ps
   eco: slew, 15 drivers resized, 2 nets buffered halfway to their far loads, 1 refused
   eco: detailed route in 1 attempts                                   (route_slew)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 25.11 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.89 ps
   utilization: 38230 cells (13204 buffers), SLVT 12.7% of cells

The run took 1 hour 55 minutes from synthesis to the hand-off, about half
of top-33's time on the same scripts; its clock stage took 17 minutes and its
detailed route 31. The detailed route missed setup at SS by 5.73 ps on the
extracted wires, and the threshold swaps of ``route_eco`` met it (14 cells,
and 612 more on the paths into the partitions, which the stage swaps to 40
ps). The routed slew stage resized 15 drivers and buffered 2 nets, and its
detailed route cleared in one attempt. One net, ``channel_place_net6277``,
took no buffer (RSZ-3017), and the sign-off ``electrical`` check reads its
slew.

``signoff/rbb_top.sources.toml`` was written again by
``scripts/feed_sources.tcl`` from this run's pdn database (8,022 VDD and
7,854 VSS feed points) before the sign-off run.

Sign-off
========

``signoff run signoff/rbb_top.toml -j 8 --record`` on commit 536088e, 63
minutes beside the project's own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed        (setup +11.73 ps at SS, hold +6.89 ps at FF)
   PASS  ir           2 of 2 items passed          (VDD 0.932%, VSS 0.932%, at 609.4 mW)
   PASS  coverage     3 of 3 items passed          (96.97% lines, 94.59% branches)
   OPEN  mutants      1 of 2 items passed          (27 of 30; control 13 of 20 against 14, one proved equivalent)
   PASS  levels       1 of 1 items passed          (build/signoff/rbb_rx/report.json says PASS, rx-19)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rbb_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the mutant draw passes. The control bar misses by one on
the final RTL, as the ``--only mutants`` run on 5093dbd had found, and that
miss stands in ``signoff/pending`` (``rbb_top:mutants:control``), so the top
is not signed off.

Own checks on top-34 with rx-19
===============================

.. code-block:: text

   flat_timing func ss: 0 misses   setup +2.01 ps, hold +14.67 ps          (scripts/flat_timing.tcl)
   flat_timing func ff: 0 misses   hold +6.89 ps
   flat_timing shift ss, tt, ff and func tt: 0 misses
   clock_check ss: 0 misses                                               (scripts/clock_check.tcl)
   u_rx0    core_clk in             410.2       466.5        56.3      44.5 MISS   (FF)
   VDD worst drop, rbb_top                  1.79% (11.3 mV)  at most 2.0%     ok   (scripts/ir_split.tcl)
   VSS worst drop, rbb_top                  1.79% (11.3 mV)  at most 2.0%     ok
   partition pins with each partition's own drop: 2.10% to 2.81%, at most 3%
   channel_cuts: 0 misses, 33.4% at worst (antennas 2 and 3)             (scripts/channel_cuts.tcl)
   ADC DEPTH PASS: every antenna 2 registers at the top and 1 in the partition (synthesized and final)
   SCAN PASS: 60 chains, 84743 scan flops, all shifted through            (scripts/scan_shift_check.py, both levels)
   floorplan_check: 0 misses                                              (final database)

The floorplan check first read antenna 7's gap to the notch as a miss at
12.00 um: the partition stands exactly 12 um from the notch, and W/3 of the
new outline is not exact in floating point. The check now allows 1e-6 um on
its three channel limits, and its bad input still misses (SLVT share 69.5%,
widest channel 41.99 um). The port-register clock check misses once at FF,
on antenna 0's core inputs, where top-32 with rx-17 missed once at SS and
twice at FF.

============================  ==============  ==============
figure                        top-32 (rx-17)  top-34 (rx-19)
============================  ==============  ==============
setup slack at SS             +10.01 ps       +11.73 ps
hold slack at FF              +7.71 ps        +6.89 ps
power (workload, TT)          604.6 mW        609.4 mW
IR drop, sign-off             0.91%           0.93%
IR drop, default activity     1.89%           1.79%
flat setup, func SS           +6.64 ps        +2.01 ps
flat hold, func FF            +3.37 ps        +6.89 ps
cells over all levels         429,860         436,748
die                           280,081 um2     282,511 um2
scan flops, both levels       83,263          84,743
============================  ==============  ==============
