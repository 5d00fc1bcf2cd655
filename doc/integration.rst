=================
Integration notes
=================

``rbb_top`` is one hard block of W by W/2 less a notch of W/3 by W/4 at its
lower left, which the RF front end fills. W is about 567 um at the planned
sizes; the top on the final RTL (run top-34) is 751.68 by 375.84 um less a
notch of 250.56 by 187.92 um, with the partition and the top's own logic both
well above their planned sizes. W
is fixed once the partition size settles (Mahanadi-RBB specification, Top
outline). Everything it exchanges with the rest of the chip is listed in the
Interface specification. These notes cover what the chip team has to arrange
around it.

Clocks and resets
=================

``core_clk`` runs at 1,123.2 MHz and ``adc_clk`` at 499.2 MHz, and the two
are asynchronous to each other. The ADC clock should come from the same
source as the ADC data. It enters, with ``adc_rst_n``, on the notch's right
edge beside the ADC pins of antennas 5 to 7. In scan shift both clock pins
run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and the 60 chains
shift on the clock of their own domain (Interface specification, Top ports).
In functional mode ``scan_en`` and ``test_mode`` must be held at 0.

``core_rst_n`` and ``adc_rst_n`` are asynchronous and active low, and may be
asserted in any order. Each must stay low for at least two ``adc_clk``
periods (4.0 ns) with both clocks running, because a shorter pulse can reset
one clock domain alone. We recommend releasing ``core_rst_n`` first and
``adc_rst_n`` at least 20 ADC cycles later, because the sample index origin
is defined by the ADC reset release with the core already running. Either
reset alone abandons a frame, and only ``core_rst_n`` loses the
configuration. ``cfg_tready`` and ``sts_ready`` stay 0 through the 18th
``core_clk`` edge after both reset pins are high, and ``cfg_tready`` rises at
the 19th (Interface specification, Resets).

ADC buses
=========

``adc_sample`` carries antenna k at bits 24k+23 to 24k, the earlier sample
of each pair in the low 12 bits, I below Q. All eight words must be launched
on the same ``adc_clk`` edge, because every antenna gives its samples the
same index. The pins of antennas 0 and 1 sit on the notch's top edge below
their own partitions. Those of the other six sit on the notch's right edge,
from the bottom up antennas 4, 5, 3 and 6, then ``adc_clk`` and
``adc_rst_n`` at the middle of the edge, then antennas 2 and 7. The front
end should order its outputs to match, so that no bus crosses another
inside the notch.

Start of frame
==============

``sof_strobe`` is a one-cycle pulse in ``core_clk`` with a 360 ps input
budget. The block sets the boundary ``SOF_LEAD`` samples after its own
sample time, rounded up to a multiple of 8, and its sample time lags the ADC
pins by 3 to 9 samples. Counted from the sample at the pins when the strobe
is taken, the boundary thus falls between ``SOF_LEAD`` - 9 and ``SOF_LEAD``
+ 4 samples later. The demodulator programs ``SOF_LEAD`` to place the
boundary where the coherent sum must stop, allowing for its own latency and
that spread. A strobe outside tracking, or while a FRAME result is still
waiting, is ignored and flagged in ``STATUS``.

STS chips
=========

The security block delivers 32-chip words on ``sts_chips`` with
``sts_valid`` and ``sts_ready``, chip 0 in bit 0. ``sts_ready`` is 1 only
from the STS start of a frame until the words that the STS needs have been
taken, while the block's two-word buffer has room. Words should be ready
before that point, because a chip that reaches a partition too late is taken
as +1 and the FRAME packet reports the underrun.

Configuration sequence
======================

Configuration is written while the block is idle, that is after reset or
with ``CTRL.enable`` at 0. A typical sequence after reset:

1. Wait for ``cfg_tready``.
2. Write the preamble code to every partition: header 0x1F080010 (WRITE,
   target 15, 8 words, address 0x10) and the eight ``CODE`` words.
3. Write ``DC_SHIFT`` and ``RX_CTRL`` the same way if the defaults do not
   suit.
4. Write the top registers (target 8): thresholds, ``SOF_LEAD``, the STS
   offset and length, ``LOOP``, ``TIMING_THRESH`` and ``FREQ_INIT``.
5. Write ``CTRL`` last, for example header 0x18010000 and data 0x00000033
   (enable, ACQ packets, carrier and timing loops).

Results then arrive as FRAME packets, and ACQ packets when enabled. A READ
of ``STATUS`` and ``CFG_ERRORS`` after setup confirms that every packet was
well formed. To stop, write ``CTRL.enable`` as 0. The frame in progress
finishes, and the block goes idle after its FRAME packet.

Power and IR drop
=================

The block's grid ends at M7, whose straps (0.544 um, a VDD and VSS pair
every 2.7 um over the whole outline) are its supply pins, and nothing of the
block lies above M7. The chip feeds it from its own grid on M8, which must
cross the block with a VDD and a VSS strap in every 10.8 um and drop a via
array onto every M7 strap of their rail where they cross. Those crossings
are the feed points of the sign-off IR check (``signoff/rbb_top.sources.toml``,
written by ``scripts/feed_sources.tcl``). Of
the 3% static IR-drop limit per rail, 2% belongs to the top and 1% to each
partition. The SRAMs account for 163 mW (64 macros at 2.5 mW and one at 3
mW). At the activity of the sustained workload run, the sign-off power check
on the final netlist and its parasitics reads 73.1 mW for one partition (run
rx-19) and 609.4 mW for the whole block (run top-34). With ideal supplies at
the feed points, the sign-off IR check reads 0.93% on VDD and 0.93% on VSS
for the top (top-34) and 0.24% and 0.29% for the partition (rx-19). At
default activity ``scripts/ir_split.tcl`` reads 1.79% and 1.79% for the top
(top-34) and 1.02% and 0.93% for the partition (rx-19), whose VDD figure is
over its 1% share. The chip grid above the block must
keep its own drop outside this 3%.

Hand-off views
==============

The Makefile builds the hand-off views of the base revision.
``make rx-views`` writes the abstract (LEF) and the timing model (Liberty at
SS, TT and FF) of ``rbb_rx`` from its routed database and extracted
parasitics. ``make rx-handoff`` collects the partition's GDS, netlist, LEF,
Liberty, SPEF and SDC in ``build/rbb_rx/handoff``, and ``make top-handoff``
collects the GDS, netlist, SPEF at the three corners and SDC of ``rbb_top``
in ``build/rbb_top/handoff``, with the partition's set beside them. No LEF
or Liberty of ``rbb_top`` itself is built yet. The SDC has one file per mode
(``func`` and ``shift``), with clocks named after their ports. The routed
databases of both levels (``build/*/final.odb``) go with the views.

The partition's views come from run rx-19, which passes a complete sign-off
run on the final RTL. Its outline is 130.086 x 167.940 um. The top's views
come from run top-34, built on rx-19's views, whose complete sign-off run
passes every check but the control mutant draw, so the top is not signed
off. The last top that passed, top-32, was built on rx-17's views, which
predate both repairs of the partition and its present outline. The ECO revision has no
hand-off views yet. The saturation change has not yet been made on rx-19's
database (``make eco-saturation``) and has not passed a complete sign-off
run. The first-path threshold change has its RTL and test
patches in ``eco/first_path`` and is not built on a database. The README
lists what is still open.
