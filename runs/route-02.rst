route-02: constant nets and scan_mode repaired at placement
===========================================================

.. image:: route-02.png

signoff-04 left three constant nets as its worst slew items, because no
repair touches a constant net: ``fine_t_addr1[0]`` (a tie cell through a
buffer that synthesis left at the fine block's boundary, 3.47 ns with 56
antenna diodes), ``u_fine.abort`` and the ``scan_mode`` input, which func
holds by case analysis so that ``buffer_ports`` skipped it.
``flow/place_repair.tcl`` now removes the buffers behind tie cells (21,
keeping the 8 at the tied scan outputs, which the stitch hangs on the
chains) before ``repair_tie_fanout`` gives each load its own tie cell, and
frees ``scan_mode`` from case analysis during repair as it already did for
``scan_en``.

The run rebuilt the working build from placement repair to the final GDS
with the committed flow and the default threads, and then ran
``signoff run --only antenna,electrical,slack,clocks,routing``. It is not a
clean checkout and not a full sign-off: function, equivalence, crossings,
power, IR drop, DRC and LVS were not rerun on this layout.

.. code-block:: text

   route: global route setup WNS -0.003 ns, TNS -0.003 ns, hold WNS 0.051 ns
   route: 2 antenna nets, 0 detailed route violations
   fail slew/func/ss_100C_1v60: 63 pins over; worst u_sign0.u_macro/addr0[3] 1.397 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_record.u_macro/dout1[1] 30.54 fF (at most 27.56)
   fail nets: 2 nets break an antenna rule: u_select.sum_t2_q[25] on met3 ... (ratio 701.63, at most 400.00), net2147 on met1 ...
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04
     - route-02
   * - slew misses, ss_100C_1v60
     - 110 (worst 3.47 ns, constant net)
     - 63 (worst 1.397 ns)
   * - slew misses, tt_025C_1v80 and ff_n40C_1v95
     - 80 each
     - 0
   * - capacitance misses
     - 1 at every corner
     - 1 at ss and tt (``u_record.u_macro/dout1[1]``)
   * - antenna nets
     - 1
     - 2
   * - setup WNS at global route (ns)
     - -0.061
     - -0.003
   * - setup, hold at sign-off (ns)
     - +0.189, +0.025
     - +0.189, +0.030
   * - router violations
     - 0
     - 0

The slew items left are real SRAM address and control nets and capture
muxes at 1.0 to 1.4 ns at the slow corner, which the global route estimate
read under the 25% margin. The antenna rounds after detailed routing went
from 13 nets to 8, 3 and 2, and two nets remain.

The own clock tree check on this layout gives clk_core insertion up to
2.982 ns at the slow corner, within 3.2 ns, and a clock-pin slew of 149 ps
at the typical corner, within 150 ps, but a skew of 0.637 ns, over the
0.6 ns limit (``u_fine.template_block[17]`` against ``u_sign2.u_macro/clk1``).
The tree step built the same tree as in signoff-04 (latest leaf 3.072 ns on
placement), so the routed wire alone moved the skew by 39 ps. The tree has
no margin for such changes. The scan shift simulation on this netlist
passed on all eight chains.
