compact-02: placement and trial clock tree of the compact derivative
====================================================================

``make compact-cts`` at commit ae56224 from an empty compact build: front
end at 4 threads, clock tree at 6. The layout picture is the placement.

.. image:: compact-02.png

Placement met the repair's margin (+0.21 ns after repair) and detailed
placement left -0.069 ns on one ``u_fine`` accumulator path, which the clock
tree stage repairs with 0.3 ns in hand. Hold at the fast corner +0.112 ns.
The global route estimate overflowed nowhere (met1 to met4 at 27% use in
all).

.. code-block:: text

   lanes          WNS    2.872  TNS      0.00  endpoints 2826
   peak           WNS    2.696  TNS      0.00  endpoints 4431
   fine           WNS   -0.069  TNS     -0.33  endpoints 6174
   select         WNS    2.118  TNS      0.00  endpoints 2670
   hold, fast     WNS    0.112  TNS      0.00

The first tree, built as in ``mcor``, read on placement with the kit
update's clock wire model (``make compact-check-clock-tree`` on
``cts.odb``):

.. code-block:: text

   insertion 3.010 ns at u_select.square_w[33]$_SDFF_PP0_/CLK
   earliest  2.053 ns at u_fine.pixel_sum[0][16]$_DFF_P_/CLK
   skew      0.957 ns
   clkbuf_3_0_0_clock_root_net  slew 0.785 ns, 17 loads over 758 um, 0.889 ns

The latest registers (``u_select`` in the south-west of the west column)
hung behind one first-level branch of 17 loads, whose driver stands in the
fine channel at the builder's branch point. The tree stage splits leaf nets
for their clock pins' slew but branch nets only by fanout. It now also
splits branch nets whose driver reads over ``clock_branch_slew`` (0.45 ns
for the derivative, off for ``mcor``), and five were split:

.. list-table::
   :header-rows: 1

   * - Estimate at the slow corner
     - First tree
     - Branch nets split for slew
   * - insertion, latest (ns)
     - 3.010
     - 2.837
   * - earliest (ns)
     - 2.053
     - 2.145
   * - skew (ns)
     - 0.957
     - 0.692
   * - setup after the tree's repair (ns)
     - -0.45
     - -0.19

The estimate overstates the spread: on ``mcor`` it read 0.95 ns for a tree
that routed at 0.42 ns after the post-route stage. The tree was kept for
routing (compact-03), where the insertion and skew are judged on the
extraction. The root buffers at the pin now carry the slowest nets (0.67 ns
edges over 1.1 to 1.3 mm), which was left as it is.
