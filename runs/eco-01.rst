eco-01: post-route repair on the sign-off parasitics
====================================================

The routed database of route-01 met setup and hold at sign-off (signoff-02:
setup +0.159 ns, hold +0.034 ns) but missed three electrical and physical
checks at ss_100C_1v60:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 3818 pins over; worst u_template1.u_macro/addr1[0] 3.106 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 30 pins over; worst u_record.u_macro/dout1[26] 87.7 fF (at most 27.56)
   fail nets: 57 nets break an antenna rule: fine_g_addr1[4] on met3 ...

Cause
-----

Every repair up to routing saw the flow's own wire model, which is far
lighter than the kit's extraction rules. On the routed wires the long nets
across the fine channel come out slow: one buffer drives ``addr1`` of both
template macros (3.1 ns), and 837 of the slew items are antenna diodes on
such nets. The result macro's ``dout1`` pins drive capture registers that
are not placed beside the macro (up to 88 fF against the kit's 27.56 fF).
The antenna nets are long segments that detailed routing moved to another
layer, after the last antenna repair at global route.

Fix
---

``flow/eco.tcl`` is a new stage between routing and the final database. It
extracts the routed database with the kit's rules
(``rules.openrcx.sky130A.max.calibre`` and ``min.calibre``, with the kit's
via resistances) in a session of its own, reads each SPEF at its corner,
and reads the SDC after them. It then adds diodes on the nets that already
break the antenna rule and runs one repair round on the routed database:

#. ``global_route -start_incremental``
#. ``repair_design`` with 10% slew and capacitance margin, then
   ``repair_timing`` for setup (0.1 ns margin) and hold (0.05 ns margin)
#. ``detailed_placement`` with every unchanged cell locked, so that only
   new and resized cells move
#. ``odb::dbWire_destroy`` on each net whose pins changed or moved
#. ``global_route -end_incremental`` and ``detailed_route``
#. up to three rounds of ``repair_antennas`` and ``detailed_route``

The stage extracts its own result again and reports the same figures.
``flow/route.tcl`` now repairs antennas after detailed routing in the same
way, and ``flow/final.tcl`` writes one SPEF per corner with the kit's rules
(``final_slow.spef``, ``final_typical.spef``, ``final_fast.spef``), which
``flow/views.tcl`` reads.

Result
------

The trial ran ``flow/eco.tcl`` on the route-01 database with 4 threads,
writing to ``build/eco/``. Its own extraction reproduced the sign-off
figures exactly before repair:

.. code-block:: text

   eco: before repair: 3818 slew and 30 capacitance misses, setup WNS 0.159 ns TNS 0.000 ns, hold WNS 0.034 ns TNS 0.000 ns
   [INFO ANT-0002] Found 57 net violations.
   [INFO GRT-0012] Found 132 antenna violations.
   [INFO GRT-0015] Inserted 633 diodes.
   [INFO RSZ-0034] Found 1018 slew violations.
   [INFO RSZ-0036] Found 45 capacitance violations.
   [INFO RSZ-0039] Resized 956 instances.
   [INFO RSZ-0038] Inserted 78 buffers in 594 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after repair, new wires estimated: 128 slew and 4 capacitance misses, setup WNS 0.100 ns TNS 0.000 ns, hold WNS 0.064 ns TNS 0.000 ns
   eco: 50199 of 100908 cells locked
   eco: 2556 nets to route

The antenna repair counts 132 nets because it keeps a 30% margin under the
ratio. Setup repair resized 2 cells and swapped pins on 4. In the first
trial, ``check_placement`` after the locked ``detailed_placement`` stopped on
DPL-0033 (``Padding check failed (5)``), since the padded tie cells were
locked too. The stage now leaves tie cells free, and the check then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-01
     - After repair, new wires estimated
     - After routing, extracted
   * - slew misses, ss_100C_1v60 (1.0 ns)
     - 3,818
     - 128
     - not reached
   * - capacitance misses
     - 30
     - 4
     - not reached
   * - antenna nets
     - 57
     -
     - not reached
   * - setup WNS / TNS (ns)
     - +0.159 / 0.00
     - +0.100 / 0.00
     - not reached
   * - hold WNS / TNS (ns)
     - +0.034 / 0.00
     - +0.064 / 0.00
     - not reached
   * - router violations
     - 0
     -
     - not reached

Detailed routing of the patch was far slower than a routing pass on an
untouched database. Pin access took 3.6 minutes, and the first passes took
6 to 10 minutes each, running on about one thread in the later passes. The
violations stalled on met1 shorts and spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15649.
   [INFO DRT-0199]   Number of violations = 5429.
   [INFO DRT-0199]   Number of violations = 2891.
   [INFO DRT-0199]   Number of violations = 1532.
   [INFO DRT-0199]   Number of violations = 846.
   [INFO DRT-0199]   Number of violations = 434.
   [INFO DRT-0199]   Number of violations = 296.
   [INFO DRT-0199]   Number of violations = 247.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0195] Start 32nd stubborn tiles iteration.
   Viol/Layer        met1   met2
   Short                9      4

After 2 hours and 32 passes, 13 shorts (9 on met1, 4 on met2) were left,
and the antenna rounds had not started.

The likely cause, not yet confirmed from the marker report, is the size of
the patch: 633 new diodes and 956 resized cells, against 79 new buffers,
each with pins that the router must reach among locked neighbours and their
wires. A next round should repair antennas only after the patch is routed,
with a smaller ratio margin, so that fewer diodes enter the patch.

``flow/final.tcl`` was checked on the route-01 database (output in
``build/eco/final_test/``). Its three SPEFs, read back at the slow and fast
corners, give 3,818 slew misses, 30 capacitance misses, setup +0.16 ns and
hold +0.03 ns, which equal the sign-off figures.

Not checked
-----------

The routing of this trial had not ended when this record was written, so the
extracted result, the antenna count after repair, the sign-off run on
``build/eco/final.odb`` and the new antenna loop of ``flow/route.tcl`` are
not checked. ``flow/views.tcl`` was not run with the per-corner SPEFs. The
shift mode was not timed by the stage, which repairs on the functional
constraints with ``scan_en`` free. The SRAM timing rests on the typical-only
SRAM view, so its slack is an estimate.

Because of that run time, the stage stays outside the main path
(``make eco`` runs it, and ``flow/final.tcl`` reads ``route.odb`` unless
``FINAL_INPUT`` names another database). In its place, ``flow/route.tcl``
now runs ``repair_design`` with the placement margins on the global routes'
parasitics, ahead of the timing repair and before any detailed route.
