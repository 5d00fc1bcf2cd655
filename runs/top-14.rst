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

Sign-off checks
---------------

``signoff run signoff/rbb_top.toml -D partition=build/rbb_rx11`` in four
parts, ``--only`` each with its own folder, on a copy of rx-11's files.
DRC was not run, and the RTL-level coverage and mutant draws come from the
runs on the RTL of 418ad6b.

.. code-block:: text

   PASS  lock design parasitics corners constrained exceptions sdc
   PASS  size equiv structure grid placement lvs macros routing
   PASS  crossings gatesim power rtl bench goals
   PASS  ir           drop/VDD 1.7307 % (at most 2), drop/VSS 1.4307 %
   PASS  clocks       (16 of 17; failed only on its pending row, since removed)
   OPEN  slack        setup/func/SS: -0.037518 ns, lower_ctl_data[26]$_DFF_P_/QN to u_rx0/ctl_data[26];
                      31 of 12559 endpoints miss; hold/func/SS -0.003697 ns (6), hold/func/FF -0.005199 ns (1)
   OPEN  electrical   slew: 9 pins over at every corner, worst clkbuf_leaf_22_clkgrp_adc_clk_notch_net4832/A
                      0.1401 ns at FF
   OPEN  levels       the rbb_rx run says FAIL (rx-11)
   figures: power_mw=593.87 setup_slack_ns=-0.037518 hold_slack_ns=-0.005199

``clocks`` passes for the first time at the top: clock slew at TT is
31.8 ps (top-12: 72.1 ps on 32 ADC pin registers) and port skew 8.5 ps at
SS. The first ``ir`` part stopped on a feed point that no longer lay on a
VSS strap (``power.sources: ['M9', 248.56, 42.0] lies on no wire of VSS``),
since the outline had grown: ``scripts/bump_sources.tcl`` wrote the points
again from this run's final database, and the check then passed with
1.73% on VDD and 1.43% on VSS (top-12: 1.76% and 1.51%). ``goals`` needs the
bench in the same run and passed beside it.

Own checks
----------

On the final netlists and SPEF of top-14 and rx-11:

.. list-table::
   :header-rows: 1

   * - Check
     - top-14
     - top-12 with rx-7
   * - flat setup, func SS / TT / FF
     - -65.34 / +143.93 / +182.58 ps
     - -37.64 / +97.05 / +139.45 ps
   * - flat hold, func SS / TT / FF
     - -14.09 / -6.84 / -5.20 ps
     - +7.56 / -10.04 / -21.11 ps
   * - flat hold, shift SS / TT / FF
     - -29.31 / -9.11 / -5.20 ps
     - +7.56 / -10.04 / -21.11 ps
   * - clock check SS / FF
     - 3 misses / none
     - none / 2 misses
   * - channel cuts, worst three
     - 75.3%, 70.0%, 67.0%
     - 73.7%, 69.6%, 68.6%
   * - ``scripts/ir_split.tcl``, top at default activity
     - 3.27% VDD, 2.71% VSS
     - 3.16% VDD, 2.75% VSS
   * - ``scripts/scan_shift_check.py``, top with the partition
     - 60 chains, 81,033 scan flops, all through
     - 80,937 (top-8)
   * - ``scripts/adc_depth_check.py``, final netlists
     - 1 miss (``adc_sample[89]`` also reaches a scan output)
     - not recorded

The clock check at SS finds the top registers beside antenna 0's inputs at
708.1 ps against the partition's 654.0 ps, the lateness seen at global
route. At FF the SLVT delay cells keep the balance that top-12 lost.
