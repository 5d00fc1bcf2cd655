=========================================================
rx-15: the partition rebuilt from synthesis, SIGNOFF PASS
=========================================================

The build folder was empty again after a machine change, so ``make rx-views``
and ``make rx-gds`` rebuilt ``rbb_rx`` from synthesis on the scripts of commit
5b596d6 (unchanged since rx-14 apart from the chain that runs them) and the RTL
of 418ad6b, on 8 threads. It took 57 minutes: placement and clock tree 6,
global route and repair 14, detailed route 29 (0 violations), final database,
SPEF, views and GDS 3.

.. code-block:: text

   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 9.88 ps
   utilization: 63941 cells (14559 buffers), SLVT 15.6% of cells
   utilization: 8971.1 um2 of cells and taps, 53.02% on the standard-cell basis

These are rx-14's figures line for line.

``signoff run signoff/rbb_rx.toml -j 4`` on it (29 minutes, beside the top's
build on 8 threads):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbb_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +9.18 ps at SS and hold +5.14 ps at FF, 71.29 mW, IR drop 0.49%: the
same as rx-14, so the routed result repeats exactly at 8 threads. The run was
not recorded (no ``--record``), so ``runs/signoff.csv`` still holds rx-14.

Not clean: the test cases changed while the run was going (malformed_cfg,
commit 417bd89). Its bench check had finished on the earlier cases; the
gate-level runs and the mutants ran later and may have read the new case.
Both passed.

Sign-off again on the cases of 0fa7333
--------------------------------------

After dr02_phase was moved to the late lane's double report (0fa7333), a
complete ``signoff run signoff/rbb_rx.toml -j 4 --record`` ran on the same
partition files, beside the top's build, in 30 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed        (twelve runs, 21.3 s of simulation)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rbb_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition's figures in ``runs/signoff.csv`` came out as rx-14's, so the
file did not change. By the top-level testbench alone the draw is now 26 of 30
(the first bar) and still 13 of 20 (one short of the second). The survivors
are 92 and 93, as before.
