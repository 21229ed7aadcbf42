signoff-13: clean make signoff of the three levels at 59a9916
===============================================================

.. image:: signoff-13.png

``make signoff`` ran at commit 59a9916 in a fresh clone whose ``build``
folder was empty, with the locked files in a folder beside the checkout, the
default threads (8 for the released block's back end, 6 for the
derivative's, ``make -j3`` over the three levels). It started at 21:02 UTC,
after two starts of the same run at cab4f60 and 1a36b7a were stopped within
half an hour each, when trials on compact-09's routed database (compact-10)
found faults in the new post-route code. Beside it ran the last of those
trials, a ``.ci/run`` check at ca5a5e2 with an empty ``HOME`` (passed in
1,883 s) and, from 23:16, the post-route trial compact-11.
The make was stopped at 00:00 UTC on 27 December, after 2 hours 58
minutes, while it wrote the updated block's views, so that the session could
land its records: the updated block's sign-off and own checks did not run
in this run (below).

Against signoff-12 it adds the derivative's fixes of cab4f60 to 59a9916
(root nets split at the tree stage, signal nets far over their estimate
routed again, slew splits, a clk_fab delay cell, the clock trim session,
antenna diodes). Every one of them is off for ``mcor`` and ``mcor_eco``.

Frozen block
------------

The frozen block reached its GDS at 22:25 and its sign-off passed, with the
figures of signoff-12:

.. code-block:: text

   eco: routed database: 0 slew and 1 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: 2 SRAM clock pins buffered
   post_route: 0 clock delay cells for the port window
   post_route: 6 SRAM pin nets over 20.0 fF routed again
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 161 passed, 0 failed
   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.625 ns at u_gray2.u_macro/clk1
     skew      0.419 ns
   clock_tree_check: build/clock_scaled/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.772 ns at u_gray2.u_macro/clk1
     skew      0.507 ns
   scan_shift: PASS all 8 chains
   check-handoff: build/handoff/mcor holds the 15 expected files and matches its manifest

Every own check of the frozen block passed (floorplan, clock tree against
its limits, margins and the scaled rules, SRAM pins, scan shift, reset X,
FIFO proof, kit update checks, hand-off folder, and the selftests). The
picture is the derivative's routed GDS.

Updated block
-------------

The kit update ECO started from this run's frozen final database and
repeated signoff-12's rounds to the figure: round 1 (the swap) routed at
51.1 minutes with 43 slew and 1 capacitance misses, setup -0.212 ns, hold
+0.039 ns; round 2 (90 new or changed cells, 295 nets) routed at 41.8
minutes:

.. code-block:: text

   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   eco-kit: round 2 left no miss, no further round

The make was stopped while it wrote the updated block's views, so its
sign-off, own checks and hand-off folder were not run in signoff-13. The
updated block stays signed off by signoff-12 (release 1.1); nothing in its
flow changed in its effect since then (the new settings are off for it),
and its ECO figures above are those of signoff-12.

Compact derivative
------------------

Tree stage: nine root nets split for slew (``clock_root_slew``), 288 delay
cells, sinks 2.576 to 2.994 ns at placement. Route stage: setup +0.067 ns at
global route, 0 antenna nets and 0 violations after four antenna rounds
(22:45).

Post-route stage and clock trim (23:01 and 23:04):

.. code-block:: text

   eco: routed database: 156 slew and 1 capacitance misses, setup WNS 0.319 ns TNS 0.000 ns, hold WNS -0.038 ns TNS -0.114 ns
   post_route: before: clk_core registers from 2.497 to 3.686 ns
   post_route: sky130_fd_sc_hd__clkdlybuf4s15_2 in front of clkbuf_regs_0_clk_fab, whose 98 sinks arrive from 1.157 to 1.192 ns
   post_route: 7 SRAM pin nets over 20.0 fF routed again
   post_route: clock net clock_branch_net_26, 547.6 fF extracted against 182.8 fF estimated, routed again
   post_route: 19 signal nets routed again
   post_route: scan_enable_leaf_131_net (sky130_fd_sc_hd__buf_12, 42 loads) at 1.920 ns of slew split, 21 loads to post_split_0
   post_route: net19537 (sky130_fd_sc_hd__buf_16, 20 loads) at 1.621 ns of slew split, 10 loads to post_split_1
   eco: antenna round 1, 2 nets over the rule: net17199 net19980
   eco: antenna round 2, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: routed at 15.3 min
   clock_trim: build/compact/route/post.odb, target 3.1 ns, 6 threads
   post_route: routed: clk_core registers from 2.496 to 3.488 ns
   post_route: 0 clk_core delay cells taken out, sinks from 2.496 ns on
   eco: after routing: 14 slew and 0 capacitance misses, setup WNS 0.295 ns TNS 0.000 ns, hold WNS 0.003 ns TNS 0.000 ns

The scan enable nets, the antenna nets and the clk_fab early registers were
dealt with as in compact-10. The clock tree was not: the latest 663 sinks
(over 3.2 ns) have no delay cell, so the trim had nothing to take out. Read
on the stage's database with the scratch scripts of compact-10:

- The latest sink, ``u_coarse.window[11]``, is clocked through the root net
  ``clock_root_split_4_net``: one ``clkbuf_16`` at the pin and one load,
  ``clock_branch_split_5`` at (1,363, 1,164) um. The net is 1,646 um from
  pin to load, and the route stage took it 4,029 um, east to x = 2,348 um
  and back. It reads 569 fF against 347 fF estimated, 1.64 times, under
  the post-route stage's 2.0 for clock nets, so it was not routed again.
  Its load sees 1.044 ns of slew and arrives at 1.576 ns against 1.253 ns
  estimated; the sink, 2.835 ns at placement, reads 3.488 ns.
- Of the 14 slew pins, 13 are on ``u_gray0.dout1[17]``: a ``buf_6`` after
  the SRAM's dout pin, one flop 500 um away and twelve antenna diodes of
  the route stage, 1,383 um routed, 1.09 ns. The post-route split takes
  ``buf_8`` to ``buf_16`` nets only. The 14th is ``clock_branch_split_5/A``
  (1.044 ns), the load of the detoured root net above.

Sign-off of the derivative:

.. code-block:: text

   FAIL  antenna      nothing fails under the pending row mcor_compact:antenna: remove the row
   FAIL  clocks       nothing fails under the pending row mcor_compact:clocks:port_skew/func/ss_100C_1v60/clk_fab: remove the row
         port_skew/func/ss_100C_1v60/clk_fab: 0.32609 ns (at most 0.6), u_ingest.in_data[36]$_DFFE_PP_/CLK at 1.462, mean 1.788
   OPEN  electrical   slew/func/ss_100C_1v60: 14 pins over; worst ANTENNA_6333/DIODE 1.086 ns (at most 1)
   SIGNOFF FAIL mcor_compact (not signed off): 26 passed; failed: antenna, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, gate-level simulation, IR (0.47%), power (143.9 mW) and slack
passed. Worst paths by group:

.. code-block:: text

   setup/func/ss_100C_1v60          0.29492 ns  u_gray0.u_macro/dout1[24] to u_fine.gray_capture[152]$_DFF_P_/D
   output_setup/func/ss_100C_1v60   4.7407 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60           0.24212 ns  u_peak.row_buffer[3][4]$_DFF_P_/Q to u_peak.row_buffer[2][6]$_DFF_P_/SCD
   output_hold/func/ss_100C_1v60    0.65929 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   recovery/func/ss_100C_1v60       5.451 ns    u_core_reset.second_stage$_DFF_PN0_/Q to u_coarse.read_address[1]$_DFFE_PN0P_/RESET_B
   hold/func/ff_n40C_1v95           0.003149 ns u_peak.row_buffer[3][4]$_DFF_P_/Q to u_peak.row_buffer[2][6]$_DFF_P_/SCD

The antenna and clk_fab port skew rows of ``signoff/pending`` were removed
after this run, since nothing fails under them. With the remaining rows the
derivative's checks antenna, clocks and electrical on this build read:
``signoff run signoff/mcor_compact.toml --only antenna,clocks,electrical``
with its own ``--out``, at 23:47 on a copy of this build:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 278 s
   SIGNOFF PARTIAL mcor_compact (not signed off): 2 passed; open: electrical; not run: ...

So a whole run on this build with the committed pending list would read
SIGNOFF OPEN, open: electrical (not run as a whole).

Own checks of the derivative:

.. code-block:: text

   check_floorplan: 166 passed, 0 failed
   eco_cell_check: pass                      (no banned instance)
   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.488 ns at u_coarse.window\[11\]$_DFF_P_/CLK
     skew      0.992 ns
   clock_tree_check: build/compact/clock/func_typical.txt: func at tt_025C_1v80, 7892 register and 20 macro clock pins
     insertion 1.938 ns at u_parser.g_sign_pair\[6\].pair_rows\[25\]$_DFF_P_/CLK
     skew      0.548 ns
   clock_tree_check: FAIL, 4 failures         (func and shift at ss: insertion and skew)
   sram_pin_summary: pass                    (input slew up to 0.113 ns, dout load up to 21.542 fF)
   scan_shift: PASS all 8 chains
   RESET X CHECK PASS
   check-handoff: build/handoff/mcor_compact holds the 15 expected files and matches its manifest
   signoff-compact: failed: signoff-compact compact-check-clock-tree

What it decided
---------------

- The derivative's scan enable slew, its antenna nets and its clk_fab port
  registers are closed from a clean build; their pending rows are removed.
- Its clock tree is not: the latest sinks have no delay cell, and the trim
  cannot help them. Their root net was detoured by the route stage at 1.64
  times its estimate (compact-11 tried 1.5 for the post-route reroute:
  3.389 ns, not kept). The tree's trunk across the macro rows is the next
  step.
- The 14 slew pins left are listed in ``signoff/pending`` with their cause.
