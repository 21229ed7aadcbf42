compact-11: post-route trial on signoff-13's routed derivative
==============================================================

What it was for
---------------

In signoff-13 the derivative's latest sinks (3.488 ns) hang on a root net
that the route stage took 4,029 um for 1,646 um from the pin to its load,
at 1.64 times its estimate, under the 2.0 at which the post-route stage
routes a clock net again. This trial ran the post-route stage and the clock
trim at ca5a5e2 with that ratio at 1.5 (``clock_route_detour_ratio`` in
``flow/settings_backend_compact.tcl``, changed in the scratch clone only) on
signoff-13's routed database, at 6 threads, beside signoff-13's own
sign-off. No sign-off ran on it; the figures are the stage's own lines on
the kit update's extraction at the slow corner.

Result
------

.. code-block:: text

   post_route: before: clk_core registers from 2.497 to 3.686 ns
   post_route: clock net clock_root_split_4_net, 569.0 fF extracted against 346.7 fF estimated, routed again
   post_route: clock net clock_branch_net_62, 289.6 fF extracted against 182.6 fF estimated, routed again
   post_route: clock net clock_branch_net_26, 547.6 fF extracted against 182.8 fF estimated, routed again
   eco: after the edits, edited nets estimated: 0 slew and 0 capacitance misses, setup WNS 0.122 ns TNS 0.000 ns, hold WNS -0.642 ns TNS -22.658 ns
   eco: after repair, new wires estimated: 0 slew and 0 capacitance misses, setup WNS 0.163 ns TNS 0.000 ns, hold WNS 0.000 ns TNS 0.000 ns
   eco: 303 new or changed cells, 59310 unchanged cells locked of 85321
   eco: 0 antenna nets, 0 detailed route violations
   eco: routed at 17.9 min
   eco: post-route database: 13 slew and 0 capacitance misses, setup WNS 0.306 ns TNS 0.000 ns, hold WNS 0.003 ns TNS 0.000 ns
   post_route: routed: clk_core registers from 2.496 to 3.389 ns
   post_route: 0 clk_core delay cells taken out, sinks from 2.496 ns on

Routing the three clock nets again took the latest sink from 3.488 to 3.389
ns, still over the 3.2 ns limit, and the clocks that came earlier on the
estimate cost about 300 hold buffers. The ratio was not committed: the
latest sinks still have no delay cell to take out, and the tree's slowest
paths are set by root nets that cross the macro rows from the south edge.
The next step is the trunk itself (root nets routed and estimated as the
router takes them across the rows, or buffered in the channels), judged at
global route before a full run.
