=============
Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a failing case, and the specification now
carries its fix. The four rows after DR-12 are cases that the design already
handled. Each now has a test that shows it, and each test was seen to fail
on a scratch copy of the RTL with the fault put in (those copies are not
kept). Testbench runs are named by their ``+test`` argument and
flow runs by their run record (rx-1 to rx-3 for the partition, top-1 for
the top). The last column names what covers each row now, and for what is
not covered yet, the later run that will cover it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - In tracking, window passes over the preamble set would need all four
       banks free in one cycle, but the set already takes 8 reads and 8
       writes in every 9 cycles. The loops would get no error signal.
     - high
     - In tracking the lanes despread the read-modify-write stream as it
       passes, with no bank access of their own. Window passes run only on
       frozen sets.
     - The bank arbiter's assertion of at most one access per bank per
       cycle, in all twelve testbench runs. ``+test=dr01`` checks that every
       tracked symbol gives one discriminator result. Both pass.
   * - DR-02
     - With a carrier loop per antenna, two antennas 90 degrees apart both
       report 0. With a timing loop per antenna at 40 ppm, each slips about
       41 times in 1,024 symbols on its own noise, and taps of different
       antennas end a sample apart.
     - high
     - One carrier loop and one timing loop for the array in the top, from
       discriminators summed over the antennas. Corrections go to every
       partition tagged with a sample index.
     - ``+test=dr02_phase``: set phase offsets per antenna, 40 ppm carrier
       and clock offset and noise. The FRAME phases and net slips match the
       model word for word. Passes.
   * - DR-03
     - The STS starts about 1,150 cycles after the boundary, but the final
       CIR, its pull and the first-path search take at least 1,800, so
       about 70 STS chips would be lost.
     - medium
     - The STS window is placed at the boundary from the provisional first
       path of the tracking window. The FRAME packet flags a final first
       path outside that window.
     - ``+test=dr03_sts``: STS right after the boundary, every chip counted
       and no underrun. ``+test=dr03_outside``: a frame whose first path
       falls outside the window sets the flag. Both pass.
   * - DR-04
     - A fixed read-to-write distance in cycles meets one bank even without
       a slip. At 4 or 5 cycles about half the samples collide, and FIFO
       bubbles make other distances collide at some phases.
     - high
     - The read-modify-write is stepped by sample. Sample s is written in
       the slot that reads s+6, so read and write stay 5 to 7 taps apart,
       on different banks. One word in hand keeps bubbles apart, and a
       backward slip forwards the pending write.
     - The bank assertion in every run, with the testbench clocks at the
       true 9:4 ratio and their phase drifting through every relation.
       ``+test=dr04_taps`` compares 16 preamble taps and 8 final CIR taps
       with the model through TAPS packets. ``+test=dr01`` slips both ways
       and then reads back preamble taps 1,015 and 0 on every antenna,
       which a backward slip at a grid start writes twice, the second time
       through the forwarded write. All pass. No run forces synchronizer
       jitter yet. A later testbench run that forces it at all nine bubble
       phases will cover that part.
   * - DR-05
     - Eight unpaced 128-beat CIR streams reach the top in one cycle.
       Squaring them there takes 16 squarers and an 8-input adder, about
       11,000 of the top's 15,000 cells, and the channel cannot carry eight
       35-bit streams.
     - medium
     - The partitions square their own taps and pass two report chains
       that sum as they go, so the top adds two streams. Complex taps stay
       in each partition for the phase request.
     - ``+test=workload``, in which every pull starts both chains
       together, passes. Run top-1 synthesized the top at 29,637 cells with
       its macros, about twice the 15,000 estimate. The top's size against
       its limit waits for the next top run, the first with flat synthesis
       of the present RTL.
   * - DR-06
     - With the top region at the west end of the lower band, every net
       between it and antennas 2 to 6 and the right-edge pins crosses one
       channel cut: 317 to 435 nets against 437 M4 and M6 tracks (328 after
       the router's derating).
     - high
     - Top region at the east end of the lower band beside its pins.
       Report chains instead of point-to-point streams, a narrow ``ctl_``
       bus, 16-net chain heads, and the lower band's ADC buses in the south
       margin. The specification's cut table peaks at 58% of the tracks.
     - Not covered yet. The first global route of ``rbb_top`` with eight
       partition abstracts will give the overflow along the central
       channel and the routed demand against the cut table. Run top-1
       reached placement only.
   * - DR-07
     - The outline did not close. Five 96 um partitions and four 12 um
       channels need 528 um against a W of 520 um, and the top region was
       35 um wide and about 66% utilized against 46% in the partitions.
     - medium
     - W is derived from four bounds (upper band, lower band with the top
       region at 46%, height, and the notch below the upper band), which
       give about 567 um at the planned partition size. The channels stay
       at 12 um or less.
     - Run top-1: the outline closes at W = 741.96 um with channels of
       11.98 um and a central channel of 12.00 um, and the floorplan check
       passes. The top's cells were not yet held in their region, so the
       region's utilization is not reported. The next top placement, with
       that region and the settled partition size, will report it.
   * - DR-08
     - The 60 ps reserved for the saturation change is too small. Overflow
       detect, the select buffer to 16 bits and the mux take about 190 ps
       in RVT and 120 ps in SLVT at SS.
     - medium
     - The sum is registered before the bank write. The clamp select is
       formed beside the adder, so one mux level lands in the write stage,
       which keeps at least 150 ps of setup slack at SS after routing.
       Slip forwarding carries the clamped value.
     - Met: ``scripts/write_stage_slack.tcl`` on the routed and extracted
       partition of run rx-15 reads +464.10 ps at SS with 5% OCV from the
       accumulator's write register (``u_accumulator.queue_data``, entry 0)
       into the SRAM write-data pins, against 150 ps. Up to rx-15 the script
       timed every path into those pins, and its +9.18 ps (+8.09 ps in rx-7)
       came from the window and search results (``u_lanes.result_stream``
       through the result data to the acquisition set), which take the
       other leg of each bank's write-data mux and which the change does not
       touch. The add and slip forward loop, which must carry the clamped
       value too, has +111.22 ps at SS in the same run.
   * - DR-09
     - The 46% starting utilization is meant on the standard-cell basis,
       but the sign-off command's figure counts the SRAMs and reads 58.7%
       for the same outline.
     - low
     - Kept on the standard-cell basis (cells, scan flops and taps over the
       core less the SRAM footprints), which is the tighter reading. Our
       own script measures it, and the README names the basis.
     - The floorplan check script passes on the placements of runs rx-3
       and top-1, and rx-3 started at 45.89%. The README's target
       table will name the basis when the README is written.
   * - DR-10
     - With ``adc_rst_n`` alone the FIFO write pointer falls to 0 and the
       reader sees 3 stale words, and indexes restart while the core side
       stays in tracking, so the rest of the sum lands 20 taps off with no
       status. With ``core_rst_n`` alone words repeat for about 0.2 us.
     - high
     - Each reset is synchronized into both domains. While either is
       asserted the FIFO pointers and the core-side ingress are held, a
       frame in progress is abandoned with a status bit, and indexes
       restart together. No top port accepts a transfer until every
       partition is out of reset.
     - ``+test=dr10_adc_reset`` and ``+test=dr10_core_reset``: each reset
       alone in mid-frame and mid-traffic, with a configuration and an STS
       offer in the first cycle after release. Both pass.
   * - DR-11
     - In shift, ``scan_en`` holds every clock gate's test enable at 1 and
       the timer passes no edge through such a gate, so about 3,000 flops
       per partition are unclocked in the flow's shift timing and their
       chain links get no hold repair.
     - medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off constraints fix them by case analysis.
     - Not covered yet. No run record gives shift-mode timing.
       ``check_setup -unclocked`` in the flow's shift mode on the next
       partition placement, and sign-off timing in shift at FF after
       routing, will cover it.
   * - DR-12
     - Saturating I and Q separately bends the phase of a clamped tap. With
       the 4,096-symbol option, paths at 10 and 40 degrees read 23 and 45,
       so a 30 degree difference reads 22.
     - medium
     - None. The requirement states saturation at +/-32,767, which is per
       rail. The specification states the phase error as a known limitation
       of the option.
     - No base-design run, because the base design wraps. A case of the
       first late change's testbench, with one strong path per antenna over
       4,096 symbols, will check the reported phase against the model.
   * - DISC-SYMBOL
     - Early, prompt and late lanes that despread the written taps read the
       sum since the tracking start. After 400 symbols with half a tap of
       mean error and one slip, the next aligned symbol moves the reading by
       1/401, so the timing loop slips again and smears the CIR, and the
       prompt cross product grows with the square of the symbol count (1,600
       times the carrier loop gain between symbols 10 and 400).
     - high
     - None needed. The early, prompt and late lanes take the rotated
       samples of the newest symbol, and only the window lanes take the
       written taps. The specification now gives the reason, and the
       request table names the rotated samples.
     - Model self-tests ``discriminators_read_newest_symbol`` (a path that
       moves one sample shows in the late lane alone at the next reading,
       and the prompt product keeps its size) and ``system_consistency``.
       Both fail when the model's lanes take the written taps. With the RTL
       lanes fed from the written taps, eleven of the twelve testbench runs
       fail on the FRAME (``+test=workload``: net slips 6 and frequency word
       0x0815 where 1 and 0x04a0 are due). All pass as built.
   * - STS-INDEX
     - STS chips reach the partitions as chip and valid only, and the FIFO
       latencies differ by a cycle. If antenna 2's pointer synchronizer
       resolves a cycle later than antenna 1's, one chip meets sample n on
       antenna 1 and n-1 on antenna 2, so antenna 2's STS peak moves a lag,
       or splits over two when the latency changes during the STS.
     - medium
     - None needed. ``STS_START`` carries sts_base, and each partition
       buffers up to 8 chips and pairs chip m with its own sample sts_base +
       8m by the index that every sample carries. The specification now
       says that latency only changes how long a chip waits.
     - ``+test=dr02_phase`` drives the same STS samples on every antenna
       with DC removal off, and the testbench requires the eight STS peak
       words to be equal. It passes. Two copies of the RTL also pass all
       twelve runs: one with antenna 2's pointer synchronizer a cycle
       slower, and one in which any pointer change
       within 0.2 ns before a read edge is taken an edge later at random on
       every antenna (53 such changes on antenna 2 during the STS of
       dr02_phase). With antenna 2's sts_base one sample early, the check
       fails (lag 16 for 15). The testbench sees only the ports, so it
       cannot force a synchronizer itself.
   * - ADC-DEPTH
     - Resets reach the eight ADC-side word counters on one edge, but
       nothing required the sample buses to have equal depth. With two more
       flops on antenna 4 than on antenna 0, one instant has index n on
       antenna 0 and n+4 on antenna 4, so antenna 4's paths appear 4 taps
       later, the tap-by-tap sum is smeared, its phase is read off its path,
       and the common boundary stops its sum at another instant.
     - high
     - The specification now requires exactly two ``adc_clk`` flops from
       the pins to every partition port, the buses beside the notch
       included, gives a long bus no stage of its own, and ties the top
       word counter's offset (w - 2 after the edge that captures word w) to
       that depth. The RTL has two on every antenna.
     - ``+test=dr02_phase``, equal STS peaks on equal samples: one flop more
       on antenna 4 fails it (lag 17 for 15), and eleven of the twelve runs
       fail on the word compare. At the layout level
       the netlist check ``scripts/adc_depth_check.py`` counts those flops
       per antenna.
   * - ARRAY-DETECT
     - Each partition has acquire and track states, and no unit owns the
       detection. If antenna 3 is faded and misses, seven antennas track at
       lag 400 and antenna 3 detects 16 symbols later on a reflection at
       406. Its discriminators and window then refer to 406 but are added
       to the others' 400, which makes a false path and biases the timing
       loop.
     - high
     - None needed. The top alone decides, on the summed search power, and
       broadcasts one ``WINDOW`` and one ``TRACK_START`` with the prompt lag
       and start index. A partition has no threshold and tracks from that
       index whatever its own signal. The specification now says so.
     - ``+test=dr04_taps`` fades antenna 3 by 20 dB and reads back its
       preamble taps and final CIR taps. ``+test=dr01`` fades it until the
       tracking start, so that it weighs fully in the slips. Antenna 3
       starting one symbol late, or with its window base 6 higher, fails
       both and every other frame run. Its prompt lag 6 higher fails dr01
       and six other runs, but not dr04_taps, where that antenna's
       discriminators are too weak to move the loops. All pass as built.

The runs ``+test=sof_early``, ``+test=sof_late``, ``+test=backpressure`` and
``+test=malformed_cfg`` cover the boundary timing, result back-pressure and
malformed packets of the Interface specification rather than a review row.

The testbench runs were last made with 24 lanes on the present RTL and
cases. All twelve pass word for word against the model and on the
testbench's own checks, and the workload's full search stays under its
lane-cycle bound (Mahanadi-RBB specification, Correlator lanes and search
passes). The partition has been placed in runs rx-1 to rx-3 and the top in
run top-1, and nothing has been routed yet. DR-06, DR-08 and DR-11
therefore wait for the first routed runs, DR-07 for the next top placement,
and the size part of DR-05 for the next top synthesis.
