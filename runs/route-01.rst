route-01: global and detailed routing on the cts-01 tree
========================================================

.. image:: route-01.png

Routing runs ``flow/route.tcl`` on ``build/cts/cts.odb`` with the layer
adjustments of the placement stage (met1 0.45, met2 0.35, met3 and met4
0.1), signals and clocks on met1 to met4, and 8 threads. The script stops
before detailed routing when setup at global route is worse than
-0.3 ns.

The first routing run took build D of cts-01. Global routing ended with no
overflow, but the timing gate stopped it:

.. code-block:: text

   route: global route setup WNS -1.041 ns, TNS -57.263 ns, hold WNS 0.026 ns
   Error: route.tcl, 34 route: setup WNS -1.0410907985934361 ns at global route is below -0.3 ns

Setup after the tree had been +0.10 ns on placement parasitics, so most of
the loss came from the global routes' wire. The fix was a repair on the
global routes' parasitics (setup with a 0.1 ns margin, then hold with
0.05 ns), between ``global_route -start_incremental`` and
``-end_incremental``, and the tree of build E. An earlier attempt had
stopped at ``detailed_route`` on DRT-0509, because the layer range is now
given by ``set_routing_layers`` alone.

The second run reached detailed routing. Global routing needed 16 extra
passes to clear its overflow, and then used 14% of the routing resources
(met1 17.5%, met2 16.8%, met3 13.3%, met4 6.5%) for 3.34 m of wire. The
repair moved setup from -1.12 ns to +0.026 ns (28 buffers, 130 resized
cells). Antenna repair with a ratio margin of 30% took five rounds and
5,559 diodes, and left 19 nets (20 pins) over the rule at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build D, first run
     - Build E, second run
   * - overflow
     - 0
     - 0
   * - setup WNS at global route (ns)
     - -1.041
     - 0.026
   * - setup TNS at global route (ns)
     - -57.26
     - 0.00
   * - hold WNS at global route (ns)
     - 0.026
     - 0.071

Detailed routing of the second run took 19 minutes on 8 threads and ended
clean. Its violation count fell as follows, and ``build/route/drc.rpt`` is
empty.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21883.
   [INFO DRT-0199]   Number of violations = 9601.
   [INFO DRT-0199]   Number of violations = 8990.
   [INFO DRT-0199]   Number of violations = 1526.
   [INFO DRT-0199]   Number of violations = 490.
   [INFO DRT-0199]   Number of violations = 204.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 57 net violations.
   [INFO ANT-0001] Found 76 pin violations.

The routed wire breaks the antenna rule on 57 nets (76 pins), against 19
at global route, because detailed routing changed the layer of long
segments. No repair after detailed routing has been run yet, so the
database fails the antenna check. The route log of this run was
overwritten by a later make call that was stopped, so the lines above were
taken while it ran.

``flow/final.tcl`` then filled the rows (decap and fill cells), wrote the
final database, DEF, netlist and SPEF, and streamed the GDS with the kit's
cells and both SRAM layouts (no orphan cells). Timing on the extracted
parasitics, one corner for each session:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func, ss_100C_1v60
     - 0.20
     - 0.00
     - 0.06
     - 0.00
   * - func, ff_n40C_1v95
     - 4.18
     - 0.00
     - 0.01
     - 0.00
   * - shift, ss_100C_1v60
     - 19.82
     - 0.00
     - -1.34
     - -7.48
   * - shift, ff_n40C_1v95
     - 21.66
     - 0.00
     - -0.67
     - -16.03

The shift misses are the functional D inputs of the clk_core synchronizer
of the FIFO write pointer (``u_fifo_read.u_write_gray_sync.first_stage``),
timed from clk_fab. The shift constraints carry none of the crossing
exceptions of the functional mode, and repair ran on the functional
constraints only.

The clock check on the routed database (``scripts/clock_tree_check.py``
on dumps with extracted parasitics) passes in both modes:

.. code-block:: text

   func at ss_100C_1v60:  insertion 2.054 ns, skew 0.592 ns,
                          registers 1.462 to 2.054 ns, macros 1.703 to 1.941 ns
   func at ff_n40C_1v95:  insertion 0.781 ns, skew 0.215 ns

These figures are far below the 3.41 ns and 0.91 ns that placement
parasitics gave for the same tree in cts-01 (the root net alone went from
0.53 ns to 0.26 ns). The extraction uses the flow's single RC rule set,
not the sign-off rules at their maximum, and the skew keeps only 8 ps of
margin, so the limit is not shown to hold at sign-off. The SRAM arrivals
rest on the typical-only SRAM view and are estimates.
