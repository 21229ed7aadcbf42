signoff-08: both blocks in one make signoff; the frozen block signed off
=========================================================================

.. image:: signoff-08.png

``make signoff`` ran from a clean checkout of 1c9912f with the default
threads (8 for the back end), started at 09:49 with no other run on the
machine but the post-01 trial until 10:52. It builds the frozen block to
its final database, then runs the frozen block's views, hand-off, sign-off
and own checks side by side with the kit update ECO and the updated
block's sign-off. Three earlier starts of the same target were stopped and left nothing
that this run used: at 5d666d2 the stamp rule stopped at once (its two
recipe lines named different files); at 5eecc61 the tree stage ran at 4
threads, because the sub-make read the exported THREADS, and was stopped
after 8 minutes; at 7f7ed8a the post-route stage still had the
same-session retry that post-01 records as stalling, and the run was
stopped in the route stage after 11 minutes.

The flow up to the route stage is that of signoff-07, and ``route.odb``
came out with the same sha256 as signoff-07's. The new post-route stage
(post-01) then ran on it, and the hand-off views are written without the
ports' driving cells.

Frozen block
------------

.. code-block:: text

   route: global route setup WNS 0.085 ns, TNS 0.000 ns, hold WNS 0.050 ns
   route: antenna round 1, 167 nets over the rule
   route: antenna round 4, 0 nets over the rule
   route: 0 antenna nets, 0 detailed route violations
   eco: attempt 1 stopped on 1 pins without access points (u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK), running flow/post_route.tcl again in a fresh session
   post_route: clock_balance_0 at u_template0.u_macro/clk0, 0.057 ns before the first register
   post_route: clock_balance_1 at u_template1.u_macro/clk1, 0.029 ns before the first register
   post_route: 6 SRAM pin nets over 20.0 fF routed again
   eco: detailed route done at 39.8 min
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.184 ns TNS 0.000 ns, hold WNS 0.037 ns TNS 0.000 ns

   SIGNOFF PASS mcor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check of the frozen block passed: floorplan, the clock tree
against its limits, against the 0.45 ns margin and on the kit update's
scaled rules, the clock tree selftest, the SRAM pins and their selftest,
the scan shift and its selftest, the four-state reset check, the FIFO
proof and its selftest, the kit update check and its selftest, and the
hand-off folder and its selftest (the lines of each are in the run's log,
``build/signoff.log`` of the checkout; the post-route stage's figures
equal post-01's).

``lock`` is not applicable because the clean checkout lies outside the
working tree that holds the locked folder; ``signoff lock`` passes in the
working checkout. ``record`` wrote the figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-07
     - signoff-08
   * - sign-off verdict
     - FAIL, 26 passed
     - PASS, 28 passed
   * - setup, hold (ns)
     - +0.174, +0.029
     - +0.184, +0.037
   * - slew and capacitance misses
     - 0, 1 pin (49.3 fF)
     - 0, 0 (worst ``u_template0.u_macro/dout1[29]`` 22.0 fF of 27.56)
   * - worst SRAM input slew, worst dout load at ss
     - 0.350 ns, 49.3 fF
     - 0.344 ns, 22.00 fF
   * - clk_core insertion at ss (ns)
     - 2.152 to 2.628
     - 2.210 to 2.617
   * - clk_core skew at ss (ns), margin 0.45
     - 0.476
     - 0.407
   * - clock-pin slew at tt (ps), margin 140
     - 104
     - 104
   * - the same tree on the scaled rules: insertion, skew, slew
     - 2.774 ns, 0.535 ns, 110 ps
     - 2.762 ns, 0.498 ns, 110 ps
   * - antenna nets, opens, router violations
     - 0, 0, 0
     - 0, 0, 0
   * - DRC, LVS
     - clean
     - clean
   * - power, IR drop
     - 138.5 mW, 0.49%
     - 138.6 mW, 0.49% (8.76 mV)
   * - cell area, utilization
     - 590,192 um2, 47.2%
     - 590,772 um2, 47.2%

Worst paths by group, from the sign-off command's slack check:

.. code-block:: text

   setup/func/ss_100C_1v60         0.18433 ns  u_fine.product[1][2]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  5.1181 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60          0.22457 ns  u_ingest.in_data[52]$_DFFE_PP_/Q to u_ingest.g_word[5].word[52]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.62303 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         4.3573 ns   u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold, all corners and modes     0.036622 ns (ff_n40C_1v95)

Weaknesses seen in this run:

- ``u_template0.u_macro/dout1[29]`` reads 22.00 fF at ss, on the 22 fF
  target of the SRAM pin check. The check compares the table's value,
  which is rounded to 0.01 fF, so a load of up to 22.005 fF passes it.
  The net was routed again by the post-route stage and came back the same.
- Three ``u_gray2`` inputs and ``u_template0.u_macro/addr1[0]`` read 20.9
  to 56.7 fF of net load after routing again. Their slew is within 0.8 ns,
  which is what the inputs are held to; why the nets are that long was not
  traced.
- Every incremental detailed route on this database meets DRT-1231 at the
  same clock gate pin, and the stage runs twice (about 5 minutes lost).
- The SRAM views are typical only, so the slacks at SRAM pins are
  estimates.

Release run of the frozen block
-------------------------------

Once the frozen block's part of ``make signoff`` had passed, the release
run of its configuration ran in the same checkout, on the same build, with
``runs/signoff.csv`` as this run had recorded it, side by side with the
kit update ECO:

.. code-block:: text

   signoff run signoff/mcor.toml --release --out build/signoff/mcor_release -j 6

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every check that had passed in the run passed again, and the figures lay
within 2% of the recorded ones. The lock check is not applicable in a
checkout outside the working tree; ``signoff lock`` passed in the working
checkout (LOCK PASS, 0 of 1 locked files missing or changed).

Updated block
-------------

The kit update ECO (``make eco-kit``: the swap round, then repair rounds on
the extraction of the last routed result) ran from the frozen final
database of this run at 8 threads, side by side with the frozen block's
sign-off. On the scaled rules the frozen database itself reads setup
-0.081 ns before any cell is swapped: the kit update's 12% more wire
capacitance takes 0.265 ns of the frozen block's +0.184 ns, as design
review C5 estimated (0.32 ns on route-02).

None of its detailed routes met DRT-1231 this time: the post-route stage
had already routed the leaf clock net of that pin again.

.. list-table:: ECO rounds, each judged on its own extraction with the scaled rules
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed
     - Detailed route
     - Slew, capacitance misses
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - frozen database
     -
     -
     -
     - 0, 0
     - -0.081, -0.226
     - +0.042
   * - 1, swap
     - 504 banned cells replaced (166 xor3_1, 305 xnor3_1, 21 xor3_2,
       12 xnor3_2), 75 + 24 resized, 27 buffers, 4 hold buffers
     - 2,423
     - 44.9 min, then one antenna round
     - 47, 3
     - -0.978, -2.822
     - +0.039
   * - 2
     - 27 + 21 resized, 15 buffers, 2 hold buffers
     - 225
     - 39.5 min, then one antenna round
     - 0, 0
     - -0.357, -0.509
     - +0.051
   * - 3
     - 6 + 6 resized, 8 buffers
     - 61
     - 12.0 min
     - 0, 0
     - -0.131, -0.131
     - +0.051

Round 4 started from round 3's -0.131 ns and stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_fine.product_sum\[0\]\[11\]$_DFF_P__D_..._a21oi_1_A1/Y' and net '..._a21oi_1_A1_Y' at grid (1348950, 645150): found route to 1 pins, expected 3
   Error: eco.tcl, 84 RSZ-0074
   make[1]: *** [mk/eco_kit.mk:30: build/eco_kit/final.gds] Error 1
   make: *** [Makefile:182: signoff] Error 2

So ``make signoff`` ended in an error at 13:48, after the frozen block's
half had passed, and the updated block's final database, views, hand-off
folder, sign-off and own checks were not made by it. The repair's
rebuffering found a global route that reaches one of the net's three pins,
on a net that round 3 had routed again; why the incremental global route
left it so was not traced.

Each repair read closure on its estimate (setup +0.255 to +0.313 ns), and
each extraction read less: the rerouted nets of the dense u_fine
accumulators come back longer than estimated, as in eco-04, and each round
routes fewer of them. The worst path after round 2 runs from
``u_fine.product[1][18]`` through a ``maj3_4`` on a 134 fF net (0.97 ns),
the two ``xor2`` cells that replaced an ``xor3``, and four wire buffers
(about 1 ns) to ``u_fine.product_sum[0][17]``.

Round 2 was also finished by hand into ``build/eco_r2`` (``flow/final.tcl``
with the scaled rules, 6 threads) and judged by the sign-off command with
``-D layout=build/eco_r2`` and by the own checks' commands, while round 3
ran:

.. code-block:: text

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.3568 ns (at least 0), u_fine.product[1][18]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D; 2 of 18394 endpoints miss, by 0.5093 ns in all
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for mcor_eco: run once with --record, and commit it
   PASS  design, size, structure, crossings, bench, grid, coverage, antenna,
         equiv, parasitics, electrical, frozen, corners, placement,
         constrained, clocks, sdc, exceptions, routing, macros, power, ir,
         lvs, gatesim, mutants, rtl, drc, goals
   SIGNOFF FAIL mcor_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

   eco_cell_check: 14 banned masters, 0 instances each: pass
   eco_cell_check: frozen database 377736 instances with fill and taps, 51967 without
   eco_cell_check: 51393 kept, 31 resized in place, 39 moved, 504 removed, 1076 added
   eco_cell_check: 98.90% of the frozen instances kept (at least 85.0%)
   clock_tree_check (3.2 ns, 0.6 ns, 150 ps): pass

The record check fails because the updated block's figures were never
recorded: ``make signoff`` stopped before its recorded sign-off run of
``signoff/mcor_eco.toml``, and a run by hand is not recorded.

Round 3 was then finished by hand the same way into ``build/eco_r3``
(8 threads), and its own checks ran by their commands: no banned instance,
51,389 of 51,967 frozen instances kept (98.89%; 33 resized in place, 41
moved, 504 removed, 1,084 added), and the clock on the scaled rules at
2.269 to 2.766 ns with 0.497 ns of skew at ss and 110 ps of clock-pin
slew at typical (pass against 3.2 ns, 0.6 ns, 150 ps).

The release run of the updated block's configuration ran on round 3:

.. code-block:: text

   signoff run signoff/mcor_eco.toml --release -D layout=build/eco_r3 --out build/signoff/mcor_eco_r3_release -j 8

   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.13088 ns (at least 0), u_fine.product[1][18]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D; 1 of 18394 endpoints miss, by 0.1309 ns in all
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL mcor_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Every other check passed on round 3, DRC, LVS, equivalence with the frozen
synthesized netlist, frozen (ports, pins, pin order, outline, clock tree),
electrical and antennas among them.

.. list-table:: What the ECO changed, frozen block against round 2
   :header-rows: 1

   * - Figure
     - Frozen (signoff-08)
     - Updated, round 2
   * - banned instances
     - 504
     - 0
   * - instances kept in place, of 51,967 without fill and taps
     -
     - 51,393 (98.90%); 31 resized in place, 39 moved, 504 removed,
       1,076 added
   * - nets routed again
     -
     - 2,423 and 225
   * - setup, hold at sign-off (ns)
     - +0.184, +0.037 (kit's rules)
     - -0.357, see above (scaled rules)
   * - clk_core insertion at ss (ns)
     - 2.210 to 2.617 (kit's rules), 2.264 to 2.762 (scaled)
     - 2.269 to 2.771 (scaled)
   * - clk_core skew at ss (ns)
     - 0.407 (kit's rules), 0.498 (scaled)
     - 0.502 (scaled)
   * - clock-pin slew at tt (ps)
     - 104 (kit's rules), 110 (scaled)
     - 110 (scaled)
