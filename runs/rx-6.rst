===================================================================
rx-6: slew margins and the scan enable split by tile, stopped in DR
===================================================================

``rbb_rx`` from the RTL of commit e9b23b7 (the partition's RTL is that of
run rx-5) with the flow of commit bac54ec, on 8 threads. The run was ended
by a stop of the machine in the third pass of detailed routing, so it has no
routed database; it decided the flow changes that run rx-7 takes to GDS.

Changes against rx-5
--------------------

* ``split_large_nets`` (``flow/common/fanout.tcl``) gives every data net of
  more than 1,000 loads a tree of tile buffers before the electrical repair.
  Without it ``repair_design`` had not finished ``scan_en`` (9,526 loads)
  after 26 minutes. Here ``scan_en`` was split into 43 tiles.
* Slew is repaired with a margin: 20 ps inside the limit after the clock
  tree and 30 ps at global route (84 ps against 120 ps), because detailed
  routing loaded long repeater nets up to 40% beyond their estimate in
  rx-5 (146 pins over 120 ps at sign-off).

Figures
-------

All at SS with 5% OCV and the specification's uncertainty, as the stage
logs printed them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold
     - Notes
   * - placement
     - -1.76 ps
     -
     - 3,100 buffers inserted, 1,148 cells resized
   * - clock tree
     -
     -
     - ``core_clk``: 8,911 registers, mean 278.1 ps (240 to 305); port
       registers -21.5 to +13.8 ps about the mean; ``adc_clk``: 507 registers
   * - after the tree
     - -0.34 ps
     - +8.78 ps (FF)
     - 4,007 hold buffers
   * - global route
     - 0.00 ps, TNS 0
     - +9.88 ps (FF)
     - no overflow (M2 38.6%, M3 39.7%); 1,160 slew misses at the 84 ps
       target before repair, 937 buffers and 748 resized cells in it

Detailed route: 15,619 violations after the first pass, 1,486 at the end of
the second, about 1,187 in the third when the machine stopped.
