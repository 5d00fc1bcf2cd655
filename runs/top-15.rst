=====================================================================
top-15: the top's clock groups rebalanced on global-route estimates
=====================================================================

``rbb_top`` from top-14's clock tree database (RTL of 418ad6b, rx-11's final
views and files), with the post-CTS and global route stages of commit
aada840, then detailed route, fill, SPEF and GDS, on 6 threads (final and
SPEF on 8). The clock stage itself was not run again: the move of its
balance procedures into ``flow/rbb_top/balance.tcl`` changes no command.
The comments of the global route stage were corrected after the run.

Cause
-----

In top-14 the top's registers came out later than the partitions on routed
wires, although every group had been balanced to within 6 ps at SS. Read
again on the global-route estimates before any change, the groups of top-14's
tree stood as follows (partition taps include the view's insertion delay).

.. code-block:: text

   clock: core_clk east, mean 734.6 ps at SS routed, ... partitions 698.5 ps
   clock: core_clk channel, mean 719.1 ps at SS routed, ...
   clock: core_clk u_rx0, mean 672.4 ps at SS routed, ...

The east group had been balanced to 679.8 ps with its 30 delay buffers at
one point. Legalized, they spread out, and the group read 714 ps at the end
of the clock stage and 734.6 ps on the routed estimates, while the partition
pins hardly moved.

Fix
---

The global route stage reads every tap and group's mean on the routed
estimates, takes delay buffers out of the register groups that come after
the latest partition (two from the east group, one from the channel group),
and adds delay buffers where a tap or group is early (one or two at most
taps). The post-CTS stage also splits the tree net that drove the notch
group's ADC leaf buffers over about 85 by 76 um: its seven loads beyond
80 um moved onto a repeater at (255.7, 172.1) um.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-14
     - top-15
   * - ``core_clk`` register mean at global route, SS
     - 744.5 ps
     - 710.5 ps
   * - port registers about the mean at global route, SS
     - -49.6 to +4.9 ps
     - -4.5 to +7.8 ps
   * - setup at global route after repair, SS
     - -32.41 ps
     - 0.00 ps
   * - hold at global route, SS and FF
     - +4.95, +6.25 ps
     - +23.36, +2.02 ps
   * - detailed route
     - 0 violations, 47 min (8 threads)
     - 0 violations, 52 min (6 threads)
   * - cells (buffers)
     - 35,520 (10,672)
     - 35,419 (10,571)

Sign-off checks
---------------

Run in four parts with ``-D partition=build/rbb_rx11`` (rx-11's files, on
which the top was built), without DRC:

.. code-block:: text

   OPEN  slack      setup/func/SS: -0.018501 ns, u_engine.state[4] to u_engine.boundary_start[25];
                    11 of 12559 endpoints miss, by 0.1273 ns in all
                    hold/func/FF: -0.008076 ns, adc_repeat[1][11] to adc_repeat[1][14]/SI; 12 endpoints
   OPEN  electrical slew: 3 pins over at every corner, worst clkgrp_core_clk_u_rx0_r14882/A 0.1489 ns
   PASS  clocks     port skew 5.0 ps at SS (core_clk), clock slew 31.6 ps at TT
   PASS  ir         VDD 1.73%, VSS 1.43%
   PASS  power      593.84 mW
   OPEN  levels     rbb_rx: build/signoff/rbb_rx.r11/report.json says FAIL

Lock, design, parasitics, corners, constrained, exceptions, sdc, size,
equiv, structure, placement, grid, LVS, macros, routing, crossings, gatesim,
rtl, bench and goals pass.

The setup miss into antenna 0 of top-14 (-37.5 ps, 31 endpoints) is gone.
The worst setup path is now inside the top: the engine's state decode into
the boundary start register, met on the global-route estimates. The FF hold
misses are scan inputs among the ADC repeat registers, where the notch net's
split put one more buffer in the clock path of some of them. The three slew
pins are the far loads of the last spine segment of ``core_clk``, about
169 um long, which top-14's route had taken on upper layers and this route
on lower ones (the global-route estimate read 139 to 144 ps in both runs).
The notch group's ADC leaf buffers, top-14's nine slew pins, are below
120 ps.

Own checks
----------

On the final netlists and SPEF of top-15 and rx-11:

.. list-table::
   :header-rows: 1

   * - Check
     - top-14
     - top-15
   * - flat setup at SS (func)
     - -65.3 ps, TNS -1,695.8 ps
     - -31.2 ps, TNS -260.7 ps (``lower_bnd_index[21]`` into antenna 0)
   * - flat hold at SS, TT and FF (func)
     - -14.1, -6.8, -5.2 ps
     - +16.1, +7.1, -8.1 ps
   * - flat hold at SS, TT and FF (shift)
     - -29.3, -9.1, -5.2 ps
     - +14.8, met, -8.1 ps
   * - port-register arrival (clock check)
     - 3 misses at SS, none at FF
     - none at SS, 1 at FF (antenna 0's inputs 51.3 ps against 44.5 ps)
   * - central channel cuts over 60%
     - 75.3%, 70.0%, 67.0%
     - 74.4%, 70.3%, 67.3%

At FF the notch group of ``core_clk``, which holds the upper chain's head
registers beside antenna 0, comes out late: its two repeaters along the spine
are wire-dominated and lose less delay from SS to FF than the SLVT trees of
the partitions.
