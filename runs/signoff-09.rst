signoff-09: trial of both blocks on signoff-08's routed database
================================================================

.. image:: signoff-09.png

This is a trial, not a clean run. ``make signoff`` ran at commit 8b1484b
in a fresh checkout whose build folder held signoff-08's results up to the
route stage (``route.odb`` and everything before it, with their content
stamps). Those stages' inputs were unchanged, so make reused them and
started at the post-route stage, which had changed. The run used the
default threads (8 for the back end) and was alone on the machine but for
the eco-05 and eco-06 trials.

The frozen block's half ran to the end. The updated block's half was
stopped twice and started again with ``make signoff-eco`` after a fix, so
the updated block was built by commit 19cb367's ECO scripts:

#. At 8b1484b the ECO converged on setup, but three pins of one detoured
   u_fine net stayed over the slew limit through rounds 2 to 4 (eco-06).
   It was stopped in round 5.
#. At 8377b24 (the parasitics source set to placement before
   ``repair_design``) it was stopped in the swap round, when the same
   trial on round 4's database showed that the change did not help.
#. At 19cb367 (a ``buf_8`` after the driver of each net that
   ``repair_design`` leaves over a limit) it ran to the end, below.

Frozen block
------------

The post-route stage now repairs on the extraction with a 10% slew and
capacitance margin and no hold margin (design review C13). It changed 7
cells and routed 25 nets, against 140 cells and 473 nets in signoff-08:

.. code-block:: text

   eco: attempt 1 stopped on 1 pins without access points (u_parser.g_sign_pair\[7\].u_gate.u_cell_413/CLK), running flow/post_route.tcl again in a fresh session
   post_route: clock_balance_0 at u_template0.u_macro/clk0, 0.057 ns before the first register
   post_route: clock_balance_1 at u_template1.u_macro/clk1, 0.029 ns before the first register
   post_route: 6 SRAM pin nets over 20.0 fF routed again
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   eco: 7 new or changed cells, 51807 unchanged cells locked of 101489
   eco: 25 nets to route of 48051
   eco: detailed route done at 6.2 min
   eco: antenna round 1, 1 nets over the rule: net1062
   eco: 0 antenna nets, 0 detailed route violations
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.175 ns TNS 0.000 ns, hold WNS 0.029 ns TNS 0.000 ns
   eco: done at 10.7 min

The stage took 14 minutes from start to ``post.odb`` at 8 threads, the
first attempt's 4 minutes up to DRT-1231 included (signoff-08: about 59
minutes).

.. code-block:: text

   SIGNOFF PASS mcor: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-frozen: failed: none

Every own check of the frozen block passed (floorplan, the clock tree
against its limits, its margins and the scaled rules, the SRAM pins, the
scan shift, the reset check, the FIFO proof, the kit update check, the
hand-off folder, and the selftest of each).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08
     - signoff-09
   * - setup, hold (ns)
     - +0.184, +0.037
     - +0.175, +0.029
   * - slew and capacitance misses
     - 0, 0
     - 0, 0
   * - worst SRAM input slew, worst dout load at ss
     - 0.344 ns, 22.00 fF
     - 0.344 ns, 22.00 fF
   * - clk_core insertion at ss (ns)
     - 2.210 to 2.617
     - 2.210 to 2.628
   * - clk_core skew at ss (ns), margin 0.45
     - 0.407
     - 0.418
   * - clock-pin slew at tt (ps), margin 140
     - 104
     - 104
   * - the same tree on the scaled rules: insertion, skew, slew
     - 2.762 ns, 0.498 ns, 110 ps
     - 2.775 ns, 0.510 ns, 110 ps
   * - DRC, LVS, antenna nets
     - clean, 0
     - clean, 0
   * - power, IR drop
     - 138.6 mW, 0.49%
     - 138.6 mW, 0.49% (8.75 mV)
   * - cell area
     - 590,772 um2
     - 590,270 um2

Setup and hold are 9 and 8 ps lower than in signoff-08, because the stage
no longer adds the 25% and 0.05 ns margins. The latest SRAM clock pin,
``u_gray2.u_macro/clk1`` at 2.628 ns, was already at that time before the
post-route stage, which does not buffer pins that arrive after the
registers.

Updated block
-------------

.. image:: signoff-09-eco.png

The third ECO start (``make signoff-eco`` at 19cb367, 8 threads) needed
the swap round and one repair round:

.. list-table:: ECO rounds, each judged on its own extraction with the scaled rules
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed
     - Stage time
     - Slew, capacitance misses
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - frozen database
     -
     -
     -
     - 0, 0
     - -0.079, -0.174 (estimate of the swap's nets)
     - +0.031
   * - 1, swap
     - 504 banned cells replaced, 1,190 new or changed cells
     - 2,786
     - 34.8 min
     - 47, 4
     - -0.768, -2.718
     - +0.038
   * - 2
     - 80 new or changed cells, one ``buf_8`` after the driver of
       ``u_fine.product[3][3]_sky130_fd_sc_hd__xor3_1_A_X``
     - 261
     - 13.5 min
     - 0, 0
     - +0.016, 0.000
     - +0.041

.. code-block:: text

   eco: buffer after u_fine.product\[3\]\[3\]_sky130_fd_sc_hd__xor3_1_A_kit_sum_b/X on u_fine.product\[3\]\[3\]_sky130_fd_sc_hd__xor3_1_A_X
   eco: after routing: 0 slew and 0 capacitance misses, setup WNS 0.016 ns TNS 0.000 ns, hold WNS 0.041 ns TNS 0.000 ns
   eco-kit: round 2 left no miss, no further round

The sign-off run that ``make signoff-eco`` made failed on two checks, each
on a row of ``signoff/pending`` that no longer had a miss under it:

.. code-block:: text

   FAIL  slack        45 of 46 items passed
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row mcor_eco:slack:setup/func/ss_100C_1v60: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row mcor_eco:record: remove the row
   SIGNOFF FAIL mcor_eco (not signed off): 28 passed; failed: slack, record; not applicable: lock, rebuilt, levels, faults

Every other check passed, DRC, LVS, equivalence with the frozen synthesized
netlist, frozen (ports, pins, pin order, outline, clock tree), electrical
and antennas among them, and so did every own check of the updated block:

.. code-block:: text

   eco_cell_check: 14 banned masters, 0 instances each: pass
   eco_cell_check: frozen database 377714 instances with fill and taps, 51924 without
   eco_cell_check: 51257 kept, 74 resized in place, 89 moved, 504 removed, 1120 added
   eco_cell_check: 98.72% of the frozen instances kept (at least 85.0%)
   clock_tree_check (3.2 ns, 0.6 ns, 150 ps): pass
   check-handoff: build/handoff/mcor_eco holds the 15 expected files and matches its manifest

The three pending rows were then removed in the trial's checkout (as in
the commit that lands this record), and the updated block's sign-off ran
again on the same build:

.. code-block:: text

   signoff run signoff/mcor_eco.toml --out build/signoff/mcor_eco_2 --record -j 8

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed, 1591 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcor_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures of this trial for both blocks (the
frozen rows from its ``make signoff``, the updated rows from this run).

.. list-table:: What the ECO changed, frozen block against the updated block
   :header-rows: 1

   * - Figure
     - Frozen (signoff-09)
     - Updated (signoff-09)
   * - banned instances
     - 504
     - 0
   * - instances kept in place, of 51,924 without fill and taps
     -
     - 51,257 (98.72%); 74 resized in place, 89 moved, 504 removed,
       1,120 added
   * - nets routed again
     -
     - 2,786 and 261
   * - setup, hold at sign-off (ns)
     - +0.175, +0.029 (kit's rules)
     - +0.016, +0.041 (scaled rules)
   * - clk_core insertion at ss (ns)
     - 2.210 to 2.628 (kit's rules), up to 2.775 (scaled)
     - 2.272 to 2.756 (scaled)
   * - clk_core skew at ss (ns)
     - 0.418 (kit's rules), 0.510 (scaled)
     - 0.484 (scaled)
   * - clock-pin slew at tt (ps)
     - 104 (kit's rules), 110 (scaled)
     - 111 (scaled)
   * - power, cell area
     - 138.6 mW, 590,270 um2
     - 140.1 mW, 589,520 um2

Release runs on the trial build
-------------------------------

With the commit that lands this record checked out in the trial's
checkout (same flow as 19cb367, no pending list, the trial's figures in
``runs/signoff.csv``), both configurations ran with ``--release`` side by
side on the same build, 6 jobs each:

.. code-block:: text

   signoff run signoff/mcor.toml --release --out build/signoff/mcor_release -j 6
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/mcor_eco.toml --release --out build/signoff/mcor_eco_release -j 6
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcor_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable outside the working checkout, where
``signoff lock`` passes (LOCK PASS). These runs judge the trial build, so
they do not make a release.

Weaknesses and what was not checked
-----------------------------------

- This is not a clean run: the stages up to routing came from signoff-08's
  build (same inputs, same content stamps), and the updated block's half
  was started three times. The release needs one ``make signoff`` from an
  empty build.
- The updated block's setup margin is 16 ps. Its rounds still read their
  estimate 0.2 to 0.4 ns better than their extraction (eco-05).
- The SRAM pin check and the scan shift simulation are not among the
  updated block's own checks and were not run on it.
- The SRAM input nets that stay long after the post-route stage routes
  them again (``u_gray2.u_macro/din0[1]`` 56.7 fF, ``din0[7]`` 45.2 fF,
  ``wmask0[1]`` 23.4 fF, ``u_template0.u_macro/addr1[0]`` 29.4 fF) were
  traced on signoff-08's final database: their drivers sit 15 to 22 um
  from the pins, and the global route enters the row of gcells along the
  macro's edge at one column (x 1,359 to 1,366 um for ``u_gray2``) and
  runs up to 130 um along it on met3. Their slew is within 0.8 ns
  (0.344 ns at most). ``u_template0.u_macro/dout1[29]`` still reads
  22.00 fF on its 22 fF target, on a guide that runs about 80 um east
  along the macro's edge and back.
- DRT-1231 at ``u_parser.g_sign_pair[7].u_gate.u_cell_413/CLK`` met the
  post-route stage's first attempt again (about 4 minutes lost).
