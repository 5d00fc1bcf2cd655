==========================================================
rx-11: rbb_rx with one clock gate per group of four lanes
==========================================================

``rbb_rx`` from the RTL of commit 418ad6b, in which each group of four lanes
shares one clock gate and the lanes' sum and result registers take their own
step enables, with the stage scripts of commit 155a049, on 8 threads from
synthesis to GDS. The machine had been replaced, so every stage ran from
synthesis. A first attempt on the RTL of e9b23b7 repeated rx-7's figures
through placement and the clock stage (WNS -1.76 ps at placement, 49,233
cells at synthesis, 59,336 after the tree) and was stopped in global route
when the RTL changed.

Why the RTL changed
-------------------

The bench check reported the twelve runs at 77.6 s together against the
40 s allowed. A profile of the workload run placed most of the time in the
active region of the simulator, where the 864 clock gates of the design
(108 per partition, 96 of them four to a lane) are evaluated on both clock
edges and each gated clock is a trigger of its own. Copies of the RTL,
built with the bench's own Verilator command, gave these totals for the
twelve runs (the first three one after another beside a placement run, the
three groups side by side):

.. list-table::
   :header-rows: 1

   * - Lane clocking
     - Gates per partition
     - Twelve runs
   * - four gates in every lane (RTL of e9b23b7)
     - 108
     - 80.4 s
   * - one gate in every lane (lower part), the other registers with enables
     - 36
     - 58.0 s
   * - no gate in the lanes
     - 12
     - 30.0 s
   * - one gate per group of two lanes
     - 24
     - 32.0 s
   * - one gate per group of four lanes
     - 18
     - 27.0 s
   * - one gate per group of six lanes
     - 16
     - 25.3 s

Every copy passed all twelve runs word for word. A gate inside each lane
keeps most of the cost, while a few group clocks outside the lanes remove
it. The group of four was taken, because it follows the result
select (lane 4s+b is bank b of select s) and keeps the gated fan-out near
400 registers. Through ``signoff`` the twelve runs now take 26.3 s at the
top (77.6 s before).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - FF hold
     - Notes
   * - synthesis
     -
     -
     - 53,370 cells in the synthesis report (53,362 by the sign-off count), 9,716 um2 (rx-7: 49,233 and 9,346); 9,430 flops; 18 clock gates
   * - floorplan
     -
     -
     - core 123.01 x 160.38 um, die 127.33 x 164.70 um, 45.91% at the start (rx-7: 124.79 x 160.92 um)
   * - placement
     - 0.00 ps (worst +1.11 ps)
     -
     - rx-7: -1.76 ps
   * - after the tree
     - -40.12 ps before repair, 0.00 ps after
     - +7.83 ps
     - ``core_clk`` mean 261.6 ps at SS (244.4 to 277.1), port registers -4.7 to +14.2 ps
   * - global route
     - -0.22 ps after repair
     - +10.01 ps
     - no overflow, 63,826 cells (14,444 buffers), 52.95%, SLVT 15.6%
   * - detailed route
     -
     -
     - 38 minutes, 16,436 / 1,897 / 1,139 / 17 / 0 violations, peak 20.9 GB

Before its repair the clock stage's worst path ran into the enable of a lane
group's gate: the gate's clock pin sits at the root of a subtree of about
400 registers, 125 ps ahead of the registers that launch the enable. The
repair after the tree met it, and none of the ten worst paths after the
tree ends at a gate.

Sign-off run
------------

``signoff run signoff/rbb_rx.toml -j 4 --record`` on the final database:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     fail slew/func/SS: 21 pins over; worst _55179_/A 0.126 ns (at most 0.12)
   FAIL  slack        36 of 37 items passed
     fail pending/*: nothing fails under the pending row rbb_rx:slack: remove the row

The run took 41 minutes, and every other check passes:

.. code-block:: text

   figures: synth_cells=53362 power_mw=71.279 setup_slack_ns=0.011039
            hold_slack_ns=0.004716 timed_endpoints=38544 cir_lane_cycles=2.6458e+05
   SIGNOFF FAIL rbb_rx (not signed off): 26 passed; failed: slack; open: electrical

Hold, which missed by 1.87 ps at FF in rx-7, is met (+4.7 ps), and slew at
SS is down from 75 pins (worst 233.7 ps) to 21 pins (worst 126.0 ps). The
row for hold is removed from the pending list, which leaves slew as the
only open item. Static IR drop is 0.49% (VDD) at 71.3 mW of workload
activity (rx-7: 0.55% at 70.4 mW), clock slew at TT 38.5 ps, port skew
13.3 ps and insertion 236.9 ps at SS. Coverage (97.8% of lines, 95.9% of
branches) and the mutant draw (29 of 30 and 16 of 20 with the partition
testbench, 23 of 30 and 12 of 20 by the top testbench alone) are as in
rx-7. The DRC deck ran on 45 of the die's 221 windows, as the command draws
them, and passed.

Twenty of the 21 slew pins are loads of one net, ``_19180_``, which a BUFx2
(``_55177_``) drives to 19 gates over about 21 um (x 56 to 62 um, y 138 to
159 um), at 122 ps on its own output. The 21st is the single load of an
INVx2 (``_85828_``). The stage after global route repairs slew to 84 ps on
the global-route estimates, so the slew at ``_55177_`` rose from at most
84 ps on the estimates to 122 ps on the routed wires.

Own checks on the final files: ``scripts/floorplan_check.tcl`` finds no
miss, ``scripts/scan_shift_check.py`` flushes all 7 chains,
``scripts/write_stage_slack.tcl`` reads +11.04 ps at SS (rx-7: +8.09 ps)
against the 150 ps reserve, and ``scripts/ir_split.tcl`` reads 1.75% VDD
and 1.83% VSS at its default activity (rx-7: 1.38% and 1.31%) against the
1% share.
