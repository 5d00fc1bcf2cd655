===================================================================
rx-18: the partition with the repair of flags from cancelled work
===================================================================

``make rx-handoff`` built ``rbb_rx`` from synthesis on the RTL of 6856aae,
where ``rbb_rx_control`` drops ready flags 0 and 1 from a cancel until the
stream reaches the next tracking start, with the stage scripts of 83a225e.
It ran on 8 threads in the session of 2026-12-25, beside the testbench work
and a helper's simulations.

Why the partition was laid out again
====================================

An ABORT that reached the partitions while the discriminator was finishing
a result let ready flag 0 rise a few samples after the top's ``CLEAR``, and
one that cut window block 0's last result write left that write in the
window result queue until the next ``TRACK_START`` opened the stream, where
flag 1 rose three cycles later. The top counted either as the first result
or block of the next tracking. The repair adds one flop and two gates in the
control, so the partition took a new run from synthesis rather than an ECO,
and the saturation change was then tried again on the new database (run
rx-18s, whose detailed route did not finish).

Flow
====

.. code-block:: text

   floorplan: 9709 flops, synthesized area 7165.4 um2, scan growth 707.8 um2, estimated taps 105.0 um2
   floorplan: core 124.524 x 162.000 um, die 128.844 x 166.320 um, SRAMs 2809.0 um2
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 16.40 ps         (post_cts, estimate)
   timing: ss setup WNS -3.26 ps, TNS -3.3 ps, hold worst -0.54 ps        (global route, after repair)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -0.72 ps
   [INFO DRT-0199]   Number of violations = 19414.                        (first iteration)
   [INFO DRT-0199]   Number of violations = 0.                            (detailed route, 79 minutes)
   timing: ss setup WNS -0.53 ps, TNS -0.6 ps, hold worst 2.10 ps         (route, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 0.07 ps
   eco: setup round 1, 2 endpoints under 5 ps at ss, 17 cells swapped to SLVT
   eco: hold, 10 endpoints under 8 ps, 8 cells swapped to RVT, 3 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 16.25 ps          (route_eco, same wires)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.31 ps
   eco: threshold swaps alone, no net changed and no routing needed
   utilization: 65941 cells (15138 buffers), SLVT 16.2% of cells
   utilization: 9252.5 um2 of cells and taps, 53.29% on the standard-cell basis

Synthesis gave a slightly smaller netlist than rx-17's, so the die shrank with
the 46% starting utilization from 129.114 x 166.860 um to 128.844 x 166.320
um, and the top's outline with it. Unlike rx-17, the global route ended short
of setup and hold on its own estimates, and the detailed route read -0.53 ps
of setup at SS (acquisition bank 1's ``wd_in[9]`` and bank 3's
``wd_in[16]``) and +0.07 ps of hold at FF once extracted. The final stage now
takes ``route_eco``, which swaps threshold flavours first and routes only
where a slew pin or a hold path under 2 ps is left. Here the swaps sufficed,
and no wire changed.

Sign-off
========

``signoff run signoff/rbb_rx.toml -j 6 --record`` on commit 83a225e, 44
minutes beside the top's build and the saturation change's route:

.. code-block:: text

   PASS  slack        36 of 36 items passed        (setup +8.29 ps at SS, hold +4.48 ps at FF)
   PASS  bench        16 of 16 items passed        (the runs took 43 s in all)
   PASS  coverage     3 of 3 items passed          (99.52% lines, 99.70% branches; own bench 98.2%, 97.6%)
   PASS  ir           2 of 2 items passed          (VDD 0.236%, VSS 0.241%, at 72.5 mW)
   PASS  mutants      2 of 2 items passed          (30 of 30 and 1 proved equivalent; 18 of 20)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The survivors are the same two as in rx-17's draw, 92 and 93, at the same
lines, and ``make mutant-proofs`` covers both.

============================  ==========  ==========
figure                        rx-17       rx-18
============================  ==========  ==========
setup slack at SS             +6.64 ps    +8.29 ps
hold slack at FF              +3.37 ps    +4.48 ps
power (workload, TT)          72.5 mW     72.5 mW
IR drop, sign-off             0.31%       0.24%
IR drop, default activity     0.69%       0.94%
cells at synthesis            55,288      54,987
cells routed                  66,330      65,941
SLVT share                    17.0%       16.2%
die                           21,544 um2  21,429 um2
port skew, core_clk at SS     10.9 ps     10.5 ps
timed endpoints               39,656      39,660
============================  ==========  ==========

Own checks on rx-18
===================

.. code-block:: text

   VDD worst drop, rbb_rx                   0.94% (5.9 mV)   at most 1.0%     ok     (scripts/ir_split.tcl)
   VSS worst drop, rbb_rx                   0.67% (4.2 mV)   at most 1.0%     ok
   write stage setup slack at SS      424.80 ps   at least 150 ps   ok            (scripts/write_stage_slack.tcl)
   starting utilization                 46.02%         46 +- 0.5%             ok (scripts/floorplan_check.tcl)
   placed utilization                   53.29%         report only            ok (final database)
   SLVT share of cells                  16.2% of 65941 at most 35%            ok
   floorplan_check: 0 misses

   SCAN PASS: 7 chains, 9709 scan flops, all shifted through          (scripts/scan_shift_check.py, 7.5 minutes)

The VDD drop at default activity rose from 0.69% to 0.94%, within the 1%
share but closer to it. Its worst node was not read. The flat checks and the
scan flush through both levels need the top's new layout and were not run on
rx-18.
