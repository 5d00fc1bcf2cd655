=================================================
rx-7: rbb_rx to GDS with slew margins, sign-off
=================================================

``rbb_rx`` from the RTL of commit e9b23b7 (the partition's RTL is that of
rx-5) with the flow of run rx-6, on 8 threads to detailed route. Every stage
up to global route repeated rx-6 exactly. The final netlist renames the 43
tile buffers of ``scan_en``, whose names equalled their output nets', which
the sign-off command's Verilog reader refused (seen on the top's placed
netlist first).

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - FF hold
     - Notes
   * - synthesis
     -
     -
     - 49,233 cells, 9,346 um2
   * - placement
     - -1.76 ps
     -
     - scan_en split into 43 tiles
   * - after the tree
     - -0.34 ps
     - +8.78 ps
     - ``core_clk`` mean 276.3 ps (238.7 to 304.6), port registers -21.9 to +13.1 ps
   * - global route
     - 0.00 ps
     - +9.88 ps
     - no overflow, 60,348 cells (14,612 buffers), 53.85%, SLVT 16.2%
   * - detailed route
     -
     -
     - 101 minutes, 15,619 / 1,844 / 1,187 / 17 / 2 / 2 / 0 violations, peak 20.0 GB

The slew margins of rx-6 did not clear slew at sign-off. The misses moved
from long repeater nets to short nets that detailed routing stretched near
the SRAM row, such as ``_26606_`` (an AO21x1 driving two gates 5 um away):

.. code-block:: text

   FAIL electrical slew/func/SS: 75 pins over; worst _60794_/A2 0.2337 ns (at most 0.12)
   FAIL slack hold/func/FF: -0.001874 ns, scan_in[0] to rpt_kind_q[0]$_DFF_P_/SI

The routed repair stage (``flow/rbb_rx/route_eco.tcl``, now with hold at a
5 ps margin) found 38 slew nets and one hold endpoint on the extracted
wires and changed 74 nets, but its detailed route reprocesses the whole die:
after 14 minutes on 4 threads its first pass stood at 20%, and it was stopped
so that the sign-off runs could finish. The sign-off run of
this record is on the database without it.

Sign-off run
------------

``signoff run signoff/rbb_rx.toml -j 4 --record`` on the final database of
this run took 75 minutes. Every check passes but two:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed (slew, 75 pins over at SS, 14 at TT, 4 at FF)
   FAIL  slack        34 of 36 items passed (hold/func/FF and hold/shift/FF: -0.001874 ns)
   figures: setup_slack_ns=0.008095 hold_slack_ns=-0.001874 power_mw=70.365
            ir_drop_pct=0.55 clock_latency_ns=0.252 clock_skew_ns=0.062 port_skew_ns=0.0216
            clock_slew_ps=25.6 mutants_percent=96.7 control_mutants_percent=80.0
   SIGNOFF FAIL rbb_rx (not signed off): 26 passed; failed: slack; open: electrical

The hold row was added to the pending list after this run. The DRC deck ran
on 45 of the die's 221 windows, as the command draws them, and passed.
``scripts/scan_shift_check.py`` flushed all 7 chains (9,418 flops) of the
final netlist, ``scripts/floorplan_check.tcl`` found no miss (46.06% at the
start, 53.85% routed, SLVT 16.2%), and ``scripts/ir_split.tcl`` read 1.38%
(VDD) and 1.31% (VSS) at its default activity (107 mW), over the 1% share.
