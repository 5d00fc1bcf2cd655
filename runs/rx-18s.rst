=====================================================================
rx-18s: the saturation change on rx-18's routed partition
=====================================================================

The saturation change was tried again, unchanged, on the final database of
rx-18, the partition laid out for the repair of flags from cancelled work.
Its detailed route did not finish, and the run has no final database.
The patches (``eco/saturation``), the change script
(``flow/rbb_rx/eco_saturation.tcl``) and the sign-off configuration
(``signoff/rbb_rx_saturation.toml``) are those of rx-17s (see
`rx-17s <rx-17s.rst>`_ for the design of the selects and their three
versions), with one stage more: ``flow/rbb_rx/eco_saturation_swap.tcl``
swaps threshold flavours on the routed change's extracted wires, after
``eco_saturation.tcl`` has written ``routed.odb`` and a session of its own
has extracted it. ``make eco-saturation`` ran the chain on 8 threads in the
session of 2026-12-25, beside rx-18's sign-off run and the top's build.

Routed run
==========

.. code-block:: text

   eco_saturation: write clamp on 32 bits, 32 hold inputs back on the unclamped outputs
   eco_saturation: 224 cells added
   eco_saturation: 383 nets changed and routed again
   eco: 2458 cells beside the new and resized ones, 2959 more nets lose their wires
   eco: DRT-1231 on u_ingress.u_unpack.sample_index\[12\]$_DFFE_PN_/SE, net net3193 loses its wires and keeps its guides
   [INFO DRT-0199]   Number of violations = 6881.                       (second attempt, first iteration)
   [INFO DRT-0199]   Number of violations = 3353.
   [ERROR DRT-1231] Pin u_sts.g_group\[7\].lanes\[11\]$_DFF_P_/SE does not have access point
   eco: DRT-1231 on u_sts.g_group\[7\].lanes\[11\]$_DFF_P_/SE, net net3044 loses its wires and keeps its guides
   [INFO DRT-0199]   Number of violations = 7195.                       (third attempt, first iteration)

Unlike on rx-17's database, the detailed route stopped twice on a pin
without an access point, each time in its second pass. Both pins lie on
scan-enable leaf nets (net3193 with 14 pins, net3044 with 13) that the
script frees because one of their cells stands within 1 um of a new cell.
Freed, such a net needs new access points at every one of its pins, also at
cells far from the change, and the router found none for one of them. The
third attempt started from 7,195 violations, and was stopped in its second
pass.

The change script now frees, of the nets of the cells beside the new ones,
only those whose every pin stands beside the new cells
(``free_local_neighbours`` in ``flow/rbb_rx/eco_saturation.tcl``), and the
chain was run again from the change:

.. code-block:: text

   eco: 2458 cells beside the new ones, 1226 local nets lose their wires, 1733 longer nets keep theirs

It freed fewer nets, but the router still stopped on the same two pins, in
the same order, although neither pin's net was freed by the script:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingress.u_unpack.sample_index\[12\]$_DFFE_PN_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 3452.                       (second attempt)
   [INFO DRT-0199]   Number of violations = 1928.
   [ERROR DRT-1231] Pin u_sts.g_group\[7\].lanes\[11\]$_DFF_P_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 3844.                       (third attempt)
   [INFO DRT-0199]   Number of violations = 2314.
   [INFO DRT-0199]   Number of violations = 2241.

Both cells stand far from the change (at y = 155.8 um and 124.5 um, the
accumulator's queue at 52.9 um), and neither they nor their neighbours within
1.5 um changed master between rx-18's route and final databases (only fill
and the renamed scan-enable tile buffers differ). The cause of the lost
access points is therefore not known; on rx-17's database the same change
routed in one attempt. The third attempt was in its third pass, with 2,241
violations left, when the session ended. The machine was replaced before
the next session and the build folder was lost with it, so rx-18s has no
final database, and its threshold swaps, GDS, parasitics and sign-off run
were never made. The partition was then laid out again as rx-19 on new RTL,
and the change has to be made on that database.
