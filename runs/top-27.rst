==========================================================================
top-27: top-25 again from global route, with the ADC pin registers' margin
==========================================================================

``make top-handoff`` on top-25's clock-tree database, from the global-route
stage of fe9d56d, which gives the ADC pin registers the same 25 ps of extra
hold margin at global route as the repeat registers. RTL and partition files
as top-25.

.. code-block:: text

   hold: 25 ps more margin at 384 ADC pin and repeat registers
   global route: timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 29.02 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.02 ps
                 utilization: 36266 cells (11323 buffers), SLVT 14.2% of cells
   route:        [INFO DRT-0199]   Number of violations = 0.
   route_eco:    timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 3.54 ps   (extracted, before)
                 eco: setup round 1, 30 endpoints under 40 ps at ss, 235 cells swapped to SLVT
                 eco: hold, 1 endpoints under 5 ps, 1 cells swapped to RVT, 0 still under
                 timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 23.36 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.20 ps
                 eco: 0 hold endpoints and 1 slew pins left after the swaps
                 eco: slew, 55 drivers resized, 3 nets buffered halfway to their far loads, 3 refused
                 eco: 128 nets changed and routed again
                 eco: detailed route in 1 attempts      (5,125 -> 585 -> 343 -> 25 -> 0 violations)

The extra margin took the FF hold misses of top-25 away: after the threshold
swaps hold is +5.20 ps at FF and setup is met at SS. One pin over the slew
limit sent the repair down its resize path, whose detailed route of about
2,300 nets converged this time with 0 violations.

``make top-handoff`` then wrote the final database, GDS and SPEF (rc 0).
``scripts/flat_timing.tcl`` in func mode on top-27 and rx-15:

.. code-block:: text

   setup worst slack, func ss         -23.64 ps        >= 0           MISS
   setup total negative, func ss      -40.31 ps        0              MISS
   u_rx0/ctl_arg_q[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1496.17 1519.82  -23.64 (VIOLATED)
   u_rx0/ctl_op_q[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1494.21 1504.01   -9.80 (VIOLATED)
   u_rx0/ctl_data_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1494.88 1501.75   -6.87 (VIOLATED)
   hold worst slack, func ss          19.28 ps         ok
   func tt: setup +130.08 ps, hold +13.83 ps, 0 misses
   func ff: setup +171.92 ps, hold +5.13 ps, 0 misses

Flat setup at SS is worse than top-21's -5.4 ps, again on antenna 0's
``ctl_`` inputs from the merged band repeaters in the top region. Shift mode,
the clock check, the other own checks and the sign-off run were not run
before the session ended, so top-27 is not signed off.
