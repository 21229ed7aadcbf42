eco-05: why the kit update ECO's rerouted nets come back long
============================================================

signoff-08's kit update ECO read closure on its estimate in every round
(+0.25 to +0.31 ns) and missed it on the extraction (-0.978, -0.357 and
-0.131 ns), and its round 4 stopped on RSZ-0074. These trials ran on the
databases of signoff-08 (its checkout's build), with the flow of 1cdf2e2 and
the scaled rules, to find where the gap comes from and to try the fixes.

Where the gap is
----------------

The wire load of every net that the swap round routed again was read twice
in one session on the swap round's database: once on the placement
estimate that the repair used (the fitted model with the update), once from
the round's extraction at ss. Most nets match their estimate, and a tail of
multi-pin nets in the u_fine accumulators comes back up to 2.8 times
longer:

.. list-table::
   :header-rows: 1

   * - Nets routed again, over 5 fF
     - Extracted over estimated, median
     - 90th percentile
     - 95th percentile
     - Largest
   * - 2,368 (swap round)
     - 0.98
     - 1.07
     - 1.13
     - 2.79
   * - 61 (round 3)
     - 1.00
     - 1.19
     - 1.46
     - 1.60

The worst nets sit on the worst paths. In the swap round
``u_fine.product[0][2]_sky130_fd_sc_hd__maj3_1_C_X`` (3 pins over 107 um)
was estimated at 40.3 fF and extracted at 112.4 fF, and its unchanged
``maj3_1`` driver put 1.72 ns of slew on the path to
``u_fine.product_sum[0][17]``. Its stored guides show the cause: the frozen
route ran it straight along met3 at y 655 to 662 um, and the incremental
global route of the swap round took it down met2 to y 476 um and back up
through met3 and met4, about 165 um from its pins. In round 3 the two nets
that the repair changed on the worst path came back 1.46 and 1.54 times
their estimate (``u_fine.product[1][18]``, 44.7 fF estimated and 68.8 fF
extracted), which is the round's whole miss of 0.131 ns.

Trials
------

#. Repair on global-route parasitics. After the swap and an incremental
   global route in the same session, ``estimate_parasitics
   -global_routing`` read the detoured nets at or below their placement
   estimate, and the ``maj3_1_C_X`` net at 7.6 fF for its 107 um span, which
   no complete route can give. The incremental route's trees cannot steer
   the repair. With layer adjustments of zero, 20 of 48,590 nets read more
   than 1 fF differently.
#. A full global route after the incremental one, so that the rerouted
   nets get guides planned with every net. It warned of missing routes to
   pins (EST-0350, over 1,000 times) and stopped after four minutes on
   GRT-0116 (congestion), with overflow in u_fine at x 1,730 to
   1,790 um and y 530 to 590 um: the swapped block is short of horizontal
   tracks there, and the incremental route makes room by detours. Not used.
#. Repair rounds that go past RSZ-0074. Round 4 ran again (``flow/eco.tcl``
   on round 3's database, 6 threads) with the repair wrapped as
   ``repair_setup_checked`` (commit 8b1484b): it met RSZ-0074 on the same
   net, kept that net as it was, and repaired again.

.. code-block:: text

   eco: before repair: 0 slew and 0 capacitance misses, setup WNS -0.131 ns TNS -0.131 ns, hold WNS 0.051 ns TNS 0.000 ns
   eco: setup repair attempt 1 stopped on RSZ-0074 at u_fine.product_sum\[0\]\[11\]$_DFF_P__D_..._a21oi_1_A1_Y, net kept as it is
   eco: after repair, new wires estimated: 0 slew and 0 capacitance misses, setup WNS 0.324 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns
   eco: 5 new or changed cells, 52436 unchanged cells locked of 102116
   eco: 24 nets to route of 48648
   eco: detailed route done at 8.7 min
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.098 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns

So the rounds converge once the repair gets past RSZ-0074, and
``make eco-kit`` now allows six rounds. The detours themselves are not
fixed: each round still reads its estimate about 0.2 to 0.4 ns better than
its extraction on the few nets that it changes.

Not done in these trials: round 4's result was not finished into a final
database, so neither the sign-off command nor the own checks judged it.
Trial 1 and trial 2 stopped before detailed routing. Why the incremental
global route leaves incomplete trees was not traced in the router.

The measurements ran from scratch copies of ``flow/eco_kit.tcl`` that stop
after the steps named above and print the loads of every net. They are not
kept in the repository.
