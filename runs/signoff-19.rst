signoff-19: frozen and updated blocks at 286a1d6
================================================

.. image:: signoff-19.png

``make -j2 signoff-frozen signoff-eco`` ran at commit 286a1d6 in a fresh
clone with an empty ``build`` folder and the locked files beside it
(default threads: 8 for the back end, 6 sign-off jobs), from 17:33 UTC on
28 December: the frozen block's flow to GDS, its sign-off with
``--record`` and its own checks, and the kit update ECO to the updated
block with its sign-off and own checks. The derivative was not built in
this run (signoff-18 built it at 666309d; 286a1d6 leaves its flow as it
was, since it sets ``clock_first_level_upsize`` to 0). The picture is the
frozen block's routed GDS.

Frozen block
------------

.. code-block:: text

   cts: 4 first-level branch buffers given sky130_fd_sc_hd__clkbuf_16
   cts: 4 root nets split for slew
   cts: balance pass 3, clk_core sinks from 2.404 to 2.806 ns
   cts: 302 delay cells balance the clk_core tree
   route: global route setup WNS 0.198 ns, TNS 0.000 ns, hold WNS 0.055 ns
   route: antenna round 4, 0 nets over the rule
   post_route: before: clk_core registers from 2.202 to 2.664 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.406 ns TNS 0.000 ns, hold WNS 0.035 ns TNS 0.000 ns
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=140.25 setup_slack_ns=0.405525 hold_slack_ns=0.035054 ir_drop_pct=0.50 bench_latency_cycles=6686
   port_skew/func/ss_100C_1v60/clk_core 0.13018 ns (at most 0.5); clk_fab 0.39445 ns (at most 0.6)
   slew/func/tt_025C_1v80 103.91 ps (at most 150)
   check_floorplan: 162 passed, 0 failed
   clock_tree_check (limits 3.2 and 0.6 ns): insertion 2.664 ns at u_fine.g_hold\[2\].m\[9\]$_DFF_P_/CLK, skew 0.462 ns
   FAIL build/clock/func_slow.txt: skew 0.462 ns over 0.45 ns (own margin) between u_fine.g_hold\[2\].m\[9\]$_DFF_P_/CLK and u_coarse.drain_index\[1\]$_DFFE_PN0P_/CLK
   clock_tree_check (scaled rules, limits 3.2 and 0.6 ns): insertion 2.737 ns, skew 0.492 ns

The frozen block with the repaired RTL passes the sign-off command (29
checks; figures recorded into ``runs/signoff.csv``) and its clock limits.
The own margin check (2.9 ns, 0.45 ns) fails on skew by 12 ps: the
post-route stage's skew window was 0.5 ns, so it added no delay cell.
e30db13 sets the window to 0.4 ns for the frozen and updated blocks; it has
not been run.

Every other own check of the frozen block passed (floorplan, clock tree
against its limits and on the scaled rules, SRAM pins, scan shift, reset X,
crossing proof and its selftest, kit update checks, hand-off folder):

.. code-block:: text

   signoff-frozen: failed: check-clock-tree-margin

Updated block
-------------

The kit update ECO started from this run's frozen final database at about
19:00. Its first round, at global route: 1,145 new or changed cells, 2,681
nets to route, no slew or capacitance miss, setup +0.278 ns and hold
+0.053 ns estimated (signoff-16's first round on its frozen block: 64 slew
misses, -0.645 ns). It was still in that round's detailed route at
landing, so the updated block has no sign-off figure from this run.
