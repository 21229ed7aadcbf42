compact-eco-02: the metal-only ECO on the derivative with spare cells
======================================================================

What it was for
---------------

The first run of ``make compact-eco`` (54e8237, 4 threads) on a derivative
with spare cells in its base: compact-15's final database, which itself
misses the clock limits (its record). Then the sign-off of
``mcor_compact_eco`` (6fff0ed's configuration, ``-j 4``) and the level's own
checks on the result, 15:47 to 16:45 UTC.

The ECO
-------

.. code-block:: text

   u_result.sequence_number[0] joins chain 2 at position 269, 1666.6 um of detour
   u_result.sequence_number[1] joins chain 4 at position 782, 537.7 um of detour
   u_result.sequence_number[2] joins chain 6 at position 391, 0.0 um of detour
   u_result.sequence_number[3] joins chain 7 at position 266, 5.4 um of detour
   clock from leaf clknet_leaf_105_clock_root_net (sky130_fd_sc_hd__clkbuf_16, 15 sinks, nearest 5.3 um away):
     latest sink 2.610 ns, slew 0.110 ns at slow, hold slack 0.104 ns at fast
   eco_compact: 21 spare cells used, 43 nets to route
   eco_compact: 3 antenna nets after routing ... spare diodes joined 21.4, 48.5 and 157.7 um away
   eco_compact: 0 antenna nets, 0 detailed route violations
   eco_compact: 0 instances changed or added, 217093 before and 217093 after

The four flops are ``spare01_sdfrtp_1_1``, ``spare02_sdfrtp_1_1``,
``spare03_sdfrtp_1_0`` and ``spare03_sdfrtp_1_1``, from the four clusters
beside the result unit; the gates come from the same clusters. Prediction
against measurement on the leaf (written before the edit):

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Predicted
     - Measured
   * - slow
     - new sinks' clock arrival (ns)
     - 2.643 to 2.644
     - 2.654 to 2.659
   * - slow
     - leaf shift on its 15 sinks, leaf pin slew
     - +35.1 ps, 0.110 to 0.151 ns
     -
   * - typical
     - leaf pin slew (ns)
     - 0.071 to 0.100
     -
   * - fast
     - hold on the leaf's data pins (ns)
     - 0.086 (0.104 before)
     - 0.083

Insertion and skew did not move (3.649 ns, 1.171 to 1.158 ns): the new
sinks arrive inside the base's window, which compact-15's root net sets.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  frozen       9 of 10 items passed
           fail layer/li1: 43 changes: clknet_leaf_105_clock_root_net (L1M1_PR_MR new at 225.17 1110.95), ...
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 27 pins over; worst u_parser.g_sign_pair[13].pair_rows[58]$_DFF_P_/SCD 2.399 ns
           fail capacitance/func/ss_100C_1v60: 3 pins over; worst spare03_sdfrtp_1_1/Q 185.7 fF (at most 115.4)
   FAIL  clocks       13 of 16 items passed   (compact-15's port skew and clock pin slew)
   ERROR record       runs/signoff.csv has no row for mcor_compact_eco
   SIGNOFF FAIL mcor_compact_eco (not signed off): 26 passed; failed: frozen, clocks, electrical, record

DRC, LVS, antenna, routing, placement, slack, IR drop, mutants and coverage
passed. Own checks: scan shift through the eight chains in the new order
(every core chain 1,128 flops), banned cells, reset X on the patched RTL,
the patch self-test and the floorplan check (spares used by the ECO exempt
from the tie rule, after 9218dc5 made the spare report valid JSON) pass;
the clock tree and SRAM pin checks fail on compact-15's misses.

Findings
--------

- The new flops drive their logic and the scan link on one net, and the
  chain 2 link runs 1.67 mm: 185.7 fF on an ``sdfrtp_1`` output, 2.4 ns of
  slew at its far SCD pin and at the spare gate on the same net. The
  cluster's ``buf_4`` is meant for such a net and the stage does not use it
  yet.
- Metal-only in the sign-off command's sense fails on li1: it counts every
  added or removed mcon via as an li1 change (43 nets). The own base layer
  check (``scripts/check_base_layers.py``) finds 178 added or removed via
  landings, 174 of them within the cells' li1 and four not: three added
  vias whose li1 landing sticks out of the pin by 850 to 9,350 nm2, and one
  removed base via whose landing stood outside. So the ECO does change the
  li1 mask, in four small places. The router's ``-via_in_pin_bottom_layer
  li1 -via_in_pin_top_layer li1`` (b05ece2, trial stopped) left base pins
  that the ECO does not touch without access points, and each restart
  dropped more nets; it was reverted (64e1665).
- The clock leaf's nets and two other clock nets (``clock_split_219_net``,
  ``clock_split_221_net``) were routed again; the spare diode on the
  ``eco_state1`` net stands 157.7 um from the gate it serves, so it protects
  little although the antenna check passes.
