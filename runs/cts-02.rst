cts-02: clk_core tree against the insertion limit with sign-off parasitics
==========================================================================

.. image:: cts-02.png

The picture shows the placed tree of this run: gate copies (blue), leaf
buffers (orange), clk_fab tree (green), trunk and branch buffers (red) and
SRAM clock pin buffers (purple), with the clk_core pin at the bottom edge.

Cause
-----

The tree of cts-01 (build E) passed the flow's own check after routing
(route-01: 1.46 to 2.05 ns, 0.59 ns of skew), but those figures had no wire
in them. ``scripts/clock_tree_dump.tcl`` ran ``extract_parasitics`` and then
timed the tree, and the timer never sees an extraction unless it is written
to a SPEF and read back. It gave 2.054 ns with the platform's rules and again
with the kit's, which is the delay with pin loads only. Once the extraction
is read back, the dump of ``build/route/final.odb`` reproduces sign-off's own
SPEF exactly:

.. code-block:: text

   clock_tree_check: build/ct/final_func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.858 ns at u_coarse.lanes\[7\].u_lane.score\[2\]$_DFF_P_/CLK
     earliest  2.739 ns at u_parser.g_sign_pair\[7\].pair_rows\[53\]$_DFF_P_/CLK
     skew      1.119 ns
     registers 2.739 to 3.858 ns, macros 3.175 to 3.732 ns
   FAIL build/ct/final_func_slow.txt: insertion 3.858 ns over 3.2 ns at 6693 pins, ...

The tree builder had put the 28 clk_core gates on a tree of their own, as if
they were macros, and built a subtree of two or three levels under each
gate. The lane scores went through seven stages (root 0.50 ns, builder's root
0.63, a branch with 17 gates and 0.35 pF 0.65, the gate 0.64, then three more
levels), while the parser's sign pairs came out 1.1 ns earlier.

Wire model
----------

The placement estimate was calibrated on the same routed tree against the
kit's max rules, pin by pin at the slow corner. ``flow/clock_rc.tcl`` holds
the result (0.186 fF and 0.54 ohm per micron of Steiner length), and the
tree step, its repair and the clock check all use it.

.. list-table::
   :header-rows: 1

   * - Parasitics on build E
     - Registers and macros (ns)
     - Error against extraction, mean (ns)
     - Standard deviation (ns)
   * - placement, platform met4 values
     - 2.490 to 3.407
     - -0.354
     - 0.068
   * - placement, ``flow/clock_rc.tcl``
     - 2.753 to 3.805
     - -0.002
     - 0.051
   * - global route, platform layer values
     - 2.692 to 3.736
     - -0.058
     - 0.047
   * - extraction, kit max rules (sign-off)
     - 2.739 to 3.858
     -
     -

The global-route estimate takes its resistance and capacitance by layer and
needed no change.

Fix
---

The tree is now built as one register tree, and every gate comes back as a
leaf driver:

#. The root buffer stays at the pin, and the SRAM clock pins are held off
   during the build, as in cts-01.
#. The 28 clk_core gates are taken out and their 3,945 registers hung on
   the root net, so the builder clusters all 7,892 registers alike.
#. The builder's own root buffer, 1.3 mm from the pin, is removed, and the
   root buffer drives the first branch level (eight buffers) itself. This
   saved one stage of 0.7 ns. Buffers are placed every 800 um, which took
   one more level out.
#. Where a leaf buffer drives registers of a gate, a copy of the gate
   (sdlclkp_4, GATE and SCE as on the original) takes each group of up to
   ten of them and is fed from the leaf buffer's input. The copy stands
   where the leaf buffer stood, and 62 leaf buffers left empty are removed.
   This gave 681 copies. Ten registers keep the clock pin slew at the
   typical corner within 150 ps, and thirteen did not (0.167 ns).
#. A branch net left with more than 16 loads is split by copies of its
   buffer (51), and registers that the builder left on a branch net get a
   leaf buffer of their own.
#. Each SRAM pin gets a clkbuf_16 beside its nearest free leaf. A pin more
   than 400 um away (ten of them) gets a second buffer at the pin, and the
   first is fed one level higher.
#. Branch buffers and near SRAM buffers whose leaves arrive more than
   0.3 ns before the latest are changed to clkbuf_8 (37 of 90). This cut
   the skew from 0.579 to 0.536 ns on placement and from 0.649 to 0.575 ns
   routed. A window of 0.2 ns changed 72 buffers and gained only 12 ps.
#. Delay chains are still removed, and the enable nets of the copies are
   buffered by ``repair_design`` ahead of the timing repair.

.. code-block:: text

   cts: 28 clk_core gates taken out, 3945 registers on the root net
   cts: 681 gate copies as leaf drivers, 62 leaf buffers removed
   cts: 51 branch buffers and 2 leaf buffers added
   cts: 37 of 90 branch and macro buffers slowed, latest leaf 3.073 ns
   [INFO RSZ-0034] Found 58 slew violations.
   [INFO RSZ-0038] Inserted 59 buffers in 55 nets.
   cts: after repair
   worst slack max 0.03
   worst slack min 0.05

The worst clock path now has five stages:

.. code-block:: text

     1    0.011    0.074    0.050    0.050 ^ clk_core (in)
     8    0.528    0.769    0.593    0.644 ^ clock_root/X (sky130_fd_sc_hd__clkbuf_16)
     9    0.226    0.359    1.194    1.838 ^ clkbuf_3_0_0_clock_root_net/X (sky130_fd_sc_hd__clkbuf_16)
    15    0.298    0.456    0.687    2.525 ^ clkbuf_5_2__f_clock_root_net/X (sky130_fd_sc_hd__clkbuf_16)
    30    0.122    0.210    0.541    3.066 ^ clkbuf_leaf_31_clock_root_net/X (sky130_fd_sc_hd__clkbuf_16)

Results
-------

Both builds start from the stitched placement. Build E is read from the
routed database of route-01 with the kit's rules. The new tree is read from
placement with ``flow/clock_rc.tcl``, and from a trial route of the same
database (``flow/route.tcl`` up to the first detailed route, 0 violations)
with the kit's rules. Insertion and skew are at the slow corner with the 5%
derates, and slew at the typical corner. Slack is after the repair of the
tree step, and for the routed column after the repair at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build E, routed
     - New tree, placement
     - New tree, routed
   * - Registers (ns)
     - 2.739 to 3.858
     - 2.544 to 3.070
     - 2.433 to 3.008
   * - SRAM clock pins (ns)
     - 3.175 to 3.732
     - 2.535 to 2.944
     - 2.433 to 3.000
   * - Skew (ns)
     - 1.119
     - 0.536
     - 0.575
   * - Worst clock pin slew, typical (ns)
     - 0.466
     - 0.148
     - 0.149
   * - Setup WNS (ns)
     - 0.01
     - 0.03
     - 0.064
   * - Hold WNS (ns)
     - 0.05
     - 0.05
     - 0.051

.. code-block:: text

   clock_tree_check: build/ct/route18/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 3.008 ns at u_fine.gray_capture\[120\]$_DFF_P_/CLK
     earliest  2.433 ns at u_sign2.u_macro/clk1
     skew      0.575 ns
   clock_tree_check: build/ct/route18/func_typical.txt: func at tt_025C_1v80, 7892 register and 20 macro clock pins
     clock pin slew 0.149 ns at u_gray1.u_macro/clk0
   clock_tree_check: pass

The routed tree meets all three limits, with 0.19 ns of insertion, 25 ps of
skew and 1 ps of slew to spare. On this tree the placement estimate read
80 ps late on average (standard deviation 55 ps) and the global-route
estimate 80 ps early (31 ps), so treat a placement figure within 0.1 ns of
a limit as unresolved. The fast corner reads
0.886 to 1.110 ns routed, and the shift mode gives the same figures as the
functional one on placement.

clk_fab reads 1.224 to 1.930 ns routed, against 1.234 to 1.745 ns on
route-01. It has no insertion or skew limit, and its clock pin slew at the
typical corner is 0.088 ns on placement.

What was not checked
--------------------

The trial route stopped before the antenna rounds, fill and the final
database, and sign-off has not been run on it. The ports' registers against
the mean clock arrival (sign-off's clocks check), hold at the fast corner on
extracted parasitics and the equivalence check with 681 gate copies in
place of 28 gates were not run. The margins above leave no room for the
12% more wire capacitance on met1 to met3 of the late kit update, so the
tree will have to be rebuilt or rebalanced under the new rules.
