==========================================================================
top-27: top-25 again from global route, with the ADC pin registers' margin
==========================================================================

``make top-handoff`` on top-25's clock-tree database, from the global-route
stage of fe9d56d, which gives the ADC pin registers the same 25 ps of extra
hold margin at global route as the repeat registers. RTL and partition files
as top-25.

.. code-block:: text

   hold: 25 ps more margin at 384 ADC pin and repeat registers
   global route: timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 29.02 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.02 ps
                 utilization: 36266 cells (11323 buffers), SLVT 14.2% of cells
   route:        [INFO DRT-0199]   Number of violations = 0.
   route_eco:    timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 3.54 ps   (extracted, before)
                 eco: setup round 1, 30 endpoints under 40 ps at ss, 235 cells swapped to SLVT
                 eco: hold, 1 endpoints under 5 ps, 1 cells swapped to RVT, 0 still under
                 timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 23.36 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 5.20 ps
                 eco: 0 hold endpoints and 1 slew pins left after the swaps
                 eco: slew, 55 drivers resized, 3 nets buffered halfway to their far loads, 3 refused
                 eco: 128 nets changed and routed again
                 eco: detailed route in 1 attempts      (5,125 -> 585 -> 343 -> 25 -> 0 violations)

The extra margin took the FF hold misses of top-25 away: after the threshold
swaps hold is +5.20 ps at FF and setup is met at SS. One pin over the slew
limit sent the repair down its resize path, whose detailed route of about
2,300 nets converged this time with 0 violations.

``make top-handoff`` then wrote the final database, GDS and SPEF (rc 0).
``scripts/flat_timing.tcl`` in func mode on top-27 and rx-15:

.. code-block:: text

   setup worst slack, func ss         -23.64 ps        >= 0           MISS
   setup total negative, func ss      -40.31 ps        0              MISS
   u_rx0/ctl_arg_q[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1496.17 1519.82  -23.64 (VIOLATED)
   u_rx0/ctl_op_q[2]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1494.21 1504.01   -9.80 (VIOLATED)
   u_rx0/ctl_data_q[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1494.88 1501.75   -6.87 (VIOLATED)
   hold worst slack, func ss          19.28 ps         ok
   func tt: setup +130.08 ps, hold +13.83 ps, 0 misses
   func ff: setup +171.92 ps, hold +5.13 ps, 0 misses

Flat setup at SS is worse than top-21's -5.4 ps, again on antenna 0's
``ctl_`` inputs from the merged band repeaters in the top region.

Sign-off and own checks
=======================

``signoff run signoff/rbb_top.toml -j 12 --record`` on 6c94302 (47 minutes)
ended in SIGNOFF FAIL on two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/SS: 4 pins over; worst _26364_/A 0.1251 ns (at most 0.12), _31795_/A 0.1246 ns (at most 0.12)
   FAIL  levels       0 of 1 items passed
         fail rbb_rx: build/signoff/rbb_rx/report.json says PASS, but changed since: rtl/rbb_top.sv
   PASS  slack        setup/func/SS +6.50 ps (u_engine.step[2] to u_engine.alu_b[16]),
                      hold/func/SS +23.36 ps (lower_bnd_index[21] to lower_bnd_index[20]/SI)
   PASS  mutants      28 of 30 and 16 of 20
   PASS  ir           VDD 1.53%, VSS 1.47%
   PASS  drc, lvs, routing, crossings, gatesim, coverage, bench

The four slew pins lie on one net, the output of ``u_result.res_tdata[15]``
(SDFHx1) to two gates and a scan input. route_eco's own extraction after its
repair listed the same four pins, which the stage printed and passed on. The
partition's last sign-off report was written while ``rtl/rbb_top.sv`` held
the band repeaters' ``(* keep *)``, which the partition's sign-off reads for
its extra testbench. The partition's complete run repeated on 6c94302
(``signoff run signoff/rbb_rx.toml -j 4 --record``, 34 minutes) says SIGNOFF
PASS (28 checks; mutants 86.7% and 65.0% by the partition's own testbench
alone, as on 0fa7333).

Own checks on the final files of top-27 and rx-15 (``make -k own-checks``):

.. code-block:: text

   flat_timing func ss: 2 misses     (-23.64 ps, as above)
   flat_timing shift ss, func tt, shift tt, func ff, shift ff: 0 misses
   clock_check ss: 0 misses          clock_check ff: 0 misses (worst u_rx1 adc_clk in 44.0 of 100.2 ps at SS,
                                                             u_rx0 core_clk in 41.6 of 44.5 ps at FF)
   channel_cuts: 3 misses            (antennas 1-2 74.1%, 2-3 70.5%, 7-6 67.0% against 60%)
   ir_split: rbb_rx 2 misses, rbb_top 18 misses (default activity, as before)
   adc_depth: pass at synthesis and on the final netlists

The port-register skew at FF, open since top-17, is met on top-27.
