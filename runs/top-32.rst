=====================================================================
top-32: the top on rx-17's files, grid within M7
=====================================================================

``make top-handoff`` built ``rbb_top`` from synthesis on rx-17's files
(partition views, LEF and GDS from the rx-17 rebuild) with the stage scripts
of a2cbf96, on 8 threads. The grid is that of top-31: M7 straps in VDD and
VSS pairs every 2.7 um, ending at M7, fed by the chip's M8 straps at every
crossing. ``scripts/feed_sources.tcl`` on this run's pdn database writes
``signoff/rbb_top.sources.toml`` unchanged (7,987 VDD and 7,803 VSS
points).

The first start stopped in the clock stage's second group with EST-0104
(inconsistent parasitics state), on the batched balance of 8055ab2, which
left out the estimate after a delay cell was taken out; c00b258 puts it back
and the run went on from the placed database.

.. code-block:: text

   floorplan: partition 129.114 x 166.860 um, top cells 3712.6 um2, scan growth 408.2 um2, SRAM 361.2 um2
   floorplan: outline 748.44 x 374.22 um less a notch of 249.48 x 187.11 um, top region about 56.7 um wide
   place: 306 report chain hop nets buffered in the gaps between partitions
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 8.61 ps         (post_cts, estimate)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 8.90 ps
   utilization: 36130 cells (11094 buffers), SLVT 11.3% of cells
   timing: ss setup WNS -44.65 ps, TNS -466.2 ps, hold worst -49.83 ps  (global route, before repair)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 28.14 ps       (global route, after repair)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.04 ps
   utilization: 38067 cells (13031 buffers), SLVT 11.3% of cells

Synthesis counts 27,523 cells with the nine macros (eight partitions and the
window SRAM). With the batched balance the clock stage took 39 minutes on
the placed database; global route with its rebalance and repair took 31.

Detailed route ended with 0 violations (``[INFO DRT-0199]   Number of
violations = 0.``) after 71 minutes of routing (``elapsed time = 01:11:07``).
When this record was written the routed repair on extracted wires had saved
its database and the slew stage was running; the final database, GDS, SPEF
and the sign-off had not run.

``route_eco`` met setup and hold on the extracted wires with threshold swaps
alone (no net changed). ``route_slew`` found one pin over 120 ps, resized 13
drivers and buffered one net (one more refused, RSZ-3017), and routed 19
changed nets and 169 neighbouring nets again: the router went from 612 to 0
violations within its own iterations, so the new rounds that free the nets
at its markers were not needed.

.. code-block:: text

   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 19.75 ps   (route_slew, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.82 ps

Sign-off and own checks
=======================

``signoff run signoff/rbb_top.toml -j 13 --record`` on commit 16891ed (the
configuration before 0f6ddb2), beside the own checks. Checks passed as they
finished: lock, size, design, equiv, structure, bench, coverage, gatesim,
grid, mutants, placement, power, lvs, macros, electrical, parasitics, slack,
corners, rtl, exceptions, clocks, constrained and sdc. Routing, drc, ir,
levels and the rest had not finished 70 minutes into the run, when this
record was last written. ``crossings`` failed on one unlisted crossing:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 376 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_timebase.word_count[30] (adc_clk)
           to u_timebase.g_sync[30].u_sync.sync_ff1 (core_clk).

The Gray count's bit 30 and the binary count's bit 30 reset to 1 and load the
same bit, so synthesis keeps one flop for both, named ``word_count[30]``. With
that name added to the Gray crossing's entry (0f6ddb2), ``signoff run
--only lock,design,crossings`` passes crossings (6 of 6). A complete run
with that entry has not been made, so the top is not signed off.

Own checks on top-32 with rx-17's files:

.. code-block:: text

   VDD worst drop, rbb_top                  1.89% (11.9 mV)  at most 2.0%     ok   (scripts/ir_split.tcl)
   VSS worst drop, rbb_top                  1.70% (10.7 mV)  at most 2.0%     ok
   partition pins plus own drop             1.97% to 2.43%   at most 3%       ok   (all eight, both rails)
   channel_cuts: 0 misses
   floorplan_check: 0 misses (top: SLVT 13.1% of 38,068 cells, top region 42.02% at the start)
   flat_timing func ss: 0 misses            (setup worst 6.64 ps, hold worst 13.31 ps)
   flat_timing shift ss: 0 misses
   clock_check ss: 1 misses                 (u_rx4 core_clk in, 49.1 ps against 44.5 ps)
   clock_check ff: 2 misses                 (u_rx0 core_clk in 70.7 ps, u_rx7 56.5 ps, against 44.5 ps)

The flat timing runs at TT and FF and in shift at those corners, the ADC depth
check and the scan flush had not finished when this record was written.
