=====================================================================
top-24: channel cut trial to global route (branch channel-cuts-trial)
=====================================================================

A trial of the central channel's cut demand, run to global route beside
top-23 on 3 threads, from the synthesis of fdf6d1d (band repeaters kept) and
rx-15's views. Its scripts are kept on the branch ``channel-cuts-trial``
(24c97a3) and are not in the main flow, because top-23 was built without
them.

Breakdown of top-21
-------------------

On top-21's routed wires, about 70 of the 331 nets at the worst cut
(antennas 1-2) are ADC buses of antennas 5, 6 and 7 that did not need to be
there, and another 70 are those of antennas 2, 3 and 4. The ADC repeat
registers of antennas 5 to 7 stood in the central channel, and antenna 3's
pin registers about 250 um east of its pins, because nothing held them. The
report chain hops (about 50 nets a cut) and the chain heads (about 30) also
run in the channel.

.. list-table:: Nets at each cut of top-21 (routed)
   :header-rows: 1

   * - Nets
     - 1-2
     - 7-6
     - 2-3
   * - ADC buses that must cross
     - 69
     - 48
     - 47
   * - ADC buses of antennas 5 to 7
     - 71
     - 29
     - 54
   * - report chain hops and heads
     - 79
     - 100
     - 96
   * - ``ctl_``, ``bnd_``, ``sts_`` (one merged set)
     - 81
     - 85
     - 84
   * - measured total
     - 331 (75.7%)
     - 297 (68.0%)
     - 309 (70.7%)

Changes of the trial
--------------------

- ADC pins: antennas 0 and 1 on the notch's top edge below their own ports,
  antennas 2 to 7 on the notch's right edge.
- ADC registers held during global placement, found by tracing from the ports
  and partition pins: those of antennas 0 and 1 beside their pins, the others'
  pin registers at the foot of the right edge and their repeat registers in
  the south margin below the gaps between the lower partitions.
- Each report chain hop buffered twice in its gap between partitions, at
  least 4 um outside the central channel.
- The band repeaters in the top region.

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-21 (guides)
     - trial (guides)
   * - cut 1-2
     - 78.9%
     - 30.0%
   * - cut 7-6
     - 68.6%
     - 51.9%
   * - cut 2-3
     - 71.4%
     - 53.5%
   * - cut 3-4
     - 56.8%
     - 53.1%
   * - overflow
     - 0
     - 0
   * - setup at SS after repair
     - 0.00 ps
     - 0.00 ps
   * - hold after repair, SS and FF
     - +26.42, +10.06 ps
     - +24.27, +10.03 ps
   * - cells (buffers), SLVT share
     - 35,972 (11,124), 13.6%
     - 38,227 (13,026), 11.5%

No ADC net crosses a cut at the trial's global route. Cut counts come from
``RBB_SOURCE=guides scripts/channel_cuts.tcl`` on the global-route database.

Detailed route
--------------

The trial's global-route database was then routed on 6 threads (52 minutes),
with the -o flags of make holding the earlier stages:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

   central channel: y 188.88 to 200.88 um, 8 cuts, counting wires
   cut                          x (um)    M2    M4    M6    nets   share result
   antennas 1 and 2             277.99    70    46     7     123   28.1% ok
   antennas 7 and 6             392.61    94    86    46     226   51.7% ok
   antennas 2 and 3             417.28   100    89    38     227   51.9% ok
   antennas 6 and 5             531.91    98    78    33     209   47.8% ok
   antennas 3 and 4             556.58    95    94    38     227   51.9% ok
   antenna 5 and top region     671.22    60    75    22     157   35.9% ok
   channel_cuts: 0 misses

So on routed wires every cut stays under 60% (worst 51.9%), with the band
repeaters kept apart. The thread count is not the flow's 8, so this routing is
not one that the flow repeats.

Open
----

Neither route_eco, extraction, flat timing, the clock check nor sign-off
ran on the trial. With both band repeaters in the top region, antenna 0's
``ctl_`` inputs stay about 600 um from their register, as in top-21 (+15.5 ps
on the partition's model at global route), while top-23 holds the upper band's
repeaters halfway along their band for flat timing. Held there, the upper band's
feed from the top region and its run to the band's east end both use the
channel, which the trial's cut figures do not include. The two changes need a
floorplan in which the lower band's bus leaves the central channel (for
example through the south margin and the gaps) before they can be combined.
Two ``channels.tcl`` repeaters on a scan link read 151 and 121 ps of slew
against 120 ps at the trial's global route.
