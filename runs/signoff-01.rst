signoff-01: first sign-off checks on the routed database
========================================================

``signoff run signoff/mcor.toml --only timing,placement,macros,grid,routing,antenna``
was run on the database and GDS of route-01 (24 lanes, unstitched
placement; flow files as committed in 1e4c45a, RTL of 89da760). Function, logic, power, IR
drop and the decks were not run. The run took about 4 minutes on 6 cores.

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 277 of 45194 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_leaf_0, ...
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 3952 pins over; worst u_template1.u_macro/addr1[0] 3.106 ns (at most 0.04)
           fail capacitance/func/ss_100C_1v60: 30 pins over; worst u_record.u_macro/dout1[26] 87.7 fF (at most 27.56)
   FAIL  slack        42 of 45 items passed
           fail hold/shift/ss_100C_1v60: -1.4052 ns (at least 0), u_ingest.write_gray[2]$_DFF_PN0_/Q to u_fifo_read.u_write_gray_sync.first_stage[2]$_DFF_PN0_/D
   PASS  corners      12 of 12 items passed
   PASS  placement    4 of 4 items passed
   FAIL  antenna      0 of 1 items passed
           fail nets: 57 nets break an antenna rule: fine_g_addr1[4] on met3 ..., fine_t_addr1[0] on met4 at u_template0.u_macro/addr1[0] ...
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 348.14 ps (at most 150), u_fine.pixel_square[1][58]$_DFF_P_/CLK; 4 of 8510 pins over
   PASS  sdc          21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL mcor (not signed off)

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, ss_100C_1v60
     - +0.159 ns
   * - hold slack, func, ff_n40C_1v95
     - +0.034 ns
   * - hold slack, shift, ss_100C_1v60
     - -1.405 ns
   * - clk_core mean arrival, ss_100C_1v60
     - 3.23 ns
   * - clock skew
     - 1.07 ns
   * - port register skew (clk_fab, clk_core)
     - 0.38 ns, 0.14 ns (limits 0.6, 0.5)
   * - router violations
     - 0
   * - wire length
     - 2.58 m
   * - utilization
     - 46.3%

Setup in functional mode holds at every corner with the sign-off
extraction. The misses have these causes and fixes:

* Parasitics: the 277 scan-enable buffer nets were named like their
  buffers by the scan replacement stage, and the sign-off extraction drops
  such a net. The stage now names them ``*_net`` (committed, not yet rerun;
  the scan stitch stage already renames them on its own output).
* Shift hold: the functional inputs of the FIFO synchronizers' first stages
  are crossings in shift too, and the shift SDC lacked their bounds. They
  are now bounded as in functional mode (committed, rerun as signoff-02).
* Electrical slew: most items are the SRAM address and mask pins, whose
  kit limit of 0.04 ns no cell meets. They are now listed as macro pins
  held to the SDC's 1.0 ns. The worst real one is ``addr1[0]`` of both
  template macros, driven by one buffer across the fine channel (3.1 ns).
* Electrical capacitance: the result macro's port-1 data pins drive up to
  88 fF, against the 28 fF that a dout pin can drive, because the readback
  capture registers are not placed beside the macro. The register placement
  (or a buffer at each pin) is still to be done.
* Antennas: no antenna repair ran after detailed routing (57 nets).
* Clocks: the tree's insertion delay (3.23 ns mean at the slow corner) and
  skew (1.07 ns) miss the requirement's 3.2 ns and 0.6 ns on the sign-off
  parasitics, although the flow's own extraction gave 2.05 ns and 0.59 ns
  (cts-01). Four fine-datapath clock pins have a 348 ps slew at the typical
  corner.

The run was made on the unstitched placement, so scan chains, gate-level
simulation, equivalence, crossings, power, IR drop, DRC and LVS remain
unchecked.

signoff-02: timing again after the constraint fixes
---------------------------------------------------

``signoff run signoff/mcor.toml --only timing`` on the same database, with
the shift SDC's crossing bounds and the SRAM macro-pin entries of commit
05e775f:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 3818 pins over; worst u_template1.u_macro/addr1[0] 3.106 ns (at most 1)
           fail slew/func/ff_n40C_1v95: 2 pins over; worst u_template1.u_macro/addr1[0] 1.273 ns (at most 1)
           note: 208 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        45 of 45 items passed
   FAIL  clocks       14 of 16 items passed
   figures: period_ns=12.82 setup_slack_ns=0.15857 hold_slack_ns=0.034027

Setup and hold now hold in both modes at all three corners (worst setup
+0.159 ns, func at ss_100C_1v60; worst hold +0.034 ns, func at
ff_n40C_1v95; shift hold +0.069 ns at ff_n40C_1v95). The slew misses that
remain are real: 3,818 pins over 1.0 ns at the slow corner with the
sign-off extraction, which repair at placement and after the tree did not
see with the flow's lighter wire model. They, the capacitance of the SRAM
outputs, the antennas and the clock tree limits are the next work.
