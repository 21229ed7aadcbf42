signoff-20: the four levels at 208962a
======================================

.. image:: signoff-20.png

``make signoff`` ran at commit 208962a in a fresh clone with an empty
``build`` folder and the locked files beside it (default threads: 8 for
the released block's back end, 6 for the derivative's, 6 sign-off jobs),
from 21:26 UTC on 28 December to 00:44 UTC on 29 December: the frozen
block to GDS with its sign-off and own checks, the kit update ECO to the
updated block, the compact derivative from synthesis and its metal-only
sequence number ECO, each with ``--record``. It is the first run of the
four levels from one commit with the repaired RTL, and the first layout
run of 830eafc (each clock gate copy at the centre of its registers) and
e30db13 (post-route skew window 0.4 ns for the frozen and updated blocks).
The picture is the frozen block's routed GDS; ``signoff-20-eco.png`` and
``signoff-20-compact.png`` are the updated block and the derivative.

Result of ``make signoff``:

.. code-block:: text

   make signoff: failed: check-sram-pins check-eco-sram-pins signoff-compact signoff-compact-eco compact-eco-check-base-layers

Frozen block
------------

.. code-block:: text

   cts: balance pass 3, clk_core sinks from 2.397 to 2.805 ns
   cts: 261 delay cells balance the clk_core tree
   route: global route setup WNS 0.137 ns, TNS 0.000 ns, hold WNS 0.056 ns
   route: antenna round 4, 0 nets over the rule
   post_route: before: clk_core registers from 2.216 to 2.675 ns
   post_route: after: clk_core registers from 2.259 to 2.675 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.315 ns TNS 0.000 ns, hold WNS 0.014 ns TNS 0.000 ns
   SIGNOFF PASS mcor: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   port_skew/func/ss_100C_1v60/clk_core 0.19987 ns (at most 0.5); clk_fab 0.40031 ns (at most 0.6)
   slew/func/tt_025C_1v80 104.06 ps (at most 150)
   clock_tree_check (own margins 2.9 and 0.45 ns): insertion 2.675 ns, skew 0.415 ns: pass
   clock_tree_check (scaled rules): insertion 2.748 ns, skew 0.447 ns: pass
   input pins whose driver is over 40 um away: 1
   u_gray2.u_macro/din0[24]  0.075 ns  14.768 fF  from wire3904 (sky130_fd_sc_hd__buf_16, 68 um)
   signoff-frozen: failed: check-sram-pins

The skew window of e30db13 brought the own margin check in (0.415 ns
against 0.45; 0.462 ns in signoff-19). Setup +0.315 ns and hold +0.014 ns
at sign-off (signoff-19: +0.406, +0.035), power 139.9 mW, IR drop 0.50%.

The own SRAM pin check fails on one pin: ``wire3904``, a buf_16 that the
route stage's repair at global route put on the net of
``u_gray2.u_macro/din0[24]``, drives the pin from 68 um (the rule is a
driver within 40 um of its macro). The pin is far within the slew and
load margins. The buffer is in ``route/groute.odb`` and not in
``cts/cts.odb``. The frozen block releases its SRAM pin nets before that
repair (``route_hold_sram_pin_nets`` 0), while the derivative has held
them since compact-15 met the same buffering (a buf_16 156 um from
``u_gray2``'s ``din0[29]``). Signoff-19 (286a1d6) had no such pin; the
only flow change before the route stage since then is 830eafc's tree
stage, so the difference is taken to come from there, not traced further.

Updated block
-------------

.. code-block:: text

   eco_kit: 169 sky130_fd_sc_hd__xor3_1 replaced
   eco_kit: 309 sky130_fd_sc_hd__xnor3_1 replaced
   eco_kit: 19 sky130_fd_sc_hd__xor3_2 replaced
   eco_kit: 10 sky130_fd_sc_hd__xnor3_2 replaced
   eco: after routing: 34 slew and 0 capacitance misses, setup WNS -0.464 ns TNS -0.948 ns, hold WNS 0.049 ns TNS 0.000 ns
   eco-kit: round 1 left misses, repair round 2
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.113 ns TNS 0.000 ns, hold WNS 0.051 ns TNS 0.000 ns
   SIGNOFF PASS mcor_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   port_skew/func/ss_100C_1v60/clk_core 0.20791 ns; clk_fab 0.40472 ns
   slew/func/tt_025C_1v80 118.14 ps
   eco_cell_check: 51241 kept, 79 resized in place, 66 moved, 507 removed, 1081 added
   eco_cell_check: 98.74% of the frozen instances kept (at least 85.0%)
   clock_tree_check (scaled rules, limits 3.2 and 0.6 ns): registers 2.299 to 2.754 ns, skew 0.455 ns: pass
   signoff-eco: failed: check-eco-sram-pins

The ECO closed in its second round, as in release 1.2 (setup +0.113 ns
against +0.062 ns there, hold +0.051 ns, power 141.4 mW, IR drop 0.51%).
The only own miss is the frozen block's pin, kept by the ECO
(``u_gray2.u_macro/din0[24]``, 0.082 ns, 18.8 fF, 68 um).

Compact derivative
------------------

.. code-block:: text

   cts: balance pass 3, clk_core sinks from 2.451 to 2.855 ns
   cts: 616 delay cells balance the clk_core tree
   route: global route setup WNS 0.095 ns, TNS 0.000 ns, hold WNS 0.054 ns
   post_route: before: clk_core registers from 2.340 to 2.969 ns
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.401 ns TNS 0.000 ns, hold WNS 0.028 ns TNS 0.000 ns
   FAIL  clocks       16 of 18 items passed, 306 s
           fail pending/slew/func/tt_025C_1v80: nothing fails under the pending row mcor_compact:clocks:slew/func/tt_025C_1v80: remove the row
           fail pending/slew/shift/tt_025C_1v80: nothing fails under the pending row mcor_compact:clocks:slew/shift/tt_025C_1v80: remove the row
   SIGNOFF FAIL mcor_compact (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record
   slew/func/tt_025C_1v80 132.87 ps (at most 150), u_peak.row_buffer[11][18]$_DFF_P_/CLK; 0 of 8578 pins over
   port_skew/func/ss_100C_1v60/clk_core 0.22517 ns; clk_fab 0.54615 ns
   clock_tree_check: registers 2.422 to 2.969 ns, macros 2.523 to 2.857 ns, skew 0.547 ns, clock pin slew 0.220 ns (ss): pass
   check_floorplan: 178 passed, 0 failed
   signoff-compact: failed: signoff-compact

830eafc closed the derivative's clock slew miss (132.9 ps against 162.7 ps
at 23 pins in signoff-18): every failed item is a pending row under which
nothing fails any more. Every own check passed. Setup +0.401 ns, hold
+0.028 ns, power 143.7 mW, IR drop 0.49%.

Sequence number ECO
-------------------

.. code-block:: text

   eco_clock_predict: leaf clock_split_231_net
   slow    new sink spare03_sdfrtp_1_0/CLK predicted 2.805 ns, measured 2.808 ns
   hold at fast on the leaf's sinks: 0.171 ns before, 0.160 ns predicted, 0.160 ns measured
   OPEN  frozen       9 of 10 items passed, 227 s
           fail layer/li1: 57 changes: clock_split_231_net (L1M1_PR_MR new at 243.57 1184.73), eco_00 (L1M1_PR_MR new at 259.67 1189.83), ... [open: tool: ...]
   FAIL  clocks       16 of 18 items passed, 392 s
           (the derivative's two stale rows)
   SIGNOFF FAIL mcor_compact_eco (not signed off): 28 passed; failed: clocks; open: frozen; not applicable: rebuilt, levels, faults, record
   check_base_layers: 235 of 251 li1 landings within the cells' li1
   check_floorplan: 179 passed, 0 failed
   signoff-compact-eco: failed: signoff-compact-eco  compact-eco-check-base-layers

The li1 ``tool:`` row was tried again with signoff 1.6d: the command still
counts every added mcon via as an li1 change (57 nets). The own base layer
check still fails, 16 of 251 landings outside the cells' li1 (12 of 239 in
signoff-18). Every other own check passed.

Release runs
------------

With 9773a08's configuration on this build (a clone of 9773a08 with
signoff-20's ``build`` folder; no build input differs from 208962a),
``signoff run --release`` ran on the four levels side by side at three
jobs each from 00:45 UTC:

.. code-block:: text

   SIGNOFF PASS mcor_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL mcor_compact_eco (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   ERROR routing      5 of 6 items passed, 508 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 333 STEP 6614 ;; see build/release/mcor/routing/tile46.log
   SIGNOFF FAIL mcor (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL mcor_compact (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

The kernel log shows the cause of the two routing errors:

.. code-block:: text

   Out of memory: Killed process 9732 (openroad.bin) total-vm:8838248kB, anon-rss:8523236kB
   Out of memory: Killed process 9877 (openroad.bin) total-vm:8975336kB, anon-rss:8578732kB

Twelve jobs of the routing check at about 8.5 GB each do not fit in the
machine's 47 GB. ``mcor_compact_eco`` fails the release bars only on its
open ``tool:`` row (``layer/li1``), since ``--release`` lets no item stay
open. The frozen block and the derivative were run again one after the
other at six jobs:

.. code-block:: text

   SIGNOFF PASS mcor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mcor_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The frozen block, the updated block and the compact derivative pass the
release bars: release 1.3 at 9773a08. ``signoff run`` of ``mcor_compact_eco``
without ``--release`` on the same build and configuration (02:26 to 02:51
UTC, six jobs):

.. code-block:: text

   OPEN  frozen       9 of 10 items passed, 221 s
   SIGNOFF OPEN mcor_compact_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults

What followed
-------------

9773a08 removes the four stale clock slew rows and the frozen block's
margin row, adds own rows for the SRAM pin miss of the frozen and updated
blocks, and commits the figures of the four ``--record`` runs into
``runs/signoff.csv``; no build input changed. The release runs on this
build follow in the Releases section.
