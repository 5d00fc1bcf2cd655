==================================================
rx-13: slew repaired last in the global route stage
==================================================

rx-11 ended with 21 pins over 120 ps of slew at SS, 20 of them loads of one
BUFx2 net, and the routed repair of rx-8 to rx-12 never gave a clean route.
The global route log of rx-11 showed the cause before any detailed routing:
the stage repaired slew first, then setup (removing 8 buffers) and hold
(79 buffers), and ended with 22 pins over 120 ps on its own estimates, worst
145.3 ps. The routed wires kept all of them.

rx-13 restarted from rx-11's clock tree database on 8 threads, with the
scripts of commit 165fd24 and one change in the global route stage: a second
``repair_design -slew_margin 30`` as its last repair.

.. code-block:: text

   rx-11  repair_timing: Removed 8 buffers. Resized 155 instances.
          end of stage: 22 pins over 120 ps, worst _85835_/A2 145.34 ps
   rx-13  second repair_design: Found 73 slew violations (84 ps aim),
          Inserted 117 buffers in 65 nets, Resized 13 instances
          end of stage: no pin over 120 ps

The second repair's buffers landed on the STS correlator's lag paths, and
setup on the global-route estimates fell from -0.22 ps (rx-11) to
-16.06 ps (TNS -327.4 ps), against the +11 ps that rx-11 gained between
these estimates and sign-off. Detailed routing was stopped in its first
pass, since a partition 5 ps short of setup was the likely outcome. rx-14
keeps the buffers that fix slew out of reach of the setup repair instead.
