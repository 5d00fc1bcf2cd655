===================================================================
rx-19: the partition with the window result queue repaired
===================================================================

``make rx-handoff`` built ``rbb_rx`` from synthesis on the RTL of 5093dbd
with the stage scripts of that commit, which are those of rx-18. It ran on 8
threads in the session of 2026-12-25 (the third), on a new machine with an
empty build folder, beside mutant runs of both levels.

Why the partition was laid out again
====================================

The window result queue of ``rbb_stream_control`` held two results. Pulls of
the acquisition set that met the head's bank twice while a block's lanes
kept finishing made a third result overwrite the second, so a position was
never written, its block never raised ready flag 1, and every later block
raised it one write out of step. The queue now holds 13 results, and one that
has been queued for 12 cycles takes its bank ahead of a pull (Interface
specification, Bank access). That adds 184 flops and about 1,200 cells at
synthesis, so the partition took a new run from synthesis. The repair of
ready flags from cancelled work (6856aae) is in this RTL too.

Flow
====

.. code-block:: text

   floorplan: 9893 flops, synthesized area 7320.9 um2, scan growth 721.2 um2, estimated taps 123.7 um2
   floorplan: core 125.766 x 163.620 um, die 130.086 x 167.940 um, SRAMs 2809.0 um2
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 18.24 ps         (post_cts, estimate)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 8.86 ps
   timing: ss setup WNS -74.66 ps, TNS -2925.8 ps, hold worst 14.44 ps   (global route, before repair)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 18.51 ps         (global route, after repair)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.89 ps
   [INFO DRT-0199]   Number of violations = 18624.                        (first iteration)
   [INFO DRT-0199]   Number of violations = 0.                            (detailed route, 36 minutes)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 12.09 ps         (route, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 4.90 ps
   eco: setup round 1, 4 endpoints under 5 ps at ss, 41 cells swapped to SLVT
   eco: hold, 33 endpoints under 8 ps, 32 cells swapped to RVT, 5 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 17.23 ps         (route_eco, same wires)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.99 ps
   eco: threshold swaps alone, no net changed and no routing needed
   utilization: 67450 cells (15481 buffers), SLVT 17.7% of cells
   utilization: 9448.9 um2 of cells and taps, 53.18% on the standard-cell basis

The larger netlist grew the die at the 46% starting utilization from 128.844
x 166.320 um to 130.086 x 167.940 um, and the top's outline follows it.
Unlike rx-18, the global route's repair met setup and hold on its own
estimates, and the detailed route met setup at SS once extracted. The
threshold swaps of ``route_eco`` only added margin (setup under 5 ps and
hold under 8 ps), and no wire changed. The whole run took 75 minutes.

Sign-off
========

``signoff run signoff/rbb_rx.toml -j 6 --record`` on commit 00d61a2, 22
minutes beside the top's synthesis and placement:

.. code-block:: text

   PASS  slack        36 of 36 items passed        (setup +2.02 ps at SS, hold +4.65 ps at FF)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed          (99.80% lines, 99.85% branches; own bench 98.4%, 97.8%)
   PASS  ir           2 of 2 items passed          (VDD 0.240%, VSS 0.288%, at 73.1 mW)
   PASS  mutants      2 of 2 items passed          (30 of 30, 18 of 20)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from the lanes' registered result select to
bank 2 of the preamble set's write data (+2.02 ps), the path that the
saturation change will lengthen; ``scripts/write_stage_slack.tcl`` times the
accumulator's own write stage into the same pins separately (below). The
survivors are rx-18's 92 and 93. The draw has two new mutants in the window
result queue (27 and 98), which only ``window_pulls`` catches, so the
top-level testbench alone now catches 13 of 20 control mutants, one fewer
than on rx-18. The command printed no note on the runs' time, and
Verilator's own times for the twelve runs add up to 13.3 s.

============================  ==========  ==========
figure                        rx-18       rx-19
============================  ==========  ==========
setup slack at SS             +8.29 ps    +2.02 ps
hold slack at FF              +4.48 ps    +4.65 ps
power (workload, TT)          72.5 mW     73.1 mW
IR drop, sign-off             0.24%       0.29%
IR drop, default activity     0.94%       1.02%
cells at synthesis            54,987      56,213
cells routed                  65,941      67,450
SLVT share                    16.2%       17.7%
die                           21,429 um2  21,847 um2
port skew, core_clk at SS     10.5 ps     6.9 ps
timed endpoints               39,660      40,396
============================  ==========  ==========

Own checks on rx-19
===================

.. code-block:: text

   VDD worst drop, rbb_rx                   1.02% (6.4 mV)   at most 1.0%     MISS   (scripts/ir_split.tcl)
   VSS worst drop, rbb_rx                   0.93% (5.9 mV)   at most 1.0%     ok
   write stage setup slack at SS      401.76 ps   at least 150 ps   ok            (scripts/write_stage_slack.tcl)
   starting utilization                 45.96%         46 +- 0.5%             ok (scripts/floorplan_check.tcl)
   placed utilization                   53.18%         report only            ok (final database)
   SLVT share of cells                  17.7% of 67450 at most 35%            ok
   floorplan_check: 0 misses                                                     (placed and final databases)
   SCAN PASS: 7 chains, 9893 scan flops, all shifted through                     (scripts/scan_shift_check.py)

The VDD drop at OpenSTA's default activity (119 mW) now misses the
partition's 1% share by 0.02%. The worst nodes all lie in a 5 um box at x
120 to 125 um and y 75 to 80 um, at the east core edge, among dense adder
cells, and rx-18 read 0.94% on the same grid. It stands in
``signoff/pending`` and was not repaired on this run. The flat checks, the
clock check and the scan flush through both levels ran on top-34 with this
partition (runs/top-34.rst).

The same inputs built again, with window_wrap in the bench
==========================================================

In the session of 2026-12-26 the machine was new and the build folder
empty. ``make rx-handoff`` built the partition again from synthesis on 8
threads, with the RTL and stage scripts of rx-19. Up to the clock tree the
figures were rx-19's (post_cts hold 18.24 ps at SS and 8.86 ps at FF). The
detailed route differed from the first iteration on (18,901 violations
against 18,624), so this database is not rx-19's. The cause was not looked
for. Its complete sign-off run was made on commit 8584e49, whose partition
testbench has ``window_wrap``. It was run with ``--out`` and without
``--record``, so ``runs/signoff.csv`` still holds rx-19's figures, and top-34
was built on rx-19's files, not on these.

.. code-block:: text

   signoff run signoff/rbb_rx.toml -j 8 --out build/signoff/rbb_rx.check      (44 minutes)
   PASS  slack        36 of 36 items passed        (setup +0.46 ps at SS, hold +5.33 ps at FF)
   PASS  coverage     3 of 3 items passed          (99.80% lines, 99.85% branches; own bench 98.4%, 97.8%)
   PASS  ir           2 of 2 items passed          (0.287% worst, at 73.1 mW)
   PASS  mutants      2 of 2 items passed          (survivors 92 and 93, as in rx-19)
   eco: setup round 1, 1 endpoints under 5 ps at ss, 0 cells swapped to SLVT
   eco: hold, 28 endpoints under 8 ps, 27 cells swapped to RVT, 3 still under
   placed cells 67,452
   SIGNOFF PASS rbb_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
