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
     - 15
     - rotation, search_hold, final_cir, cir_hold, late_twice, dc_step,
       window_slip, window_wrap, symbol_power, sts, sts_chips,
       preamble_pulls, reset_boundary, slip_edges, window_pulls

The saturation change (``eco/saturation``) adds a sixteenth partition run,
``saturation``, in its patched copy of the testbench, and a model switch
(``RBB_REVISION=eco``) whose self-test checks the clamp. With DC removal off
and PHASE 0 the run streams alternating samples of +31 and -32 for 1,059
symbols, so that taps reach both limits through the ports (an exact -32,768
reads -32,767), stay there, leave them after three switches of the pattern
and after two backward slips, and two repeated taps land on clamped sums. It
then reads all 1,016 taps and compares them with its own sums of the samples
it sent. It takes 1,244,347 core cycles, about 9 s. It fails on the base RTL
and on copies of the ECO RTL that forward the raw sum. The twelve top-level
runs pass unchanged on the ECO RTL, since no case brings a tap beyond 255.

Three partition runs check values that the top cannot read. The bench records
every ADC word it drives, so both compare against sums over the samples
themselves:

- ``symbol_power`` reads item 5 of every result and compares it with the power
  of the last symbol complete at the late window's last sample. It tracks with
  P = 4, where the window ends two samples before its symbol does, across a
  forward and a backward slip, and with P = 6, where the window ends on the
  symbol's last sample, across a forward slip.
- ``sts_chips`` plants an STS sequence over noise at lag 5 and checks the peak
  and the underrun flag for N = 16 chips in five windows. In the first two the
  window starts 500 samples ahead of the stream, and chips 8 to 15 must be
  taken as +1. In the first they are sent in a burst right after
  ``STS_START``, so they are dropped. In the second each is sent 24 samples
  after its first sample by the bench's count, so they are missing when needed
  and skipped when they arrive. The bench's count runs about 12 samples ahead
  of the correlator, and in simulation a delay of 12 samples still brought
  every chip in time (power 250 where 62 is due), so the partition's latency
  would have to grow by about 10 samples before this window fails. The other
  three windows are wholly passed by 600 and 200 samples and partly passed by
  60 samples. The bench does not know the partition's latency to the sample,
  so for the partly passed window it accepts any first chip from 5 to 9, with
  that chip and the next possibly late.
- ``slip_edges`` sends a forward ``SLIP`` about 300 samples ahead of a grid
  start where it skips a lane's chip 0 or chip 126: the early, prompt and late
  lane at lag 0 (P = 1, 0 and 1,015) and at lag 8 (P = 9, 8 and 7), and window
  positions at lags 0 and 8 in block 1 (W0 = 1,014 - (``LANES`` - 3), slips at
  S_2 and S_3) and in each of blocks 2 to 5 (W0 = 1,014 - b (``LANES`` - 3),
  slips at S_(b+1) and S_(b+2)), with the code planted on those lags' taps. After every rise of ready
  flag 0 it clears and pulls items 0 to 5. It despreads each window of its own
  symbol without the skipped chip and checks one report per late window, the
  six items, each rise of ready flag 0 and 1 within 200 samples of its
  window's end (25 to 46 seen), the window results at the slip and all 128
  positions after an ``ABORT``.

``window_pulls`` sends ``SUM_LAG`` pulls of the acquisition set, one per
cycle, while the window lanes of a block finish and write their results
(Interface specification, Bank access). It tracks on noise with P = 882 and
W0 = 0 at 24 lanes, clears each ready flag as it rises, and sends two bursts
in the second sweep of the blocks, when every pulled position already holds
a result:

- 16 samples after the end of block 4's first window by the bench's count,
  positions 105, 107, 24, 23, 64, 51, 77, 40, 22, 59, 42, 3 and 9, then block
  3 in position order (34 pulls). Several meet a result on their bank, and
  up to 4 results wait at once (seen in simulation). Every pull must return
  its data and the collision flag must stay clear.
- 16 samples after the end of block 5's first window, 40 pulls of bank 1
  (positions 1, 5, 9 and on). They hold bank 1's results until each has
  been queued for 12 cycles, so some writes take the bank. Each pull must
  return its data or 0, and the collision flag must be set exactly when one
  returned 0 (6 did in simulation).

It then checks that every block raised flag 1 within 200 samples of its last
window and that all 128 positions hold their newest window after an
``ABORT``. It fails on a partition whose queue holds two results, where the
first burst loses a write. The bench's noise gives small window sums (a few
units after the shift by 7), so a lost write shows as a difference of one or
two in a position's value.

``window_wrap`` tracks on noise with the code planted (P = 300) with block 0
of the window running across tap 1,015 from the start of the track. Before
the first sample the chip window is preloaded with one chip per entry, entry
e holding the chip that positions 8e to 8e + 7 meet first. With W0 = 1,016 -
8e, the positions of entry e at lags 0 to 7 meet their chip 0 in the track's
first chip, before the window shifts, so they start only if the preload wrote
that entry. The first track takes the deepest entry that block 0 uses, e =
(``LANES`` - 4) / 8 rounded down (W0 = 1,000 and positions 16 to 20 at 24
lanes; W0 = 976 and positions 40 to 44 at 48 lanes), right after a reset; the
second takes entry 1 (W0 = 1,008, positions 8 to 15) without a reset, so the
chip window still holds the first track's chips. Each track runs five
symbols and checks every report and each rise of ready flags 0 and 1 as
``slip_edges`` does, and after an ``ABORT`` every position against its
newest window despread from the recorded samples. On an RTL copy whose
preload writes entry 0 alone (the preload's ``chip_window[i] <=
chip_window[i-1]`` removed from ``rbb_stream_control``,
``tests/cases/checks_bad/preload_shift.edit``) it fails at 24 lanes (14 of 89
positions differ after the first track and 28 of 97 after the second) and at
48 lanes (4 and 36 of 128; ``make bench-lanes-bad``), and it is the only
partition run that fails there. In the other runs no position of block 0
lies beyond tap 1,015 (read from their W0), so each block-0 lane meets its
chip 0 after the chip window has shifted past the preloaded entries. The
ready flags come in step on that copy, so the values after the ``ABORT`` are
what shows the fault.

The three partition runs added before those answer surviving mutants of the
partition draw:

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

Besides the word compare, the top-level testbench holds two rules of the
Interface specification at the ports in every run:

- a frame whose STS words are offered from its strobe on takes exactly
  ceil(N/32) of them before its FRAME arrives (Boundary and STS). dr03_sts
  uses the largest N, 4,095 chips in 128 words.
- the first ACQ packet after a FRAME, for an O beyond that FRAME's boundary,
  has O at or after the first multiple of 1,024 at or after X + 247, where X
  is the pin sample index at which the FRAME's last word left. The top's
  sample time is at most 9 samples behind the pins, and no acquisition starts
  while a FRAME waits (Requests that meet). backpressure holds its FRAME and
  then reports the acquisition that follows it.

dr10_core_reset fires the strobe of its second frame 10 samples after the
tracking start, where the top's sample time is 1 to 7 samples past that index,
so the strobe must be taken (Boundary and STS).

At the top, malformed_cfg answers two mutants of the ``rbb_top`` draw that act
only when a ``TAPREQ`` meets a ``SUM_LAG`` on one bank. The top sends a
``TAPREQ`` only in a TAPREAD or after its own last pull of a frame, but an
ABORT leaves the pull burst under way running on, and a TAPREAD right behind
the ABORT sends its ``TAPREQ`` at once. The case therefore aborts twice while
the chains carry pulls:

- while window block 0 of a tracking on noise is pulled from the acquisition
  sets. The ``TAPREQ`` for position 5 of antenna 3 reaches that partition in
  the cycle of the ``SUM_LAG`` for position 9, on the same bank (mutant 19).
- in the search of a second acquisition, while pass 1 is pulled from the
  preamble sets. The ``TAPREQ`` for lag 7 of antenna 2 meets the ``SUM_LAG``
  for lag 47, on the same bank (mutant 106, which also lets that request take
  acquisition bank 3).

In both the ``SUM_LAG`` goes first, and the ``TAPREQ`` must wait a cycle and
still return its own tap. Each mutant returns the pulled word instead, so the
TAPS word differs from the one due (``ffffffff`` for antenna 3 and ``00020005``
for antenna 2).

malformed_cfg also reaches the DC removal's saturating clamp, which no other
top-level run did. With a steady ``DC_SHIFT`` the offset (accumulator >> k)
follows the mean of 6-bit samples, so it never leaves -32 to 31 and the clamp
always takes the narrow path. Only a smaller ``DC_SHIFT`` written over a large
accumulator brings the offset to 64 or more. The interface specification
(Requests that meet) applies the write from the next sample that leaves the
FIFO, which the top's ports do not fix, so the case puts it where every landing
gives the same samples:

- every antenna's input is +31 for the four symbols before tap 760 of the
  second acquisition's last symbol and -32 from there on, so the accumulator
  stands near 31 x 1024.
- ``DC_SHIFT`` goes from 10 to 7, written 9 samples after the first -32
  sample. The model runs every landing from 9 samples before the write to 104
  after it (Test cases, Timing the model leaves open). At each of them the
  offset starts between 190 and 250 and stays at 64 or more for over 100
  samples, and the accumulator stays positive up to the symbol end, so every
  sample from tap 760 on leaves the DC removal as -32.
- after the second ABORT a TAPREAD returns antenna 0's acquisition taps 760
  to 1015.

A clamp that used the offset's low 7 bits would pass +31 instead of -32
wherever those bits are 97 or more, and the offset crosses 97 to 127 (and 225
to 255 after an early landing) within the 256 taps read, at any landing. The
partition's mutant 13 does this and now fails malformed_cfg with Q sums 63
too high in the TAPS packet (``0049fff5`` where ``000afff5`` is due, at tap
767).

sof_late and dr03_outside each abort their first tracking where a partition
is finishing work that the ABORT cuts, and then acquire again and send a FRAME
that is compared word for word (Interface specification, Ready flags):

- sof_late sends the ABORT 10 samples after the model's end of result 0's late
  window. The ABORT reaches the partitions before the discriminator has
  finished that result, and the result finishes after the top's ``CLEAR``.
  With a partition that still raised flag 0 for it, the engine's
  ``walk_origin_kept`` assertion fired, and without assertions the FRAME
  differed in words 2, 4 and 9 to 17. Of the ABORT points
  from 80 samples before that end to 200 after it, in steps of 2, the seven
  from 4 to 16 failed on that RTL.
- dr03_outside sends the ABORT 12 samples after the model's end of window
  block 0. The window result queue then still holds the block's last write,
  which is made only when the next ``TRACK_START`` opens the stream, 3 cycles
  after it. A partition that raised flag 1 for it, or one that dropped the
  flags only until the ``TRACK_START`` request, gave wrong STS peaks and first
  path. Of the points from 40 samples before the block's end to 240 after it,
  the one at 12 failed this way. Those from 80 to 92 failed too, and at 86,
  the one traced, the ABORT had cut result 0, whose flag 0 rose after the
  ``CLEAR``.

On the RTL with the repair every one of those points passes.

dr02_phase brings every partition to the late lane's double report, which the
top must take as one result from the second report (Top operation, Tracking).
The main path at 6.8 samples with the clock 40 ppm slow gives P = 6, so the late
lane ends its window on tap 1015. The timing loop slips backward once, at S_5,
and every late lane reports result 4 twice. In simulation the two raises of
ready flag 0 came 9 cycles apart, while the top's sample time stood near
S_5 + 20, and the top pulled the items at a sample time of S_5 + 372. The
boundary falls in the next symbol, so result 4 is the last result used and
reaches the FRAME in two ways:

- ``TIMING_THRESH`` equals the size of the accumulator after result 4, so the
  loop stands exactly on the threshold there. Any loss in E or gain in L in the
  second report sends a second backward slip, which the FRAME's net slips
  count. Top mutant 11 never loads antenna 7's held early I, so the second
  report takes the register's start value instead of 79, and the FRAME shows
  net slips -2 (``f2cefe00`` where ``f2ceff00`` is due).
- the array power word is the second report's item 5. Antenna 0's value there,
  34,041, has bit 9 clear, so a stuck bit 9 of the held power (partition mutant
  12) raises the word by 512. The noise seed was picked for that.

The engine's old handling, which cleared and pulled at the first ``POLL`` that
saw flag 0, also passes this run, because its ``POLL`` happened to follow both
raises. Only a ``POLL`` between the two raises shows the difference, and the
ports cannot place one there.

Results
=======

From the complete sign-off runs of each level on the final RTL. ``rbb_top``:
``signoff run signoff/rbb_top.toml -j 8 --record`` on top-34 (commit 536088e),
beside the project's own checks.
``rbb_rx``: ``signoff run signoff/rbb_rx.toml -j 6 --record`` on rx-19
(commit 00d61a2). The figures in brackets are top-32's, on the RTL before
both repairs of the partition. The draws changed with the RTL, so a mutant's number is
that of its own draw.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``rbb_top``
     - ``rbb_rx``
   * - twelve runs of the top-level testbench
     - 15.7 s of RTL simulation, beside the project's own checks (39.2 s)
     - 13.3 s of Verilator's own time as the bench of antenna 0, with no
       note from the command
   * - lines, branches
     - 97.0%, 94.6% (96.8%, 94.5%)
     - 99.8%, 99.9% (both benches)
   * - mutants, all modules
     - 27 of 30 (28)
     - 30 of 30, 25 by the top-level testbench alone
   * - mutants, control logic
     - 13 of 20, one more proved equivalent by the command (14)
     - 18 of 20, 13 by the top-level testbench alone

dr02_phase now catches top mutant 11 and partition mutant 12. The times move
with the load of the machine, so the totals do not compare directly.
malformed_cfg still meets its pulls at the two ABORT points, since the engine's
tracking loop keeps its cycle timing whenever no double report is due.

The bars are 26 of 30 and 14 of 20. On top-32's RTL the top met the second
exactly. On the final RTL it misses it by one: the window result queue's
repair brought survivor 92, and the others (90, 94, 98, 100, 103, 108) were
survivors before, 90 and 103 acting only at a forward slip over a window
position's chip 126 and after the stream has passed an STS window, which only
the partition testbench drives (below). On the top-level testbench alone the
partition level misses both bars by one, so at a release it would fail. The
mutants
that only the partition testbench catches are listed below, with the reason why
the top does not reach them.

Surviving mutants
=================

Every survivor was run against every case and read in the RTL. Two of them are
proved equivalent by ``make mutant-proofs`` (Equivalence proofs, below), and
for a third the same harness found a counterexample. The other reasons are not
proofs. "No port difference" means that no sequence of inputs was found under
which an output changes, "outside the top" that the change acts only on
partition inputs that the top never produces.

.. list-table:: ``rbb_top`` draw (``signoff run --only mutants`` on the RTL of 5093dbd; the draw on 6856aae had the same survivors but 0 and 92, one number lower from 8 on, and top-32's differed from that in 17, caught there, and 24)
   :header-rows: 1
   :widths: 6 34 60

   * - Number
     - Change
     - Why no run catches it
   * - 0
     - ``rbb_stream_control.sv:600``, antenna 6, the window result queue's
       force to the bank stuck at 1, so every window result goes before a
       pull on its bank
     - Outside the top. It changes only a pull that meets a window result
       on its bank, and the top pulls a window block about a symbol before
       the next block's first write, so its pulls never meet one. The
       partition testbench's ``window_pulls`` would catch it (its mixed
       burst must return every pulled word), but that bench is not a bench
       of ``rbb_top``.
   * - 8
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
   * - 17
     - ``rbb_rx_control.sv:317``, antenna 5 ``work_cancelled`` not set by the
       core reset
     - At the top a partition's ingress reset is asserted whenever its core
       reset is, through registers of the same depth (``rbb_top.sv``), and the ingress
       reset sets the flop too. A core reset alone reaches a partition only
       from its own testbench, which has no such run. In top-32's draw this
       slot held mutant 24, antenna 7's ``complete_flag`` set instead of
       cleared at a start, which survived there because the top reads antenna
       7's ready flag 6 only after the upper chain has found antenna 0
       complete, and the partitions search in lock step.
   * - 90
     - ``rbb_stream_control.sv:457``, antenna 1, window lane 0's compare with
       the lane of a forward slip's skipped last position stuck at 1, so lane
       0 also ends its window when a slip skips chip 126 of another lane of
       its block
     - It acts only at a forward slip that skips the chip-126 tap of a window
       position, that is with a window position at lag 0 to 8. In all twelve
       runs no forward slip skips a window position's chip 0 or chip 126 on
       any antenna (the skip flags at the lanes' issue never rose, seen in
       simulation with a probe on every partition). ``slip_edges`` in the
       partition testbench runs such slips (Known weaknesses).
   * - 92
     - ``rbb_accumulator_sets.sv:105``, antenna 6, preamble bank 2, the
       force to the bank taken from any result, so a search's drain write
       there goes before a pull
     - Reasoned from the RTL and not simulated. The top's pulls meet a drain
       write only in the back-to-back groups of a search's last pass, and
       it keeps only the group that follows the ``POLL`` that returns flag
       6, after the last drain write, so a 0 from an earlier group is never
       used. The report collision flag that such a pull sets holds only
       until the next ``CLEAR``, and the engine sends a ``CLEAR`` for the
       tracking results and another for the final CIR before it reads the
       status at the end of the frame. A ``TAPREQ`` that meets the drain
       waits a cycle longer, which no word shows.
   * - 94
     - ``rbb_rx_control.sv:207``, antenna 7 ``track_running`` stuck at 1
     - Outside the top. It changes only a ``WINDOW`` sent after
       ``TRACK_START``, and the engine always sends ``WINDOW`` first.
   * - 98
     - ``rbb_search.sv:251``, antenna 7, the enable of bank 3's
       ``drain_pointer`` clear at ``last_chip`` stuck at 1, so the pointer is
       cleared in every cycle in which it does not step
     - Not equivalent. ``make mutant-proof-top97_search_drain`` gives a
       counterexample at the ports of ``rbb_search`` after about 270 cycles:
       bank 3 writes its first result of a pass, is refused the grant in the
       next cycle and its pointer returns to 0 (``drain_select`` 0 where 1 is
       due), so the lanes of that bank are drained again from lane 0 at later
       lags.
       No run brings such a refusal to a port. A test needs a pull or
       ``TAPREQ`` on antenna 7's bank 3 while a pass drains, with that
       search's results checked exactly.
   * - 100
     - ``rbb_rx_control.sv:208``, antenna 6 reset state ``FINAL`` instead of
       ``IDLE``
     - It sets only the partition's abandon flag on an ADC reset while idle,
       and the top does not read that flag.
   * - 103
     - ``rbb_sts_correlator.sv:102``, antenna 3, ``b_beyond`` stuck at 0, so
       the count of chips used is not set to the STS length when the stream
       passes the window
     - The count only limits the chips taken while the correlator collects,
       and the top sends every chip of an STS before the stream reaches the
       window's end. In the twelve runs the stream passed the window in 88 of
       the 96 partition STS runs, with the count at 67 where the STS length
       was 64, and no chip was taken after that point on any antenna (seen in
       simulation with a probe on every partition). The count matters where
       the window ends or was passed before all chips arrive, which only the
       partition testbench drives.
   * - 108
     - ``rbb_top_engine.sv:1871``, TAPREAD ``POLL`` burst tag load inverted
     - No port difference. The tag is cleared in the settle cycles after each
       ``TAPREQ``, and the partitions ignore a ``POLL`` tag. Not proved.
       ``burst_tag`` is a port of ``rbb_top_engine``, so a miter of the engine
       alone fails wherever the tag differs. A ``POLL``'s tag also leaves each
       report node unchanged on ``out_tag`` and on ``pull_set`` and
       ``pull_tap`` (with ``pull_valid`` low), and comes back to the engine as
       ``return_lag``, so the claim needs the top with its eight partitions.

.. list-table:: ``rbb_rx`` draw, both benches
   :header-rows: 1
   :widths: 6 34 60

   * - Number
     - Change
     - Why no run catches it
   * - 92
     - ``rbb_sts_correlator.sv:36``, the STS control clock gate always enabled
     - Proved equivalent (``make mutant-proof-rx92_sts_gate``), so it costs
       power alone. While the correlator is idle, every register on the
       control clock holds by its own logic or feeds only stages whose valid
       bits are 0, and ``STS_START`` clears or loads all of them. The proof
       takes the clock gates as register enables.
   * - 93
     - ``rbb_accumulator.sv:162``, ``|slot`` dropped from ``busy``
     - Proved equivalent (``make mutant-proof-rx93_accumulator_busy``) under
       the accumulator's own assertions. A slot bit is set in the cycle of the
       sample's first stage and cleared by the write that leaves the queue, so
       every slot is also covered by ``stage_valid`` or the queue count. The
       only exception is an overflow of the write queue, which is itself a
       failure (below). Without the assertions the proof fails in 9 cycles
       on exactly that: four writes in a row, then a stalled stream.

.. list-table:: ``rbb_rx`` draw, caught by the partition testbench alone
   :header-rows: 1
   :widths: 10 32 58

   * - Number
     - Change
     - Why the top-level testbench does not catch it
   * - 0
     - ``rbb_stream_control.sv:237``, the block decode of a slip's skipped
       last window position stuck at 0 for block 4, so a window lane of
       block 4 whose chip 126 a forward slip skips does not end its window
     - Caught by ``slip_edges`` (block 4 at lags 0 and 8). No top-level run
       caught it in the sign-off draws of rx-17, rx-18 and rx-19; which window positions the
       top's runs put at lags 0 to 8 across a forward slip was not read out.
   * - 1, 100
     - ``rbb_accumulator_sets.sv:119``, a bank enabled in every cycle.
       ``rbb_search.sv:143``, ``pass[3]`` stuck at 0 where a pass issues
     - Each acts only while a search holds (``cir_hold``, ``search_hold``). A
       hold needs a pass's result drain to wait until the next pass's last
       chip step, about 250 cycles, and only pulls and ``TAPREQ`` words on
       the drain's bank delay it. The top sends chain words every other
       cycle, except for the back-to-back groups of a search's last pass,
       which has no next pass, so each bank's six drain writes of a pass find
       free cycles. No run of the twelve holds a search (seen in simulation).
   * - 7
     - ``rbb_lanes.sv:83``, lane 12 (window lane 9) loads its start flag in
       every stream cycle
     - A chip's Q step then takes the start flag of the next cycle's sample.
       The two differ only when the chip view moves between the two samples
       at the lane's chip 0. Without a slip this happens only at a position
       of phase 7, which for this lane is position 135 of the last block,
       which writes nothing. With a forward slip the lane's window must start
       or end at tap 1014 or 1015, which puts window positions on lags 0 to
       8. The interface specification (Request bus) leaves a slip's outcome
       there open, and the test cases keep out of it.
   * - 23
     - ``rbb_sine_lookup.sv:98``, bit 5 of the set lookup's sine magnitude
       lost in its negative value
     - The set lookup serves only the ``PHASE`` request, and the top sends
       every ``PHASE`` with 0 (Top operation, Acquisition), whose sine is 0.
   * - 27
     - ``rbb_stream_control.sv:619``, bit 0 of the index inverted where the
       window result queue moves up, so that entry 0 takes itself, entry 1
       takes entry 3 and so on
     - It changes only a queue that holds two or more results when its head
       is written. A result waits behind another only when a pull holds the
       head's bank, and the top pulls a window block about a symbol before
       the next block's first write, so at the top every result is written
       in the cycle after it is queued.
   * - 106
     - ``rbb_discriminator.sv:81``, the capture of the held sums stuck at 1,
       so they load in every cycle
     - The reason below was read for the earlier draw's mutant 105 (the held
       late Q sum alone loaded in every cycle) and not read again for this
       one. It differs only when the second report of a double report starts
       after the late lane has begun its next window, 8 samples on. That
       takes a window block pulled across the grid start, and in dr02_phase
       the second report starts 6 cycles after its capture. Block 3's ready
       flag rises about 10 samples before the capture, and the top pulled
       blocks 66 to 98 samples after their flags, so this pull comes about
       90 samples after the grid start. Only block 0 ends early enough
       before a grid start, and in the first sweep that is result 1, which
       no slip can make a double report. Even with such a pull dr02_phase
       would pass. With the power unit of every partition taken every other
       cycle from the capture, antenna 0's second report used a late Q sum
       of -3 instead of 291 and the run still passed (seen in simulation).
       The lower late power moves the timing loop away from the backward
       threshold that it stands on.
   * - 90
     - ``rbb_accumulator_sets.sv:97``, preamble bank 1 read by the
       read-modify-write stream in a cycle without a sample
     - It changes only another access to that bank while the preamble set
       accumulates. At the top, tracking pulls and window results go to the
       acquisition set, and TAPREAD and SEARCH wait until the top is idle, when
       no set accumulates.
   * - 94
     - ``rbb_rx_control.sv:251``, the final CIR starts without waiting for
       the accumulator
     - The accumulator's last write leaves with a later sample, and at the
       top the samples go on after the boundary. In every frame of the twelve
       runs the accumulator was idle 4 or 5 cycles after the boundary had
       passed, and the stream control 7 or 8 cycles after it, so the final
       CIR waits for the stream control in any case (seen in simulation).
       Samples stop only at an ADC reset, and at the top that also resets
       the partition's ingress and abandons the frame.
   * - 98
     - ``rbb_stream_control.sv:625``, the slot select of the queue's block
       numbers inverted, so that a new result's block goes to every entry
       but its own
     - Read in the RTL, not simulated. With one result queued at a time, as
       at the top, the head then carries the block of the result before it.
       Each block's count is completed by the next block's first write, one
       sample after its own last, and the last block's (positions 126 and
       127 at 24 lanes) only by the next sweep's first write. A flag one
       sample late moves no FRAME word. Why the last block's late flag moved
       none in the twelve runs was not read out.

Equivalence proofs
==================

``make mutant-proofs`` proves that a surviving mutant changes no output of the
module that holds it. Each proof in ``scripts/mutant_proofs/`` has an edit
(``NAME.edit``: the file, the line, the text and its replacement, which must
occur exactly once on that line) and a SymbiYosys file. The target applies the
edit to a copy under ``build/mutant_proofs/NAME/mutated/``, and ``miter.tcl``
reads the module with its submodules twice, once from ``rtl/`` and once with the
copy, and joins the two on the same inputs. Registers are kept out of the
memories' read ports, so every register pair has its name from the RTL. The
proof asks for equal outputs in every cycle after the first. A proof that ends
in anything but PASS (FAIL, UNKNOWN, a time-out after 600 s or an error) fails
the target.

The miter assumes the following:

- Both copies start from one arbitrary state. Every register of the copy reads
  as its partner in the original in the first cycle, and reset is asserted in
  that cycle. After it every input is free, reset included.
- The module's own assertions are assumptions. The benches check them in every
  run, so the proof holds wherever a run would pass.
- A clock gate is the enable of the registers behind it, as in the sign-off
  command's own proof. ``icg_model.sv`` gives the kit's gate as a latch and an
  AND gate, which ``formalff -declockgate`` turns into enables, and leaves out
  the test pin, because ``scan_en`` is 0 in functional mode.
- A register that the mutation leaves without a load is removed from its copy,
  and its partner then starts free. This widens the starts and cannot hide a
  difference.

None of the three modules holds an SRAM. The accumulator's bank data are
already its inputs.

Where abc pdr does not converge we use k-induction (smtbmc with yices) and a
lemma module (``NAME_lemmas.sv``). Its inputs named ``equal_`` followed by a
register's name are the register pairs that may differ, each with the condition
under which it is read, and every other pair is asserted equal. The depth is one
more than the induction needs, so that no induction window holds the first
cycle, whose start is arbitrary.

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - Mutant
     - Target (``make``)
     - Engine
     - Result, wall time
   * - ``rbb_rx`` 93
     - ``mutant-proof-rx93_accumulator_busy``
     - abc pdr
     - PASS, 10 s to 26 s in two runs
   * - ``rbb_rx`` 92
     - ``mutant-proof-rx92_sts_gate``
     - smtbmc, depth 5
     - PASS, 137 s to 227 s in two runs (induction needs 4 cycles)
   * - ``rbb_top`` 97
     - ``mutant-proof-top97_search_drain``
     - abc pdr
     - FAIL, counterexample at step 269 to 273, 75 s to 229 s in four runs
   * - top 9, caught by dr01
     - ``mutant-proof-rx93_accumulator_busy``
       ``MUTANT_EDIT=tests/cases/checks_bad/mutant_forward.edit``
     - abc pdr
     - FAIL, counterexample at step 6, 5 s

For 92 the original holds every control register while the correlator is idle,
and the copy reloads them each cycle. The lemmas state that the stage registers
(``a_``, ``b_``, ``c_``, ``d_term``, ``read_select``, ``scan_value`` and
``lag_power``) are equal wherever their valid bit, ``clearing`` or the scan
reads them, and that the stages are empty when the correlator is idle or four
cycles into a scan. The flags that end a run (``b_beyond``, ``b_last``,
``b_missed`` and ``c_last``) count as stages there. ``STS_START`` clears them
and they are read in every cycle, so they must stay equal. ``b_chip_number`` may
differ while ``b_valid`` is 0, because the chip buffer looks up its slot only
for a valid sample. abc pdr alone ran out of time on this miter, with the lemmas
and without.

The times are SymbiYosys's own, on a shared machine, and ``make
mutant-proofs`` took 167 s in all. It runs the two proofs that pass. The harness
of 97 stays, so that its counterexample can be repeated. The mutant edits are
written from the sign-off command's ``mutants.csv`` and, for 97, from its
mutated netlist (``mutants/mutated.v``), which shows that the stuck net is the
enable of the clear at ``last_chip`` for bank 3 alone.

Known weaknesses
================

- ``adc_rst_n`` asserted alone at a partition while either set accumulates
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
  the STS peaks of dr02_phase, so a change in latency alone, as top mutant 7,
  goes unseen.
- malformed_cfg meets the pulls only at the two ABORT points found in
  simulation, because the specification does not fix the cycle in which a
  ``TAPREQ`` reaches a partition. A change in the engine's or the decoder's
  timing can move the ``TAPREQ`` off its ``SUM_LAG``, and the run would then
  still pass without testing the wait.
- sof_late and dr03_outside cut the partitions' work only at the ABORT points
  found in simulation. The window at which a cut result or block could outlive
  the ``CLEAR`` was 14 samples wide for a result and 2 for a block, so a change
  in the engine's, the decoder's or the partition's timing can move the ABORT
  off it, and the runs would then still pass without testing the repair. No
  run aborts with ``SEARCH`` or the ingress reset at such a point.
- An ABORT cannot cut a TAPREAD or a SEARCH command. The configuration decoder
  takes the next packet only when the command has answered, so an ABORT sent
  behind a SEARCH acts only after the search has finished (seen in
  simulation). The interface specification now says so (Configuration
  packets, and Requests that meet), but no run checks it.
- The top's wait of 256 samples for a double report rests on the partition's
  report latency, which the interface specification does not bound. The
  latency was measured in simulation only, in dr02_phase, without a window
  block pulled at the time.
- dr02_phase catches top mutant 11 and partition mutant 12 only because its
  threshold sits exactly on the accumulator and its noise seed leaves bit 9 of
  antenna 0's power clear. The generator keeps the threshold, but a new seed or
  channel could lose the second.
- A window lane at lag 1015 restarts its window on a repeated chip 0. In
  dr02_phase this happens to window position 89 at S_5, but block 4 is never
  pulled before the boundary, so no run compares the result.
- dr10_core_reset's early strobe checks the opening of tracking only at the
  pin-to-sample lag that the simulation happens to have there. With
  ``SOF_LEAD`` 720 no earlier strobe has a single boundary for a sample time
  surely past the tracking start, and with 1,023 (sof_early) the earliest such
  strobe lies 3 to 9 samples past it. The final CIR of that frame covers 728
  samples of one symbol, and the rest of the preamble set still holds search
  results, so its first path and phases follow the channel less closely than
  in the other frames, although they are compared word for word.
- The long STS of dr03_sts and the acquisition after the held FRAME in
  backpressure add about 52,000 core cycles to the twelve runs, which now take
  about 611,000 together.
- ``slip_edges`` accepts a report or a ready block up to 200 samples after
  its window ends, so a result about 155 samples later than usual would pass.
  A result one symbol late fails. Item 5 of the first result of its P = 1
  track is not compared, because that symbol begins before the tracking
  start. The run stops at 20 errors.
- The sign-off runs of the partition testbench are at ``LANES`` 24, as the
  RTL is configured. ``make bench-lanes`` (``scripts/bench_lanes.sh``, part
  of ``make check``) builds the testbench and a copy of the RTL whose
  ``rbb_rx`` has ``LANES`` 48, the widest accepted, and makes 13 of the 15
  runs there. ``window_pulls`` is written for 24 lanes: its bursts are placed
  in blocks 4 and 5, and 48 lanes make 3 blocks. ``window_slip``'s position
  loop covers no position at 48 lanes, so it would check nothing. Neither
  runs at 48, and no run is made at 28 to 44 lanes. The top-level testbench
  runs at 24 lanes only, since the top keeps its own copy of ``LANES``.
- No top-level case slips forward at a lane's chip 0 or chip 126. The
  reference model follows such slips, but the twelve cases were generated
  while it still refused them, and none has one.
- A start, slip, boundary, ``FREQ`` or ``PHASE`` that reaches a partition
  after its index takes effect within the bound that the interface
  specification gives (Requests that meet). The bound was read from the RTL
  and seen in a partition simulation outside the testbenches, and no run of
  either testbench sends such a request.
- The top testbench checks that ``cfg_tready`` stays 0 only through the 16th
  ``core_clk`` edge after the reset release (``READY_HOLD_EDGES``), while the
  interface specification gives the 18th.
- The first report of a late lane's double report cannot be read at the
  ports before the second replaces it, so no run checks that its item 5 is
  the symbol before.
- ``window_pulls`` places its bursts by the bench's sample count, which runs
  about 12 samples ahead of the stream control. Its first burst met the
  result writes as intended (up to 4 results waiting at once), but a change
  in the partition's latency could move it off them, and the run would then
  still pass without testing the wait. Its window sums are small, so a lost
  write shows only as a difference of one or two in a position's value, and
  the flag checks carry most of its weight. No run drives pulls at a bank
  while a window result waits across a ``TAPREQ``.
- sts_chips accepts any first chip from 5 to 9 for its partly passed window,
  because the testbench does not know the partition's exact latency, and the
  power it compares is the coarse one of the slot item.
- A register write at a partition in mid-stream cannot be tied to a sample at
  the top. malformed_cfg therefore changes ``DC_SHIFT`` only where the output
  saturates at every landing, and the gradual transient after a change, with
  its narrow clamp, is tested only in the partition testbench (dc_step).
