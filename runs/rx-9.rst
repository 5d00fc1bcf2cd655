================================================================
rx-9: repair on the extracted wires of rx-7, stopped in routing
================================================================

The routed repair stage ``flow/rbb_rx/route_eco.tcl`` on rx-7's routed
database, on 6 threads beside the top's detailed route. rx-7 stays the
partition's final database, and its two misses (slew on 75 pins at SS and
-1.87 ps of hold at FF from ``scan_in[0]``) stay open.

What changed against rx-8
-------------------------

Run rx-8 repaired with ``repair_design`` and ``repair_timing`` after reading
the extracted SPEF. Its log shows ``EST-0027`` (no estimated parasitics,
wire-load models used): the resizer does not read a SPEF, so that repair
ran on wire-load models. It also read the SPEF with part of its nets
missing. The tile buffers of the largest nets share their names with their
output nets, so a SPEF node of such a net (``scan_en_tile_4_7:34``) reads
as a pin of the buffer, and 1,000 and more ``STA-1652`` warnings dropped
those nodes. rx-8 therefore saw 6 pins over 120 ps where sign-off saw 75.

The stage now renames those buffers first, as the final stage does, and
then reads 75 pins over 120 ps at SS (worst ``_60794_/A2`` at 233.66 ps),
equal to sign-off's list, and hold +2.83 ps at FF on the same scan input.
Repair is driven by timing queries on those parasitics: a driver with a pin
over 96 ps takes the next drive strength of its cell, and a net still over
after three rounds gets a buffer at its far loads. Endpoints under 8 ps of
hold at FF get a buffer in front.

.. code-block:: text

   eco: slew round 1, 38 drivers over 96 ps, 21 resized
   eco: slew round 2, 31 drivers over 96 ps, 13 resized
   eco: slew round 3, 26 drivers over 96 ps, 6 resized
   eco: slew, 40 drivers resized, 23 nets buffered at their far loads
   eco: hold round 1, 3 endpoints under 8 ps at FF
   eco: hold round 2, 0 endpoints under 8 ps at FF
   eco: 47 new or resized cells, 60348 cells locked
   eco: 80 nets changed and routed again

Five nets stayed over 120 ps after the far-load buffers (worst 216.7 ps at
the new buffer's input): their drivers had no larger size left, and the
time is in the detoured wire, which only a new route changes.

Detailed route
--------------

Three attempts reached the router, none finished:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repair
     - Cells locked
     - First pass of the detailed route
   * - 1
     - ``repair_design`` and ``repair_timing`` (wire-load models): 8 resized,
       22 buffers, 3 hold buffers
     - inside the incremental global route, which then routed every net again
     - 2,263 violations at 40%; stopped to repair on the extracted wires
   * - 2
     - on the extracted wires, as above
     - inside the incremental global route
     - 673,190 violations at 40%; stopped
   * - 3
     - on the extracted wires, as above
     - before the incremental global route starts, which then routed only the
       80 changed nets
     - 0 violations up to 20%, then 673,190 at 30% and 1,089,416 at 60%;
       the router's memory reached 22 GB and the machine's was exhausted,
       so the run was stopped to keep the top's detailed route alive

Attempts 2 and 3 jumped to the same count at one point of the first pass,
and attempt 1, which had the same rename and a global route of every net,
did not. The cause therefore lies in the edits of the repair on the
extracted wires (40 resized drivers, 23 far-load buffers), not in the
rename or the global route. Which edit it is was not found.

Outcome
-------

No database was written. The stage is kept out of the chain to the final
database (``make rx-route-eco`` runs it alone). The next attempt should
first find the edit behind the jump, for example by routing with the
resized drivers alone and then with the far-load buffers alone.
