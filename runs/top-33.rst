=========================================================
top-33: the top on rx-18's files (not finished)
=========================================================

``make top-handoff`` builds ``rbb_top`` from synthesis on the views of rx-18,
the partition with the repair of flags from cancelled work, with the stage
scripts of 83a225e (the top's own scripts are those of top-32). It runs on 8
threads from the session of 2026-12-25, beside rx-18's sign-off run and the
saturation change's route. The top's RTL did not change, but the partition's
outline did, so the top's outline, grid and feed points follow it.

.. code-block:: text

   floorplan: partition 128.844 x 166.320 um, top cells 3712.6 um2, scan growth 408.2 um2, SRAM 361.2 um2
   floorplan: outline 745.20 x 372.60 um less a notch of 248.40 x 186.30 um, top region about 56.8 um wide
   place: 306 report chain hop nets buffered in the gaps between partitions
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 15.42 ps       (post_cts, estimate)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.32 ps
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 27.88 ps       (global route, after repair)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.00 ps
   utilization: 38109 cells (13072 buffers), SLVT 11.0% of cells
   [INFO DRT-0199]   Number of violations = 10605.                     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.                         (detailed route, 92 minutes)
   timing: ss setup WNS -2.58 ps, TNS -2.9 ps, hold worst 19.63 ps     (route, extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.99 ps
   eco: setup round 1, 2 endpoints under 5 ps at ss, 11 cells swapped to SLVT
   eco: setup round 1, 23 endpoints under 40 ps at ss, 343 cells swapped to SLVT   (partition inputs)
   eco: hold, 6 endpoints under 5 ps, 6 cells swapped to RVT, 0 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 19.63 ps       (route_eco, same wires)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.99 ps
   eco: 4 slew pins left to route_slew, no hold endpoint

``signoff/rbb_top.sources.toml`` was written again by
``scripts/feed_sources.tcl`` from this run's pdn database (7,952 VDD and
7,769 VSS feed points). The routed slew stage was running when the session
ended, and the machine was replaced before the next session, so the build
folder with this run's databases was lost. top-33 has no final database,
GDS, parasitics or sign-off run. The partition's RTL then changed again (the
window result queue, 5093dbd), so the top is laid out next on the new
partition's files rather than on rx-18's.
