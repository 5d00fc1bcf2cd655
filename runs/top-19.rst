========================================================================
top-19: a hold margin at global route for the ADC repeat registers
========================================================================

``rbb_top`` from top-18's post-CTS database (split M7 straps), with the
global route stage of this record's commit on 8 threads, then detailed
route, ``route_eco``, final database, SPEF and GDS by ``make``. The one
change is in ``flow/rbb_top/global_route.tcl``: the 192 ADC repeat
registers of the channel group get 25 ps more hold margin, as hold
uncertainty on their clock pins (33 ps against the 8 ps of the
constraints), in that session alone. In top-16 to top-18 every hold miss
after routing was into an ADC repeat register: global route read those
paths over 10 ps, the extracted wires -8.8, -7.4 and -13.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - global route and repair
     - 21
     - 35,972 cells (11,124 buffers; top-18: 35,730 and 10,882)
   * - detailed route
     - 41
     - 0 violations
   * - ``route_eco`` and final database
     - 3
     - extracted: setup -3.54 ps at SS on 9 endpoints, hold +6.27 ps at FF;
       after 27 cells to SLVT setup met, no hold endpoint under 5 ps, no net
       changed
   * - SPEF, GDS
     - 2
     - 35,972 cells, SLVT 13.7%

.. code-block:: text

   eco: before repair, on the extracted wires
   timing: ss setup WNS -3.54 ps, TNS -6.5 ps, hold worst 20.84 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.27 ps
   eco: setup round 1, 9 endpoints under 5 ps at ss, 27 cells swapped to SLVT
   eco: hold, 0 endpoints under 5 ps, 0 cells swapped to RVT, 0 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 20.84 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.27 ps
   eco: threshold swaps alone, no net changed and no routing needed

Hold at FF came out of routing at +6.27 ps (top-18: -13.74 ps), so the
repair needed no hold swap and no buffer. No complete sign-off run has been
made on top-19: its DRC on the split M7 straps, and the other checks, are
still to run.

``signoff run signoff/rbb_top.toml --only slack,clocks,electrical,levels -j 8``
on the final database (17 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   figures: period_ns=0.8903 setup_slack_ns=0.014328 hold_slack_ns=0.006273
   SIGNOFF PARTIAL rbb_top (not signed off)

Setup +14.3 ps at SS and hold +6.3 ps at FF at sign-off. DRC, LVS and the
other checks have not run on top-19.
