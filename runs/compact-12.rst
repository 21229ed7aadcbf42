compact-12: global route trials on signoff-13's clock tree
==========================================================

What it was for
---------------

In signoff-13 the derivative's latest clk_core sinks (3.488 ns against the
3.2 ns limit) hang on root nets that the route stage took round the macro
rows (``clock_root_split_4_net``: 4,029 um routed for 1,646 um between its
pins), and 13 of its 14 slew pins lie on ``u_gray0.dout1[17]``, a net that
the post-route stage routed again after its own repair. These trials read
the global routes of signoff-13's tree and tried four ways of routing the
root nets, judged at global route, then ran the chosen change through the
route stage's global route and repair, and ran the clock trim session with
the new slew repair on signoff-13's post-route database. They are trials in
scratch clones (``/var/cache``), from signoff-13's ``cts/cts.odb`` and
``route/post.odb`` (commit 59a9916); no sign-off ran on them. Arrivals are
at the slow corner on the global routes' parasitics, read by a scratch sink
walk; guide lengths are summed from the database's guides by a scratch
script. Neither script is in the project.

Causes read
-----------

- On signoff-13's own ``route/groute.odb`` the guides of
  ``clock_root_split_4_net`` already ran 4,271 um, to x = 2,353 um (the east
  strip) and back: the detour comes from the global route, and the detailed
  router followed it.
- A first global route of the same tree (no repair) gave that net 2,629 um
  of guides for 1,633 um between its pins, from the pin along the south
  strip to the G2 to G3 gap, up through the G0 to G1 gap and back west in
  the lane band. Five more root nets ran 1.14 to 1.36 times their span.
  Their sinks behind ``clock_branch_split_5`` arrived last: 0.433 ns at the
  root buffer's input, 1.614 ns at the branch buffer (0.941 ns of slew),
  3.458 ns at the latest register.
- Nets with guides across the middle of each gap in that route (met4 and
  met2, the vertical layers): T1 to G2 10 and 9, T0 to G0 42 and 44, G0 to
  G1 34 and 58, G2 to G3 32 and 38, the east strip 1 and 10. The root nets
  may use met3 and met4 only. The reading is that a root net from the pin
  under the T1 to G2 gap found the T0 to G0 gap's met4 tracks taken by
  signal nets, which the router's default order does not put behind clock
  nets; the gap's capacity per layer was not read from the router, so this
  stays a reading, which the trials below support.

Trials at global route
----------------------

Each ran the first global route of the route stage's settings (100
congestion iterations, the level's layer adjustments) on signoff-13's
``cts/cts.odb`` at 4 threads; none overflowed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Root nets over 1.1 times their span
     - clk_core sinks (ns)
   * - base
     - none
     - 7, worst 1.61 (``clock_root_split_4_net``)
     - 2.630 to 3.458
   * - ndr
     - non-default rule (met3 and met4, 0.3 um wide, 0.6 um spacing) on
       the 13 root nets, which the router orders first
     - 5, worst 3.11 (``clock_root_split_6_net``)
     - 2.644 to 4.572
   * - ndr1
     - the same rule at default width and spacing
     - the same guides as base
     - 2.624 to 3.356
   * - m2
     - clock nets on met2 to met4
     - 7, worst 1.48
     - 2.622 to 3.921
   * - res
     - ``global_route -resistance_aware``, which orders clock nets first
       and weighs wire resistance on the nets it finds critical
     - 1, worst 1.19 (``clock_root_split_0_net``); the rest 1.08 or less
     - 2.615 to 3.016

The ndr1 guides equal base's and its arrivals differ by 0.1 ns; where that
difference comes from was not read. Total wirelength in res was 3,806,481
um against 3,810,456 um in base, setup before repair -0.36 against -0.37 ns.

Route stage trial
-----------------

The route stage at c2e305a's flow (``route_resistance_aware`` set for the
derivative, every global route of the stage in that mode), from the same
``cts/cts.odb`` at 4 threads, to its global-route checkpoint:

.. code-block:: text

   route: global route setup WNS 0.087 ns, TNS 0.000 ns, hold WNS 0.050 ns

against signoff-13's ``route: global route setup WNS 0.067 ns, TNS 0.000
ns, hold WNS -0.420 ns``. On that checkpoint every root net ran within 1.19
times its span (``clock_root_split_4_net`` 1,635 um) and the clk_core sinks
arrived at 2.615 to 3.020 ns. The trial was stopped at detailed routing,
because the clean run signoff-14 routes the same stage.

Clock trim session trial
------------------------

The clock trim session at c2e305a's flow, which now also repairs slew and
capacitance misses that its extraction shows, on signoff-13's
``route/post.odb`` at 4 threads (16.1 min):

.. code-block:: text

   clock_trim: 14 slew and capacitance misses on the post-route extraction
   post_route: 0 clk_core delay cells taken out, sinks from 2.496 ns on
   eco: after slew and capacitance repair: 1 slew and 0 capacitance misses, setup WNS 0.295 ns TNS 0.000 ns, hold WNS 0.003 ns TNS 0.000 ns
   eco: 2 new or changed cells, 59329 unchanged cells locked of 85039
   eco: after routing: 1 slew and 0 capacitance misses, setup WNS 0.293 ns TNS 0.000 ns, hold WNS 0.003 ns TNS 0.000 ns

The miss left is ``clock_branch_split_5/A``, the load of the detoured root
net, which the resizer does not repair (a clock pin).

What it decided
---------------

c2e305a sets ``route_resistance_aware`` for the derivative only and repairs
slew and capacitance in the trim session. The clean run signoff-14 at
c2e305a judges both.
