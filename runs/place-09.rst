place-09: 24 lanes, default mapping throughout
==============================================

.. image:: place-09.png

The RTL now builds 24 lanes, which halves the lane array and runs each row of
offsets twice (40,823 cells, 8,510 flops, 0.395 mm2). The outline shrank
with it to 2,841.88 x 2,186.88 um, and the cells, taps and macros fill 45.0%
of the core at global placement.

Since the select multiplier keeps its carry-save rows in registers, the
delay mapping of place-07 is no longer needed. A scratch trial of the
pipelined multiplier with the default mapping everywhere (45,725 cells at 48
lanes) gave 0.015 ns against 0.029 ns with the delay mapping, so every
module now takes the default mapping.

.. code-block:: text

   lanes          WNS    2.474  TNS      0.00  endpoints 2826
   peak           WNS    2.906  TNS      0.00  endpoints 4431
   fine           WNS    0.095  TNS      0.00  endpoints 6174
   select         WNS    0.373  TNS      0.00  endpoints 2670
   sram_capture   WNS    2.469
   port_inputs    WNS    3.025
   port_outputs   WNS    5.528
   design         WNS    0.095  TNS      0.00
   hold, fast     WNS    0.111  TNS      0.00

   Total          2608697        348917           13.38%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-08 (48 lanes)
     - place-09 (24 lanes)
   * - cells
     - 46,565
     - 40,823
   * - WNS (ns)
     - 0.029
     - 0.095
   * - overflow
     - 0
     - 0
   * - slew violations
     - 36
     - 80

The slew violations are small (most under 0.1 ns over the 1.0 ns limit)
except ``fine_t_addr1[0]`` (2.05 ns), which place-08 describes. Full adders,
xor3 and xnor3 make 504 of 40,823 instances (1.2%). The fine datapath is now
the largest unit (14,330 cells) and holds the worst path. The clock tree,
routing, shift-mode hold and the IR drop are not run yet, and the SRAM paths
rest on the typical-only view, so their slack is an estimate.
