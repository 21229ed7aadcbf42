compact-19: the derivative's route stage at 830eafc (gate copies at the centre of their registers)
==================================================================================================

A trial of 830eafc on the derivative: ``make signoff-compact`` in a fresh
clone at 830eafc whose ``build`` folder held signoff-18's placement stages
of the derivative (copied; their input stamps are equal at 830eafc, so make
did not run them again) and the kit views; tree stage onwards at 6
threads, from 19:35 UTC on 28 December. At landing the post-route stage
was running, so no sign-off figure exists yet; no picture was made.

.. code-block:: text

   cts: balance pass 3, clk_core sinks from 2.451 to 2.855 ns
   cts: 616 delay cells balance the clk_core tree
   route: global route setup WNS 0.095 ns, TNS 0.000 ns, hold WNS 0.054 ns
   route: 0 antenna nets, 0 detailed route violations
   post_route: before: clk_core registers from 2.340 to 2.969 ns
   post_route: 283 clock delay cells for the port and skew windows

Register clock pin slew at the slow corner, read on the route stage's
database with the post-route stage's slow extraction
(``post_before_slow.spef``): signoff-18's database has 23 pins over
230 ps (269.1 to 277.4 ps), the pins that failed the typical limit there;
this run's has none, and its worst register clock pin reads 224.7 ps. At
signoff-18's ratio of typical to slow slew on those pins (about 0.6), that
is about 135 ps at typical against the limit of 150 ps: an estimate, not
the sign-off figure. Setup at global route fell from +0.229 ns
(signoff-18) to +0.095 ns.
