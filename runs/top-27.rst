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

Not run at the time of this record: the final database, GDS and SPEF were
being written, and no sign-off run, flat timing or other own check has been
made on top-27. The slacks above are the repair's own, on the wires extracted
before its resizes.
