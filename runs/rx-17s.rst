=====================================================================
rx-17s: the saturation change on rx-17's routed partition
=====================================================================

The first late change makes the preamble accumulate saturate at +/-32,767
per rail. The frozen sources stay as they are. ``eco/saturation/rtl.patch``
turns ``rbb_accumulator.sv`` into the ECO revision and
``eco/saturation/test.patch`` adds the model's switch (``RBB_REVISION=eco``)
and the partition testbench run ``saturation``. ``make eco-saturation-src``
applies both to a copy in ``build/eco_saturation/src``.
``flow/rbb_rx/eco_saturation.tcl`` makes the change on rx-17's final
database with placement and the clock tree locked: clamp selects beside the
adder, a clamp on the sum where the slip forward and ``element_value`` take
it, twelve queue flops for the selects on queue entry 0's clock leaf and
scan enable (inserted after queue entry 0 bit 0 in its chain), and the clamp
mux after queue entry 0 into the bank write muxes. The sign-off
configuration is ``signoff/rbb_rx_saturation.toml``, with the locked limits
of ``rbb_rx``, a ``[frozen]`` table against rx-17's final database and a goal
of at most 300 added or moved cells.

Function
========

``signoff run signoff/rbb_rx_saturation.toml --only lock,design,bench,coverage,mutants -j 5``
on the patched copy:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 176 s      (twelve top-level runs and 14 partition runs)
   PASS  coverage     3 of 3 items passed, 186 s        (lines 99.524 %, branches 99.705 %)
   PASS  mutants      2 of 2 items passed, 638 s        (30 of 30 with 1 proved equivalent, 18 of 20)
   rtl_simulation_s 38.4

The survivors are the base draw's 92 and 93, at the same lines. The
``saturation`` run takes 1,244,347 core cycles (about 9 s alone): with DC
removal off and PHASE 0 an alternating stream of +31 and -32 needs 1,058
symbols to pass 32,767, so it cannot be shorter. It passes on the ECO RTL,
fails on the base RTL (every preamble tap differs), and fails on copies of
the ECO RTL that forward the raw sum on either forward source (taps 149 and
748). Which source a backward slip takes depends on where the empty cycles
fall, so a change of the FIFO timing could leave one source unchecked.

Three versions of the select logic
==================================

Each version was checked with ``signoff run --only lock,design,equiv,rtl``
on a database written by the script up to placement, before routing.

1. Selects from the whole 17-bit sum (26 cells for both rails). Routed clean
   (0 violations, 50 minutes), but the net of a cell and the cell shared a
   name, which the Verilog reader refuses, and setup at SS on the extracted
   wires read -112.38 ps in the forward loop into ``read_delayed``. The
   adder ripples, so its upper bits and the zero test of bits 14 to 0 come
   late.
2. Selects from bits 15 to 6 of the old value and the adder's bits 6 to 0.
   ``equiv`` failed on ``wd_in[15]`` and ``wd_in[31]`` of every bank: where
   both selects of a rail are set the RTL gives the high clamp, and bit 15
   gave the low one. After that fix ``equiv`` and ``rtl`` passed, but
   placement estimates read -159.37 ps at SS: the adder's bit 6 settles
   360 ps after the clock.
3. Carry out of bit 5 by a prefix tree and a carry-free zero test of the six
   low sum bits, both from the operand registers and the sample's inverted
   bits, in SLVT, with each select's inverse from its own NAND. 224 cells.
   ``equiv`` 6 of 6 and ``rtl`` 6 of 6 pass; placement estimates read
   +90.57 ps at SS on ``read_delayed[14]`` and no setup or hold miss.

Routed run of the third version
===============================

``flow/rbb_rx/eco_saturation.tcl`` then ``flow/rbb_rx/eco_extract.tcl``, 8
threads, session of 2026-12-25. The script lets only the new cells move and
frees the nets of every cell within 1 um of them, so the router reworked
3,482 neighbouring nets besides the 383 changed ones. Detailed route ended
with 0 violations after about 60 minutes.

.. code-block:: text

   eco_saturation: 224 cells added
   eco_saturation: 383 nets changed and routed again
   eco: 2816 cells beside the new and resized ones, 3482 more nets lose their wires
   [INFO DRT-0199]   Number of violations = 0.
   utilization: 66554 cells (15293 buffers), SLVT 17.2% of cells
   timing: ss setup WNS -8.79 ps, TNS -12.9 ps, hold worst 14.68 ps     (extracted)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 4.11 ps
   worst setup through the new cells at SS: +66.16 ps (wd_in[14] of bank 1); read_delayed[14] +73.87 ps

Setup misses at SS at two endpoints, neither behind a new cell:
``u_control.collision`` D by 8.79 ps and ``ce_in`` of preamble bank 3 by
4.12 ps. Their paths were not read further. Both are most likely among the
reworked neighbouring nets, and a threshold swap on the routed database, as
the top's ``route_eco`` does, is the next step. Not run yet: the frozen, timing and
layout checks of the configuration, the complete sign-off run, GDS from
this database, and the partition's views for the top.

Threshold swaps on this database
================================

``flow/rbb_rx/eco_saturation_swap.tcl`` was tried on this run's routed
database, with its wires extracted in a session of their own
(``RBB_ECO_STAGE=routed``). It swapped 36 cells to SLVT for the three setup
endpoints under 5 ps at SS and 2 cells to RVT for the two hold endpoints
under 5 ps, and changed no net:

.. code-block:: text

   timing: ss setup WNS -8.79 ps, TNS -12.9 ps, hold worst 14.68 ps     (before the swaps)
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 14.68 ps        (after)
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.21 ps

The stage is in the chain to the change's final database from then on. The
partition was laid out again as rx-18 for the repair of flags from cancelled
work, and the change was made again on rx-18's database (run rx-18s), so
this database was not signed off.
