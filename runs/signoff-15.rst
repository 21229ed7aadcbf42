signoff-15: clean make signoff of the three levels at aad694d, and release 1.2
==============================================================================

.. image:: signoff-15.png

``make signoff`` ran at commit aad694d in a fresh clone whose ``build``
folder was empty, with the locked files in a folder beside the checkout, the
default threads (8 for the released block's back end, 6 for the
derivative's, ``make -j3`` over the three levels). It started at 06:55 UTC
on 27 December and ended at 11:31 (4 hours 36 minutes) with ``make signoff: failed:
signoff-compact``, the derivative's sign-off on aad694d's stale pending
rows (below). Beside it ran the trials compact-14 (from 07:00,
6 threads) and the release runs below. The picture is the derivative's
routed GDS.

Against signoff-14 it adds 1671ec3 (the derivative's post-route stage
delays the early part of ``clk_core`` to within 0.5 ns of its latest sink)
and 55a512d (its post-route hold repair keeps 30 ps). Both are off for
``mcor`` and ``mcor_eco``.

The derivative's three rows in ``signoff/pending`` (signoff-14's misses)
were still in aad694d. With nothing failing under them the command fails
such a row ("remove the row"), so ``make signoff``'s own sign-off of the
derivative ended FAIL on those two rows alone. 4018994 takes the rows out
and commits the derivative's recorded figures; no build input changes. On
this same build, from a clone whose ``build`` is this run's and whose
``signoff/pending`` has no row of the derivative, ``signoff run
signoff/mcor_compact.toml --record`` gave SIGNOFF PASS and wrote the
figures into the clone's ``runs/signoff.csv``; the release runs followed
in the same clone, whose files were then those of 4018994 (checked with
``git diff``).

Frozen block
------------

Routed, post-routed and signed off with the figures of signoff-12 to
signoff-14:

.. code-block:: text

   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.206 to 2.609 ns
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=138.55 period_ns=12.82 setup_slack_ns=0.17443 hold_slack_ns=0.029127 ...
   check_floorplan: 161 passed, 0 failed
   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.625 ns at u_gray2.u_macro/clk1
     skew      0.419 ns
   sram_pin_summary: pass                    (input slew up to 0.107 ns, dout load up to 16.897 fF)
   scan_shift: PASS all 8 chains
   RESET X CHECK PASS
   signoff-frozen: failed: none

Every own check of the frozen block passed (floorplan, clock tree against
its limits, margins and the scaled rules, SRAM pins, scan shift, reset X,
FIFO proof and its selftest, kit update checks, hand-off folder).

Updated block
-------------

The kit update ECO started from this run's frozen final database and
repeated signoff-12's to signoff-14's rounds: round 1 (the swap, 1,190 new
or changed cells, 2,784 nets) routed at 71.9 minutes with 43 slew and 1
capacitance misses, setup -0.212 ns, hold +0.039 ns; round 2 (90 new or
changed cells, 295 nets) routed at 48.9 minutes:

.. code-block:: text

   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.062 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   eco-kit: round 2 left no miss, no further round
   SIGNOFF PASS mcor_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: ... power_mw=140.12 period_ns=12.82 setup_slack_ns=0.062465 hold_slack_ns=0.040961 ...
   eco_cell_check: 98.71% of the frozen instances kept (at least 85.0%)
   clock_tree_check (scaled rules, limits 3.2 and 0.6 ns): insertion 2.772 ns at u_gray2.u_macro/clk1, skew 0.501 ns
   sram_pin_summary: pass                    (input slew up to 0.109 ns, dout load up to 18.109 fF)
   scan_shift: PASS all 8 chains
   signoff-eco: failed: none

These are signoff-12's to signoff-14's figures.

Compact derivative
------------------

Tree stage and route stage as in signoff-14: the tree stage's database
and the routed database are byte for byte signoff-14's (same checksums).

.. code-block:: text

   cts: 9 root nets split for slew
   cts: 288 delay cells balance the clk_core tree
   route: global route setup WNS 0.087 ns, TNS 0.000 ns, hold WNS 0.050 ns
   route: 0 antenna nets, 0 detailed route violations

Post-route stage, with 1671ec3's skew window and 55a512d's hold margin:

.. code-block:: text

   eco: routed database: 61 slew and 2 capacitance misses, setup WNS 0.263 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns
   post_route: clk_core sinks from 2.411 to 3.101 ns, mean 2.715 ns, skew window from 2.601 ns
   post_route: 46 clock delay cells for the port and skew windows
   eco: after repair, new wires estimated: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.032 ns TNS 0.000 ns
   eco: 169 nets to route of 50387
   eco: 30 nets with new guides of their own
   eco: antenna round 1, 3 nets over the rule: clknet_2_1_0_clock_root_net net17199 net19584
   eco: clknet_2_1_0_clock_root_net over the rule at clock_port_delay_2/A, 1.66 times the rule: 4 diodes beside its gate pins
   eco: antenna round 2, 0 nets over the rule:
   eco: 0 antenna nets, 0 detailed route violations
   eco: routed at 25.9 min
   eco: post-route database: 0 slew and 0 capacitance misses, setup WNS 0.399 ns TNS 0.000 ns, hold WNS 0.038 ns TNS 0.000 ns
   post_route: 0 clk_core delay cells taken out, sinks from 2.548 ns on
   post_route: after: clk_core registers from 2.548 to 3.101 ns

The antenna round routed ``clknet_2_1_0_clock_root_net`` on its own, as
compact-13's trials did, and it came back partly on met2 (134 um of 708 um
of guides); the limits held. d931528, after this run, leaves such a clock
net to its earlier guides (compact-14).

``make signoff``'s sign-off of the derivative (aad694d's pending rows):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row mcor_compact:electrical:slew/*: remove the row
   FAIL  slack        45 of 46 items passed
           fail pending/hold/*: nothing fails under the pending row mcor_compact:slack:hold/*: remove the row
   SIGNOFF FAIL mcor_compact (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The same build with no pending row of the derivative, ``signoff run
signoff/mcor_compact.toml --record`` from that clone, 09:42 to 10:20:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS mcor_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: die_area_um2=4.4999e+06 cell_area_um2=5.8706e+05 wire_length_um=2.8588e+06 power_mw=143.52
            setup_slack_ns=0.3989 hold_slack_ns=0.038497 die_aspect=1.3

DRC (236 KLayout rules) and LVS (215,742 instances, 50,487 nets, 126
ports) clean, no antenna net, no slew or capacitance miss (worst input
slew at an SRAM pin 0.114 ns, worst dout load 19.21 fF at tt), IR drop
0.39% (VPWR) and 0.46% (VGND), 143.5 mW, port skew 0.109 ns (clk_core)
and 0.320 ns (clk_fab) at the slow corner. Worst paths by group at the
slow corner, and hold at the typical and fast ones:

.. code-block:: text

   setup/func/ss_100C_1v60          0.3989 ns   u_fine.product[2][9]$_DFF_P_/Q to u_fine.product_sum[0][36]$_DFF_P_/D
   output_setup/func/ss_100C_1v60   4.7207 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60           0.32907 ns  u_coarse.drain_pair[6][5]$_DFF_P_/Q to u_coarse.lanes[12].u_lane.score[5]$_DFF_P_/SCD
   output_hold/func/ss_100C_1v60    0.67203 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   recovery/func/ss_100C_1v60       4.8123 ns   u_core_reset.second_stage$_DFF_PN0_/Q to u_coarse.read_address[1]$_DFFE_PN0P_/RESET_B
   removal/func/ss_100C_1v60        0.76704 ns  u_core_reset.second_stage$_DFF_PN0_/Q to u_select.count_q[3]$_DFFE_PN0P_/RESET_B
   hold/func/tt_025C_1v80           0.094153 ns u_parser.g_sign_pair[15].pair_rows[46]$_DFF_P_/Q to u_parser.g_sign_pair[14].pair_rows[31]$_DFF_P_/SCD
   hold/func/ff_n40C_1v95           0.038497 ns u_coarse.window[4]$_DFF_P_/Q to u_coarse.window[0]$_DFF_P_/SCD
   setup/shift/ss_100C_1v60         18.033 ns   u_gray0.u_macro/dout1[13] to u_fine.gray_capture[141]$_DFF_P_/D

Own checks of the derivative, run by ``make signoff``:

.. code-block:: text

   check_floorplan: 166 passed, 0 failed
   eco_cell_check: pass                      (no banned instance)
   clock_tree_check: build/compact/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.101 ns at u_coarse.template_row\[9\]$_DFF_P_/CLK
     earliest  2.548 ns at u_parser.payload_count\[2\]$_DFFE_PN0P_/CLK
     skew      0.553 ns
     registers 2.548 to 3.101 ns, macros 2.611 to 2.891 ns
   clock_tree_check: pass                    (both modes, slow, typical and fast dumps)
   sram_pin_summary: pass                    (input slew up to 0.129 ns, dout load up to 20.037 fF)
   scan_shift: PASS all 8 chains
   RESET X CHECK PASS
   check-handoff: build/handoff/mcor_compact holds the 15 expected files and matches its manifest
   signoff-compact: failed: signoff-compact

Each own check's selftest failed its bad cases as it should. The one
failure that ``make signoff`` names for the derivative is its sign-off on
aad694d's stale pending rows (above).

Release runs
------------

``signoff run CONFIG --release`` with its own ``--out`` on this build:
the frozen block from this run's clone (aad694d, which has no pending row
of the frozen block), the derivative and the updated block from the clone above, at 4018994's
files, whose ``build`` is this run's (the lock beside both clones;
``signoff lock`` passed there). The command does not take ``--record``
and ``--release`` together, so the derivative's figures were recorded
first, in a run of their own in that clone (SIGNOFF PASS, 29 checks,
above); 4018994's ``runs/signoff.csv`` carries them.

.. code-block:: text

   SIGNOFF PASS mcor: 30 passed; not applicable: frozen, rebuilt, levels, faults                 (09:20 to 10:06)
   SIGNOFF PASS mcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults         (10:22 to 10:51)
   SIGNOFF PASS mcor_eco: 31 passed; not applicable: rebuilt, levels, faults                     (10:40 to 11:24)

Release 1.2 names 4018994.

What it decided
---------------

- The derivative signs off from a clean build: 1671ec3's skew window and
  55a512d's hold margin close signoff-14's clock, slew and hold misses on
  the same routed database (the route stage made it byte for byte again),
  as compact-13 had found in trials.
- Its pending rows go (4018994), and release 1.2 names 4018994: the
  frozen block, the updated block and the compact derivative, each
  ``--release`` PASS on this build.
- The antenna round's route of a clock net on its own, which took
  signoff-14's root net off its layers, is replaced by the net's earlier
  guides (d931528, after this run, compact-14); not yet in a clean run.
