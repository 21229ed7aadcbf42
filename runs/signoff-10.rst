signoff-10: clean make signoff of both blocks, and the release runs
===================================================================

.. image:: signoff-10.png

``make signoff`` ran at commit 6fe109f in a fresh clone whose ``build``
link pointed at an empty folder, with the default threads (8 for the back
end), alone on the machine. It started at 19:36 and ended at 21:48 UTC
(2 hours 12 minutes), and its last line was:

.. code-block:: text

   make signoff: every check of both blocks passed

Then both configurations ran with ``--release`` side by side on the same
build, in the same checkout, 6 jobs each (below).

Every figure of this run matches the signoff-09 trial: the stages ran on
the same inputs and the flow repeats at a fixed thread count.
``runs/signoff.csv`` came back unchanged from both recorded sign-off runs,
and both layout pictures are the same files byte for byte.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Time
   * - synthesis to detailed placement and scan stitching
     - 19:41
     - 5 min
   * - clock trees
     - 19:43
     - 2 min
   * - routing with antenna repair
     - 20:17
     - 34 min
   * - post-route stage (with the DRT-1231 restart)
     - 20:29
     - 12 min
   * - final database, GDS, SPEF
     - 20:30
     - 1 min
   * - frozen block: views, sign-off, own checks
     - 21:11
     - 41 min
   * - kit update ECO (swap round, round 2, final)
     - 21:17
     - 46 min
   * - updated block: views, hand-off, sign-off, own checks
     - 21:48
     - 31 min

Frozen block
------------

The post-route stage read 0 slew and 1 capacitance miss on the routed
database (``u_template0.u_macro/dout1[14]``, 49.3 fF), buffered two SRAM
clock pins, routed six SRAM pin nets again, and stopped once on DRT-1231 at
``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK`` before its second
attempt:

.. code-block:: text

   eco: routed database: 0 slew and 1 capacitance misses, setup WNS 0.174 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   eco: attempt 1 stopped on 1 pins without access points (u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK), running flow/post_route.tcl again in a fresh session
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.175 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   post_route: u_template0.u_macro/dout1[29] still at 22.0 fF

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1475 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mcor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-frozen: failed: none

Every own check of the frozen block passed: floorplan, the clock tree
against its limits, its margins and the scaled rules, the SRAM pins, the
scan shift, the reset check, the FIFO proof, the kit update check, the
hand-off folder, and the selftest of each (each selftest's bad cases
failed as they should).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or margin
     - signoff-10
   * - setup, hold (ns)
     - >= 0
     - +0.175, +0.029
   * - slew and capacitance misses
     - none
     - 0, 0
   * - worst SRAM input slew, worst dout load at ss
     - 0.8 ns, 22 fF
     - 0.344 ns (``u_gray2.u_macro/din0[1]``), 22.00 fF
       (``u_template0.u_macro/dout1[29]``)
   * - clk_core insertion at ss (ns)
     - 3.2 (margin 2.9)
     - 2.210 to 2.628
   * - clk_core skew at ss (ns)
     - 0.6 (margin 0.45)
     - 0.418
   * - clock-pin slew at tt (ps)
     - 150 (margin 140)
     - 104
   * - the same tree on the scaled rules: insertion, skew, slew
     - 3.2 ns, 0.6 ns, 150 ps
     - 2.775 ns, 0.510 ns, 110 ps
   * - DRC, LVS, antenna nets
     - clean, 0
     - clean, 0
   * - power, IR drop
     - 3%
     - 138.5 mW, 0.49% (8.75 mV)
   * - cell area, utilization
     -
     - 590,266 um2, 47.2%

Worst paths by group, from the sign-off command's slack check:

.. code-block:: text

   setup/func/ss_100C_1v60         0.17464 ns  u_fine.product[1][2]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  5.1216 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60          0.20078 ns  u_ingest.in_data[1]$_DFFE_PP_/Q to u_ingest.g_word[0].word[1]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.62149 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         4.3573 ns   u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold/func/ff_n40C_1v95          0.029127 ns u_ingest.in_data[6]$_DFFE_PP_/Q to u_ingest.g_word[0].word[6]$_DFF_P_/D

Updated block
-------------

.. image:: signoff-10-eco.png

The kit update ECO started from the frozen final database of this run and
closed in the swap round and one repair round:

.. list-table:: ECO rounds, each judged on its own extraction with the scaled rules
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed
     - Stage time
     - Slew, capacitance misses
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - frozen database, scaled rules
     -
     -
     -
     - 0, 0
     - -0.079, -0.231
     - +0.031
   * - 1, swap
     - 504 banned cells replaced, 1,190 new or changed cells
     - 2,786
     - 33.1 min
     - 47, 4
     - -0.768, -2.718
     - +0.038
   * - 2
     - 80 new or changed cells, one ``buf_8`` after the driver of
       ``u_fine.product[3][3]_sky130_fd_sc_hd__xor3_1_A_X``
     - 261
     - 12.4 min
     - 0, 0
     - +0.016, 0.000
     - +0.041

.. code-block:: text

   eco-kit: round 2 left no miss, no further round
   PASS  frozen       5 of 5 items passed, 206 s
   PASS  drc          3 of 3 items passed, 1600 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   eco_cell_check: 14 banned masters, 0 instances each: pass
   eco_cell_check: frozen database 377714 instances with fill and taps, 51924 without
   eco_cell_check: 51257 kept, 74 resized in place, 89 moved, 504 removed, 1120 added
   eco_cell_check: 98.72% of the frozen instances kept (at least 85.0%)
   clock_tree_check (3.2 ns, 0.6 ns, 150 ps): pass
   check-handoff: build/handoff/mcor_eco holds the 15 expected files and matches its manifest
   signoff-eco: failed: none

Worst paths of the updated block:

.. code-block:: text

   setup/func/ss_100C_1v60   0.016464 ns  u_fine.product[1][35]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   setup/func/tt_025C_1v80   4.3211 ns    u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold/func/ff_n40C_1v95    0.041118 ns  u_ingest.in_data[33]$_DFFE_PP_/Q to u_ingest.g_word[7].word[33]$_DFF_P_/D

.. list-table:: What the ECO changed, frozen block against the updated block
   :header-rows: 1

   * - Figure
     - Frozen (signoff-10)
     - Updated (signoff-10)
   * - banned instances
     - 504
     - 0
   * - instances kept in place, of 51,924 without fill and taps (377,714
       with them)
     -
     - 51,257 (98.72%); 74 resized in place, 89 moved, 504 removed,
       1,120 added
   * - nets routed again
     -
     - 2,786 (swap round) and 261 (round 2)
   * - setup, hold at sign-off (ns)
     - +0.175, +0.029 (kit's rules)
     - +0.016, +0.041 (scaled rules)
   * - clk_core insertion at ss (ns)
     - 2.210 to 2.628 (kit's rules), 2.265 to 2.775 (scaled)
     - 2.272 to 2.756 (scaled)
   * - clk_core skew at ss (ns)
     - 0.418 (kit's rules), 0.510 (scaled)
     - 0.484 (scaled)
   * - clock-pin slew at tt (ps)
     - 104 (kit's rules), 110 (scaled)
     - 111 (scaled)
   * - power, cell area, wire length
     - 138.5 mW, 590,266 um2, 2.733 m
     - 140.1 mW, 589,515 um2, 2.752 m

Release runs
------------

With ``make signoff`` done, both configurations ran with ``--release`` in
the same checkout (commit 6fe109f, ``runs/signoff.csv`` as the run had
recorded it, unchanged from the commit), side by side, 6 jobs each:

.. code-block:: text

   signoff run signoff/mcor.toml --release --out build/signoff/mcor_release -j 6
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/mcor_eco.toml --release --out build/signoff/mcor_eco_release -j 6
   PASS  frozen       5 of 5 items passed, 224 s
   PASS  drc          3 of 3 items passed, 1556 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen run ended at 22:18 and the updated one at 22:20 UTC. The
``record`` check compared the figures with ``runs/signoff.csv`` as this
run had written it (18 items each).

``lock`` is not applicable outside the working checkout, where
``signoff lock`` passes (LOCK PASS).

Checks run by hand after the release runs
-----------------------------------------

The SRAM pin check and the scan shift simulation are not among the
updated block's own checks at commit 6fe109f. Commit 425e027 adds them
(``check-eco-sram-pins``, held to the 1.0 ns and 27.56 fF limits on the
scaled rules, its selftest ``check-eco-sram-pins-selftest``, and
``check-eco-scan-shift``). They were run by those make targets at 425e027
in a second checkout whose ``build`` link pointed at this run's build, with
the frozen input and the ECO's outputs named old (``-o``):

.. code-block:: text

   sram_pin_summary: build/eco_kit/sram_pins.txt: 558 input and 640 dout pins
     input slew over 1.0 ns: 0, worst 0.383 ns at u_gray2.u_macro/din0[1]
     dout load over 27.56 fF: 0, worst 24.03 fF at u_template0.u_macro/dout1[29]
     input pins whose driver is over 40 um away: 0
     input pins on a net with other loads: 0
   sram_pin_summary: pass
   selftest: slow_input_eco.txt fails the updated limits as it should
   selftest: heavy_dout_eco.txt fails the updated limits as it should
   selftest: slow_input.txt meets the updated limits
   selftest: heavy_dout.txt meets the updated limits
   scan_shift: PASS all 8 chains
   scan_shift: pass

Also read on this build, for the integration notes: ``scripts/pin_table.tcl``
on the frozen and the updated final databases gives the same pin table as
on signoff-08's; the two hand-off folders hold the same LEF file; and a
KLayout read of both GDS files finds no shape that starts above
y = 2,198 um.

Weaknesses and what was not checked
-----------------------------------

- The updated block's setup margin is 16 ps. Its rounds read their
  estimate 0.2 to 0.4 ns better than their extraction (eco-05); further
  rounds, not a better estimate, close the gap.
- ``u_template0.u_macro/dout1[29]`` reads 22.00 fF in the SRAM pin table,
  which rounds to 0.01 fF; read to more digits after this run it is
  22.004 fF, so the frozen block's own SRAM pin check passed a pin that is
  4 aF over its 22 fF margin. The limit itself (27.56 fF) holds with
  room, and the same pin reads 24.03 fF on the updated block's scaled
  rules. Neither the check's rounding nor the pin is fixed in the commit
  that lands this record.
- The SRAM input nets that stay long after the post-route stage
  (``u_gray2.u_macro/din0[1]``, ``din0[7]``, ``wmask0[1]``,
  ``u_template0.u_macro/addr1[0]``) keep the loads traced in signoff-09;
  their slew is within 0.8 ns.
- DRT-1231 at ``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK`` cost the
  post-route stage a restart again.
- The SRAM views are typical only, so the slacks at SRAM pins are
  estimates. The scan shift simulation bypasses the clock trees.
