=========================================================
top-9: the top's clock distributed along the channels
=========================================================

``rbb_top`` from the placed database of run top-8 (RTL of commit e9b23b7),
with the clock-tree stage of commit bb2fadc and the later stages unchanged,
on the views of rx-7's final database. The tree and the repair after it ran
on 4 threads, global route on 4 and detailed route on 8.

Why
---

Run top-8's tree came out about 190 ps slower on global-route estimates than
on the placement estimates it was built against. Its long clock nets were
routed at twice their half-perimeter: a net from a buffer east of antenna 5
to one west of it (130 um apart) ran 300 um, half on M4 and half on M5,
around the partition. No horizontal wire can cross a partition (it takes M2
to M6, and the grid takes M8), and the tool had placed the root of each
tree at the centre of its sinks, among the partitions of the lower band.

The extracted clock nets of top-8 read 19 to 20 ohm/um and 0.15 fF/um, the
values of M4 and M5 that the tree was estimated with: the time was lost in
length, not in the layer.

Clock distribution
------------------

``flow/rbb_top/cts.tcl`` now places a spine per clock along the central
channel, a tap beside each partition clock pin, and three groups of the
top's registers, each with its own tree, and balances them at SS (see the
plan, *Top clock tree*).

.. code-block:: text

   core_clk spine of 7 repeaters over 647 um; adc_clk spine of 6 over 518 um
   core_clk taps and groups -7.2 to +6.3 ps about 773.9 ps, 79 delay buffers
   adc_clk  taps and groups -6.9 to +6.5 ps about 529.3 ps

Three tool behaviours were met on the way. The tree builder skips a net
whose driver is one of its own buffer masters (``CTS-0105``), so the group
buffers are BUFx12f. It moves a group buffer to the centre of the group's
sinks, which for the notch group lies outside the core, so the buffers are
put back. ``insert_buffer`` after an ``odb`` connection needs the estimate
refreshed first (``EST-0104``).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS TNS
     - FF hold
     - ``core_clk`` register mean, SS
   * - after the tree, before repair
     - -97.14 ps
     - -4,814.2 ps
     - -80.49 ps
     - 792.0 ps (placement estimate)
   * - after the tree, repaired
     - -28.89 ps
     - -199.5 ps
     - +7.32 ps
     -
   * - global route, before repair
     - -262.06 ps
     - -8,669.1 ps
     - +0.12 ps
     -
   * - global route, repaired
     - -194.71 ps
     - -2,109.8 ps
     - +8.96 ps
     - 792.0 ps (global-route estimate)

Top-8 for comparison: -44.40 ps and 4,125 hold buffers after the tree,
-250.04 ps and -110.04 ps of hold at global route, with the register mean
moving from 829 to 1,020 ps. Here the repair after the tree needed 957 hold
buffers, and global route left no overflow (8.30% of tracks, 513,635 um).

Left at global route
--------------------

The worst setup paths are the STS inputs into ``u_chip_feed.beat_word``
(-194.7 ps, 5 endpoints), the configuration arguments into antenna 0
(``u_rx0/ctl_arg``, -54 ps) and the ADC reset pin into its synchronizers
(a max-delay constraint, -122.6 ps). The STS path is the same kind of
detour in data: the pins stand on the north edge above antenna 4's west half
(x = 563 um), and the repair placed a repeater in the channel west of
antenna 4 and the next one in the top region, 130 um east across the
partition. One stage of that chain reads 259 ps on the global-route
estimate against 96 ps on placement.
