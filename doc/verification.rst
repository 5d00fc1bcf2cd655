============
Verification
============

Both levels are verified against the reference model in ``model/``, which writes
the cases of ``tests/cases`` and the results that the testbench compares word for
word. The top-level testbench (``tb/rbb_top_tb.sv`` with ``tb/rbb_array_checks.sv``)
replays one case per run and is the bench of both levels: at the partition level
the sign-off command draws its mutants inside antenna 0 (``dut.u_rx0``). The
partition testbench (``tb/rbb_rx_tb.sv`` with ``tb/rbb_rx_checks.sv``) drives one
``rbb_rx`` at its own ports with what the top never sends, and counts at the
partition level as an extra bench, so it does not count at a release.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Bench
     - Runs
     - Content
   * - top level
     - 12
     - the cases of ``tests/cases`` (listed in their README): workload, DR-01 to
       DR-04, DR-10 for each reset alone, the earliest and latest strobe,
       back-pressure and malformed configuration
   * - partition
     - 10
     - rotation, search_hold, final_cir, cir_hold, late_twice, dc_step,
       window_slip, sts, preamble_pulls, reset_boundary

The three partition runs added last answer surviving mutants of the partition
draw:

- ``cir_hold`` tracks for 24 symbols and then keeps acquisition bank 0 busy with
  pulls, so the final CIR holds five times. The held search must give the same
  128 results as an unheld one.
- ``preamble_pulls`` pulls from preamble bank 1 while the set accumulates. A
  sample uses bank 1 only for an odd tap, and consecutive samples have
  consecutive taps, so two pulls in a row never both meet a busy bank, and a
  cycle without a sample leaves the bank free. Each pull must return 0 or the
  power of exactly one sample, never two zeros in a row. Four tracks start one
  sample apart, so every phase of the cycles without a sample is met.
- ``reset_boundary`` asserts ``adc_rst_n`` alone four samples after the
  boundary and holds it for longer than a final CIR. The preamble writes that
  wait through the reset must reach the final CIR, so the taps and the 128
  results are checked exactly.

Results
=======

From ``signoff run --only lock,design,bench,coverage,mutants`` at each level on
the testbenches of commit aa853f2 (the RTL of 418ad6b), run beside place-and-route
jobs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``rbb_top``
     - ``rbb_rx``
   * - twelve runs of the top-level testbench
     - 19.0 s
     - 28.0 s (as the bench of antenna 0)
   * - lines, branches
     - 96.3%, 93.5%
     - 99.5%, 99.5% (both benches)
   * - mutants, all modules
     - 26 of 30
     - 30 of 30 (24 by the top-level testbench alone)
   * - mutants, control logic
     - 15 of 20
     - 18 of 20 (13 by the top-level testbench alone)

The bars are 26 of 30 and 14 of 20, so the partition level meets them only with
its extra bench. At a release it would fail on the top-level testbench alone,
which catches 24 and 13.

Surviving mutants
=================

Every survivor was run against every case and read in the RTL. None of the
reasons below is a proof. "No port difference" means that we found no sequence
of inputs under which an output changes, "outside the top" that the change acts
only on partition inputs that the top never produces.

.. list-table:: ``rbb_top`` draw
   :header-rows: 1
   :widths: 6 34 60

   * - Number
     - Change
     - Why no run catches it
   * - 6
     - ``rbb_ingress_fifo.sv:90``, antenna 7 FIFO ``write_pointer_seen[1]``
       stuck at 0
     - Antenna 7's reader sees the Gray pointer late, so some words leave its
       FIFO 1 or 2 ADC cycles later. No word is lost or repeated, and every
       result is indexed by sample. Only an STS chip that lands within a few
       cycles of its deadline could show it, and the model leaves that margin
       open.
   * - 10
     - ``rbb_discriminator.sv:124``, antenna 7 ``early_i_value`` never loaded
     - Outside the top. It feeds only the second report of a late lane that
       reports twice, which at the top needs a late lag of 7, and the cases
       keep tracking lags out of 0 to 8. The partition testbench catches the
       same change (late_twice).
   * - 18
     - ``rbb_accumulator_sets.sv:110``, antenna 3 ``tap_grants`` ignores
       ``pull_hit``
     - Outside the top. It acts only when a ``TAPREQ`` meets a ``SUM_LAG`` on
       one bank in one cycle, and the top sends a ``TAPREQ`` only after its last
       pull of the frame has returned.
   * - 24
     - ``rbb_rx_control.sv:341``, antenna 7 ``complete_flag`` set instead of
       cleared at a start
     - The top reads antenna 7's ready flag 6 only together with antennas 6
       and 5, after the upper chain has already found antenna 0 complete, and
       the partitions search in lock step.
   * - 92
     - ``rbb_rx_control.sv:206``, antenna 7 ``track_running`` stuck at 1
     - Outside the top. It changes only a ``WINDOW`` sent after
       ``TRACK_START``, and the engine always sends ``WINDOW`` first.
   * - 96
     - ``rbb_search.sv:251``, antenna 7 ``drain_pointer`` resets to all ones
     - No port difference. The pointer is read only while a drain is pending,
       and every drain starts by clearing it.
   * - 98
     - ``rbb_rx_control.sv:207``, antenna 6 reset state ``FINAL`` instead of
       ``IDLE``
     - It sets only the partition's abandon flag on an ADC reset while idle,
       and the top does not read that flag.
   * - 102
     - ``rbb_accumulator_sets.sv:101``, antenna 2 acquisition bank 3
       ``tap_hit`` ignores the set
     - Outside the top. It shows only if that bank is busy during a preamble
       ``TAPREQ``, and the top sends one only in a TAPREAD, which waits until
       every partition is idle.
   * - 103
     - ``rbb_top_engine.sv:1844``, TAPREAD ``POLL`` burst tag load inverted
     - No port difference. The tag is cleared in the settle cycles after each
       ``TAPREQ``, and the partitions ignore a ``POLL`` tag.

.. list-table:: ``rbb_rx`` draw, both benches
   :header-rows: 1
   :widths: 6 34 60

   * - Number
     - Change
     - Why no run catches it
   * - 92
     - ``rbb_sts_correlator.sv:36``, the STS control clock gate always enabled
     - No port difference, power alone. While the correlator is idle, every
       register on the control clock holds by its own logic or feeds only
       stages whose valid bits are 0, and ``STS_START`` clears or loads all of
       them.
   * - 93
     - ``rbb_accumulator.sv:162``, ``|slot`` dropped from ``busy``
     - No port difference. A slot bit is set in the cycle of the sample's first
       stage and cleared by the write that leaves the queue, so every slot is
       also covered by ``stage_valid`` or the queue count. The only exception
       is an overflow of the write queue, which is itself a failure (below).

Known weaknesses
================

- ``adc_rst_n`` asserted alone at a partition while a preamble set accumulates
  leaves more writes waiting than the accumulator's three-entry write queue
  holds, and writes are lost (the assertion in ``rbb_accumulator.sv`` fails).
  The top never does this, because its ``adc_rst_n`` pin also asserts the
  partition's ``core_ingress_rst_n``, and the interface specification (Resets)
  now forbids it. The RTL is not changed.
- ``reset_boundary`` catches its mutant only with the boundary within three
  samples of the place it uses. If the FIFO's latency moved the boundary
  later, the run would fail. If it moved it earlier, the run would still pass
  but no longer catch the change.
- The partition testbench has no mid-traffic run of ``core_ingress_rst_n`` or
  ``core_rst_n`` alone, and no access in the first cycle after one. The top's
  DR-10 runs cover both resets as the top drives them.
- No run checks that the eight partitions have equal latency except through
  the STS peaks of dr02_phase, so a change in latency alone, as mutant 6,
  goes unseen.
- A register write at a partition in mid-stream cannot be tied to a sample at
  the top, so the DC removal's transient after a ``DC_SHIFT`` change is tested
  only in the partition testbench.
