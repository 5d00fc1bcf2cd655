================================================================================
top-26: the channel cut trial's flow on the merged repeaters, failed in placement
================================================================================

The scripts of top-24 (branch ``channel-cuts-trial``), merged with the main
flow on the branch ``top26`` (9541ba6), on the RTL of 8cdfa5c, in which
synthesis merges each upper band repeater into its lower twin again. The
band repeaters join the top region, as in top-24.

``make top-handoff`` stopped in the placement stage:

.. code-block:: text

   place: 306 report chain hop nets buffered in the gaps between partitions
   [INFO RSZ-0038] Inserted 4803 buffers in 1248 nets.
   region: 1349 new cells joined the top region
   [ERROR DPL-0017] cannot place instance _26208_.

``_26208_`` is an inverter of the top region (group ``top_logic``) at
(677.48, 188.29) um, in the region's north-west corner, between two
``u_chain`` registers. The region started at 40.0% utilization. A second try with the band repeaters left free, as in the main flow
(branch ``top26``, 0213d38, from the region stage), failed the same way on the
inverter ``_26210_`` (4,904 repair buffers, 1,325 cells joined the region), so
the band repeaters' place is not the cause. top-24, on the RTL with the
repeaters kept apart, placed with the same placement scripts. The cause is not
known yet. Both tries ran on 8 threads at low priority beside top-25.
