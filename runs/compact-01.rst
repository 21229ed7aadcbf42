compact-01: first placement of the compact derivative
=====================================================

First run of the compact derivative (``make compact-place``, front end at 8
threads) on the outline and macro rows of the specification's compact
section, from synthesis on the updated kit to the placement report. The
checkout was the working tree of commit 1d979e9 before the synthesis change
below.

The floorplan check of the global placement passed apart from the
utilization setting, which was then set to the measured 62.6%: die 2,418.68 x
1,860.48 um (4,499,906 um2, 1.300), no flop in any keep-out, every macro 60 um
from its neighbours and the core edges on its pin sides. The global route
estimate of the placement overflowed nowhere (met1 to met4 at 30, 31, 24 and
15% use).

Timing missed by 2.0 ns after placement repair, all of it in ``u_fine``:

.. code-block:: text

   fine           WNS   -1.999  TNS    -15.40  endpoints 6174
   Startpoint: u_fine.product[3][32]$_DFF_P_
   Endpoint: u_fine.product_sum[0][37]$_DFF_P_
   ... product_sum[0][23] ... maj3_4  0.777 ns
   ... product_sum[0][24] ... maj3_4  0.732 ns
   ... (14 maj3 stages from bit 23 to bit 37)
                                     -1.999   slack (VIOLATED)

Synthesis without the full adders and three-input XOR cells took the final
adder of each eight-product sum to a ripple of ``maj3`` cells. The released
block's netlist maps the same adder to two-bit carry steps of ``nor2``,
``and3`` and ``a21oi`` cells at about 0.55 ns a step, and meets the period.
Placement cannot restructure it and repair had already sized every stage
up.

Two trials from the same checkout:

.. list-table::
   :header-rows: 1

   * - Mapping of ``u_fine``
     - Cells
     - WNS after repair (ns)
   * - default, as above
     - 41,398
     - -1.99
   * - default, delay target 10 ns instead of 12.82 ns
     - 41,398
     - -2.02
   * - kit flow's area script (maps for delay)
     - 52,380
     - +0.36
   * - kit flow's speed script
     - 43,642
     - +0.21

The speed script was taken (commit ae56224, ``delay_modules`` and
``delay_script`` in ``flow/settings_compact.tcl``): it meets the repair's
0.2 ns margin for 5% more cells, where the area script needs 27% more.
