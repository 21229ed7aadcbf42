signoff-12: release 1.1 run, clean make signoff of the three levels at 4bf97f5
==============================================================================

.. image:: signoff-12.png

``make signoff`` ran at commit 4bf97f5 in a fresh clone whose ``build``
folder was empty, with the locked files in a folder beside the checkout, the
default threads (8 for the released block's back end, 6 for the
derivative's, ``make -j3`` over the three levels). Beside it ran three
``.ci/run`` checks: at 4bf97f5 in an environment stripped of ``PDK_ROOT``
(it stopped at once, a fault of that environment), at 4bf97f5 from 13:36
with an empty ``HOME`` (it failed on the derivative's supply check, see
below), and at e090ffb from 14:22 to 14:52 (passed). The make started at
13:20 UTC. Against rebuild-01 it
adds the compact derivative's flow of compact-08 (balanced clock tree,
timing-driven placement, 1,000 um wire cap at global route, flops moved out
of the keep-outs, antenna diodes legalized with the routed cells locked) and
runs the three levels in one make. The make ended at 16:33 UTC (3 hours 13
minutes) with ``make signoff: failed:`` naming the derivative's flow, its
sign-off and its own checks; the frozen half had ended at 15:20 and the
derivative's at 15:16.

The frozen and the updated block ended SIGNOFF PASS with every own check
passing, and ``signoff run --release`` passed on both (below). The compact
derivative stopped in its post-route stage; it was carried on from its
routed database in run compact-09, and is not signed off.

Frozen block
------------

The frozen block reached its routed database at 14:18 and its GDS at 14:26
(66 minutes, beside the derivative's placement and clock tree). The
post-route stage routed six SRAM pin nets again and ended without a
restart:

.. code-block:: text

   post_route: u_gray2.u_macro/din0[1] on net446, 57.3 fF, routed again
   post_route: 6 SRAM pin nets over 20.0 fF routed again
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.625 ns at u_gray2.u_macro/clk1
     skew      0.419 ns
   sram_pin_summary: input slew over 0.8 ns: 0, worst 0.107 ns at u_template0.u_macro/addr1[5]
   sram_pin_summary: dout load over 22.0 fF: 0, worst 16.897 fF at u_gray2.u_macro/dout0[21]
   scan_shift: PASS all 8 chains
   check_floorplan: 161 passed, 0 failed
   signoff-frozen: failed: none

The lock check passed (3 of 3 items), since the locked files stood beside
this checkout. Every own check of the frozen block passed: floorplan, clock
tree against its limits, its margins and the scaled rules (2.772 ns, 0.507
ns), SRAM pins, scan shift, reset X check, FIFO proof, kit update check,
hand-off folder, and the selftest of each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or margin
     - rebuild-01
     - signoff-12
   * - setup, hold (ns)
     - >= 0
     - +0.174, +0.029
     - +0.174, +0.029
   * - clk_core insertion, skew at ss
     - 3.2 ns, 0.6 ns (margins 2.9, 0.45)
     - 2.206 to 2.625 ns, 0.419 ns
     - 2.206 to 2.625 ns, 0.419 ns
   * - worst SRAM input slew, worst dout load at ss
     - 0.8 ns, 22 fF
     - 0.107 ns, 16.897 fF
     - 0.107 ns, 16.897 fF
   * - DRC, LVS, antenna nets
     - clean, 0
     - clean, 0
     - clean, 0
   * - power, IR drop
     - 3%
     - 138.5 mW, 0.49%
     - 138.5 mW, 0.49%
   * - cell area, wire length
     -
     - 590,254 um2, 2.733 m
     - 590,254 um2, 2.733 m

Worst paths by group, from the sign-off command's slack check:

.. code-block:: text

   setup/func/ss_100C_1v60         0.17443 ns  u_fine.product[1][2]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  5.1211 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   recovery/func/ss_100C_1v60      7.7561 ns   u_core_reset.second_stage$_DFF_PN0_/Q to u_result.found_slot[0]$_DFFE_PN0P_/RESET_B
   hold/func/ss_100C_1v60          0.20078 ns  u_ingest.in_data[1]$_DFFE_PP_/Q to u_ingest.g_word[0].word[1]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.62149 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         4.3573 ns   u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold/func/ff_n40C_1v95          0.029127 ns u_ingest.in_data[6]$_DFFE_PP_/Q to u_ingest.g_word[0].word[6]$_DFF_P_/D

Updated block
-------------

.. image:: signoff-12-eco.png

The kit update ECO started from this run's frozen final database and closed
in its second round, as in rebuild-01:

.. list-table:: ECO rounds, each judged on its own extraction with the scaled rules
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed
     - Stage time
     - Slew, capacitance misses
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - frozen database, scaled rules
     -
     -
     -
     - 0, 0
     - -0.075
     - +0.031
   * - 1, swap
     - 1,190 new or changed cells
     - 2,784
     - 47.5 min
     - 43, 1
     - -0.212
     - +0.039
   * - 2
     - 90 new or changed cells
     - 295
     - 35.1 min
     - 0, 0
     - +0.062
     - +0.041

.. code-block:: text

   SIGNOFF PASS mcor_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   eco_cell_check: 51252 kept, 76 resized in place, 90 moved, 504 removed, 1121 added
   eco_cell_check: 98.71% of the frozen instances kept (at least 85.0%)
   clock_tree_check: build/clock_eco/func_slow.txt: func at ss_100C_1v60
     insertion 2.772 ns at u_gray2.u_macro/clk1, skew 0.501 ns

Worst paths by group:

.. code-block:: text

   setup/func/ss_100C_1v60         0.062465 ns u_fine.product[1][18]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  5.0812 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60          0.22962 ns  u_ingest.in_data[33]$_DFFE_PP_/Q to u_ingest.g_word[7].word[33]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.64938 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         4.3206 ns   u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold/func/ff_n40C_1v95          0.040961 ns u_ingest.in_data[33]$_DFFE_PP_/Q to u_ingest.g_word[7].word[33]$_DFF_P_/D

Every own check of the updated block passed (``signoff-eco: failed: none``):
no banned instance, 98.71% of the frozen instances kept, the clock tree on
the scaled rules (2.270 to 2.772 ns, 0.501 ns of skew), the SRAM pins (input
slew 0.109 ns, input load 12.952 fF, dout load 18.109 fF, no input driver
over 40 um from its pin), the scan shift through the eight chains, the cell
swap check, and the selftests.

Release runs
------------

After each level's ``--record`` sign-off and own checks, ``signoff run
signoff/mcor.toml --release`` and ``signoff run signoff/mcor_eco.toml
--release`` ran on the same build, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS mcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcor_eco: 31 passed; not applicable: rebuilt, levels, faults

Both include the record check against ``runs/signoff.csv`` as this run's
``--record`` sign-offs wrote it (the frozen block's figures moved from
signoff-10's by at most 0.12%, as in rebuild-01). The release runs started at about 15:25
and 16:30 UTC, beside the derivative's continuation (compact-09), and took
about 75 and 80 minutes.

Compact derivative
------------------

The derivative placed, built its tree and routed as in compact-08 trial d,
at 6 threads beside the frozen block (global placement done at 13:41, the
tree at 13:47, the routed database at 15:05):

.. code-block:: text

   cts: balance pass 3, clk_core sinks from 2.695 to 3.099 ns
   cts: 1429 delay cells balance the clk_core tree
   route: global route setup WNS 0.157 ns, TNS 0.000 ns, hold WNS -0.115 ns
   route: antenna round 1, 181 nets over the rule
   route: antenna round 4, 0 nets over the rule
   route: 0 antenna nets, 0 detailed route violations

The post-route stage then read the routed tree on the extraction with the
scaled rules and stopped in its antenna round:

.. code-block:: text

   post_route: before: clk_core registers from 2.646 to 3.635 ns
   post_route: 3 SRAM pin nets over 20.0 fF routed again
   eco: 4 nets with new guides of their own
   eco: antenna round 1, 2 nets over the rule: net17340 net19706
   Stack trace:
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    4# grt::RepairAntennas::insertDiode(...)

With the flow stopped, the make counted the derivative's sign-off and every
own check as failed (``SIGNOFF FAIL mcor_compact``, 6 passed).

CI had meanwhile failed on the derivative at 4bf97f5: its check of the
placed database found 22,808 open supply pins, on the buffers that the
timing passes of global placement insert (the tree stage connects them,
so the release flow did not suffer). e090ffb connects them in global
placement, and CI then passed.

Two causes were read from the stopped post-route stage's database:

- The crash: once nets are routed globally on their own, the global router
  holds only those nets, and the diode repair called on another net
  crashed in ``addDirtyNet``. The frozen block's post-route stage never
  reached a diode round after such a route (0 antenna nets), so this had not
  shown. Fix in 1c9c948: diodes only while the router knows every net,
  buffers from the first round otherwise.
- The routed tree: a clock dump of the routed database, on the extraction
  and on the placement estimate, put 53 sinks at 3.48 to 3.64 ns, all behind
  one net. ``clock_branch_net_26`` (``clock_branch_26``, a ``clkbuf_16`` at
  (1,331, 1,288), to 15 delay cells in the lane band, pins within 440 x 140
  um) was routed up over the sign row to y = 1,823 um and read 464 fF at
  the slow corner against 159 fF estimated; its driver's edge went from
  0.26 to 0.71 ns. Every other clock driver's edge was within 0.1 ns of its
  estimate. Fix in 1c9c948: the post-route stage routes again, on guides of
  their own, the clock nets that the extraction reads over twice their
  estimate (``clock_route_detour_ratio``, set for the derivative only).

.. code-block:: text

   routed extraction against placement estimate, same database, ss_100C_1v60
   clock_root_3/X       arr 0.771 slew 0.719    (estimate 0.800, 0.657)
   clock_branch_63/X    arr 1.853 slew 0.256    (estimate 1.714, 0.223)
   clock_branch_26/X    arr 2.570 slew 0.705    (estimate 2.193, 0.261)
   clock_delay_238/X    arr 3.259               (estimate 2.512)
   u_coarse.lanes[2].u_lane.score[3]$_DFF_P_/CLK  3.635 ns (estimate 2.869)

Weaknesses and what was not checked
-----------------------------------

- The derivative's continuation (compact-09) started from this run's routed
  database in a second clone at 1c9c948, not from an empty build, so its
  figures are not those of one clean ``make signoff``.
- The clock dumps read the routed tree at the slow corner in ``func`` only.
- ``runs/signoff.csv`` takes this run's recorded figures of the two
  released blocks, and the four figures that the derivative's stopped
  sign-off recorded (bench cycles and synthesized cells).
- The pending rows of the derivative (compact-09) were added after this
  run; with them the derivative's sign-off on compact-09's build reads
  ``SIGNOFF OPEN mcor_compact (not signed off): 27 passed; open: antenna,
  clocks, electrical`` (run at ced6b4a).
- The changes after 4bf97f5 are meant to leave the released blocks as they
  are (the clock reroute is off for them, the antenna change applies only
  after nets routed on their own guides with a diode round still to run,
  the scan targets name the same files for them). Only the post-route
  stage was rerun to see it: at 021df46, on this run's frozen routed
  database, it gave the same figures (2 SRAM clock pins buffered, 6 SRAM
  pin nets routed again, setup +0.174 ns, hold +0.029 ns, registers 2.206
  to 2.609 ns). No clean ``make signoff`` has run since.

