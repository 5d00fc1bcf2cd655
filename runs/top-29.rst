==========================================================================
top-29: channel-cut flow, band repeaters clocked early, routed slew stage
==========================================================================

Branch ``top29`` (bca77e9, route_eco from 116cdff; the same scripts as
eaa707b), from the pin stage on the synthesized netlist of top-25, 8 threads,
on rx-15. It joins three changes:

* the channel-cut flow of top-24 (ADC pins by antenna on both notch edges,
  ADC registers held by antenna, report chain hops buffered in the gaps),
  which failed in placement on this RTL in top-26;
* the band repeaters' own clock group, 50 ps early (top-28);
* route_eco without a buffer path for slew alone, and route_slew after it.

Placement cause of top-26
=========================

top-26's placement database, saved at the failure, legalized once the
channel repeater ``wire3592`` was moved 0.4 um east or taken out of the
region's group. Its west edge stood 0.1 um outside the fence and its centre
inside, so the centre rule had joined it, and the legaliser then failed on
another member (DPL-0017 on ``_26210_``, or on ``u_chip_feed.beat_word[17]``
with the inverters beside it moved). A cell now joins the fence only when it
stands wholly inside. Placement then passed.

Results
=======

.. code-block:: text

   clock: core_clk bands, mean 663.3 ps at SS routed, 662.5 ps against 661.6 ps after 1 delay buffers in   (global route)
   global route:  ss setup WNS 0.00 ps, hold worst 27.24 ps; ff hold worst 10.05 ps
                  utilization: 37774 cells (12833 buffers), SLVT 12.9% of cells
   route:         [INFO DRT-0199]   Number of violations = 0.
   route_eco:     54 + 535 cells swapped to SLVT, setup met at SS, hold +6.63 ps at FF,
                  5 slew pins left to route_slew, threshold swaps alone
   route_slew:    10 drivers resized, 1 net buffered, 1 refused (RSZ-3017 on a held channel net),
                  detailed route 0 violations; after it channel_place6035/A 139.62 ps at SS

``signoff run signoff/rbb_top.toml -j 11 --record`` on these files (the
configuration of eaa707b, 46 minutes): SIGNOFF FAIL on ``electrical`` alone.

.. code-block:: text

   FAIL  electrical   slew: 1 pin over at every corner and mode; worst channel_place6035/A 0.1396 ns (at most 0.12)
   PASS  slack        setup/func/SS +13.75 ps (res_tready to u_result.res_tdata[10]),
                      hold/func/SS +22.18 ps, hold +7.92 ps (worst recorded)
   PASS  levels, drc, lvs, routing, ir (VDD 1.53%, VSS 1.47%), mutants (28/30, 16/20),
         bench, gatesim, coverage, crossings, clocks, sdc, placement, macros

Own checks (``make -k own-checks OWN=build/own/top-29``):

.. code-block:: text

   flat_timing: 0 misses in func and shift at SS, TT and FF; func SS setup +6.47 ps, hold +18.69 ps
   channel_cuts: 0 misses; worst 33.4% (antennas 2-3 and 3-4) against 60%
   clock_check ss: 0 misses
   clock_check ff: 2 misses
     u_rx0    core_clk in             410.9       471.4        60.5      44.5 MISS
     u_rx7    core_clk in             405.6       451.2        45.6      44.5 MISS
   ir_split: rbb_rx 2 misses, rbb_top 18 misses (default activity, as before)
   adc_depth: pass; scan_shift rbb_rx: pass; final-checks (floorplan_check on both final databases): 0 misses
   scan_shift rbb_top: SCAN FAIL
     chain 59 scan_in[59] -> scan_out[59]: 449 flops, true      (top-27: 450 flops)
     chains hold 81033 flops but the netlist has 81034 scan flops

Flat setup at SS went from -23.64 ps (top-27) to +6.47 ps, and every channel
cut from 74.1% at worst to 33.4%. The FF clock check now misses on antenna
0's and antenna 7's core inputs, whose top side is the band repeaters: the
lead that was struck at SS grows to about 60 ps at FF against antenna 0 at
the far end of the spine, beyond the 5% of the period that the check allows.
Hold across those inputs is met flat at FF.

Chain 59 is the top's ADC chain, 450 flops long in the netlist (the floorplan
check counts 450), but in the shift simulation a word comes out after 449
shifts, so one flop of it passes its input through in the same edge. The ADC
registers were moved in this flow (held by antenna along the notch and in the
south margin), and their clock tree with them. Shift-mode hold is met in the
sign-off run and flat at every corner, so a race between clock buffer stages
of the zero-delay simulation is a likely cause, but that has not been shown,
and the check stays failed.

The slew pin is the load of a channel repeater net held from repair, a
BUFx24 driving 100 um along the channel. route_slew now releases such a net
for its halfway buffer (4fac272 on branch ``top29``, not on main). Its rerun on 4 threads was killed by the
memory of the sign-off run beside it after 9 minutes of detailed routing, so
the fix is not yet measured.
