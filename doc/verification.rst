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

At the top, malformed_cfg answers two mutants of the ``rbb_top`` draw that act
only when a ``TAPREQ`` meets a ``SUM_LAG`` on one bank. The top sends a
``TAPREQ`` only in a TAPREAD or after its own last pull of a frame, but an
ABORT leaves the pull burst under way running on, and a TAPREAD right behind
the ABORT sends its ``TAPREQ`` at once. The case therefore aborts twice while
the chains carry pulls:

- while window block 0 of a tracking on noise is pulled from the acquisition
  sets. The ``TAPREQ`` for position 5 of antenna 3 reaches that partition in
  the cycle of the ``SUM_LAG`` for position 9, on the same bank (mutant 18).
- in the search of a second acquisition, while pass 1 is pulled from the
  preamble sets. The ``TAPREQ`` for lag 7 of antenna 2 meets the ``SUM_LAG``
  for lag 43, on the same bank (mutant 102, which also lets that request take
  acquisition bank 3).

In both the ``SUM_LAG`` goes first, and the ``TAPREQ`` must wait a cycle and
still return its own tap. Each mutant returns the pulled word instead, so the
TAPS word differs (``fffe0001`` where ``ffffffff`` is due, and ``0003fffe``
where ``00010005`` is due).

Results
=======

From ``signoff run --only lock,design,bench,coverage,mutants`` at each level on
the testbenches of commit aa853f2 (the RTL of 418ad6b), run beside place-and-route
jobs. After malformed_cfg was extended, the ``rbb_top`` column was measured
again on the same RTL with ``--only lock,design,bench,coverage -j 4`` and
``--only mutants -j 4``, and the partition's bench time with ``--only
lock,design,bench -j 4``. The partition's coverage and mutants were not run
again.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``rbb_top``
     - ``rbb_rx``
   * - twelve runs of the top-level testbench
     - 15.6 s and 17.1 s in two runs (19.0 s before)
     - 22.8 s and 17.3 s in two runs (as the bench of antenna 0, 28.0 s
       before)
   * - lines, branches
     - 96.7%, 93.8% (96.3%, 93.5% before)
     - 99.5%, 99.5% (both benches)
   * - mutants, all modules
     - 27 of 30 (26 before)
     - 30 of 30 (24 by the top-level testbench alone)
   * - mutants, control logic
     - 16 of 20 (15 before)
     - 18 of 20 (13 by the top-level testbench alone)

malformed_cfg now runs 38,100 cycles instead of 2,600 and takes 1.0 to 1.4 s
of each total. The times move with the load of the machine, which was shared
with place-and-route jobs in every run, so the totals do not compare directly.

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
       result is indexed by sample. The top sends each STS chip 32 samples
       ahead of its use, so only a late STS word could bring a chip near
       antenna 7's deadline. That deadline lies one cycle after the rotated
       sample inside the partition, which the model does not fix to the cycle,
       so no expected result holds there. The late pointer would also let old
       words out when the reader leaves its own reset while the writer runs,
       but at the top the writer's restart flag is still seen at every release
       of the reader (checked in simulation of workload and both DR-10 runs),
       so the reader starts from entry 0.
   * - 10
     - ``rbb_discriminator.sv:124``, antenna 7 ``early_i_value`` never loaded
     - Outside the top's cases. It feeds only the second report of a late lane
       that reports twice, and through it only the timing loop. The tracking
       lags are the array's, since every partition takes P from
       ``TRACK_START``, so a channel delay on antenna 7 alone cannot move its
       late lag. A late lag of 7 needs P = 6 on every antenna and a backward
       slip, and it puts window positions 89, 90, 97 and 98 at lags 1015, 0, 7
       and 8. A trial of dr02_phase moved to P = 6 (-40 ppm, main path at 6.8
       samples, slip threshold five prompt powers) slipped backward at S_6,
       and antenna 7 raised ready flag 0 twice, 8 cycles apart. The top made a
       single ``SUM_DISC`` pull after both and counted 6 tracked symbols where
       the model counted 7, so the case failed on the correct RTL and was
       dropped. A test needs the specification to settle first how the top
       counts a double report (Known weaknesses). The partition testbench
       catches the same change (late_twice).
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
- malformed_cfg meets the pulls only at the two ABORT points found in
  simulation, because the specification does not fix the cycle in which a
  ``TAPREQ`` reaches a partition. A change in the engine's or the decoder's
  timing can move the ``TAPREQ`` off its ``SUM_LAG``, and the run would then
  still pass without testing the wait.
- An ABORT cannot cut a TAPREAD or a SEARCH command. The configuration decoder
  takes the next packet only when the command has answered, so an ABORT sent
  behind a SEARCH acts only after the search has finished (seen in
  simulation). The interface specification now says so (Configuration
  packets, and Requests that meet), but no run checks it.
- The interface specification (Request bus) makes a late lane's double report
  two discriminator results, but the top takes two raises of ready flag 0
  that come within one POLL and CLEAR as one result. In the trial above the
  flags rose 8 cycles apart and the top pulled the items once, after the
  second. How far apart the raises come depends on the partition's power
  unit, which the pulls of a window block share, so the count at the top is
  open until the specification fixes it.
- A register write at a partition in mid-stream cannot be tied to a sample at
  the top, so the DC removal's transient after a ``DC_SHIFT`` change is tested
  only in the partition testbench.
