compact-eco-03: the ECO with spare buffers on long nets, through make
======================================================================

What it was for
---------------

``make compact-eco`` at e60bb28 (c1b549d's ECO: spare ``buf_4`` and
``mux2_2`` cells on long new nets, an antenna net left over reported, not
fatal) on compact-15's final database, 4 threads, 17:37 to 18:00 UTC, then
``signoff run signoff/mcor_compact_eco.toml --only
antenna,electrical,equiv,slack,frozen`` and two own checks. Not a full
sign-off.

Results
-------

.. code-block:: text

   eco_compact: 34 spare cells used, 62 nets to route
   scan_link_buffers u_result.sequence_number[0] in {spare24_buf_4_0 spare22_mux2_2_0 spare21_buf_4_0} out {spare08_buf_4_0 spare22_buf_4_0 spare23_buf_4 ...}
   scan_link_buffers u_result.sequence_number[1] in {} out {spare03_buf_4_0}
   eco_compact: eco_scan_in0_1 over the antenna rule at spare22_mux2_2_0/A0 (1.21 times), spare diode spare22_diode_2_0 joined, 13.9 um away
   eco_compact: 1 antenna nets, 0 detailed route violations
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed            (setup +0.023 ns, hold +0.022 ns)
         fail slew/func/ss_100C_1v60: 1 pins over; worst clock_branch_59/A 1.495 ns   (compact-15's own miss)
         fail nets: 1 nets break an antenna rule: eco_scan_in0_1 on met3 at spare22_mux2_2_0/A0 (ratio 3686.44, at most 3130.28)
         fail layer/li1: 60 changes
   check_base_layers: 211 of 222 li1 landings within the cells' li1
   scan_shift: PASS all 8 chains

The spare buffers took the new flops' capacitance and slew misses of
compact-eco-02 away: only the base's clock pin stays over the slew limit.
The buffered chain 2 link leaves one net over the met3 side-area antenna
rule although a spare diode 13.9 um away was joined. With more new nets,
11 of the 222 added or removed mcon via landings stand outside the cells'
li1 (compact-eco-02: 4 of 178), so the li1 drawing changes in more places.
