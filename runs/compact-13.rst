compact-13: post-route trials on signoff-14's routed derivative
================================================================

What it was for
---------------

With the root nets routed across the rows (c2e305a), signoff-14's routed
derivative read clk_core at 2.411 to 3.101 ns on the flow's extraction
before the post-route stage: the insertion limit held, the skew (0.69 ns)
did not. Its own post-route stage then put one root net on met1 and met2
and ended at 2.411 to 3.245 ns, with hold 7.9 ps short at tt (signoff-14).
These trials ran the post-route stage with the commits' new settings on
signoff-14's ``route/route.odb`` (the derivative's route stage at c2e305a)
in scratch clones, at 4 threads, then the final stage, the own clock check's
dumps at the slow corner in both modes and ``signoff run
signoff/mcor_compact.toml --only slack,clocks,electrical,corners`` with its
own ``--out``. They are trials of the last stages, not clean builds; the
signoff lines are the command's own.

Causes read on signoff-14
-------------------------

- Skew. 493 sinks read under 2.55 ns on the routed extraction, where the
  balance at placement had put every sink at 2.576 ns or later; the
  earliest (``u_peak.row_buffer[47][8]``, 2.411 ns) hangs on
  ``clock_root_split_1`` in the west column. 77 sinks read over 3.0 ns,
  none behind a delay cell that the trim could take out.
- The later latest after the post-route stage. In signoff-14's post-route
  database ``clock_root_split_6_net`` runs on met1 (560 um) and met2
  (1,140 um), where the route stage had it on met3 and met4; routed again
  in the post-route stage, it then broke the antenna rule at
  ``clock_branch_62/A`` (2.69 times) and took a diode. Its load reads
  1.001 ns of slew and the sinks behind it 3.151 to 3.245 ns. Why the
  router put a clock net on met1 and met2 there, against the clock layers
  met3 to met4, was not read; a scan of the routed database found 972
  clock nets with over 50 um on met1 and met2 already after the route
  stage (mostly leaf nets of 50 to 90 um).

Trial a: skew window (1671ec3's flow)
-------------------------------------

``clock_skew_clocks {clk_core}``, ``clock_skew_window`` 0.5 ns:

.. code-block:: text

   post_route: clk_core sinks from 2.411 to 3.101 ns, mean 2.715 ns, skew window from 2.601 ns
   post_route: sky130_fd_sc_hd__clkbuf_2 in front of clock_branch_70, whose 135 sinks arrive from 2.441 to 2.458 ns
   post_route: 46 clock delay cells for the port and skew windows
   eco: after repair, new wires estimated: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.002 ns TNS 0.000 ns
   eco: antenna round 1, 3 nets over the rule: clknet_2_1_0_clock_root_net net17199 net19584
   eco: 0 antenna nets, 0 detailed route violations
   eco: routed at 28.4 min
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.038 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.548 to 3.100 ns

Own clock check on the trial's final database (dumps at ss_100C_1v60 on
the scaled rules, both modes; the typical and fast dumps were not made):

.. code-block:: text

   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.100 ns at u_coarse.template_row\[9\]$_DFF_P_/CLK
     earliest  2.548 ns at u_parser.payload_count\[2\]$_DFFE_PN0P_/CLK
     skew      0.552 ns
     registers 2.548 to 3.100 ns, macros 2.616 to 2.891 ns
   clock_tree_check: pass                    (shift the same)

Sign-off command on the trial's build, four checks:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row mcor_compact:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed
   PASS  corners      15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=12.82 setup_slack_ns=0.3989 hold_slack_ns=0.037689

The one failure is the pending row of signoff-13's slew pins, under which
nothing fails on this build. Here the post-route stage did not move a root
net onto met1 and met2, and the latest sink stayed at 3.100 ns. signoff-14's
own stage (without the skew window, at 6 threads) did, so the 0.1 ns
between 3.1 and 3.2 ns is the derivative's insertion margin against such a
reroute, and the skew's margin is 48 ps.

Trial b: skew window and hold margin (55a512d's flow)
-----------------------------------------------------

As trial a, with ``post_route_hold_margin`` 0.03 ns for the derivative
(signoff-14 missed hold by 7.9 ps at tt on one scan path):

.. code-block:: text

   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: after repair, new wires estimated: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
   eco: routed at 27.9 min
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.038 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.548 to 3.101 ns
   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.101 ns at u_coarse.template_row\[9\]$_DFF_P_/CLK
     skew      0.553 ns
     registers 2.548 to 3.101 ns, macros 2.611 to 2.891 ns
   clock_tree_check: pass                    (shift the same)
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row mcor_compact:electrical:slew/*: remove the row
   PASS  slack        45 of 45 items passed
   PASS  corners      15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=12.82 setup_slack_ns=0.3989 hold_slack_ns=0.038497

Hold read +0.038 ns at ff and +0.094 ns at tt (trial a: +0.038 and
+0.097 ns); the signoff-14 path that missed is not among the worst in
either trial, since there its capture clock came late behind the root net
routed again on met1 and met2. The margin adds 20 hold buffers here.

What it decided
---------------

1671ec3 (skew window) and 55a512d (hold margin) are kept. On signoff-14's
routed derivative the last stages then pass the own clock check and the
sign-off command's slack, clocks, corners and electrical checks; DRC, LVS,
antenna and the other checks were not run on these trials, and a clean run
at 55a512d is the open step.
