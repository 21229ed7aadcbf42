place-02: rippling carry chains
===============================

With the default mapping, the scan enable tree and wire-length placement,
repair took 3 minutes. Setup missed by 15.6 ns on the select multiplier's
accumulator:

.. code-block:: text

   Startpoint: u_select.u_multiplier.accumulator[0]$_DFFE_PP_
   Endpoint: u_select.u_multiplier.accumulator[109]$_DFFE_PP_
      ... 50 stages of a311oi, o311a and a2111o ...
                                    27.489   data arrival time
                                   -15.554   slack (VIOLATED)

The 110-bit add was mapped with Yosys's default carry logic, which ripples
in groups. Synthesis now maps every carry chain with the Han-Carlson prefix
adder that Yosys ships (``-extra-map +/choices/han-carlson.v``).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - WNS (ns)
     - -15.554
     - -0.797
   * - TNS (ns)
     - -656.7
     - -7.74
   * - cells
     - 44,993
     - 44,971

The congestion estimate was not run here.
