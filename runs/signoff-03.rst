signoff-03: first full sign-off from a clean checkout
=====================================================

``make signoff THREADS=6`` was started in a fresh clone of commit 22e4f18
with an empty build folder. It rebuilt everything from synthesis to the
GDS and the hand-off views in 48 minutes (synthesis 40,799 cells, the scan
chains stitched, clock tree, routing with 0 router violations, fill). The
first of the own checks, ``check-clock-tree``, then failed and stopped make
before the sign-off command, because the Makefile of that commit ran the
own checks first. ``signoff run signoff/mcor.toml --record -j 6`` and the
remaining own checks were then run by hand in the same checkout. The
sign-off command took 34 minutes, 29 of them in DRC.

.. code-block:: text

   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 5113 pins over; worst u_template1.u_macro/addr1[0] 2.951 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 36 pins over; worst u_peak.row_buffer[43][14]$_DFF_P_/Q 281.6 fF (at most 194.1)
   FAIL  crossings    2 of 3 items passed
           fail unlisted/func: 1756 crossings with no [[crossing]] entry
   FAIL  antenna      0 of 1 items passed
           fail nets: 60 nets break an antenna rule
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/ss_100C_1v60/clk_core: 0.57056 ns (at most 0.5), u_parser.g_sign_pair[14].pair_rows[46]$_DFF_P_/CLK at 2.635, mean 3.205
           fail slew/func/tt_025C_1v80: 424.51 ps (at most 150), u_fine.pixel_square[1][58]$_DFF_P_/CLK; 3 of 8510 pins over
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0]: [8, 8] ns ... (min at most 0, max at least 5.1)
   FAIL  rtl          5 of 6 items passed
           fail registers: 234 of 8554 registers' next states differ from the RTL: u_fine.pixel_square[1][0], ...
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL mcor (not signed off): 22 passed; failed: rtl, crossings, antenna, clocks, electrical, sdc

Design, size, structure, bench, coverage, mutants, gate-level simulation,
equivalence with the synthesized netlist, placement, macros, grid,
routing, parasitics, slack, exceptions, constraints, power, IR drop, DRC,
LVS and the latency goal passed. Of the own checks, the scan shift
simulation (8 chains, on the stitched netlist), the four-state reset check
and the floorplan check passed, and the clock tree check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss_100C_1v60
     - +0.016 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.034 ns
   * - clk_core mean arrival at ss_100C_1v60 (sign-off)
     - 3.205 ns
   * - clk_core insertion, own check on the tree's placement estimate
     - 2.49 to 3.41 ns, skew 0.91 ns
   * - placed cells, utilization
     - 50,893, 46.3%
   * - wire length
     - 2.66 m
   * - power (workload, typical corner)
     - 131.5 mW, of which the SRAMs 85.6 mW
   * - IR drop
     - 0.45% (8.1 mV)
   * - DRC, LVS
     - clean (the SRAMs are black boxes to both)

The misses have these causes and fixes:

* Crossings: func left ``scan_mode`` free, so the raw resets reached every
  register through the reset synchronizers' test bypass, and no crossing
  was listed. ``scan_mode`` is now held at 0 in func, and the FIFO, flush,
  reset and tready crossings are listed (f7270a6). ``--only crossings`` on
  this layout then passed 7 of 7.
* sdc: the scan ports had one delay for minimum and maximum. They now
  have a minimum of 0 (f7270a6).
* rtl: synthesis infers memories for the fine block's pixel products and
  squares and merges their words, so 234 registers change names. They are
  now listed under ``[[retimed]]``, and what they feed rests on the check's
  random runs.
* Electrical and antennas: nothing repairs slew and capacitance after the
  stitch or after routing, and no antenna repair follows detailed routing.
  A post-route repair stage on the sign-off extraction is the fix.
* Clocks: the tree misses the insertion and skew limits (see cts-01), and
  three fine-block clock pins have a slow leaf.

The own clock tree check judged the database after the tree, on placement
parasitics. It now reads the final database instead.
