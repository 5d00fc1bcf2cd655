=====================================================================
top-28: band repeaters clocked early, on top-25's placement (stopped)
=====================================================================

Branch ``band-skew`` (f209819, then 116cdff), on top-25's placement, from the
clock stage, 8 threads. The 83 band repeater registers (``lower_ctl_*``,
``lower_bnd_*``) form a clock group of their own, balanced 50 ps before the
other groups, so that the paths to antenna 0, which missed flat setup by
23.6 ps in top-27, gain that margin. The slew repair of route_eco moved to a
stage of its own after it (``route_slew``).

.. code-block:: text

   clock: core_clk bands, mean 632.9 ps at SS against 630.1 ps, 30 delay buffers     (clock stage)
   clock: core_clk east,  mean 679.8 ps at SS against 680.1 ps, 30 delay buffers
   global route: ss setup WNS 0.00 ps, hold worst 28.20 ps; ff hold worst 10.13 ps
   route:        [INFO DRT-0199]   Number of violations = 0.

The first route_eco went down its buffer path for one slew pin: 56 drivers
resized at 96 ps, four nets buffered, one hold buffer, 2,199 neighbour nets
freed in the top region. Its detailed route ended with 3,017 violations
(1,228 shorts, 1,171 end-of-line keep-outs), most of them in the top region
around (700, 100) um. route_eco now leaves a slew pin alone to route_slew.
Run again, route_eco swapped thresholds only (setup met at SS, hold +4.76 ps
at FF), and route_slew resized four drivers and buffered one net, freeing 43
neighbour nets, but its detailed route stayed at 86 violations (78 metal
spacing) over its last four passes, spread over the die. The stage kept that
database apart and stopped. The run was not taken further, since top-29 with
the same clock change had routed clean by then.
