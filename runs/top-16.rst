=====================================================================
top-16: long clock nets split, setup and hold margins at global route
=====================================================================

``rbb_top`` from top-14's clock tree database with rx-11's files, as top-15,
with the post-CTS and global route stages of commit e31ea73, on 6
threads (detailed route, final and SPEF on 8). Three changes, each from a
miss of top-15's sign-off checks:

- The post-CTS stage gives a repeater to the loads of any tree or spine net
  that lie more than 80 um from the driver, one per side of the driver, on
  free ground halfway to the farthest of them. It split four spine nets and
  the notch group's ADC net. The last ``core_clk`` spine segment had read
  148.9 ps of slew at its far loads in top-15.
- Setup is repaired to 15 ps on the global-route estimates. top-15 met setup
  there and missed it by 18.5 ps at sign-off inside the engine.
- Hold is repaired once more on the global-route estimates at the end of the
  stage, where top-15 read +2.0 ps at FF and -8.1 ps at sign-off.

.. code-block:: text

   clock: clkspine_core_clk_7_net4822, 3 loads from 117 um on, onto clkrep5195 at (252.4, 194.9) um
   clock: clknet_1_1_0_clkgrp_adc_clk_notch_net4832, 7 loads from 92 um on, onto clkrep5199 at (251.5, 153.9) um
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 25.41 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.06 ps
   utilization: 35741 cells (10893 buffers), SLVT 13.8% of cells

The groups were rebalanced on the routed estimates as in top-15 (registers
704.3 ps at SS, partition taps within 6 ps of 706.5 ps). Detailed routing
took 35 minutes to 0 violations.

Sign-off checks
---------------

Run in three parts with ``-D partition=build/rbb_rx11``, without DRC.

.. list-table::
   :header-rows: 1

   * - Check
     - top-15
     - top-16
   * - setup at SS
     - -18.5 ps, 11 endpoints
     - -4.4 ps, 3 endpoints (``u_config.decode_state`` into ``u_engine.boundary_start``)
   * - hold at FF
     - -8.1 ps, 12 endpoints (ADC repeat scan inputs)
     - -8.8 ps, 9 endpoints (``adc_pin`` into ``adc_repeat``)
   * - slew
     - 3 pins over, worst 148.9 ps
     - none over
   * - flat setup at SS, hold at FF
     - -31.2 ps, -8.1 ps
     - -14.6 ps (``bnd_index`` into antenna 0), -8.8 ps
   * - port-register check
     - 1 miss at FF (51.3 ps)
     - 1 miss at FF (61.0 ps, the same registers)
   * - central channel cuts over 60%
     - 74.4%, 70.3%, 67.3%
     - 74.6%, 70.5%, 68.0%

``electrical`` now passes at every corner (worst 118.0 ps at SS, a data
wire), so its pending row is removed. Lock, design, parasitics, corners,
constrained, clocks (port skew 6.7 ps at SS, clock slew 33.1 ps at TT),
exceptions, sdc, size, equiv, structure, placement, grid, LVS, macros,
routing, crossings,
bench, gatesim, power (593.9 mW), rtl, IR (1.73% and 1.43%) and goals pass.
``slack`` stays open on the misses above and ``levels`` on rx-11's failed
run. DRC was not run.

The hold misses at FF moved from scan inputs to the paths from the ADC pin
registers of the notch group into the repeat registers of the channel group
(worst ``adc_pin[0][55]`` at 263 ps into ``adc_repeat[0][55]`` at 330 ps).
The two groups are balanced at SS, but at FF the channel group, which took
three delay buffers at global route, reaches these registers 67 ps after the
notch group, whose path is mostly long spine wire. The last hold repair saw
every endpoint above 10 ps on the global-route estimates. The
notch group of ``core_clk``, beside antenna 0's inputs, is still late at FF
in the port-register check, by more than in top-15, since its spine path now
has one more repeater.
