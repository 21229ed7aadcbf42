place-01: timing-driven placement of the first netlist
======================================================

The first netlist was mapped with the kit flow's ABC area script, which maps
for delay. It gave 77,585 cells and 0.559 mm2, about twice the planned
38,000 cells, and an outline of 2,929 x 2,255 um. Timing-driven global
placement then stayed in its first resizer pass for 30 minutes and was
stopped:

.. code-block:: text

   [INFO GPL-0101]    Iter: 274, overflow: 0.632, keep resizer changes at: 1, HPWL: 2973624321
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     78335

Stack samples showed two causes. The scan enable reached 9,093 pins on one
net after scan replacement, and every resize of a flop rebuilt its Steiner
tree (``pdr::primDijkstra`` under ``updateParasitics``). The timing-driven
mode also rebuffers the worst nets at every pass (``Rebuffer::fullyRebuffer``
under ``findResizeSlacks``).

Fixes, taken into place-02:

* The scan stage hangs the scan enable under 285 ``buf_4`` leaves and 9
  ``buf_8`` branches, 32 pins each, in register name order.
* Global placement is for wire length only, and timing is repaired in the
  next stage. It then takes about a minute.
* Logic is mapped with the default ABC script against the period, which gave
  44,993 cells and 0.441 mm2, in line with the plan.

Nothing was measured at placement in this run.
