signoff-11: clean make signoff at 756ce2a, with the dout buffer fix
====================================================================

.. image:: signoff-11.png

``make signoff`` ran at commit 756ce2a in a fresh clone whose ``build``
link pointed at an empty folder, with the default threads (8 for the back
end), alone on the machine but for one ``make ci`` (4 threads, about 4
minutes). It started at 22:32 UTC. Against release 1.0 (signoff-10,
6fe109f) it brings two changes: the post-route stage takes the load buffer
of every dout net that it routes again back to ``buf_4`` (post-02), and
the SRAM pin table writes loads to 0.001 fF; and the updated block's own
checks include the SRAM pin check and the scan shift simulation (425e027).

It ended at 01:28 UTC (2 hours 57 minutes) with
``make signoff: every check of both blocks passed``. No run was going on
the machine after it.

Frozen block
------------

The frozen block reached its GDS at 23:30 (58 minutes: routing ended at
23:15, the post-route stage, with the DRT-1231 restart, at 23:29). The
post-route stage changed the two buffers as in post-02:

.. code-block:: text

   post_route: sram_out1063 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_4 at u_template0.u_macro/dout1[14]
   post_route: sram_out1078 from sky130_fd_sc_hd__buf_6 to sky130_fd_sc_hd__buf_4 at u_template0.u_macro/dout1[29]
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.175 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns

   SIGNOFF PASS mcor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   sram_pin_summary: build/route/sram_pins.txt: 558 input and 640 dout pins
     input slew over 0.8 ns: 0, worst 0.344 ns at u_gray2.u_macro/din0[1]
     dout load over 22.0 fF: 0, worst 16.897 fF at u_gray2.u_macro/dout0[21]
   sram_pin_summary: pass
   signoff-frozen: failed: none

Every own check of the frozen block passed (floorplan, the clock tree
against its limits, its margins and the scaled rules, the SRAM pins, the
scan shift, the reset check, the FIFO proof, the kit update check, the
hand-off folder, and the selftest of each); the frozen half ended at
00:11.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or margin
     - signoff-10
     - signoff-11
   * - setup, hold (ns)
     - >= 0
     - +0.175, +0.029
     - +0.175, +0.029
   * - slew and capacitance misses
     - none
     - 0, 0
     - 0, 0
   * - worst SRAM input slew, worst dout load at ss
     - 0.8 ns, 22 fF
     - 0.344 ns, 22.004 fF
     - 0.344 ns, 16.897 fF
   * - clk_core insertion, skew at ss
     - 3.2 ns, 0.6 ns (margins 2.9, 0.45)
     - 2.210 to 2.628 ns, 0.418 ns
     - 2.210 to 2.628 ns, 0.418 ns
   * - clock-pin slew at tt
     - 150 ps (margin 140)
     - 104 ps
     - 104 ps
   * - the same tree on the scaled rules: insertion, skew, slew
     - 3.2 ns, 0.6 ns, 150 ps
     - 2.775 ns, 0.510 ns, 110 ps
     - 2.775 ns, 0.506 ns, 110 ps
   * - port register skew, clk_core and clk_fab at ss
     - 0.5 ns, 0.6 ns
     - 0.160 ns, 0.543 ns
     - 0.160 ns, 0.543 ns
   * - DRC, LVS, antenna nets
     - clean, 0
     - clean, 0
     - clean, 0
   * - power, IR drop
     - 3%
     - 138.5 mW, 0.49%
     - 138.5 mW, 0.49% (8.75 mV)
   * - cell area, wire length
     -
     - 590,266 um2, 2.733 m
     - 590,261 um2, 2.733 m

Worst paths by group, from the sign-off command's slack check:

.. code-block:: text

   setup/func/ss_100C_1v60         0.17461 ns  u_fine.product[1][2]$_DFF_P_/Q to u_fine.product_sum[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60  5.1222 ns   u_result.m_res_tvalid$_DFFE_PN0P_/Q to m_res_tvalid
   hold/func/ss_100C_1v60          0.20078 ns  u_ingest.in_data[1]$_DFFE_PP_/Q to u_ingest.g_word[0].word[1]$_DFF_P_/D
   output_hold/func/ss_100C_1v60   0.62149 ns  u_ingest.s_axis_tready$_DFF_PN0_/Q to s_axis_tready
   setup/func/tt_025C_1v80         4.3573 ns   u_template1.u_macro/dout1[14] to u_fine.template_capture[46]$_DFF_P_/D
   hold/func/ff_n40C_1v95          0.029127 ns u_ingest.in_data[6]$_DFFE_PP_/Q to u_ingest.g_word[0].word[6]$_DFF_P_/D

Updated block
-------------

.. image:: signoff-11-eco.png

The kit update ECO started at 23:30 from this run's frozen final database,
side by side with the frozen block's sign-off, and closed in the swap
round and one repair round, as in signoff-10, but both rounds' detailed
routes took longer (antenna repair in the swap round routed for 14
minutes, against about 3.5; round 2's detailed route reached 29 violations
and needed stubborn-tile iterations before it ended clean):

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
     - 48.5 min
     - 47, 4
     - -0.715, -2.467
     - +0.039
   * - 2
     - 85 new or changed cells, one ``buf_8`` after the driver of
       ``u_fine.product[3][3]_sky130_fd_sc_hd__xor3_1_A_X``
     - 277
     - 31.5 min
     - 0, 0
     - +0.095, 0.000
     - +0.041

The updated final database was written at 00:51 (81 minutes for the ECO,
against 46 in signoff-10).

The updated block's sign-off and every own check passed, the SRAM pin
check and the scan shift simulation that 425e027 added among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1687 s
   SIGNOFF PASS mcor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   eco_cell_check: 51255 kept, 76 resized in place, 90 moved, 504 removed, 1135 added
   eco_cell_check: 98.71% of the frozen instances kept (at least 85.0%)
   clock_tree_check (3.2 ns, 0.6 ns, 150 ps): pass; insertion 2.755 ns, skew 0.477 ns at ss
     input slew over 1.0 ns: 0, worst 0.393 ns at u_gray2.u_macro/din0[1]
     dout load over 27.56 fF: 0, worst 18.268 fF at u_gray2.u_macro/dout0[21]
   sram_pin_summary: pass
   scan_shift: pass
   signoff-eco: failed: none
   make signoff: every check of both blocks passed

``runs/signoff.csv`` keeps release 1.0's figures (signoff-10); this run's
recorded figures were written only to its own checkout.

Weaknesses and what was not checked
-----------------------------------

- No ``--release`` run was made on this build; release 1.0 stays
  signoff-10 (6fe109f).
- The four SRAM input nets that stay long after the post-route stage
  (``u_gray2.u_macro/din0[1]`` 56.7 fF and others) are unchanged; the own
  check holds inputs to slew (0.344 ns at most) and dout pins to load.
- DRT-1231 cost the post-route stage a restart again.
- The SRAM views are typical only, so the slacks at SRAM pins are
  estimates. The scan shift simulation bypasses the clock trees.
