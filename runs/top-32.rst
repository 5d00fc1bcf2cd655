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
