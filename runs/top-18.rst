==============================================================
top-18: the top again from its power grid, M7 straps split in two
==============================================================

``rbb_top`` from the power grid stage of top-17's build, with the stage
scripts of commit 71b1582 (8 threads): the one change is
``flow/rbb_top/pdn.tcl``, which draws each rail's M7 metal as two 0.544 um
straps, a VDD and VSS pair every 2.7 um, instead of one 1.088 um strap every
5.4 um. top-17's sign-off run had found the 1.088 um straps over the deck's
maximum M7 width of 0.64 um (M7.W.2, 273 markers). The grid stage left 30
places where a strap's edge meets an M6 strap over less than a via's width
without a via (PDN-0110; top-17's grid: 62), and both nets are connected.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - grid to placement
     - 10
     - as top-17: the placement does not see M7
   * - clock tree and post-CTS repair
     - 38
     - setup -14.3 ps at SS, hold +9.5 ps at FF, the same figures as top-17
   * - global route and repair
     - 17
     - 0 overflow (M7 at 0.98% of its resource); setup met and hold +10.1 ps
       at FF on the global-route estimates (top-17: setup -9.4 ps)
   * - detailed route
     - 41
     - 0 violations
   * - ``route_eco``
     - 71
     - swaps: hold -13.74 to -5.39 ps at FF; buffer path: 399 routing
       violations left, stage stopped

.. code-block:: text

   eco: before repair, on the extracted wires
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.22 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -13.74 ps
   eco: setup round 1, 2 endpoints under 5 ps at ss, 13 cells swapped to SLVT
   eco: hold, 29 endpoints under 5 ps, 34 cells swapped to RVT, 13 still under
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -5.39 ps
   eco: 7 hold endpoints and 0 slew pins left after the swaps

Hold at FF came out of detailed routing 6.4 ps worse than in top-17, and
the swaps left 7 endpoints under 2 ps, so the stage took its second path:
55 drivers resized and 9 nets buffered for slew at 96 ps, 13 hold buffers,
and a detailed route of the 1,837 nets that lost their wires. On top-16's
database that path had left 1,292 violations after 56 minutes.

In its first attempt the router met ``DRT-1231`` (a pin without an access
point) on a scan input in the engine; the stage freed that net and began
again. The second attempt ended after 64 passes and 31 minutes with 399
violations (157 end-of-line keep-outs, 120 spacing, 64 shorts), nearly all
in the top region between x 675 and 725 um and y 50 and 150 um, where the
engine's registers stand. The stage stopped there, as it is written to, and
top-18 has no final database.

The miss comes from the clock groups of ``adc_clk``, which the clock stage
and the global route stage balance at SS: at FF the channel group reaches
the ADC repeat registers up to 67 ps after the notch group reaches the pin
registers (top-16), and the global-route estimates read the paths between
them 10 to 20 ps better than the extracted wires do. A hold margin for
those registers alone at global route, as clock uncertainty on their clock
pins, would give the router's input the margin that the swaps lack, without
adding buffers elsewhere; it has not been tried.
