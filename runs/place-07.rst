place-07: delay mapping for the select multiplier
=================================================

.. image:: place-07.png

Hierarchical synthesis lets each module be mapped on its own. The select
multiplier (``mcor_select_multiplier``) is now mapped with the kit flow's
area script, which maps for delay, and every other module with the default
script. That costs 2,500 cells against place-03 (47,460 in all). Repair runs
with a 0.2 ns setup margin.

.. code-block:: text

   lanes          WNS    2.362  TNS      0.00  endpoints 5205
   peak           WNS    3.188  TNS      0.00  endpoints 4431
   fine           WNS    0.095  TNS      0.00  endpoints 6174
   select         WNS    3.256  TNS      0.00  endpoints 1932
   sram_capture   WNS    2.461
   port_inputs    WNS    3.106
   port_outputs   WNS    5.554
   design         WNS    0.095  TNS      0.00
   hold, fast     WNS    0.106  TNS      0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-07
   * - WNS (ns)
     - -0.797
     - 0.095
   * - TNS (ns)
     - -7.74
     - 0.00
   * - overflow
     - 346
     - 0
   * - cells
     - 44,971
     - 47,460

The worst path is now in the fine datapath, from a product register into its
sum (``u_fine.product[0][18]`` to ``u_fine.product_sum[0][17]``), with 0.1 ns
left before the clock tree.
Full adders, xor3 and xnor3 make 828 of 47,460 instances (1.7%), 672 of them
in the lane array's popcount trees.

The picture shows the lane array under S1 and S2, the parser's template sign
register beside it, the select and result units by the result macro, and the
fine datapath in the western half of the fine channel. The north-east
quarter and the eastern half of the channel stay empty, so the G1 and G3
buses travel several hundred micrometres to their capture registers. The SRAM capture
paths keep 2.46 ns, but these figures rest on the typical-only SRAM view and
are estimates. The clock tree, routing and the shift mode's hold are not run
yet.
