=====================================================================
rx-18s: the saturation change on rx-18's routed partition
=====================================================================

The saturation change was made again, unchanged, on the final database of
rx-18, the partition laid out for the repair of flags from cancelled work.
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
