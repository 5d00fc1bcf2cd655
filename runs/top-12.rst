=====================================================================
top-12: channel repeaters on free ground, clock leaves of 10 sinks
=====================================================================

``rbb_top`` from placement onward on top-11's grid stage (its synthesis on
rx-7's final abstract, floorplan, pins, scan and grid with the doubled M7
straps), with the scripts of commit fabe1ec, on 8 threads, through detailed
route, final database, GDS and SPEF.

Changes against top-11
----------------------

- ``flow/rbb_top/channels.tcl`` (commit 602a8a1): a vertical leg over a
  partition counts as blocked, and a load that no one-bend route over free
  ground reaches takes the shortest path over a 3 um grid of free ground.
- ``flow/rbb_top/cts.tcl``: the tree builder's leaf clusters are held to 10
  sinks within 25 um. Its own choice (50 um) gave the ADC pin registers,
  which stand in columns along the notch edge, leaf nets of up to 30
  registers over 50 um (top-10: 70.6 ps of clock slew at TT against 60 ps).
  A first start with the diameter alone made 160 leaf clusters of about 30
  sinks in the top region's group (against 527) and was stopped; with both
  limits the group has 512 leaf buffers and the notch group 25.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-11
     - top-12
   * - placement, channel step
     - 19 nets, 64 resizer buffers off, 78 repeaters
     - 20 nets, 68 resizer buffers off, 18 loads rerouted, 89 repeaters
   * - tree, ``core_clk`` at SS (estimate)
     - 682.9 ps mean, port registers -3.5 to +5.1 ps
     - 686.0 ps mean, port registers -3.2 to +4.1 ps
   * - hold buffers after the tree
     - 697
     - 933
   * - global route
     - no overflow, 8.83%
     - no overflow, 8.84%, 510,440 um
   * - after repair, setup and hold (estimate)
     - met at SS (+0.06 ps), hold +14.99 ps SS, +3.13 ps FF
     - met at SS, hold +16.46 ps SS, +5.42 ps FF
   * - port registers about the mean at SS (estimate)
     - -4.8 to +7.8 ps
     - -2.3 to +7.3 ps (``core_clk``)
   * - detailed route
     - stopped by the landing
     - 0 violations (10,066 / 1,553 / 1,034 / 24 / 5 / 5 / 0), about
       115 minutes, peak 19.0 GB
   * - cells
     - 35,265, SLVT 11.7%
     - 35,169 (10,319 buffers), SLVT 11.9%

Own checks on the final database
--------------------------------

Flat timing and the clock check read top-12's final netlist and SPEF with
rx-7's (the partition it was built on).

.. list-table::
   :header-rows: 1

   * - Check
     - top-10
     - top-12
   * - ``scripts/clock_check.tcl`` at SS
     - 3 misses; partitions 26 to 115 ps before the top's registers
     - no miss; partition means 646.1 (antenna 0) to 674.3 ps (antenna 4)
       against the top's 672.6 ps
   * - ``scripts/flat_timing.tcl``, func at SS
     - setup -68.9 ps, hold -22.2 ps
     - setup -37.6 ps (TNS -547.4 ps) on ``bnd_index`` and ``ctl_data``
       into antenna 0; hold +7.6 ps
   * - ``scripts/channel_cuts.tcl`` (routed wires)
     - 75.3%, 69.3%, 68.4% (3 misses)
     - 73.7%, 69.6%, 68.6% (3 misses)
   * - ``scripts/floorplan_check.tcl``
     - no miss, region 44.30% routed
     - no miss, region 43.91% routed

The worst cut, between antennas 1 and 2, was taken apart on the global-route
guides of this run (329 nets): about 150 belong to the ADC distribution
(input buffers to the ADC pin registers, the pin and repeat registers and
their scan links, and the samples of antennas 2 and 4), 50 to the upper
report chain between antennas 1 and 2, about 80 to the configuration and
boundary buses of antennas 0 and 1, and about 30 to antenna 7's report
chain and the upper chain's head. Part of the ADC pin and repeat registers
stand in a group in the middle of the channel (142 ``adc_clk`` sinks about
x = 364 um), east of this cut: 24 ADC inputs that enter on the notch's top
edge (``adc_sample[72]`` at x = 146.5 um, for one) cross it to reach their
pin registers there.

Sign-off checks
---------------

``signoff run signoff/rbb_top.toml -D partition=build/rbb_rx7`` in three
parts, each with ``--only`` and its own ``--out``, on 3 jobs each, DRC and
the RTL-level testbench checks (bench, coverage, mutants) left out:

.. code-block:: text

   part 1  lock design parasitics corners constrained exceptions sdc: pass
           slack, electrical, clocks: open
   part 2  placement grid lvs macros: pass; antenna: not applicable;
           routing: still running when this record was written
   part 3  size structure equiv crossings power gatesim rtl: pass
           ir: fails only on its pending row (removed); levels: open

.. list-table::
   :header-rows: 1

   * - Check
     - top-10
     - top-12
   * - slack, setup at SS
     - -39.15 ps on ``lower_ctl_data[3]`` into antenna 0, 30 endpoints
     - -5.70 ps on ``lower_ctl_data[9]`` into antenna 0, 4 of 12,559
       endpoints, -15.8 ps in all
   * - slack, hold
     - met at every corner
     - -21.11 ps at FF, ``adc_pin[1][10]`` to ``adc_repeat[1][10]``, 16
       endpoints; -10.04 ps at TT, 3 endpoints; met at SS
   * - clocks
     - clock slew 70.6 ps at TT on 36 ADC pin registers
     - clock slew 72.1 ps at TT on 32 ADC pin registers; port skew passes
   * - electrical
     - slew on 16 pins at SS, worst 500.9 ps (repeater chains across the
       lower band)
     - slew on 9 pins at SS, worst 133.4 ps at
       ``clkbuf_leaf_23_clkgrp_adc_clk_notch_net4731/A``
   * - ir
     - 2.91% VDD, 2.59% VSS
     - 1.76% VDD (at ``u_rx5``), 1.51% VSS, against 2%
   * - power
     - 587.8 mW
     - 586.3 mW (each partition at 70.37 mW from rx-7's run)
   * - lvs, macros
     - pass
     - pass

What the misses come from
-------------------------

- Clock slew at TT: the ADC pin register ``adc_pin[1][81]`` hangs on a
  leaf net of 23 registers spanning 50 um along the notch's east edge. The
  tree builder's clusters kept to 10 sinks; the clock stage's own
  port-register step then moved registers more than 15 ps from the mean to
  the nearest-in-time leaf within 50 um, with no cap on its sinks. From
  commit 3fd6de8 it reaches 15 um and only leaves with fewer than 12 sinks.
- Slew on the leaf buffers' inputs: ``clkbuf_1_1_0`` of the notch group, a
  BUFx12 at (178.9, 185.2) um, drives 15 leaf buffers spread over about 85
  by 76 um; those at the far corner read 133 ps at SS.
- The partitions late at FF: the balance is struck at SS with delay
  buffers, 101 of them RVT, 6 LVT and 5 SLVT, against the partitions' SLVT
  trees. At SS the top's registers average 672.6 ps and antenna 0's 646.1
  ps; at FF 384.4 and 453.0 ps. The clock stage uses SLVT delay cells from
  commit 3fd6de8. The hold misses at FF and TT between the ADC groups are
  likely to shift with the same change, since the groups took different
  numbers of RVT delay buffers (notch 7, channel 5, east none).
- Setup into antenna 0, flat: the launching register ``lower_bnd_index[18]``
  is clocked at 713.0 ps and antenna 0's capturing register at 616.6 ps;
  the data take 13 repeaters (620 ps) from the top region and five buffers
  inside the partition (164 ps), four of them hold buffers on its input.

Layout
------

``doc/images/rbb_top_final.png`` (``flow/common/image.tcl`` on this run's
final database) until commit 1db61ae; later commits show run top-14 there.
