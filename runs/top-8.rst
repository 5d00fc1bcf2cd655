=============================================================
top-8: the top through detailed route on the frozen chain RTL
=============================================================

``rbb_top`` from the RTL of commit e9b23b7 and the flow of commits d5d8a3f to
81674e9, on views of run rx-7: placement on views of the placed partition,
the clock tree and everything after it on views written from rx-7's global
route. Stages up to global route ran on 4 threads, global and detailed
route on 8.

Floorplan and placement are those of top-7, and repeat it exactly: 27,342
instances at synthesis, the region 63.70 x 160.92 um at 39.8%, placement
WNS -1.19 ps at ``sts_ready``.

Port registers
--------------

The new step after the tree moved each core port register more than 15 ps
from the mean onto the nearest leaf within 50 um that arrives near the mean
(``flow/rbb_top/cts.tcl``). The ADC pin registers along the notch found no
such leaf and stayed.

.. code-block:: text

   before: core_clk 109 port registers from -64.4 to +56.9 ps (top-7)
   after:  core_clk 109 port registers from  -6.2 to +36.4 ps about the mean (SS)
           adc_clk  196 port registers from -35.5 to +60.1 ps about the mean (SS)

Repair after the tree
---------------------

The first try of the post-tree stage lost 290 ps. Setup repair removed 90
repeaters from the configuration nets to the partitions (``ctl_arg``,
``ctl_op``), whose transitions then reached 1.5 ns:

.. code-block:: text

   Iter | Removed Buffers | Resized |   WNS    | Worst
      0 |               0 |       0 |  -80.597 | u_chip_feed.beat$_SDFF_PN0_/D
    386 |              90 |      95 | -349.646 | u_rx0/ctl_arg[14]

With ``-skip_buffer_removal`` the same repair ended at -17.2 ps, and after
4,125 hold buffers and legalization the stage read -44.40 ps at SS and
+7.03 ps hold at FF. The worst path runs from ``res_tready`` into
``u_result.skid_data``: the input budget counts from a launch clock of
878.7 ps (late) against a capture clock of 802.5 ps (early), so 5% OCV on
the top's long tree takes 76 ps of the cycle.

Global route
------------

No overflow on any layer (8.94% of all tracks, 550,226 um). Two tool
problems were met and fixed in ``flow/rbb_top/global_route.tcl``:

* ``repair_design`` on placement estimates ahead of
  ``global_route -start_incremental`` left its new nets unknown to the
  router, and ``detailed_placement`` then crashed in
  ``GlobalRouter::addDirtyNet``. The incremental route now starts first.
* Hold repair on global-route estimates had not ended after 56 minutes on
  2,411 endpoints, each change rerouting its nets. Hold is now repaired on
  placement estimates, and setup on the global-route ones.

The global-route estimates show a much slower clock tree than placement
estimates did. The top's registers move from a mean of 829 to 1,020 ps at
SS, single tree stages driving long wires take up to 184 ps (``wire4708``)
and 194 ps (``clkbuf_2_3_0_adc_clk_regs``), and hold at FF reads -110 ps on
scan links between branches. The tree was built against M5's resistance,
while the router puts these wires on layers that the estimate makes several
times slower.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - SS TNS
     - FF hold
   * - after the tree
     - -44.40 ps
     - -543.7 ps
     - +7.03 ps
   * - global route, before repair
     - -277.05 ps
     - -34,253.9 ps
     - -104.80 ps
   * - global route, after repair
     - -250.04 ps
     - -7,260.6 ps
     - -110.04 ps

The worst setup path after repair is ``sts_chips[6]`` into
``u_chip_feed.beat_word``, an input that crosses the die through six
repeaters (one stage of 289 ps at the global-route estimate).

Detailed route
--------------

Detailed route on 8 threads, beside the partition's sign-off run, ended
with no violation after 114 minutes (peak 17.9 GB). The passes left 10,755,
1,640, 1,236, 39, 11, 11 and 0 violations; the first two took 53 and 48
minutes.

Final database and flat timing
------------------------------

The first final stage stopped on ``DPL-0050`` (no RVT filler): repair had
swapped cells to RVT and SLVT, and the top's fill list held only LVT fillers.
With the partition's list of every flavour it ran: 38,997 cells (14,046
buffers), SLVT 13.2%, the region at 41.94% at the start and 45.95% routed,
and ``scripts/floorplan_check.tcl`` found no miss.

``scripts/flat_timing.tcl`` on the final netlists and SPEF of this run and
rx-7, in the functional mode:

.. code-block:: text

   setup worst slack, func ss    -87.66 ps   (part_ingress_rst_n to u_engine.alu_b[17])
   setup total negative, func ss -5889.75 ps
   hold worst slack, func ss     -98.12 ps   (u_engine.queue_apply[0][63] to [0][31])
   setup worst slack, func ff    46.87 ps
   hold worst slack, func ff     -138.86 ps
   hold total negative, func ff  -78522.87 ps

``scripts/clock_check.tcl`` at SS found 11 partition ports whose two sides
are clocked more than 44.5 ps apart, from -122.7 ps (inputs of antenna 3) to
+88.3 ps (outputs of antenna 2). Setup came out better than the global-route
estimate (-250 ps), while hold stayed as bad, which points at the clock tree
rather than the data paths. A sign-off run restricted to the layout and
timing checks was started on the final database: size, structure and grid
passed before it was stopped. The shift mode, TT, GDS and the complete
sign-off run were not reached.

Complete sign-off run
---------------------

After the last commit of that session, the top's GDS was streamed from the
final database (70 s) and ``signoff run signoff/rbb_top.toml -j 5
--record`` ran to its end on it, in 4 h 20 min, most of it the DRC deck on
548 of the die's 2,738 windows. Figures in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL rbb_top (not signed off): 13 passed; failed: gatesim, equiv, rtl,
   placement, routing, antenna, power, corners, parasitics, record; open: macros,
   ir, drc, lvs, slack, clocks, electrical, levels

The ten failed checks failed only on pending rows under which nothing failed
any longer; those rows are removed. The open ones:

.. code-block:: text

   slack       setup/func/SS -145.6 ps, sts_chips[10] to u_chip_feed.beat_word[10], 232 endpoints
               hold/func/FF  -138.9 ps, u_engine.queue_apply[0][63] to [0][31], 2,016 endpoints
   clocks      port_skew/func/SS/core_clk 98.3 ps (at most 44.5), 41 of 138 port registers
               slew/func/TT 69.5 ps (at most 60), adc_pin[1][85] clock pin, 53 of 5,593 pins
   electrical  slew/func/SS 63 pins over 120 ps, worst wire10066/A 590 ps
   ir          drop/VDD 3.94 % (at most 2), 27.6 mV at (657.0, 95.9); drop/VSS 3.52 % at u_rx5
   lvs         4 shorts: VDD to VSS to net10165 to net10167, three among signal and clock nets
   drc         M4 and M5 bends, 7 markers at y 358.7 to 359.4 um along antenna 4's north edge
   macros      lef/rbb_rx: 12 differences from the LEF that the layout was made with
   levels      rbb_rx's run (rx-7) says FAIL

The ``macros`` finding explains the other two layout misses. The top was
placed on the partition's abstract written at placement, and the routed
partition has wires between 0.175 and 2.137 um from its south edge, which
the final abstract covers and the placement-stage one leaves open. In the
upper band the partitions are mirrored, so that strip lies along their north
edges, where the DRC markers are. The shorts are not yet located. A top built
on the final abstract avoids the strip; the top is rebuilt so from
synthesis (run top-10).

The channel cut table of ``scripts/channel_cuts.tcl`` on this routed top has
no miss: the busiest cuts, between antennas 1 and 2 and between 7 and 6,
carry 255 nets against 437 tracks of M4 and M6 (58.4%). Flat timing in the
shift mode and at TT (``scripts/flat_timing.tcl``):

.. code-block:: text

   func  tt  setup +4.88 ps    hold -120.67 ps
   shift ss  setup +227.82 ps  hold -98.12 ps
   shift tt  setup +303.94 ps  hold -120.67 ps
   shift ff  setup +348.58 ps  hold -138.86 ps
