=========================================================
top-11: channel repeaters, clock nets estimated as such
=========================================================

``rbb_top`` from the placed stages of top-10 (its synthesis, floorplan,
pins and scan), on rx-7's views, with the scripts of commit d8fc51f. The
power grid stage and everything after it ran again on 8 threads.

Changes
-------

- ``flow/rbb_top/channels.tcl``: every data net with a load that no
  one-bend route reaches loses the resizer's buffer chain and gets
  repeaters along a route through the central channel (see the
  specification, "Long nets across a band"). Placement, the repair after
  the tree and the repair after global route each call it once their cells
  are legal.
- ``flow/rbb_top/cts.tcl``: the nets of the spine, taps, groups and delay
  buffers are marked as clock nets as they are made, so that they are
  estimated with the clock wire (M5, 19 ohm/um) and not the platform's
  signal wire (32 ohm/um). Top-10's final database, on placement estimates,
  puts antenna 0's clock pin at 449.1 ps with the clock wire and 612.7 ps
  with the platform's clock wire; extracted, it reads 422.8 ps, and the
  tree had balanced it at about 553 ps.
- ``flow/rbb_top/pdn.tcl``: M7 straps of 1.088 um in pairs every 5.4 um.

A first attempt ran the channel step before legalisation: the resizer's
new buffers still stood on the partitions and 831 nets read as crossing,
so the step now runs after ``detailed_placement``.

Results to global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-10
     - top-11
   * - placement, channel step
     -
     - 19 nets crossed, 64 resizer buffers taken off, 78 repeaters on 16 loads
   * - tree, ``core_clk`` at SS (estimate)
     - 786.3 ps mean, port registers -19.7 to +5.2 ps
     - 682.9 ps mean, port registers -3.5 to +5.1 ps
   * - hold buffers after the tree
     - 976
     - 697
   * - global route
     - no overflow, 8.48%
     - no overflow, 8.83%, 510,154 um
   * - after repair, setup at SS
     - -174.91 ps (ADC reset), -51.98 ps on ``core_clk``
     - met (+0.06 ps at ``u_rx0/ctl_op[3]``); ADC reset +299.0 ps
   * - after repair, hold
     - +3.23 ps SS, +2.88 ps FF
     - +14.99 ps SS, +3.13 ps FF
   * - port registers about the mean at SS (estimate)
     - -45.5 to +6.8 ps
     - -4.8 to +7.8 ps
   * - cells
     - 35,739 (10,780 buffers), SLVT 14.2%
     - 35,265 (10,306 buffers), SLVT 11.7%

Weakness found
--------------

Five of the new repeaters drive a leg over a partition, where the route
was meant to take M7. Global route takes them round through the channels
on M2 and M3 instead (the net from ``channel_place4690`` at the central
channel to ``channel_place4689`` at the south margin has 65 um of M2 and
198 um of M3 in its guides), so their inputs read 247 to 588 ps of slew on
the global-route estimate. Commit 602a8a1 counts a vertical leg over a
partition as blocked and routes such a load over free ground on a 3 um grid.
The placement stage of this run, repeated with it outside the flow, rebuilt
20 nets with 89 repeaters, and none of them was among the slew misses of the
placement estimate.

The detailed route was running when this record was written.
