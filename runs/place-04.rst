place-04: repair without buffering
==================================

Without the buffering move, repair ended at -1.46 ns on the same product
register, worse than the 0.75 ns with chains in place-03:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -5.717 |     -351.7 |     -294.6 |    148 | ...accumulator[109]
     final |       2 |     259 |        0 |      3 |    92 |    +0.0% |   -1.462 |      -69.2 |      -14.1 |     24 | ...product_q[43]

The path itself was 30 levels of xor, xnor and maj3 through the 37x8 array
multiplier, 13.3 ns long, so the chains had only hidden a deep product. The
buffering move went back in, and the next trial attacked the multiplier.

The congestion table was not printed in this run, because the report did not
yet ask the router for it. place-05 carries the halo and shows its effect.
