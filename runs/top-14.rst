============================================================
top-14: rbb_top on rx-11, with SLVT delay cells in the tree
============================================================

``rbb_top`` from synthesis on the RTL of commit 418ad6b and rx-11's final
views, with the stage scripts of commit dd59fdd, on 8 threads. It is the
first run of the clock stage's changes of commit 3fd6de8: SLVT delay
buffers (BUFx2, BUFx3 and BUFx4), at most 80 per group, and port registers
moved only to leaves within 15 um that have fewer than 12 sinks.

Clock tree
----------

Every group and partition tap was balanced at SS on placement estimates to
within 6 ps of the partitions' 677.3 ps (``core_clk``) and 454.5 ps
(``adc_clk``). The east group, which holds the top region, took a chain of
30 delay buffers. Of the ADC pin registers, the port-register step moved
some onto nearer leaves and left others where they were, for want of a
leaf within 15 um with room.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - Hold (SS / FF)
     - ``core_clk`` register mean at SS
   * - after the tree and its repair
     - -6.95 ps
     - +12.37 / +9.54 ps
     - 712.0 ps (664.8 to 718.0)
   * - global route, after repair
     - -32.41 ps (TNS -358.2 ps)
     - +4.95 / +6.25 ps
     - 744.5 ps (694.5 to 751.0)

Global route has no overflow (9.07% of the tracks in use). The worst ten
setup endpoints are all on antenna 0's configuration inputs (``ctl_arg``,
``ctl_op``, ``ctl_data``). On the worst of them the band repeater
``lower_ctl_arg[10]`` is clocked at 799.1 ps (OCV included) through the east
group's delay chain and tree, 162 ps of it below the group buffer, against
453.5 ps at antenna 0's clock pin, and its data takes 590 ps over about
600 um and 14 buffers to the pin:

.. code-block:: text

   clkgrp_core_clk_east4873/A                621.6 ps
   lower_ctl_arg[10]$_DFF_P_/CLK             799.1 ps
   u_rx0/ctl_arg[10] (rbb_rx)               1389.7 ps   data arrival
   u_rx0/core_clk (rbb_rx)                  1343.8 ps   capture, next edge
   slack (VIOLATED)                          -32.4 ps

The top's registers drift later from the tree's estimate to global route:
the east group stood at 679.8 ps when the tree was built, and all 5,143
registers average 712.0 ps after the tree's repair and 744.5 ps at global
route. top-12 met setup after the repair at global route, with -5.7 ps
left at sign-off on the same bus.

Detailed route and final files
------------------------------

.. code-block:: text

   pass    0       1      2      3    4   5   6
   DRVs    10,041  1,656  1,300  44   1   1   0     47 minutes, peak 17.1 GB

The final database has 35,520 cells (10,672 buffers), SLVT 14.3%, and the
final stage wrote the GDS (with rx-11's GDS in each partition cell) and the
SPEF of every corner. ``doc/images/rbb_top_final.png`` shows this run.
