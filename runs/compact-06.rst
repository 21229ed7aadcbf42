compact-06: clock loads kept on their side of the macros
========================================================

The clock tree stage of the derivative now moves each load of a branch net
that lies beyond a macro from its driver (both L-shaped paths between them
cross a macro) to the nearest buffer of the same level on its own side
(``clock_region_loads`` in ``flow/settings_backend_compact.tcl``, off for
``mcor``). The trial ran from global placement in a scratch checkout at 4
threads with the settings of compact-04 (fine channel 230 um, wire-length
placement, branch split from 0.45 ns beside the driver). The stage moved
37 loads in a first test on another placement.

.. list-table:: clk_core at the slow corner, registers, global route estimate (ns)
   :header-rows: 1

   * - Tree
     - Earliest
     - 5% to 95%
     - Latest
   * - compact-05, builder's distance 500 um
     - 2.484
     - 2.534 to 3.192
     - 3.754
   * - compact-06, loads on their side
     - 1.973
     - 2.133 to 2.739
     - 2.825

The tail beyond 3.2 ns is gone and the global route now reads the tree as
the placement estimate does. The route stage still stopped at its gate:

.. code-block:: text

   cts: after repair   worst slack max -0.28
   route: before repair at global route   worst slack max -0.60, min -0.50
   route: global route setup WNS -1.167 ns, TNS -7.952 ns, hold WNS -0.324 ns

Its worst paths after the repair at global route start at
``u_gray0.u_macro/clk1`` on the falling edge (the half-cycle read of the
gray macros) and end at ``u_fine.gray_capture``. Their launch clock runs
through ``clock_root_3``, whose net reads 0.815 pF on the global route, and
its delay to the first-level buffer ``clkbuf_3_4_0`` reads 3.6 ns on the
falling edge, where the rising edge at the same pin reads under 2.9 ns in
the clock dump. That difference was not traced. The root nets from the pin
to the first-level buffers are the longest of the tree (up to 1.3 mm), and
the pin's four root buffers share eight first-level buffers unevenly once
branch copies hang on them (2 to 10 loads). A second trial split the root into eight
buffers, one for each first-level buffer (``clock_root_count`` 8):

.. code-block:: text

   registers 2.149 to 2.982 ns at global route (0.83 ns)
   cts: after repair   worst slack max -0.25
   route: global route setup WNS -0.724 ns, TNS -1.522 ns, hold WNS -0.176 ns

   u_fine.product[1][51] to u_fine.product_sum[0][17]   -0.548 ns
   launch clock 2.788 ns, capture clock 2.241 ns, data 12.1 ns

The worst path is again the ``product_sum`` register that wire-length
placement puts 700 um from its adder (compact-04), now 0.55 ns late on the
clock as well. Neither setting was kept. What follows is a tree built for
each region from the pin, balanced level by level, rather than a patch of
the builder's tree, together with timing-driven placement for the
``product_sum`` registers. It was not done in this session.
