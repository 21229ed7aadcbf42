compact-08: the route gate passed with a balanced tree and a looser wire cap
===========================================================================

Trials after compact-07 in scratch checkouts, each from the stage that its
change touches, all from compact-07's timing-driven placement (two timing
passes of global placement, eight root buffers, clock loads kept on their
side of the macros). Clock trials ran the tree stage at 4 threads, route
trials the route stage at 6 (8 for trial b). Figures are at the slow corner
on the scaled rules, clock figures on the placement estimate unless named.
The settings that trial d used went into commit 3a9bcfe.

The global route after the repair
---------------------------------

compact-07 stopped in the incremental global route that follows the repair
at global route, after 40 minutes. OpenROAD's incremental global route is a
known slow spot after large repairs (it can take thousands of iterations,
OpenROAD issue "Speed up global route"), and that repair had inserted 1,274
buffers in 913 nets, 900 of them for wires over ``route_max_wire_length``
(500 um).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - a
     - full global route after the repair instead of the incremental one
     - 100 extra iterations, then 152 overflows (met2 47, met3 50, met4 53),
       stopped with GRT-0116
   * - b
     - placement repair buffers wires over 500 um, and no root buffer
       drives more than two loads
     - placement repair 1,018 buffers, +0.12 ns; the first global route
       now overflowed by 119, in the gcells over the pin edges of the fine
       block's macros (y = 1,139 um above G0 and G1, y = 490 um above G2),
       on SRAM pin nets and the added root nets
   * - c
     - 1,000 um wire cap at global route, full global route after repair
     - 355 buffers in 298 nets for slew, capacitance and 225 long wires; no
       overflow; setup +0.107 ns, hold -0.679 ns; stopped to free the cores
   * - d
     - 1,000 um wire cap at global route, incremental global route
     - the same repair; the incremental route finished in under a minute;
       setup +0.157 ns, TNS 0, hold -0.115 ns: the route gate passed and
       detailed routing started

.. code-block:: text

   trial d, flow/route.tcl at global route
   route: before repair at global route   worst slack max -0.42, min -0.19
   [INFO RSZ-0038] Inserted 355 buffers in 298 nets.
   route: global route setup WNS 0.157 ns, TNS 0.000 ns, hold WNS -0.115 ns

The repair at global route keeps its slew and capacitance margins (25%) on
the global routes' parasitics; only the cap on wire length moved, for the
derivative alone (``route_max_wire_length`` in
``flow/settings_backend_compact.tcl``). The released blocks keep 500 um.
Trial c's hold figure shows why the full reroute was not kept: it moves the
clock nets' routes after the hold repair.

The clock tree
--------------

The tree of compact-07 clocked its sinks from 1.84 to 3.10 ns at placement.
The latest registers (``u_peak.centre``, ``u_peak.right`` behind
``u_peak.u_window_gate``) were clocked through a root buffer that drove five
branch buffers up to 1.5 mm away:

.. code-block:: text

   clock_root                     clkbuf_16 at (893, 18)    out 0.844 ns, edge 0.794 ns, 5 loads
   clock_branch_split_10          clkbuf_16 at (208, 717)   out 1.933 ns
   clkbuf_5_14__f_clock_root_net  clkbuf_16 at (674, 1276)  out 2.627 ns
   u_peak.u_window_gate.u_cell_761 sdlclkp_4 at (636, 1276) out 3.098 ns

.. list-table:: Tree trials at placement (clk_core sinks, ns)
   :header-rows: 1

   * - Tree
     - Before balancing
     - After balancing to 0.4 ns
     - Delay cells
   * - compact-07's tree
     - 1.841 to 3.099
     - 2.695 to 3.099
     - 1,429
   * - repeaters every 600 um on clock wires longer than that
     - 2.053 to 3.465
     - 3.063 to 3.465
     - 1,838
   * - repeaters every 900 um
     - 1.852 to 3.080
     - 2.676 to 3.080
     - 1,127
   * - at most two loads for each root buffer (trial b)
     - 2.247 to 3.102
     - 2.697 to 3.102
     - 961

Repeaters add a buffer's delay (about 0.26 ns at the slow corner) for less
wire delay than that, and more root buffers load the pin's net and make
every sink later; neither was kept. Twelve or sixteen root buffers gave the
same tree as eight, because the builder's first level has four buffers. What
was kept is the balance: where a level sets ``clock_skew_target``, each
driver of clk_core sinks whose earliest sink is more than the target ahead
of the tree's latest sink gets a delay cell in front of its clock input
(``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s25_2`` or
``clkdlybuf4s50_2``), chosen so that its latest sink stays 50 ps before the
tree's latest, in up to four passes. The released blocks do not set it.

The latest sink stays at 3.10 ns at placement, 0.10 ns under the insertion
limit of 3.2 ns: the tree is balanced up to its slowest branch, not made
faster. A faster trunk for the far north-east and north-west registers,
which would give the insertion limit more room, was not tried.

A scratch dump of trial d's tree on a fresh global route of its database
(the global route rerun in the dump session, not the route stage's own)
read sinks from 2.62 to 6.27 ns, with 3.76 ns on one root net
(``clock_root_3`` to ``clock_branch_63``, 1.9 mm). The route stage's own
timing on its global routes (setup +0.157 ns, hold -0.115 ns) does not show
such a skew, so the reading was not taken as the tree's; the routed
database's extraction decides (the release run).

Stops found on the way to the routed database
---------------------------------------------

- Floorplan check: with the timing passes, global placement left
  ``u_fine.gray_capture[237]`` (which captures ``u_gray3.dout1[13]``) 3.8 um
  inside the channel between G2 and G3, and the check failed on "1 flops
  inside". Making the floorplan's soft blockages hard during global
  placement gave the same placement to the last digit of its wire length
  (the placer already keeps density out of soft ones, to the size of its
  bins), so that change was dropped. Global placement now moves any flop
  left in a keep-out to the nearest point outside it that is clear of the
  macros and their halos (commit 0fd698d); on rebuild-01's placement of the
  released block it moves nothing.
- Trial d's detailed route converged to no violation in 22 minutes at 6
  threads (30,267 violations after the first pass), and 181 nets were over
  the antenna rule. The first antenna round inserted 1,507 diodes, two of
  them against a tie cell's padding, and the stage stopped on
  ``check_placement`` (DPL-0033). The diodes of the first two rounds are now
  legalized with every routed cell locked (commit 647ad1b).
- ``make signoff`` ran two sub-makes of the compact flow side by side in
  one folder, because ``handoff-compact`` named ``compact-views`` and
  ``compact-final`` as two prerequisites, and the frozen block waited for a
  job slot meanwhile. The first release attempt had been stopped for the
  floorplan finding above, the second was stopped for this; the compact
  flow is now one sub-make (commit 647ad1b).
