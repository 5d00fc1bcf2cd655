=======================
Interface specification
=======================

The block is seen from outside through the ports of ``rbb_top``: eight ADC
buses, the start-of-frame strobe, the STS chip stream, configuration packets
in and result packets out, all as described here. Inside, each ``rbb_rx``
partition is driven by the top over a broadcast request bus (``ctl_``), a
boundary bus (``bnd_``) and the STS chip bus (``sts_``), and answers on a
report chain. Both levels are verified from this document. The data path
arithmetic that fixes the values in the results is in the Mahanadi-RBB
specification, Exact arithmetic.

Numbers and indexes
===================

A sample index is 32 bits and wraps. Index comparisons use the sign of the
32-bit difference, so "at or after i" means that (index - i) is non-negative
as a signed 32-bit number. Taps, lags and window positions count samples
within a symbol of 1,016 samples. All tap and lag values are two's
complement, I in the low half of a word and Q in the high half.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 24 7 9 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - 1,123.2 MHz core clock
   * - ``adc_clk``
     - in
     - 1
     -
     - 499.2 MHz ADC clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_rst_n``
     - in
     - 1
     - async
     - ADC reset, active low
   * - ``adc_sample``
     - in
     - 192
     - ``adc_clk``
     - antenna k at bits 24k+23 to 24k
   * - ``sof_strobe``
     - in
     - 1
     - ``core_clk``
     - start-of-frame strobe, a one-cycle pulse
   * - ``sts_chips``
     - in
     - 32
     - ``core_clk``
     - 32 STS chips, chip m of the word in bit m
   * - ``sts_valid`` / ``sts_ready``
     - in / out
     - 1 / 1
     - ``core_clk``
     - handshake of ``sts_chips``
   * - ``cfg_tdata``
     - in
     - 32
     - ``core_clk``
     - configuration packet word (AXI4-Stream)
   * - ``cfg_tvalid``, ``cfg_tlast`` / ``cfg_tready``
     - in / out
     - 1, 1 / 1
     - ``core_clk``
     - AXI4-Stream handshake and packet end
   * - ``res_tdata``
     - out
     - 32
     - ``core_clk``
     - result packet word (AXI4-Stream)
   * - ``res_tvalid``, ``res_tlast`` / ``res_tready``
     - out / in
     - 1, 1 / 1
     - ``core_clk``
     - AXI4-Stream handshake and packet end
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and clock gate test enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test, 0 in ``func``
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 60 / 60
     - chain's clock
     - partition k chains at bits 7k+6 to 7k (bit 7k+6 in ``adc_clk``),
       top chains 56 to 58 in ``core_clk`` and 59 in ``adc_clk``

Timing budgets at the top ports, drivers and loads are given in the
requirements, Targets, and in the sign-off limits of ``rbb_top``.

ADC samples
-----------

Each 24-bit antenna word holds two complex samples. Bits [5:0] are I and
[11:6] Q of the earlier sample (even index), bits [17:12] I and [23:18] Q of
the later one (odd index), all 6-bit two's complement.

The index origin is the first rising ``adc_clk`` edge E at which the top's
ADC-domain reset synchronizer first captures ``adc_rst_n`` high, with
``core_rst_n`` already high for at least 20 ADC cycles. The word captured at
the pins on edge E+1+w has word index w and carries samples 2w and 2w+1. The
same origin holds for every antenna, and after every reset E is taken again
at that reset's release. At each partition the ``adc_rst_n`` port rises in
the ADC cycle in which its ``adc_sample`` port first carries word 0. Since the
reset reaches all eight partitions with equal latency, the top has the same
number of ``adc_clk`` flops (two) from the pins to every partition port.

The top's own sample time is twice a copy of the ADC word count carried into
``core_clk`` through a Gray crossing. It lags the pins by 3 to 9 samples.


Top registers
=============

Registers are 32 bits and are reached by configuration packets with target
8. Fields not listed read 0 and ignore writes, and so do addresses above
0x0C. Access ``r`` ignores writes, and ``w1c`` clears each bit written with
1. When the engine sets a ``STATUS`` bit in the cycle in which a write
clears it, the bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 8 56

   * - Addr
     - Name
     - Reset
     - Access
     - Fields
   * - 0x00
     - ``CTRL``
     - 0
     - rw
     - [0] enable (automatic acquisition), [1] acq_report (send ACQ
       packets), [3:2] fp_ratio (reserved for the second late change, reads
       0, writes ignored, see First-path search), [4] carrier loop enable,
       [5] timing loop enable
   * - 0x01
     - ``STATUS``
     - 0
     - r, w1c
     - [0] configuration error, [1] frame abandoned, [2] strobe ignored
       while a result was pending, [3] strobe ignored outside tracking,
       [4] report collision or STS chip underrun seen, [5] reserved for
       the second late change (first path moved), reads 0
   * - 0x02
     - ``ACQ_THRESH``
     - 0xFFFFFFFF
     - rw
     - detection threshold on the largest combined lag power >> 3
   * - 0x03
     - ``FP_THRESH``
     - 0
     - rw
     - path threshold of the template subtraction
   * - 0x04
     - ``FP_ITER``
     - 4
     - rw
     - [3:0] iterations 1 to 8, read back as written (0 acts as 1, and 9
       to 15 act as 8)
   * - 0x05
     - ``SOF_LEAD``
     - 64
     - rw
     - [9:0] boundary lead in samples, at least 32
   * - 0x06
     - ``STS_OFFSET``
     - 2032
     - rw
     - [15:0] samples from the start of the boundary symbol to the STS
   * - 0x07
     - ``STS_LEN``
     - 64
     - rw
     - [11:0] number of STS chips N
   * - 0x08
     - ``LOOP``
     - 0x0404
     - rw
     - [3:0] carrier gain shift KF, [7:4] carrier input shift CF, [11:8]
       stored and read back, without function
   * - 0x09
     - ``TIMING_THRESH``
     - 0x00100000
     - rw
     - slip threshold of the timing loop
   * - 0x0A
     - ``FREQ_INIT``
     - 0
     - rw
     - [15:0] frequency word sent with every acquisition start
   * - 0x0B
     - ``CFG_ERRORS``
     - 0
     - r
     - count of malformed packets, saturating at 0xFFFF
   * - 0x0C
     - ``FRAME_COUNT``
     - 0
     - r
     - number of FRAME packets sent

The engine reads each register where it uses it: ``FREQ_INIT`` at every
acquisition start, ``ACQ_THRESH`` at every search decision, ``LOOP``,
``TIMING_THRESH`` and the loop enables at every discriminator result,
``SOF_LEAD`` at the strobe, ``STS_OFFSET`` and ``STS_LEN`` at the boundary,
and ``FP_THRESH`` and ``FP_ITER`` at the start of every first-path search. A
write takes effect at the next such use.


Configuration packets
=====================

A packet is a header word followed by its payload, with ``cfg_tlast`` on the
last word. The header holds [31:28] opcode, [27:24] target, [23:16] count n
and [15:0] address.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Opcode
     - Name
     - Packet and action
   * - 1
     - WRITE
     - n data words follow (n >= 1). Word i writes address + i, wrapping
       at 16 bits (four words from 0xFFFE to target 8 write ``CTRL`` with
       the third). Target 8 writes top registers. Target 15 writes the
       registers of every partition. Words to addresses without a register
       are ignored.
   * - 2
     - READ
     - Target 8 only, header alone. Returns a READ result packet with n
       registers from address (n >= 1), wrapping at 16 bits like a WRITE.
   * - 3
     - COMMAND
     - Target 8 only, count ignored, header alone except for TAPREAD.
       Address 1 SEARCH: the partitions search their acquisition set now,
       and an ACQ packet follows when acq_report is set, carrying the O of
       the last acquisition start. The top stays idle even on a
       detection. Address 2 TAPREAD:
       one payload word with [31:29] antenna, [28] set (0 acquisition, 1
       preamble), [25:16] count 1 to 256, [9:0] first tap below 1,016.
       Returns a TAPS packet of the taps at (first + i) mod 1016. Address 3
       ABORT: everything to idle, with no ``STATUS`` bit set and no STATUS
       packet sent. SEARCH and TAPREAD are accepted only
       while the top is idle. The decoder takes one command at a time, so a
       packet behind a SEARCH or a TAPREAD, an ABORT too, waits until that
       command has answered.

A packet is malformed when it has an unknown opcode, target or command, a
word count that does not match ``cfg_tlast``, n = 0 for WRITE or READ, a
TAPREAD payload with count 0, count above 256 or first tap of 1,016 or more,
or a SEARCH or TAPREAD while the top is not idle. A malformed packet is
consumed up to ``cfg_tlast``. Nothing is written or started, ``STATUS[0]``
is set and ``CFG_ERRORS`` counts it once.

The words of a WRITE are held until a correct ``cfg_tlast`` and then
committed together. Partition writes go out on ``ctl_`` after the commit,
one per cycle in address order (0x00, 0x01, 0x10 to 0x17), each register at
most once per packet with the last value written to it.

``cfg_tready`` is 0 in the reset window given under Resets. It also falls
while the decoder's input buffer is full.


Result packets
==============

A result packet is a header followed by its payload, with ``res_tlast`` on
the last word. The header holds [31:28] type, [27:16] sequence number and
[15:0] payload word count. The sequence number starts at 0 after a core
reset and grows by 1 for every packet, wrapping at 12 bits. ``res_tvalid``
and the word stay unchanged until ``res_tready`` is 1. Packets that are due
at once go out in the order FRAME, STATUS, ACQ, READ, TAPS. An ACQ result is
dropped when the previous ACQ packet has not gone out yet, and several
abandons before a STATUS packet leaves give one STATUS packet. Only an
abandon (Resets) sends a STATUS packet. A malformed packet, an ignored
strobe or a FRAME with a collision or underrun sets its ``STATUS`` bit
without one.
``FRAME_COUNT`` counts a FRAME when its last word enters the output stage.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 68

   * - Type
     - Name
     - Words
     - Payload
   * - 1
     - FRAME
     - 18
     - see the next table
   * - 2
     - ACQ
     - 3
     - the acquisition start index O, then [9:0] peak lag with [16]
       detected, then the peak power (combined power >> 3)
   * - 3
     - READ
     - n
     - n register values from the requested address
   * - 4
     - TAPS
     - count
     - one word {Q[15:0], I[15:0]} per tap
   * - 5
     - STATUS
     - 1
     - the ``STATUS`` register

.. list-table:: FRAME payload
   :header-rows: 1
   :widths: 8 92

   * - Word
     - Contents
   * - 1
     - boundary index bnd
   * - 2
     - timestamp[31:0]
   * - 3
     - [7:0] timestamp[39:32], [25:16] first path lag lambda (0 to 1,015),
       other bits 0
   * - 4
     - status: [0] no path found, [1] first path outside the STS window,
       [2] reserved for the second late change (0), [3] report collision in
       any partition, or an STS chip the top could not send on time, [4]
       STS chip underrun in any partition, [15:8] net slips (signed 8
       bits, wrapping), [31:16] frequency word in use at the boundary
   * - 5 to 8
     - phases: word 5+i holds antenna 2i in [15:0] and antenna 2i+1 in
       [31:16], 2^16 per turn
   * - 9 to 16
     - STS peak of antenna k in word 9+k: [4:0] lag d, [31:5] power >> 4
       (27 bits)
   * - 17
     - [9:0] provisional first path lag (W0 + fp_prov) mod 1016, [25:16]
       tracked symbols (grid symbols whose result was used, saturating at
       1,023)
   * - 18
     - array signal power: item 5 summed over the antennas, from the last
       result used before the boundary

The timestamp is 64 x ((Sb + lambda) mod 2^32) in units of 1/(128 x 499.2
MHz), 40 bits, where Sb is the grid start index of the symbol that holds
bnd. Its low 6 bits and bits [39:38] are 0 in this revision. Net slips are
the forward minus the backward slips decided in this frame. The frequency
word is that of the FREQ request with the latest apply index at or before
bnd, or ``FREQ_INIT`` if there was none. ``STATUS[4]`` is set with the FRAME
when bit 3 or 4 of word 4 is set. Bit [1] of word 4 is set when the final
first-path position fp lies outside fp_prov - 8 to fp_prov + 23.


Top operation
=============

Acquisition
-----------

From idle with ``CTRL.enable`` set, the top sends ``CLEAR`` (mask 0xF),
``ACQ_START`` with start index O, ``FREQ`` with ``FREQ_INIT`` and ``PHASE``
with 0, both applying at O, in that order. O is the first multiple of 1,024
at or after the top sample time plus 256, at every start from idle (after
reset, after a FRAME and after an abandon).

During the search the top polls for pass results (``POLL`` bit 2), clears
bit 2, and pulls that pass's lags from the preamble set with ``SUM_LAG`` on
both chains. It adds the two chains and keeps the largest combined power >>
3 and its lag (the lowest lag on ties).

The last pass is pulled without waiting for bit 2. The top sends that
pass's ``SUM_LAG`` words back to back (8 words at 24 lanes, lags 1,008 to
1,015), then a ``POLL`` and four idle cycles, and repeats this group. It
takes only the words of the group that directly follows the first ``POLL``
to return ready flag 6 (search complete) on both chains, and then stops.
The first word of that group enters each partition 5 cycles after the
``POLL``, which is when the partition ANDs its flags into the ``POLL``
(Report chain). Flag 6 rises only after the search's last result write
(Ready flags), so every word of the group reads a written result.

After all 1,016 lags, if the maximum is at least ``ACQ_THRESH``, it sends
``WINDOW`` with W0 = (P - 96) mod 1016 and then ``TRACK_START`` with P =
that lag at index O + 19 x 1,016. Every partition starts tracking at that
index with that lag and window base, whatever its own signal level, because
a partition makes no detection of its own. Otherwise the top starts the next
acquisition at O + 19 x 1,016, or goes idle if ``CTRL.enable`` is 0. Either
start index grows by further steps of 1,016 until it lies at least 256
samples ahead of the top sample time. An ACQ packet follows each decision
when acq_report is set. The top counts passes (``LANES`` lags each) and
window blocks (``LANES`` - 3 positions each) with its own copy of ``LANES``,
which equals the partition's.

Tracking
--------

The top polls, clears the ready bits it has seen, and for every
discriminator result n (``POLL`` bit 0) pulls items 0 to 5 from both chains
and adds the chains. Result 0 is the first whole late-lane window after
``TRACK_START``. The symbol grid is S_0 = the tracking start index and
S_(m+1) = S_m + 1,016, minus 1 after a forward slip at S_m, plus 1 after a
backward slip at S_m. Every correction from result n applies at S_(n+3).

Timing loop (when enabled)
  acc = acc + (E - L), with E and L the summed items 0 and 1. If acc >
  ``TIMING_THRESH`` (unsigned) the top sends a forward ``SLIP`` and sets
  acc to 0. If acc < -``TIMING_THRESH`` it sends a backward ``SLIP`` and
  sets acc to 0. When the loop is disabled acc stays 0 and no slip is sent.
  Every summed item is below 2^29 and acc stays below 2^33 in magnitude, so
  34 signed bits hold it exactly.

Carrier loop (when enabled)
  dphi is the CORDIC angle of (sat20(Re >>> CF), sat20(Im >>> CF)) as a
  signed 16-bit value, with Re and Im the summed items 3 and 4. The top
  sets freq = freq + (dphi >>> (2 + KF)), wrapping at 16 bits, and sends
  ``FREQ`` with it for every result.

Each update from result n waits in a queue and is sent when the top sample
time reaches S_(n+3) - 951. It then goes out at least 64 samples after the
previous update of its kind has applied, and at least 160 samples before its
own index, so a partition never holds two updates of one kind.

The loops run until the boundary. Every result whose late-lane window ends
before bnd is used and counted in the tracked symbols, and its corrections
are sent even when they apply after bnd. After the strobe the top goes on
taking results until its sample time reaches bnd + 256. Note that result 0
has items 3 and 4 at 0, and the CORDIC of (0, 0) returns 18,181, so with the
carrier loop enabled the frequency word steps by 18,181 >>> (2 + KF) at S_3.

A late lane that reports twice still gives one result. Result n is the
late window that ends at S_(n+1) - 1, and with P = 6 a backward slip at
S_(n+1) makes the late lane report it twice (Request bus). The second
report overwrites the items two samples after the first, so no pull can be
placed to read the first report's items, and a ``POLL`` can see the two
raises of ready flag 0 together or one at a time. The top knows the slips
it sent, so for such a result it leaves flag 0 set and pulls nothing until
its sample time reaches S_(n+1) + 256. It then clears the flag once and
pulls the second report's items, and result n counts once in the loops and
in the tracked symbols. We chose this over counting both reports because
the first report's items can never be read for certain. The wait leaves a
wide margin. Each report needs seven cycles of the partition's power unit,
the pulls of a window block leave the unit free every other cycle, and in
simulation both flags have risen about 20 cycles after the late lane's
first capture when no block is pulled. Whether a double report that ends
less than 256 samples before bnd is taken is left open.

The top also counts every finished window block (``POLL`` bit 1) and pulls
it, while the first-path search is idle, with ``SUM_LAG`` on the acquisition
set at tag = position, into the working-window SRAM. Blocks are no longer
pulled after the strobe. Each entry holds the combined power >> 3 twice, as
the original in [31:0] and as the residual in [63:32]. After every complete
sweep of the 128 positions it runs the first-path search, which gives the
provisional first path fp_prov. fp_prov is 96 (the prompt's position) until
the first sweep has been searched, and at the boundary it is the result of
the last sweep searched. The top waits for a search that is running at the
boundary before it places the STS window. Since the pull and search of a
sweep take up to 1,600 samples, a sweep whose last block is written less
than 1,600 samples before bnd may or may not count, and test cases keep
sweep ends out of that span.

Boundary and STS
----------------

A strobe counts as in tracking when the top sample time has reached the
tracking start index and no boundary has been taken yet. It gives bnd = the
top sample time plus ``SOF_LEAD``, rounded up to a multiple of 8, which is
sent on ``bnd_``. Measured from the pins, bnd lies between ceil8(X - 9 +
lead) and ceil8(X - 3 + lead) for a strobe fired after the word holding
sample X. A strobe outside tracking is ignored and sets ``STATUS[3]``.

After the boundary the top sends ``STS_START`` with N = ``STS_LEN`` and

   sts_base = Sb + ``STS_OFFSET`` + ((W0 + fp_prov - 8) mod 1016)

and broadcasts chip m of the STS once its sample time is at or after
sts_base + 8m - 32. ``sts_ready`` is 1 only from ``STS_START`` until the
ceil(N/32) words the STS needs have been taken, while the top's two-word
buffer has room. A chip whose word comes late is still sent when the word
arrives, and such a backlog goes out at one chip every 4 core cycles.

``STS_START`` goes out once the top sample time has reached bnd + 256 and a
first-path search that is running at the boundary has finished. The top
first completes the result it is taking and finds Sb, so ``STS_START``
reaches the partitions up to about 200 samples after the later of the two
(280 to 336 samples after bnd in the test runs). A search that starts just
after the strobe holds it until about 720 samples after bnd at ``FP_ITER``
4, and 1,260 at ``FP_ITER`` 8, with ``SOF_LEAD`` 32 and all iterations
run.

The whole STS window, with the 32-sample lead of its first chip, lies after
``STS_START`` when sts_base - 32 is at or after the time at which
``STS_START`` reaches the partitions. sts_base - bnd can be as small as
``STS_OFFSET`` - 1,016 (bnd on the last sample of a 1,017-sample symbol and
(W0 + fp_prov - 8) mod 1016 = 0), so this holds in every frame when
``STS_OFFSET`` is at least 1,048 samples more than that delay: 1,512 when no
first-path search runs at the boundary, 1,770 with one at ``FP_ITER`` 4 and
2,304 at ``FP_ITER`` 8. The reset values (``STS_OFFSET`` 2,032, ``FP_ITER``
4) meet it.

Final result
------------

The top waits for the final CIR (``POLL`` bit 3), pulls positions 0 to 127
into the working window and runs the final first-path search, which gives fp
and lambda = (W0 + fp) mod 1016. It sends ``TAPREQ`` for position fp of the
acquisition set, waits for ``POLL`` bit 5, collects ``SLOT`` item 0 from
each antenna and takes each phase as the CORDIC angle of that tap. It then
waits for ``POLL`` bit 4, collects ``SLOT`` items 1 and then 2 from each
antenna, and sends the FRAME packet. Afterwards it starts acquisition again
if enabled, or goes idle. On the upper chain hops 0 to 4 are antennas 0 to
4, and on the lower chain hops 0 to 2 are antennas 7, 6 and 5. The top sends
each slot burst with hops 0 to 4 on both chains and ignores the lower
chain's hops 3 and 4.

First-path search
-----------------

The search works on the 128 originals W and residuals R. pk is the position
of the largest W (the lowest on ties), and R starts equal to W. Up to
``FP_ITER`` times, m is the position of the largest R (the lowest on ties).
If R[m] < ``FP_THRESH`` (unsigned) the search stops. Otherwise m is recorded
and R[m+d] = max(0, R[m+d] - (R[m] >> s)) for d = -2 to 2 within 0 to 127,
with s = 0 for d = 0, 1 for d = +/-1 and 3 for d = +/-2, and R[m] taken
before the update. fp is the smallest recorded m. If none was recorded, fp
is pk and the no-path bit is set.

The second late change adds one condition for recording m, which this
revision does not apply: W[m] must exceed the peak value W[pk] divided by 4,
8 or 16, as ``CTRL.fp_ratio`` 0, 1 or 2 selects (W[pk] >> (2 +
fp_ratio)). The value 3 is reserved, and the change takes it as W[pk] >> 5.
Each search takes fp_ratio as it stands at its start, and provisional
searches apply it too. When the condition moves the final search's fp, the
change sets ``STATUS[5]`` and bit [2] of FRAME word 4, which read 0 here.

CORDIC
------

The 16-bit signed inputs I and Q are sign-extended to 20 bits and shifted
left by 2, giving 22-bit x and y. If x < 0, x and y are negated and z starts
at 0x8000, otherwise at 0. For i = 0 to 13, if y >= 0 then x, y, z become x
+ (y >>> i), y - (x >>> i), z + A[i], otherwise x - (y >>> i), y + (x >>>
i), z - A[i], with A[i] = round(atan(2^-i) x 65,536 / 2 pi). The angle is z
mod 2^16. The carrier discriminator uses the same 22-bit width on its
saturated 20-bit inputs shifted left by 2.


Partition ports
===============

Every input except the scan ports is registered at the partition boundary
before any logic, and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 26 7 9 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``, ``adc_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - core
     - core reset, see Resets
   * - ``core_ingress_rst_n``
     - in
     - 1
     - core
     - ingress reset, see Resets
   * - ``adc_rst_n``
     - in
     - 1
     - adc
     - ADC-side reset, see Resets
   * - ``adc_sample``
     - in
     - 24
     - adc
     - this antenna's ADC word
   * - ``ctl_valid``, ``ctl_op``, ``ctl_arg``, ``ctl_data``
     - in
     - 1, 4, 16, 32
     - core
     - request bus from the top, one request per cycle
   * - ``bnd_valid``, ``bnd_index``
     - in
     - 1, 32
     - core
     - boundary index, one pulse per frame
   * - ``sts_valid``, ``sts_chip``
     - in
     - 1, 1
     - core
     - one STS chip, 1 meaning -1 and 0 meaning +1
   * - ``rpt_in_valid``, ``rpt_in_kind``, ``rpt_in_tag``, ``rpt_in_data``
     - in
     - 1, 2, 12, 36
     - core
     - report chain input
   * - ``rpt_out_valid``, ``rpt_out_kind``, ``rpt_out_tag``,
       ``rpt_out_data``
     - out
     - 1, 2, 12, 36
     - core
     - report chain output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - as at the top
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 7 / 7
     - chain's clock
     - chains 0 to 5 in ``core_clk``, chain 6 in ``adc_clk``

The ``rbb_rx`` parameter ``LANES`` is 24 in all eight placements. The RTL
accepts any multiple of 4 from 24 to 48.


Request bus
===========

``ctl_op`` is valid when ``ctl_valid`` is 1, and every partition acts on
every request. The ``ctl_``, ``bnd_`` and ``sts_`` buses leave the top
through its output register and one repeater register per band, so every
partition sees a request in the same cycle, 2 cycles after the top's
register. Queued loop updates go first on ``ctl_``, then the engine's own
requests, then forwarded partition writes.

.. list-table::
   :header-rows: 1
   :widths: 5 13 18 12 52

   * - Op
     - Name
     - ``ctl_arg``
     - ``ctl_data``
     - Partition action
   * - 0
     - NOP
     -
     -
     - none
   * - 1
     - WRITE
     - [7:0] register address
     - value
     - writes a partition register
   * - 2
     - ACQ_START
     -
     - O
     - from index O (tap 0 at O) sums 8 symbols into the acquisition set,
       the first symbol writing the sample alone, then searches all 1,016
       lags into the preamble set
   * - 3
     - TRACK_START
     - [9:0] prompt lag P
     - O
     - from index O (tap 0 at O) sums into the preamble set, the first
       symbol writing the sample alone, with early, prompt and late lanes at
       lags P-1, P and P+1 (mod 1016) on the rotated samples and window
       lanes on the written taps
   * - 4
     - FREQ
     - frequency word (signed)
     - apply index
     - the sample at the index is rotated with the phase as it stands, and
       the phase then grows by the new word
   * - 5
     - PHASE
     - phase[15:0]
     - apply index
     - the rotator's phase is set to {phase, 8'h00} before the sample at the
       index is rotated
   * - 6
     - SLIP
     - [0] 1 forward, 0 backward
     - apply index
     - the sample at the index gets tap t+2 (forward) or tap t again
       (backward) instead of t+1
   * - 7
     - WINDOW
     - [9:0] W0
     -
     - base lag of the tracking and final CIR windows
   * - 8
     - STS_START
     - [11:0] chip count N
     - sts_base
     - starts the STS correlation
   * - 9
     - TAPREQ
     - [10] set (0 acquisition, 1 preamble), [9:0] address t
     -
     - reads position t of the set into the tap holding register
   * - 10
     - CLEAR
     - [3:0] item mask
     -
     - clears ready flags 0 to 3 as masked, and with any mask the
       abandoned, report collision and search overrun flags
   * - 11
     - ABORT
     -
     -
     - goes idle at once and drops a pending start or slip, without the
       abandon flag
   * - 12
     - SEARCH
     -
     -
     - searches the acquisition set as it stands, as in ``ACQ_START``

``FREQ``, ``PHASE`` and ``SLIP`` are tagged updates. Each kind has one
holding register in the partition, a new request replaces a pending one of
the same kind, and the update is applied when the stream reaches its index.
The top sends every tagged update at least 128 samples before its index.
Starts, slips, the boundary, ``FREQ`` and ``PHASE`` take effect at the
sample with the given index, or at a later sample when the request reaches
the partition too close to that index or after it (Requests that meet). A
new ``ACQ_START``, ``TRACK_START`` or ``SEARCH`` cancels whatever the
partition is doing.

The window lanes take W0 at the tracking start sample, so ``WINDOW`` may
follow ``TRACK_START``. A ``WINDOW`` during tracking changes only the final
CIR, which uses W0 as it stands at the boundary.

When the stream passes bnd in tracking, the preamble set is frozen and the
partition runs the final CIR: ceil(128 / ``LANES``) search passes over lags
W0 to W0+127 of the preamble set, storing the result for position p (0 to
127) in position p of the acquisition set.

In tracking the window lanes run in blocks of ``LANES`` - 3 positions. Block
b covers positions b(``LANES`` - 3) + j below 128, at lag (W0 + p) mod 1016.
A lane moves to the next block's lag after it outputs, and after the last
block returns to block 0. Lanes of the last block whose position would be
128 or more still run but write nothing.

A stream lane sums only from a chip 0 element at or after the tracking
start sample and reports at chip 126 only then, so the window in flight at
``TRACK_START`` is never reported and every result is a whole window. A
window lane that moves to a new block's lag likewise ignores that lag's
elements until its chip 0. The discriminator items are formed only when the
early, prompt and late lanes have all started.

A slip at a grid start skips tap 0 or repeats tap 1,015. It changes a
lane's window boundaries only where that tap carries the lane's chip 0 or
chip 126, and a lane whose window starts and ends within one symbol (lags 1
to 6) never meets it.

With P = 6 the late lane (lag 7) ends its window on tap 1,015, and a
backward slip at the next grid start repeats that chip, so the lane reports
twice, two samples apart. Both reports are discriminator results, in order,
each raising ready flag 0 and counting in the sequence number. The second
report overwrites the items of the first as follows.

.. list-table:: Second report of a late lane that reports twice
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Value
   * - 0, 2
     - as in the first report, since the early and prompt sums are held
   * - 1
     - late power, with chip 126 summed twice
   * - 3, 4
     - the prompt of the first report is the previous prompt, so item 3 is
       the prompt power and item 4 is 0
   * - 5
     - power of the symbol that the repeated sample ends (1,017 samples),
       where the first report's item 5 is that of the symbol before

The other lanes whose chip 0 or chip 126 lies on the skipped or repeated
tap are those at lags 0 and 8 for a forward slip and at lags 7 and 1,015 for
a backward one. Their outcomes are given below. They arise in normal
operation. The stream lanes meet them when P is 0, 1, 6 to 9, 1,014 or
1,015. The window lanes cover lags P - 96 to P + 50, counting the last
block's lanes that write nothing, so they meet them when P is 0 to 104 or
966 to 1,015.

.. list-table:: Slips at a lane's first or last chip
   :header-rows: 1
   :widths: 11 27 62

   * - Slip
     - Lane
     - Outcome at the partition
   * - forward
     - early, prompt or late lane at lag 0 (P = 1, 0 or 1,015)
     - The lane starts its window on chip 1, so the window lacks chip 0.
       The result comes at its usual time.
   * - forward
     - late lane at lag 8 (P = 7)
     - The window ends on the slip sample, without chip 126, and the result
       comes at its usual time.
   * - forward
     - early or prompt lane at lag 8 (P = 9 or 8)
     - That lane's window lacks chip 126. The result comes at its usual
       time.
   * - forward
     - window lane at lag 0 before its window, or at lag 8 while its
       window runs
     - The window lacks that chip. A lane at lag 0 starts on chip 1, and a
       lane at lag 8 ends on the slip sample and queues its result there.
   * - backward
     - late lane at lag 7 (P = 6)
     - The lane reports twice, as described above.
   * - backward
     - early or prompt lane at lag 7 (P = 8 or 7)
     - Chip 126 is summed twice in that lane's window. The result comes at
       its usual time.
   * - backward
     - window lane at lag 7
     - None. The window ends on the first of the two samples.
   * - backward
     - any lane at lag 1,015
     - The window starts again on the repeated sample, as at any chip 0.

Every lane therefore reports once for each symbol across a forward slip,
so the top's result count and grid stay in step with the late windows. When
the lane that ends on the slip sample and the lane whose last chip that
sample carries are both window lanes, the second result is queued one cycle
later.

The reference model follows the forward cases and the late lane that
reports twice, and flags an early, prompt or window lane at lag 7 at a
backward slip, so test cases keep such lanes away from a backward slip. With
P = 6, for example, window position 97 lies at lag 7, so a case slips
backward only where the window lane at lag 7 is not running.


Partition registers
===================

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Addr
     - Name
     - Reset
     - Fields
   * - 0x00
     - ``RX_CTRL``
     - 0x1
     - [0] dc_enable
   * - 0x01
     - ``DC_SHIFT``
     - 10
     - [3:0] IIR shift k of the DC removal
   * - 0x10 to 0x17
     - ``CODE0`` to ``CODE7``
     - 0
     - chip 16j+i of the preamble code in bits [2i+1:2i] of ``CODEj``,
       coded 00 as 0, 01 as +1, 11 as -1 and 10 as 0

Chip 127 does not exist, so ``CODE7[31:30]`` is unused. Partition registers
cannot be read.


Report chain
============

The upper chain runs from the top through antennas 0, 1, 2, 3 and 4 back to
the top, and the lower chain through antennas 7, 6 and 5. The top starts
every word at the chain head with data 0, or all ones for ``POLL``. It sends
one word every other cycle, except for the back-to-back groups of a search's
last pass (Top operation, Acquisition), and each lower-chain word 15 cycles
after its upper twin, so that the two returns arrive within a few cycles of
each other. It waits 8 cycles after a request on ``ctl_`` before it sends a
chain word that depends on it. Each partition forwards each word 8 core
cycles after it enters (input flop to output flop), whatever its kind, and
acts on it as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 50

   * - Kind
     - Name
     - Tag
     - Partition action on data
   * - 0
     - SUM_LAG
     - [11] set (0 acquisition, 1 preamble), [9:0] address
     - adds I^2 + Q^2 of the 16-bit halves stored at that position,
       unsigned 32 bits, zero-extended
   * - 1
     - SUM_DISC
     - [3:0] item
     - adds its own discriminator item, sign-extended to 36 bits (0 for
       items above 5)
   * - 2
     - SLOT
     - [2:0] hop count, [3] taken, [7:4] item
     - if taken, passes the word unchanged. Otherwise, at hop count 0 it
       replaces data with its own item (0 for items above 2) and sets
       taken, and at any other count it decrements the count.
   * - 3
     - POLL
     -
     - ANDs its own ready flags into data

.. list-table:: Discriminator items (``SUM_DISC``)
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Value
   * - 0
     - early power I_E^2 + Q_E^2
   * - 1
     - late power
   * - 2
     - prompt power
   * - 3
     - Re(P_n conj(P_(n-1))), with the prompt of the same lane's previous
       window (0 for the first)
   * - 4
     - Im(P_n conj(P_(n-1)))
   * - 5
     - power estimate of the last symbol complete at the late window's last
       sample: I^2 + Q^2 of the DC-removed samples summed over the symbol,
       17 bits unsigned, saturating at 131,071

Items are latched when the late lane finishes its window. Item 5 is fixed
by sample index alone, whatever the cycle timing. A symbol runs from one
symbol start to the next. A symbol starts on every sample with tap 0, and
on the sample that a forward slip moves from tap 0 to tap 1, so a forward
slip at grid start S_m gives the symbol [S_m, S_(m+1)) of 1,015 samples. A
backward slip at S_m repeats tap 1,015 on the sample at S_m, which ends the
earlier symbol. That symbol then has 1,017 samples, and the next one starts
at S_m + 1. A symbol is complete from its last sample on. With the late
lane at lag 7 its window ends on tap 1,015, so item 5 covers the symbol
that the window ends. With the late lane at lag 5 the window ends on tap
1,013, two samples before its symbol ends, so item 5 covers the symbol
before.

Inside the 8 cycles, a partition issues the bank read for a ``SUM_LAG`` in
the cycle in which the word is in its input register, and ANDs its ready
flags into a ``POLL`` 5 cycles after that cycle. Both delays are part of
this interface, because the top's pull of a search's last pass depends on
them.

The status flags are set as follows. The abandoned flag is set when the
ingress reset is asserted during acquisition, search, tracking or the final
CIR. The report collision flag is set by a pull that returns 0 because its
bank or set was busy. The search overrun flag is set when a pass completes
while ready flag 2 is still set. Flags 0 to 2 hold until any ``CLEAR``. The
STS chip underrun flag holds until the next ``STS_START``.

.. list-table:: Slot items (``SLOT``)
   :header-rows: 1
   :widths: 8 92

   * - Item
     - Value
   * - 0
     - tap holding register {Q[15:0], I[15:0]} in data[31:0]
   * - 1
     - STS peak: [4:0] lag d, [35:5] power (31 bits)
   * - 2
     - status: [0] abandoned, [1] report collision, [2] search overrun,
       [3] STS chip underrun, [15:8] discriminator results since reset,
       mod 256

.. list-table:: Ready flags (``POLL``)
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Flag
   * - 0
     - discriminator items ready (new since ``CLEAR`` bit 0)
   * - 1
     - window block results ready: every position of the block that the
       partition expects next (blocks in order 0, 1, and so on) written
       since ``CLEAR`` bit 1
   * - 2
     - search pass results ready: every lag of the pass written since
       ``CLEAR`` bit 2
   * - 3
     - final CIR ready, until ``CLEAR`` bit 3
   * - 4
     - STS peak ready, until ``STS_START``
   * - 5
     - tap holding register valid, from the arrival of a ``TAPREQ``'s data
       to the next ``TAPREQ``
   * - 6
     - search complete: set 2 cycles after the last result write of a
       search, until ``ACQ_START``, ``TRACK_START``, ``SEARCH`` or
       ``ABORT``
   * - 7 to 35
     - 1

A discriminator result or window block that a cancel cuts (``ABORT``,
``SEARCH``, ``ACQ_START``, ``TRACK_START`` or the ingress reset) can still be
finished after it. A result finishes a few samples later, and a block's last
write can wait until the next ``TRACK_START``. Neither raises flag 0 or 1.
From a cancel until the stream reaches the next tracking start index, the
partition raises neither flag, so the ``CLEAR`` that opens the next
acquisition leaves both clear until the new tracking's own results. A cut
result that finishes still counts in the sequence number.

Bank access
-----------

Every bank has at most one access per cycle. A pull read (``SUM_LAG``,
``TAPREQ``) has priority on its bank, except over a window-lane result that
has been queued for 12 cycles. An internal result write (a search pass, a
window lane or the final CIR) that meets a pull on one bank waits and is
never lost. A read-modify-write access of an accumulating set is never
delayed. ``SUM_LAG`` goes before a pending ``TAPREQ`` on the same bank,
which waits for a free cycle.

Window-lane results wait in a queue of 13 entries, in the order in which
their lanes finish, and the queue writes its oldest entry first. A result
that has been queued for 12 cycles takes its bank ahead of any pull, so the
queue never overflows and every result is written while its lane still
holds the sum (a lane starts its next window at least 28 cycles after its
last chip). A ``SUM_LAG`` that meets such a write returns 0 and sets the
report collision flag, and a ``TAPREQ`` waits. For example, pulls of one
bank on every cycle while the window lanes finish hold that bank's next
result, and 12 cycles later it is written and one pull returns 0. Pulls of
the acquisition set in tracking that meet a block's window-lane writes may
return 0 with the report collision flag. The top pulls a window block about
a symbol before the next block's first write, so its own pulls never meet
one.

A search pass takes 254 cycles (255 when ``LANES``/4 is odd) and the passes
of one search run back to back. Each lane holds its pass result in a result
register, and the results drain into the banks four per cycle, one per
bank, while the next pass runs. A drain write that meets a pull waits. If a
drain is still pending when the next pass reaches its last chip step, the
whole search holds until the drain is done, so a result is never
overwritten. Only pulls that keep one bank busy for most of a pass can cause
that hold. The top's back-to-back pulls of a search's last pass can delay
that pass's drain by a cycle at a time, and ready flag 6 then follows the
delayed write.

The top never points a pull at a set that is accumulating or being searched.
If it does, a pull at an accumulating set returns the data read in that
cycle when its bank is free, or 0 and sets the report collision flag when it
is not. A set counts as being searched by a search or the final CIR from its
start through the cycle of its last result write, 2 cycles before ready flag
6 or 3 rises. A pull at it in that time returns 0 and sets the report
collision flag, and the search is not delayed. A later pull reads the data.
A ``TAPREQ`` that meets such a busy bank completes at once with 0 in the
holding register, ready flag 5 set and the report collision flag set.


STS chips
=========

Words on ``sts_chips`` are taken when ``sts_valid`` and ``sts_ready`` are
both 1, chip 0 of a word in bit 0. The top broadcasts one chip at a time on
``sts_valid`` and ``sts_chip``. A partition takes chips only between
``STS_START`` and its last sample, at most N of them, and buffers up to 8.
Chip m counts as present if it arrived no later than the cycle after the
rotated sample sts_base + 8m. A missing chip is taken as +1 and sets the STS
chip underrun flag, and when it arrives later it is skipped, so chip m+1
still pairs with sample sts_base + 8(m+1). A chip that arrives while 8
chips already wait ahead of use is dropped and also sets the flag, and it
is then missing when its sample comes. For example, with N = 16 and every
chip sent right after ``STS_START``, chips 0 to 7 are used with their
values and chips 8 to 15 are taken as +1. With N = 0 the peak is lag 0
with power 0. The peak is ready 672 cycles after the last sample (21 cycles
per lag). ``ABORT`` does not stop a correlation, and only ``STS_START`` or
a reset does.

``STS_START`` can arrive after part or all of its window has passed the
partition, for example with a small ``STS_OFFSET``. The correlation then
starts at the next sample. Chip m takes part only if sample sts_base + 8m
comes after ``STS_START``. The chips before it add nothing to any lag, and
when they arrive they are skipped. The correlation ends at the first sample
at or after sts_base + 8N + 23, so a window that has wholly passed ends at
the next sample with every sum at 0, which gives lag 0 and power 0. The
peak is ready 672 cycles after that sample. Whenever sample sts_base has
passed before ``STS_START``, the STS chip underrun flag is set, so the
FRAME packet has bit 4 of word 4 and ``STATUS[4]`` set. Bit 3 of word 4 is
set as for any window when the top could not send a chip on time. With a
passed window the chips already passed are due at once, so that depends on
how soon the STS words arrive.


Resets
======

The top synchronizes each reset pin into both clock domains and sends three
synchronous resets to every partition, ``adc_rst_n`` through one register and
the two core-domain resets through two, so all partitions see each with equal
latency. The top's own core logic takes the core resets after the first
register, one core cycle ahead of the partitions.

Each pin must stay low for at least two ``adc_clk`` periods (4.0 ns) while
both clocks run, so that its synchronizers in both domains see it. Shorter
pulses are not allowed, because they can reach one domain alone. A pulse on
either pin that spans an ``adc_clk`` edge but no ``core_clk`` edge (500 ps,
for example) restarts the ADC side and the sample indexes under a running
frame without abandoning it, and a pulse of about 1 to 2 ns between two
``adc_clk`` edges resets the core side alone.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Partition port
     - Domain
     - Asserted while
   * - ``core_rst_n``
     - core
     - the ``core_rst_n`` pin is low
   * - ``core_ingress_rst_n``
     - core
     - either pin is low
   * - ``adc_rst_n``
     - adc
     - either pin is low

.. list-table:: Each reset alone in mid-traffic
   :header-rows: 1
   :widths: 18 41 41

   * - Seen at
     - ``core_rst_n`` pin low
     - ``adc_rst_n`` pin low
   * - top core logic
     - every register to its reset value, configuration included, so the
       engine stays idle after release
     - a frame in progress (any state but idle, including a TAPREAD or a
       diagnostic SEARCH) is abandoned, the engine goes idle and sends a
       STATUS packet with ``STATUS[1]`` set, configuration is kept, and
       acquisition restarts after release when enabled
   * - partition core logic
     - every register to its reset value, configuration included
     - FIFO read side, unpacker, DC state, rotator phase, tap counter and
       sample index restart, frame abandoned with the abandon flag,
       configuration kept
   * - ADC side (top and partitions)
     - FIFO write side, word counters and index origin restart
     - the same
   * - ``cfg_tready``, ``sts_ready``
     - 0
     - 0
   * - result packet in progress
     - cut, ``res_tvalid`` falls, sequence restarts at 0
     - completed, and a FRAME already handed to the result port is sent

At the partition ports each reset alone does the following. These cases
arise only in a partition's own testbench, because at the top an
``adc_rst_n`` pin asserts both the partition's ``adc_rst_n`` and its
``core_ingress_rst_n``.

.. list-table:: Partition resets alone
   :header-rows: 1
   :widths: 22 78

   * - Port low
     - Effect
   * - ``adc_rst_n``
     - The FIFO write side and the ADC word counter restart. The reader
       drops every unread word and sends nothing while it sees the
       restart, then starts again at word 0, so no word from before the
       reset comes out. DC state and the power sum are kept. A reset
       shorter than 4 ADC cycles drops the first words after release, and
       their indexes are not reused. It must not be asserted alone while
       either set accumulates. The writes of the last samples before the
       stop wait for later samples, and with more than three waiting the
       accumulator's write queue overflows and writes are lost (an
       assertion in the accumulator flags it). The top never asserts it
       alone, because its ``adc_rst_n`` pin also asserts
       ``core_ingress_rst_n``, which abandons the frame.
   * - ``core_ingress_rst_n``
     - The FIFO read side, unpacker, DC state, power estimate, rotator
       (phase 0, frequency 0, no pending update) and tap counter restart.
       Words written before release are dropped, and the first sample after
       release is the earlier sample of a word written after it, so the
       indexes continue with a gap and never repeat. A frame in progress is
       abandoned with the abandon flag. Configuration is kept.
   * - ``core_rst_n``
     - As ``core_ingress_rst_n``, and every other core register, with the
       configuration and the flags, returns to its reset value.

``cfg_tready`` and ``sts_ready`` are 0 from the 4th ``core_clk`` edge after
either pin falls through the 18th ``core_clk`` edge after both pins are
high, and ``res_tvalid`` is 0 in the same window of a core reset. This holds
after every release, at power-up and after a core or an ADC reset.
``cfg_tready`` rises at the 19th edge (one edge later when a pin rises close
to an edge). At power-up the flops start unknown, so the window is
judged from the 8th edge. A transfer offered from the first cycle after both
pins are high waits and is accepted when ``cfg_tready`` or ``sts_ready``
rises, a configuration word thus at the 20th edge. After each reset the
index origin E is set again at the release, so a sample index counts from
the first word captured after it.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - a top register written while the engine uses it
     - The write takes effect at the next use listed under Top registers.
   * - ``DC_SHIFT`` or ``RX_CTRL`` written mid-stream
     - DC removal uses the values that stand when a sample leaves the
       FIFO, so the change applies from the next such sample.
   * - a ``STATUS`` bit set and cleared in one cycle
     - The bit stays set.
   * - an ABORT, in any state
     - No ``STATUS`` bit is set and no STATUS packet is sent.
   * - a WRITE to an address without a register
     - Ignored, not an error. A READ there returns 0.
   * - two tagged updates of one kind pending in a partition
     - The later replaces the earlier.
   * - a start, slip, boundary, ``FREQ`` or ``PHASE`` that reaches a
       partition close to or after its index
     - Counted from sample s, the one that leaves the partition's FIFO
       (Mahanadi-RBB specification, FIFO output to bank write) in the cycle
       in which ``ctl_valid`` or ``bnd_valid`` is 1 at the partition's
       port, or the last one before it when none leaves in that cycle. A
       start, slip or boundary with index s+4 or later takes effect at its
       index. With index s+3 it takes effect at sample s+3, s+6 or s+7,
       and with an earlier index at s+5 or s+6. A ``FREQ`` or ``PHASE``
       with index s+2 or later takes effect at its index, and with an
       earlier index at s+2. The sample where a request takes effect gets
       the action given for the sample at its index (Request bus). Within
       these ranges the sample depends on where the cycles without a
       sample fall, and is free.
   * - ``FREQ`` and ``PHASE`` at one index
     - Order free. The phase is set before the sample is rotated and the
       frequency changes after it.
   * - a ``FREQ`` or ``PHASE`` arriving in the cycle in which the pending
       one of its kind applies
     - The pending one applies and the new one becomes pending.
   * - ``SLIP`` and the boundary at one index
     - Order free for the sums, since the sample at bnd writes nothing
       whatever its tap. The slip counts in the net slips of the FRAME.
   * - a new ``ACQ_START``, ``TRACK_START`` or ``SEARCH`` while a partition
       is busy
     - The new request cancels the running one.
   * - a cancel while a discriminator result or window block is being
       formed
     - The cut work raises no ready flag, whenever it finishes, so the
       next frame counts only its own results and blocks (Ready flags).
   * - a strobe outside tracking
     - Ignored, ``STATUS[3]`` set.
   * - ``CTRL.enable`` cleared during a frame
     - The frame finishes. The engine goes idle after its FRAME, or after a
       failed search.
   * - ABORT while a result is pending or going out
     - The engine goes idle, and its loop queue and chip feed are cleared.
       A FRAME waiting for ``res_tready`` is still sent, and acquisition
       restarts only after it. An ABORT never cuts a TAPREAD, since the
       decoder holds it until the TAPS packet is complete. A TAPREAD cut by
       an abandon completes its TAPS packet with the remaining words 0.
   * - a loop update, an engine request and a partition write due on
       ``ctl_`` in one cycle
     - The loop update goes first, then the engine request, then the
       write.
   * - a strobe while a FRAME packet waits for ``res_tready``
     - Ignored, ``STATUS[2]`` set and ``STATUS[3]`` not. The top starts no
       new acquisition until the FRAME packet has gone out.
   * - back-pressure on results
     - ``res_tvalid`` and the word hold until ``res_tready``. Packets due
       meanwhile wait in the order given under Result packets, except that
       a second ACQ result is dropped while the first waits.
   * - a configuration packet during reset
     - Not accepted (``cfg_tready`` 0). It is taken from the first cycle
       after the reset window.
   * - a configuration packet in transfer when a reset falls
     - A core reset drops it, and nothing of it is written. An ADC reset
       only holds it (``cfg_tready`` 0), and it completes after the reset
       window.
   * - a malformed configuration packet
     - Consumed to ``cfg_tlast``, no effect, ``STATUS[0]`` set and
       ``CFG_ERRORS`` incremented once.
   * - SEARCH or TAPREAD outside idle
     - Malformed, as above.
   * - a pull read and a result drain on one bank
     - The pull goes first and the drain waits. If the drain is still
       pending at the next pass's last chip step, the search holds there
       until the drain is done.
   * - a pull read and a window-lane result on one bank
     - The pull goes first and the result waits in its queue. A result
       queued for 12 cycles goes first, and then a ``SUM_LAG`` returns 0
       with the report collision flag and a ``TAPREQ`` waits.
   * - ``SUM_LAG`` and a pending ``TAPREQ`` on one bank
     - ``SUM_LAG`` goes first.
   * - a pull read at an accumulating set
     - Returns the data of a free bank, or 0 with the report collision
       flag.
   * - a pull read at a set being searched
     - Returns 0 with the report collision flag. The search goes on.
   * - an STS chip missing when needed
     - Taken as +1 with the STS chip underrun flag.
   * - a ``CODEj`` write while a partition searches, tracks or runs the
       final CIR
     - ``CODE`` must be written only while the partitions are idle, because
       the lanes read the code register as they step. The top forwards
       partition writes in any state, and a write that changes the code at
       another time leaves every partition result free until the next
       ``ACQ_START``, ``TRACK_START`` or ``SEARCH``. A write of the value
       that a ``CODEj`` already holds has no effect at any time.
   * - ``STS_START`` whose window the stream has partly or wholly passed
     - The samples still to come are correlated and the run ends, with the
       STS chip underrun flag (STS chips).

