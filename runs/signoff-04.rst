signoff-04: full sign-off from a clean checkout with the new clock tree
=======================================================================

.. image:: signoff-04.png

``make signoff`` ran in a fresh clone of commit 6c2b924 with an empty
build folder and the default threads (4 for synthesis and placement, 8 for
the back end and the sign-off command). It rebuilt the block to the GDS in
47 minutes, ran the sign-off command in 29 minutes (DRC took most of it),
and then the own checks. The picture is the routed GDS (met2 orange, met3
green, met4 red, met5 purple, drawn by ``scripts/layout_picture.py``).

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net3135 on met1 at u_fine.gray_capture[69]$_DFF_P_/D (ratio 445.40, at most 400.00)
   FAIL  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 110 pins over; worst u_template1.u_macro/addr1[0] 3.472 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_template1.u_macro/dout0[20] 34.4 fF (at most 27.56)
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL mcor (not signed off): 26 passed; failed: antenna, electrical

Every other check passed: design, size, structure, bench, coverage,
mutants, gate-level simulation, equivalence with the synthesized netlist
and with the RTL, crossings, placement, macros, grid, routing, parasitics,
corners, slack, clocks, constraints, exceptions, power, IR drop, DRC, LVS
and the latency goal. The SRAMs are black boxes to DRC and LVS, and their
timing and power rest on the kit's typical view and the 5 mW estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (22e4f18)
     - signoff-04 (6c2b924)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +0.016
     - +0.189
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.034
     - +0.025
   * - clk_core mean arrival, ss_100C_1v60 (ns)
     - 3.205
     - 2.578
   * - port register skew (ns)
     - 0.571 on clk_core (over 0.5)
     - 0.518, worst of both clocks (passes)
   * - clock-pin slew at typical (ps)
     - 424.5 (3 pins over 150)
     - 145.9
   * - slew misses, ss_100C_1v60
     - 5,113
     - 110
   * - capacitance misses, ss_100C_1v60
     - 36
     - 1
   * - antenna nets
     - 60
     - 1
   * - crossings, sdc, rtl
     - fail
     - pass
   * - placed cells, utilization
     - 50,893, 46.3%
     - 53,345, 46.9%
   * - wire length (m)
     - 2.66
     - 2.72
   * - power, workload at tt_025C_1v80 (mW)
     - 131.5
     - 137.9 (SRAMs 85.5, clock 16.4)
   * - IR drop
     - 0.45%
     - 0.51% (9.2 mV)
   * - DRC, LVS
     - clean
     - clean

Global routing ended with no overflow (met1 17.7%, met2 18.0%, met3 14.2%,
met4 7.3% of the resources), and setup at global route was -0.061 ns
(TNS -0.097 ns) after the repair there. Detailed routing ended with 0
violations. Antenna repair inserted 2,971 diodes at global route, and the
three rounds after detailed routing took the count from 47 nets to 4, 1
and 1.

The worst setup path is in the fine block's product accumulator, from
``u_fine.product[1][2]`` through the xor3 and maj3 adder tree to
``u_fine.product_sum[0][17]`` (+0.189 ns at ss_100C_1v60, launched at
2.72 ns of clock insertion). The worst hold path is in the input FIFO,
from ``u_ingest.in_data[6]`` to ``u_ingest.g_word[0].word[6]`` on the
gated clk_fab branch (+0.025 ns at ff_n40C_1v95).

Remaining misses and their causes:

* Slew: the worst items are not real signals. ``fine_t_addr1[0]``, bit 0
  of the template macros' port-1 address, is a constant 1 from a tie cell
  through a buffer that synthesis left at the fine block's boundary. No
  repair touches a constant net, and antenna repair hung 56 diodes on its
  long route, so it reads 3.47 ns at the slow corner and 1.46 ns even at
  the fast one. ``u_fine.abort`` (a constant 0 through a buf_1) and the
  ``scan_mode`` input (held by case analysis, so ``buffer_ports`` skips it)
  are the same case. The real nets over the limit are a few dozen SRAM
  address and control pins and capture-mux pins at 1.0 to 1.29 ns at the
  slow corner.
* Capacitance: ``u_template1.u_macro/dout0[20]`` drives 34.4 fF against its
  27.56 fF limit.
* Antenna: one met1 net into ``u_fine.gray_capture[69]``, ratio 445 against
  400.

The fixes are to drive each constant load from its own tie cell (remove
the boundary buffers before ``repair_tie_fanout``), to buffer ``scan_mode``
with ``insert_buffer``, and to run a small repair round on the routed
database for the last real nets. The ECO stage of eco-01 does that round,
but its detailed route did not converge in two hours on a patch of
2,556 nets.

IR drop was analysed with the supplies fed at the block's met5 pins at the
ends of the met5 straps on the west and east edges (80 pin shapes for each
net), which is where the plan puts the feed points. The sign-off command
feeds a net over its block pins when no ``power.sources`` are given, so
none are listed.

Own checks
----------

.. code-block:: text

   check_floorplan: 154 passed, 0 failed
   clock_tree_check: build/clock/func_slow.txt: func at ss_100C_1v60, 7892 register and 20 macro clock pins
     insertion 2.938 ns at u_fine.gray_capture\[215\]$_DFF_P_/CLK
     earliest  2.339 ns at u_sign2.u_macro/clk1
     skew      0.598 ns
   FAIL build/clock/func_typical.txt: clock pin slew over 0.15 ns at 1 pins, worst 0.151 ns at u_gray1.u_macro/clk0
   scan_shift: FAIL chain 0 expected length 618, measured 616
   RESET X CHECK PASS
   make signoff: failed: signoff check-clock-tree check-scan-shift

The clock tree meets the insertion and skew limits at the slow corner
(fast corner 0.863 to 1.107 ns) and misses the clock-pin slew limit at one
SRAM clock pin by 1 ps. Sign-off's clock check reads 145.9 ps as its worst
clock-pin slew, so it does not count that pin.

The scan shift simulation read chain 0 two flops short. The simulation has
no delays, so on the final netlist a flop behind a deeper clock branch
took its neighbour's new value in the same edge. The check now drives
every chained flop's clock pin from its port and leaves shift timing to
sign-off's shift mode (hold +0.025 ns). Run by hand on this run's netlist,
it passed on all eight chains (618 and 7 x 1,127 to 1,128 flops), and with
the link into position 500 of chain 3 cut it failed on chain 3 alone, as
the self-test expects. The clock-pin slew miss stands in
``signoff/pending``.
