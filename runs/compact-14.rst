compact-14: why the post-route stage put a clock net on met1 and met2
======================================================================

What it was for
---------------

In signoff-14 the derivative's post-route stage routed
``clock_root_split_6_net`` again on met1 (560 um) and met2 (1,140 um),
where the route stage had it on met3 and met4, and the 30 sinks behind it
moved from at most 3.101 ns to 3.245 ns (own clock check failed), its load
read 1.001 ns of slew and one scan path behind it missed hold by 7.9 ps at
tt. The clock layers are met3 to met4 (``set_routing_layers -clock``) in
every session. These trials read where the layers changed and tried a fix.
All ran on signoff-14's ``route/route.odb`` (the derivative's route stage
at c2e305a, byte for byte the one that signoff-15's clean build made at
aad694d) in scratch clones at 6 threads, the derivative's thread count in
``make signoff``; scratch read scripts and edits are not project files.

Where the layers changed
------------------------

Guides and wires of the net, per layer, on signoff-14's databases:

.. code-block:: text

   route.odb  clock_root_split_6_net  guides met3 571 met4 1142 um   wires met3 537 met4 1128 met1 32 met2 9 um
   post.odb   clock_root_split_6_net  guides met1 564 met2 1137 um   wires met1 560 met2 1140 um   (+ eco_antenna_diode_2)

Its cells did not move. The post-route stage at c2e305a, run again at 6
threads, repeated signoff-14 step by step (21 nets to route, 30 nets on
guides of their own, then ``antenna round 1, 3 nets over the rule:
clock_root_split_6_net net15605 net19584``), so the trials could stop it
where they chose:

- a: after the stage's global routes (before any detailed route), the net's
  guides were still met3 571 / met4 1142 um: neither the incremental route
  nor the route of the 30 nets on their own touched it.
- b: the antenna round's steps for this net (a diode beside
  ``clock_branch_62/A``, the net's wire dropped, the net named to the global
  router with ``grt::add_net_to_route`` and routed on its own): guides met1
  474, met2 1137, met3 87 um.
- c: the net's wire dropped and the net routed on its own, without a diode:
  guides met1 474, met2 1131, met3 87 um. So the diode is not the cause.
- d: ``clock_root_split_4_net`` given a diode and routed on its own the same
  way: guides met3 498, met4 1214 um. A second ``set_routing_layers`` call
  in that session, to try the named route with the signal layers narrowed
  to met3-met4, crashed the tool (signal 11).

So the global router, routing a clock net on its own after the incremental
route, does not hold it to the clock layers; whether it leaves them depends
on the net. In the compact-13 trials the same step took
``clknet_2_1_0_clock_root_net`` (4 diodes) to 134 um of met2. Why the
router drops the range there was not traced in the tool.

Fix: a clock net with a new diode keeps its guides (d931528)
--------------------------------------------------------------

In the antenna round of a stage that routed nets on their own, the diode
nets are named to the global router except clock nets, which keep the
guides of their earlier route; the detailed router joins the diode on them.
Trial e: c2e305a's flow with this change, the same post-route stage at 6
threads on signoff-14's routed database:

.. code-block:: text

   eco: antenna round 1, 3 nets over the rule: clock_root_split_6_net net15605 net19584
   eco: clock_root_split_6_net over the rule at clock_branch_62/A, 2.69 times the rule: 1 diodes beside its gate pins
   eco: antenna round 1 routed at 18.8 min
   eco: antenna round 2, 1 nets over the rule: net17239
   eco: antenna round 3, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: post-route database: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.036 ns TNS 0.000 ns
   post_route: routed: clk_core registers from 2.411 to 3.102 ns

   clock_root_split_6_net  guides met3 571 met4 1142 um   wires met3 545 met4 1132 met1 24 met2 4 um   (diode joined)

Against signoff-14 (same stage, same database, without the change): no
slew pin (2), hold +0.036 ns at the flow's ff corner (-0.082 ns before the
trim's hold repair), latest sink 3.102 ns (3.245 ns). A first form of the
fix, which kept the net's wire as well as its guides, left the diode
unjoined (the same net was over the rule again in round 2) and was
dropped.

Trial f: the committed flow (d931528) on the same database
----------------------------------------------------------

d931528's flow (1671ec3's skew window, 55a512d's hold margin and the fix;
the trial's clone held the same flow files at an earlier hash of the same
change) in a clean clone, post-route stage at 6 threads on signoff-14's routed
database, then the final stage, the own clock check's dumps at
ss_100C_1v60 in both modes, and ``signoff run signoff/mcor_compact.toml``
on twenty of its checks, with the derivative's pending rows taken out of
the clone's ``signoff/pending`` (under a pending row with nothing failing
the command fails the check):

.. code-block:: text

   post_route: clk_core sinks from 2.411 to 3.101 ns, mean 2.715 ns, skew window from 2.601 ns
   post_route: 46 clock delay cells for the port and skew windows
   eco: antenna round 1, 3 nets over the rule: clknet_2_1_0_clock_root_net net17199 net19584
   eco: clknet_2_1_0_clock_root_net over the rule at clock_port_delay_2/A, 1.66 times the rule: 4 diodes beside its gate pins
   eco: clock net clknet_2_1_0_clock_root_net keeps its guides
   eco: antenna round 2, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: routed at 19.0 min
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.038 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.549 to 3.101 ns

   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.101 ns at u_coarse.template_row\[9\]$_DFF_P_/CLK
     earliest  2.549 ns at u_parser.payload_count\[2\]$_DFFE_PN0P_/CLK
     skew      0.553 ns
     registers 2.549 to 3.101 ns, macros 2.611 to 2.891 ns
   clock_tree_check: pass                    (shift the same)

.. code-block:: text

   PASS  equiv, gatesim, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
         corners, parasitics, slack (45 of 45), clocks, electrical (19 of 19), sdc,
         constrained, exceptions
   ERROR goals        3 of 4 items passed
         error bench_latency_cycles: this run measured no figure bench_latency_cycles
   figures: ... power_mw=143.52 period_ns=12.82 setup_slack_ns=0.3989 hold_slack_ns=0.038497 ... die_aspect=1.3
   SIGNOFF FAIL mcor_compact (not signed off): 19 passed; failed: goals; not run: lock, design, bench, ...

``clknet_2_1_0_clock_root_net``, which took four diodes here, kept the
guides that the stage's incremental route had given it after the skew
window's delay cell joined it: guides met1 12, met2 274, met3 335, met4
89 um (wires met2 267 um). So the incremental route, too, put a clock net
that drives no register partly on met2; in signoff-15, without the fix,
the route on its own gave the same net met2 134, met3 335, met4 227 um.
Both met every limit. Which clock nets the router holds to their layers
was not traced in the tool, and the weakness stays listed: the fix removes
the one route that took signoff-14's root net off its layers, not the
fault.

The goals error is this partial run's: the latency figure comes from the
bench, which was not among the checks run. The SRAM pin, scan shift,
floorplan and reset X checks were not run on this trial.

What it decided
---------------

d931528 is kept. Its stage, on the database that a clean build at this
commit would route (signoff-15's route stage made it byte for byte), ends
with the derivative's clock limits, slew and hold met. signoff-15's clean
run, at aad694d without this change, named ``clknet_2_1_0_clock_root_net``
to the global router in its antenna round as compact-13 did, and ended at
2.548 to 3.101 ns; that the change holds the clock layers matters where a
net like signoff-14's ``clock_root_split_6_net`` takes a diode. The
post-route stage's other route of clock nets on their own, for clock nets
far over their placement estimate (``clock_route_detour_ratio``, set for
the derivative), can meet the same fault; it routed no clock net in
signoff-14, compact-13, compact-14 or signoff-15.
