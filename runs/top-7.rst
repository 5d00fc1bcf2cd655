=====================================================
top-7: two chain head repeaters, stopped at global route
=====================================================

``rbb_top`` from the RTL of commit e9b23b7, in which the upper report chain
has two head repeaters (``upper_rpt_mid_*`` halfway along the upper band and
``upper_rpt_*`` at antenna 0), on interim views of run rx-6 written from its
global-route database. Stages to placement ran on 4 threads. The run was
ended by a stop of the machine during the repair at global route.

Floorplan and placement
-----------------------

* 27,342 instances at synthesis (27,333 standard cells and 9 macros),
  outline 732.24 x 366.12 um; the region is 63.7 x 160.9 um, 39.81% at the
  start and 41.79% placed; ``scripts/floorplan_check.tcl``: 0 misses.
* One tie cell for each constant partition pin (84 TIELO), so that
  ``bnd_index[2:0]`` no longer runs from one cell across the die.
* The head repeaters are held during global placement, at the band's
  midpoint and 4 um outside antenna 0's ``rpt_in`` pins.
* Placement WNS -1.19 ps (the ``sts_ready`` output). Earlier trials of the
  chain head on the same floorplan: one repeater at antenna 0 missed by
  123.5 ps, and its reset net by 81.55 ps until the far repeater's valid lost
  its reset (commit e9b23b7).

Clock tree
----------

.. code-block:: text

   core_clk: 5,143 registers, mean 829.6 ps (764 to 1,090 ps) at SS
   core_clk port registers: -64.4 to +56.9 ps about the mean (SS)
   adc_clk port registers:  -79.1 to +58.9 ps about the mean

After the tree the worst setup path was -65.36 ps at SS, from input ports
into ``u_result.skid_data`` (``res_tdata``): the capturing register was
clocked at 806 ps against the 877 ps that the input budget counts from. 3,802
hold buffers were added.

Global route
------------

No overflow; 8.88% of all tracks used, 546,127 um of wire. On global-route
parasitics and before repair: SS WNS -236 ps, TNS -42,654 ps; hold -76 ps
(SS) and -125 ps (FF). ``repair_design`` with a 30 ps slew margin on the
global-route estimates rerouted each net as it changed and had not ended
after more than 30 minutes when the machine stopped.
