=====================================================
top-20: top-19 rebuilt from synthesis, SIGNOFF PASS
=====================================================

``make top-handoff`` rebuilt ``rbb_top`` from synthesis on rx-15's files, with
the stage scripts of commit 5b596d6 (top-19's, on its split M7 straps), on 8
threads. It took 108 minutes: synthesis to placement 12, clock tree 32,
global route and repair 20, detailed route 40 (0 violations), ``route_eco``,
final database, GDS and SPEF 4.

.. code-block:: text

   global route: timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 26.42 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.06 ps
                 utilization: 35972 cells (11124 buffers), SLVT 13.6% of cells
   route_eco:    timing: ss setup WNS -3.27 ps, TNS -6.0 ps, hold worst 20.84 ps
                 eco: setup round 1, 9 endpoints under 5 ps at ss, 27 cells swapped to SLVT
                 timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 20.84 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.27 ps

The cell count and the swaps are top-19's. Only the setup before the swaps
differs (-3.27 ps against -3.54 ps), from the detailed route.

Sign-off
--------

``signoff run signoff/rbb_top.toml -j 11 --record`` (70 minutes; the DRC deck
on the 570 windows it draws took most of it), with the bench cases of commit
1708b8f:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 3997 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rbb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-17
     - top-20
   * - setup at SS
     - +11.1 ps
     - +14.4 ps
   * - hold at FF
     - +3.6 ps
     - +6.3 ps
   * - DRC
     - M7.W.2, 273 markers on the 1.088 um straps
     - passes (split 0.544 um straps)
   * - static IR drop (sign-off, workload activity)
     - 1.73%
     - 1.53% VDD, 1.47% VSS
   * - power
     - 594.0 mW
     - 594.0 mW
   * - mutants of the top's draw
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20

``levels`` read rx-15's passing run.

Own checks
----------

``make own-checks OWN=build/own/top-20`` on the final files of top-20 and rx-15:

.. code-block:: text

   flat_timing func ss: setup worst slack -16.23 ps MISS (4 endpoints, u_rx0/bnd_index)
   flat_timing func ff: setup 155.70 ps, hold 5.13 ps; shift ss, tt, ff and func tt met
   clock_check ff: u_rx0 core_clk in 433.2 485.1 51.8 44.5 MISS
   channel_cuts: antennas 1 and 2 75.7%, 2 and 3 70.7%, 7 and 6 68.0% MISS (60%)
   ir_split: rbb_rx 1.73% VDD, 1.83% VSS (1%); rbb_top 2.87% VDD, 2.75% VSS (2%)
   write stage setup slack at SS 9.18 ps, at least 150 ps MISS
   ADC DEPTH PASS: every antenna 2 registers at the top and 1 in the partition
   SCAN PASS: 60 chains, 81033 scan flops, all shifted through
   floorplan_check: 0 misses

The flat setup miss is new. top-17 with rx-14 read +1.6 ps. The worst path
runs from ``lower_bnd_index[12]`` in the top region through 13 repeaters to
antenna 0's ``bnd_index[12]``. The top, timed with the partition's model,
reads it at +16.9 ps, and flat timing at -16.2 ps, so the model is 33 ps
optimistic on this input. ADC depth passes once the check no longer counts
a scan output as an endpoint.
