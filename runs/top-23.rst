===============================================================================
top-23: band repeaters held halfway along their bands, stopped in global route
===============================================================================

``make top-handoff`` from synthesis with the RTL of 0fa7333 (band repeaters
kept, the engine's wait for a late lane's second report) and the flow of
91a4d23: global placement held each band's 85 ``ctl_``, ``bnd_`` and ``sts_``
repeaters in the channel halfway between its outer partitions' inputs, and the
clock stage hung group buffer clones below their group buffers.

.. code-block:: text

   place: 170 band repeater registers held, upper at (333.33, 196.88) um, lower at (447.95, 192.88) um
   clock: core_clk channel, mean 677.0 ps at SS against 675.9 ps, 19 delay buffers
   post_cts: repair_timing -setup  WNS -111.078 -> +1.619 ps
             repair_timing -hold   WNS -117.677 ps (adc_pin[1][81]), 1,197 hold buffers
   global route: still removing overflow at extra iteration 31 of 50 after 13 minutes (top-24: 2)

The clock fix held: the tree builder made no clone this time, the channel group
came within 2 ps of its target, and setup was met after the tree. Global route
did not converge. Held halfway along the upper band, the upper repeaters take
their feed from the top region (85 nets) and drive antennas 3 and 4 back east
(85 more), and the lower band's bus (85) runs beside both, so every cut from
x 333 um to the region carries about 255 of these nets where top-21 had 85.
Kept apart but left free (top-22), the two buses still double the demand at
each cut inside the lower band's span. The run was stopped.

The keep attribute and the hold are reverted (8cdfa5c), so the
top again merges each upper repeater into its lower twin, as in top-21. A
band repeater placed for antenna 0 needs the lower band's bus out of the
central channel first (top-24). The clock stage's fix for clones stays.
