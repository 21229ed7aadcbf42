place-03: repair chains and congested macro edges
=================================================

.. image:: place-03.png

With prefix adders the design came within 0.8 ns. The worst path, into the
select multiplier's product register, carried a chain of 17 ``buf_1`` cells
that repair had added (``rebuffer3115`` to ``rebuffer3130``, 2.8 ns):

.. code-block:: text

     1    0.002    0.044    0.184    9.949 v rebuffer3130/X (sky130_fd_sc_hd__buf_1)
     ...
     1    0.005    0.076    0.188   12.466 v rebuffer3115/X (sky130_fd_sc_hd__buf_1)
                                    12.749   data arrival time

The global route overflowed by 346, mostly on met2:

.. code-block:: text

   met1            654124        117836           18.01%             2 /  1 / 74
   met2            738076        135307           18.33%             1 /  4 / 207
   Total          2676145        387311           14.47%             5 /  8 / 346

Of 254 markers, 237 lay in the band from y 420 to 490 um, on the channel
edge of the lower fine row (T1, G2, G3, whose port-0 pins face up) and on
the top edge of R. The cells stood 2 um from those edges, in the same
gcells as the pin access.

The picture (cells in gray carry no unit name yet) shows the logic packed
west of the middle, the fine datapath only in the western half of the fine
channel, and the north-east quarter empty.

Fixes tried in place-04: the macro halo went from 2 to 10 um, and repair ran
without its buffering move. Synthesis also started to name every cell after
its nets, so that the flat names keep the unit.
