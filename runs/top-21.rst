===============================================================
top-21: paths into the partitions swapped to 40 ps of setup
===============================================================

Flat timing of top-20 with rx-15 missed setup at SS by 16.2 ps on four
``bnd_index`` inputs of antenna 0 (TNS -48.6 ps), though the top read the
same paths at +16.9 ps with the partition's timing model and sign-off passed.
The model's setup arc at that input was 33 ps more optimistic than the
partition's own cells and clock tree under the top's clock. The top's
``route_eco`` stage now swaps, after its usual 5 ps round, the data cells of
every path into a partition input short of 40 ps at SS to SLVT. It moves no
pin or wire. ``make top-handoff`` reran the stage on top-20's routed
database, then the final database, GDS and SPEF (4 minutes).

.. code-block:: text

   eco: setup round 1, 9 endpoints under 5 ps at ss, 27 cells swapped to SLVT
   eco: setup round 1, 13 endpoints under 40 ps at ss, 112 cells swapped to SLVT
   eco: setup round 2, 4 endpoints under 40 ps at ss, 0 cells swapped to SLVT
   eco: hold, 0 endpoints under 5 ps, 0 cells swapped to RVT, 0 still under
   timing: ss setup WNS 0.00 ps, TNS 0.0 ps, hold worst 20.84 ps
   timing: ff setup WNS 0.00 ps, TNS 0.0 ps, hold worst 6.27 ps

The four endpoints left under 40 ps are ``ctl_`` inputs of antenna 0
(+23.0 to +38.7 ps on the model), whose paths are SLVT from end to end.

Flat timing (``scripts/flat_timing.tcl`` on the final files of top-21 and
rx-15):

.. list-table::
   :header-rows: 1

   * - func, SS
     - top-20
     - top-21
   * - setup worst
     - -16.23 ps (``u_rx0/bnd_index_q[12]``)
     - -5.39 ps (``u_rx0/ctl_arg_q[10]``)
   * - setup total negative
     - -48.59 ps, 4 endpoints
     - -7.52 ps, 2 endpoints
   * - hold worst
     - +24.82 ps
     - +24.82 ps

At TT and FF setup stays at +108.5 and +155.7 ps and hold at +13.8 and
+5.1 ps. The two paths left run from ``lower_ctl_arg[10]`` and its
``ctl_data`` twin in the top region through 14 SLVT repeaters along the
whole central channel to antenna 0, and the partition's clock reaches the
capturing register 79 ps before the top's reaches the launching one. Inside
the partition the input passes about 170 ps of hold buffers. Threshold
swaps have nothing left to give on the top's side of these paths.

Cause
-----

The launching register is ``lower_ctl_arg[10]``, yet in the RTL antenna 0
takes ``upper_ctl_arg``. ``rbb_top.sv`` holds one band repeater of the
``ctl_``, ``bnd_`` and ``sts_`` buses for each band, and both copies load
the same value in every cycle, so synthesis merges them: the synthesized
netlist of top-20 has no ``upper_ctl_*``, ``upper_bnd_*`` or
``upper_sts_*`` register, and the lower band's copies in the top region
drive all eight partitions. A ``(* keep *)`` on the two ``always_ff``
blocks of the repeaters keeps both copies in a Yosys run of the top's RTL
(``proc; opt; opt_merge; opt -full; flatten; opt_merge``: ``upper_ctl_arg``
then has its own flip-flop, and without the attribute it is a wire of
``lower_ctl_arg``). It changes no logic. A trial of the top's ORFS synthesis
(``make top-synth``) on the RTL with the attribute kept the copies in the
mapped netlist: 85 upper-band repeater flip-flops (``ctl_`` 53, ``bnd_`` 30,
``sts_`` 2), 5,678 flip-flops against 5,593. The change is not committed, since
the top must then be built and signed off again.

Sign-off
--------

The first complete run (``signoff run signoff/rbb_top.toml -j 11 --record``,
58 minutes) passed 27 checks, slack among them, and failed ``drc`` and
``lvs`` on one item each:

.. code-block:: text

   fail gds/cells: 4822 cells differ between the GDS and the database:
   lower_bnd_index[12]$_DFF_P_ (SDFHx4_ASAP7_75t_SL) is not at its place in the GDS ...

``make top-handoff`` had not written the GDS again. The DEF and the netlist
that the final stage writes beside its database had a rule without a recipe,
so make kept their old dates and took top-20's GDS for current. Those rules
now have an empty recipe (``flow/flow.mk``), and ``make top-gds`` wrote the
GDS again. The second complete run (``-j 14 --record``, 58 minutes) says:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rbb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.4 ps at SS and hold +6.3 ps at FF (as top-20), IR drop 1.53%,
594.0 mW. ``runs/signoff.csv`` holds this run's figures.
