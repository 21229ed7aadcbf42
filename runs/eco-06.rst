eco-06: a detoured net that repair_design does not buffer
=========================================================

The first kit update ECO of the signoff-09 trial (commit 8b1484b, 8
threads, on that trial's frozen final database) converged on setup but
not on slew. Three pins of one u_fine net stayed over the 1.0 ns limit
through rounds 2 to 4, and the run was stopped in round 5:

.. list-table::
   :header-rows: 1

   * - Round
     - Changed cells
     - Nets routed
     - Stage time at 8 threads
     - Slew, capacitance misses
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - 1, swap
     - 1,190
     - 2,786
     - 40.0 min
     - 47, 4
     - -0.768
     - +0.038
   * - 2
     - 79
     - 259
     - 21.5 min
     - 3, 0
     - +0.024
     - +0.041
   * - 3
     - 12
     - 54
     - 13.1 min
     - 3, 0
     - +0.079
     - +0.050
   * - 4
     - 3
     - 14
     - 5.9 min
     - 3, 0
     - +0.146
     - +0.050

.. code-block:: text

   u_fine.product[3][2]_sky130_fd_sc_hd__maj3_1_A_X_sky130_fd_sc_hd__xor3_1_A_kit_sum_b/B    1.00    1.09   -0.09 (VIOLATED)
   u_fine.product[3][2]_sky130_fd_sc_hd__maj3_1_A_X_sky130_fd_sc_hd__maj3_1_A/B              1.00    1.09   -0.09 (VIOLATED)
   u_fine.product[3][3]_sky130_fd_sc_hd__xor3_1_A_kit_sum_b/X                                1.00    1.08   -0.08 (VIOLATED)

All three pins are on ``u_fine.product[3][3]_sky130_fd_sc_hd__xor3_1_A_X``,
driven by an ``xor2_4`` at (1245, 635) um into two loads at (1081 to 1090,
613 to 616) um: 100 fF of wire over a span of about 175 um. The driver is
the largest xor2, so only a buffer helps. ``repair_design`` on round 4's
database, run alone with no margin and ``-verbose``, found the violation,
counted the net as repaired and changed nothing. The likely cause is that
it buffers on a Steiner tree of the pins, on which the net is short; this
was not traced in the resizer. Setting the
parasitics source to placement before it (commit 8377b24) changed
nothing either (RSZ-0075 on other u_fine drivers, the same three misses),
and it was dropped.

Fix (commit 19cb367): after ``repair_design``, each ECO round reads the
slew and capacitance violators on its extraction and puts a ``buf_8``
after the driver of each net that is still over a limit
(``buffer_slow_drivers`` in ``flow/eco_repair.tcl``). ``insert_buffer``
crashed in naming the new cell until it was given ``-buffer_name`` and
``-net_name``. Round 5 with the fix, on round 4's database, 6 threads:

.. code-block:: text

   eco: before repair: 3 slew and 0 capacitance misses, setup WNS 0.146 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
   eco: buffer after u_fine.product\[3\]\[3\]_sky130_fd_sc_hd__xor3_1_A_kit_sum_b/X on u_fine.product\[3\]\[3\]_sky130_fd_sc_hd__xor3_1_A_X
   eco: 1 nets over their slew or capacitance limit buffered at their driver
   eco: 4 new or changed cells, 52433 unchanged cells locked of 102112
   eco: 12 nets to route of 48640
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.300 ns TNS 0.000 ns, hold WNS 0.050 ns TNS 0.000 ns
   eco: done at 7.1 min

This round's result was not finished into a final database or judged by
the sign-off command. The trial's ECO was started again from the swap
round with the fix (signoff-09).
