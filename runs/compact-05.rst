compact-05: timing-driven placement, and a clock tree that crosses the macro rows
=================================================================================

Trials from the setup of compact-04 (fine channel 230 um, branch split
copies beside their driver), each to the route stage's timing gate at
global route, with the front end at 4 threads and the clock tree and route
at 4 or 6. None passed the gate. The settings of compact-04 stay in force
(commit 347ef6a), because no trial beat its -0.472 ns.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Branch split
     - Other
     - After clock tree repair (placement estimate)
     - At global route, before repair
     - After repair (gate -0.3 ns)
   * - wire length (compact-04)
     - from 0.45 ns
     -
     - -0.59 ns
     - -1.37 ns, hold -0.05 ns
     - -0.472 ns
   * - wire length
     - from 0.35 ns
     -
     - -0.69 ns
     - -1.24 ns, hold -0.18 ns
     - -1.412 ns
   * - wire length
     - from 0.45 ns
     - builder's buffer distance 500 um
     - -0.37 ns
     -
     - -1.280 ns
   * - two timing passes (overflow 64 and 29)
     - from 0.35 ns
     -
     - +0.20 ns
     - -1.05 ns, hold -0.50 ns
     - stopped after 25 min of repair
   * - two timing passes
     - from 0.45 ns
     -
     - +0.19 ns
     - -0.82 ns, hold -0.44 ns
     - stopped after 20 min of repair

Timing-driven placement fixed the data path of compact-04 (the
``product_sum`` register no longer stands 700 um from its adder, and setup
after the tree's repair went from -0.59 to +0.20 ns), but it took 13 minutes
at 4 threads instead of under one, which CI would carry too, and the clock
tree behind it read worse. Every trial failed on the clock tree at global
route.

The clock arrival of every sink was dumped with the global route's
parasitics (the own clock dump with ``estimate_parasitics
-global_routing`` in place of the placement estimate, a script outside the
project):

.. list-table:: clk_core at the slow corner, registers (ns)
   :header-rows: 1

   * - Tree
     - Placement estimate
     - Global route estimate
     - Extracted, routed
   * - ``mcor``, signoff-11
     - 2.030 to 2.787
     - 2.095 to 2.697
     - 2.210 to 2.628 (after the post-route stage)
   * - compact, buffer distance 500 um
     - (not dumped)
     - 2.484 to 3.754 (5% to 95%: 2.534 to 3.192)
     -
   * - compact, two timing passes, split from 0.35 ns
     - 1.931 to 3.143
     - 1.966 to 3.648
     -

For ``mcor`` the global route reads the tree about as the extraction does.
For the derivative it reads it far later at its tail, and the tail has one
cause. The builder partitions the sinks geometrically, and in the compact
outline one partition often spans a macro row. The latest sink of the
500 um trial, ``u_fine.product[0][36]`` in the fine channel (3.754 ns), is
clocked from the pin through ``clkbuf_2_2_0`` in the fine channel at
(1289, 710), then ``clkbuf_4_9_0`` and ``clkbuf_5_19__f`` in the lane band
at (1172, 1156) and (1210, 1172), and back down to a leaf in the fine
channel at (1171, 683). ``clkbuf_5_19__f`` drives 13 loads on both sides
of G0 (681 um of half perimeter), and the wire must go round G0 through a
60 um gap. In ``mcor`` the band above the upper fine row is 562 um high
and the partitions rarely straddle a row.

The fix is in the tree's topology, not in its sizes: the sinks of each
region (west column, fine channel, lane band, north strip) need a subtree
of their own, entered from the pin through the gaps, as the plan's trunk up
the T1 to G2 gap describes. That change to the clock tree stage was not
made in this session.
