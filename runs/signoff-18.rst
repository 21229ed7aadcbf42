signoff-18: make signoff at 666309d; the derivative and its ECO
================================================================

.. image:: signoff-18.png

``make signoff`` ran at commit 666309d in a fresh clone with an empty
``build`` folder and the locked files beside it (default threads: 8 for the
frozen block's back end, 6 for the derivative's, ``make -j3``), from 16:38
UTC on 28 December. The frozen block's route stage was stopped at 16:48,
after a read of its tree stage (below) had shown that its latest sinks
would stay near the limit; the derivative and its metal-only ECO ran on to
their ends in the same make. The picture is the derivative's routed GDS.

Frozen block, tree stage
------------------------

.. code-block:: text

   cts: 6 root nets split for slew
   cts: balance pass 3, clk_core sinks from 2.665 to 3.065 ns
   cts: 1045 delay cells balance the clk_core tree

With the root and branch splits of 666309d the latest sink still read
3.065 ns at placement: u_sign0's clk0 pin, fed over 1.4 mm, and registers
behind a first-level clkbuf_8 (0.6 ns to the next level). Trials of the
tree stage on this run's placement led to 286a1d6 (signoff-19).

Compact derivative
------------------

.. code-block:: text

   spares: 43 clusters, 774 cells, 86 flops
   cts: balance pass 3, clk_core sinks from 2.456 to 2.859 ns
   route: global route setup WNS 0.229 ns, TNS 0.000 ns, hold WNS 0.051 ns
   route: 0 antenna nets, 0 detailed route violations
   post_route: clk_core sinks from 2.360 to 2.965 ns, mean 2.584 ns, skew window from 2.465 ns
   post_route: routed: clk_core registers from 2.423 to 2.963 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.444 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   SIGNOFF FAIL mcor_compact (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/tt_025C_1v80: 162.65 ps (at most 150), u_peak.row_buffer[15][1]$_DFF_P_/CLK; 23 of 8578 pins over
   check_floorplan: 178 passed, 0 failed
   clock tree (own check), slow: insertion 2.963 ns, skew 0.541 ns
   signoff-compact: failed: signoff-compact

Every own check of the derivative passed (floorplan with the spare rules of
7f9b4da, banned cells, clock tree, SRAM pins, scan shift, reset X, hand-off
folder). The command failed on one item, the clock slew limit at the
typical corner, with setup +0.444 ns and hold +0.029 ns.

The 23 pins, read on the routed database with the typical extraction: all
are registers of u_peak's row buffer behind three copies of its row gate
(``sky130_fd_sc_hd__sdlclkp_4``), each with 7 or 8 registers:

.. code-block:: text

   NET u_peak.u_row_gate.u_cell_652_clock driver sdlclkp_4 at (650.4, 1278.4), 8 registers at x 715 to 735, y 1368 to 1376: 162.6 ps
   NET u_peak.u_row_gate.u_cell_646_clock driver sdlclkp_4 at (592.0, 1384.5), 8 registers at x 736 to 756: 162.5 ps
   NET u_peak.u_row_gate.u_cell_635_clock driver sdlclkp_4 at (553.8, 1351.8), 7 registers at x 687 to 704: 161.7 ps

The tree stage puts every gate copy where the leaf buffer that it replaces
stood, and a leaf's registers can lie on both sides of it, so these copies
stood 80 to 200 um from their registers. 830eafc puts each copy at the
centre of its registers; in a trial of the tree stage on this run's
placement no copy then had a register over 100 um away (24 did without).
This is also signoff-16's slew miss (u_peak.row_buffer[32][8], same gate).

Compact derivative after its ECO
--------------------------------

.. code-block:: text

   eco_compact: register u_result.sequence_number[0] on spare03_sdfrtp_1_1, 27.0 um from the patch centre
   eco_compact: register u_result.sequence_number[3] on spare08_sdfrtp_1_1, 45.5 um from the patch centre
   eco_compact: 0 antenna nets, 0 detailed route violations
   slow    new sink spare03_sdfrtp_1_0/CLK predicted 2.837 ns, measured 2.842 ns
   hold at fast on the leaf's sinks: 0.171 ns before, 0.160 ns predicted, 0.159 ns measured
   SIGNOFF FAIL mcor_compact_eco (not signed off): 28 passed; failed: clocks; open: frozen; not applicable: rebuilt, levels, faults, record
   OPEN  frozen       9 of 10 items passed
         fail layer/li1: 57 changes ... [open: tool: ...]
         note: clock_tree: frozen.except allows 4 changes
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 162.7 ps (at most 150), u_peak.row_buffer[15][1]$_DFF_P_/CLK; 23 of 8582 pins over
   figures: cells_added=0 cells_removed=0 nets_rerouted=61 setup_slack_ns=0.443954 hold_slack_ns=0.029401 power_mw=143.85
   check_floorplan: 179 passed, 0 failed
   scan_shift: PASS all 8 chains
   check_base_layers: 227 of 239 li1 landings within the cells' li1
   compact-eco-checks: failed: compact-eco-check-base-layers

The ECO bound the flops of spare03 and spare08 this time, which the
pattern under ``frozen.except`` (ab000f2) allowed; the frozen item failed
only on layer/li1, its ``tool:`` row. Equivalence with the patched RTL, the
patched bench, gate-level simulation, coverage, mutants, DRC, LVS,
antenna, slack and electrical passed; the only failing check is the
derivative's own clock slew miss, which the ECO leaves as it was. Of the
own checks only the base layer check failed (12 of 239 mcon landings
outside the cells' li1).
