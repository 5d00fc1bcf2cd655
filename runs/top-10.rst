=====================================================
top-10: the top rebuilt on the final partition views
=====================================================

``rbb_top`` from synthesis on the views of rx-7's final database, with the
STS and configuration pins in the east 60 um of antenna 4's span (commit
b0a1bf0) and the stage scripts of commit b7be8fb. Stages ran on 8 threads.
The partition files that the top was built and judged with are rx-7's,
kept in ``build/rbb_rx7`` for the sign-off run (``-D partition=build/rbb_rx7``).

Why
---

Top-8 and top-9 were placed and routed on the abstract that rx-7 had at
placement. Its obstructions begin 2.137 um above the partition's south edge,
and the final abstract's at 0.175 um, where rx-7's route has wires: top-8's
sign-off run found 4 shorts in LVS, among them VDD to VSS, 7 DRC markers in
that strip, and 12 differences in the ``macros`` check. Top-9's STS inputs
also took a 130 um detour round antenna 4 from their pins at the west end
of its span.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +25.86 (ideal clocks)
     -
     -
   * - after the tree and repair
     - 0.00
     - +10.69 SS, +9.45 FF
     - 976 hold buffers; port registers -19.7 to +5.2 ps about the mean at SS
   * - global route and repair
     - -174.91 (ADC reset, max delay); -51.98 on ``core_clk``
     - +3.23 SS, +2.88 FF
     - no overflow, 35,739 cells (10,780 buffers), SLVT 14.2%
   * - detailed route
     -
     -
     - 114.7 minutes, peak 17.6 GB; violations by pass 10,302, 1,610,
       1,194, 41, 8, 8, 0; 439,651 um of wire, 419,199 vias

Flat timing of the routed hierarchy
-----------------------------------

``scripts/flat_timing.tcl`` on top-10's final netlist and SPEF with rx-7's
(functional mode):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Setup TNS (ps)
     - Hold (ps)
     - Hold TNS (ps)
   * - SS
     - -68.89
     - -1,783.07
     - -22.18
     - -181.53
   * - TT
     - +135.02
     - 0
     - +8.91
     - 0
   * - FF
     - +169.56
     - 0
     - +7.85
     - 0

In shift mode setup is met at every corner (+144.7 ps at SS) and hold at TT
(+8.0 ps) and FF (+7.9 ps); hold misses at SS by 29.3 ps.

The STS inputs no longer miss (top-9: -109.0 ps at SS, -70.6 ps at TT), and
the ADC reset meets its maximum delay on the routed wires (+144.7 ps),
although global route read -174.9 ps. The setup misses at SS are all on the
configuration and boundary buses into antenna 0, the partition farthest
along the clock spine:

.. code-block:: text

   lower_ctl_arg[13]$_DFF_P_/CLK        812.77   clock network delay (launch, top region)
   u_rx0/ctl_arg_q[13]$_DFF_P_/CLK      618.67   clock network delay (capture, antenna 0)
   u_rx0/ctl_arg_q[13]$_DFF_P_/D                 slack -68.89

The path itself takes 726 ps through 15 cells of the top and four of the partition. The capture register is
clocked 194 ps before the launch register.

Hold at SS misses on input ports into the top region (``sof_strobe`` to
``sof``, the configuration beat). The port budgets count from the register
nearest the mean arrival of all registers of the clock, and in flat timing
the partitions' 71,352 registers, early as the next section shows, pull that
mean forward of the top's own registers.

Clock arrival
-------------

``scripts/clock_check.tcl`` at SS: the top's ``core_clk`` registers average
764.6 ps, and each partition's registers average:

.. list-table::
   :header-rows: 1

   * - Partition
     - Along the spine (um)
     - Mean (ps)
     - Against the top (ps)
   * - u_rx4
     - 277
     - 738.9
     - -25.7
   * - u_rx5
     - 298
     - 728.6
     - -36.0
   * - u_rx3
     - 401
     - 720.8
     - -43.8
   * - u_rx6
     - 421
     - 705.2
     - -59.4
   * - u_rx2
     - 544
     - 696.9
     - -67.7
   * - u_rx7
     - 565
     - 697.2
     - -67.4
   * - u_rx1
     - 647
     - 659.5
     - -105.1
   * - u_rx0
     - 647 and a repeater
     - 649.5
     - -115.1

The tree balanced every partition to the top within 8 ps at SS on placement
estimates (774.0 ps), and global route read them within -45.5 ps. Routed,
they come earlier the farther they hang along the spine, about 0.2 ps a
micrometre, so the spine's wires are faster than both estimates. Three port
checks miss, all on inputs: antenna 0 at -87.8 ps, antenna 7 at -59.4 ps and
antenna 1 at -56.7 ps, against 44.5 ps.
The partition's own insertion reads 225 ps flat against 221 ps from the view,
so the view is not the cause.

Channel cuts
------------

``scripts/channel_cuts.tcl`` on the routed wires: antennas 1 and 2 at 75.3%,
antennas 2 and 3 at 69.3%, antennas 7 and 6 at 68.4% of the M4 and M6
tracks, against 60%. The spines, taps and group trees of both clocks run in
the channel.

Sign-off
--------

``signoff run signoff/rbb_top.toml -D partition=build/rbb_rx7`` with every
check but DRC and the RTL-level testbench checks (bench, coverage, mutants,
which passed on this RTL in top-8's run), on 4 jobs, about two hours:

.. code-block:: text

   SIGNOFF FAIL rbb_top (not signed off): 17 passed; failed: macros, lvs, goals;
   open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna,
   rebuilt, faults; not run: bench, coverage, mutants, drc, record

.. list-table::
   :header-rows: 1

   * - Check
     - top-8
     - top-10
   * - lvs
     - 4 shorts, VDD to VSS among them
     - every item passes; fails only on its pending row, since removed
   * - macros
     - 12 differences between abstract and layout
     - every item passes; fails only on its pending row, since removed
   * - slack
     - setup -145.6 ps at SS, hold -138.9 ps at FF
     - setup -39.15 ps at SS on ``lower_ctl_data[3]`` to ``u_rx0/ctl_data[3]``
       (30 of 12,559 endpoints, -557.6 ps in all); hold met at every corner
   * - clocks
     - port skew 98.3 ps, clock slew 69.5 ps at TT
     - port skew passes; clock slew 70.6 ps at TT on 36 ADC pin registers
   * - electrical
     - slew on 63 pins, worst 590 ps
     - slew on 16 pins, worst 500.9 ps at ``wire7043/A``
   * - ir
     - 3.94% VDD, 3.52% VSS, one point a bump
     - 2.91% VDD at ``u_rx1``, 2.59% VSS at ``u_rx4``, 16 um pads
   * - routing, grid, power, placement, crossings, equiv, gatesim, rtl,
       structure, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - goals
     - pass
     - error: the bench that measures its figure was left out of the run

The slew misses lie on the resizer's repeater chains across the lower band
(scan links between the notch and the top region, the ADC reset, the scan
inputs of the upper partitions), which ``flow/rbb_top/channels.tcl`` rebuilds
from run top-11. The sign-off run times each partition by its view, and
there the bus into antenna 0 misses by 39.2 ps where flat timing reads
68.9 ps. The layout picture of this run is ``doc/images/rbb_top_final.png`` as of
commit 3b3552d; top-12's has replaced that file.
