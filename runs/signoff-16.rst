signoff-16: make signoff of the four levels at 0097a5d (fab reset repair)
=========================================================================

.. image:: signoff-16.png

``make signoff`` ran at commit 0097a5d (the second repair of the fab reset
path) in a fresh clone whose ``build`` folder was empty, with the locked
files in a folder beside the checkout and the default threads (8 for the
released block's back end, 6 for the derivative's, ``make -j3``). It started
at 07:35 UTC on 28 December and ended at 12:57 with ``make signoff:
failed:`` on eleven checks (below). The clone was pulled to fbb080d while
the back end ran; the commits in between change the specification, the run
record fabreset-01 and the crossing proof's harness (which the own formal
checks then ran), and no input of the layout. The picture is the frozen
block's routed GDS. No level of this run is signed off, and no row of
``runs/signoff.csv`` comes from it.

Frozen block
------------

.. code-block:: text

   route: global route setup WNS 0.180 ns, TNS 0.000 ns, hold WNS 0.040 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.284 ns TNS 0.000 ns, hold WNS 0.015 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.106 to 3.308 ns
   post_route: after: u_record.u_macro/clk0 at 3.278 ns
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 162 passed, 0 failed
     insertion 3.308 ns at u_parser.write_data\[61\]$_DFFE_PP_/CLK
     skew      1.203 ns
   FAIL build/clock/func_slow.txt: insertion 3.308 ns over 3.2 ns at 456 pins, worst u_parser.write_data\[61\]$_DFFE_PP_/CLK
   FAIL build/clock_scaled/func_slow.txt: insertion 3.434 ns over 3.2 ns at 2639 pins, worst u_result.r_din0\[6\]$_DFFE_PP_/CLK
   signoff-frozen: failed: check-clock-tree check-clock-tree-margin check-clock-tree-scaled

The command passed the block (29 checks; setup +0.284 ns, hold +0.015 ns,
138.9 mW), but the own clock tree checks failed on insertion and skew in
all three forms (limits, margins, scaled rules). A first reading, in the
route stage's log and in a trial on this run's tree, which signoff-17 showed
to be not the whole cause (there the latest sinks sat behind an unsplit
1.8 mm root net and a clkbuf_8 branch driver): the first global route put
``clock_root_net`` on met1 and met2 (593 and 642 um of guides against
338 um on met3 and met4), and ``clock_root_net_2`` (117 and 676 um) and
``clock_macro_net_19`` (90 and 476 um) as well; the route stage's report
listed 39 clock nets without registers over 100 um on met1 and met2, and
kept none of their guides, since that setting was on for the derivative
only. In the trial (two sessions of four threads on this run's
``cts/cts.odb``, the route stage's script up to the incremental route
after the repair, with a report of each such net's guides by layer), the
router's resistance-aware mode left none of the three nets over 100 um on
met1 and met2 after the first global route, but the incremental route took
``clock_root_net_2`` back onto met2 (649 um); setup after the repair read
+0.12 ns on the global routes with the mode and +0.13 ns without, hold
+0.05 ns in both. ab000f2 sets the mode, the kept guides and the held
clock cells for every level.

Every other own check of the frozen block passed (floorplan, SRAM pins,
scan shift, reset X, crossing proof and its selftest, kit update checks,
hand-off folder).

Updated block
-------------

The kit update ECO started from this frozen database and took three rounds
(round 1: 64 slew and 3 capacitance misses, setup -0.645 ns; round 2: 4
slew misses, +0.141 ns; round 3: none, setup +0.309 ns, hold +0.049 ns).

.. code-block:: text

   SIGNOFF FAIL mcor_eco (not signed off): 28 passed; failed: frozen, clocks; not applicable: rebuilt, levels, faults, record
   fail clock_tree: 17 changes: clkbuf_5_0__f_clock_root_net (was ... on clkbuf_2_0_0_clock_root_net.X ..., is ... on eco_slew_buffer5228.X ...) and 12 more
   fail port_skew/func/ss_100C_1v60/clk_core: 0.60885 ns (at most 0.5), u_result.queue_count[1]$_DFF_PN0_/CLK at 3.348, mean 2.739
   eco_cell_check: 98.70% of the frozen instances kept (at least 85.0%)
   signoff-eco: failed: signoff-eco check-eco-clock-tree

The ECO's slew repair put a buffer on a clock net of the frozen tree
(``clkbuf_2_0_0_clock_root_net``), which the frozen clock tree forbids, and
port skew followed the frozen block's late sinks. Both come from the
frozen block's clock nets on met1 and met2 above.

Compact derivative
------------------

.. code-block:: text

   spares: 43 clusters, 774 cells, 86 flops
   route: global route setup WNS 0.133 ns, TNS 0.000 ns, hold WNS 0.056 ns
   post_route: before: clk_core registers from 2.360 to 2.933 ns
   post_route: clock net clknet_5_19__leaf_clock_root_net, 358.0 fF extracted against 167.3 fF estimated, routed again
   post_route: routed: clk_core registers from 2.398 to 3.076 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.386 ns TNS 0.000 ns, hold WNS -0.005 ns TNS -0.005 ns
   SIGNOFF FAIL mcor_compact (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   fail hold/func/ff_n40C_1v95: -0.005087 ns (at least 0), u_coarse.drain_pair[11][17]$_DFF_P_/Q to u_coarse.drain_pair[11][3]$_DFF_P_/SCD
   fail slew/func/tt_025C_1v80: 165.53 ps (at most 150), u_peak.row_buffer[32][8]$_DFF_P_/CLK; 7 of 8578 pins over
   FAIL spare places: 1 spare cells over keep-outs, the pocket or pin strips: ['spare05_and2_2_0 in strips']
   signoff-compact: failed: signoff-compact compact-check-floorplan compact-check-clock-tree

The derivative missed hold by 5 ps on one scan path at the fast corner and
the clock slew limit at 7 pins at the typical corner; its own clock tree
check failed on skew (3.076 ns latest, 0.678 ns skew): the post-route
stage's skew window had been set from 2.933 ns, and the leaf net routed
again afterwards moved the latest sink to 3.076 ns. The floorplan check
found a spare cell in a macro pin strip; 7f9b4da widens the box that a
cluster's site clears (see the specification, Spare cells). The causes of
the hold and slew misses were not traced on this database, since the
derivative's placement changes with 7f9b4da.

Compact derivative after its ECO
--------------------------------

.. code-block:: text

   SIGNOFF FAIL mcor_compact_eco (not signed off): 27 passed; failed: frozen, slack, clocks; not applicable: rebuilt, levels, faults, record
   fail clock_tree: 2 changes: spare08_sdfrtp_1_0 (was on spare08_conb_1_0.LO, is on clock_split_289.X), spare08_sdfrtp_1_1 (...)
   fail listed: 2 frozen.except names that match no change: spare01_sdfrtp_1_1, spare02_sdfrtp_1_1
   fail layer/li1: 58 changes ... [open: tool: ...]
   check_base_layers: 223 of 233 li1 landings within the cells' li1
   compact-eco-checks: failed: compact-eco-check-clock-tree compact-eco-check-floorplan compact-eco-check-base-layers

Besides the base's misses, the ECO bound other spare flops than the ones
named under ``frozen.except``; ab000f2 names them by pattern, and a run of
``signoff run --only frozen`` on this ECO database with that configuration
passed clock_tree (4 changes allowed) and listed, with layer/li1 still on its
tool row under signoff 1.6d.
