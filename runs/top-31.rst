=====================================================================
top-31: the top with its grid within M7, on rx-16, stopped in slew repair
=====================================================================

``make top-handoff`` built ``rbb_top`` from synthesis on rx-16's files with
the stage scripts of a3150d5, on 8 threads: the grid ends at M7 and the
chip's M8 straps feed every M7 strap they cross (feed points from
``scripts/feed_points.tcl``). The outline grew with rx-16's partition to
745.20 x 372.60 um less a notch of 248.40 x 186.30 um. The run was stopped
by the end of a session in detailed routing and taken up again from the
global route database.

.. code-block:: text

   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 28.31 ps    (global route, estimate)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.03 ps
   utilization: 38180 cells (13152 buffers), SLVT 11.4% of cells
   [INFO DRT-0199]   Number of violations = 0.                         (detailed route)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.63 ps     (route_eco, extracted)
   Error: route_slew.tcl, 70 slew: detailed route left 54 violations

Detailed routing on the M7 grid came out clean, and ``route_eco`` met setup
and hold on the extracted wires with threshold swaps alone. It left two pins
over the 120 ps slew limit to ``route_slew``, which resized ten drivers,
buffered three nets and routed 14 changed nets and 131 neighbouring nets
again. That detailed route ended with 54 violations (short and end-of-line
markers on M2 by the changed cells), so the stage stopped as it should and
saved ``route_slew_failed.odb``. The run therefore has no final database,
GDS or sign-off.

Static IR drop with the grid within M7, by ``scripts/ir_split.tcl`` at
default activity:

=======================================  ===========  ===========
database and parasitics                  VDD          VSS
=======================================  ===========  ===========
global route, estimated from placement   1.58%        1.79%
route_eco, extracted                     1.58%        1.80%
=======================================  ===========  ===========

Both are within the top's 2% share, at 0.967 W over the hierarchy. With
rx-16's own drop at default activity (2.84%) on top, the drop at the
partition pins reads 3.89% to 4.63% against 3%; rx-16's grid is replaced in
rx-17, whose own drop is the partition's part of this sum. The sign-off
``ir`` check has not run on this layout.

The top is laid out again as top-32 on rx-17's files, so this run decides
only the grid: M7 straps in pairs every 2.7 um carry the top's share without
M8 and M9.
