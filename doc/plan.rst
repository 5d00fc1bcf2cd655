==========================
Mahanadi-RBB specification
==========================

Mahanadi-RBB is the receive baseband of an eight-antenna UWB anchor. It
takes complex samples from eight ADCs, acquires an 802.15.4z HRP preamble,
tracks carrier and timing for the whole array, and at the start-of-frame
boundary freezes a coherent sum of the preamble on every antenna. From those
sums it finds the first path, measures the phase of each antenna at that
path, correlates the scrambled timestamp sequence (STS) and reports a
receive timestamp. The block is built in ASAP7 at 1.1232 GHz as two levels:
eight placements of the hardened receive partition ``rbb_rx`` inside the top
``rbb_top``.

Ports, registers, packets and the behaviour at every shared resource are in
the Interface specification. This document holds the data path, the sizes
and margins that follow from it, the floorplan, the clocks and the power
grid.

Figures marked *(estimate)* come from hand calculation, not from a run.
Where a figure can only come from a run that has not been made yet, the text
says so.


Normal operation
================

A frame passes through four phases, all driven by the top.

Acquisition
  Every partition sums 8 consecutive symbols into its acquisition set, then
  searches all 1,016 lags of that set against the preamble code with its
  correlator lanes. The top pulls the power of each lag, summed over the
  antennas, along the two report chains and keeps the strongest. If it is
  above the detection threshold the top starts tracking at that lag,
  otherwise it starts the next acquisition 19 symbols after the last one.
  Detection is the array's and the top's alone. A partition has no threshold
  of its own and enters tracking only on the broadcast start, at its start
  index, prompt lag and window base, whatever its own signal level, so a
  faded antenna sums the same symbols on the same grid and its taps can be
  added to the others tap by tap.

Tracking
  Every partition sums the preamble coherently into its preamble set, one
  read and one write per sample. The lanes despread the same stream as it
  passes. Three of them give early, prompt and late values once per symbol,
  and the rest sweep a 128-lag window of the growing sum, which gives the
  top a provisional channel impulse response (CIR) and first path. One
  carrier loop and one timing loop in the top steer all eight rotators and
  tap counters from discriminators summed over the array.

Boundary
  The start-of-frame strobe becomes one boundary sample index, sent to all
  partitions. Samples at or after it are not summed, so the preamble set
  holds the same symbols on every antenna. The STS correlation window is
  placed from the provisional first path.

Report
  Each partition computes the final 128-lag CIR window from its frozen
  preamble set. The top combines the eight windows, finds the first path by
  template subtraction, reads each antenna's tap there for its phase,
  collects the STS peaks, and sends one FRAME result packet.


Sample format and rates
=======================

Each ADC delivers one 24-bit word per ``adc_clk`` cycle holding two complex
samples half a chip apart, with 6-bit two's complement I and Q. The sample
rate is therefore 2 x 499.2 MS/s = 998.4 MS/s. Against the core clock of
1,123.2 MHz that is exactly 8 samples in 9 core cycles, so the core-side
stream carries one sample per cycle with one empty cycle (a bubble) in nine
on average.

A preamble symbol is 127 ternary chips spaced 4 chip periods apart, which is
508 chip periods, 1,016 samples and 1,143 core cycles. One accumulator tap
holds one sample position of the symbol, so a set has 1,016 complex taps.
Rotated samples are 6-bit signed (-32 to 31), and a 16-bit tap holds a
coherent sum of 1,024 symbols without overflow (1,024 x -32 = -32,768).
Longer preambles wrap in the base design and saturate after the first late
change.

A lane result is a sum of 127 taps times a ternary chip, at most 127 x
32,768 in magnitude, so it needs 23 bits per rail. The early, prompt and
late lanes sum 127 rotated 6-bit samples and need 13 bits per rail.


Receive partition
=================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ingress
     - Asynchronous FIFO from ``adc_clk`` with Gray pointers, unpacking to
       one sample per core cycle with one word in hand, DC removal, and the
       per-symbol power estimate. Every sample carries its 32-bit index
       across the FIFO.
   * - rotator
     - NCO with a 24-bit phase accumulator and a quarter-wave sine table,
       and the complex derotation. Frequency and phase changes arrive tagged
       with the sample index at which they apply.
   * - acquisition set
     - Four 256x32 banks. Sums 8-symbol groups, is searched while frozen, and
       then holds the tracking and final CIR windows.
   * - preamble set
     - Four 256x32 banks. Sums coherently from the start of tracking to the
       boundary, and holds search pass results during acquisition.
   * - correlator
     - ``LANES`` lanes and a window register of ``LANES`` + 8 taps. Runs
       search passes on a frozen set, or despreads the read-modify-write
       stream in tracking.
   * - discriminators
     - Early, prompt and late power, the prompt cross product with the
       previous symbol, and the power estimate, for the report chain.
   * - STS correlator
     - 32 lags of complex accumulators and a sample delay line, in flops.
   * - control
     - Registers written over the ``ctl_`` bus, the state machine, the tap
       counter, bank arbitration and the report chain node.

Ingress
-------

The ingress FIFO holds 8 entries, each an ADC word with its 31-bit word
index, and a sample index is the word index followed by 0 for the earlier
sample and 1 for the later one. The reader drains one sample per cycle
against 8 in 9 arriving, so at most about 4 entries are ever in use and the
writer needs no full flag. The reader starts a word only when it also sees
the next one, so a bubble appears only when the next-but-one word has not
arrived.

Bank interleave
---------------

Tap t of a set lives in bank t mod 4 at address t/4, so a set uses 254 of
the 256 words of each bank. Since 1,016 is a multiple of 4, the bank of a
tap is kept when the tap counter wraps from 1,015 to 0. The interleave lets
a search pass read four consecutive taps in one cycle and keeps the read and
write of the read-modify-write on different banks, as shown next.

Read-modify-write stepped by sample
-----------------------------------

While a set accumulates, every sample reads its tap, adds the rotated sample
and writes the tap back. The banks are single-port and a slot can hold one
read and one write, so we pair them by sample count, not by cycle. In the
slot where sample s+6 is read, sample s is written. A cycle without a sample
moves neither access.

Sample s+6 normally has tap t+6 when sample s has tap t. A slip between them
moves that by one tap in either direction (``SLIP``, applied only at a
symbol grid start, so at most one lies between s and s+6), which gives a
read/write distance of 5 to 7 taps. Taps t and t+d share a bank only when d
is a multiple of 4, and d is 5, 6 or 7, so the read and the write of one
slot always fall on two different banks. Because the pairing counts samples,
a bubble delays both accesses together and cannot bring a read onto the bank
of a write. The other two banks of the set are free in that slot.

A backward slip gives sample s the same tap as sample s-1. The write of s-1
is still pending when s reads, so the read value is replaced by the write
data of s-1 (forwarding). After the late change that forwarded value is the
clamped one.

FIFO output to bank write
-------------------------

The partition sees each sample at two points. The early stream is the FIFO
output, at most one sample per cycle. The late stream carries the rotated
sample, exactly 4 cycles after the same sample on the early stream (1 cycle
of DC removal and 3 of rotation). The table follows sample s from the cycle
c in which it leaves the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step for sample s
   * - c
     - Sample s on the early stream. The read of its tap is issued. In the
       same slot the write of sample s-6 goes to another bank.
   * - c+1
     - The bank returns the old tap value, which is held in a register.
       The DC-removed sample is ready.
   * - c+2, c+3
     - Rotation.
   * - c+4
     - Rotated sample on the late stream. The sum of old tap and sample is
       formed (with forwarding after a backward slip) and registered.
   * - c+5
     - The sum register holds the new tap value.
   * - c+6
     - Sample s+6 on the early stream when no bubble came between. The
       new value of s is written.
   * - c+7
     - The same write when one bubble came between.

FIFO output to bank write is therefore 6 or 7 core cycles. The 7-cycle bound
needs at most one bubble between s and s+6. Bubbles come about nine cycles
apart, and the ingress takes a word from the FIFO only when another is
already held, so synchronizer jitter can shift a bubble by a cycle but
cannot bring two together. The sum is registered one cycle before the
earliest write, which leaves the write stage a full cycle for the bank setup
and, after the late change, the clamp mux.

Correlator lanes and search passes
----------------------------------

Each lane correlates one lag of the symbol, which is the sum over chips k of
c[k] times tap[(lag + 8k) mod 1016]. On a frozen set a search pass computes
``LANES`` adjacent lags at once from a window register that holds ``LANES``
+ 8 consecutive taps. The window advances 8 taps per chip, read as 4 taps
per cycle from the four banks, so one chip step takes 2 cycles and a pass of
127 chips takes 254 cycles. A full CIR takes ceil(1,016 / ``LANES``) passes,
and the final 128-lag window takes ceil(128 / ``LANES``) passes.

The passes of one search run back to back without priming the window again.
Because 1,016 taps are exactly 127 chip steps, the window at the end of one
pass is the window of the next pass at another chip, so each pass takes its
chips in rotated order (from chip (-p ``LANES``/8) mod 127 for pass p when
``LANES``/4 is even). When ``LANES``/4 is odd a pass ends with one idle step
that moves the window by the missing 4 taps, so it takes 255 cycles. The
sums do not depend on the chip order. For example, at 24 lanes pass 1
starts at chip 124 and pass 2 at chip 121. Each lane holds its result in a
result register, and the results of one pass drain into the banks four per
cycle while the next pass runs. A search thus takes the passes plus 18
cycles of priming, pipeline and last drain. A pull that delays a drain can
hold the search, as the Interface specification, Bank access, states.

The requirements (Function) give about 258,000 lane-cycles for a full CIR,
and the project bounds it at 271,000.

.. list-table:: Full CIR search against ``LANES``
   :header-rows: 1

   * - ``LANES``
     - 24
     - 28
     - 32
     - 36
     - 40
   * - passes per full CIR
     - 43
     - 37
     - 32
     - 29
     - 26
   * - cycles per pass
     - 254
     - 255
     - 254
     - 255
     - 254
   * - full search, cycles
     - 10,940
     - 9,454
     - 8,150
     - 7,413
     - 6,622
   * - full search, lane-cycles
     - 262,560
     - 264,712
     - 260,800
     - 266,868
     - 264,880
   * - acquisition cycle, symbols (computed)
     - 18
     - 17
     - 16
     - 15
     - 15
   * - passes for the final 128-lag window
     - 6
     - 5
     - 4
     - 4
     - 4
   * - window lanes in tracking (``LANES`` - 3)
     - 21
     - 25
     - 29
     - 33
     - 37
   * - window blocks per tracking sweep
     - 7
     - 6
     - 5
     - 4
     - 4

The search times at 24, 28 and 32 lanes were measured in simulation of the
partition, and those at 36 and 40 lanes follow from the pass length.

``LANES`` is 24. It is set once to bring the partition nearest its planned
size, and in run rx-1 a synthesis with yosys and ABC alone gave about
39,700 cells at 32 lanes and 36,600 at 24. The top counts passes and window
blocks with its own copy of ``LANES``, which must change with it.

The sustained workload run measures a full CIR from the ``SEARCH`` command
to its ACQ packet, so the top's share counts as well. The top pulls every
pass but the last while the next one runs. It answers the last pass with a
burst of pulls right behind a ``POLL`` that reports the search complete, so
its own share is about 81 cycles. At 24 lanes the run took 7 cycles from the
``SEARCH`` header to the partitions' ports, 10,943 cycles of search, and 74
cycles from the search's end to the ACQ header (45 of them on the upper
chain and up to 12 for the phase of the burst), 11,024 cycles in all. That
is 264,576 lane-cycles, 2.4% under the bound.

The acquisition cycle is 8 symbols of summing (9,144 cycles), the search,
the top's share, and the lead of at least 256 samples with which the top
sends the next start, rounded up to whole symbols of 1,143 cycles. At 24
lanes that is 18 symbols. The top uses 19 (``ACQ_SYMBOLS``), which was set
when a pass took 262 cycles and now leaves about 1,260 cycles of the 21,717
to spare. The top restarts acquisition, and starts tracking, that many
symbols after the previous start.

In tracking the lanes take no bank access of their own. The stream of each
written sample is its tap t, its rotated sample and its new tap value. A
lane with lag L takes the elements with (t - L) mod 8 = 0, of chip index k =
((t - L) mod 1016) / 8, and adds c[k] times the element to its sum. Chip 0
starts a new sum and chip 126 reports it. The early, prompt and late lanes
(lags P-1, P, P+1) sum the rotated samples, so each gives the correlation of
one symbol. They must not take the written taps, which hold the sum since the
tracking start. After n symbols a slip would then change the reading by only
1/(n+1), so the timing loop would read the old error and slip again, and the
prompt cross product would grow with n squared, raising the carrier loop gain
1,600 times between symbols 10 and 400. The other ``LANES`` - 3 lanes sum
the new tap values over the lags of the 128-lag window in blocks, and each
finished lag is written to the acquisition set. One block completes in about
one symbol, so a full sweep of the window takes one symbol per block
*(estimate)*. Physical lanes 0, 1 and 2 are the early, prompt and late
lanes, and lanes 3 and up are the window lanes.

Exact arithmetic
----------------

The following rules are bit exact, and the reference model follows them.

DC removal runs per rail when enabled. The state is a 22-bit signed
accumulator, reset to 0. With shift k from ``DC_SHIFT``, dc = acc >>> k, the
output is y = sat6(x - dc), and the next state is acc + x - dc. When
disabled, y = x and the accumulator holds. The function sat6 clamps to -32
and 31.

The rotator keeps a 24-bit phase ph, reset to 0, and uses p = ph[23:16]. The
table holds s[i] = round(127 sin(2 pi i / 256)) for i = 0 to 64. With q = p
>> 6 and r = p & 63, sin(p) is s[r], s[64-r], -s[r] or -s[64-r] for q = 0,
1, 2 or 3, and cos(p) = sin((p + 64) mod 256). The rotated sample is I' =
sat6((I cos + Q sin + 64) >>> 7) and Q' = sat6((Q cos - I sin + 64) >>> 7).
After each sample, ph grows by the sign-extended 16-bit frequency word in
units of 2^-24 cycle per sample. A frequency change at index i takes effect
after the sample at i is rotated, so ph grows by the new word after that
sample and by the old word after the one before. A phase change at i sets ph
to the 16-bit value followed by 8 zero bits before the sample at i is
rotated.

The tap counter is 0 at the start index of an acquisition or of tracking and
then counts modulo 1,016, one tap per sample. It keeps counting after an
accumulation ends, until the next start, so the symbol grid of the power
estimate stays defined. A forward slip at index i gives the sample at i tap
t+2 instead of t+1, and a backward slip gives it tap t again.

An accumulation adds rail by rail. The new tap is the old tap plus the
sign-extended rotated sample, wrapping at 16 bits, except during the first
1,016 samples from the start index (counted by samples, not by tap value),
which write the sample alone. Acquisition sums exactly 8,128 samples and
then freezes the set.

Search pass p starts at lag L0 = p x ``LANES``. Lane j sums c[k] x tap[(L0 +
j + 8k) mod 1016] over k = 0 to 126 at 23 bits per rail, and lags of 1,016
or more in the last pass are dropped. Results are stored as {Q >>> 7, I >>>
7}, 16 bits each. A search result for lag l goes to address l of the
preamble set, and a final window result for position p goes to position p of
the acquisition set. The window lag of position p is (W0 + p) mod 1016.

The discriminator items are formed when the late lane finishes, from the
13-bit early, prompt and late sums. The power estimate is the sum of I^2 +
Q^2 of the DC-removed samples of one symbol, taken for the last symbol
complete at the late window's last sample. A symbol starts on tap 0, or on
tap 1 where a forward slip skipped tap 0, and a backward slip's repeated tap
1,015 ends the earlier symbol (Interface specification, Report chain, item
5). A sample adds up to 2,048, far more than 17 bits hold over a symbol, so
the sum saturates.

The STS correlator sums A[d] = chip_m x x'[base + 8m + d] over the N chips
of the sequence, for d = 0 to 31, where chip_m is -1 for a chip bit of 1 and
+1 for 0. It takes the rotated samples, which the boundary does not squash.
After the last sample (base + 8(N-1) + 31) the peak lag is the d with the
largest A_I^2 + A_Q^2 (the lowest d on ties), and the reported power is that
sum shifted right by 9, in 31 bits. A window that had partly passed before
``STS_START`` sums only the chips whose first sample came after it
(Interface specification, STS chips). Since N is at most 4,095, the magnitude
of A stays within 32 x 4,095 = 131,040, so 18 bits per rail hold every sum
exactly.

Report chain
------------

Squaring eight CIR streams at the top would cost most of its cell budget and
eight 35-bit buses in the channel. Instead the partitions square their own
taps and the words pass along two chains (upper: antennas 0 to 4, lower:
antennas 7, 6, 5), each partition adding its term or filling its own slot.
The top thus receives two summed streams and adds them. There are four kinds
of word: a sum of lag power (``SUM_LAG``), a sum of one discriminator item
(``SUM_DISC``), a per-antenna slot (``SLOT``) and a poll of the ready flags
(``POLL``).

Every partition forwards a word after the same fixed hop latency, whatever
the kind, so a word's passage is a fixed 5 hops on the upper chain and 3 on
the lower. The top issues a word every other cycle and sends each lower word
15 cycles after its upper twin, so that the two returns arrive within a few
cycles of each other and are added. The upper words leave the top region
through two repeater registers, halfway along the central channel and beside
antenna 0, since that run crosses most of the die, so the chain master issues
each lower word 17 cycles after its upper twin and the partitions still see
15. The repeater beside antenna 0 has no reset of its own and clears from the
halfway stage a cycle into reset, because a reset net from the top region
would not reach it within the cycle. At 24 lanes, pulling the first 42 passes
of a search (1,008 lags) thus takes about 2,000 cycles spread over the
passes, and the service of each pass ends about 180 cycles after its ready
flag, before the next pass's drain begins. Nothing overlaps the last pass,
so serving it the same way would add a poll round trip and then a pull round
trip to the end of every search. The top instead repeats the last pass's
pulls back to back between polls and keeps only the group that follows a
``POLL`` reporting the search complete. The encoding, the hop latency, the
delays inside a partition on which that burst relies and the items are in
the Interface specification, Report chain.

Carrier and timing loops
------------------------

A carrier loop in every antenna would drive each prompt to the same static
phase and erase the angle of arrival, and separate timing loops would slip
the antennas apart on their own noise. The top therefore runs one carrier
loop and one timing loop for the array from the discriminators summed on the
chains, and sends every correction to all partitions tagged with the sample
index at which it applies. The loop equations are in the Interface
specification, Top operation.

The correction computed from discriminator result n applies at the start of
tracking symbol n+3. We derive the margin as follows. A lane window spans a
full symbol from its own lag, so result n can finish as late as the end of
symbol n+1. The top then has symbol n+2 to poll, pull five items from each
chain, run the CORDIC and send the update, which the partitions need at
least 128 samples before the apply index. That leaves 1,143 - 144 = 999
cycles for work that takes about 200 *(estimate)*. A partition holds only
one pending update of each kind, so the top queues each update and sends it
when its sample time reaches S_(n+3) - 951. That is at least 64 samples
after the previous update of the kind has applied, allowing for the
partitions' lag behind the top, and at least 160 samples before its own
index. Slips are applied only at a grid start index, so a symbol is 1,015 or
1,017 samples long when it carries a slip.

Boundary index
--------------

The partitions' FIFO latencies differ by a cycle, so a time-based stop would
end the coherent sums on different samples. The top instead turns the strobe
into one sample index, bnd, rounded up to a multiple of 8 from its own
sample time plus the programmed lead, and sends it on dedicated repeaters
(``bnd_``) to all eight partitions. Every sample with index at or after bnd
writes nothing, and once the stream has passed bnd the preamble set is
frozen.

The index must be in the partition before the sample at bnd is written. The
budget below counts from the cycle in which the strobe is registered at the
top pin.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Basis
   * - strobe input register
     - 1
     - port rule
   * - top sample time plus lead, rounding, into the output register
     - 1
     - estimate
   * - repeater register of the band
     - 1
     - as built
   * - partition port register
     - 1
     - port rule
   * - total delivery
     - 4
     - estimate

At that moment the top's sample time lags the pins by 3 to 9 samples, and
the partitions' early streams lag the pins by about 10 samples *(estimate:
three ADC register stages to the FIFO write, one more word in hand and two
synchronizer cycles)*. So when the strobe is taken, the sample at bnd is at
least the lead plus 1 sample away from the FIFO output, and its write comes
6 or 7 cycles after it leaves the FIFO. With a lead of 64 samples the index
arrives about 75 cycles before it is needed, and with the smallest supported
lead of 32 samples about 40 cycles before.

The 7-cycle bound on FIFO output to bank write matters at the other end of
the boundary. The last sample of the coherent sum (bnd - 1) is written at
most 7 cycles after it leaves the FIFO, so the preamble set is frozen at a
fixed, short time after the stream passes bnd. The final CIR passes start
from that point, and the STS window placement below counts on it. A sample
in flight cannot be recalled after its write, so the squash acts on the
index each sample carries, not on the arrival time of the strobe.

STS window placement
--------------------

With the reset offset the STS can begin as little as one symbol (about 1,150
cycles) after the boundary. ``STS_START`` leaves the top no earlier than 256
samples after the boundary, and later when a first-path search is still
running there, which sets the least ``STS_OFFSET`` (Interface
specification, Boundary and STS). The final CIR (six passes, about 1,540
cycles at 24 lanes), its pull into the working window (about 300 cycles) and the
first-path search (740 cycles at four iterations as built) take about 2,600
cycles *(estimate)*. The STS window therefore cannot wait for the final
first path. The top places it at the boundary from the provisional first
path of the tracking window, fp_prov, so that its 32 lags start 8 samples
before that path in the symbol ``STS_OFFSET`` samples after the start of the
boundary symbol. It feeds each STS chip 32 samples before the partitions
need it (Interface specification, Boundary and STS). The top's sample time
lags the pins by 4 to 6 samples as built, and the partitions' late streams
lag it by about 10 more *(estimate)*, so a chip arrives about 40 samples, or
5 chips, before it is needed, within the 8-chip buffer. When the final first
path falls outside the 32 lags, the FRAME packet says so with a status bit.

The chips carry no index, and none is needed. ``STS_START`` carries sts_base,
and each partition pairs chip m from its buffer with its own sample sts_base +
8m, counted by the index that every sample carries. The partitions' FIFO
latencies differ by a cycle and may change during the STS, but that only
changes how far ahead a chip waits in the buffer, never the sample it meets.


Top
===

The top holds everything that concerns the whole array. It reaches the
partitions only through the request, boundary and STS buses and the two
report chains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ADC distribution
     - Pin registers at the notch edges and one repeater register per bus
       in ``adc_clk``.
   * - reset and frame timing
     - Four reset synchronizers, registered reset distribution, the
       ADC-domain word counter seen through a Gray crossing, and the
       boundary index.
   * - engine
     - The state machine, the report chain master, the carrier and timing
       loops, and the ``ctl_`` bus.
   * - configuration
     - The AXI4-Stream packet decoder and the top registers.
   * - STS chip feed
     - A buffer of 32-chip words and the chip broadcast.
   * - first path
     - Iterative template subtraction in the 128x64 working-window SRAM.
   * - phase
     - A 14-step CORDIC for the antenna phases and the carrier
       discriminator, taking at most 30 cycles (a fold cycle, then a shift
       cycle and an add cycle per step, to meet the clock). The engine
       waits for its done pulse rather than counting cycles.
   * - results
     - AXI4-Stream result packets.

The first-path search, the CORDIC and the timestamp are defined bit exact in
the Interface specification, Top operation.


Special cases
=============

Slips
  A forward slip skips one tap and a backward slip repeats one. Both are
  applied only at a grid start index, so the bank rule above holds. The
  backward slip needs the forwarding described with the read-modify-write.

Saturation (first late change)
  The preamble accumulate saturates at +/-32,767 per rail. A 6-bit sample
  can only overflow a tap within 32 of the limit, so the clamp select is
  formed beside the adder from the top bits of the old value and the
  sample, and one mux level lands in the registered write stage. That stage
  must keep at least 150 ps of setup slack at SS after routing in the base
  design.

  As built (the ECO revision in ``eco/saturation``), each rail has a low and
  a high select. Only a tap whose bits 15 to 6 read 511 or -512 can pass a
  limit. With t the sum of the old value's bits 5 to 0 and the sample, the
  high select needs t of 64 or more (the adder's carry into bit 6) and the
  low select t of 0 or less (no carry, or sum bits 5 to 0 all zero), which
  also turns an exact -32,768 into -32,767. Both settle with the low bits
  of the adder. The four selects are queued with the sum (twelve flops) and
  the clamp mux sits between queue entry 0 and the bank write muxes. The
  slip forward and ``element_value`` take the clamped sum through one more
  AND-OR level on the sum bits. Where both selects of a rail are set, the
  high clamp wins. Clamping I and Q separately bends the phase of a clamped tap, so
  with the 4,096-symbol option two paths at 10 and 40 degrees read about 23
  and 45 degrees. We accept that as a known limitation of the option,
  because the requirement states per-rail saturation.

Leading-edge ratio (second late change)
  The first-path test in the top will also require a tap above 1/4, 1/8 or
  1/16 of the peak, with a status bit when that threshold moved the first
  path. The register field and the status bits are reserved now and read
  as zero. Their encoding is given in the Interface specification,
  First-path search. The candidate test of the first-path search sits
  alone in one state, so the change adds the comparison there, together
  with about 64 flops that carry W[m] and the peak value *(estimate)*.

Search overrun
  A pass that completes while the previous pass's ready flag is still set
  raises the search overrun flag. The top must therefore poll, pull and
  clear each pass within one pass time. Its service of a pass ends about
  180 cycles after the flag.

Resets of one domain
  A reset of either domain alone abandons the frame and restarts the sample
  indexes together, as described under Clocks and resets.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - ``core_clk``
     - 1,123.2 MHz
     - 0.8903 ns
     - 25 ps / 8 ps
   * - ``adc_clk``
     - ``adc_clk``
     - 499.2 MHz
     - 2.0032 ns
     - 60 ps / 8 ps
   * - shift
     - both clock ports
     - 100 MHz
     - 10 ns
     - 25 ps / 8 ps

The two functional clocks are asynchronous. There are two modes, ``func``
and ``shift``, closed for setup at SS (0.63 V, 100 C) and for hold at SS and
FF. In the flow's constraints ``scan_en`` and ``test_mode`` are left free,
so that shift paths through clock gates are timed and get hold repair. The
sign-off constraints of each mode fix them by case analysis.

Every crossing between the two clocks ends in a two-flop synchronizer or in
FIFO data qualified by a synchronized Gray pointer. Each such path is
bounded to one core period without clock latency and has no hold check.
These are the only timing exceptions besides the asynchronous reset pins,
which enter only their synchronizers and get the same bound, and the scan
ports of the top outside shift.

In ``func`` the top's scan ports are not timed. With ``scan_en`` at 0 no
scan flop takes its SI input, so a scan input reaches no register, and a
scan output only repeats the last flop of its chain. The partition's timing
view is written without case analysis and keeps its scan arcs, so without
the exception the top would time a port-to-port path through a partition
against both 445 ps budgets (run top-6 read -315 ps at ``u_rx1/scan_in[3]``).
The testbench drives random scan inputs in every run, so the runs on the
routed netlist show that no register takes them. The flow keeps the hold
checks of these ports for the shift paths and drops their setup, and it drops
the setup of ``scan_en`` and ``test_mode`` as well, since both sign-off modes
hold them constant.

``core_rst_n`` and ``adc_rst_n`` are asynchronous, active low, at the top
pins. The top synchronizes each into its own domain and into the other one
(four synchronizers) and sends synchronous resets of equal latency to every
partition, so that the eight ADC-side word counters leave reset on the same
ADC edge. ``adc_rst_n`` goes through one register stage. The two core-domain
resets go through a second stage that drives the eight partitions and nothing
else, because a single register at the top region would have to reach antenna
0, about 700 um away, in one core period (run top-5 after its clock tree
read -89 ps of setup slack at SS on that path). With nothing in the top region to pull it east, the placer puts the
second stage between the bands. The top's
own logic leaves reset one core cycle before the partitions, which the 16
cycles that the input ports wait cover. A partition registers each reset once
more before use. No flop has an asynchronous reset, because no ASAP7
scan flop has one.

While either reset is asserted, the FIFO pointers and the core-side ingress
of every partition are held, a frame in progress is abandoned and flagged,
and the sample indexes restart together. The top's input ports accept
nothing until every partition has left reset. The effect of each reset alone
in mid-traffic is tabulated in the Interface specification, Resets.

Each partition builds its own clock trees from its two clock pins in the
middle of the pin edge, and its timing model carries their insertion delay.
At the top, ``core_clk`` enters at the right edge and ``adc_clk`` on the
notch's right edge, and each runs as one trunk along the central channel
with a short branch to every partition's clock pin. The top's clock tree
synthesis balances its own flops against the partitions' insertion delays,
so that the registers on the two sides of a partition port see the same
clock within the skew that the port budget allows. The insertion delays are
not yet measured.

Partition boundary budgets are half the period on each side: 445 ps for
``core_clk`` ports and 1,002 ps for ``adc_clk`` ports. Every partition input
is registered at the boundary and every output comes from a flop. The top's
half is checked by flat timing of the whole hierarchy. The ``ctl_``,
``bnd_`` and ``sts_`` buses leave the top through its output register and
one repeater register per band. Both bands' repeaters stand in the top region,
because the central channel cannot carry a third copy of the bus (see Central
channel). The longest stretch, from the upper band's repeater to antenna 0,
is then about 600 um and must fit in 445 ps. Flat timing of run top-21, whose
merged repeaters stood at the region's west edge, read -5.4 ps on it.

Partition clock tree
--------------------

Each clock pin of the partition drives a tree of its own, built by the
tool from SLVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx12 at the root)
and routed on M4 to M6. While the tree is built, clock wires are estimated
with the resistance of M5 (19 ohm/um) instead of the platform's 51 ohm/um,
which overstates the delay of the long clock wires.

The 18 clock gates stay where synthesis put them: one for each group of
four lanes, one for each group of four STS lags, one for the STS control,
one for the window register and one for the tap capture of each set. The tool builds a subtree
behind each gate and balances the gated branches against the free ones with
delay buffers near the root.

The eight SRAMs are taken off the tree while it is built. Left to itself, the
tool puts them on a macro tree of their own and clocks them well ahead of
the registers that write them, and every SRAM input needs 50 ps of hold
after its clock edge. Once the tree is built, each SRAM gets a buffer of its
own beside the leaf buffer nearest to its clock pin, driven from the same
parent net, so it is clocked with the registers around it. The SRAM clocks
then arrive 15 to 25 ps after the mean of the registers, as the registers
next to the SRAM row do.

Port budgets count from the mean clock arrival at the registers, so the
port registers must arrive near that mean. They stand along the pin edge
close to the clock pins, and the tree puts them within 6 ps before and
12 ps after the mean, against the 30 ps that sign-off allows in this kit.

Once the tree is built, the flow reads its constraints again with the tree
marked as built, so that port delays refer to the measured mean, and then
repairs setup at SS and hold at SS and FF. Hold is repaired with a margin of
10 ps, because flat timing of the hierarchy reads hold inside a partition
4 to 6 ps worse than the partition alone. That repair added about 4,000
buffers, and the worst misses it met were scan links between flops on gated
and free branches.

.. list-table:: Partition insertion delay (mean over the registers, routed and extracted, run rx-5)
   :header-rows: 1

   * - Clock
     - SS mean (range)
     - FF mean (range)
   * - ``core_clk``
     - 255 ps (215 to 282)
     - 161 ps (135 to 176)
   * - ``adc_clk``
     - 93 ps
     - 58 ps

The top balances its own registers against those of the partitions. Its
tree must therefore reach each partition's ``core_clk`` pin about 255 ps (SS)
and 160 ps (FF) before it reaches the top registers that exchange data with
that partition, and its ``adc_clk`` pins about 95 ps and 60 ps before. The
partition's timing models carry these delays.

Top clock tree
--------------

The partitions take M2 to M6 and the top routes no higher than M7, so no
horizontal wire crosses a partition: a net with pins on the two sides of one
detours through the channels. Run top-8 built one tree per clock over the
whole die, as the tool does by default. Its root sat at the centre of the
sinks, between the partitions of the lower band, and its trunk and branches
crossed them. Routed, the long clock nets came out at twice their
half-perimeter (300 um for 146 um), on M4 and M5 at the resistance that the
tree had been estimated with, and the top's registers arrived about 190 ps
later than the estimate that the tree was balanced on. Flat timing of that
run read -139 ps of hold at FF, and partition ports had their two sides
clocked up to 123 ps apart.

Each clock is therefore distributed along the channels by a structure that
``flow/rbb_top/cts.tcl`` places before the tool builds any tree:

* A spine from the clock pin to the nearer end of the central channel and
  along the channel to its far end, with a BUFx12 every 100 um at most.
  ``core_clk`` enters at the east end of the south edge and ``adc_clk`` on
  the notch's right edge, so the two spines run along the channel in
  opposite directions.
* A tap beside each partition clock pin: one buffer in the central channel
  that drives the pin alone. All sixteen partition clock pins face the
  central channel.
* Three groups of the top's registers, each in one free area: the top region
  and the margin east of both bands, the strips along the notch's edges, and
  the central channel with the channels between partitions. Each group has a
  buffer at its centre, fed from the nearest point of the spine on
  repeaters, and a tree of its own from the tool. The tool moves a group
  buffer to the centre of its sinks; where that lies outside the core (the
  notch) or inside a partition, the buffer is put back where it was placed.

The tool balances each group inside. The taps and groups are balanced
against each other afterwards: a sink's latency is its clock pin's arrival,
and at a partition pin that plus the partition's insertion delay from its
timing model (the middle of its clock tree path arcs). Every tap and group
is brought to the latest one's mean at SS by delay buffers (BUFx4 in RVT,
LVT and SLVT) where it leaves the spine, each step taking the slowest cell
that does not pass the target.

The band repeaters of the request and boundary buses (``lower_ctl_*`` and
``lower_bnd_*``, 83 registers, into which synthesis merges the upper band's)
form a fourth group, balanced 50 ps before the others. They stand in the top
region and drive every partition, antenna 0 about 670 um away, so their
paths to antenna 0 cross the whole channel. In run top-27 flat timing read
-23.6 ps at SS there, with the repeaters clocked 94 ps after antenna 0's
registers, while the paths from the engine into the repeaters had 371 ps to
spare and the nearest partitions' inputs 48 ps of hold at FF. The lead moves
that margin to the far paths. Global route keeps the lead when it balances
again.

The window SRAM is treated as in the partition. Its clock pin is off the
tree while it is built and then gets a buffer of its own beside the nearest
leaf buffer, so the SRAM is clocked with the registers that write it. Port
budgets count from the mean arrival at the top's registers, and each port
register more than 15 ps from the mean at SS is then moved to the leaf net
within 50 um, under the same root, whose registers arrive nearest the mean.

The balance is struck with every delay buffer of a group at one point, and
legalization spreads a chain of 30 over several microns. In run top-14 the
east group read 679.8 ps when it was balanced and 734.6 ps on global-route
estimates, with the partition taps almost unchanged. The global route stage
therefore reads every tap and group again on its own estimates, takes delay
buffers out of register groups that come after the latest partition and
adds them where a tap or group is early (top-15: registers 710.5 ps at SS,
partitions within 6 ps). A tree or spine net whose loads lie more than
80 um from its driver gives those loads a repeater of their own after the
tree is built, one for each side of the driver, halfway to the farthest
load. That brought the notch group's ADC leaf buffers (top-15) and the far
end of the last ``core_clk`` spine segment (top-16) below the slew limit.

.. list-table:: Top clock tree after the build (run top-9, placement estimates)
   :header-rows: 1

   * - Sinks
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``adc_clk`` SS
     - ``adc_clk`` FF
   * - taps and groups, balanced at SS
     - -7.2 to +6.3 ps about 773.9 ps
     -
     - -6.9 to +6.5 ps about 529.3 ps
     -
   * - top registers, mean (range)
     - 792.0 ps (757.2 to 798.2)
     - 453.8 ps (450.1 to 544.1)
     - 532.3 ps (518.2 to 560.7)
     - 340.9 ps (316.0 to 389.0)
   * - port registers about the mean
     - -18.8 to +5.9 ps
     - -2.1 to +35.5 ps
     - -14.2 to +28.4 ps
     - -24.8 to +47.4 ps
   * - partition clock pins
     - 537.2 to 555.5 ps
     - 331.3 to 409.8 ps
     - 436.2 to 450.6 ps
     - 262.1 to 314.4 ps

On the global-route estimates of the same run the mean of the top's
registers stayed where the build had put it (``core_clk`` 792.0 ps at SS,
448.9 ps at FF; ``adc_clk`` 522.5 ps and 328.4 ps), where run top-8 had
moved from 829 to 1,020 ps. Hold before repair read -4.4 ps there, against
-105 ps in run top-8.

The balance holds at SS only. Delay buffers shrink more than wire from SS to
FF, so at FF the east group, behind 17 delay buffers, runs ahead of the
partitions at the far end of the spine, whose latency is mostly wire: the
``core_clk`` pins spread over 79 ps at FF against 18 ps at SS. Hold repair
at FF covers the paths from the top into those partitions.

Routed, the partitions far along the spine came out early (run top-10, flat
timing at SS): antenna 4, 277 um along the spine, 26 ps before the top's
registers, and antennas 0 and 1, 647 um along, 105 to 115 ps before. The
spine, the taps and the delay buffers had been estimated as signal nets,
because the tree builder marks only its own nets as clock nets, and the
estimate gives a signal net the platform's 32 ohm/um where the clock
estimate has M5's 19. The spine's routed wires run on M4 and M5. On top-10's
final database the placement estimate puts antenna 0's clock pin at 449.1 ps
with the clock estimate, 612.7 ps with the platform's clock wire, and
422.8 ps on the extracted wires, while the tree had balanced it at about
553 ps. The clock stage now marks every net it builds as a clock net when it
makes it (from run top-11).


Scan and clock gating
=====================

Scan flops are swapped in after synthesis and the chains are stitched by
placement within one clock domain. A partition has 7 chains (6 in
``core_clk``, 1 in ``adc_clk``) and the top adds 4 of its own (3 and 1),
which makes 60 chains at the top pins. No chain exceeds 2,000 flops, and
in run rx-3 every chain of the partition stays under 1,500. In ``shift``
both ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns.

Clock gates are the kit's ICG behind a wrapper, with the test enable on
``scan_en``. They are placed for the lanes and the idle accumulator set, and
in the STS correlator one gates its control and one gates each group of four
lags, so that only the lags being written toggle. The ingress has none. The
SRAMs are enabled per access.

Each group of four lanes (lanes 4g to 4g+3) shares one gate, which opens in
the cycle of any member's step and stays open for the two cycles in which the
step's lower and upper parts land, and for the capture pulse of a search. In
a search every lane steps together, so the group clock runs exactly when a
lane clock would. In tracking the members step at different samples, so a
lane sees clock edges on which it does not step. Its sum and result
registers therefore take their own step enables, and only the term and carry
registers between the two adder halves load on every group clock, which is
harmless because each is read only in the cycle after it was loaded by a
step. A lane's ``add_low`` and ``add_high`` delay its enable on the group
clock. They stay correct because the group clock stops only after three
cycles with no step in the group, when both are already low.


Floorplan
=========

Partition
---------

All pins of the partition lie on its north edge, the pin edge, and its eight
SRAMs stand in one row along the south edge, flush with the core. A 256x32
macro is 8.36 x 42 um with its pins on one short side, so the row is built
of four mirrored pairs (MY beside R0) whose pin sides face a shared channel
of 6 um, with at least 2 um between pairs. That row is 96.9 um long and sets
the least core width. The acquisition set is the west four macros and the
preamble set the east four.

The read-modify-write data paths and the window register sit just inside the
SRAM row, the lanes north of them, and the ingress, rotator, STS correlator
and control between the lanes and the pin edge, so the data flows from the
pins toward the macros.

The core area follows from utilization. The 46% starting utilization is the
synthesized standard-cell area, scan flops and taps included, over the core
area less the SRAM footprints. Our own script measures it, and the sign-off
command's figure counts the SRAMs and reads higher. The core is made about
1.3 times as tall as wide, which suits the top outline (see below), and
never narrower than the SRAM row. The die adds 2.16 um all round, a multiple
of both the row height and the M4 pitch, so that SRAMs flush with the core
keep their pins on M4 tracks. The 235 pins are on M5 along the pin edge and
the supply pins on M6.

The planned size of 24,000 cells gave a partition of about 96 x 124 um.
The partition has since been synthesized and placed three times in the
project flow, each time with the module boundaries kept in synthesis. The
runs are recorded under their names.

.. list-table:: Partition synthesis in the project flow
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Area with SRAMs (um²)
     - Flops
     - Starting utilization
   * - rx-1
     - early, 32 lanes
     - 68,729
     - 11,237
     - 8,636
     - not recorded
   * - rx-2
     - 24 lanes, before the 254-cycle passes
     - 54,954
     - 9,678
     - 8,032
     - 46.04%
   * - rx-3
     - 254-cycle passes
     - 59,220
     - 10,331
     - 9,496
     - 45.89%
   * - rx-4
     - flat synthesis, bank decode from registered ownership
     - 49,315
     - 9,350
     - 9,418
     - 46.07%
   * - rx-11
     - one clock gate per group of four lanes, with step enables
     - 53,362
     - 9,716
     - 9,430
     - 45.91%

Every one of them is above the 48,000-cell ceiling. In run rx-1 the lanes
alone were 26,427 cells. Run rx-2 was placed in a core of 122.0 x 158.8 um,
a die of 126.4 x 163.1 um, and its abstract stands in the top of run top-1.
In run rx-3 the lane result registers and the pipelined lane adder added
about 1,500 flops.

The flow now synthesizes both levels flat. The flops that synthesis maps to
(``DFFHQN``) have only an inverted output, and with the module boundaries
kept, the inverter behind each flop cannot be merged into the logic of the
next module. On the same RTL, hierarchical synthesis gave 55,620 cells and
flat synthesis 49,315 (run rx-4). Run rx-4 placed the flat netlist in a core
of 120.53 x 156.60 um, a die of 124.85 x 160.92 um, at 48.86% after repair,
with 52,993 cells (7,601 buffers) and an SLVT share of 14.7%. The step
enables of the shared lane gates (Scan and clock gating) add about 4,100 cells,
and run rx-11 places the partition in a core of 123.01 x 160.38 um, a die
of 127.33 x 164.70 um.

On the pin edge the groups run west to east: report chain input at the west
corner, ADC word and ``adc_clk`` resets, clocks and core resets, ``ctl_``,
``bnd_``, ``sts_``, scan, and report chain output at the east corner. The
ADC group sits about 15 um from the west corner.

Top outline
-----------

The top is a 2:1 rectangle of W by W/2 less a notch of W/3 by W/4 at the
lower left, which the RF front end occupies. Eight partitions fill the L in
two bands that face each other across one horizontal channel.

* Upper band: antennas 0 to 4, west to east, mirrored about x (MX) so the
  pin edge faces down.
* Lower band: antennas 7, 6, 5, west to east, right of the notch, unmirrored
  so the pin edge faces up.

Both chains therefore run west to east with one abstract. The top's own
region is the east end of the lower band, beside the right edge where the
start-of-frame and result pins are.

W follows from the partition die w x h, the 12 um channel c, an edge
margin e of 5.4 um and the width r of the top region, under four bounds,
and the floorplan script takes the largest.

* Upper band: five partitions and four channels, W >= 5w + 4c + 2e.
* Lower band: the two thirds of W right of the notch hold a channel at the
  notch, three partitions, three channels and the top region, W >= 1.5(4c
  + 3w + r + e).
* Height: two bands and the central channel in W/2, W >= 2(2h + c + 2e).
* Notch: its top edge, at W/4, must not rise above the lower edge of the
  upper band, W >= 4(h + e).

The top region is as tall as a partition and holds the top's cells, scan
flops and taps at 46% on the standard-cell basis beside the working-window
SRAM (16.72 x 21.6 um), which fixes r. The script rounds W up to a multiple
of 3.24 um, so that W/2, W/3 and W/4 fall on rows and sites, and draws the
outline as the exact L polygon with the core 2.16 um inside it. A partition
about 1.3 times as tall as wide keeps the height bounds close to the upper
band's, which is why the partition core has that aspect.

.. list-table::
   :header-rows: 1

   * - Bound
     - Planned partition, 96 x 124 um, 15,000 top cells *(estimate)*
     - Run top-1, partition of run rx-2, 126.4 x 163.1 um
   * - upper band
     - 539 um
     - 691 um
   * - lower band
     - 566 um (r about 36 um)
     - sets W
   * - height
     - 542 um
     - 698 um
   * - notch
     - 518 um
     - 674 um
   * - W taken
     - 567 um
     - 741.96 um

The lower band decides in both cases. At the planned size the top region is
about 37 x 124 um *(estimate, using the 0.123 um² mean cell area of the
partition's first synthesis)*. The top of run top-1 has 29,637 cells
including its nine macros and 3,920 um² of its own cells, about twice the
planned 15,000, and with the larger partition this lets the lower band
decide by a wide margin. The SRAM stands against the east edge, centred on
the lower band, with its pins facing west toward the logic. Partitions are
placed on the 48 nm M5 pitch, rounded down, so that their pins meet the
top's tracks, which leaves the channels at 11.98 um and the central channel
at 12.00 um in run top-1.

W is not yet derived from a final partition size. Until it is, the placement
and the channel cuts below are drawn at the planned size, where W is 567
um. The nets crossing each cut do not depend on W.

.. list-table:: Placement at W = 567 um (lower-left origin, um, planned size, estimate)
   :header-rows: 1

   * - Item
     - x
     - y
   * - notch
     - 0 to 189
     - 0 to 141.75
   * - antennas 0 to 4 (MX)
     - 5.4, 113.4, 221.4, 329.4, 437.4
     - 154.1 to 278.1
   * - central channel
     - 0 to 567
     - 142.1 to 154.1
   * - antennas 7, 6, 5 (R0)
     - 201.0, 309.0, 417.0
     - 18.1 to 142.1
   * - top region
     - 525.0 to 561.6
     - 18.1 to 142.1
   * - south margin
     - 189 to 567
     - 0 to 18.1

Pins
----

ADC pins sit on the two notch edges. Antennas 0 and 1 take theirs on the
notch's top edge directly below their own ADC ports, and their pin and
repeat registers stand beside the pins and the ports. The other six take
theirs on the notch's right edge. Their pin registers stand at the foot of
that edge, and their repeat registers in the south margin at the foot of
the channel between lower partitions that lies east of their port:

* antennas 2 and 7 at the channel between antennas 7 and 6,
* antennas 3 and 6 at the channel between antennas 6 and 5,
* antennas 4 and 5 at the channel between antenna 5 and the top region.

Each of these buses runs east in the south margin and up its channel, and
turns toward its port only inside the central channel, so no ADC net
crosses a cut of the central channel. Every bus has the same pipeline: a
pin register, one repeater register, and the partition port register.

That equal depth is a rule. Exactly two ``adc_clk`` flops lie between the pins
and every partition port, for the buses beside the notch (antennas 0, 1 and 7)
as for the long ones, and the partition adds its port register. The sample
index is counted from the distributed reset, which reaches every partition on
the same edge, and not from the data. One flop more on one bus gives the same
instant an index 2 higher on that antenna (two samples per ADC word), so its
paths appear 2 taps later, the tap-by-tap sum is smeared, its phase is read
beside its path, and the common boundary stops its sum at another instant. A
long bus therefore gets no stage of its own. Should one repeater ever not
reach, every bus gets the same added stage, and the reset distribution and the
top's word counter move with it. The top's word counter leaves reset with the
partitions and holds w - 2 after the edge that captures word w at the pins,
two being the number of those flops, which puts the top's sample time 3 to 9
samples behind the pins (Interface specification, ADC samples).

Start of frame, results and ``core_clk`` are on the right edge at the top
region, with ``core_rst_n``. STS and configuration pins are on the top edge
above the east half of antenna 4 and reach the top region on M7. ``adc_clk``
and ``adc_rst_n`` enter on the notch's right edge beside the ADC pins of
antennas 5 to 7. Scan pins sit on the top edge for antennas 0 to 4 and the
test controls, and on the bottom edge for the rest. They reach the pin edge
through the channel beside the partition, since the top's repeaters avoid
legs over a partition (see Long nets across a band). Those of antennas 2
and 3 stand at the west end of the span, so that they take the channel west
of the partition and stay off the cut under its east end.

Central channel
---------------

The top routes on M2 to M7, and over a partition it may use only M7, which
is vertical. All horizontal top wiring therefore runs in the central
channel, the south margin and the top region. The technology LEF gives a
pitch of 0.048 um on M4 and 0.064 um on M6, so a 12 um channel holds 250
plus 187, or 437 horizontal tracks. The platform's global router derates
them by 25% to 328. We keep the demand at every cut under 60% of 437, which
is 262 tracks.

Demand counts each net once at every vertical cut it crosses. The table
gives the signals that must cross each cut with the pins, registers and
buffers placed as described here, at the built size (W = 741.96 um). A chain
head carries 16 nets, not 51, because the 36 data bits of a word leaving the
top are all equal (zero, or all ones for ``POLL``), so one data net runs the
length of the channel and fans out beside the first partition. The
``ctl_``, ``bnd_`` and ``sts_`` buses (53, 30 and 2 nets, the low three
bits of ``bnd_index`` being constant) run once for each band, because each
band has its own repeaters, and both start in the top region. Clocks,
resets and the test controls count 7 nets.

.. list-table:: Central channel cuts, signals that must cross
   :header-rows: 1

   * - Cut
     - x (um)
     - Chain heads
     - Hop pins
     - ``ctl_``, ``bnd_``, ``sts_``
     - Clocks, resets, tests
     - Total
     - Share of 437
   * - antennas 0 and 1
     - 138.7
     - 16
     - 0
     - 85
     - 7
     - 108
     - 25%
   * - notch corner
     - 247.3
     - 16
     - 3
     - 85
     - 7
     - 111
     - 25%
   * - antennas 1 and 2
     - 278.0
     - 32
     - 0
     - 85
     - 7
     - 124
     - 28%
   * - antennas 7 and 6
     - 392.6
     - 32
     - 17
     - 170
     - 7
     - 226
     - 52%
   * - antennas 2 and 3
     - 417.3
     - 32
     - 16
     - 170
     - 7
     - 225
     - 51%
   * - antennas 6 and 5
     - 531.9
     - 32
     - 17
     - 170
     - 7
     - 226
     - 52%
   * - antennas 3 and 4
     - 556.6
     - 32
     - 16
     - 170
     - 7
     - 225
     - 51%

Every net of a report chain hop gets two buffers in one row of the gap
between its two partitions, 4 um or more outside the central channel, one
at each side of the gap. The hop then crosses the cut between its
partitions inside the gap. A cut between the other band's partitions that
falls under a partition's report pins is still crossed by the pins on its
far side (the hop pins column). From antenna 7 to antenna 6, for example,
the 16 data inputs of antenna 6 east of x = 417.3 um are reached along the
channel. The ADC buses cross no cut, and neither do the scan nets of the
upper partitions with their pins at the west end of their spans.

The two ``ctl_`` buses set the demand east of antenna 7. Each band's bus
starts at its repeaters, and a repeater out in the channel would also take
its feed from the region along the channel. An upper repeater halfway along
the channel, which would shorten the stretch to antenna 0, therefore puts
three copies of the bus (255 nets) over the cuts between it and the region.
That only fits if the lower band's bus leaves the central channel, for
example along the south margin and up the channels between the lower
partitions as the ADC buses do.

The placer left to itself put the ADC repeat registers in the central
channel and sent antennas 5 to 7 along it, and both report chain hops and
those buses crossed the cuts, so that run top-21 measured 331, 309 and 297
nets at the cuts between antennas 1 and 2, 2 and 3, and 7 and 6 (76%, 71%
and 68%). The routed demand of each run is checked with
``scripts/channel_cuts.tcl``.

Long nets across a band
~~~~~~~~~~~~~~~~~~~~~~~

A top net whose two ends lie on either side of a partition in the same band
cannot run straight, because no horizontal top wire crosses a partition. It
goes up or down to the central channel, along it, and back. The resizer does
not know this. It buffers a long net on the straight line between its pins,
and the legaliser moves each buffer that lands on a partition to its nearest
free edge, so the net from that buffer crosses the partition again and the
router takes it round through the channel at about twice its length. In run
top-10 this left 13 buffer inputs at 495 to 737 ps of slew after global
route, and the ADC reset reached its synchronizers 174.9 ps after its
maximum delay, all on scan links between the notch and the top region, the
scan inputs of the upper partitions and the ADC reset itself.

``flow/rbb_top/channels.tcl`` therefore rebuilds every data net that has a
load no one-bend route reaches. It takes off the resizer's buffer chain on
that net and puts a BUFx12f at the driver, one at each bend outside a
partition and one every 100 um along the channel route, with nothing over
a partition, where the route runs on M7 for at most 183 um. The new nets are
held (dont_touch), so later repair leaves them on their route. Placement, the
repair after the clock tree and the repair after global route each call it
after their buffering. On top-10's placed database it found 19 such nets,
took off 64 resizer buffers and put 78 repeaters on 16 rerouted loads, after
which no net crossed, and the ADC reset met its maximum delay with 286 ps to
spare on placement estimates.

A vertical leg over a partition counts as blocked too. M7 alone could carry
it, but global route took five such legs of run top-11 round through the
channels on M2 and M3, at up to 588 ps of slew on its estimate. A load that
no one-bend route over free ground reaches therefore gets the shortest path
over free ground on a 3 um grid, a bend costing as much as three steps, and
its repeaters stand along that path. On the placement stage of top-11 run
again with this, 20 nets were rebuilt with 89 repeaters and none of them
was among the slew misses of the placement estimate.

Layers
------

Partitions route on M2 to M6, and the top on M2 to M7. The supply grids end
on the same layers, M6 in a partition and M7 at the top, so the chip keeps M8
and above over the whole block. Partition pins are on M5 along the pin edge. Top pins on the
notch's top edge are on M5, on the vertical edges on M4 and M6, and on the
top and bottom edges over partitions on M7.


Power grid and IR drop
======================

The partition grid has M1 and M2 rails under the cells, M5 straps and M6
straps, and ends at M6, where its supply pins are. The M5 straps are 0.120 um
wide, a VDD and VSS pair every 2.7 um, spread evenly over the core so that no
rail runs more than 0.6 of that pitch beyond the outermost pair, with one
more pair over the middle of each of the four pin channels between SRAMs.
The M6 straps are 0.288 um wide, a pair every 5.4 um. The SRAMs take their
supply from M4 stripes and connect to the M5 straps over them. The top adds
M7 straps over the whole outline, which reach the partitions' M6 pins and
are its supply pins. In the channels the top's cells take their supply from
M1 and M2 rails joined to the M7 straps by via stacks, so no strap runs
along the channel on M4 or M6.

M7 carries the top's vertical signals over the partitions, and it also feeds
every partition pin. Its straps are 0.544 um wide, a VDD and VSS pair every
2.7 um, which takes 40% of the layer. With 0.544 um straps every 10.8 um, as far as run
top-10, ``scripts/ir_split.tcl`` on top-9's database at default activity
(914 mW at SS) read 5.27% on VDD and 5.1 to 6.7% at the partition pins, the
partition's own 1.38% included. Pairs of 0.544 um every 5.4 um read 3.47%,
and pairs of 1.088 um every 5.4 um (runs top-11 to top-17) 3.16% and 2.8 to
4.5%. The kit's deck allows M7 no wider than 0.64 um (M7.W.2, 273 markers
on those straps in top-17's sign-off run) and no width of an even number
of 32 nm tracks (M7.W.3), so each 1.088 um strap is two 0.544 um straps,
the same metal in a pair every 2.7 um. Those figures were read with the
block's own M8 and M9 straps above M7 and the chip's bumps on M9.

The block now ends at M7, so the chip feeds it from its own grid on M8: a
VDD and a VSS strap in every 10.8 um, running east to west across the block,
with a via array onto every M7 strap of their rail where they cross. The
chip's M8 straps must be at least that dense over the block. A feed point
is such a crossing, 8,022 for VDD and 7,854 for VSS on run top-34, and
``scripts/feed_sources.tcl`` writes them into the sign-off configuration
from the top's database. An M7 strap then carries current no farther than
5.4 um to a feed.

The static IR-drop limit is 3% per rail in total, and the drops of the two
levels add. We give 1% to the inside of a partition and 2% to the top, which
is 6.3 mV and 12.6 mV at 0.63 V. The top takes the larger share because it
carries the current of all eight partitions from the feed points to their M6
pins, while a partition only spreads its own current from M6 to its cells.
The SRAMs are modeled at 2.5 mW per 256x32 macro and 3 mW for the 128x64
macro, which is 20 mW per partition and 163 mW for the block in macros
alone. The sign-off power check reads 73.1 mW for a partition (run rx-19)
and 609.4 mW for the block (run top-34). The sustained workload run gives the
activity for it. At that activity the sign-off IR check reads 0.24% VDD and
0.29% VSS inside the partition (rx-19) and 0.93% and 0.93% at the top
(top-34). At default activity ``scripts/ir_split.tcl`` reads 1.02% and 0.93%
(rx-19), over the partition's 1% on VDD, and 1.79% and 1.79% (top-34).


Timing status
=============

The routed partition (run rx-19) meets setup at SS (+2.02 ps) and hold at
FF (+4.65 ps) with extracted parasitics at sign-off, after threshold swaps on
its extracted wires, and no pin exceeds the 120 ps transition limit. In run rx-11, 21 pins had exceeded
it, because the setup repair at global route took buffers out after the slew
repair. The global route stage now repairs setup without taking buffers
out and repairs slew again after hold.

The routed top of run top-34, on rx-19's views, meets setup at SS (+11.73 ps)
and hold at FF (+6.89 ps) at sign-off, and flat timing of top-34 with rx-19 meets setup
and hold at SS, TT and FF in both modes (func SS setup +2.01 ps). Hold at FF
had been the top's last miss (top-16 -8.8 ps,
top-18 -13.7 ps), between two groups of ADC registers whose clocks are
balanced at SS and about 67 ps apart at FF. From run top-19 global route
gives the 192 ADC repeat registers 25 ps more hold margin, and routing then
leaves +6.3 ps. The tree is balanced at SS on placement estimates in the
clock stage and again on global-route estimates.

Flat timing of both levels reads the paths into a partition less kindly than
the top does with the partition's timing model. In top-20 it missed setup at
SS by 16.2 ps on antenna 0's ``bnd_index`` inputs, which the model read at
+16.9 ps. The top's routed repair therefore swaps every path into a partition
input to 40 ps of setup. That leaves two ``ctl_`` inputs of antenna 0 at
-5.4 ps flat (top-21). Both paths cross the whole central channel from the top
region and are SLVT from end to end.

At the top, the worst paths after the clock tree start at input ports
(run top-8, -44.4 ps at SS; run top-9, -28.9 ps). The input budgets count
from the mean clock arrival of about 790 ps, and 5% OCV on both sides of
such a long tree takes about 90 ps of the cycle. Run top-8's tree was about
190 ps slower on global-route estimates than on the placement estimates it
was built against, because its wires crossed partitions; run top-9's tree
follows the channels and reads the same mean on both (see Top clock tree).
What remains at global route in run top-9 is data taking the same detours:
the STS inputs entered on the north edge above antenna 4's west half, and
their repeaters stood on both sides of antenna 4 (-194.7 ps after repair).
Routed and extracted, flat timing of run top-9 meets hold at TT and FF in
both modes; the STS inputs miss setup at every corner, and four partition
ports have their two sides up to 83 ps apart at SS, because the spine came
out faster than its M5 estimate. The STS and configuration pins now stand in
the east 60 um of antenna 4's span (run top-10, which met setup at SS on
placement estimates after the tree).

Slew is repaired with a margin, because detailed routing loads long nets
beyond their estimate: to 96 ps after the tree and to 84 ps at global route
(20% and 30% inside the limit), at both levels.
Hold is repaired to 10 ps at SS and FF. A repair stage on the routed
database (``route_eco`` of each level) reads the extracted wires, written
in a session of its own. The partition's stage repairs slew and hold there
with new and resized cells and routes the changed nets again; it is not in
the partition's chain to the final database. On rx-7 (run rx-8) it changed
74 nets, but its detailed route reworked the whole die for 92 minutes and
stopped with ``DRT-1231`` on a flop of no changed net, so a routed repair
at this size costs as much as a detailed route.

The top's stage is in the chain to its final database and starts with
threshold swaps, which move neither a pin nor a wire (the flavours of a
cell differ only in their implant layers): the cells of setup paths short
of 5 ps at SS go to SLVT, and those of hold paths short of 5 ps go to RVT,
one at a time from the endpoint back, as long as the worst setup path
through the cell keeps 30 ps at SS. The extracted wires still hold after
the swaps, so the slacks that the stage reads are sign-off's. Buffers and
resized drivers, which need a detailed route, come only where hold under
2 ps or a slew pin over the limit is left. The clock groups are balanced at
SS, and at FF the channel group of ``adc_clk`` reaches its registers up to
67 ps after the notch group (run top-16), because the spine's wires and
repeaters lose less delay from SS to FF than the groups' trees: the hold
paths between the two groups are what the swaps mend.

The table below keeps the placement figures of the first runs, at
SS with 5% OCV, the specification's uncertainty and ideal clocks, with hold
also taken at SS. The SRAM models are typical only, derated by 10%, so
paths through an SRAM are estimates.

.. list-table:: Setup and hold at placement
   :header-rows: 1

   * - Run
     - Setup repair
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Worst path
   * - rx-1
     - none
     - -1,588
     -
     - -0.13
     - ``scan_en`` built as a chain of 40 buffers
   * - rx-2
     - before
     - -190
     - -36,800
     - -0.16
     - 24 gates from the tap counter through the accumulator and the bank
       decode into the stream queue
   * - rx-2
     - after
     - +9.98
     - 0
     - -0.16
     - SRAM write data
   * - rx-3
     - none
     - -94.05
     - -718.6
     - -1.64
     - FIFO output valid through the bank grant decode to the tap capture
   * - rx-4
     - before
     - -201.6
     - -1,058.7
     - not recorded
     - SRAM write data, from the bank write stage
   * - rx-4
     - after
     - +6.15
     - 0
     - -1.35
     - DC removal loop, then the STS lag accumulators
   * - top-1
     - none
     - -672.7
     - -1,468,982
     - -1.28
     - the partition's clock path, taken before its clock tree

Since run rx-1 the constraints limit fanout to 32 and transitions to 120 ps,
so repair builds ``scan_en`` as a tree. Timing-driven global placement ran
for over 30 minutes on the partition, so global placement is
routability-driven, and setup repair now runs in the placement stage of
both levels after the chains are stitched. In run rx-2 it resized 435 cells
(319 of them threshold swaps) with no area added. Run rx-3 used a placement
stage from before that change.

In run rx-3 the FIFO output valid reached every unit that steps by sample
through about 250 ps of buffers, and the bank grant decode and the tap
request capture waited for it (-94.05 ps at the capture, -29.40 ps at an
SRAM address pin). The RTL now decodes each bank from registered requests
and ANDs the FIFO valid in last, and the tap capture takes its set and bank
from delayed copies of its request, so the late grant drives only the
capture's wait and reject terms. Function and cycle timing are unchanged.
In run rx-4, with flat synthesis, the worst path before setup repair ends at
an SRAM write-data pin (-201.6 ps, 270 failing endpoints), and after repair
the partition meets setup at placement (+6.15 ps, TNS 0).

The worst path into the bank write data had +9.98 ps in run rx-2 after
repair, but it starts at the lane result registers and takes the result leg
of each bank's write-data mux, which the saturation change does not touch.
The write stage itself, from the accumulator's write register into the same
pins, has +464.10 ps at SS in the routed run rx-15, against the 150 ps that
the change needs (``scripts/write_stage_slack.tcl``), and the add and slip
forward loop +111.22 ps.

In run top-1 the partition's timing model was taken before its clock tree,
so its clock pin carries 1,928 fF and a 1,433 ps clock path, and timing
across the partition boundary is not meaningful. Register to register inside
the top the worst is -129 ps at the chain master, because the top's own
logic spread over a die that is 5% used. It needs a placement region beside
the window SRAM, which every later run has.

A trial mapping of the ingress outside the project flow failed in RVT on the
DC removal loop (a 16-way shift select and a 22-bit three-operand add in one
cycle) and passed in SLVT, so that loop is expected to take SLVT cells,
about 50 per rail *(estimate)*, within the 35% limit on the SLVT share. The
top's long routes are pipelined in the channel as described above.


RTL freeze
==========

The RTL is frozen at commit 3ee57cc. The last two changes before it came
from runs: every assertion waits for a reset, because gate-level runs from a
random start fired one at time 0, and the partitions' core resets pass a
register stage of their own, because run top-5 missed setup on that net by
up to 165 ps after the clock tree. From here an RTL change needs a reason
from a report, a review finding or a failing test, and its commit message
gives that reason.


Own checks
==========

The sign-off command judges each level alone. The scripts below measure what
it does not. Each prints one line per item and ends with exit status 1 on a
miss, and also on a file, report section or line that it cannot read. Each
was seen to fail on an input kept in ``tests/cases/checks_bad``, whose
README says how. They run from the project root on the final files of both
levels.

Flat timing
  ``scripts/flat_timing.tcl`` links both final netlists in OpenSTA, the
  partition eight times as ``u_rx0`` to ``u_rx7``, reads the top's SPEF and
  the partition's SPEF once for each copy, and times setup and hold with
  propagated clocks in one mode and one corner a session (``RBB_MODE`` func
  or shift, ``RBB_CORNER`` ss, tt or ff). Every loaded net must carry
  parasitics, every cell with signal pins must have a Liberty view, and a
  negative worst or total slack at any corner is a miss. The partition's
  SRAMs get the 10% derate of its own constraints, which the top's do not
  name. Port budgets then count from the mean arrival of both levels'
  registers together, not of one level's, and a session of the whole block
  (about 540,000 cells) takes about ten minutes, most of it spent finding
  that mean.

Clock arrival at partition ports
  ``scripts/clock_check.tcl`` uses the same flat session in ``func`` and
  compares, for every functional port of every copy, the mean clock arrival
  of the registers on the two sides (the top, or the neighbouring copy on a
  report chain hop). The two sides may differ by 5% of the period or 30 ps,
  whichever is more (44.5 ps on ``core_clk``, 100 ps on ``adc_clk``), the
  tolerance that the sign-off command gives port registers within one level.
  It also prints each copy's insertion delay from its clock pin, which is
  what the top's tree has to match. Before the final files exist it runs on
  netlists and estimated parasitics written from the clock-tree databases
  (``tests/cases/checks_bad/flat_inputs.tcl``).

Static IR drop of each level
  ``scripts/ir_split.tcl`` runs OpenROAD's ``analyze_power_grid`` on each
  final database at SS (0.63 V), with cell power from OpenSTA's default
  switching activity on the functional constraints and the level's extracted
  parasitics, and the SRAMs at 2.5 mW and 3 mW. The partition is fed at its M6 supply pins. The top is fed at
  the crossings of the chip's M8 straps with its M7 straps
  (``scripts/feed_points.tcl``), and each copy draws the partition's total at its
  pins. It judges the partition's worst drop against 1%, the top's against
  2%, and for every copy the top's drop at its pins plus the partition's own
  worst drop against 3%, on VDD and VSS. The sign-off command's ``ir``
  outputs were not used, because it judges each level alone and feeds the
  top over all its M7 pins unless the configuration lists source points,
  and because it needs a full power run of both levels first. The activity
  is vectorless, so the logic power is an estimate and not the workload's.

Central channel cuts
  ``scripts/channel_cuts.tcl`` counts, at each cut of the table above, the
  nets whose routed wires cross the cut's line inside the central channel,
  each net once and also by layer (M2, M4 and M6), and judges the count
  against 60% of the M4 and M6 tracks that the database's track grid puts
  across the channel. The cuts are placed by query, between neighbouring
  partitions, at the notch corner and 6 um east of antenna 5. With
  ``RBB_SOURCE=guides`` it counts global-route guides instead, before
  detailed routing. A net without wires or guides is a miss, since the
  counts would then be short.

Utilization, SLVT share, pins and channels
  ``scripts/floorplan_check.tcl`` also measures the top region on the
  standard-cell basis: the fence's members at the start with the taps in it,
  over the fence less the window SRAM, at most 46.5%, and after placement
  whatever lies in the fence, with the top's cell area placed outside it.
  On every level it gives the SLVT share of the level's own cells (taps and
  fill left out), at most 35%, and leaves fill and decap cells out of the
  placed utilization, so it can also read a final database
  (``RBB_PLACED``). Pin sides, channel widths and the partition's
  utilization were already part of it.

ADC register depth
  ``scripts/adc_depth_check.py`` flattens the top's netlist in Yosys with
  the partition kept whole, and follows every ``adc_sample`` pin bit through
  logic and registers to the partition port that it reaches. Bit 24k + j
  must reach only bit j of antenna k, through ``adc_clk`` registers alone,
  by one register count on every path, and inside the partition each input
  bit must reach an ``adc_clk`` register through logic alone. The count
  must be equal for all eight antennas. It runs on the synthesized and on
  the final netlists.

Scan shift
  ``scripts/scan_shift_check.py`` shifts a random stream through every chain
  of a final netlist in Icarus and checks that every bit comes out after as
  many cycles as the chain has flops, and that the chains hold every scan
  flop. A partition takes about eight minutes, and the top with its eight
  copies about an hour.
