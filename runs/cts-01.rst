cts-01: clk_core tree against the insertion limit
=================================================

The tree was built on the 24-lane placement (place-09, before scan
stitching) and checked with ``make check-clock-tree`` at the slow corner
with the 5% derates and placement parasitics. The specification's limits
are 3.2 ns of insertion to every flop and SRAM clock pin and 0.6 ns of
skew. No build met them. The last one (E below) is the one that was
routed.

The first build used the tree builder with clkbuf_8 and clkbuf_16, leaf
clusters of 20 flops within 60 um and buffers every 400 um. It failed in
three ways, all visible in the clock path of a late flop.

.. code-block:: text

     2    0.21    0.89    0.67    0.67 ^ clk_core (in)
     1    0.02    0.09    0.56    1.22 ^ delaybuf_51_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     ...  six more delay buffers of 0.25 ns each ...
     1    0.01    0.06    0.22    2.98 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
    19    0.06    0.12    0.48    5.56 ^ clkbuf_leaf_61_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)

The root buffer stood at the sinks' centre, so the pin drove 1.4 mm of
wire (0.67 ns, 0.89 ns slew). The builder gave the SRAM clock pins and
the clock gates a tree of their own with long unbuffered wires (macros up
to 7.1 ns), then balanced the register tree against it with chains of
delay buffers.

The fixes, in the order in which they were tried:

#. A clkbuf_16 (``clock_root``) is placed at the pin, and the SRAM clock
   pins are held off the clock while the tree is built.
#. Leaf clusters grow to 30 flops within 100 um, which removes one level.
   40 flops within 120 um was no better.
#. The delay chains are taken out after the build.
#. Every clock gate is fed from the input of its leaf buffer, one level
   up, and the gates are upsized to sdlclkp_4.
#. Each SRAM clock pin gets its own clkbuf_16 beside the nearest leaf of
   the free register tree, fed from that leaf's input. When the buffers
   stood at the SRAM pins instead, their wire of up to 1.4 mm on the leaf
   input nets added 0.5 ns to every leaf behind them.

.. list-table::
   :header-rows: 1

   * - Build
     - Registers (ns)
     - SRAM pins (ns)
     - Skew (ns)
     - Setup WNS after repair (ns)
   * - first build (48 lanes)
     - 3.52 to 5.57
     - 3.61 to 7.09
     - 3.57
     - -1.80
   * - root at pin, SRAMs held off
     - 3.27 to 4.05
     - 2.54 to 4.15
     - 1.61
     - 0.10
   * - without delay balancing (``-no_insertion_delay``)
     - 2.30 to 4.90
     - 2.58 to 3.19
     - 2.60
     - 0.03
   * - delay chains removed, clusters of 30
     - 2.57 to 3.67
     - 2.05 to 3.67
     - 1.62
     - -0.27
   * - gates one level up, SRAM buffers at the pins (D)
     - 2.53 to 3.78
     - 2.79 to 3.80
     - 1.27
     - -0.27
   * - SRAM buffers at the leaves, sdlclkp_4 (E)
     - 2.49 to 3.40
     - 2.80 to 3.41
     - 0.91
     - 0.10

Build E fails the insertion limit at 2,130 of 7,912 clk_core pins (worst
``u_gray1.u_macro/clk1``, 3.41 ns) and the skew limit by 0.31 ns. At the
fast corner its insertion is 1.49 ns and its skew 0.51 ns. Both modes
give the same figures, since shift only changes the case analysis on the
gates' enables.

The late pins are the peak row buffer (1,056 flops behind
``u_peak.u_row_gate``), the lane scores behind ``u_coarse.u_lane_gate``
and the select multiplier. The early ones are the sixteen sign-pair
branches of the parser (1,024 flops at 2.4 to 2.5 ns), which the move of
every gate by one level made too early. A scratch trial in which only the
gates of more than 150 flops were moved gave registers at 2.55 to 3.35 ns,
SRAM pins at 2.83 to 3.40 ns and 0.85 ns of skew, with the same slack. It
came after the routing run had started and is not in the flow. The
remaining steps are to move only the large gates, to balance the small
gated branches by level, and to give the trunk to the lane
array and the fine block its own buffers, so that the tree is not five
levels of 0.4 ns each at the slow corner.

After routing, the same check on extracted parasitics gives 2.05 ns of
insertion and 0.59 ns of skew at the slow corner (route-01), which passes.
The placement estimate and the extraction differ by 1.4 ns on this tree,
and the cause was not found. Until the sign-off parasitics confirm the
routed figure, treat the limit as met by 8 ps of skew at best.
