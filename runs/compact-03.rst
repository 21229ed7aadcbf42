compact-03: global route of the compact derivative overflows in the lane band
=============================================================================

``make compact-route`` at 6 threads on the tree of compact-02 (commit
b951276). The stage stopped after its first global route, which is the
flow's rule for any overflow left after the congestion passes:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   ... (100 extra iterations)
   [ERROR GRT-0116] Global routing finished with congestion.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            346856        117036           33.74%             1 /  0 /  3
   met2            385600        144728           37.53%             0 /  1 /  4
   met3            402976        132242           32.82%             2 /  0 / 124
   met4            274050         67698           24.70%             0 /  1 / 17
   Total          1409482        461704           32.76%             3 /  2 / 148

``mcor`` needed 18 extra iterations on the same settings and ended without
overflow. Every gcell that the congestion report names lies in the lane
band: horizontal overflow at x 1,187 to 1,435 um, y 1,263 to 1,373 um (under
the west half of S1, where the coarse lanes are densest), with nets of the
lanes, the drain bank, the template row, the window, the sign macros' dout1
and the parser's write data for S1, and vertical overflow along y 1,173 to
1,180 um at x 1,194 to 1,373 um, just above the top edge of G0, whose dout1,
addr1 and clock pins face the band.

The band is 217 um high in the derivative, against 562 um between the upper
fine row and the sign row of ``mcor``, and the placement packs the lanes at
the placer's target density of 0.55 into x 900 to 1,740 um of its 2,036 um.
Two trials follow from this: a lower target density, which spreads the lanes
along the band, and a fine channel 30 um narrower, which makes the band
30 um higher (compact-04).
