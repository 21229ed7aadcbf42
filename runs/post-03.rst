post-03: SRAM input nets that kept their detour through the post-route stage
============================================================================

Trial of the post-route stage on a copy of signoff-11's build (its
``route.odb`` and everything before it, commit 756ce2a plus the change
below), then ``flow/final.tcl``, the SRAM pin table and its summary, and the
clock tree dumps of the final database, all at 4 threads. No sign-off run
was made on it.

Cause
-----

Four SRAM input nets came out of the post-route stage as long as they went
in, in post-01, post-02 and signoff-11 alike. From signoff-11's
``post.log``:

.. code-block:: text

   post_route: u_gray2.u_macro/din0[1] on net446, 57.3 fF, routed again
   post_route: u_gray2.u_macro/din0[7] on net452, 46.1 fF, routed again
   post_route: u_gray2.u_macro/wmask0[1] on net118, 20.4 fF, routed again
   post_route: u_template0.u_macro/addr1[0] on net107, 23.8 fF, routed again
   ...
   post_route: u_gray2.u_macro/din0[1] still at 56.7 fF
   post_route: u_gray2.u_macro/din0[7] still at 45.2 fF
   post_route: u_gray2.u_macro/wmask0[1] still at 23.4 fF
   post_route: u_template0.u_macro/addr1[0] still at 29.4 fF

The drivers are where they should be. Each pin is on met4 at the top edge
of its macro (u_gray2 is mirrored, so its inputs face up), and the driver
stands in the first or second row above the halo, 15 to 24 um from the pin.
Placement repair put ``sram_in447`` and ``sram_in453`` 12 um outside the
macro edge straight above their pins, and legalization moved them less than
9 um. The two tie cells stand 14 um and 16 um from theirs. Their neighbours
on the same edge, with drivers in the same rows, are routed in 15 to 21 um.

The routes are the cause. Each one leaves the pin on met4, runs along the
met3 band above the macro edge to the macro's corner, climbs there, and
comes back on met1 or met3 to a driver next to where it started:

.. list-table::
   :header-rows: 1

   * - Pin
     - Pin, driver (um)
     - Route in signoff-11
     - Turning point
   * - ``u_gray2.u_macro/din0[1]``
     - (1486.5, 490.2), ``sram_in447`` X at (1488.3, 504.4)
     - 235.9 um: met3 157.1, met2 55.6, met1 17.7, met4 5.5
     - met2 up at x 1399.6
   * - ``u_gray2.u_macro/din0[7]``
     - (1521.9, 490.2), ``sram_in453`` X at (1523.3, 512.9)
     - 204.1 um: met1 91.4, met3 89.7, met2 21.9, met4 1.1
     - met2 up at x 1432.2
   * - ``u_gray2.u_macro/wmask0[1]``
     - (1463.4, 490.2), tie cell ``u_gray2.u_macro_119`` HI at (1463.5, 504.4)
     - 84.8 um: met1 30.6, met3 28.8, met2 19.2, met4 6.3
     - met2 up at x 1433.6
   * - ``u_template0.u_macro/addr1[0]``
     - (1222.6, 1152.6), tie cell ``u_template0.u_macro_108`` HI at (1222.9, 1168.1)
     - 152.0 um: met1 69.2, met3 68.0, met2 13.8, met4 1.0
     - met2 up at x 1290.5

The detours come from the route stage's global route. The stored guides
of the three u_gray2 nets run along the GCell row at the top edge
(y 489.9 to 496.8) west to the column at the macro's west corner (x 1359.3
to 1366.2, the macro starts at 1365.28), up met4 there and back east. The
guide of ``addr1[0]`` runs east to the column at u_template0's east corner
(x 1304.1 to 1311.0, the macro ends at 1305.02). The global router gives
little room to leave the row along a macro's top edge. In signoff-11's
``route.odb`` eight SRAM pin nets carry guides that reach more than 80 um
beyond their pins. Six of them are the nets that the post-route stage
drops, and the detailed router found a short way for the other two. A
fresh global route of ``cts.odb`` with the route stage's settings gave 43
of the 1,198 SRAM pin nets a guide more than 20 um longer than the span of
their pins, 17 of them on u_gray2, so which nets lose out depends on the
routing order. Why the router sees so little room across that row was not
traced.

The post-route stage drops the wires of these nets, but not their guides,
and its incremental global route routes a net again only where its pins
moved. A session that repeated the stage's steps on ``route.odb`` with the
global router's report on shows that it routed none of them:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 0 um
   [INFO GRT-0014] Routed nets: 0

The guides of the four nets in signoff-11's ``post.odb`` equal those in its
``route.odb`` box for box (19, 12, 18 and 11 boxes), so the detailed router
took the same detours again.

Fix
---

The post-route stage now passes the nets whose wires it drops to
``route_changes``, which routes them globally on their own after the
incremental global route. That route sees the blockages but no other net,
so it gives each a guide of five boxes straight from the pin's GCell to the
driver's, and the detailed router fits the wires in among their neighbours.
After such a route the global router keeps to its list of nets for the rest
of the session, so an antenna round that adds buffers names their nets to
it as well. The kit update ECO and the repair round call ``route_changes``
without such nets and are unchanged.

The SRAM pin check now holds every pin, inputs included, to the load limit
(22 fF, 27.56 fF for the updated block). On signoff-11's table it fails:

.. code-block:: text

   input load over 22.0 fF: 4, worst 56.694 fF at u_gray2.u_macro/din0[1]
   sram_pin_summary: FAIL 4 input pins over 22.0 fF

A selftest case with one input at 22.004 fF fails the frozen limits and
meets the updated ones. The released check passed it.

Result
------

.. code-block:: text

   eco: 29 nets to route of 48051
   eco: 6 nets with new guides of their own
   eco: detailed route done at 8.3 min
   eco: antenna round 1, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   sram_pin_summary: build/route/sram_pins.txt: 558 input and 640 dout pins
     input slew over 0.8 ns: 0, worst 0.107 ns at u_template0.u_macro/addr1[5]
     input load over 22.0 fF: 0, worst 12.296 fF at u_template1.u_macro/din0[16]
     dout load over 22.0 fF: 0, worst 16.897 fF at u_gray2.u_macro/dout0[21]
   sram_pin_summary: pass

No ``still at`` line was printed. The stage met DRT-1231 on
``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK`` and restarted as in every
run. It took 15 minutes from start to ``post.odb``, and the final database 1
more.

.. list-table:: SRAM pin figures at ss on the kit's extraction of the final database
   :header-rows: 1

   * - Figure
     - signoff-11
     - post-03
   * - ``u_gray2.u_macro/din0[1]`` load, slew, route
     - 56.694 fF, 0.344 ns, 235.9 um
     - 9.818 fF, 0.092 ns, 16.5 um
   * - ``u_gray2.u_macro/din0[7]`` load, slew, route
     - 45.169 fF, 0.282 ns, 204.1 um
     - 10.719 fF, 0.096 ns, 23.9 um
   * - ``u_gray2.u_macro/wmask0[1]`` load, route
     - 23.379 fF, 84.8 um
     - 9.702 fF, 14.6 um
   * - ``u_template0.u_macro/addr1[0]`` load, route
     - 29.433 fF, 152.0 um
     - 10.297 fF, 16.3 um
   * - ``u_template0.u_macro/dout1[14]``, ``dout1[29]`` loads
     - 6.900 fF, 5.921 fF
     - 5.657 fF, 5.004 fF
   * - worst input load
     - 56.694 fF (``u_gray2.u_macro/din0[1]``)
     - 12.296 fF (``u_template1.u_macro/din0[16]``)
   * - worst input slew
     - 0.344 ns (``u_gray2.u_macro/din0[1]``)
     - 0.107 ns (``u_template0.u_macro/addr1[5]``)
   * - worst dout load
     - 16.897 fF
     - 16.897 fF
   * - farthest input driver
     - 29 um
     - 29 um
   * - setup, hold after the stage
     - +0.175 ns, +0.029 ns
     - +0.174 ns, +0.029 ns
   * - clk_core registers at ss, stage's own walk
     - 2.210 to 2.609 ns
     - 2.206 to 2.609 ns

Apart from the six nets routed again, 26 SRAM pin loads moved by -0.24 to
+0.15 fF. The clock arrivals moved by up to 4 ps. The clock wires are
unchanged, but their coupling moved with the rerouted nets
(``clock_root_net_1`` 0.3498 to 0.3475 pF, ``clock_root_net_2`` 0.2320 to
0.2308 pF, ``clock_root_net_3`` 0.2582 to 0.2597 pF).

The clock tree dumps of the final database pass the limits and the
margins (``scripts/clock_tree_check.py``, both modes, three corners). The
clock-pin slew at tt is 104 ps, as in signoff-11:

.. code-block:: text

   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.625 ns at u_gray2.u_macro/clk1
     skew      0.419 ns
   clock_tree_check: pass

Not checked in this trial: the sign-off command, the clock tree on the
scaled rules, the kit update ECO on this database, and DRC and LVS beyond
the detailed router's count. The antenna round that buffers gates, whose
global route now names its nets, did not run here. It was tried in a
separate session on signoff-11's ``route.odb``, where two more named nets
were routed with the first four (``Routed nets: 6``). The README's open
list and the runs table still describe signoff-11.
