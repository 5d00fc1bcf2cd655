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

``route_eco`` met setup and hold on the extracted wires with threshold swaps
alone (no net changed). ``route_slew`` found one pin over 120 ps, resized 13
drivers and buffered one net (one more refused, RSZ-3017), and routed 19
changed nets and 169 neighbouring nets again: the router went from 612 to 0
violations within its own iterations, so the new rounds that free the nets
at its markers were not needed.

.. code-block:: text

   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 19.75 ps   (route_slew, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.82 ps

The final database, GDS, SPEF at three corners and the hand-off folder
followed; the final database holds 38,068 cells.

Sign-off and own checks
=======================

The first complete run, ``signoff run signoff/rbb_top.toml -j 13 --record``
on commit 16891ed, failed ``crossings`` on one unlisted crossing:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 376 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_timebase.word_count[30] (adc_clk)
           to u_timebase.g_sync[30].u_sync.sync_ff1 (core_clk).

The Gray count's bit 30 and the binary count's bit 30 reset to 1 and load the
same bit, so synthesis keeps one flop for both, named ``word_count[30]``.
0f6ddb2 adds that name to the Gray crossing's entry. The session stopped
before that run's routing, drc, ir and levels had finished.

The second complete run, ``signoff run signoff/rbb_top.toml -j 12 --record``
on commit 5141447 (session of 2026-12-25, 100 minutes beside the project's
own checks), with ``levels`` reading rx-17's run:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 823 s      (28 of 30, 14 of 20)
   PASS  slack        36 of 36 items passed, 2526 s
   PASS  routing      6 of 6 items passed, 4383 s     (top_layer and top_supply_layer: 0 nets above M7)
   PASS  ir           2 of 2 items passed, 5218 s
   PASS  drc          3 of 3 items passed, 5956 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rbb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   setup/func/SS   +10.01 ps  u_chain.count[3] to u_engine.burst_tag[4]
   hold/func/FF     +7.75 ps  u_engine.power_last[14] to u_engine.power_last[16]/SI
   hold/shift/FF    +7.71 ps  scan_in[58] to u_cordic.y_operand[19]/SI
   hold/func/SS    +24.23 ps  u_rx5/rpt_out_data[24] to u_chain.lower_data_q[24]
   drop/VDD         0.91357 % (at most 2), 6.39 mV at u_rx7
   drop/VSS         0.89814 % (at most 2), 6.29 mV at u_rx6
   power            604.6 mW on the run test=workload, mode func, corner TT
   coverage         lines 96.788 %, branches 94.452 %
   size             24892 cells (at most 45000), buffers and ties aside; synthesis 27,514
   all_levels_cells 429,860
   clocks           port skew 7.7 ps core_clk, 66.2 ps adc_clk at SS; clock slew 46.8 ps at TT
   bench            twelve runs 39.2 s together

The top's draw has eight survivors (7, 24, 90, 93, 97, 99, 102, 107); the
reasons are in the verification document (Surviving mutants). Its numbers
differ from the draw before the repairs, since the draw follows the RTL.

Own checks on top-32 with rx-17's files (``make own-checks`` targets, run one
by one):

.. code-block:: text

   VDD worst drop, rbb_top                  1.89% (11.9 mV)  at most 2.0%     ok   (scripts/ir_split.tcl)
   VSS worst drop, rbb_top                  1.70% (10.7 mV)  at most 2.0%     ok
   partition pins plus own drop             1.97% to 2.43%   at most 3%       ok   (all eight, both rails)
   channel_cuts: 0 misses
   floorplan_check: 0 misses (top: SLVT 13.1% of 38,068 cells, top region 42.02% at the start)
   flat_timing func ss: 0 misses            (setup worst 6.64 ps, hold worst 13.31 ps)
   flat_timing func tt: 0 misses            (setup worst 125.86 ps, hold worst 12.12 ps)
   flat_timing func ff: 0 misses            (setup worst 164.59 ps, hold worst 3.37 ps)
   flat_timing shift ss: 0 misses           (setup worst 386.62 ps, hold worst 12.96 ps)
   flat_timing shift tt: 0 misses           (setup worst 485.64 ps, hold worst 13.53 ps)
   flat_timing shift ff: 0 misses           (setup worst 549.60 ps, hold worst 7.75 ps)
   clock_check ss: 1 misses                 (u_rx4 core_clk in, 49.1 ps against 44.5 ps)
   clock_check ff: 2 misses                 (u_rx0 core_clk in 70.7 ps, u_rx7 56.5 ps, against 44.5 ps)

The flat timing at every corner in both modes is from the session of
2026-12-25 (``scripts/flat_timing.tcl``, one run per corner and mode, on the
final netlists and SPEF of top-32 and rx-17).

Scan flush and ADC depth (``make scan-flush adc-depth``), the same session:

.. code-block:: text

   SCAN PASS: 7 chains, 9708 scan flops, all shifted through                 (rbb_rx)
   SCAN PASS: 60 chains, 83263 scan flops, all shifted through               (rbb_top with rbb_rx)
   ADC DEPTH PASS: every antenna 2 registers at the top and 1 in the partition   (synthesized and final)

The clock check's misses were read on a flat load at FF: the top registers
that drive antenna 0's and antenna 7's core inputs are mostly the band
repeaters (``lower_ctl_``, ``lower_bnd_``), which clock at about 392 ps,
while the partitions' registers clock at 444 to 473 ps; the report chain and
STS registers on the same inputs clock at 430 to 450 ps. Antenna 0's clock
pin is at 327.9 ps, 10 to 27 ps later than the other seven.
