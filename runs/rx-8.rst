=====================================================
rx-8: routed repair of rx-7, stopped in detail route
=====================================================

The routed repair stage ``flow/rbb_rx/route_eco.tcl`` on rx-7's routed
database (commit c395906), on 6 threads beside the top's sign-off run and
clock-tree runs. The stage reads the extracted parasitics of the routed
database, repairs slew with 20 ps of margin and hold with 5 ps, legalises,
destroys the wires of every net whose pins changed or moved, and routes in
detail again.

Repair
------

On the extracted wires the stage saw 6 pins over the 120 ps slew limit at
SS (worst ``_60794_/A2`` at 233.7 ps) and 1 hold endpoint at FF
(``rpt_kind_q[0]`` SI, +2.83 ps against the 5 ps margin). The repair
reported ``EST-0027`` (no estimated parasitics) and worked on the extracted
wires it had read.

.. code-block:: text

   RSZ-0034 Found 38 slew violations.
   RSZ-0039 Resized 8 instances.
   RSZ-0038 Inserted 22 buffers in 37 nets.
   RSZ-0046 Found 1 endpoints with hold violations.
   RSZ-0032 Inserted 1 hold buffers.
   eco: 74 nets changed and routed again

Detail route
------------

The router did not keep to the 74 nets. Pin access over the whole die took
17 minutes, and its first pass reworked every region of the die (39
minutes, 1,240 violations, 20.5 GB), as a full detail route does. The
second pass left 874 violations (35 minutes). The third pass stopped the
stage after 92 minutes with ``DRT-1231``:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lanes.g_lane\[21\].u_lane.high_q\[0\]$_DFF_P_/SE does not have access point

That flop is on none of the 74 changed nets. No database was written, and
rx-7 stays the partition's final database.

Outcome
-------

The two misses of rx-7's sign-off run (hold -1.87 ps at FF from
``scan_in[0]``, slew on 75 pins) stay open. A routed repair at this size
costs about as much as a full detail route (101 minutes in rx-7), so the
next attempt is better spent on a repair ahead of detail route: a larger
slew margin where global route meets detailed routing, and hold margin on
the scan inputs.
