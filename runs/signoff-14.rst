signoff-14: clean make signoff of the three levels at c2e305a
===============================================================

.. image:: signoff-14.png

``make signoff`` ran at commit c2e305a in a fresh clone whose ``build``
folder was empty, with the locked files in a folder beside the checkout, the
default threads (8 for the released block's back end, 6 for the
derivative's, ``make -j3`` over the three levels). It started at 01:09 UTC
on 27 December and ended at 05:33 (4 hours 24 minutes, slower than
signoff-13 with trials beside it) with ``make signoff: failed:
signoff-compact compact-check-clock-tree``. Beside it ran a ``.ci/run`` check at c2e305a with an empty
``HOME`` (01:32 to 02:06, passed), and from 03:20 the post-route trials
compact-13 on this run's routed derivative. The picture is the derivative's
routed GDS.

Against signoff-13 it adds c2e305a: every global route of the derivative
in the router's resistance-aware mode (compact-12), and slew and capacitance
repair in the clock trim session. Both are off for ``mcor`` and
``mcor_eco``.

Frozen block
------------

Routed, post-routed and signed off with the figures of signoff-12 and
signoff-13:

.. code-block:: text

   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.206 to 2.609 ns
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 161 passed, 0 failed
   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.625 ns at u_gray2.u_macro/clk1
     skew      0.419 ns
   clock_tree_check: build/clock_scaled/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.772 ns at u_gray2.u_macro/clk1
     skew      0.507 ns
   signoff-frozen: failed: none

Every own check of the frozen block passed (floorplan, clock tree against
its limits, margins and the scaled rules, SRAM pins, scan shift, reset X,
FIFO proof and its selftest, kit update checks, hand-off folder).

Updated block
-------------

The kit update ECO started from this run's frozen final database and
repeated signoff-12's rounds: round 1 (the swap, 1,190 new or changed
cells) routed at 70.6 minutes with 43 slew and 1 capacitance misses, setup
-0.212 ns, hold +0.039 ns; round 2 (90 new or changed cells, 295 nets)
routed at 49.4 minutes:

.. code-block:: text

   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   eco-kit: round 2 left no miss, no further round
   SIGNOFF PASS mcor_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=140.12 period_ns=12.82 setup_slack_ns=0.062465 hold_slack_ns=0.040961 ...
   clock_tree_check (scaled rules, limits 3.2 and 0.6 ns): insertion 2.772 ns at u_gray2.u_macro/clk1, skew 0.501 ns
   sram_pin_summary: pass                    (input slew up to 0.109 ns, dout load up to 18.109 fF)
   scan_shift: PASS all 8 chains
   signoff-eco: failed: none

These are signoff-12's figures; the release runs of 1.1 stand for both
released blocks, and no ``--release`` run was made on this build.

Compact derivative
------------------

Tree stage as in signoff-13 (nine root nets split, 288 delay cells, 2.576
to 2.994 ns at placement). Route stage, every global route resistance-aware:

.. code-block:: text

   route: global route setup WNS 0.087 ns, TNS 0.000 ns, hold WNS 0.050 ns
   route: antenna round 1, 138 nets over the rule
   route: antenna round 2, 16 nets over the rule
   route: antenna round 4, 0 nets over the rule
   route: 0 antenna nets, 0 detailed route violations

On the routed database every root net ran within 1.02 times its span
(``clock_root_split_4_net`` 1,648 um for 1,642 um, against 4,029 um in
signoff-13). Post-route stage and clock trim:

.. code-block:: text

   eco: routed database: 61 slew and 2 capacitance misses, setup WNS 0.263 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns
   post_route: before: clk_core registers from 2.411 to 3.101 ns
   post_route: 10 SRAM pin nets over 20.0 fF routed again
   post_route: 0 clock nets routed again
   eco: antenna round 1, 3 nets over the rule: clock_root_split_6_net net15605 net19584
   eco: clock_root_split_6_net over the rule at clock_branch_62/A, 2.69 times the rule: 1 diodes beside its gate pins
   eco: routed at 32.9 min
   eco: post-route database: 2 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS -0.082 ns TNS -0.430 ns
   post_route: routed: clk_core registers from 2.411 to 3.245 ns
   clock_trim: 2 slew and capacitance misses on the post-route extraction
   post_route: 0 clk_core delay cells taken out, sinks from 2.411 ns on
   eco: after hold repair: 2 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.004 ns TNS 0.000 ns
   eco: after routing: 2 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS -0.001 ns TNS -0.001 ns

Read on the databases with the scratch scripts of compact-12 (not in the
project):

- The routed tree before the post-route stage spans 2.411 to 3.101 ns:
  insertion within 3.2 ns, skew 0.69 ns. 493 sinks read under 2.55 ns.
- The post-route stage routed ``clock_root_split_6_net`` again on met1
  (560 um) and met2 (1,140 um), where the route stage had it on met3 and
  met4 (1,711 um); it then broke the antenna rule at its load and took a
  diode. Its load ``clock_branch_62/A`` reads 1.001 ns of slew and the 30
  sinks behind it 3.151 to 3.245 ns. These are the two slew pins left, which
  the resizer does not repair (clock pins).
- The hold miss after the trim's routing is one scan path,
  ``u_parser.g_sign_pair[10].pair_rows[47]`` to
  ``u_parser.g_sign_pair[1].pair_rows[15]/SCD``; the post-route repair
  keeps no hold margin and times the slow and fast corners only.

Sign-off of the derivative:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst clock_branch_62/A 1.001 ns (at most 1), eco_antenna_diode_2/DIODE 1.001 ns (at most 1) [open: ...]
   FAIL  slack        41 of 45 items passed
         fail hold/func/tt_025C_1v80: -0.00792 ns (at least 0), u_parser.g_sign_pair[10].pair_rows[47]$_DFF_P_/Q to u_parser.g_sign_pair[1].pair_rows[15]$_DFF_P_/SCD; 1 of 18562 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.000939 ns (at least 0), the same path
         (shift the same)
   PASS  clocks       16 of 16 items passed
         port_skew/func/ss_100C_1v60/clk_core 0.25299 ns (at most 0.5)
         port_skew/func/ss_100C_1v60/clk_fab 0.32024 ns (at most 0.6)
   SIGNOFF FAIL mcor_compact (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, antenna, gate-level simulation, IR (0.46%), power (143.4 mW) and
the rest passed. Worst paths by group at the slow corner, and hold at the
fast one:

.. code-block:: text

   setup/func/ss_100C_1v60          0.39863 ns  u_fine.product[2][9]$_DFF_P_/Q to u_fine.product_sum[0][36]$_DFF_P_/D
   output_setup/func/ss_100C_1v60   4.6979 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60           0.2217 ns   u_parser.g_sign_pair[2].pair_rows[34]$_DFF_P_/Q to u_parser.g_sign_pair[15].pair_rows[31]$_DFF_P_/SCD
   output_hold/func/ss_100C_1v60    0.67203 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   recovery/func/ss_100C_1v60       5.0349 ns   u_core_reset.second_stage$_DFF_PN0_/Q to u_coarse.read_address[1]$_DFFE_PN0P_/RESET_B
   removal/func/ss_100C_1v60        0.56732 ns  u_core_reset.second_stage$_DFF_PN0_/Q to u_select.count_q[3]$_DFFE_PN0P_/RESET_B
   hold/func/ff_n40C_1v95          -0.000939 ns u_parser.g_sign_pair[10].pair_rows[47]$_DFF_P_/Q to u_parser.g_sign_pair[1].pair_rows[15]$_DFF_P_/SCD

Own checks of the derivative:

.. code-block:: text

   check_floorplan: 166 passed, 0 failed
   eco_cell_check: pass                      (no banned instance)
   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.245 ns at u_parser.g_sign_pair\[14\].pair_rows\[63\]$_DFF_P_/CLK
     earliest  2.411 ns at u_peak.row_buffer\[47\]\[8\]$_DFF_P_/CLK
     skew      0.834 ns
     registers 2.411 to 3.245 ns, macros 2.546 to 2.891 ns
   clock_tree_check: FAIL, 4 failures        (func and shift at ss: insertion and skew)
   sram_pin_summary: pass                    (input slew up to 0.129 ns, dout load up to 20.386 fF)
   scan_shift: PASS all 8 chains
   RESET X CHECK PASS
   check-handoff: build/handoff/mcor_compact holds the 15 expected files and matches its manifest
   signoff-compact: failed: signoff-compact compact-check-clock-tree

What it decided
---------------

- Routing the root nets first removed signoff-13's detours: the routed
  tree's latest sink fell from 3.686 to 3.101 ns before the post-route
  stage, and the slew pins of ``u_gray0.dout1[17]`` are gone.
- The skew (0.69 ns) needs the early branches delayed after routing:
  1671ec3 (compact-13).
- The post-route stage can put a clock net that it routes again on met1
  and met2, which took the latest sink to 3.245 ns here; not seen in the
  trials of compact-13. Listed as a weakness; its cause was not read.
- Hold at tt, which the flow does not time, missed by 7.9 ps on one path:
  the derivative's post-route repair now keeps 30 ps (compact-13 trial b).
