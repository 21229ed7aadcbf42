place-08: slew left by legalization and the scan enable
=======================================================

.. image:: place-08.png

place-07 met setup, but its report listed 2,852 pins over the 1.0 ns slew
limit. 2,681 of them were scan enable pins: the functional constraints hold
``scan_en`` at 0, so repair left the new scan enable tree alone. With the
scan enable free in repair, 328 remained. Repair ended clean, so these came
from legalization, which moved buffers that repair had placed on a Steiner
route across an SRAM out of the macro:

.. code-block:: text

   wire813    (1788.1, 963.5) -> (1790.8, 742.6)   buf_16, over G0
   wire2385   (1867.8, 281.7) -> (2089.8, 282.9)   buf_6, over G2
   ... 746 cells moved more than 50 um, the farthest 223.7 um

This run also took the new RTL, in which the select multiplier keeps its
carry-save rows in registers and splits the accumulator into 8-bit pieces
(46,565 cells, 9,307 flops). The select group kept 2.3 ns.

Repair now works with the scan enable free, repairs slew once more after
the timing moves, and detailed placement repairs and legalizes a second
time:

.. code-block:: text

   [INFO RSZ-0034] Found 32 slew violations.
   [INFO RSZ-0038] Inserted 10 buffers in 36 nets.
   max displacement           19.8 u

.. list-table::
   :header-rows: 1

   * - Figure
     - place-07
     - place-08
   * - WNS (ns)
     - 0.095
     - 0.029
   * - slew violations
     - 2,852
     - 36
   * - overflow
     - 0
     - 0

36 pins stay over the limit. The worst is ``fine_t_addr1[0]``, one
``buf_2`` that drives ``addr1[0]`` of both template macros, 1,080 um apart
across the fine channel (2.05 ns at the pins). Repair does not split it,
and neither do the later passes; it is open for the clock tree stage.
