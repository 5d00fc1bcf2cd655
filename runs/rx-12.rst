==============================================================
rx-12: routed repair of rx-11, with the neighbours' nets freed
==============================================================

The routed repair stage ``flow/rbb_rx/route_eco.tcl`` on rx-11's routed
database, with the scripts of commit 155a049 (neighbour nets freed, commit
5579a70, first run here), on 6 threads beside top-14. rx-11 stays the
partition's final database.

Repair
------

On the wires extracted in their own session the stage found 7 drivers over
its 96 ps aim at SS (the sign-off run reads 21 load pins over 120 ps, worst
126.0 ps) and 18 hold endpoints under 8 ps at FF:

.. code-block:: text

   eco: slew, 7 drivers resized, 1 nets buffered halfway to their far loads
   eco: hold round 1, 18 endpoints under 8 ps at FF
   eco: 25 new or resized cells, 63826 cells locked
   eco: 52 nets changed and routed again
   eco: 802 cells beside the new and resized ones, 1401 more nets lose their wires

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Passes
     - Result
   * - 1
     - 2,374, then 272
     - stopped in the third pass on ``u_sts.lag_power[31]/SE`` (DRT-1231)
   * - 2
     - 2,652, then 716
     - stopped in the third pass on ``u_sts.g_group[5].lanes[55]/SI`` (DRT-1231)
   * - 3
     - 64 passes
     - 494 after the third pass, then 493 in every pass to the 64th

The pin access step of each attempt gave every pin an access point
(``#stdCellPinNoAp = 0``), so both pins had access points when routing
began. Both are scan inputs of flops in the STS correlator. The third
attempt, run in the same session after two that ended in an
error, left 493 violations that no later pass changed: 323 metal spacing,
85 end-of-line keep-out, 38 shorts (one of them on ``VDD``), 27 rechecks
and 20 more. The stage saved that database as if it had routed. It now
reads the router's report, keeps a database with violations apart as
``route_eco_failed.odb`` and stops (checked on this run's report, which it
refuses with 493).

Routed repair has now been tried three ways (rx-8: the whole die rerouted;
rx-9 and rx-10: extraction in the repair's session, then in its own; rx-12:
with the neighbours' nets freed) without a clean route. Slew at SS stays
open at rx-11's 21 pins, worst 126.0 ps, which is the best figure; what
limits it is the router's handling of a partial reroute on this die.
