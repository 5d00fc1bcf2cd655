=================================================================
top-30: top-29 again from route_slew, held channel nets released
=================================================================

top-29's databases up to route_eco, with the route_slew of 4fac272 (now on
main), 8 threads. route_eco was run again first, because its content stamp
had been written before its script changed; it swapped thresholds only, as
in top-29. route_slew releases a held channel repeater net over the slew
limit for its halfway buffer and holds it again.

.. code-block:: text

   slew: 5 pins over 120 ps on route_eco's wires
   slew: 1 held nets released for the repair
   eco: slew, 10 drivers resized, 2 nets buffered halfway to their far loads, 0 refused
   eco: 138 cells beside the new and resized ones, 243 more nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   slew: after repair, on the extracted wires: no pin over the limit
   timing: ss setup WNS 0.00 ps, hold worst 22.18 ps; ff hold worst 6.59 ps

A first attempt on 4 threads, beside top-29's sign-off run, was killed for
memory after 9 minutes of detailed routing.

``scripts/flat_timing.tcl`` in func mode at SS on top-30 and rx-15: setup
+5.90 ps, hold +18.69 ps, 0 misses. ``scripts/clock_check.tcl`` at FF: the same two misses as top-29 (antenna 0
60.5 ps, antenna 7 45.6 ps against 44.5 ps). The other flat corners and
modes and the scan flush were not run on top-30.

``signoff run signoff/rbb_top.toml -j 14 -D top=<top-30 build folder>`` on
the configuration of 1bef432 (53 minutes, not recorded to runs/signoff.csv):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        setup/func/SS +13.67 ps, hold/func/FF +7.92 ps
   SIGNOFF PASS rbb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
