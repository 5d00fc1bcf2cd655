===================================================================
top-25: the top on the RTL of 8cdfa5c, stopped in the routed repair
===================================================================

``make top-handoff`` from synthesis on rx-15's files, with the RTL of 8cdfa5c
(the engine's wait for a late lane's second report, band repeaters merged as
in top-21) and the flow of 8cdfa5c, whose clock stage hangs a group buffer
clone below its group buffer. It ran on 8 threads beside other runs, so its
stages took longer than top-20's.

.. code-block:: text

   clock: core_clk channel, mean 682.8 ps at SS against 677.2 ps, 22 delay buffers
   post_cts:     setup WNS -129.157 -> -2.331 ps (u_rx0/ctl_arg[6]), hold +10.05 ps after repair
   global route: timing: ss setup WNS -1.75 ps, TNS -1.7 ps, hold worst 29.02 ps
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 10.02 ps
                 utilization: 35982 cells (11039 buffers), SLVT 14.3% of cells
   route:        [INFO DRT-0199]   Number of violations = 0.
   route_eco:    timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 24.61 ps   (extracted, before)
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -4.07 ps
                 eco: setup round 1, 33 endpoints under 40 ps at ss, 212 cells swapped to SLVT
                 eco: hold, 41 endpoints under 5 ps, 43 cells swapped to RVT, 16 still under
                 timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst -1.21 ps
                 eco: hold round 1, 16 endpoints under 5 ps, 16 buffered
                 eco: 152 nets changed and routed again
                 eco: 1108 cells beside the new and resized ones, 2037 more nets lose their wires

No clone of a group buffer was made, and the groups came within 6 ps of their
target. The threshold swaps left hold at FF at -1.21 ps, so the routed repair
took its buffer path for the first time since top-16, and its detailed route
of about 2,200 nets followed.

The repair's first detailed route came down from 4,760 violations to 498 in
two passes and then stopped on DRT-1231 (no access point on
``u_engine.phase[3][3]$_DFFE_PP_/SE``). The stage's own handling took that
net's wires off and started the detailed route again, which was in its first
pass.

The second attempt ended as top-16's did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 409.
   eco: detailed route in 2 attempts
   Error: route_eco.tcl, 88 eco: detailed route left 409 violations (database in route_eco_failed.odb)

A rerun of the repair with the hold swaps allowed to spend setup down to 10 ps
(30 ps before) swapped the same 43 cells and left the same 16 endpoints, so it
was stopped and reverted. On the routed database and its extracted wires, every
FF hold endpoint under 5 ps is an ADC pin register fed straight from its input
port:

.. code-block:: text

   adc_pin[0][70]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)  308.40  304.33   -4.07 (VIOLATED)
   adc_pin[0][69]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  311.51  309.82   -1.68 (VIOLATED)
   adc_pin[0][57]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  309.07  308.10   -0.98 (VIOLATED)
   ...
   adc_pin[0][38]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  303.78  303.66   -0.12 (VIOLATED)

Their data paths are hold buffers that are already RVT, so no threshold swap
can slow them. The global-route stage gives the ADC repeat registers 25 ps
more hold margin but not the pin registers, and routing moved these by a few
picoseconds. The global-route stage now gives the pin registers the same margin, and
top-27 repeats the run from global route with it. top-25 has no final
database and no sign-off run.

