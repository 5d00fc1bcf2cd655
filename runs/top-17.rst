===========================================================================
top-17: the top from synthesis on rx-14's files, with the repair by swaps
===========================================================================

``rbb_top`` from synthesis to GDS with ``make``, on the RTL of 418ad6b and
rx-14's views, abstract and GDS, with the stage scripts of commit 2ff0e37,
8 threads. Every stage ran from the content stamps; nothing was taken from
an earlier top run. The one new stage is ``route_eco`` (``flow/rbb_top``),
now in the chain between detailed route and the final database: it reads
the routed wires, extracted in a session of its own, and swaps the cells of
setup paths short of 5 ps at SS to SLVT and those of hold paths short of
5 ps to RVT. The flavours of a cell differ only in their implant layers, so
no pin or wire moves and the extracted parasitics still hold. Buffers and
resizing come only where the swaps leave hold under 2 ps or a slew pin over
the limit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to placement
     - 12
     - 35,032 cells after the tree
   * - clock tree and post-CTS repair
     - 38
     - setup -14.3 ps at SS, hold +9.5 ps at FF (placement estimates)
   * - global route and repair
     - 16
     - setup -9.4 ps at SS, hold +10.1 ps at FF (global-route estimates)
   * - detailed route
     - 41
     - 0 violations
   * - ``route_eco``
     - 2
     - extracted: setup met (no endpoint under 5 ps), hold -7.37 ps at FF;
       after 21 cells to RVT: hold +3.57 ps, no net changed
   * - final, SPEF, GDS
     - 2
     - 35,738 cells (10,890 buffers), SLVT 13.6%

.. code-block:: text

   eco: before repair, on the extracted wires
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 19.99 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -7.37 ps
   eco: setup round 1, 0 endpoints under 5 ps at ss, 0 cells swapped to SLVT
   eco: hold, 18 endpoints under 5 ps, 21 cells swapped to RVT, 3 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 22.81 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 3.57 ps
   eco: threshold swaps alone, no net changed and no routing needed

The three endpoints left under 5 ps are above the 2 ps at which the stage
would add buffers. The worst is ``adc_pin[1][43]`` into ``adc_repeat[1][43]``,
between the notch and channel groups of ``adc_clk``, as in top-16.

The stage was first tried on top-16's routed database (with rx-14's views,
whose abstract equals rx-11's): the swaps took setup from -4.38 ps to met
(31 cells to SLVT on 10 endpoints) and hold at FF from -8.83 to +4.77 ps
(20 cells to RVT) in 4 minutes. A version that added buffers and resized
slew drivers there (53 new or resized cells, 1,599 nets freed) ran a
detailed route of 56 minutes on 4 threads that left 1,292 violations
(613 shorts) among the ADC registers of the channel, unchanged over its last
60 passes; that path now runs only where the swaps leave a miss.

Sign-off
--------

``signoff run signoff/rbb_top.toml --only slack,clocks,electrical,levels -j 3``
on the final database (19 minutes):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row rbb_top:slack: remove the row
   PASS  clocks       16 of 16 items passed
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row rbb_top:levels: remove the row
   figures: period_ns=0.8903 setup_slack_ns=0.011149 hold_slack_ns=0.003569

Both failures are the pending rows of the misses that top-17 no longer
has, and both rows are removed. Setup +11.1 ps at SS (func; shift +415.7
ps), hold +3.6 ps at FF and +24.8 ps at SS; port skew 46.2 ps and clock
slew 34.6 ps; ``levels`` finds rx-14's passing run on the same GDS and RTL.

``signoff run signoff/rbb_top.toml -j 11 --record`` then ran every check on
the same files (67 minutes, most of it the DRC deck on 570 of the die's
2,850 windows and the routing check). It read the pending list as it stood
at its start, with both rows still in it:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3362 s
           fail rule/M7.W.2: 273 of 'Max. horizontal width of M7 : 640nm' at (696.95, 184.64) in rbb_top,
           (702.35, 184.64) in rbb_top, (695.36, 185.74) in rbb_top and 270 more; stock blocks have none
   PASS  ir           2 of 2 items passed, 3822 s
   SIGNOFF FAIL rbb_top (not signed off): 26 passed; failed: slack, levels; open: drc; not applicable:
   frozen, antenna, rebuilt, faults, record

Apart from the two stale rows, the one miss is DRC: the top's M7 straps,
1.088 um wide since run top-11, pass the deck's maximum M7 width of
0.64 um (M7.W.2). No other rule that the command judges has a marker in
the 570 windows it drew, and the GDS holds every wire and cell of the
database; top-8's M4 and M5 bends are not among the markers. Power 594.0 mW, IR drop 1.73%, 416,269
cells over all levels, clock skew 63.6 ps, port skew 46.2 ps, clock slew
34.6 ps. The figures are in ``runs/signoff.csv``.

Own checks on the final files of top-17 and rx-14:

.. list-table::
   :header-rows: 1

   * - Check
     - top-16 with rx-11
     - top-17 with rx-14
   * - flat timing (``scripts/flat_timing.tcl``)
     - setup -14.6 ps at SS, hold -8.8 ps at FF
     - met at every corner in both modes: setup +1.6 ps at SS, hold +3.6 ps at FF
   * - port-register arrival (``scripts/clock_check.tcl``)
     - 1 miss at FF (61.0 ps)
     - 1 miss at FF: the top registers beside antenna 0's core inputs 67.1 ps after it, against 44.5 ps
   * - central channel cuts (``scripts/channel_cuts.tcl``)
     - 74.6%, 70.5%, 68.0%
     - 74.8%, 71.4%, 67.3% against 60%
   * - IR drop at default activity (``scripts/ir_split.tcl``)
     - not run (top-14: 3.27%, 2.71%)
     - 3.27% VDD, 2.71% VSS against 2%, as top-14 on the same grid
   * - ADC depth (``scripts/adc_depth_check.py``)
     - not run
     - the one scan-path miss of top-15
   * - floorplan and scan targets (``scripts/floorplan_check.tcl``)
     - pass
     - pass
   * - scan flush (``scripts/scan_shift_check.py``)
     - not run (top-14 with rx-11: every bit out)
     - rx-14: 7 chains, 9,430 flops; top-17 with rx-14: 60 chains, 81,033 flops; every bit out (56 minutes)

The M7 straps are now two 0.544 um straps for each 1.088 um one, the same
metal in a pair every 2.7 um (``flow/rbb_top/pdn.tcl``), in run top-18.
