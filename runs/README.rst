====
Runs
====

One row per flow run that decided something. Timing is setup at the SS corner with
5% OCV derates and the specification's uncertainty; up to placement with ideal
clocks and parasitics estimated from placement, after that as the row says
(propagated clocks, global-route estimates, or extracted parasitics for rx-5). Hold is the worst hold slack at the FF corner where it
was measured, otherwise at SS. Overflow and DRC count stay empty until a run
reaches global and detailed routing. Cells are standard cells without taps unless
the row says otherwise. ``runs/signoff.csv`` is written by ``signoff run
--record`` and holds the figures of the last recorded sign-off run of each
level.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - rx-1
     - rbb_rx
     - working tree, LANES 32
     - placement
     - -1,588
     -
     - -0.13 (SS)
     -
     -
     - 68,729 (synthesis)
     - 11,237 with SRAMs
     - `rx-1 <rx-1.rst>`_
   * - rx-2
     - rbb_rx
     - working tree, LANES 24
     - placement
     - -190, then +10 with setup repair
     - -36,800, then 0
     - -0.16 (SS)
     -
     -
     - 54,954 (synthesis), 57,546 placed
     - 9,678 with SRAMs
     - `rx-2 <rx-2.rst>`_
   * - rx-3
     - rbb_rx
     - 4c90d4d
     - placement
     - -94.05
     - -718.6
     - -1.64 (SS)
     -
     -
     - 59,220 (synthesis)
     - 10,331 with SRAMs
     - `rx-3 <rx-3.rst>`_
   * - top-1
     - rbb_top
     - working tree
     - placement
     - -672.7 (-129 register to register)
     - -1,468,982
     - -1.28 (SS)
     -
     -
     - 29,637 (synthesis, with 9 macros)
     - 3,920 own cells
     - `top-1 <top-1.rst>`_
   * - rx-4
     - rbb_rx
     - db3e644
     - placement
     - +6.15 (-201.6 before setup repair)
     - 0
     - -1.35 (SS)
     -
     -
     - 49,315 (synthesis), 52,993 placed
     - 9,350 with SRAMs at synthesis
     - `rx-4 <rx-4.rst>`_
   * - top-2
     - rbb_top
     - 2344b57
     - global placement (trial, reverted)
     - -2,559 before repair
     -
     -
     -
     -
     - 29,156 in the fence
     -
     - `top-2 <top-2.rst>`_
   * - top-3
     - rbb_top
     - 2344b57
     - global placement, electrical repair
     - -779.7 before setup repair (partition pin)
     - -1,215,020
     -
     -
     -
     - 27,096 own cells (synthesis)
     - 4,485 own cells at global placement
     - `top-3 <top-3.rst>`_
   * - rx-5
     - rbb_rx
     - db3e644
     - routed, GDS, views, complete sign-off run (FAIL on slew)
     - +9.41 (extracted)
     - 0
     - +6.21 (FF)
     - 0
     - 0 (router); DRC deck 0
     - 59,658 placed and routed
     - 8,451 cells + 2,809 SRAMs
     - `rx-5 <rx-5.rst>`_
   * - top-4
     - rbb_top
     - ae62264
     - placement, fenced region
     - -197.8 (scan_en, flow only); functional -7.3; register to register +49.4
     - -1,366
     - +1.90 (SS)
     -
     -
     - 27,105 (synthesis) + 4,633 buffers
     - 3,926 in the region at the start
     - `top-4 <top-4.rst>`_
   * - top-5
     - rbb_top
     - ae62264
     - detailed route, stopped in its second pass
     - -685.6 after the tree (functional -165.1); -777.4 at global route
     - -369,208 / -768,065
     - +29.3 (SS), +10.0 (FF)
     - 0
     - 4,551 in the second pass when stopped
     - 34,717 (10,021 buffers)
     - 5,604 cells and taps
     - `top-5 <top-5.rst>`_
   * - top-6
     - rbb_top
     - 3ee57cc
     - global route, repair stopped and not saved
     - functional -166.5 after the tree (upper chain head); reset to antenna 0 -10.3
     -
     - +16.2 (SS), +8.76 (FF)
     - 0
     -
     - 26,453 in the region at the start
     -
     - `top-6 <top-6.rst>`_
   * - rx-6
     - rbb_rx
     - e9b23b7
     - detailed route, third pass when the machine stopped
     - 0.00 at global route (-0.34 after the tree)
     - 0
     - +9.88 (FF, global route)
     - 0
     - about 1,187 in the third pass
     -
     -
     - `rx-6 <rx-6.rst>`_
   * - top-7
     - rbb_top
     - e9b23b7
     - global route, repair not finished when the machine stopped
     - -1.19 placed; -65.36 after the tree; -236 at global route before repair
     - -42,654 at global route
     - -125 (FF, global route before repair)
     - 0
     -
     - 27,333 (synthesis)
     - 39.81% region utilization at the start
     - `top-7 <top-7.rst>`_
   * - rx-7
     - rbb_rx
     - e9b23b7
     - routed, GDS, views, complete sign-off run (FAIL on 1.9 ps of hold; slew open)
     - +8.1 (extracted, sign-off)
     - 0
     - -1.87 (FF, sign-off, ``scan_in[0]``)
     - 0
     - 0 (router)
     - 60,348
     - 8,646 cells and taps, 53.85%
     - `rx-7 <rx-7.rst>`_
   * - top-8
     - rbb_top
     - e9b23b7
     - detailed route (0 violations), final database; no sign-off run yet
     - -44.40 after the tree; -250.04 at global route after repair
     - -7,260.6 at global route
     - -110.04 (FF, global route)
     - 0
     - 0 (router)
     - 38,997 at global route (14,046 buffers)
     - 5,932 cells and taps
     - `top-8 <top-8.rst>`_
   * - top-8 sign-off
     - rbb_top
     - e9b23b7
     - GDS and a complete sign-off run (SIGNOFF FAIL; open: slack, clocks, electrical, ir, lvs, drc, macros, levels)
     - -145.6 (extracted, sign-off)
     -
     - -138.9 (FF, sign-off)
     - 0
     - 7 markers (sign-off deck, 548 of 2,738 windows); 4 shorts
     - 38,997
     - 5,485 cells
     - `top-8 <top-8.rst>`_
   * - rx-8
     - rbb_rx
     - e9b23b7
     - routed repair of rx-7, stopped in detail route (DRT-1231) after 92 min
     -
     -
     - +2.83 (FF, extracted, before repair)
     -
     - 874 after the second pass
     - 60,371
     -
     - `rx-8 <rx-8.rst>`_
   * - rx-9
     - rbb_rx
     - e9b23b7
     - repair on rx-7's extracted wires; detailed route stopped in its first pass (over a million violations)
     - met at SS (extracted, before repair)
     -
     - +2.83 (FF, extracted, before repair)
     -
     -
     - 60,348 and 47 new or resized
     -
     - `rx-9 <rx-9.rst>`_
   * - rx-10
     - rbb_rx
     - e9b23b7
     - repair on rx-7's extracted wires, read from a session of its own; detailed route through two passes (1,301 and 859 violations), stopped in the third (DRT-1231); retry lost with the session's end
     - met at SS (extracted, before repair)
     -
     - +2.83 (FF, extracted, before repair)
     -
     - 859 after the second pass
     - 60,348 and 47 new or resized
     -
     - `rx-10 <rx-10.rst>`_
   * - rx-11
     - rbb_rx
     - 418ad6b
     - one clock gate per group of four lanes; from synthesis to GDS, views, complete sign-off run
     - 0.00 at placement; -0.22 at global route after repair; sign-off: +11.04 at SS (routed, extracted)
     - 0.0 at sign-off
     - +4.72 (FF, sign-off)
     - 0
     - 0 (router); DRC deck passes on 45 of 221 windows
     - 63,826 (14,444 buffers)
     - 8,958 cells and taps, 52.95%
     - `rx-11 <rx-11.rst>`_
   * - rx-12
     - rbb_rx
     - 418ad6b
     - routed repair of rx-11 with the neighbours' nets freed; two attempts stopped on DRT-1231, the third left 493 violations over 64 passes
     - met at SS (extracted, before repair)
     -
     - +4.72 (FF, extracted, before repair)
     -
     - 493
     - 63,826 and 25 new or resized
     -
     - `rx-12 <rx-12.rst>`_
   * - rx-13
     - rbb_rx
     - 418ad6b
     - from rx-11's clock tree, slew repaired last in the global route stage; stopped in the first detailed route pass
     - -16.06 at global route after repair
     - -327.4 at global route
     - +9.29 (FF, global route)
     - 0
     -
     - 63,943 (14,561 buffers)
     - 8,972 cells and taps, 53.03%
     - `rx-13 <rx-13.rst>`_
   * - rx-14
     - rbb_rx
     - 418ad6b
     - from rx-11's clock tree, slew repaired again after hold and setup without buffer removal; detailed route (0 violations, 36 min), GDS, SPEF, complete sign-off run: SIGNOFF PASS
     - -0.81 at global route after repair; sign-off: +9.18 at SS (routed, extracted)
     - 0.0 at sign-off
     - +5.14 (FF, sign-off)
     - 0
     - 0 (router); DRC deck passes on 45 of 221 windows
     - 63,941 (14,559 buffers)
     - 8,971 cells and taps, 53.02%
     - `rx-14 <rx-14.rst>`_
   * - top-9
     - rbb_top
     - e9b23b7
     - clock tree along the channels; detailed route (0 violations), final database, flat timing
     - -28.89 after the tree; -194.71 at global route after repair; flat, routed: -70.59 at TT (STS inputs)
     - -2,109.8 at global route
     - +1.49 (FF, flat, routed); -27.99 (SS, shift)
     - 0
     - 0 (router); no sign-off run
     - 35,749 (10,773 buffers)
     - 5,673 cells and taps
     - `top-9 <top-9.rst>`_
   * - top-10
     - rbb_top
     - e9b23b7
     - rebuilt from synthesis on the final partition abstract, STS pins beside the top region; detailed route (0 violations), final database, GDS, sign-off run without DRC
     - +25.86 at placement; -174.91 at global route after repair; sign-off: -39.15 at SS (bus into antenna 0); flat, routed: -68.89 at SS, +135.02 at TT
     - -557.6 at sign-off; -1,783.1 flat at SS
     - met at every corner at sign-off; flat: +7.85 (FF), -22.18 (SS)
     - 0
     - 0 (router); LVS passes; DRC deck not run
     - 35,739 (10,780 buffers)
     - 5,660 cells and taps
     - `top-10 <top-10.rst>`_
   * - top-11
     - rbb_top
     - e9b23b7
     - from top-10's scan stage with channel repeaters, clock nets marked, M7 straps doubled; global route (0 overflow, 8.83%); its detailed route was lost with the session's end
     - met at SS after repair at global route (+0.06 at ``u_rx0/ctl_op[3]``); -83.39 before it
     - 0.0 at global route
     - +3.13 (FF, global route), +14.99 (SS)
     - 0
     -
     - 35,265 (10,306 buffers)
     - 5,616 cells and taps
     - `top-11 <top-11.rst>`_
   * - top-12
     - rbb_top
     - e9b23b7
     - from top-11's grid stage with channel repeaters on free ground and leaf clusters of 10; detailed route (0 violations), final database, GDS, SPEF, sign-off checks without DRC in three parts
     - met at SS at global route after repair; sign-off: -5.70 at SS (``ctl_data[9]`` into antenna 0); flat, routed: -37.64 at SS, +97.05 at TT
     - -15.8 at sign-off; -547.4 flat at SS
     - sign-off: -21.11 (FF), -10.04 (TT) on ADC pin and repeat registers, met at SS; flat: +7.56 (SS)
     - 0
     - 0 (router); DRC deck not run
     - 35,169 (10,319 buffers)
     - 5,595 cells and taps
     - `top-12 <top-12.rst>`_
   * - top-13
     - rbb_top
     - 418ad6b
     - from synthesis through placement on rx-11's placement views; the region joins cells by their centre
     - met at placement (worst +27.3, ideal clocks)
     - 0.0
     - +2.5 (SS, placement)
     -
     -
     - 32,064 placed
     -
     - `top-13 <top-13.rst>`_
   * - top-14
     - rbb_top
     - 418ad6b
     - from synthesis on rx-11's final views, SLVT delay cells in the tree; global route (0 overflow, 9.07%); detailed route (0 violations, 47 min), final database, GDS, SPEF
     - -6.95 after the tree; -32.41 at global route after repair (``ctl_arg[10]`` into antenna 0)
     - -358.2 at global route
     - +4.95 (SS), +6.25 (FF), global route
     - 0
     - 0 (router)
     - 35,520 (10,672 buffers)
     - 5,645 cells and taps
     - `top-14 <top-14.rst>`_
   * - top-15
     - rbb_top
     - 418ad6b
     - from top-14's clock tree on rx-11's files; notch tree net split after the tree; taps and groups rebalanced on global-route estimates; detailed route (0 violations, 52 min), final database, GDS, SPEF, sign-off checks without DRC
     - 0.00 at global route after repair; sign-off: -18.5 at SS (routed, extracted)
     - -127.3 at sign-off
     - -8.1 (FF, sign-off); met at SS
     - 0
     - 0 (router)
     - 35,419 (10,571 buffers)
     - 5,618 cells and taps
     - `top-15 <top-15.rst>`_
   * - top-16
     - rbb_top
     - 418ad6b
     - as top-15, with long tree and spine nets split after the tree, setup repaired to 15 ps and hold repaired again on global-route estimates; detailed route (0 violations, 35 min), final database, GDS, SPEF, sign-off checks without DRC
     - 0.00 at global route after repair; sign-off: -4.4 at SS (routed, extracted)
     - -8.8 at sign-off
     - -8.8 (FF, sign-off); met at SS
     - 0
     - 0 (router)
     - 35,741 (10,893 buffers)
     - 5,642 cells and taps
     - `top-16 <top-16.rst>`_
   * - top-17
     - rbb_top
     - 418ad6b
     - from synthesis by ``make`` on rx-14's files, with the routed repair by threshold swaps in the chain; detailed route (0 violations, 41 min), repair (hold -7.37 to +3.57 ps at FF, 21 cells to RVT, no net changed), final database, GDS, SPEF, complete sign-off run (SIGNOFF FAIL: DRC M7.W.2 on the 1.088 um M7 straps, 273 markers; two stale pending rows)
     - -9.4 at global route after repair; sign-off: +11.1 at SS (routed, extracted)
     - 0 at sign-off
     - +3.6 (FF, sign-off); +24.8 at SS
     - 0
     - 0 (router); 273 (deck, M7.W.2)
     - 35,738 (10,890 buffers)
     - 5,200 cells (sign-off)
     - `top-17 <top-17.rst>`_
   * - top-18
     - rbb_top
     - 418ad6b
     - from top-17's power grid stage with the M7 straps split in two 0.544 um straps; global route (0 overflow), detailed route (0 violations, 41 min); the repair's swaps left hold at -5.39 ps, and its buffer path left 399 routing violations (stage stopped, no final database)
     - 0.00 at global route after repair
     -
     - -13.74 (FF, extracted, before the repair); -5.39 after the swaps
     - 0
     - 0 (router); 399 after the repair's buffer path
     - 35,730 (10,882 buffers) at global route
     - 5,643 cells and taps
     - `top-18 <top-18.rst>`_
   * - top-19
     - rbb_top
     - 418ad6b
     - from top-18's clock tree database; global route with 25 ps more hold margin at the 192 ADC repeat registers; detailed route (0 violations, 41 min), repair by swaps (setup -3.54 ps to met, 27 cells to SLVT; no hold swap), final database, GDS, SPEF; no complete sign-off run yet
     - 0.00 at global route after repair; extracted: -3.54 at SS before the swaps, met after
     -
     - +6.27 (FF, extracted, before the repair)
     - 0
     - 0 (router)
     - 35,972 (11,124 buffers)
     - 5,660 cells and taps
     - `top-19 <top-19.rst>`_
   * - rx-15
     - rbb_rx
     - 418ad6b
     - rebuilt from synthesis after the build folder was lost (scripts of 5b596d6): route, GDS, SPEF, views; complete sign-off run, SIGNOFF PASS
     - +9.18 (SS, extracted)
     -
     - +5.14 (FF, extracted)
     - 0
     - 0 (router), DRC passes
     - 63,941 (14,559 buffers)
     - 8,971 cells and taps
     - `rx-15 <rx-15.rst>`_
   * - top-20
     - rbb_top
     - 418ad6b
     - top-19's scripts from synthesis on rx-15's files: route (0 violations, 40 min), route_eco (27 cells to SLVT), GDS, SPEF; complete sign-off run, SIGNOFF PASS; flat timing misses at SS
     - +14.4 (SS, sign-off); flat -16.2
     -
     - +6.3 (FF, sign-off)
     - 0
     - 0 (router), DRC passes
     - 35,972 (11,124 buffers)
     - 5,660 cells and taps
     - `top-20 <top-20.rst>`_
   * - top-21
     - rbb_top
     - 418ad6b
     - top-20's routed database with route_eco swapping the paths into the partitions to 40 ps (112 cells to SLVT), GDS, SPEF; complete sign-off run, SIGNOFF PASS; flat setup at SS -5.4 ps
     - +14.4 (SS, sign-off); flat -5.4
     -
     - +6.3 (FF, sign-off)
     - 0
     - 0 (router), DRC passes
     - 35,972 (11,124 buffers)
     - 5,660 cells and taps
     - `top-21 <top-21.rst>`_
   * - top-22
     - rbb_top
     - fdf6d1d
     - from synthesis with the band repeaters kept; stopped in global route: after the tree setup -342.1 ps and 1,376 hold buffers, from a group buffer copy that the balance missed
     - -342.1 (SS, after the tree)
     - -545.9
     - -286.1 before repair
     -
     -
     -
     -
     - `top-22 <top-22.rst>`_
   * - top-23
     - rbb_top
     - 0fa7333
     - from synthesis, band repeaters kept and held halfway along their bands, clock clones hung below their group buffers; setup met after the tree; stopped in global route, still removing overflow after 31 extra iterations
     - +1.6 (SS, after the tree)
     - 0
     - 10.0 after repair (SS, after the tree)
     - not converged
     -
     -
     -
     - `top-23 <top-23.rst>`_
   * - top-25
     - rbb_top
     - 8cdfa5c
     - from synthesis on rx-15's files: route (0 violations), route_eco threshold swaps (212 to SLVT, 43 to RVT) leave FF hold at -1.21 ps on ADC pin registers; the buffer path's detailed route left 409 violations, so no final database
     - 0.00 (SS, extracted, after swaps)
     - 0
     - -1.21 (FF, extracted, after swaps)
     - 0
     - 0 (router, before the repair)
     - 35,982 at global route (11,039 buffers)
     -
     - `top-25 <top-25.rst>`_
   * - top-24
     - rbb_top
     - fdf6d1d
     - trial on the branch channel-cuts-trial, to detailed route on 6 threads: ADC pins and registers by antenna, chain hops in the gaps, band repeaters in the region; every channel cut under 60% (worst 53.5% on guides, 51.9% on routed wires)
     - 0.00 (SS, after repair at global route)
     - 0
     - +10.03 (FF, global route)
     - 0
     - 0 (router)
     - 38,227 (13,026 buffers)
     -
     - `top-24 <top-24.rst>`_
   * - top-26
     - rbb_top
     - 8cdfa5c
     - top-24's flow (branch top26) on the merged band repeaters, from synthesis; failed in placement (DPL-0017 in the top region's corner)
     -
     -
     -
     -
     -
     -
     -
     - `top-26 <top-26.rst>`_
   * - top-27
     - rbb_top
     - 8cdfa5c
     - top-25 from global route with the ADC pin registers' hold margin: route (0 violations), route_eco swaps and resizes, its detailed route 0 violations; final database, GDS, SPEF; flat setup at SS -23.6 ps; no sign-off run
     - 0.00 (SS, extracted, after swaps)
     - 0
     - +5.20 (FF, extracted, after swaps)
     - 0
     - 0 (router, after the repair)
     - 36,266 at global route (11,323 buffers)
     -
     - `top-27 <top-27.rst>`_
   * - top-28
     - rbb_top
     - 8cdfa5c
     - top-25's placement with the band repeaters in a clock group 50 ps early: route 0 violations; route_eco's buffer path 3,017 violations, then route_slew 86 violations; stopped
     - 0.00 (SS, global route)
     - 0
     - +10.13 (FF, global route)
     - 0
     - 86 (route_slew)
     - 36,381 at global route (11,434 buffers)
     -
     - `top-28 <top-28.rst>`_
   * - top-29
     - rbb_top
     - 8cdfa5c
     - channel-cut flow with the fence fix, band repeaters 50 ps early, route_slew: routed 0 violations; sign-off FAIL on one slew pin only; flat timing met; every cut at 33.4% or less
     - +13.75 (SS, sign-off)
     - 0
     - +7.92 (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 37,774 at global route (12,833 buffers)
     - 5,384.1 cells (sign-off)
     - `top-29 <top-29.rst>`_
   * - top-30
     - rbb_top
     - 8cdfa5c
     - top-29 from route_slew with held channel nets released for a halfway buffer: 0 routing violations, no slew pin over the limit on the stage's extraction; flat func SS +5.90 ps
     - 0.00 (SS, extracted)
     - 0
     - +6.59 (FF, extracted)
     - 0
     - 0 (router)
     -
     -
     - `top-30 <top-30.rst>`_
   * - rx-16
     - rbb_rx
     - 0b59436
     - repaired RTL (item 5 by sample, STS chips by number, passed STS window ends); complete sign-off SIGNOFF PASS on 72ae7b5
     - +4.21 (SS, sign-off)
     - 0
     - +3.87 (FF, sign-off)
     - 0
     - 0 (router)
     -
     -
     - `rx-16 <rx-16.rst>`_
   * - top-31
     - rbb_top
     - 0b59436
     - grid within M7 on rx-16's files: detailed route 0 violations, route_eco met on extracted wires, stopped in route_slew with 54 violations; ir_split 1.58% VDD and 1.80% VSS against the 2% share
     - 0.00 (SS, extracted)
     - 0
     - +5.63 (FF, extracted)
     - 0
     - 54 (route_slew)
     - 38,180
     -
     - `top-31 <top-31.rst>`_
   * - rx-17
     - rbb_rx
     - ef38671
     - forward-slip lane repair, M5 pairs every 2.7 um and one over each SRAM pin channel; complete sign-off SIGNOFF PASS on 6326ccb; ir_split 0.69% VDD and 0.70% VSS against the 1% share
     - +6.64 (SS, sign-off)
     - 0
     - +3.37 (FF, sign-off)
     - 0
     - 0 (router)
     - 55,288 (synthesis), 66,330 routed
     - 21,544 die
     - `rx-17 <rx-17.rst>`_
   * - top-32
     - rbb_top
     - ef38671
     - on rx-17's files; grid within M7, fed by the chip's M8 straps at every crossing; batched clock balance; complete sign-off SIGNOFF PASS on 5141447; IR 0.91% VDD and 0.90% VSS at sign-off, ir_split 1.89% and 1.70% against the 2% share
     - +10.01 (SS, sign-off)
     - 0
     - +7.71 (FF, sign-off)
     - 0
     - 0 (router)
     - 27,514 (synthesis), 38,068 routed
     - 280,081 die
     - `top-32 <top-32.rst>`_
   * - rx-17s
     - rbb_rx
     - ef38671 with eco/saturation
     - saturation change on rx-17's final database, placement and clock tree locked; 224 cells added; equiv and rtl pass before routing
     - -8.79 (SS, extracted)
     - -12.9
     - +4.11 (FF)
     - 0
     - 0 (router)
     - 66,554
     - 21,544 die
     - `rx-17s <rx-17s.rst>`_
   * - rx-18
     - rbb_rx
     - 6856aae
     - flags of cancelled work dropped until the next tracking start; route_eco swaps (17 to SLVT, 8 to RVT, no net changed) in the chain; complete sign-off SIGNOFF PASS on 83a225e; ir_split 0.94% VDD and 0.67% VSS against the 1% share
     - +8.29 (SS, sign-off)
     - 0
     - +4.48 (FF, sign-off)
     - 0
     - 0 (router)
     - 54,987 (synthesis), 65,941 routed
     - 21,429 die
     - `rx-18 <rx-18.rst>`_
   * - rx-18s
     - rbb_rx
     - 6856aae with eco/saturation
     - saturation change on rx-18's final database, 224 cells added; detailed route stopped twice on DRT-1231 at scan-enable leaf nets freed beside the new cells; run again freeing only nets local to the change: the same two pins stop it, third attempt at 2,241 violations when the session ended; not finished, build lost with the machine
     -
     -
     -
     - 0
     -
     -
     - 21,429 die
     - `rx-18s <rx-18s.rst>`_
   * - rx-19
     - rbb_rx
     - 5093dbd
     - window result queue of 13 with a forced write after 12 cycles; route_eco swaps (41 to SLVT, 32 to RVT, no net changed); complete sign-off SIGNOFF PASS on 00d61a2; ir_split VDD 1.02% against the 1% share (miss), VSS 0.93%
     - +2.02 (SS, sign-off)
     - 0
     - +4.65 (FF, sign-off)
     - 0
     - 0 (router)
     - 56,213 (synthesis), 67,450 routed
     - 21,847 die
     - `rx-19 <rx-19.rst>`_
   * - top-33
     - rbb_top
     - 6856aae
     - on rx-18's files (outline 745.20 x 372.60 um); detailed route 0 violations; route_eco swaps met setup and hold on the extracted wires; not finished: the session ended in route_slew and the build folder was lost with the machine
     - +0.00 (SS, extracted, route_eco)
     - 0
     - +5.99 (FF, extracted)
     - 0
     - 0 (router)
     - 38,109 (global route)
     - 277,662 die
     - `top-33 <top-33.rst>`_
   * - top-34
     - rbb_top
     - 5093dbd
     - on rx-19's files (outline 751.68 x 375.84 um); detailed route 0 violations; route_eco swaps (14 + 612 to SLVT) met setup; route_slew resized 15 drivers; complete sign-off SIGNOFF OPEN, every check passing but the control mutant bar (13 of 20); flat timing met; clock check one miss at FF (antenna 0, 56.3 ps)
     - +11.73 (SS, sign-off)
     - 0
     - +6.89 (FF, sign-off)
     - 0
     - 0 (router)
     - 27,514 (synthesis), 38,230 routed
     - 282,511 die
     - `top-34 <top-34.rst>`_
