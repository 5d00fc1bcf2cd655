===================================================================
top-13: rbb_top placed on the shared lane gates, placement views
===================================================================

``rbb_top`` from synthesis through placement on the RTL of commit 418ad6b,
with the partition's views written from rx-11's placed database
(``make ci-rx-views``, as CI does), on 6 threads. It shows the top placed
on the current RTL while the partition was routed. The placement views
stand in for the final ones only here: run top-14 is built on rx-11's
final views.

The partition grew with the step enables of the shared lane gates (die
127.33 x 164.70 um, against 124.79 x 160.92 um), and the floorplan script
derived the outline from it:

.. code-block:: text

   floorplan: widths needed: upper band 695.5, lower band 738.8, height 704.4, notch 680.4 um
   floorplan: outline 741.96 x 370.98 um less a notch of 247.32 x 185.49 um, top region about 57.2 um wide

Placement first stopped in its last legalisation (``DPL-0017: cannot place
instance wire919``). Two channel repeaters, placed by
``flow/rbb_top/channels.tcl`` 11.3 um east of antenna 5 in the 12 um
channel west of the top region, reached 0.7 um into the region's fence.
``join_top_region`` joined every cell within 3 um of the fence to the
region's group, so both became members standing outside it, and the
legaliser failed. Taken out of the group on the saved database, the same
legalisation passed. Leaving every channel repeater out was tried next and
failed the other way (``DPL-0036`` on two channel repeaters inside the
fence, 27 and 7 um from its edges, which as non-members had to leave it).
The stage now joins a cell by its centre and keeps the 3 um margin for the
port buffers beyond the east edge only (commit dd59fdd). With it:

.. list-table::
   :header-rows: 1

   * - Item
     - top-13
     - earlier runs (RTL of e9b23b7)
   * - channel repeaters at placement
     - 22 nets, 94 repeaters
     - 20 nets, 89 repeaters (top-12)
   * - setup at SS, ideal clocks
     - met (worst +27.3 ps)
     -
   * - hold at SS, ideal clocks
     - +2.5 ps
     -
   * - top region
     - 62.6 x 164.7 um, 39.57% at the start
     - 63.70 x 160.92 um, 41.94% (top-8 to top-12)

``scripts/floorplan_check.tcl`` on the placed database finds no miss
(outline, band order and orientation, channels 11.96 and 12.00 um, pins on
their edges, chains). Nothing after placement was run on these views.
