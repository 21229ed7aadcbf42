place-05: Booth multipliers, 10 um halo
=======================================

.. image:: place-05.png

Synthesis ran with ``synth -booth``. Setup got worse, -3.33 ns on
``product_q[44]``, and the fine squarers failed too (fine group -1.65 ns
against -0.05 ns in place-03). Booth coding was dropped again.

The 10 um halo, in place since place-04, cleared the global route:

.. code-block:: text

   met1            669848        123325           18.41%             0 /  0 /  0
   met2            741473        130970           17.66%             0 /  0 /  0
   Total          2704688        385122           14.24%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-05
   * - overflow
     - 346
     - 0
   * - WNS (ns)
     - -0.797
     - -3.332
