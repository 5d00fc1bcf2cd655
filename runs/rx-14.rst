=====================================================
rx-14: slew held through timing repair, SIGNOFF PASS
=====================================================

``rbb_rx`` from rx-11's clock tree database (RTL of 418ad6b) with the global
route stage of commit aada840, then detailed route, fill, GDS and SPEF, on 8
threads. The stage repairs setup without taking buffers out, repairs hold,
repairs slew a second time, and then repairs setup once more without taking
buffers out (rx-13 had stopped with the slew repair last and 16 ps of setup
lost).

.. code-block:: text

   second repair_design: Found 68 slew violations. Inserted 107 buffers in 60 nets.
   second setup repair: Resized 1 instances: 1 up
   timing: ss setup WNS -0.81 ps, TNS -2.3 ps, hold worst 25.20 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.88 ps
   utilization: 63941 cells (14559 buffers), SLVT 15.6% of cells

No pin stood over 120 ps on the global-route estimates when the stage ended.
Detailed routing took 36 minutes to 0 violations.

Sign-off
--------

``signoff run signoff/rbb_rx.toml -j 6 --record`` with the ``rbb_rx:electrical``
row taken out of the pending list, 20 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rx-11
     - rx-14
   * - pins over 120 ps of slew, worst at SS
     - 21, 126.0 ps
     - 0, 96.8 ps
   * - setup at SS
     - +11.04 ps
     - +9.18 ps
   * - hold at FF
     - +4.72 ps
     - +5.14 ps
   * - cells, buffers
     - 63,826, 14,444
     - 63,941, 14,559
   * - power at workload activity
     - 71.28 mW
     - 71.29 mW
   * - static IR drop, VDD and VSS
     - 0.49%
     - 0.49%, 0.48%
   * - clock slew at TT, port skew at SS
     - 38.5 ps, 13.3 ps
     - 38.4 ps, 13.3 ps
   * - mutants, all and control
     - 29/30, 16/20
     - 30/30, 18/20 (testbenches of aa853f2)
   * - lines and branches covered
     - 97.8%, 95.9% (top-level testbench alone)
     - 99.5%, 99.5% (both testbenches)

The DRC deck ran on 45 of the die's 221 windows, as the command draws them.
The top has not been rebuilt on rx-14's files, so top-15 still places rx-11.
