compact-15: the derivative with spare cells, from an empty build
==================================================================

What it was for
---------------

The first build of the compact derivative with spare cells: ``make
signoff-compact`` from a fresh clone of 33d374d with an empty build and the
lock beside it (6 threads for the back end), 13:19 to 16:05 UTC. The
released blocks were not built.

Spare cells
-----------

Global placement came out as in signoff-15 (iteration 423, 507,358.9 um2),
so the spare cells are the only difference up to the tree:

.. code-block:: text

   spares: 43 clusters, 774 cells, 86 flops
   scan_stitch: 86 spare flops left out
   scan_stitch: chain 1 on clk_core, 1128 flops ... chain 7 on clk_core, 1127 flops

Detailed placement moved the spare cells by 2.9 um on average (worst
14 um). The spare rules of the floorplan check (run afterwards from
22541b5's scripts on this build's placement, since 33d374d's check had none)
passed: 43 complete clusters, every input tied and every output open, gates
dont_touch and flops free, none over a keep-out, the pocket or a pin strip,
farthest logic cell 222 um from a cluster, four clusters beside the result
unit's control and two beside each other group. The farthest cell in the
pin strips stands 644 um from a cluster (the strip south of the lower fine
row), which the rule reports and does not judge.

Results
-------

.. code-block:: text

   SIGNOFF FAIL mcor_compact (not signed off): 27 passed; failed: clocks, electrical
     fail slew/func/ss_100C_1v60: 1 pins over; worst clock_branch_59/A 1.495 ns (at most 1)
     fail port_skew/func/ss_100C_1v60/clk_core: 0.74229 ns (at most 0.5), u_result.r_din0[15]$_DFFE_PP_/CLK at 3.404
     fail slew/func/tt_025C_1v80: 163.29 ps (at most 150), u_parser.g_sign_pair[11].pair_rows[19]$_DFF_P_/CLK; 3 of 8510 pins over
   clock_tree_check: func at ss_100C_1v60 ... insertion 3.649 ns, skew 1.171 ns (1,284 pins over 3.2 ns)
   sram_pin_summary: FAIL 1 input pins over 27.56 fF   (u_gray2.u_macro/din0[29], 40.8 fF, from wire19304, a buf_16 156 um away)

DRC, LVS, antenna, equivalence, gate-level simulation, IR drop (with 144.6
mW), setup (+0.028 ns) and hold (+0.022 ns) passed, as did the own checks
of banned cells, scan shift and reset X.

Causes
------

The 1,284 late sinks hang on ``clock_root_split_3_net``, one ``clkbuf_16``
at the clock pin driving a branch buffer 1.85 mm north. Its routed wire
was 740 um on met1 and 993 um on met2 (signoff-15: 7 um and 4 um, the rest
on met3 and met4). A trial of the route stage's first steps on this build's
tree database dumped its guides after each step:

.. code-block:: text

   first clock_root_split_3_net:                 met3=800 met4=1414
   after_antenna clock_root_split_3_net:         met3=800 met4=1414
   after_repair_before_end clock_root_split_3_net: met3=800 met4=1414
   after_end_incremental clock_root_split_3_net: met1=766 met2=1083 met3=276 met4=248
   [INFO GRT-0009] rerouting 1472 nets.

None of the net's cells had moved. The incremental global route after the
repair routes again the nets that cross congested edges, one at a time, and
does not hold such a net to the clock layers. 4e75928 notes the guides of
every clock net that drives no register before the repair and gives them
back to any that comes out of the incremental route with over 100 um on
met1 and met2, where its cells did not move.

``u_gray2.u_macro/din0[29]`` lost its pin buffer's short net at the same
repair: the route stage releases the SRAM pin nets for antenna repair, and
the repair's 1,000 um wire length limit then put ``wire19304`` in front of
the pin. 7eba15e holds those nets again for the repair and releases them
for the antenna rounds.

Both fixes are set for the derivative alone. The trial of the route stage
with them, from this build's tree database, is compact-16.
