=========================================================
top-34: the top on rx-19's files (in progress)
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
   utilization: 36196 cells (11170 buffers), SLVT 11.4% of cells

``signoff/rbb_top.sources.toml`` was written again by
``scripts/feed_sources.tcl`` from this run's pdn database (8,022 VDD and
7,854 VSS feed points). The run had reached global route when this record
was written. Its detailed route, routed repair, final database, GDS,
parasitics, complete sign-off run, flat checks, clock check and the scan
flush through both levels are still to come.
