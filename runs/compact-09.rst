compact-09: the compact derivative to GDS from signoff-12's routed database
===========================================================================

.. image:: compact-09.png

The picture is the derivative's routed GDS: the result macro and the three
sign macros along the north edge, the fine block's two rows below them with
the lane band between, the fine channel between the two fine rows, and the
west column.

How it ran
----------

signoff-12 (commit 4bf97f5) routed the derivative and stopped in its
post-route stage (see that record). This run took signoff-12's compact
build (from synthesis to the routed database) into a second clone at
1c9c948, which changes the post-route stage (clock nets over twice their
estimate routed again; antenna gates buffered from the first round once
nets were routed on their own). The stage stamps of global placement, the
tree and the route stage were carried over by hand: 1c9c948's change to
global placement (``global_connect`` after the timing passes, for CI) only
connects supplies that the tree stage connects anyway, and its new setting
is read by the post-route stage alone. The tree stage was rerun once by the
make on the way (same figures: 1,429 delay cells, 2.695 to 3.099 ns), and
the route stage was not. From the post-route stage on, ``make
signoff-compact`` ran at 6 threads beside the released blocks' release
runs, from 16:00 UTC. So these figures are not those of a clean build.

Post-route stage
----------------

.. code-block:: text

   eco: routed database: 171 slew and 1 capacitance misses, setup WNS 0.527 ns TNS 0.000 ns, hold WNS -0.063 ns TNS -0.168 ns
   post_route: before: clk_core registers from 2.646 to 3.635 ns
   post_route: u_template1.u_macro/din0[23] on net18480, 121.0 fF, routed again
   post_route: 3 SRAM pin nets over 20.0 fF routed again
   post_route: clock net clock_branch_net_26, 464.2 fF extracted against 159.0 fF estimated, routed again
   post_route: 1 clock nets routed again
   eco: antenna round 1, 2 nets over the rule: net17340 net19706
   eco: antenna round 2, 1 nets over the rule: net19706
   eco: antenna round 3, 1 nets over the rule: net19706
   eco: antenna round 3 gains nothing on the last, stopped
   eco: after routing: 105 slew and 0 capacitance misses, setup WNS 0.528 ns TNS 0.000 ns, hold WNS 0.025 ns TNS 0.000 ns
   post_route: after: clk_core registers from 2.646 to 3.252 ns
   eco: done at 23.1 min

Routing ``clock_branch_net_26`` again took its 53 sinks from 3.48 to 3.64 ns
back into the tree; the latest sink went from 3.635 to 3.252 ns. No other
clock net read over twice its estimate.

Sign-off
--------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net19706 on met3 at u_parser.g_sign_pair[5].u_gate.u_cell_478/SCE (ratio 444.53, at most 400.00)
   FAIL  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 105 pins over; worst u_parser.g_sign_pair[15].pair_rows[48]$_DFF_P_/SCE 2.523 ns (at most 1)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_fab: 0.64816 ns (at most 0.6), u_ingest.in_data[36]$_DFFE_PP_/CLK at 1.116, mean 1.764; 71 of 72 port registers over
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL mcor_compact (not signed off): 26 passed; failed: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - compact-09
   * - die, aspect
     - at most 4,500,000 um2, 1.28 to 1.32
     - 2,418.68 x 1,860.48 um, 4,499,906 um2, 1.300
   * - setup, hold (ns)
     - >= 0
     - +0.528, +0.025
   * - clk_core at ss on the scaled rules, registers, SRAM clock pins
     - 3.2 ns, skew 0.6 ns
     - 2.646 to 3.252 ns, 2.647 to 3.171 ns, skew 0.606 ns
   * - clk_core at tt, ff
     -
     - 1.483 to 1.816 ns, 0.969 to 1.173 ns
   * - port register skew at ss, clk_core and clk_fab
     - 0.5 ns, 0.6 ns
     - 0.226 ns, 0.648 ns
   * - slew pins, capacitance, antenna nets
     - none
     - 105 (ss), 0, 1
   * - SRAM input slew, input load, dout load at ss
     - 1.0 ns, 27.56 fF
     - 0.127 ns, 15.866 fF, 22.566 fF
   * - DRC, LVS
     - clean
     - clean
   * - power, IR drop
     - 3%
     - 148.0 mW, 0.48%
   * - placed cells, cell area, core utilization, wire length
     -
     - 60,743, 599,087 um2, 66.1%, 2.921 m

Worst paths by group, from the sign-off command's slack check:

.. code-block:: text

   setup/func/ss_100C_1v60         0.5283 ns   u_fine.step[94]$_DFF_P_/Q to u_fine.g_accumulator[2].m[17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  4.5042 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   recovery/func/ss_100C_1v60      4.9913 ns   u_core_reset.second_stage$_DFF_PN0_/Q to u_coarse.read_address[1]$_DFFE_PN0P_/RESET_B
   hold/func/ss_100C_1v60          0.23454 ns  u_ingest.in_data[7]$_DFFE_PP_/Q to u_ingest.g_word[4].word[7]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.30001 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         3.4175 ns   u_template0.u_macro/dout1[8] to u_fine.template_capture[40]$_DFF_P_/D
   hold/func/ff_n40C_1v95          0.025487 ns u_ingest.in_data[7]$_DFFE_PP_/Q to u_ingest.g_word[4].word[7]$_DFF_P_/D

Own checks
----------

.. code-block:: text

   check_floorplan: 166 passed, 0 failed
   eco_cell_check: pass                      (no banned instance)
   clock_tree_check: FAIL, 4 failures        (insertion 3.252 ns at 18 pins, skew 0.606 ns; func and shift)
   sram_pin_summary: pass                    (input pins whose driver is over 40 um away: 0)
   check-handoff: build/handoff/mcor_compact holds the 15 expected files and matches its manifest
   scan_shift: PASS all 8 chains           (after e4f0e4d; its selftest fails on the cut link as it should)

The reset X check passed. The scan shift check failed at first on
``build/scan_stitch/chains.txt is missing``: the make target handed the
level's netlist to the check but left its chains file at the frozen block's
path, which the second clone did not hold (and which, in a full build,
would have been the wrong level's chains). e4f0e4d names the level's chains
and order; the check and its selftest were then run again on this build.

What was read and what was not
------------------------------

- The slew misses are all on scan enable pins (``SCE``) behind the
  repair's buffers in the lane band: net18915, from ``load_slew18928``
  (``buf_16``), reads 552 fF of wire for 23 loads. The routed database
  already held 171 misses before the post-route stage, whose repair on
  the extraction left 98 (estimate) and 105 (sign-off). The routes of these
  nets were not read.
- net19706 (scan enable to 42 clock gate ``SCE`` pins, from ``wire19719``,
  a ``buf_16``) moved its violation from one gate to the next as each round
  buffered one; the rounds stop when the count does not fall.
- The ``clk_fab`` port skew is set by one register,
  ``u_ingest.in_data[36]``, 0.65 ns ahead of the mean; its branch was not
  traced.
- The clock insertion and skew misses are spread over the tree: the long
  root nets (``clock_root_3`` to ``clock_branch_63``, 1.9 mm) read 0.2 to
  0.3 ns later than the placement estimate on which the tree was balanced.

Each miss is listed in ``signoff/pending`` with its figure and cause.
