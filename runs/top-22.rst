=================================================================
top-22: band repeaters kept apart, stopped after the clock tree
=================================================================

``make top-handoff`` from synthesis on rx-15's files, with the RTL of fdf6d1d,
whose band repeaters carry ``(* keep *)``. Synthesis kept the upper band's
repeaters (5,678 flip-flops against 5,593 in top-20). The run was stopped in
global route, because the clock stage had left setup and hold far off.

.. code-block:: text

   post_cts: repair_timing -setup   WNS -519.060 -> -345.387 ps, worst upper_rpt_mid_valid$_SDFF_PN0_/D
             repair_timing -hold    WNS -286.115 ps (upper_ctl_arg[3]$_DFF_P_/SI), 1,376 hold buffers
   setup at SS after the tree: -342.05 ps part_core_rst_n -> upper_rpt_mid_valid
                               -23.24 ps  rx_core_rst_n -> u_rx0/core_rst_n

The clock path of the failing endpoint shows the cause. The upper chain's
halfway repeater (16 flip-flops at x 362.8 um) is clocked from
``clone_1_clkgrp_core_clk_channel5243``, a copy of the channel group's buffer
that the tree builder made for that far cluster. The copy sits on the group
buffer's own input net, and the balance of the clock stage puts its delay
buffers in front of the group buffer alone, so the halfway repeater arrived at
424 ps at SS on placement estimates, against 836 ps for the rest of the
channel group and 830 ps in the top region. Earlier runs had no such copy.

The kept registers also stood where the placer put them: ``upper_ctl_valid``
at (588.2, 191.7) um and ``lower_ctl_valid`` at (581.6, 190.9) um, at the east
end of their spans. The net from a band repeater to its partitions is as long
wherever the register lies inside the span, so only the input from the top
region pulls on it, and antenna 0's inputs stayed about 500 um away.

Both are fixed in the flow for the next run. The clock stage hangs every group
buffer copy below its group buffer, with a repeater when it stands more than
80 um away, so that the balance reaches its sinks. Global placement holds each
band's ``ctl_``, ``bnd_`` and ``sts_`` repeaters in the channel beside the band,
halfway between the inputs of its outer partitions, as it already holds the
chain's head repeaters. A second start from synthesis with the engine change
of 0fa7333 was stopped at the grid stage for the same reasons.
