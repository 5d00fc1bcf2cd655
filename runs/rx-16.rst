=====================================================================
rx-16: the partition on the repaired RTL, SIGNOFF PASS
=====================================================================

``make rx-handoff`` rebuilt ``rbb_rx`` from synthesis on the RTL of 0b59436
(item 5 by sample and from a forward slip's tap 1 sample, STS chips by chip
number, a passed STS window ends) with the stage scripts unchanged since
rx-15, on 8 threads. The partition grew from 53,362 to 54,197 cells at
synthesis, so its outline grew with the 46% starting utilization (die
20,971.6 um2 to 21,174.2 um2). Detailed routing took 66 minutes to 0
violations beside other work (rx-15: 29).

.. code-block:: text

   timing: ss setup WNS -1.40 ps, TNS -1.4 ps, hold worst 22.47 ps   (global route, estimate)
   utilization: 64898 cells (14869 buffers), SLVT 16.2% of cells
   utilization: 9114.2 um2 of cells and taps, 53.25% on the standard-cell basis
   [INFO DRT-0199]   Number of violations = 0.

``signoff run signoff/rbb_rx.toml -j 6 --record`` on commit 72ae7b5 (52
minutes, beside the top's build):

.. code-block:: text

   PASS  bench        16 of 16 items passed        (the runs took 49 s in all, under load)
   PASS  mutants      2 of 2 items passed          (30 of 30, 18 of 20; by the top-level bench alone 83.3% and 65.0%)
   PASS  ir           2 of 2 items passed          (VDD 0.53%, VSS 0.54%)
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  =========  =========
figure                    rx-15      rx-16
========================  =========  =========
setup slack at SS         +9.18 ps   +4.21 ps
hold slack at FF          +5.14 ps   +3.87 ps
power (workload, TT)      71.3 mW    72.0 mW
cells at synthesis        53,362     54,197
timed endpoints           38,544     39,076
========================  =========  =========

Own checks run on rx-16: ``scripts/write_stage_slack.tcl`` +417.96 ps
against 150 ps (ok). ``scripts/ir_split.tcl`` at default activity reads
2.84% VDD and 2.83% VSS at 116 mW against the 1% share (rx-15: 1.73%), a
miss that stays in the pending list. The partition's scan flush and the
flat checks need the top and were not run.
