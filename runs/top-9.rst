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

Detailed route and final database
---------------------------------

Detailed route on 8 threads ended with no violation after 115 minutes (peak
17.4 GB); the passes left 10,056, 1,496, 1,274, 38, 3, 1 and 0 violations.
The final stage, extraction and GDS then ran outside ``make``, because the
rebuild of run top-10 had already replaced the databases upstream of the
route. Final database: 35,749 cells (10,773 buffers), SLVT 14.6%, the top
region at 41.94% at the start and 44.34% routed; ``scripts/floorplan_check.tcl``
has no miss.

Like top-8, this top was routed on the partition's placement-stage abstract
(its ``rbb_rx`` master comes from top-8's placed database), so the strip
along each partition's edge that top-8's sign-off run found in its shorts
and DRC markers is open to top wires here too. No sign-off run was made on
top-9.

Flat timing and the clock on routed wires
-----------------------------------------

``scripts/flat_timing.tcl`` on the final netlists and SPEF of rx-7 and this
run:

.. code-block:: text

   func  ss  setup -108.99 ps          hold -23.10 ps (sof, TNS -37.7 ps)
   func  tt  setup -70.59 ps           hold +8.42 ps
   func  ff  setup -48.73 ps           hold +1.49 ps
   shift ss  setup +145.96 ps          hold -27.99 ps (u_cordic.step_select[12] SI, TNS -83.9 ps)
   shift tt  setup +226.82 ps          hold +8.16 ps
   shift ff  setup +271.38 ps          hold +1.49 ps

The setup misses at TT and FF are the STS inputs alone (``beat_word[6]``,
``[7]`` and ``[9]``): their wire delay round antenna 4 does not shrink with
the corner. Against top-8 (hold -98 to -139 ps at every corner, 2,016
endpoints at FF) hold is met at TT and FF in both modes.

``scripts/clock_check.tcl``: at FF every partition port has its two sides
within 44.5 ps; at SS four ports miss, the inputs of antennas 0, 1 and 7 and
the outputs of antenna 1, by up to -83.0 ps (top-8: 11 misses, up to
-122.7 ps). Extracted, the spine is faster than the M5 estimate it was
balanced on, and the more so the longer it runs: the partitions' registers
at SS average 652 to 737 ps against the top's 765.7 ps, and antenna 0's
``core_clk`` pin sits at 430.7 ps against 538.0 ps estimated after the tree,
antenna 4's about 44 ps earlier than estimated. The groups behind delay
buffers, whose latency is in cells, kept theirs.

``scripts/channel_cuts.tcl`` on the final database: three cuts over 60% of
the M4 and M6 tracks (antennas 1-2 73.7%, 2-3 70.3%, 7-6 67.0%), where top-8
had none over 58.4%; the clock spines, taps and the channel groups' trees
now run along the channel.

The picture of this run, routed and without the supply grid
(``flow/common/image.tcl`` with ``RBB_STAGE=final``), is
``doc/images/rbb_top_final.png`` as of commit 097db84; later runs have
replaced that file.
