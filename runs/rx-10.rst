=====================================================================
rx-10: the routed repair without in-session extraction
=====================================================================

The routed repair stage ``flow/rbb_rx/route_eco.tcl`` on rx-7's routed
database, on 6 threads beside top-12, with the scripts of commit fabe1ec.
rx-7 stays the partition's final database.

Cause of rx-9's million violations
----------------------------------

rx-9 extracted the routed wires in the repair's own session and then routed
the changed nets in that session. Extraction orders each net's wires in
place. Decoding the wires of four nets of rx-7's routed database before and
after ``extract_parasitics``, in one session, shows the difference: the
output net of ``_67545_`` reads as 86 wire codes over M1 to M4 before and 26
codes after, and the router, given that database, reported connectivity
breaks on nets that the repair never touched (``net191``, ``net215``,
``net220``, ``scan_en``) and 673,153 violations at 30% of its first pass.
A repeat of rx-9 with the nets of resized cells also released (see below)
jumped to the same count at the same point, so the resized cells were not
the cause.

The parasitics now come from ``flow/rbb_rx/route_eco_extract.tcl``, a
session of its own that saves no database, and the repair reads its SPEF.
Two more changes came from reading rx-9:

- A resized cell that keeps its place has its pins elsewhere in its new
  master, so the master is part of each net's pin signature, and the nets
  of resized cells lose their wires (98 nets, against 80).
- A far-load buffer at its loads left the long wire on its own input
  (rx-9: 216.7 ps at such an input); it now goes halfway between the driver
  and the loads.

Repair
------

On the extracted wires: 75 pins over 120 ps at SS before; three rounds of
driver upsizing (38, 31, 26 drivers over 96 ps; 21, 13, 6 resized), 23 nets
buffered halfway, 3 hold buffers at FF; 47 new or resized cells and 98 nets
routed again. The figures after the edits come from the parasitics read
before them, which still hold each old wire whole, so they say nothing of
the result (setup -11.21 ps at SS on the SRAM write data, where the
buffers went).

Detailed route
--------------

.. code-block:: text

   pass    violations   time
   0       1,301        36 min (peak 20.4 GB)
   1         859        about 40 min
   2       stopped at 20% by DRT-1231 on
           u_lanes.g_lane[21].u_lane.high_q[0]/SE (net2816)

The first pass now routes normally (0 violations at 10% and 20%, 503 at
30%, against 673,153 before). After 80 minutes the router stopped on a pin
without an access point beside a resized cell. The stage's retry (the net
loses its wires and the router starts again from its first pass) was
running at the landing and is lost with it.

Change for the next run: before the router starts, the signal and clock
nets of every cell within 1 um of a new or resized cell lose their wires
and keep their guides, so that those pins get new access points in the
first pass instead of a stop late in the third. On this run's database that
frees 1,779 more nets on 1,274 cells.

Outcome
-------

No database was written; rx-7 stays final with its two misses.
