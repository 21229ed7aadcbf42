post-01: post-route stage on the signoff-07 routed database
============================================================

The post-route stage (``flow/post_route.tcl``, commit 1c9912f) ran by hand
with 6 threads on ``build/route/route.odb`` of run signoff-07, in a scratch
checkout:

.. code-block:: text

   THREADS=6 openroad -no_init -exit flow/post_route.tcl

The clean run that followed (signoff-08) rebuilt a ``route.odb`` whose
sha256 equals signoff-07's, so this trial started from the same database as
that run's post-route stage, at 6 threads instead of 8.

Two earlier attempts of the stage were stopped and are part of this record:

#. Commit 0bd4bc2 stopped on ``EST-0104`` (inconsistent parasitics) at the
   first repair, because the clock edits and the dropped wires were made
   past the resizer. The stage now estimates again and rereads the
   extraction without the edited nets (``read_untouched_spef``).
#. Commit 222bb7b met ``DRT-1231`` (a pin without an access point) at
   ``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK`` 40% into the first
   detailed route pass, dropped the wires of that pin's leaf clock net and
   routed again in the same session. That second attempt started from the
   failed attempt's 1,529 violations, and after twelve iterations it stood
   at 1,547 and fell by a few a pass. It was stopped. The kit update ECO's
   swap round on the signoff-07 final database met the same pin and
   stalled the same way (2,552 violations), and a one-net reroute of
   ``net1062`` on the same database stopped on the same pin as well.

In this run the first attempt met ``DRT-1231`` on the same pin and wrote it
to the stage's drop list, and the stage ran again in a fresh session, which
dropped the wires of ``clknet_5_30__leaf_clock_root_net`` before its edits:

.. code-block:: text

   eco: attempt 1 stopped on 1 pins without access points (u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK), running flow/post_route.tcl again in a fresh session
   eco: attempt 2, wires of clknet_5_30__leaf_clock_root_net dropped for u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK

The fresh session's first pass ended at 6,600 violations where the
same-session attempt had 8,129, and every later pass stood about 1,530
lower than the same-session attempt's, down to 0 after 37.5 minutes.

Edits
-----

.. code-block:: text

   eco: routed database: 0 slew and 1 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: before: clk_core registers from 2.209 to 2.609 ns
   post_route: before: u_template0.u_macro/clk0 at 2.152 ns
   post_route: before: u_template1.u_macro/clk1 at 2.179 ns
   post_route: before: u_gray2.u_macro/clk1 at 2.628 ns
   post_route: clock_balance_0 at u_template0.u_macro/clk0, 0.057 ns before the first register
   post_route: clock_balance_1 at u_template1.u_macro/clk1, 0.029 ns before the first register
   post_route: u_gray2.u_macro/din0[1] on net446, 57.3 fF, routed again
   post_route: u_gray2.u_macro/din0[7] on net452, 46.1 fF, routed again
   post_route: u_gray2.u_macro/wmask0[1] on net118, 20.4 fF, routed again
   post_route: u_template0.u_macro/addr1[0] on net107, 23.8 fF, routed again
   post_route: u_template0.u_macro/dout1[14] on net1062, 49.3 fF, routed again
   post_route: u_template0.u_macro/dout1[29] on net1077, 22.0 fF, routed again
   [INFO RSZ-0034] Found 110 slew violations.
   [INFO RSZ-0039] Resized 103 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 7 nets.
   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 33 hold buffers.
   eco: 140 new or changed cells, 51709 unchanged cells locked of 101524
   eco: 473 nets to route of 48086
   eco: detailed route done at 37.5 min
   eco: antenna round 1, 5 nets over the rule: net1062 ...
   eco: antenna round 2, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.184 ns TNS 0.000 ns, hold WNS 0.037 ns TNS 0.000 ns

The 110 slew violations are against the repair's 25% margin, not the
limit: the extraction read no pin over the limit.

Results
-------

The stage's own reading on its extraction (the kit's max and min rules),
before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-07 route
     - post-01
   * - clk_core registers at ss (ns)
     - 2.209 to 2.609
     - 2.211 to 2.613
   * - SRAM clock pins at ss (ns)
     - 2.152 to 2.628
     - 2.210 to 2.617
   * - clk_core skew at ss (ns)
     - 0.476
     - 0.407
   * - ``u_template0.u_macro/dout1[14]`` load (fF)
     - 49.3
     - under 20 (not listed as still over)
   * - setup WNS, hold WNS (ns)
     - +0.174, +0.029
     - +0.184, +0.037
   * - runtime at 6 threads
     -
     - 50 minutes, the failed first attempt included

Five SRAM pin nets are still over 20 fF after routing again: three inputs of
``u_gray2`` (``din0[1]`` 56.7 fF, ``din0[7]`` 45.1 fF, ``wmask0[1]``
20.9 fF), ``u_template0.u_macro/addr1[0]`` (29.4 fF) and
``u_template0.u_macro/dout1[29]`` (22.0 fF). The inputs are held to their
slew, which they meet (0.350 ns at most in signoff-07), not to a load, so a
second route of their nets was not needed; their length was not traced.
The dout pin sits at the 22 fF target.

Not checked in this trial: the sign-off command, the own clock check (the
figures above are the stage's own walk of the tree, the same walk as the
check's, on one extraction), the typical-corner clock-pin slew, the scaled
rules, DRC and LVS. No GDS was written, so there is no picture.
