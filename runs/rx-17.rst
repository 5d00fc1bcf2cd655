=====================================================================
rx-17: the partition with the forward-slip repair and the 2.7 um grid
=====================================================================

``make rx-handoff`` built ``rbb_rx`` from synthesis on the RTL of ef38671
(lanes whose chip 0 or chip 126 a forward slip skips) with the grid of
e00f051: M5 pairs every 2.7 um, spread evenly over the core, and one more
pair over the middle of each SRAM pin channel. It ran on 8 threads, twice:
once on the first machine, and again from an empty build folder on its
replacement, where every figure below that both runs printed came out the
same.

Cause of the IR figure of rx-16
===============================

rx-16's grid ran its M5 pairs every 5.4 um from a fixed offset at the core's
west edge. The wider core of rx-16 left 4.47 um of M1 and M2 rail east of
the last pair, fed from one side only, under a cluster of report registers
and clock buffers; that rail end was the worst node of
``scripts/ir_split.tcl`` at default activity. On rx-16's routed database,
with only its grid rebuilt and the same SPEF, the same script read:

==============================================  ========  ========
M5 pairs                                        VDD       VSS
==============================================  ========  ========
every 5.4 um from the west edge (rx-16)         2.84%     2.83%
every 5.4 um, spread evenly                     1.79%     1.67%
every 3.6 um, spread evenly                     1.08%     1.07%
every 2.7 um, spread evenly                     0.90%     0.83%
==============================================  ========  ========

M5 carried 9.3% of its capacity at rx-16's global route, so the denser
straps cost little routing. The pdn stage now stops when a rail runs more
than 0.6 of the M5 pitch beyond the outermost pair (rx-16's grid: 4.470 um
east, stops). In rx-17's first pdn run the third SRAM pin channel, 2 um of
rows between the halos, had its VDD strap on the rows and its VSS strap just
west of them, and ``check_power_grid`` stopped the stage (PSM-0069); the
pair centred in each channel cures that whatever the outline.

Flow
====

.. code-block:: text

   utilization: 64825 cells (13788 buffers), SLVT 16.7% of cells          (post_cts)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 13.92 ps          (post_cts, estimate)
   utilization: 66330 cells (15293 buffers), SLVT 17.0% of cells          (global route)
   utilization: 9285.0 um2 of cells and taps, 53.13% on the standard-cell basis
   [INFO DRT-0199]   Number of violations = 18643.                       (first iteration)
   [INFO DRT-0199]   Number of violations = 0.                           (detailed route)
   pdn: M5 pairs every 2.70 um, rails beyond them 0.081 um west and 0.201 um east

The partition grew from 54,197 to 55,288 cells at synthesis (the flow's own
count, with the eight SRAMs: 55,296), so the die grew with the 46% starting
utilization to 129.114 x 166.860 um (21,544 um2; rx-16: 21,174.2 um2).
Detailed routing started from 18,643 violations in its first iteration and
ended with 0 after 79 minutes on the replacement machine, beside other work.

Sign-off
========

``signoff run signoff/rbb_rx.toml -j 6 --record`` on commit 6326ccb (the
partition testbench's ``slip_edges`` with window blocks 2 to 5), 42 minutes
beside the top's build on 8 threads:

.. code-block:: text

   PASS  bench        16 of 16 items passed        (the runs took 40 s in all)
   PASS  routing      6 of 6 items passed          (0 nets above M6, supply included)
   PASS  coverage     3 of 3 items passed          (99.52% lines, 99.70% branches; own bench 98.1%, 97.6%)
   PASS  ir           2 of 2 items passed          (VDD 0.31%, VSS 0.29% at clkbuf_6_5__f_core_clk_regs)
   PASS  mutants      2 of 2 items passed          (30 of 30 and 1 proved equivalent; 18 of 20)
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures it recorded in ``runs/signoff.csv`` are those of the complete run
on the first machine, digit for digit. That first run, on the bench before
6326ccb, drew the same mutants and left mutant 0 alive
(``rbb_stream_control.sv:224``, the block decode of a skipped last window
position stuck at 0 for block 4): ``slip_edges`` then slipped across block 1
alone. With the mutant written into the RTL, the run with blocks 2 to 5 fails
("block 4 at lags 0 and 8: 1 of 128 window positions differ after the
ABORT") and passes on the RTL; in this run ``slip_edges`` catches it.

============================  ==========  ==========
figure                        rx-16       rx-17
============================  ==========  ==========
setup slack at SS             +4.21 ps    +6.64 ps
hold slack at FF              +3.87 ps    +3.37 ps
power (workload, TT)          72.0 mW     72.5 mW
IR drop, sign-off             0.53%       0.31%
IR drop, default activity     2.84%       0.69%
cells at synthesis            54,197      55,288
cells routed                  64,898      66,330
SLVT share                    16.2%       17.0%
timed endpoints               39,076      39,656
============================  ==========  ==========

Own checks on rx-17
===================

.. code-block:: text

   VDD worst drop, rbb_rx                   0.69% (4.4 mV)   at most 1.0%     ok     (scripts/ir_split.tcl, 118 mW)
   VSS worst drop, rbb_rx                   0.70% (4.4 mV)   at most 1.0%     ok
   write stage setup slack at SS      388.13 ps   at least 150 ps   ok            (scripts/write_stage_slack.tcl)
   starting utilization                 45.97%         46 +- 0.5%             ok (scripts/floorplan_check.tcl)
   placed utilization                   53.13%         report only            ok (final database)
   SLVT share of cells                  17.0% of 66330 at most 35%            ok
   floorplan_check: 0 misses

The partition's scan flush and the flat checks need the top and were not run.
